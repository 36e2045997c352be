// MAC engine

module mac_engine
  import olney_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              mc_start,
  input  logic [3:0]        mc_op,
  output logic              mc_busy,
  output logic              mc_done,
  input  logic [33*28-1:0]  np_f,
  input  logic [15*28-1:0]  q_diag,
  output logic              st_out_valid,
  input  logic              st_out_ready,
  output logic [27:0]       st_out_data,
  input  logic              st_in_valid,
  output logic              st_in_ready,
  input  logic [27:0]       st_in_data,
  input  logic              mm_read_req,
  input  logic [3:0]        mm_read_row,
  input  logic [3:0]        mm_read_col,
  output logic              mm_read_valid,
  output logic [27:0]       mm_read_data,
  input  logic              mm_gain_write,
  input  logic [3:0]        mm_gain_index,
  input  logic [27:0]       mm_gain_data,
  input  logic              mm_rank_start,
  output logic              mm_rank_done
);

  // Initial covariance diagonal (Q4.23, scaled)
  localparam logic [27:0] P0_THETA = 28'd21474836;
  localparam logic [27:0] P0_VELOCITY = 28'd8388608;
  localparam logic [27:0] P0_POSITION = 28'd8388608;
  localparam logic [27:0] P0_GYRO_BIAS = 28'd13743895;
  localparam logic [27:0] P0_ACCEL_BIAS = 28'd5368709;

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SCHEDULE,
    STATE_COPY,
    STATE_STREAM_OUT,
    STATE_STREAM_IN,
    STATE_INIT,
    STATE_WORD_READ,
    STATE_SWAP
  } state_t;

  state_t state_q;
  logic   rank_q;
  logic   pointer_q;
  logic   mc_done_q;
  logic   rank_done_q;
  logic   read_valid_q;

  logic   start;
  logic   rank_start;
  logic   read_start;

  // schedule fetch
  logic [7:0] step_q;
  logic       fetch_q;

  // ROM outputs and their registers
  logic                   entry_end;
  logic [7:0]             rom_bank_enable;
  logic [7:0]             rom_bank_write;
  logic [7:0]             rom_bank_scratch;
  logic [7:0][4:0]        rom_bank_slot;
  logic [7:0][2:0]        rom_bank_lane;
  logic [LANES-1:0]       rom_lane_valid;
  logic [LANES-1:0][2:0]  rom_lane_bank;
  logic [LANES-1:0][5:0]  rom_lane_coefficient;
  logic [LANES-1:0]       rom_lane_first;
  logic [LANES-1:0]       rom_lane_addend;
  logic [LANES-1:0]       rom_lane_last;
  logic [3:0]             rom_addend_index;

  logic                   entry_valid_q;
  logic                   entry_end_q;
  logic [7:0]             bank_enable_field_q;
  logic [7:0]             bank_write_field_q;
  logic [7:0]             bank_scratch_field_q;
  logic [7:0][4:0]        bank_slot_field_q;
  logic [7:0][2:0]        bank_lane_field_q;
  logic [LANES-1:0]       lane_valid_field_q;
  logic [LANES-1:0][2:0]  lane_bank_field_q;
  logic [LANES-1:0][5:0]  lane_coefficient_field_q;
  logic [LANES-1:0]       lane_first_field_q;
  logic [LANES-1:0]       lane_addend_field_q;
  logic [LANES-1:0]       lane_last_field_q;
  logic [3:0]             addend_index_field_q;
  logic [16*28-1:0]       q_diag_wide;

  // word placement
  logic [6:0] word_address;
  logic [2:0] word_bank;
  logic [3:0] word_slot;
  logic [2:0] row_bank;
  logic [4:0] row_slot;

  // word-serial operations
  logic [6:0] word_q;
  logic [3:0] row_q;
  logic [3:0] column_q;
  logic       issued_all_q;
  logic [2:0] target_bank_q;
  logic [2:0] row_bank_q;
  logic [4:0] row_slot_q;
  logic       st_in_ready_q;
  logic       accept;
  logic [27:0] init_word;
  logic [6:0]  request_word;
  logic [3:0]  request_low;
  logic [3:0]  request_high;
  logic [6:0]  request_row_start;

  // stream-out FIFO
  logic [FIFO_DEPTH-1:0][27:0] fifo_q;
  logic [1:0] fifo_write_q;
  logic [1:0] fifo_read_q;
  logic [2:0] fifo_count_q;
  logic [2:0] tag_valid_q;
  logic [2:0][2:0] tag_bank_q;
  logic [2:0] in_flight;
  logic       pop;
  logic       issue_word;

  // banks
  logic [7:0]        bank_enable_next;
  logic [7:0]        bank_write_next;
  logic [7:0][5:0]   bank_address_next;
  logic [7:0][27:0]  bank_data_next;
  logic [7:0]        bank_enable_q;
  logic [7:0]        bank_write_q;
  logic [7:0][5:0]   bank_address_q;
  logic [7:0][27:0]  bank_data_q;
  logic [7:0][27:0]  bank_read_data;
  logic [7:0]        read_pending_q;
  logic [7:0][27:0]  read_data_q;

  // lanes
  logic [32:0][27:0]      coefficients_q;
  logic [27:0]            addend_q;
  logic [LANES-1:0][27:0] operand;
  logic [LANES-1:0][27:0] coefficient;
  logic [LANES-1:0][27:0] result;
  logic [7:0][27:0]       write_data;
  logic                   lanes_enable;

  // Accept one operation at a time
  assign start = mc_start & (state_q == STATE_IDLE);
  assign rank_start = mm_rank_start & (state_q == STATE_IDLE) & !mc_start;
  assign read_start = mm_read_req & (state_q == STATE_IDLE) & !mc_start & !mm_rank_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      rank_q <= 1'b0;
      pointer_q <= 1'b0;
      mc_done_q <= 1'b0;
      rank_done_q <= 1'b0;
      read_valid_q <= 1'b0;
      step_q <= '0;
      fetch_q <= 1'b0;
      word_q <= '0;
      row_q <= '0;
      column_q <= '0;
      issued_all_q <= 1'b0;
      st_in_ready_q <= 1'b0;
    end else begin
      mc_done_q <= 1'b0;
      rank_done_q <= 1'b0;
      read_valid_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          step_q <= '0;
          word_q <= '0;
          row_q <= '0;
          column_q <= '0;
          issued_all_q <= 1'b0;
          if (start) begin
            case (mc_op)
              MC_INIT: state_q <= STATE_INIT;
              MC_PROPAGATE: state_q <= STATE_SCHEDULE;
              MC_SWAP: state_q <= STATE_SWAP;
              MC_COPY: state_q <= STATE_COPY;
              MC_STREAM_OUT: state_q <= STATE_STREAM_OUT;
              MC_STREAM_IN: state_q <= STATE_STREAM_IN;
              default: mc_done_q <= 1'b1;
            endcase
            rank_q <= 1'b0;
            fetch_q <= (mc_op == MC_PROPAGATE);
            st_in_ready_q <= (mc_op == MC_STREAM_IN);
          end else if (rank_start) begin
            state_q <= STATE_SCHEDULE;
            rank_q <= 1'b1;
            fetch_q <= 1'b1;
          end else if (read_start) begin
            state_q <= STATE_WORD_READ;
          end
        end

        STATE_SCHEDULE: begin
          if (fetch_q) begin
            step_q <= step_q + 8'd1;
            if (entry_end) begin
              fetch_q <= 1'b0;
            end
          end
          if (entry_valid_q && entry_end_q) begin
            state_q <= STATE_IDLE;
            mc_done_q <= !rank_q;
            rank_done_q <= rank_q;
          end
        end

        STATE_COPY: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'd31) begin
            state_q <= STATE_IDLE;
            mc_done_q <= 1'b1;
          end
        end

        STATE_STREAM_OUT: begin
          if (issue_word) begin
            word_q <= word_q + 7'd1;
            if (word_q == 7'd119) begin
              issued_all_q <= 1'b1;
            end
          end
          if (issued_all_q && in_flight == 3'd0 && fifo_count_q == 3'd0) begin
            state_q <= STATE_IDLE;
            mc_done_q <= 1'b1;
          end
        end

        STATE_STREAM_IN: begin
          if (accept) begin
            word_q <= word_q + 7'd1;
            if (word_q == 7'd119) begin
              st_in_ready_q <= 1'b0;
              state_q <= STATE_IDLE;
              mc_done_q <= 1'b1;
            end
          end
        end

        STATE_INIT: begin
          word_q <= word_q + 7'd1;
          if (column_q == 4'd14) begin
            row_q <= row_q + 4'd1;
            column_q <= row_q + 4'd1;
          end else begin
            column_q <= column_q + 4'd1;
          end
          if (word_q == 7'd119) begin
            state_q <= STATE_IDLE;
            mc_done_q <= 1'b1;
          end
        end

        STATE_WORD_READ: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'd2) begin
            state_q <= STATE_IDLE;
            read_valid_q <= 1'b1;
          end
        end

        default: begin
          pointer_q <= !pointer_q;
          state_q <= STATE_IDLE;
          mc_done_q <= 1'b1;
        end
      endcase
    end
  end

  assign mc_busy = (state_q != STATE_IDLE);
  assign mc_done = mc_done_q;
  assign mm_rank_done = rank_done_q;
  assign mm_read_valid = read_valid_q;
  assign st_in_ready = st_in_ready_q;
  assign accept = st_in_valid & st_in_ready_q;

  // Schedule ROM
  mac_schedule_rom #(
    .LANES (LANES)
  ) u_rom (
    .table_select     (rank_q),
    .step             (step_q),
    .entry_end        (entry_end),
    .bank_enable      (rom_bank_enable),
    .bank_write       (rom_bank_write),
    .bank_scratch     (rom_bank_scratch),
    .bank_slot        (rom_bank_slot),
    .bank_lane        (rom_bank_lane),
    .lane_valid       (rom_lane_valid),
    .lane_bank        (rom_lane_bank),
    .lane_coefficient (rom_lane_coefficient),
    .lane_first       (rom_lane_first),
    .lane_addend      (rom_lane_addend),
    .lane_last        (rom_lane_last),
    .addend_index     (rom_addend_index),
    .word             (word_address),
    .word_bank        (word_bank),
    .word_slot        (word_slot),
    .row_word         (mm_read_col),
    .row_bank         (row_bank),
    .row_slot         (row_slot)
  );

  // Register the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= fetch_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      entry_end_q <= entry_end;
      bank_enable_field_q <= rom_bank_enable;
      bank_write_field_q <= rom_bank_write;
      bank_scratch_field_q <= rom_bank_scratch;
      bank_slot_field_q <= rom_bank_slot;
      bank_lane_field_q <= rom_bank_lane;
      lane_valid_field_q <= rom_lane_valid;
      lane_bank_field_q <= rom_lane_bank;
      lane_coefficient_field_q <= rom_lane_coefficient;
      lane_first_field_q <= rom_lane_first;
      lane_addend_field_q <= rom_lane_addend;
      lane_last_field_q <= rom_lane_last;
      addend_index_field_q <= rom_addend_index;
    end
  end

  // Word index of a measurement request, row-major upper triangle
  assign request_low = (mm_read_row < mm_read_col) ? mm_read_row : mm_read_col;
  assign request_high = (mm_read_row < mm_read_col) ? mm_read_col : mm_read_row;

  always_comb begin
    case (request_low)
      4'd0: request_row_start = 7'd0;
      4'd1: request_row_start = 7'd15;
      4'd2: request_row_start = 7'd29;
      4'd3: request_row_start = 7'd42;
      4'd4: request_row_start = 7'd54;
      4'd5: request_row_start = 7'd65;
      4'd6: request_row_start = 7'd75;
      4'd7: request_row_start = 7'd84;
      4'd8: request_row_start = 7'd92;
      4'd9: request_row_start = 7'd99;
      4'd10: request_row_start = 7'd105;
      4'd11: request_row_start = 7'd110;
      4'd12: request_row_start = 7'd114;
      4'd13: request_row_start = 7'd117;
      default: request_row_start = 7'd119;
    endcase
  end

  assign request_word = request_row_start + 7'(request_high - request_low);
  assign word_address = (state_q == STATE_IDLE) ? request_word : word_q;

  // Initial covariance words
  always_comb begin
    init_word = '0;
    if (row_q == column_q) begin
      if (row_q < 4'd3) begin
        init_word = P0_THETA;
      end else if (row_q < 4'd6) begin
        init_word = P0_VELOCITY;
      end else if (row_q < 4'd9) begin
        init_word = P0_POSITION;
      end else if (row_q < 4'd12) begin
        init_word = P0_GYRO_BIAS;
      end else begin
        init_word = P0_ACCEL_BIAS;
      end
    end
  end

  // Stream-out credits
  // A word is counted from its bank request until it leaves the FIFO, four
  // cycles at the least, so four credits keep one word per cycle.
  assign pop = st_out_valid & st_out_ready;
  assign in_flight = 3'(tag_valid_q[0]) + 3'(tag_valid_q[1]) + 3'(tag_valid_q[2]);
  assign issue_word = (state_q == STATE_STREAM_OUT) & !issued_all_q
                      & ((fifo_count_q + in_flight - 3'(pop)) < 3'(FIFO_DEPTH));

  // Bank requests
  always_comb begin
    bank_enable_next = '0;
    bank_write_next = '0;
    bank_address_next = '0;
    bank_data_next = '0;
    case (state_q)
      STATE_SCHEDULE: begin
        for (int b = 0; b < 8; b++) begin
          bank_enable_next[b] = entry_valid_q & bank_enable_field_q[b];
          bank_write_next[b] = bank_write_field_q[b];
          if (bank_scratch_field_q[b]) begin
            bank_address_next[b] = {1'b1, bank_slot_field_q[b]};
          end else begin
            bank_address_next[b] = {1'b0, pointer_q, bank_slot_field_q[b][3:0]};
          end
          bank_data_next[b] = write_data[b];
        end
      end

      STATE_COPY: begin
        for (int b = 0; b < 8; b++) begin
          if (!step_q[0] && step_q <= 8'd28) begin
            bank_enable_next[b] = 1'b1;
            bank_address_next[b] = {1'b0, pointer_q, step_q[4:1]};
          end
          if (step_q[0] && step_q >= 8'd3) begin
            bank_enable_next[b] = 1'b1;
            bank_write_next[b] = 1'b1;
            bank_address_next[b] = {1'b0, !pointer_q, 4'(step_q[4:1] - 4'd1)};
          end
          bank_data_next[b] = read_data_q[b];
        end
      end

      STATE_STREAM_OUT: begin
        bank_enable_next[word_bank] = issue_word;
        bank_address_next[word_bank] = {1'b0, pointer_q, word_slot};
      end

      STATE_STREAM_IN: begin
        bank_enable_next[word_bank] = accept;
        bank_write_next[word_bank] = 1'b1;
        bank_address_next[word_bank] = {1'b0, pointer_q, word_slot};
        bank_data_next[word_bank] = st_in_data;
      end

      STATE_INIT: begin
        bank_enable_next[word_bank] = 1'b1;
        bank_write_next[word_bank] = 1'b1;
        bank_address_next[word_bank] = {1'b0, pointer_q, word_slot};
        bank_data_next[word_bank] = init_word;
      end

      STATE_WORD_READ: begin
        bank_enable_next[row_bank_q] = (step_q == 8'd2);
        bank_write_next[row_bank_q] = 1'b1;
        bank_address_next[row_bank_q] = {1'b1, row_slot_q};
        bank_data_next[row_bank_q] = read_data_q[target_bank_q];
      end

      default: begin
        bank_enable_next[word_bank] = read_start;
        bank_address_next[word_bank] = {1'b0, pointer_q, word_slot};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= '0;
    end else begin
      bank_enable_q <= bank_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_q <= bank_write_next;
    bank_address_q <= bank_address_next;
    bank_data_q <= bank_data_next;
  end

  // Covariance banks
  sram_64x28 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .address    (bank_address_q[0]),
    .write_data (bank_data_q[0]),
    .read_data  (bank_read_data[0])
  );

  sram_64x28 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .address    (bank_address_q[1]),
    .write_data (bank_data_q[1]),
    .read_data  (bank_read_data[1])
  );

  sram_64x28 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable_q[2]),
    .write      (bank_write_q[2]),
    .address    (bank_address_q[2]),
    .write_data (bank_data_q[2]),
    .read_data  (bank_read_data[2])
  );

  sram_64x28 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable_q[3]),
    .write      (bank_write_q[3]),
    .address    (bank_address_q[3]),
    .write_data (bank_data_q[3]),
    .read_data  (bank_read_data[3])
  );

  sram_64x28 u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable_q[4]),
    .write      (bank_write_q[4]),
    .address    (bank_address_q[4]),
    .write_data (bank_data_q[4]),
    .read_data  (bank_read_data[4])
  );

  sram_64x28 u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable_q[5]),
    .write      (bank_write_q[5]),
    .address    (bank_address_q[5]),
    .write_data (bank_data_q[5]),
    .read_data  (bank_read_data[5])
  );

  sram_64x28 u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable_q[6]),
    .write      (bank_write_q[6]),
    .address    (bank_address_q[6]),
    .write_data (bank_data_q[6]),
    .read_data  (bank_read_data[6])
  );

  sram_64x28 u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable_q[7]),
    .write      (bank_write_q[7]),
    .address    (bank_address_q[7]),
    .write_data (bank_data_q[7]),
    .read_data  (bank_read_data[7])
  );

  // Register every bank read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q <= '0;
    end else begin
      read_pending_q <= bank_enable_q & ~bank_write_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_pending_q[b]) begin
        read_data_q[b] <= bank_read_data[b];
      end
    end
  end

  // Measurement request targets
  always_ff @(posedge clk) begin
    if (read_start) begin
      target_bank_q <= word_bank;
      row_bank_q <= row_bank;
      row_slot_q <= row_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_WORD_READ && step_q == 8'd2) begin
      mm_read_data <= read_data_q[target_bank_q];
    end
  end

  // Stream-out FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= '0;
      fifo_write_q <= '0;
      fifo_read_q <= '0;
      fifo_count_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], issue_word};
      if (tag_valid_q[2]) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 3'(tag_valid_q[2]) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    tag_bank_q <= {tag_bank_q[1:0], word_bank};
    if (tag_valid_q[2]) begin
      fifo_q[fifo_write_q] <= read_data_q[tag_bank_q[2]];
    end
  end

  assign st_out_valid = (fifo_count_q != 3'd0);
  assign st_out_data = fifo_q[fifo_read_q];

  // Coefficient file: F at a propagation start, gains from the measurement update
  always_ff @(posedge clk) begin
    if (start && mc_op == MC_PROPAGATE) begin
      coefficients_q <= np_f;
    end else if (mm_gain_write && state_q == STATE_IDLE) begin
      coefficients_q[mm_gain_index] <= mm_gain_data;
    end
  end

  // Addend of the lane that starts a diagonal word
  // Q is widened to 16 words so that every index selects a defined field.
  assign q_diag_wide = {28'd0, q_diag};

  always_ff @(posedge clk) begin
    if (entry_valid_q) begin
      addend_q <= q_diag_wide[28 * addend_index_field_q +: 28];
    end
  end

  // Operand network
  mac_network #(
    .LANES (LANES)
  ) u_network (
    .read_data        (read_data_q),
    .lane_bank        (lane_bank_field_q),
    .lane_coefficient (lane_coefficient_field_q),
    .coefficients     (coefficients_q),
    .gain_mode        (rank_q),
    .operand          (operand),
    .coefficient      (coefficient),
    .result           (result),
    .bank_lane        (bank_lane_field_q),
    .write_data       (write_data)
  );

  // Lanes, each behind its own clock gate
  // The gate stays open in reset so that the lane control flops take their reset.
  assign lanes_enable = (state_q == STATE_SCHEDULE) | rst;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lanes_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    mac_lane u_lane (
      .clk           (lane_clk),
      .rst           (rst),
      .gain_mode     (rank_q),
      .issue         (entry_valid_q & lane_valid_field_q[l]),
      .first         (lane_first_field_q[l]),
      .addend_enable (lane_addend_field_q[l]),
      .last          (lane_last_field_q[l]),
      .operand       (operand[l]),
      .coefficient   (coefficient[l]),
      .addend        (addend_q),
      .result        (result[l])
    );
  end

endmodule
