// Nominal state reference model
package nominal_model_pkg;
  import fixed_pkg::*;

  // packed vectors, word 0 in the low bits
  typedef word_t [15:0] state_t;
  typedef word_t [32:0] fmat_t;
  typedef word_t [14:0] error_t;

  typedef struct packed {
    fmat_t f;
    state_t state;
  } step_t;

  // state words
  localparam int QUAT_WORD = 0;
  localparam int VELOCITY_WORD = 4;
  localparam int POSITION_WORD = 7;
  localparam int GYRO_BIAS_WORD = 10;
  localparam int ACCEL_BIAS_WORD = 13;

  // F entries
  localparam int FTT_ENTRY = 0;
  localparam int FTBG_ENTRY = 9;
  localparam int FVT_ENTRY = 12;
  localparam int FVBA_ENTRY = 21;
  localparam int FPV_ENTRY = 30;

  // error-state scaling exponents and the fraction of mu_dx
  localparam int unsigned THETA_EXPONENT = 5;
  localparam int unsigned VELOCITY_EXPONENT = 2;
  localparam int unsigned POSITION_EXPONENT = 4;
  localparam int unsigned GYRO_BIAS_EXPONENT = 8;
  localparam int unsigned ACCEL_BIAS_EXPONENT = 4;
  localparam int unsigned ERROR_FRACTION = 23;

  // 9.80665 m/s^2 in Q8.19 (9.80665 x 2^19 = 5,141,508.9, rounded)
  localparam word_t GRAVITY = 28'sd5141509;

  localparam word_t QUAT_ONE = 28'sd67108864;
  localparam word_t F_ONE = 28'sd33554432;

  // Process noise per step (Q4.23, scaled)
  // Each physical noise figure rounds below one LSB per 125 us step after the error scaling,
  // so every default is the smallest nonzero value.
  localparam word_t Q_GYRO_DEFAULT = 28'sd1;
  localparam word_t Q_ACCEL_DEFAULT = 28'sd1;
  localparam word_t Q_GYRO_BIAS_DEFAULT = 28'sd1;
  localparam word_t Q_ACCEL_BIAS_DEFAULT = 28'sd1;

  // Measurement noise (Q4.23, scaled): 1 mm and 1 mrad standard deviation
  localparam word_t R_POSITION_DEFAULT = 28'sd2147;
  localparam word_t R_ATTITUDE_DEFAULT = 28'sd8590;

  // Initial covariance diagonal (Q4.23, scaled)
  // Standard deviations 0.05 rad, 0.25 m/s, 0.0625 m, 0.005 rad/s and 0.05 m/s^2.
  localparam word_t P0_THETA = 28'sd21474836;
  localparam word_t P0_VELOCITY = 28'sd8388608;
  localparam word_t P0_POSITION = 28'sd8388608;
  localparam word_t P0_GYRO_BIAS = 28'sd13743895;
  localparam word_t P0_ACCEL_BIAS = 28'sd5368709;

  // Default process noise in error-state order
  function automatic error_t default_q_diag();
    error_t q;
    for (int i = 0; i < 3; i++) begin
      q[i] = Q_GYRO_DEFAULT;
      q[3 + i] = Q_ACCEL_DEFAULT;
      q[6 + i] = 0;
      q[9 + i] = Q_GYRO_BIAS_DEFAULT;
      q[12 + i] = Q_ACCEL_BIAS_DEFAULT;
    end
    return q;
  endfunction

  // Initial covariance in error-state order
  function automatic error_t default_p0_diag();
    error_t p0;
    for (int i = 0; i < 3; i++) begin
      p0[i] = P0_THETA;
      p0[3 + i] = P0_VELOCITY;
      p0[6 + i] = P0_POSITION;
      p0[9 + i] = P0_GYRO_BIAS;
      p0[12 + i] = P0_ACCEL_BIAS;
    end
    return p0;
  endfunction

  // Reset state: q = 1, rest 0
  function automatic state_t reset_state();
    state_t state;
    state = '0;
    state[QUAT_WORD] = QUAT_ONE;
    return state;
  endfunction

  // State fields
  function automatic quat_t state_quat(input state_t state);
    return state[3:0];
  endfunction

  function automatic vec3_t state_vector(input state_t state, input int first);
    vec3_t vector;
    for (int i = 0; i < 3; i++) begin
      vector[i] = state[first + i];
    end
    return vector;
  endfunction

  // Gravity in the world frame
  function automatic word_t gravity_axis(input int axis);
    if (axis == 2) begin
      return -GRAVITY;
    end
    return 0;
  endfunction

  // World acceleration: round(R a_c + g), one rounding per axis
  function automatic vec3_t world_accel(input mat3_t r, input vec3_t accel);
    vec3_t world;
    for (int i = 0; i < 3; i++) begin
      wide_t sum;
      sum = wide_t'(gravity_axis(i)) <<< QUAT_FRACTION;
      for (int k = 0; k < 3; k++) begin
        sum = sum + product(r[3 * i + k], accel[k]);
      end
      world[i] = sat28(round_shift(sum, QUAT_FRACTION));
    end
    return world;
  endfunction

  // Acceleration times dt/8 (LSB 2^-33 m/s)
  function automatic vec3_t accel_step(input vec3_t accel, input half_dt_t half_dt);
    vec3_t step;
    for (int k = 0; k < 3; k++) begin
      step[k] = sat28(round_shift(product(accel[k], wide_t'({1'b0, half_dt})), 16));
    end
    return step;
  endfunction

  // F entries (Q2.25, S F S^-1)
  // Ftt off the diagonal is +-w dt, which in Q2.25 is the half-angle word h itself.
  function automatic fmat_t f_entries(input vec3_t h, input mat3_t r, input vec3_t step, input half_dt_t half_dt);
    fmat_t f;
    wide_t hdt;
    word_t ftbg;
    hdt = wide_t'({1'b0, half_dt});

    // attitude rows
    f[FTT_ENTRY + 0] = F_ONE;
    f[FTT_ENTRY + 1] = h[2];
    f[FTT_ENTRY + 2] = sat28(-wide_t'(h[1]));
    f[FTT_ENTRY + 3] = sat28(-wide_t'(h[2]));
    f[FTT_ENTRY + 4] = F_ONE;
    f[FTT_ENTRY + 5] = h[0];
    f[FTT_ENTRY + 6] = h[1];
    f[FTT_ENTRY + 7] = sat28(-wide_t'(h[0]));
    f[FTT_ENTRY + 8] = F_ONE;
    ftbg = sat28(round_shift(-hdt, 5));
    for (int i = 0; i < 3; i++) begin
      f[FTBG_ENTRY + i] = ftbg;
    end

    // velocity rows: -R [a]x dt / 8 and -R dt / 4
    for (int i = 0; i < 3; i++) begin
      wide_t r0;
      wide_t r1;
      wide_t r2;
      r0 = wide_t'(r[3 * i]);
      r1 = wide_t'(r[3 * i + 1]);
      r2 = wide_t'(r[3 * i + 2]);
      f[FVT_ENTRY + 3 * i + 0] = sat28(round_shift(r2 * step[1] - r1 * step[2], 34));
      f[FVT_ENTRY + 3 * i + 1] = sat28(round_shift(r0 * step[2] - r2 * step[0], 34));
      f[FVT_ENTRY + 3 * i + 2] = sat28(round_shift(r1 * step[0] - r0 * step[1], 34));
      for (int j = 0; j < 3; j++) begin
        f[FVBA_ENTRY + 3 * i + j] = sat28(round_shift(-product(r[3 * i + j], hdt), 30));
      end
    end

    // position rows: 4 dt
    for (int i = 0; i < 3; i++) begin
      f[FPV_ENTRY + i] = word_t'(hdt);
    end
    return f;
  endfunction

  // One propagation step
  // Every product reads the state before the step: p integrates the old v, and R comes from the old q.
  function automatic step_t propagate(input state_t state, input logic [127:0] sample,
                                      input scale3_t gyro_scale, input scale3_t accel_scale,
                                      input half_dt_t half_dt);
    step_t result;
    quat_t q;
    vec3_t velocity;
    vec3_t position;
    vec3_t rate;
    vec3_t accel;
    vec3_t h;
    vec3_t world;
    vec3_t step;
    mat3_t r;
    wide_t hdt;
    hdt = wide_t'({1'b0, half_dt});
    q = state_quat(state);
    velocity = state_vector(state, VELOCITY_WORD);
    position = state_vector(state, POSITION_WORD);

    // calibration with own biases
    rate = calibrate_rate(sample_gyro(sample), gyro_scale, state_vector(state, GYRO_BIAS_WORD));
    accel = calibrate_accel(sample_accel(sample), accel_scale, state_vector(state, ACCEL_BIAS_WORD));

    // rotation and world acceleration
    h = integration_half_angle(rate, half_dt);
    r = rotation_matrix(q);
    world = world_accel(r, accel);

    // integration
    result.state = state;
    for (int i = 0; i < 3; i++) begin
      result.state[POSITION_WORD + i] = sat28(wide_t'(position[i]) + round_shift(product(velocity[i], hdt), 30));
      result.state[VELOCITY_WORD + i] = sat28(wide_t'(velocity[i]) + round_shift(product(world[i], hdt), 27));
    end
    result.state[3:0] = quat_step(q, h);

    // transition matrix
    step = accel_step(accel, half_dt);
    result.f = f_entries(h, r, step, half_dt);
    return result;
  endfunction

  // Error injection: attitude by the quaternion step, the rest by addition
  function automatic state_t inject(input state_t state, input error_t dx);
    state_t result;
    vec3_t h;
    result = state;
    for (int i = 0; i < 3; i++) begin
      h[i] = sat28(round_shift(dx[i], ERROR_FRACTION + THETA_EXPONENT - QUAT_FRACTION + 1));
      result[VELOCITY_WORD + i] = sat28(wide_t'(state[VELOCITY_WORD + i]) +
                                        round_shift(dx[3 + i], ERROR_FRACTION + VELOCITY_EXPONENT - VELOCITY_FRACTION));
      result[POSITION_WORD + i] = sat28(wide_t'(state[POSITION_WORD + i]) +
                                        round_shift(dx[6 + i], ERROR_FRACTION + POSITION_EXPONENT - POSITION_FRACTION));
      result[GYRO_BIAS_WORD + i] = sat28(wide_t'(state[GYRO_BIAS_WORD + i]) +
                                         round_shift(dx[9 + i], ERROR_FRACTION + GYRO_BIAS_EXPONENT - RATE_FRACTION));
      result[ACCEL_BIAS_WORD + i] = sat28(wide_t'(state[ACCEL_BIAS_WORD + i]) +
                                          round_shift(dx[12 + i], ERROR_FRACTION + ACCEL_BIAS_EXPONENT - ACCEL_FRACTION));
    end
    result[3:0] = quat_step(state_quat(state), h);
    return result;
  endfunction

endpackage
