// MAC operand network

module mac_network #(
  parameter int LANES = 6
) (
  input  logic [7:0][27:0]        read_data,
  input  logic [LANES-1:0][2:0]   lane_bank,
  input  logic [LANES-1:0][5:0]   lane_coefficient,
  input  logic [32:0][27:0]       coefficients,
  input  logic                    gain_mode,
  output logic [LANES-1:0][27:0]  operand,
  output logic [LANES-1:0][27:0]  coefficient,
  input  logic [LANES-1:0][27:0]  result,
  input  logic [7:0][2:0]         bank_lane,
  output logic [7:0][27:0]        write_data
);

  logic [7:0][27:0] result_wide;

  localparam logic [27:0] F_UNIT = 28'd33554432;
  localparam logic [27:0] GAIN_UNIT = 28'd4194304;

  logic [27:0] unit;

  assign unit = gain_mode ? GAIN_UNIT : F_UNIT;

  // Bank words and coefficients to the lanes
  // Index 33 is the identity of F's diagonal blocks in the format of the operation.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      operand[l] = read_data[lane_bank[l]];
      if (lane_coefficient[l] < 6'd33) begin
        coefficient[l] = coefficients[lane_coefficient[l]];
      end else begin
        coefficient[l] = unit;
      end
    end
  end

  // Lane results to the banks
  // The results are widened to eight entries so that every lane code selects a
  // defined value.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      result_wide[l] = (l < LANES) ? result[l] : '0;
    end
    for (int b = 0; b < 8; b++) begin
      write_data[b] = result_wide[bank_lane[b]];
    end
  end

endmodule
