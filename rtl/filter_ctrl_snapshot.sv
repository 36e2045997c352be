// Snapshot save and restore

module filter_ctrl_snapshot (
  input  logic         clk,
  input  logic         rst,

  // commands, one at a time
  input  logic         save_state,
  input  logic         save_cov,
  input  logic         load_state,
  input  logic         load_cov,
  input  logic [4:0]   slot,
  input  logic [15:0]  seq,
  output logic         done,

  // nominal state
  input  logic [447:0] np_state,
  output logic [447:0] np_load_state,

  // covariance from mac_engine STREAM_OUT
  input  logic         st_valid,
  input  logic [27:0]  st_data,
  output logic         st_ready,

  // covariance to mac_engine STREAM_IN
  output logic         st_in_valid,
  output logic [27:0]  st_in_data,
  input  logic         st_in_ready,

  // snapshot store
  output logic         ss_req,
  output logic         ss_we,
  output logic [7:0]   ss_row,
  output logic [511:0] ss_wdata,
  input  logic         ss_rvalid,
  input  logic [511:0] ss_rdata
);

  typedef enum logic [2:0] {
    MOVE_IDLE,
    MOVE_SAVE_COV,
    MOVE_LOAD_STATE,
    MOVE_LOAD_READ,
    MOVE_LOAD_WAIT,
    MOVE_LOAD_STREAM
  } move_state_t;

  localparam logic [2:0] STATE_ROW = 3'd7;
  localparam logic [2:0] LAST_COV_ROW = 3'd6;

  move_state_t state;
  logic [4:0]  slot_q;
  logic [2:0]  row;
  logic [4:0]  word;
  logic [4:0]  last_word;
  logic [28*32-1:0] row_words;
  logic        last_row;

  // Covariance rows hold 18 words, the last one 12
  assign last_row = row == LAST_COV_ROW;
  assign last_word = last_row ? 5'd11 : 5'd17;

  assign st_ready = state == MOVE_SAVE_COV;
  assign np_load_state = ss_rdata[447:0];

  // Sequence the moves
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= MOVE_IDLE;
      ss_req <= 1'b0;
      st_in_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      ss_req <= 1'b0;
      done <= 1'b0;
      case (state)
        MOVE_IDLE: begin
          if (save_state) begin
            ss_req <= 1'b1;
            done <= 1'b1;
          end
          else if (save_cov) begin
            state <= MOVE_SAVE_COV;
          end
          else if (load_state) begin
            ss_req <= 1'b1;
            state <= MOVE_LOAD_STATE;
          end
          else if (load_cov) begin
            state <= MOVE_LOAD_READ;
          end
        end
        MOVE_SAVE_COV: begin
          if (st_valid && word == last_word) begin
            ss_req <= 1'b1;
            if (last_row) begin
              done <= 1'b1;
              state <= MOVE_IDLE;
            end
          end
        end
        MOVE_LOAD_STATE: begin
          if (ss_rvalid) begin
            done <= 1'b1;
            state <= MOVE_IDLE;
          end
        end
        MOVE_LOAD_READ: begin
          ss_req <= 1'b1;
          state <= MOVE_LOAD_WAIT;
        end
        MOVE_LOAD_WAIT: begin
          if (ss_rvalid) begin
            state <= MOVE_LOAD_STREAM;
          end
        end
        default: begin
          if (!st_in_valid || st_in_ready) begin
            if (word <= last_word) begin
              st_in_valid <= 1'b1;
            end
            else begin
              st_in_valid <= 1'b0;
              if (last_row) begin
                done <= 1'b1;
                state <= MOVE_IDLE;
              end
              else begin
                state <= MOVE_LOAD_READ;
              end
            end
          end
        end
      endcase
    end
  end

  // Slot, row and word counters
  always_ff @(posedge clk) begin
    if (state == MOVE_IDLE) begin
      slot_q <= slot;
      row <= '0;
      word <= '0;
    end
    if (state == MOVE_SAVE_COV && st_valid) begin
      if (word == last_word) begin
        word <= '0;
        row <= row + 3'd1;
      end
      else begin
        word <= word + 5'd1;
      end
    end
    if (state == MOVE_LOAD_WAIT) begin
      word <= '0;
    end
    if (state == MOVE_LOAD_STREAM && (!st_in_valid || st_in_ready)) begin
      if (word <= last_word) begin
        word <= word + 5'd1;
      end
      else begin
        row <= row + 3'd1;
      end
    end
  end

  // Store address and write data
  always_ff @(posedge clk) begin
    if (state == MOVE_IDLE) begin
      ss_we <= save_state;
      ss_row <= {slot, STATE_ROW};
      if (save_state) begin
        ss_wdata <= '0;
        ss_wdata[447:0] <= np_state;
        ss_wdata[463:448] <= seq;
      end
    end
    if (state == MOVE_SAVE_COV && st_valid) begin
      for (int i = 0; i < 18; i++) begin
        if (word == 5'(i)) begin
          ss_wdata[28*i +: 28] <= st_data;
        end
      end
      ss_we <= 1'b1;
      ss_row <= {slot_q, row};
    end
    if (state == MOVE_LOAD_READ) begin
      ss_we <= 1'b0;
      ss_row <= {slot_q, row};
    end
  end

  // Covariance words to the engine
  // The row is widened to 32 words so that every value of the word index selects
  // a defined field.
  assign row_words = {{(28*32-512){1'b0}}, ss_rdata};

  always_ff @(posedge clk) begin
    if (state == MOVE_LOAD_STREAM && (!st_in_valid || st_in_ready) && word <= last_word) begin
      st_in_data <= row_words[28*word +: 28];
    end
  end

endmodule
