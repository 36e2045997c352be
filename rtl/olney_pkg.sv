// Olney-PWG shared definitions

// Core cycles per microsecond, 1056 for the 1,056 MHz grade
`ifndef OLNEY_CYCLES_PER_US
`define OLNEY_CYCLES_PER_US 960
`endif

package olney_pkg;

  // sizes
  localparam int WORD = 28;
  localparam int SEQ_BITS = 16;
  localparam int RING_DEPTH = 1024;
  localparam int SNAP_SLOTS = 32;
  localparam int STATE_WORDS = 16;
  localparam int ERROR_STATES = 15;
  localparam int P_WORDS = 120;
  localparam int F_WORDS = 33;
  localparam int H_ENTRY = 24;

  // time base
  localparam int CYCLES_PER_US = `OLNEY_CYCLES_PER_US;

  // nominal_prop operations
  localparam logic [2:0] NP_PROPAGATE = 3'd0;
  localparam logic [2:0] NP_INJECT = 3'd1;
  localparam logic [2:0] NP_SWAP = 3'd2;
  localparam logic [2:0] NP_COPY = 3'd3;
  localparam logic [2:0] NP_LOAD = 3'd4;
  localparam logic [2:0] NP_RESET_STATE = 3'd5;

  // mac_engine operations
  localparam logic [3:0] MC_INIT = 4'd0;
  localparam logic [3:0] MC_PROPAGATE = 4'd1;
  localparam logic [3:0] MC_SWAP = 4'd2;
  localparam logic [3:0] MC_COPY = 4'd3;
  localparam logic [3:0] MC_STREAM_OUT = 4'd4;
  localparam logic [3:0] MC_STREAM_IN = 4'd5;

endpackage
