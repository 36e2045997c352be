// Warp generator reference model
package warp_model_pkg;
  import fixed_pkg::*;

  // Late-latch edges, counted from the edge at which slice_strobe is sampled high (edge 0).
  // A sample accepted at edge -1 or earlier is in the slice, one accepted at edge 0 or later
  // is not. warp_homography and warp_slice change at LOAD_EDGE and the warp engine samples
  // them at ENGINE_EDGE.
  localparam int LOAD_EDGE = 95;
  localparam int ENGINE_EDGE = 96;

  // A strobe less than this many edges after the last accepted one is ignored.
  localparam int STROBE_SPACING = 128;

  // what live_att holds
  typedef struct packed {
    quat_t       q;
    vec3_t       rate;
    logic [31:0] sample_time;
  } live_t;

  // Whether a sample accepted at accept_edge enters the slice strobed at edge 0
  function automatic bit sample_in_slice(input int accept_edge);
    return accept_edge <= -1;
  endfunction

  // Whether a strobe this many edges after the last accepted strobe is accepted
  function automatic bit strobe_accepted(input int edges_since_accepted);
    return edges_since_accepted >= STROBE_SPACING;
  endfunction

  // Edge at which live_att takes a sample accepted at accept_edge, for a sample bus that
  // reaches it sample_delay edges after the acceptance
  function automatic int intake_edge(input int accept_edge, input int sample_delay);
    return accept_edge + sample_delay;
  endfunction

  // Whether a reload taken by live_att at reload_edge is in the slice strobed at edge 0.
  // The generator blocks reloads from edge sample_delay on, until it has read live_att.
  function automatic bit reload_in_slice(input int reload_edge, input int sample_delay);
    return reload_edge <= sample_delay;
  endfunction

  // State of live_att after reset
  function automatic live_t live_reset();
    live_t live;
    live.q = '0;
    live.q[0] = 28'd67108864;
    live.rate = '0;
    live.sample_time = '0;
    return live;
  endfunction

  // Integrate one sample in live_att, with the bias of the last reload
  function automatic live_t integrate(input live_t live, input vec3_t bias, input logic [127:0] sample,
                                      input logic [31:0] sample_time, input scale3_t scale,
                                      input half_dt_t half_dt);
    live_t next;
    next.rate = calibrate_rate(sample_gyro(sample), scale, bias);
    next.q = quat_step(live.q, integration_half_angle(next.rate, half_dt));
    next.sample_time = sample_time;
    return next;
  endfunction

  // Photon time of a slice, from the core time in the cycle before edge 0
  function automatic logic [31:0] photon_time(input logic [31:0] strobe_time, input logic [31:0] offset);
    return strobe_time + offset;
  endfunction

  // Extrapolate the live attitude to photon time
  function automatic quat_t extrapolate(input live_t live, input logic [31:0] photon, input int unsigned cycles_per_us);
    half_time_t half_time;
    half_time = extrapolation_time(photon, live.sample_time, cycles_per_us);
    return quat_step(live.q, extrapolation_half_angle(live.rate, half_time));
  endfunction

  // Entry of a 24-bit matrix
  function automatic wide_t entry(input logic [215:0] matrix, input int index);
    entry_t value;
    value = matrix[24*index +: 24];
    return wide_t'(value);
  endfunction

  // H = A R B for one eye: T = R B rounded to 28 bits, then H = A T rounded to 24 bits
  function automatic logic [215:0] eye_homography(input mat3_t r, input logic [215:0] a, input logic [215:0] b);
    word_t t [3][3];
    logic [215:0] h;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        wide_t sum;
        sum = 0;
        for (int k = 0; k < 3; k++) begin
          sum = sum + product(r[3*i+k], entry(b, 3*k+j));
        end
        t[i][j] = sat28(round_shift(sum, QUAT_FRACTION));
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        wide_t sum;
        sum = 0;
        for (int k = 0; k < 3; k++) begin
          sum = sum + product(entry(a, 3*i+k), t[k][j]);
        end
        h[24*(3*i+j) +: 24] = sat24(round_shift(sum, ENTRY_FRACTION));
      end
    end
    return h;
  endfunction

  // The output word, right eye in the high half
  function automatic logic [431:0] homography_word(input logic [215:0] left, input logic [215:0] right);
    return {right, left};
  endfunction

  // Homographies of one slice
  function automatic logic [431:0] slice_homography(input live_t live, input logic [31:0] photon,
                                                    input logic [215:0] a_left, input logic [215:0] b_left,
                                                    input logic [215:0] a_right, input logic [215:0] b_right,
                                                    input int unsigned cycles_per_us);
    mat3_t r;
    r = rotation_matrix(extrapolate(live, photon, cycles_per_us));
    return homography_word(eye_homography(r, a_left, b_left), eye_homography(r, a_right, b_right));
  endfunction

endpackage
