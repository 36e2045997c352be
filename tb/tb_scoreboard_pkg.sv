// Testbench scoreboard on the reference model
package tb_scoreboard_pkg;

  import fixed_pkg::*;
  import nominal_model_pkg::*;
  import filter_model_pkg::*;
  import cov_model_pkg::*;
  import meas_model_pkg::*;
  import warp_model_pkg::*;
  import tb_register_pkg::*;

  localparam int MAX_CANDIDATES = 64;
  localparam int RING_DEPTH = olney_pkg::RING_DEPTH;

  class tb_scoreboard;

    // one homography prediction per live attitude and commit outcome
    typedef struct {
      int count;
      logic [431:0] candidate [MAX_CANDIDATES];
      bit takes_commit [MAX_CANDIDATES];
      bit undecided;
      bit overflow;
      logic [431:0] from_arrival;
    } expectation_t;

    // live attitude candidate with the gyro bias of its last reload
    typedef struct {
      warp_model_pkg::live_t live;
      vec3_t bias;
    } chain_t;

    typedef struct {
      scale3_t gyro_scale;
      scale3_t accel_scale;
      half_dt_t half_dt;
      error_t q_diag;
      word_t r_pos;
      word_t r_att;
    } filter_set_t;

    typedef struct {
      logic [31:0] photon_offset;
      logic [215:0] a_left;
      logic [215:0] b_left;
      logic [215:0] a_right;
      logic [215:0] b_right;
    } warp_set_t;

    // registers
    logic [31:0] shadow [128];
    filter_set_t filter_active;
    warp_set_t warp_active;
    warp_set_t undecided_set;
    bit warp_pending;
    bit filter_pending;

    // samples since the core reset, index = sample number
    logic [127:0] samples [$];
    logic [31:0] sample_times [$];
    logic [31:0] arrivals [$];
    logic [31:0] offset;

    // filter history: state after each sample, computed up to computed_seq
    state_t states [$];
    cov_t covariances [$];
    int computed_seq;
    filter_set_t sample_sets [$];

    // checkpoint and measurements
    int checkpoint_seq;
    state_t checkpoint_state;
    cov_t checkpoint_cov;
    int last_target;
    int applied;
    int dropped_window;
    int dropped_order;
    int poses;
    bit deferring;
    logic [255:0] deferred [$];

    // live attitude: candidates besides the filter's own
    chain_t stale [$];

    // strobes
    int ignored;
    int slices;
    expectation_t last_expectation;

    // core clock, for the time base and the extrapolation
    int unsigned cycles_per_us;

    function new(input int unsigned core_cycles_per_us);
      cycles_per_us = core_cycles_per_us;
      reset_core();
    endfunction

    // ------------------------------------------------------------------
    // Reset

    function void reset_core();
      for (int a = 0; a < 128; a++) begin
        shadow[a] = reset_value(16'(a));
      end
      filter_active = filter_from_shadow();
      warp_active = warp_from_shadow();
      warp_pending = 1'b0;
      filter_pending = 1'b0;
      samples.delete();
      sample_times.delete();
      arrivals.delete();
      sample_sets.delete();
      states.delete();
      covariances.delete();
      computed_seq = -1;
      offset = 0;
      checkpoint_seq = -1;
      checkpoint_state = reset_state();
      checkpoint_cov = reset_covariance();
      last_target = 0;
      applied = 0;
      dropped_window = 0;
      dropped_order = 0;
      poses = 0;
      deferring = 1'b0;
      deferred.delete();
      stale.delete();
      ignored = 0;
      slices = 0;
    endfunction

    function logic [31:0] reset_value(input logic [15:0] address);
      if (address >= ADDR_GYRO_SCALE && address < ADDR_HALF_DT) begin
        return SCALE_ONE;
      end
      case (address)
        ADDR_HALF_DT: return HALF_DT_RESET;
        ADDR_Q_GYRO: return 32'(unsigned'(Q_GYRO_DEFAULT));
        ADDR_Q_ACCEL: return 32'(unsigned'(Q_ACCEL_DEFAULT));
        ADDR_Q_GBIAS: return 32'(unsigned'(Q_GYRO_BIAS_DEFAULT));
        ADDR_Q_ABIAS: return 32'(unsigned'(Q_ACCEL_BIAS_DEFAULT));
        ADDR_R_POS: return 32'(unsigned'(R_POSITION_DEFAULT));
        ADDR_R_ATT: return 32'(unsigned'(R_ATTITUDE_DEFAULT));
        default: ;
      endcase
      if (address >= ADDR_A_LEFT && address <= ADDR_B_RIGHT + 8) begin
        return ((address - ADDR_A_LEFT) % 9 == 0 || (address - ADDR_A_LEFT) % 9 == 4
                || (address - ADDR_A_LEFT) % 9 == 8) ? ENTRY_ONE : 32'h0;
      end
      return 32'h0;
    endfunction

    // ------------------------------------------------------------------
    // Registers

    function filter_set_t filter_from_shadow();
      filter_set_t set;
      for (int i = 0; i < 3; i++) begin
        set.gyro_scale[i] = shadow[ADDR_GYRO_SCALE + i][17:0];
        set.accel_scale[i] = shadow[ADDR_ACCEL_SCALE + i][17:0];
        set.q_diag[i] = shadow[ADDR_Q_GYRO][27:0];
        set.q_diag[3 + i] = shadow[ADDR_Q_ACCEL][27:0];
        set.q_diag[6 + i] = 0;
        set.q_diag[9 + i] = shadow[ADDR_Q_GBIAS][27:0];
        set.q_diag[12 + i] = shadow[ADDR_Q_ABIAS][27:0];
      end
      set.half_dt = shadow[ADDR_HALF_DT][15:0];
      set.r_pos = shadow[ADDR_R_POS][27:0];
      set.r_att = shadow[ADDR_R_ATT][27:0];
      return set;
    endfunction

    function warp_set_t warp_from_shadow();
      warp_set_t set;
      set.photon_offset = shadow[ADDR_PHOTON_OFFSET];
      for (int i = 0; i < 9; i++) begin
        set.a_left[24 * i +: 24] = shadow[ADDR_A_LEFT + i][23:0];
        set.b_left[24 * i +: 24] = shadow[ADDR_B_LEFT + i][23:0];
        set.a_right[24 * i +: 24] = shadow[ADDR_A_RIGHT + i][23:0];
        set.b_right[24 * i +: 24] = shadow[ADDR_B_RIGHT + i][23:0];
      end
      return set;
    endfunction

    // A write as the core executes it
    function void write_register(input logic [15:0] address, input logic [31:0] data, input realtime ack_time);
      if (address == ADDR_COMMIT) begin
        if (data[0]) begin
          warp_pending = 1'b1;
        end
        if (data[1]) begin
          filter_pending = 1'b1;
        end
        return;
      end
      if (address < 128 && write_mask(address) != 0) begin
        shadow[address] = data & write_mask(address);
      end
    endfunction

    // Value seen after a write of unknown outcome
    function void sync_register(input logic [15:0] address, input logic [31:0] data);
      shadow[address] = data;
    endfunction

    function bit warp_commit_pending();
      return warp_pending;
    endfunction

    // ------------------------------------------------------------------
    // Samples

    function logic [127:0] make_sample(input logic [31:0] timestamp, input int gx, input int gy, input int gz,
                                       input int ax, input int ay, input int az);
      return {timestamp, 16'(gx), 16'(gy), 16'(gz), 16'(ax), 16'(ay), 16'(az)};
    endfunction

    function bit have_sample();
      return samples.size() > 0;
    endfunction

    function logic [15:0] newest_seq();
      return 16'(samples.size() - 1);
    endfunction

    function int oldest_index();
      return (samples.size() > RING_DEPTH) ? samples.size() - RING_DEPTH : 0;
    endfunction

    function logic [31:0] oldest_stamp();
      return sample_timestamp(samples[oldest_index()]);
    endfunction

    // A transfer on the sample port
    function int accept_sample(input logic [127:0] data, input logic [31:0] arrival);
      int seq;
      chain_t chain;
      filter_set_t live_sets [$];

      // Advance the checkpoint only when a sample comes to overwrite the slot of the sample after it.
      // Between samples it therefore keeps the sample just before the oldest stored one.
      while (samples.size() > 0 && samples.size() - 1 - checkpoint_seq >= RING_DEPTH) begin
        advance_checkpoint();
      end

      // filter commit at this sample boundary; live_att may integrate with either set
      live_sets.push_back(filter_active);
      if (filter_pending) begin
        bring_up_to_date();
        add_chain(stale, filter_live());
        filter_active = filter_from_shadow();
        filter_pending = 1'b0;
        live_sets.push_back(filter_active);
      end

      // time base
      seq = samples.size();
      offset = offset_update(seq == 0, offset, arrival, sample_timestamp(data), cycles_per_us);
      samples.push_back(data);
      arrivals.push_back(arrival);
      sample_times.push_back(filter_model_pkg::sample_core_time(offset, sample_timestamp(data), cycles_per_us));
      sample_sets.push_back(filter_active);

      // stale live attitudes integrate the sample with their own bias
      begin
        chain_t next [$];
        foreach (stale[i]) begin
          foreach (live_sets[j]) begin
            chain = stale[i];
            chain.live = integrate(chain.live, chain.bias, data, sample_times[seq], live_sets[j].gyro_scale,
                                   live_sets[j].half_dt);
            add_chain(next, chain);
          end
        end
        stale = next;
      end
      return seq;
    endfunction

    function void add_chain(ref chain_t list [$], input chain_t chain);
      foreach (list[i]) begin
        if (list[i] == chain) begin
          return;
        end
      end
      list.push_back(chain);
    endfunction

    // ------------------------------------------------------------------
    // Filter history

    function state_t state_before(input int seq);
      if (seq < 0) begin
        return reset_state();
      end
      return states[seq];
    endfunction

    function cov_t cov_before(input int seq);
      if (seq < 0) begin
        return reset_covariance();
      end
      return covariances[seq];
    endfunction

    // One propagation with the active set
    function void step(input state_t state, input cov_t cov, input int seq, input filter_set_t set,
                       output state_t next_state, output cov_t next_cov);
      step_t result;
      result = propagate(state, samples[seq], set.gyro_scale, set.accel_scale, set.half_dt);
      next_state = result.state;
      next_cov = propagate_covariance(cov, result.f, set.q_diag);
    endfunction

    // Propagate in number order up to a sample
    function void compute_to(input int seq);
      state_t state;
      cov_t cov;
      while (computed_seq < seq) begin
        step(state_before(computed_seq), cov_before(computed_seq), computed_seq + 1,
             sample_sets[computed_seq + 1], state, cov);
        computed_seq++;
        if (states.size() > computed_seq) begin
          states[computed_seq] = state;
          covariances[computed_seq] = cov;
        end
        else begin
          states.push_back(state);
          covariances.push_back(cov);
        end
      end
    endfunction

    function void bring_up_to_date();
      compute_to(samples.size() - 1);
    endfunction

    // Checkpoint takes one more sample with the active set
    function void advance_checkpoint();
      state_t state;
      cov_t cov;
      step(checkpoint_state, checkpoint_cov, checkpoint_seq + 1, filter_active, state, cov);
      checkpoint_seq++;
      checkpoint_state = state;
      checkpoint_cov = cov;
    endfunction

    // Covariance word P(i,j) after a sample
    function word_t covariance_word(input int seq, input int i, input int j);
      compute_to(seq);
      return cov_word(covariances[seq], i, j);
    endfunction

    function logic [31:0] filter_word(input int i);
      state_t state;
      state = state_before(samples.size() - 1);
      return 32'($signed(state[i]));
    endfunction

    // ------------------------------------------------------------------
    // Measurements

    function logic [255:0] pose_data(input logic [31:0] stamp, input state_t state, input int unsigned noise);
      logic [255:0] data;
      int unsigned r;
      r = noise;
      data[255:224] = stamp;
      for (int i = 0; i < 3; i++) begin
        data[223 - 32 * i -: 32] = 32'($signed(state[POSITION_WORD + i])) + 32'(int'(r % 257) - 128);
        r = r / 257 + 7919 * i;
      end
      for (int i = 0; i < 4; i++) begin
        data[127 - 32 * i -: 32] = (32'($signed(state[QUAT_WORD + i])) <<< 4) + 32'(int'(r % 4099) - 2049) * 32'd128;
        r = r / 4099 + 104729 * i;
      end
      return data;
    endfunction

    // Measurement with the timestamp of a sample plus an offset in microseconds
    function logic [255:0] make_pose(input logic [15:0] target, input int stamp_offset, input int unsigned noise);
      compute_to(int'(target));
      return pose_data(sample_timestamp(samples[target]) + 32'(stamp_offset), states[target], noise);
    endfunction

    function logic [255:0] make_pose_at_stamp(input logic [31:0] stamp, input int unsigned noise);
      bit found;
      int target;
      find_target(stamp, found, target);
      if (!found) begin
        return pose_data(stamp, reset_state(), noise);
      end
      compute_to(target);
      return pose_data(stamp, states[target], noise);
    endfunction

    // Newest stored sample not later than the stamp
    function void search(input logic [31:0] stamp, output bit found, output int target);
      logic [31:0] stamps [RING_DEPTH];
      int count;
      int position;
      count = samples.size() - oldest_index();
      for (int i = 0; i < RING_DEPTH; i++) begin
        stamps[i] = (i < count) ? sample_timestamp(samples[oldest_index() + i]) : 32'h0;
      end
      position = search_position(stamps, count, stamp);
      found = position >= 0;
      target = oldest_index() + position;
    endfunction

    // Target of a measurement: a stored sample, else the checkpoint's sample
    // The checkpoint qualifies only while it holds the sample just before the oldest stored one and that
    // sample is not later than the measurement. The start state after a reset holds no sample.
    function void find_target(input logic [31:0] stamp, output bit found, output int target);
      search(stamp, found, target);
      if (!found && checkpoint_seq >= 0 && checkpoint_seq == oldest_index() - 1
          && time_diff(stamp, sample_timestamp(samples[checkpoint_seq])) >= 0) begin
        found = 1'b1;
        target = checkpoint_seq;
      end
    endfunction

    // Target that a timestamp would get now, -1 for a drop from the window
    function int target_of_stamp(input logic [31:0] stamp);
      bit found;
      int target;
      find_target(stamp, found, target);
      return found ? target : -1;
    endfunction

    function logic [31:0] sample_stamp(input int seq);
      return sample_timestamp(samples[seq]);
    endfunction

    // Measurements held back until the bench knows the samples present at their search
    function void defer_poses(input bit on);
      deferring = on;
      if (!on) begin
        foreach (deferred[i]) begin
          decide_pose(deferred[i]);
        end
        deferred.delete();
      end
    endfunction

    // A transfer on the pose port
    function void accept_pose(input logic [255:0] data);
      poses++;
      if (deferring) begin
        deferred.push_back(data);
      end
      else begin
        decide_pose(data);
      end
    endfunction

    // A measurement decided as at its search and rewind start
    function void decide_pose(input logic [255:0] data);
      bit found;
      int target;
      int point;
      bit from_snapshot;
      state_t state;
      cov_t cov;

      // drop rules in their order; the order rule compares with the checkpoint's sample
      find_target(data[255:224], found, target);
      if (!found) begin
        dropped_window++;
        return;
      end
      if (target < checkpoint_seq) begin
        dropped_order++;
        return;
      end

      // newest snapshot at or before the target, valid while the sample after it is stored
      point = ((target + 1) / 32) * 32 - 1;
      from_snapshot = point > checkpoint_seq && point + 1 >= oldest_index();

      // the filter's attitude so far stays a live candidate until a reload is seen
      if (samples.size() > 0) begin
        bring_up_to_date();
        add_chain(stale, filter_live());
      end

      // start state, replay to the target with the active set, update
      if (from_snapshot) begin
        compute_to(point);
        state = states[point];
        cov = covariances[point];
        computed_seq = point;
      end
      else begin
        state = checkpoint_state;
        cov = checkpoint_cov;
        computed_seq = checkpoint_seq;
        if (checkpoint_seq >= 0) begin
          states[checkpoint_seq] = state;
          covariances[checkpoint_seq] = cov;
        end
      end
      for (int s = computed_seq + 1; s < samples.size(); s++) begin
        sample_sets[s] = filter_active;
      end
      compute_to(target);
      state = states[target];
      cov = covariances[target];
      measurement_update(state, cov, data, filter_active);
      states[target] = state;
      covariances[target] = cov;
      computed_seq = target;

      // checkpoint and counters
      checkpoint_seq = target;
      checkpoint_state = state;
      checkpoint_cov = cov;
      last_target = target;
      applied++;
    endfunction

    function logic [31:0] applied_register();
      return {16'(last_target), 16'(applied)};
    endfunction

    function logic [31:0] dropped_register();
      return {16'(dropped_order), 16'(dropped_window)};
    endfunction

    function int pose_count();
      return poses;
    endfunction

    // ------------------------------------------------------------------
    // Live attitude and homographies

    // The filter's attitude at the newest sample, as a reload gives it
    function chain_t filter_live();
      chain_t chain;
      state_t state;
      int newest;
      newest = samples.size() - 1;
      state = state_before(newest);
      chain.live = live_reset();
      chain.live.q = state_quat(state);
      chain.bias = state_vector(state, GYRO_BIAS_WORD);
      if (newest >= 0) begin
        chain.live.rate = calibrate_rate(sample_gyro(samples[newest]), sample_sets[newest].gyro_scale, chain.bias);
        chain.live.sample_time = sample_times[newest];
      end
      return chain;
    endfunction

    // Whether LIVE_Q words hold the attitude of a live candidate, with the candidates listed
    function bit live_attitude_allowed(input logic [31:0] observed [4], output string listed);
      chain_t sources [$];
      bit allowed;
      bring_up_to_date();
      sources = stale;
      add_chain(sources, filter_live());
      allowed = 1'b0;
      listed = "";
      foreach (sources[i]) begin
        bit same;
        same = 1'b1;
        for (int c = 0; c < 4; c++) begin
          if (observed[c] !== 32'($signed(sources[i].live.q[c]))) begin
            same = 1'b0;
          end
        end
        allowed = allowed || same;
        listed = {listed, $sformatf(" (%08h %08h %08h %08h)", 32'($signed(sources[i].live.q[0])),
                                    32'($signed(sources[i].live.q[1])), 32'($signed(sources[i].live.q[2])),
                                    32'($signed(sources[i].live.q[3])))};
      end
      return allowed;
    endfunction

    // A reload was seen: only the filter's attitude remains
    function void confirm_reload();
      stale.delete();
    endfunction

    function void ignore_strobe();
      ignored++;
    endfunction

    function int strobes_ignored();
      return ignored;
    endfunction

    function int slices_generated();
      return slices;
    endfunction

    // Homographies for a strobe; commit_state 0 none, 1 pending, 2 undecided
    function expectation_t strobe(input logic [31:0] strobe_time, input int commit_state);
      expectation_t expected;
      chain_t sources [$];
      chain_t chains [$];
      chain_t arrival_chain;
      warp_set_t sets [2];
      int set_count;
      slices++;

      // live attitude candidates; a reload brings q and the bias but keeps the newest rate
      bring_up_to_date();
      sources = stale;
      add_chain(sources, filter_live());
      foreach (sources[i]) begin
        foreach (sources[j]) begin
          chain_t mixed;
          mixed = sources[i];
          mixed.live.rate = sources[j].live.rate;
          add_chain(chains, mixed);
        end
      end

      // warp set candidates
      sets[0] = warp_active;
      set_count = 1;
      if (commit_state == 1) begin
        sets[0] = warp_from_shadow();
      end
      if (commit_state == 2) begin
        sets[1] = warp_from_shadow();
        set_count = 2;
      end
      expected.undecided = commit_state == 2;
      undecided_set = sets[1];

      // predictions
      expected.count = 0;
      expected.overflow = 1'b0;
      for (int s = 0; s < set_count; s++) begin
        foreach (chains[i]) begin
          if (expected.count == MAX_CANDIDATES) begin
            expected.overflow = 1'b1;
          end
          else begin
            expected.candidate[expected.count] = homography_pair(chains[i].live, strobe_time, sets[s]);
            expected.takes_commit[expected.count] = (commit_state == 1) || (s == 1);
            expected.count++;
          end
        end
      end
      expected.from_arrival = '0;
      if (samples.size() > 0) begin
        arrival_chain = chains[0];
        arrival_chain.live.sample_time = arrivals[samples.size() - 1];
        expected.from_arrival = homography_pair(arrival_chain.live, strobe_time, sets[0]);
      end
      if (commit_state == 1) begin
        warp_active = sets[0];
        warp_pending = 1'b0;
      end
      last_expectation = expected;
      return expected;
    endfunction

    // Index of the matching candidate, -1 for none; settles an undecided commit
    function int match_load(input expectation_t expected, input logic [431:0] observed);
      for (int i = 0; i < expected.count; i++) begin
        if (expected.candidate[i] === observed) begin
          if (expected.undecided && expected.takes_commit[i]) begin
            warp_active = undecided_set;
            warp_pending = 1'b0;
          end
          return i;
        end
      end
      return -1;
    endfunction

    function int last_expectation_from_arrival_differs();
      return (last_expectation.count > 0 && last_expectation.candidate[0] !== last_expectation.from_arrival) ? 1 : 0;
    endfunction

    // First differing entry against the first candidate
    function string describe(input expectation_t expected, input logic [431:0] observed);
      for (int e = 0; e < 18; e++) begin
        if (observed[24 * e +: 24] !== expected.candidate[0][24 * e +: 24]) begin
          return $sformatf("entry %0d is 0x%06h, first candidate 0x%06h%s", e, observed[24 * e +: 24],
                           expected.candidate[0][24 * e +: 24],
                           (observed === expected.from_arrival) ? " (extrapolated from arrival)" : "");
        end
      end
      return "no difference to the first candidate";
    endfunction

    // ------------------------------------------------------------------
    // Reference model calls

    function cov_t reset_covariance();
      return cov_init(default_p0_diag());
    endfunction

    function cov_t propagate_covariance(input cov_t cov, input fmat_t f, input error_t q_diag);
      return cov_propagate(cov, f, q_diag);
    endfunction

    // Six scalar updates, then the injection
    function void measurement_update(inout state_t state, inout cov_t cov, input logic [255:0] data,
                                     input filter_set_t set);
      meas_result_t result;
      logic [95:0] position;
      logic [127:0] quaternion;
      position = {data[159:128], data[191:160], data[223:192]};
      quaternion = {data[31:0], data[63:32], data[95:64], data[127:96]};
      result = meas_update(cov, state, position, quaternion, set.r_pos, set.r_att);
      cov = result.p;
      state = inject(state, result.dx);
    endfunction

    function logic [431:0] homography_pair(input warp_model_pkg::live_t live, input logic [31:0] strobe_time,
                                           input warp_set_t set);
      return slice_homography(live, photon_time(strobe_time, set.photon_offset), set.a_left, set.b_left,
                              set.a_right, set.b_right, cycles_per_us);
    endfunction

  endclass

endpackage
