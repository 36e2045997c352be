// Warp arithmetic definitions
package warp_pkg;

  // lane widths
  localparam int A_WIDTH = 28;
  localparam int B_WIDTH = 30;
  localparam int ACC_WIDTH = 60;
  localparam int LANES = 4;

  // Each code names the rounding constant that a lane adds with the first product, so the
  // accumulated sum shifted right gives the rounded result with no adder in the reader.
  localparam logic [2:0] ROUND_NONE = 3'd0;
  localparam logic [2:0] ROUND_RATE = 3'd1;
  localparam logic [2:0] ROUND_HALF_TIME = 3'd2;
  localparam logic [2:0] ROUND_ENTRY = 3'd3;
  localparam logic [2:0] ROUND_INTEGRATION = 3'd4;
  localparam logic [2:0] ROUND_QUAT = 3'd5;
  localparam logic [2:0] ROUND_EXTRAPOLATION = 3'd6;
  localparam logic [2:0] ROUND_DIAGONAL = 3'd7;

  // generator states
  typedef enum logic [3:0] {
    GEN_IDLE,
    GEN_START,
    GEN_TIME,
    GEN_TIME_WAIT,
    GEN_RATE,
    GEN_RATE_WAIT,
    GEN_EXTRAP,
    GEN_ROTATE,
    GEN_GAP,
    GEN_HOMOG,
    GEN_DRAIN,
    GEN_DONE
  } gen_state_t;

  // Extrapolation time factor, half a core cycle in Q0.50 seconds (586406 at 960 MHz, 533097 at 1,056 MHz)
  localparam longint HALF_TIME_DIVISOR = 64'd2_000_000 * 64'(olney_pkg::CYCLES_PER_US);
  localparam logic [A_WIDTH-1:0] HALF_TIME_FACTOR = A_WIDTH'(((64'd1 << 50) + HALF_TIME_DIVISOR / 2) / HALF_TIME_DIVISOR);

endpackage
