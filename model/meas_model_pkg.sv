// Measurement update reference model
package meas_model_pkg;
  import fixed_pkg::*;
  import nominal_model_pkg::*;
  import cov_model_pkg::*;

  typedef word_t [5:0] measurement_t;

  typedef struct packed {
    error_t dx;
    cov_t p;
  } meas_result_t;

  typedef struct packed {
    logic [4:0] exponent;
    logic [27:0] reciprocal;
  } reciprocal_t;

  // update order: position x, y, z, then attitude x, y, z
  localparam int UPDATE_STATE [6] = '{6, 7, 8, 0, 1, 2};

  // fixed points
  localparam int unsigned POSITION_ERROR_SHIFT = 11;
  localparam int unsigned QUATERNION_INPUT_SHIFT = 4;
  localparam int unsigned ATTITUDE_ERROR_SHIFT = 23;
  localparam int unsigned GAIN_EXPONENT_OFFSET = 5;
  localparam int unsigned GAIN_FRACTION = 22;
  localparam int unsigned RECIPROCAL_FRACTION = 27;
  localparam int unsigned SEED_INDEX_BITS = 6;
  localparam int unsigned SEED_SHIFT = 17;
  localparam int NEWTON_STEPS = 2;

  // Seed: 1/m at the middle of each of 64 intervals of [1,2), 10 bits
  function automatic logic [9:0] seed_entry(input int index);
    int divisor;
    divisor = 129 + 2 * index;
    return 10'((262144 + divisor) / (2 * divisor));
  endfunction

  // Reciprocal of s (1 <= s < 2^28): s = m 2^(e-27) with m in [2^27, 2^28),
  // reciprocal r of m in Q1.27 from the seed and two Newton-Raphson steps
  function automatic reciprocal_t reciprocal(input logic [27:0] s);
    reciprocal_t result;
    logic [27:0] m;
    wide_t r;
    int exponent;
    m = s;
    exponent = 27;
    while (!m[27]) begin
      m = m << 1;
      exponent = exponent - 1;
    end
    r = wide_t'(seed_entry(int'(m[26:21]))) <<< SEED_SHIFT;
    for (int step = 0; step < NEWTON_STEPS; step++) begin
      wide_t t;
      wide_t e;
      t = round_shift(wide_t'(m) * r, RECIPROCAL_FRACTION);
      e = (wide_t'(1) <<< 28) - t;
      r = round_shift(r * e, RECIPROCAL_FRACTION);
    end
    result.exponent = 5'(exponent);
    result.reciprocal = 28'(r);
    return result;
  endfunction

  // Position error z = (p_measured - p_nominal) in scaled Q4.23
  function automatic word_t position_error(input logic [31:0] measured, input word_t nominal);
    wide_t difference;
    difference = wide_t'(signed'(measured)) - wide_t'(nominal);
    return sat28(difference <<< POSITION_ERROR_SHIFT);
  endfunction

  // Pose quaternion component, Q1.30 to Q1.26
  function automatic word_t quaternion_input(input logic [31:0] component);
    return sat28(round_shift(wide_t'(signed'(component)), QUATERNION_INPUT_SHIFT));
  endfunction

  // Measurement vector: position errors, then 2 vec(q_nominal^-1 (x) q_measured)
  // The vector is negated first when the scalar part is negative, because q and -q
  // are the same rotation.
  function automatic measurement_t measurement_vector(input state_t state, input logic [95:0] position,
                                                      input logic [127:0] quaternion);
    measurement_t z;
    quat_t n;
    quat_t m;
    wide_t w;
    wide_t v [3];
    for (int axis = 0; axis < 3; axis++) begin
      z[axis] = position_error(position[32 * axis +: 32], state[POSITION_WORD + axis]);
    end
    n = state_quat(state);
    for (int c = 0; c < 4; c++) begin
      m[c] = quaternion_input(quaternion[32 * c +: 32]);
    end
    w = product(n[0], m[0]) + product(n[1], m[1]) + product(n[2], m[2]) + product(n[3], m[3]);
    v[0] = product(n[0], m[1]) - product(m[0], n[1]) - product(n[2], m[3]) + product(n[3], m[2]);
    v[1] = product(n[0], m[2]) - product(m[0], n[2]) - product(n[3], m[1]) + product(n[1], m[3]);
    v[2] = product(n[0], m[3]) - product(m[0], n[3]) - product(n[1], m[2]) + product(n[2], m[1]);
    for (int axis = 0; axis < 3; axis++) begin
      wide_t vector;
      vector = (w < 0) ? -v[axis] : v[axis];
      z[3 + axis] = sat28(round_shift(vector, ATTITUDE_ERROR_SHIFT));
    end
    return z;
  endfunction

  // Gain of one state, Q5.22
  function automatic word_t gain(input word_t covariance, input reciprocal_t inverse);
    wide_t exact;
    exact = product(covariance, wide_t'({1'b0, inverse.reciprocal}));
    return sat28(round_shift(exact, int'(inverse.exponent) + GAIN_EXPONENT_OFFSET));
  endfunction

  // Six sequential scalar updates
  // A step whose innovation variance P(i,i) + R is not positive is skipped.
  function automatic meas_result_t meas_update(input cov_t p_in, input state_t state, input logic [95:0] position,
                                               input logic [127:0] quaternion, input word_t r_position,
                                               input word_t r_attitude);
    meas_result_t result;
    measurement_t z;
    cov_t p;
    error_t dx;
    z = measurement_vector(state, position, quaternion);
    p = p_in;
    dx = '0;
    for (int step = 0; step < 6; step++) begin
      int i;
      word_t noise;
      word_t innovation;
      wide_t variance;
      reciprocal_t inverse;
      diag_t row;
      diag_t negative_gain;
      i = UPDATE_STATE[step];
      noise = (step < 3) ? r_position : r_attitude;
      innovation = sat28(wide_t'(z[step]) - wide_t'(dx[i]));
      variance = wide_t'(cov_word(p, i, i)) + wide_t'(noise);
      if (variance <= 0) begin
        continue;
      end
      inverse = reciprocal(28'(variance));
      row = cov_row(p, i);
      for (int a = 0; a < 15; a++) begin
        word_t k;
        k = gain(row[a], inverse);
        dx[a] = sat28(wide_t'(dx[a]) + round_shift(product(k, innovation), GAIN_FRACTION));
        negative_gain[a] = sat28(-wide_t'(k));
      end
      p = cov_rank_one(p, row, negative_gain);
    end
    result.dx = dx;
    result.p = p;
    return result;
  endfunction

endpackage
