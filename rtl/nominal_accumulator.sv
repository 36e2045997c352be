// Nominal accumulator, rounding and saturation

module nominal_accumulator (
  input  logic               clk,
  input  logic signed [57:0] product,
  input  logic               first,
  input  logic               negate,
  input  logic signed [28:0] start_word,
  input  logic [1:0]         accumulate_shift,
  input  logic [1:0]         round_shift,
  input  logic signed [27:0] add_word,
  output logic signed [27:0] result,
  output logic signed [29:0] factor
);

  localparam int WIDTH = 60;
  localparam logic signed [WIDTH-1:0] NORM_THREE = WIDTH'(3) <<< 26;

  logic signed [WIDTH-1:0] init_wide;
  logic signed [WIDTH-1:0] init_value;
  logic signed [WIDTH-1:0] base;
  logic signed [WIDTH-1:0] product_wide;
  logic signed [WIDTH-1:0] addend;
  logic signed [WIDTH-1:0] accumulator;
  logic signed [WIDTH-1:0] shifted;
  logic signed [WIDTH-1:0] norm_wide;
  logic overflow;
  logic signed [27:0] rounded;
  logic signed [28:0] sum;

  // Place the start word, plus half an LSB of the result
  assign init_wide = start_word;

  always_comb begin
    case (accumulate_shift)
      2'd1: init_value = (init_wide <<< 30) | (WIDTH'(1) <<< 29);
      2'd2: init_value = (init_wide <<< 34) | (WIDTH'(1) <<< 33);
      default: init_value = (init_wide <<< 26) | (WIDTH'(1) <<< 25);
    endcase
  end

  // Accumulate
  // The sum runs on in the idle cycles too, because every program issues the products of one sum
  // back to back and starts the next sum afresh.
  assign base = first ? init_value : accumulator;
  assign product_wide = product;
  assign addend = product_wide ^ {WIDTH{negate}};

  always_ff @(posedge clk) begin
    accumulator <= base + addend + WIDTH'(negate);
  end

  // Round and saturate
  always_comb begin
    case (round_shift)
      2'd1: shifted = accumulator >>> 30;
      2'd2: shifted = accumulator >>> 34;
      default: shifted = accumulator >>> 26;
    endcase
  end

  assign overflow = shifted[WIDTH-1:27] != {(WIDTH-27){shifted[WIDTH-1]}};

  always_comb begin
    if (overflow) begin
      rounded = shifted[WIDTH-1] ? -28'sd134217728 : 28'sd134217727;
    end else begin
      rounded = shifted[27:0];
    end
  end

  // Form the factor (3 - n) / 2 from the unsaturated norm
  assign norm_wide = NORM_THREE - WIDTH'({1'b0, shifted[30:0]});
  assign factor = norm_wide[30:1];

  // Add q and saturate
  assign sum = 29'(rounded) + 29'(add_word);

  always_comb begin
    if (sum[28] != sum[27]) begin
      result = sum[28] ? -28'sd134217728 : 28'sd134217727;
    end else begin
      result = sum[27:0];
    end
  end

endmodule
