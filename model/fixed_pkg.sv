// Fixed-point primitives
package fixed_pkg;

  // word types
  typedef logic signed [27:0] word_t;
  typedef logic signed [23:0] entry_t;
  typedef logic signed [63:0] wide_t;
  typedef logic signed [15:0] raw_t;
  typedef logic [17:0] scale_t;
  typedef logic [15:0] half_dt_t;
  typedef logic [27:0] half_time_t;
  typedef logic [30:0] norm_t;
  typedef logic signed [29:0] factor_t;

  // vector types, element 0 in the low bits
  typedef word_t [3:0] quat_t;
  typedef word_t [2:0] vec3_t;
  typedef word_t [8:0] mat3_t;
  typedef raw_t [2:0] raw3_t;
  typedef scale_t [2:0] scale3_t;

  // binary points
  localparam int unsigned QUAT_FRACTION = 26;
  localparam int unsigned RATE_FRACTION = 22;
  localparam int unsigned ACCEL_FRACTION = 19;
  localparam int unsigned VELOCITY_FRACTION = 19;
  localparam int unsigned POSITION_FRACTION = 16;
  localparam int unsigned COVARIANCE_FRACTION = 23;
  localparam int unsigned F_FRACTION = 25;
  localparam int unsigned ENTRY_FRACTION = 20;

  // calibration and time constants
  localparam int unsigned RATE_SHIFT = 5;
  localparam int unsigned ACCEL_SHIFT = 7;
  localparam int unsigned INTEGRATION_SHIFT = 24;
  localparam int unsigned EXTRAPOLATION_SHIFT = 29;
  localparam int unsigned HALF_TIME_SHIFT = 17;
  localparam longint unsigned MAX_EXTRAPOLATION = (64'd1 << 25) - 1;

  // Round half up
  function automatic wide_t round_shift(input wide_t value, input int unsigned shift);
    wide_t half;
    if (shift == 0) begin
      return value;
    end
    half = wide_t'(1) <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  // Saturate to 28 bits
  function automatic word_t sat28(input wide_t value);
    if (value > wide_t'(134217727)) begin
      return word_t'(134217727);
    end
    if (value < wide_t'(-134217728)) begin
      return word_t'(-134217728);
    end
    return word_t'(value);
  endfunction

  // Saturate to 24 bits
  function automatic entry_t sat24(input wide_t value);
    if (value > wide_t'(8388607)) begin
      return entry_t'(8388607);
    end
    if (value < wide_t'(-8388608)) begin
      return entry_t'(-8388608);
    end
    return entry_t'(value);
  endfunction

  // Exact signed product
  function automatic wide_t product(input wide_t a, input wide_t b);
    return a * b;
  endfunction

  // Quaternion step, first part: q1 = sat28(q + dq)
  // The sign of dq_w is applied to the exact sum, before the rounding.
  function automatic quat_t quat_add_delta(input quat_t q, input vec3_t h);
    wide_t sum [4];
    quat_t q1;
    sum[0] = -(product(q[1], h[0]) + product(q[2], h[1]) + product(q[3], h[2]));
    sum[1] = product(q[0], h[0]) + product(q[2], h[2]) - product(q[3], h[1]);
    sum[2] = product(q[0], h[1]) + product(q[3], h[0]) - product(q[1], h[2]);
    sum[3] = product(q[0], h[2]) + product(q[1], h[1]) - product(q[2], h[0]);
    for (int i = 0; i < 4; i++) begin
      word_t delta;
      delta = sat28(round_shift(sum[i], QUAT_FRACTION));
      q1[i] = sat28(wide_t'(q[i]) + wide_t'(delta));
    end
    return q1;
  endfunction

  // Quaternion step, second part: n, kept whole (at most 2^30)
  function automatic norm_t quat_norm(input quat_t q1);
    wide_t sum;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      sum = sum + product(q1[i], q1[i]);
    end
    return norm_t'(round_shift(sum, QUAT_FRACTION));
  endfunction

  // Quaternion step, third part: c = (3 - n) / 2, truncating
  function automatic factor_t quat_factor(input norm_t n);
    wide_t difference;
    difference = (wide_t'(3) <<< QUAT_FRACTION) - wide_t'(n);
    return factor_t'(difference >>> 1);
  endfunction

  // Quaternion step, fourth part: q2 = sat28(round(q1 * c))
  function automatic quat_t quat_scale(input quat_t q1, input factor_t c);
    quat_t q2;
    for (int i = 0; i < 4; i++) begin
      q2[i] = sat28(round_shift(product(q1[i], c), QUAT_FRACTION));
    end
    return q2;
  endfunction

  // Quaternion step
  function automatic quat_t quat_step(input quat_t q, input vec3_t h);
    quat_t q1;
    q1 = quat_add_delta(q, h);
    return quat_scale(q1, quat_factor(quat_norm(q1)));
  endfunction

  // Raw sample fields
  function automatic raw3_t sample_gyro(input logic [127:0] sample);
    raw3_t raw;
    raw[0] = sample[95:80];
    raw[1] = sample[79:64];
    raw[2] = sample[63:48];
    return raw;
  endfunction

  function automatic raw3_t sample_accel(input logic [127:0] sample);
    raw3_t raw;
    raw[0] = sample[47:32];
    raw[1] = sample[31:16];
    raw[2] = sample[15:0];
    return raw;
  endfunction

  function automatic logic [31:0] sample_timestamp(input logic [127:0] sample);
    return sample[127:96];
  endfunction

  // Calibrated rate, one axis (Q5.22)
  function automatic word_t calibrate_rate_axis(input raw_t raw, input scale_t scale, input word_t bias);
    wide_t scaled;
    scaled = round_shift(product(raw, wide_t'({1'b0, scale})), RATE_SHIFT);
    return sat28(scaled - wide_t'(bias));
  endfunction

  // Calibrated accel, one axis (Q8.19)
  function automatic word_t calibrate_accel_axis(input raw_t raw, input scale_t scale, input word_t bias);
    wide_t scaled;
    scaled = round_shift(product(raw, wide_t'({1'b0, scale})), ACCEL_SHIFT);
    return sat28(scaled - wide_t'(bias));
  endfunction

  function automatic vec3_t calibrate_rate(input raw3_t raw, input scale3_t scale, input vec3_t bias);
    vec3_t rate;
    for (int i = 0; i < 3; i++) begin
      rate[i] = calibrate_rate_axis(raw[i], scale[i], bias[i]);
    end
    return rate;
  endfunction

  function automatic vec3_t calibrate_accel(input raw3_t raw, input scale3_t scale, input vec3_t bias);
    vec3_t accel;
    for (int i = 0; i < 3; i++) begin
      accel[i] = calibrate_accel_axis(raw[i], scale[i], bias[i]);
    end
    return accel;
  endfunction

  // Integration half-angle (Q1.26)
  function automatic vec3_t integration_half_angle(input vec3_t rate, input half_dt_t half_dt);
    vec3_t h;
    for (int i = 0; i < 3; i++) begin
      h[i] = sat28(round_shift(product(rate[i], wide_t'({1'b0, half_dt})), INTEGRATION_SHIFT));
    end
    return h;
  endfunction

  // Half a core cycle in Q0.50 seconds, rounded
  function automatic longint unsigned half_time_factor(input int unsigned cycles_per_us);
    longint unsigned divisor;
    divisor = 64'd2_000_000 * 64'(cycles_per_us);
    return ((64'd1 << 50) + divisor / 2) / divisor;
  endfunction

  // Extrapolation half-time (Q0.33 seconds)
  function automatic half_time_t extrapolation_time(input logic [31:0] photon_time, input logic [31:0] sample_time,
                                                    input int unsigned cycles_per_us);
    logic signed [31:0] difference;
    wide_t cycles;
    difference = signed'(photon_time - sample_time);
    cycles = wide_t'(difference);
    if (cycles < 0) begin
      cycles = 0;
    end
    if (cycles > wide_t'(MAX_EXTRAPOLATION)) begin
      cycles = wide_t'(MAX_EXTRAPOLATION);
    end
    return half_time_t'(round_shift(cycles * wide_t'(half_time_factor(cycles_per_us)), HALF_TIME_SHIFT));
  endfunction

  // Extrapolation half-angle (Q1.26)
  function automatic vec3_t extrapolation_half_angle(input vec3_t rate, input half_time_t half_time);
    vec3_t h;
    for (int i = 0; i < 3; i++) begin
      h[i] = sat28(round_shift(product(rate[i], wide_t'({1'b0, half_time})), EXTRAPOLATION_SHIFT));
    end
    return h;
  endfunction

  // Rotation matrix from a quaternion (Q1.26, row-major)
  function automatic mat3_t rotation_matrix(input quat_t q);
    wide_t one;
    wide_t xx;
    wide_t yy;
    wide_t zz;
    wide_t xy;
    wide_t xz;
    wide_t yz;
    wide_t wx;
    wide_t wy;
    wide_t wz;
    mat3_t r;
    one = wide_t'(1) <<< (2 * QUAT_FRACTION);
    xx = product(q[1], q[1]);
    yy = product(q[2], q[2]);
    zz = product(q[3], q[3]);
    xy = product(q[1], q[2]);
    xz = product(q[1], q[3]);
    yz = product(q[2], q[3]);
    wx = product(q[0], q[1]);
    wy = product(q[0], q[2]);
    wz = product(q[0], q[3]);
    r[0] = sat28(round_shift(one - 2 * (yy + zz), QUAT_FRACTION));
    r[1] = sat28(round_shift(2 * (xy - wz), QUAT_FRACTION));
    r[2] = sat28(round_shift(2 * (xz + wy), QUAT_FRACTION));
    r[3] = sat28(round_shift(2 * (xy + wz), QUAT_FRACTION));
    r[4] = sat28(round_shift(one - 2 * (xx + zz), QUAT_FRACTION));
    r[5] = sat28(round_shift(2 * (yz - wx), QUAT_FRACTION));
    r[6] = sat28(round_shift(2 * (xz - wy), QUAT_FRACTION));
    r[7] = sat28(round_shift(2 * (yz + wx), QUAT_FRACTION));
    r[8] = sat28(round_shift(one - 2 * (xx + yy), QUAT_FRACTION));
    return r;
  endfunction

endpackage
