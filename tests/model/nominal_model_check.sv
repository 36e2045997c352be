// Nominal model numeric check
module nominal_model_check;
  import fixed_pkg::*;
  import nominal_model_pkg::*;

  localparam int RANDOM_STEPS = 400;
  localparam int TRACK_STEPS = 300;
  localparam real PI = 3.14159265358979;

  // Tolerances in LSB of each word's own format
  // Single steps allow the roundings that the model makes (three on q, one on the rest) plus
  // conversion. Along the track every step may add its full bound, so those grow with the length.
  localparam real QUAT_TOLERANCE = 4.0;
  localparam real VELOCITY_TOLERANCE = 1.0;
  localparam real POSITION_TOLERANCE = 1.0;
  localparam real BIAS_TOLERANCE = 1.0;
  localparam real F_TOLERANCE = 1.0;
  localparam real TRACK_QUAT_TOLERANCE = 1.5 * TRACK_STEPS;
  localparam real TRACK_VELOCITY_TOLERANCE = 0.6 * TRACK_STEPS;
  localparam real TRACK_POSITION_TOLERANCE = 0.6 * TRACK_STEPS;

  // reference values
  real ref_q [4];
  real ref_v [3];
  real ref_p [3];
  real ref_bg [3];
  real ref_ba [3];
  real ref_rate [3];
  real ref_accel [3];
  real ref_r [9];
  real ref_f [33];
  real dt;

  // worst errors, in LSB
  real worst_quat;
  real worst_velocity;
  real worst_position;
  real worst_bias;
  real worst_f;
  real worst_inject_quat;
  real worst_inject_other;
  real track_quat;
  real track_velocity;
  real track_position;
  int worst_f_entry;
  int fault;
  int failures;

  // Convert fixed to real
  function automatic real to_real(input word_t value, input int unsigned fraction);
    return real'(value) / (2.0 ** fraction);
  endfunction

  // Convert real to fixed
  function automatic word_t to_word(input real value, input int unsigned fraction);
    return word_t'($rtoi(value * (2.0 ** fraction) + ((value < 0.0) ? -0.5 : 0.5)));
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * (real'($urandom) / 4294967296.0);
  endfunction

  function automatic real error_lsb(input word_t value, input real expected, input int unsigned fraction);
    real difference;
    difference = real'(value) - expected * (2.0 ** fraction);
    return (difference < 0.0) ? -difference : difference;
  endfunction

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  // Reference quaternion product q = q * d
  task automatic quat_multiply(input real d [4]);
    real w;
    real x;
    real y;
    real z;
    w = ref_q[0] * d[0] - ref_q[1] * d[1] - ref_q[2] * d[2] - ref_q[3] * d[3];
    x = ref_q[0] * d[1] + ref_q[1] * d[0] + ref_q[2] * d[3] - ref_q[3] * d[2];
    y = ref_q[0] * d[2] - ref_q[1] * d[3] + ref_q[2] * d[0] + ref_q[3] * d[1];
    z = ref_q[0] * d[3] + ref_q[1] * d[2] - ref_q[2] * d[1] + ref_q[3] * d[0];
    ref_q[0] = w;
    ref_q[1] = x;
    ref_q[2] = y;
    ref_q[3] = z;
  endtask

  // Reference rotation by a rotation vector (exact exponential)
  task automatic rotate_by(input real angle_x, input real angle_y, input real angle_z);
    real angle;
    real d [4];
    real norm;
    angle = $sqrt(angle_x * angle_x + angle_y * angle_y + angle_z * angle_z);
    d[0] = $cos(angle / 2.0);
    if (angle > 0.0) begin
      d[1] = $sin(angle / 2.0) * angle_x / angle;
      d[2] = $sin(angle / 2.0) * angle_y / angle;
      d[3] = $sin(angle / 2.0) * angle_z / angle;
    end else begin
      d[1] = 0.0;
      d[2] = 0.0;
      d[3] = 0.0;
    end
    quat_multiply(d);
    norm = $sqrt(ref_q[0] * ref_q[0] + ref_q[1] * ref_q[1] + ref_q[2] * ref_q[2] + ref_q[3] * ref_q[3]);
    for (int i = 0; i < 4; i++) begin
      ref_q[i] = ref_q[i] / norm;
    end
  endtask

  // Reference rotation matrix of the normalized quaternion
  task automatic reference_rotation();
    real norm;
    real w;
    real x;
    real y;
    real z;
    norm = $sqrt(ref_q[0] * ref_q[0] + ref_q[1] * ref_q[1] + ref_q[2] * ref_q[2] + ref_q[3] * ref_q[3]);
    w = ref_q[0] / norm;
    x = ref_q[1] / norm;
    y = ref_q[2] / norm;
    z = ref_q[3] / norm;
    ref_r[0] = 1.0 - 2.0 * (y * y + z * z);
    ref_r[1] = 2.0 * (x * y - w * z);
    ref_r[2] = 2.0 * (x * z + w * y);
    ref_r[3] = 2.0 * (x * y + w * z);
    ref_r[4] = 1.0 - 2.0 * (x * x + z * z);
    ref_r[5] = 2.0 * (y * z - w * x);
    ref_r[6] = 2.0 * (x * z - w * y);
    ref_r[7] = 2.0 * (y * z + w * x);
    ref_r[8] = 1.0 - 2.0 * (x * x + y * y);
  endtask

  // Reference step in double precision
  task automatic reference_step(input raw3_t gyro, input raw3_t accel, input scale3_t gyro_scale,
                                input scale3_t accel_scale, input half_dt_t half_dt);
    real world [3];
    real skew [9];
    dt = 2.0 * real'(half_dt) / (2.0 ** 28);
    for (int i = 0; i < 3; i++) begin
      ref_rate[i] = real'(gyro[i]) / 2048.0 * real'(gyro_scale[i]) / 65536.0 - ref_bg[i];
      ref_accel[i] = real'(accel[i]) / 1024.0 * real'(accel_scale[i]) / 65536.0 - ref_ba[i];
    end
    reference_rotation();
    for (int i = 0; i < 3; i++) begin
      world[i] = ref_r[3 * i] * ref_accel[0] + ref_r[3 * i + 1] * ref_accel[1] + ref_r[3 * i + 2] * ref_accel[2];
    end
    world[2] = world[2] - 9.80665;

    // transition matrix, scaled
    for (int i = 0; i < 9; i++) begin
      ref_f[FTT_ENTRY + i] = ((i % 4) == 0) ? 1.0 : 0.0;
    end
    ref_f[FTT_ENTRY + 1] = ref_rate[2] * dt;
    ref_f[FTT_ENTRY + 2] = -ref_rate[1] * dt;
    ref_f[FTT_ENTRY + 3] = -ref_rate[2] * dt;
    ref_f[FTT_ENTRY + 5] = ref_rate[0] * dt;
    ref_f[FTT_ENTRY + 6] = ref_rate[1] * dt;
    ref_f[FTT_ENTRY + 7] = -ref_rate[0] * dt;
    skew[0] = 0.0;
    skew[1] = -ref_accel[2];
    skew[2] = ref_accel[1];
    skew[3] = ref_accel[2];
    skew[4] = 0.0;
    skew[5] = -ref_accel[0];
    skew[6] = -ref_accel[1];
    skew[7] = ref_accel[0];
    skew[8] = 0.0;
    for (int i = 0; i < 3; i++) begin
      ref_f[FTBG_ENTRY + i] = -dt / 8.0;
      ref_f[FPV_ENTRY + i] = 4.0 * dt;
      for (int j = 0; j < 3; j++) begin
        real sum;
        sum = 0.0;
        for (int k = 0; k < 3; k++) begin
          sum = sum + ref_r[3 * i + k] * skew[3 * k + j];
        end
        ref_f[FVT_ENTRY + 3 * i + j] = -sum * dt / 8.0;
        ref_f[FVBA_ENTRY + 3 * i + j] = -ref_r[3 * i + j] * dt / 4.0;
      end
    end

    // integration
    for (int i = 0; i < 3; i++) begin
      ref_p[i] = ref_p[i] + ref_v[i] * dt;
      ref_v[i] = ref_v[i] + world[i] * dt;
    end
    rotate_by(ref_rate[0] * dt, ref_rate[1] * dt, ref_rate[2] * dt);
  endtask

  // Load the reference from a fixed state
  task automatic reference_from(input state_t state);
    for (int i = 0; i < 4; i++) begin
      ref_q[i] = to_real(state[QUAT_WORD + i], QUAT_FRACTION);
    end
    for (int i = 0; i < 3; i++) begin
      ref_v[i] = to_real(state[VELOCITY_WORD + i], VELOCITY_FRACTION);
      ref_p[i] = to_real(state[POSITION_WORD + i], POSITION_FRACTION);
      ref_bg[i] = to_real(state[GYRO_BIAS_WORD + i], RATE_FRACTION);
      ref_ba[i] = to_real(state[ACCEL_BIAS_WORD + i], ACCEL_FRACTION);
    end
  endtask

  // Random unit quaternion
  function automatic quat_t random_quat();
    real component [4];
    real norm;
    quat_t q;
    norm = 0.0;
    for (int i = 0; i < 4; i++) begin
      component[i] = uniform(-1.0, 1.0);
      norm = norm + component[i] * component[i];
    end
    norm = $sqrt(norm);
    for (int i = 0; i < 4; i++) begin
      q[i] = to_word(component[i] / norm, QUAT_FRACTION);
    end
    return q;
  endfunction

  // Random nominal state
  function automatic state_t random_state();
    state_t state;
    state[3:0] = random_quat();
    for (int i = 0; i < 3; i++) begin
      state[VELOCITY_WORD + i] = to_word(uniform(-8.0, 8.0), VELOCITY_FRACTION);
      state[POSITION_WORD + i] = to_word(uniform(-100.0, 100.0), POSITION_FRACTION);
      state[GYRO_BIAS_WORD + i] = to_word(uniform(-0.1, 0.1), RATE_FRACTION);
      state[ACCEL_BIAS_WORD + i] = to_word(uniform(-1.0, 1.0), ACCEL_FRACTION);
    end
    return state;
  endfunction

  function automatic logic [127:0] make_sample(input raw3_t gyro, input raw3_t accel);
    return {32'd0, gyro[0], gyro[1], gyro[2], accel[0], accel[1], accel[2]};
  endfunction

  // Compare quaternion, velocity and position
  function automatic real quat_error(input state_t state);
    real worst;
    worst = 0.0;
    for (int i = 0; i < 4; i++) begin
      worst = max_real(worst, error_lsb(state[QUAT_WORD + i], ref_q[i], QUAT_FRACTION));
    end
    return worst;
  endfunction

  function automatic real velocity_error(input state_t state);
    real worst;
    worst = 0.0;
    for (int i = 0; i < 3; i++) begin
      worst = max_real(worst, error_lsb(state[VELOCITY_WORD + i], ref_v[i], VELOCITY_FRACTION));
    end
    return worst;
  endfunction

  function automatic real position_error(input state_t state);
    real worst;
    worst = 0.0;
    for (int i = 0; i < 3; i++) begin
      worst = max_real(worst, error_lsb(state[POSITION_WORD + i], ref_p[i], POSITION_FRACTION));
    end
    return worst;
  endfunction

  // Random single steps
  task automatic check_random_steps();
    for (int n = 0; n < RANDOM_STEPS; n++) begin
      state_t state;
      raw3_t gyro;
      raw3_t accel;
      raw3_t model_gyro;
      scale3_t gyro_scale;
      scale3_t accel_scale;
      half_dt_t half_dt;
      step_t result;
      state = random_state();
      for (int i = 0; i < 3; i++) begin
        gyro[i] = raw_t'($urandom);
        accel[i] = raw_t'($urandom);
        gyro_scale[i] = scale_t'($rtoi(uniform(0.9, 1.1) * 65536.0));
        accel_scale[i] = scale_t'($rtoi(uniform(0.9, 1.1) * 65536.0));
      end
      half_dt = half_dt_t'($rtoi(uniform(8000.0, 33000.0)));
      if ((n % 4) == 0) begin
        half_dt = 16777;
      end

      // fault 1 gives the model a gyro x of the wrong sign
      model_gyro = gyro;
      if (fault == 1) begin
        model_gyro[0] = -gyro[0];
      end
      result = propagate(state, make_sample(model_gyro, accel), gyro_scale, accel_scale, half_dt);
      reference_from(state);
      reference_step(gyro, accel, gyro_scale, accel_scale, half_dt);

      worst_quat = max_real(worst_quat, quat_error(result.state));
      worst_velocity = max_real(worst_velocity, velocity_error(result.state));
      worst_position = max_real(worst_position, position_error(result.state));
      for (int i = 0; i < 6; i++) begin
        worst_bias = max_real(worst_bias, error_lsb(result.state[GYRO_BIAS_WORD + i], to_real(state[GYRO_BIAS_WORD + i], 0), 0));
      end
      for (int e = 0; e < 33; e++) begin
        real error;
        error = error_lsb(result.f[e], ref_f[e], F_FRACTION);
        if (error > worst_f) begin
          worst_f = error;
          worst_f_entry = e;
        end
      end
    end
  endtask

  // Random injections of corrections up to 5 mrad, 5 cm/s, 5 cm
  task automatic check_injections();
    for (int n = 0; n < RANDOM_STEPS; n++) begin
      state_t state;
      state_t result;
      error_t dx;
      real theta [3];
      state = random_state();
      for (int i = 0; i < 3; i++) begin
        theta[i] = uniform(-0.005, 0.005);
        dx[i] = to_word(theta[i] * 32.0, ERROR_FRACTION);
        dx[3 + i] = to_word(uniform(-0.05, 0.05) * 4.0, ERROR_FRACTION);
        dx[6 + i] = to_word(uniform(-0.05, 0.05) * 16.0, ERROR_FRACTION);
        dx[9 + i] = to_word(uniform(-0.01, 0.01) * 256.0, ERROR_FRACTION);
        dx[12 + i] = to_word(uniform(-0.1, 0.1) * 16.0, ERROR_FRACTION);
      end
      result = inject(state, dx);
      reference_from(state);
      rotate_by(to_real(dx[0], ERROR_FRACTION + 5), to_real(dx[1], ERROR_FRACTION + 5), to_real(dx[2], ERROR_FRACTION + 5));
      worst_inject_quat = max_real(worst_inject_quat, quat_error(result));
      for (int i = 0; i < 3; i++) begin
        ref_v[i] = ref_v[i] + to_real(dx[3 + i], ERROR_FRACTION + 2);
        ref_p[i] = ref_p[i] + to_real(dx[6 + i], ERROR_FRACTION + 4);
        ref_bg[i] = ref_bg[i] + to_real(dx[9 + i], ERROR_FRACTION + 8);
        ref_ba[i] = ref_ba[i] + to_real(dx[12 + i], ERROR_FRACTION + 4);
        worst_inject_other = max_real(worst_inject_other, error_lsb(result[GYRO_BIAS_WORD + i], ref_bg[i], RATE_FRACTION));
        worst_inject_other = max_real(worst_inject_other, error_lsb(result[ACCEL_BIAS_WORD + i], ref_ba[i], ACCEL_FRACTION));
      end
      worst_inject_other = max_real(worst_inject_other, velocity_error(result));
      worst_inject_other = max_real(worst_inject_other, position_error(result));
    end
  endtask

  // A track of consecutive steps with smooth motion
  task automatic check_track();
    state_t state;
    step_t result;
    scale3_t unit_scale;
    real phase [6];
    real amplitude [6];
    state = reset_state();
    reference_from(state);
    for (int i = 0; i < 3; i++) begin
      unit_scale[i] = 18'd65536;
    end
    for (int i = 0; i < 6; i++) begin
      phase[i] = uniform(0.0, 2.0 * PI);
      amplitude[i] = uniform(2000.0, 12000.0);
    end
    for (int n = 0; n < TRACK_STEPS; n++) begin
      raw3_t gyro;
      raw3_t accel;
      for (int i = 0; i < 3; i++) begin
        gyro[i] = raw_t'($rtoi(amplitude[i] * $sin(phase[i] + 0.02 * n)));
        accel[i] = raw_t'($rtoi(amplitude[3 + i] * $sin(phase[3 + i] + 0.03 * n)));
      end
      result = propagate(state, make_sample(gyro, accel), unit_scale, unit_scale, 16'd16777);
      state = result.state;
      reference_step(gyro, accel, unit_scale, unit_scale, 16'd16777);
    end
    track_quat = quat_error(state);
    track_velocity = velocity_error(state);
    track_position = position_error(state);
  endtask

  // Compare one figure with its tolerance
  task automatic judge(input string name, input real value, input real tolerance);
    string verdict;
    verdict = "ok";
    if (value > tolerance) begin
      verdict = "OVER";
      failures++;
    end
    $display("  %-34s %12.4f LSB  (tolerance %8.2f)  %s", name, value, tolerance, verdict);
  endtask

  initial begin
    int seed;
    seed = 1;
    fault = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    failures = 0;
    worst_quat = 0.0;
    worst_velocity = 0.0;
    worst_position = 0.0;
    worst_bias = 0.0;
    worst_f = 0.0;
    worst_f_entry = 0;
    worst_inject_quat = 0.0;
    worst_inject_other = 0.0;
    $display("nominal model check: seed %0d, fault %0d", seed, fault);

    $display("random propagation steps: %0d", RANDOM_STEPS);
    check_random_steps();
    judge("quaternion (Q1.26)", worst_quat, QUAT_TOLERANCE);
    judge("velocity (Q8.19)", worst_velocity, VELOCITY_TOLERANCE);
    judge("position (Q11.16)", worst_position, POSITION_TOLERANCE);
    judge("biases (unchanged)", worst_bias, 0.0);
    judge($sformatf("F entries (Q2.25), worst entry %0d", worst_f_entry), worst_f, F_TOLERANCE);

    $display("random injections: %0d", RANDOM_STEPS);
    check_injections();
    judge("quaternion (Q1.26)", worst_inject_quat, QUAT_TOLERANCE);
    judge("velocity, position, biases", worst_inject_other, BIAS_TOLERANCE);

    $display("track of %0d steps from the reset state", TRACK_STEPS);
    check_track();
    judge("quaternion (Q1.26)", track_quat, TRACK_QUAT_TOLERANCE);
    judge("velocity (Q8.19)", track_velocity, TRACK_VELOCITY_TOLERANCE);
    judge("position (Q11.16)", track_position, TRACK_POSITION_TOLERANCE);

    if (failures == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL: %0d figures over tolerance", failures);
      $error("nominal model over tolerance");
    end
    $finish;
  end

endmodule
