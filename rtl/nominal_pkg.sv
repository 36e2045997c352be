// Nominal propagation micro-program
package nominal_pkg;

  // operand A sources (28-bit)
  localparam logic [5:0] A_ZERO = 6'd0;
  localparam logic [5:0] A_RATE = 6'd1;
  localparam logic [5:0] A_ACCEL = 6'd4;
  localparam logic [5:0] A_QUAT = 6'd7;
  localparam logic [5:0] A_ROTATION = 6'd11;
  localparam logic [5:0] A_VELOCITY = 6'd20;
  localparam logic [5:0] A_ERROR = 6'd23;
  localparam int A_SOURCES = 64;

  // operand B sources (30-bit)
  localparam logic [4:0] B_ZERO = 5'd0;
  localparam logic [4:0] B_GYRO_SCALE = 5'd1;
  localparam logic [4:0] B_ACCEL_SCALE = 5'd4;
  localparam logic [4:0] B_HALF_DT = 5'd7;
  localparam logic [4:0] B_HALF_DT_4 = 5'd8;
  localparam logic [4:0] B_HALF_DT_8 = 5'd9;
  localparam logic [4:0] B_HALF_DT_1024 = 5'd10;
  localparam logic [4:0] B_QUAT_DOUBLE = 5'd11;
  localparam logic [4:0] B_ACCEL = 5'd14;
  localparam logic [4:0] B_RATE = 5'd17;
  localparam logic [4:0] B_HALF_ANGLE = 5'd20;
  localparam logic [4:0] B_STEP = 5'd23;
  localparam logic [4:0] B_FACTOR = 5'd26;
  localparam logic [4:0] B_UNSCALE_THETA = 5'd27;
  localparam logic [4:0] B_UNSCALE_VELOCITY = 5'd28;
  localparam logic [4:0] B_UNSCALE_POSITION = 5'd29;
  localparam logic [4:0] B_UNSCALE_GYRO_BIAS = 5'd30;
  localparam logic [4:0] B_UNSCALE_ACCEL_BIAS = 5'd31;

  // accumulator start values; 4 to 15 select that state word
  localparam logic [3:0] INIT_ZERO = 4'd0;
  localparam logic [3:0] INIT_ONE = 4'd1;
  localparam logic [3:0] INIT_GRAVITY = 4'd2;
  localparam logic [3:0] INIT_VELOCITY = 4'd4;
  localparam logic [3:0] INIT_POSITION = 4'd7;
  localparam logic [3:0] INIT_GYRO_BIAS = 4'd10;
  localparam logic [3:0] INIT_ACCEL_BIAS = 4'd13;

  // rounding shifts
  localparam logic [1:0] SHIFT_26 = 2'd0;
  localparam logic [1:0] SHIFT_30 = 2'd1;
  localparam logic [1:0] SHIFT_34 = 2'd2;

  // destinations; 0 to 15 are the working state words
  localparam logic [5:0] DEST_QUAT = 6'd0;
  localparam logic [5:0] DEST_VELOCITY = 6'd4;
  localparam logic [5:0] DEST_POSITION = 6'd7;
  localparam logic [5:0] DEST_GYRO_BIAS = 6'd10;
  localparam logic [5:0] DEST_ACCEL_BIAS = 6'd13;
  localparam logic [5:0] DEST_RATE = 6'd16;
  localparam logic [5:0] DEST_ACCEL = 6'd19;
  localparam logic [5:0] DEST_HALF_ANGLE = 6'd25;
  localparam logic [5:0] DEST_FVT = 6'd28;
  localparam logic [5:0] DEST_STEP = 6'd34;
  localparam logic [5:0] DEST_FVBA = 6'd37;
  localparam logic [5:0] DEST_NONE = 6'd63;

  // program entry points
  localparam logic [7:0] PROPAGATE_START = 8'd0;
  localparam logic [7:0] INJECT_START = 8'd128;

  typedef struct packed {
    logic [5:0] a_select;
    logic [4:0] b_select;
    logic negate;
    logic first;
    logic last;
    logic [3:0] init_select;
    logic init_negate;
    logic [1:0] shift_select;
    logic factor;
    logic add_quat;
    logic [1:0] quat_index;
    logic [5:0] dest;
    logic finish;
  } micro_t;

  typedef struct packed {
    logic first;
    logic negate;
    logic [3:0] init_select;
    logic init_negate;
    logic [1:0] shift_select;
    logic last;
    logic factor;
    logic add_quat;
    logic [1:0] quat_index;
    logic [5:0] dest;
  } stage_t;

  typedef struct packed {
    logic first;
    logic negate;
    logic [1:0] shift_select;
    logic last;
    logic factor;
    logic add_quat;
    logic [1:0] quat_index;
    logic [5:0] dest;
  } accumulate_t;

  typedef struct packed {
    logic [1:0] shift_select;
    logic last;
    logic factor;
    logic add_quat;
    logic [1:0] quat_index;
    logic [5:0] dest;
  } write_t;

  localparam micro_t IDLE = '{
    a_select: A_ZERO,
    b_select: B_ZERO,
    negate: 1'b0,
    first: 1'b0,
    last: 1'b0,
    init_select: INIT_ZERO,
    init_negate: 1'b0,
    shift_select: SHIFT_26,
    factor: 1'b0,
    add_quat: 1'b0,
    quat_index: 2'd0,
    dest: DEST_NONE,
    finish: 1'b0
  };

  // Product that opens a sum
  function automatic micro_t open_sum(input logic [5:0] a, input logic [4:0] b, input logic negate,
                                      input logic [3:0] init, input logic init_negate, input logic [1:0] shift);
    micro_t micro;
    micro = IDLE;
    micro.a_select = a;
    micro.b_select = b;
    micro.negate = negate;
    micro.first = 1'b1;
    micro.init_select = init;
    micro.init_negate = init_negate;
    micro.shift_select = shift;
    return micro;
  endfunction

  // Product inside a sum
  function automatic micro_t add_to_sum(input logic [5:0] a, input logic [4:0] b, input logic negate,
                                        input logic [1:0] shift);
    micro_t micro;
    micro = IDLE;
    micro.a_select = a;
    micro.b_select = b;
    micro.negate = negate;
    micro.shift_select = shift;
    return micro;
  endfunction

  // Product that closes a sum
  function automatic micro_t close_sum(input logic [5:0] a, input logic [4:0] b, input logic negate,
                                       input logic [1:0] shift, input logic [5:0] dest);
    micro_t micro;
    micro = add_to_sum(a, b, negate, shift);
    micro.last = 1'b1;
    micro.dest = dest;
    return micro;
  endfunction

  // Sum of a single product
  function automatic micro_t single(input logic [5:0] a, input logic [4:0] b, input logic negate,
                                    input logic [3:0] init, input logic init_negate,
                                    input logic [1:0] shift, input logic [5:0] dest);
    micro_t micro;
    micro = open_sum(a, b, negate, init, init_negate, shift);
    micro.last = 1'b1;
    micro.dest = dest;
    return micro;
  endfunction

  // Closing product of a quaternion delta, which adds q
  function automatic micro_t close_delta(input logic [5:0] a, input logic [4:0] b, input logic negate,
                                         input logic [1:0] quat_index, input logic [5:0] dest);
    micro_t micro;
    micro = close_sum(a, b, negate, SHIFT_26, dest);
    micro.add_quat = 1'b1;
    micro.quat_index = quat_index;
    return micro;
  endfunction

  // Closing product of the norm, which writes the factor
  function automatic micro_t close_norm(input logic [5:0] a, input logic [4:0] b);
    micro_t micro;
    micro = close_sum(a, b, 1'b0, SHIFT_26, DEST_NONE);
    micro.factor = 1'b1;
    return micro;
  endfunction

  function automatic micro_t finish_step();
    micro_t micro;
    micro = IDLE;
    micro.finish = 1'b1;
    return micro;
  endfunction

  // Quaternion delta: dq = q * (0, h), then q1 = q + dq into the scratch words
  // q1 goes to A0, A1, A2 and W0, because q stays the old value until the last scale.
  function automatic micro_t quat_delta(input logic [3:0] index, input logic [4:0] h);
    case (index)
      4'd0: return open_sum(A_QUAT + 6'd1, h, 1'b1, INIT_ZERO, 1'b0, SHIFT_26);
      4'd1: return add_to_sum(A_QUAT + 6'd2, h + 5'd1, 1'b1, SHIFT_26);
      4'd2: return close_delta(A_QUAT + 6'd3, h + 5'd2, 1'b1, 2'd0, DEST_ACCEL);
      4'd3: return open_sum(A_QUAT, h, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      4'd4: return add_to_sum(A_QUAT + 6'd2, h + 5'd2, 1'b0, SHIFT_26);
      4'd5: return close_delta(A_QUAT + 6'd3, h + 5'd1, 1'b1, 2'd1, DEST_ACCEL + 6'd1);
      4'd6: return open_sum(A_QUAT, h + 5'd1, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      4'd7: return add_to_sum(A_QUAT + 6'd3, h, 1'b0, SHIFT_26);
      4'd8: return close_delta(A_QUAT + 6'd1, h + 5'd2, 1'b1, 2'd2, DEST_ACCEL + 6'd2);
      4'd9: return open_sum(A_QUAT, h + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      4'd10: return add_to_sum(A_QUAT + 6'd1, h + 5'd1, 1'b0, SHIFT_26);
      4'd11: return close_delta(A_QUAT + 6'd2, h, 1'b1, 2'd3, DEST_RATE);
      default: return IDLE;
    endcase
  endfunction

  // Norm of q1 into the factor
  function automatic micro_t quat_norm(input logic [1:0] index);
    case (index)
      2'd0: return open_sum(A_ACCEL, B_ACCEL, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      2'd1: return add_to_sum(A_ACCEL + 6'd1, B_ACCEL + 5'd1, 1'b0, SHIFT_26);
      2'd2: return add_to_sum(A_ACCEL + 6'd2, B_ACCEL + 5'd2, 1'b0, SHIFT_26);
      default: return close_norm(A_RATE, B_RATE);
    endcase
  endfunction

  // Scaled q1 back into the state
  function automatic micro_t quat_scale(input logic [1:0] index);
    case (index)
      2'd0: return single(A_ACCEL, B_FACTOR, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_QUAT);
      2'd1: return single(A_ACCEL + 6'd1, B_FACTOR, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_QUAT + 6'd1);
      2'd2: return single(A_ACCEL + 6'd2, B_FACTOR, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_QUAT + 6'd2);
      default: return single(A_RATE, B_FACTOR, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_QUAT + 6'd3);
    endcase
  endfunction

  // Rotation matrix, two products per entry, B = 2 q
  function automatic micro_t rotation(input logic [4:0] index);
    case (index)
      5'd0: return open_sum(A_QUAT + 6'd2, B_QUAT_DOUBLE + 5'd1, 1'b1, INIT_ONE, 1'b0, SHIFT_26);
      5'd1: return close_sum(A_QUAT + 6'd3, B_QUAT_DOUBLE + 5'd2, 1'b1, SHIFT_26, DEST_FVBA);
      5'd2: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE + 5'd1, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd3: return close_sum(A_QUAT, B_QUAT_DOUBLE + 5'd2, 1'b1, SHIFT_26, DEST_FVBA + 6'd1);
      5'd4: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd5: return close_sum(A_QUAT, B_QUAT_DOUBLE + 5'd1, 1'b0, SHIFT_26, DEST_FVBA + 6'd2);
      5'd6: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE + 5'd1, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd7: return close_sum(A_QUAT, B_QUAT_DOUBLE + 5'd2, 1'b0, SHIFT_26, DEST_FVBA + 6'd3);
      5'd8: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE, 1'b1, INIT_ONE, 1'b0, SHIFT_26);
      5'd9: return close_sum(A_QUAT + 6'd3, B_QUAT_DOUBLE + 5'd2, 1'b1, SHIFT_26, DEST_FVBA + 6'd4);
      5'd10: return open_sum(A_QUAT + 6'd2, B_QUAT_DOUBLE + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd11: return close_sum(A_QUAT, B_QUAT_DOUBLE, 1'b1, SHIFT_26, DEST_FVBA + 6'd5);
      5'd12: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd13: return close_sum(A_QUAT, B_QUAT_DOUBLE + 5'd1, 1'b1, SHIFT_26, DEST_FVBA + 6'd6);
      5'd14: return open_sum(A_QUAT + 6'd2, B_QUAT_DOUBLE + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_26);
      5'd15: return close_sum(A_QUAT, B_QUAT_DOUBLE, 1'b0, SHIFT_26, DEST_FVBA + 6'd7);
      5'd16: return open_sum(A_QUAT + 6'd1, B_QUAT_DOUBLE, 1'b1, INIT_ONE, 1'b0, SHIFT_26);
      5'd17: return close_sum(A_QUAT + 6'd2, B_QUAT_DOUBLE + 5'd1, 1'b1, SHIFT_26, DEST_FVBA + 6'd8);
      default: return IDLE;
    endcase
  endfunction

  // Fvt = -R [b]x, two products per entry (row i, entry index = 6 i + 2 j + k)
  function automatic micro_t velocity_attitude(input logic [4:0] index);
    logic [5:0] row;
    logic [5:0] dest;
    row = A_ROTATION + 6'(3 * (index / 6));
    dest = DEST_FVT + 6'(index / 2);
    case (index % 6)
      5'd0: return open_sum(row + 6'd2, B_STEP + 5'd1, 1'b0, INIT_ZERO, 1'b0, SHIFT_34);
      5'd1: return close_sum(row + 6'd1, B_STEP + 5'd2, 1'b1, SHIFT_34, dest);
      5'd2: return open_sum(row, B_STEP + 5'd2, 1'b0, INIT_ZERO, 1'b0, SHIFT_34);
      5'd3: return close_sum(row + 6'd2, B_STEP, 1'b1, SHIFT_34, dest);
      5'd4: return open_sum(row + 6'd1, B_STEP, 1'b0, INIT_ZERO, 1'b0, SHIFT_34);
      default: return close_sum(row, B_STEP + 5'd1, 1'b1, SHIFT_34, dest);
    endcase
  endfunction

  // World acceleration, three products per axis, gravity on z
  function automatic micro_t world_accel(input logic [3:0] index);
    logic [1:0] axis;
    logic [1:0] column;
    logic [3:0] init;
    logic [5:0] a;
    logic [4:0] b;
    axis = 2'(index / 3);
    column = 2'(index % 3);
    init = (axis == 2'd2) ? INIT_GRAVITY : INIT_ZERO;
    a = A_ROTATION + 6'(3 * axis + column);
    b = B_ACCEL + 5'(column);
    case (column)
      2'd0: return open_sum(a, b, 1'b0, init, 1'b0, SHIFT_26);
      2'd1: return add_to_sum(a, b, 1'b0, SHIFT_26);
      default: return close_sum(a, b, 1'b0, SHIFT_26, DEST_RATE + 6'(axis));
    endcase
  endfunction

  // Propagation program
  // Each write lands four cycles after its last product issues, so a result can be read
  // from the fifth step on. The order below keeps every read ahead of the write that reuses its word.
  // The vector a dt / 8 waits in Fvt row 2, whose six products all issue before its first write lands.
  function automatic micro_t propagate_step(input logic [6:0] step);
    logic [6:0] offset;
    if (step < 7'd3) begin
      offset = step;
      return single(A_RATE + 6'(offset), B_GYRO_SCALE + 5'(offset), 1'b0, INIT_GYRO_BIAS + 4'(offset), 1'b1,
                    SHIFT_26, DEST_RATE + 6'(offset));
    end
    if (step < 7'd6) begin
      offset = step - 7'd3;
      return single(A_ACCEL + 6'(offset), B_ACCEL_SCALE + 5'(offset), 1'b0, INIT_ACCEL_BIAS + 4'(offset), 1'b1,
                    SHIFT_26, DEST_ACCEL + 6'(offset));
    end
    if (step < 7'd24) begin
      return rotation(5'(step - 7'd6));
    end
    if (step < 7'd27) begin
      offset = step - 7'd24;
      return single(A_VELOCITY + 6'(offset), B_HALF_DT, 1'b0, INIT_POSITION + 4'(offset), 1'b0,
                    SHIFT_30, DEST_POSITION + 6'(offset));
    end
    if (step < 7'd30) begin
      offset = step - 7'd27;
      return single(A_RATE + 6'(offset), B_HALF_DT_4, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_HALF_ANGLE + 6'(offset));
    end
    if (step < 7'd33) begin
      offset = step - 7'd30;
      return single(A_ACCEL + 6'(offset), B_HALF_DT_1024, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_STEP + 6'(offset));
    end
    if (step < 7'd42) begin
      return world_accel(4'(step - 7'd33));
    end
    if (step < 7'd54) begin
      return quat_delta(4'(step - 7'd42), B_HALF_ANGLE);
    end
    if (step < 7'd57) begin
      offset = step - 7'd54;
      return single(A_RATE + 6'(offset), B_HALF_DT_8, 1'b0, INIT_VELOCITY + 4'(offset), 1'b0,
                    SHIFT_30, DEST_VELOCITY + 6'(offset));
    end
    if (step < 7'd75) begin
      return velocity_attitude(5'(step - 7'd57));
    end
    if (step < 7'd79) begin
      return quat_norm(2'(step - 7'd75));
    end
    if (step < 7'd88) begin
      offset = step - 7'd79;
      return single(A_ROTATION + 6'(offset), B_HALF_DT, 1'b1, INIT_ZERO, 1'b0, SHIFT_30, DEST_FVBA + 6'(offset));
    end
    if (step < 7'd92) begin
      return quat_scale(2'(step - 7'd88));
    end
    if (step == 7'd96) begin
      return finish_step();
    end
    return IDLE;
  endfunction

  // Injection program
  function automatic micro_t inject_step(input logic [6:0] step);
    logic [6:0] offset;
    logic [4:0] unscale;
    if (step < 7'd3) begin
      offset = step;
      return single(A_ERROR + 6'(offset), B_UNSCALE_THETA, 1'b0, INIT_ZERO, 1'b0, SHIFT_26, DEST_RATE + 6'(offset));
    end
    if (step < 7'd15) begin
      offset = step - 7'd3;
      case (offset / 3)
        7'd0: unscale = B_UNSCALE_VELOCITY;
        7'd1: unscale = B_UNSCALE_POSITION;
        7'd2: unscale = B_UNSCALE_GYRO_BIAS;
        default: unscale = B_UNSCALE_ACCEL_BIAS;
      endcase
      return single(A_ERROR + 6'(step), unscale, 1'b0, INIT_VELOCITY + 4'(offset), 1'b0,
                    SHIFT_26, DEST_VELOCITY + 6'(offset));
    end
    if (step < 7'd27) begin
      return quat_delta(4'(step - 7'd15), B_RATE);
    end
    if (step >= 7'd31 && step < 7'd35) begin
      return quat_norm(2'(step - 7'd31));
    end
    if (step >= 7'd39 && step < 7'd43) begin
      return quat_scale(2'(step - 7'd39));
    end
    if (step == 7'd47) begin
      return finish_step();
    end
    return IDLE;
  endfunction

  // Program entry by step
  function automatic micro_t program_step(input logic [7:0] step);
    if (step[7]) begin
      return inject_step(step[6:0]);
    end
    return propagate_step(step[6:0]);
  endfunction

endpackage
