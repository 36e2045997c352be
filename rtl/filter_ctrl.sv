// Filter sequencer

module filter_ctrl
  import olney_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // window from imu_in
  input  logic [15:0]  newest_seq,
  input  logic [15:0]  oldest_seq,
  output logic [15:0]  oldest_needed_seq,
  input  logic         sample_offered,

  // sample ring read port F
  output logic         fr_req,
  output logic [9:0]   fr_addr,
  input  logic         fr_gnt,
  input  logic         fr_rvalid,
  input  logic [127:0] fr_rdata,

  // pose_in
  input  logic         pm_pending,
  output logic         pm_search,
  output logic         pm_take,
  input  logic         pm_valid,
  input  logic         pm_found,
  input  logic [15:0]  pm_target_seq,
  input  logic [31:0]  pm_target_stamp,
  input  logic [31:0]  pm_stamp,

  // nominal_prop
  output logic         np_start,
  output logic [2:0]   np_op,
  output logic [127:0] np_sample,
  input  logic         np_busy,
  input  logic         np_done,
  input  logic [447:0] np_state,
  output logic [447:0] np_load_state,

  // mac_engine
  output logic         mc_start,
  output logic [3:0]   mc_op,
  input  logic         mc_busy,
  input  logic         mc_done,
  input  logic         st_valid,
  input  logic [27:0]  st_data,
  output logic         st_ready,
  output logic         st_in_valid,
  output logic [27:0]  st_in_data,
  input  logic         st_in_ready,

  // meas_update
  output logic         mu_start,
  input  logic         mu_done,

  // snapshot_store
  output logic         ss_req,
  output logic         ss_we,
  output logic [7:0]   ss_row,
  output logic [511:0] ss_wdata,
  input  logic         ss_rvalid,
  input  logic [511:0] ss_rdata,

  // live_att reload
  output logic         reload_valid,
  output logic [111:0] reload_q,
  output logic [83:0]  reload_bg,
  output logic [15:0]  reload_seq,
  input  logic         reload_ack,

  // reg_file
  input  logic         filter_commit_pending,
  output logic         filter_commit_take,
  output logic [15:0]  filter_seq,
  output logic [15:0]  checkpoint_seq,
  output logic         caught_up,
  output logic         replay_active,
  output logic         meas_pending,
  output logic [15:0]  applied_count,
  output logic [15:0]  last_target_seq,
  output logic [15:0]  dropped_window,
  output logic [15:0]  dropped_order
);

  typedef enum logic [4:0] {
    MAIN_INIT,
    MAIN_INIT_WAIT,
    MAIN_INIT_COPY_WAIT,
    MAIN_RUN,
    MAIN_COMMIT,
    MAIN_ADVANCE_SWAP_WAIT,
    MAIN_ADVANCE_RUN,
    MAIN_ADVANCE_RETURN_WAIT,
    MAIN_SEARCH_WAIT,
    MAIN_DECIDE_POINT,
    MAIN_DECIDE_COMPARE,
    MAIN_DECIDE,
    MAIN_LOAD_STATE_WAIT,
    MAIN_LOAD_NOMINAL_WAIT,
    MAIN_LOAD_COV_WAIT,
    MAIN_REWIND_SWAP_WAIT,
    MAIN_REWIND_COPY_WAIT,
    MAIN_UPDATE_WAIT,
    MAIN_INJECT_WAIT,
    MAIN_CHECKPOINT_WAIT,
    MAIN_SAVE_STATE_WAIT,
    MAIN_SAVE_COV_WAIT,
    MAIN_RELOAD
  } main_state_t;

  typedef enum logic [1:0] {
    MODE_NORMAL,
    MODE_TO_TARGET,
    MODE_REPLAY_ON
  } mode_t;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_READ,
    FRONT_DATA,
    FRONT_START,
    FRONT_NOMINAL,
    FRONT_ROW,
    FRONT_HANDOFF
  } front_state_t;

  typedef enum logic [1:0] {
    BACK_IDLE,
    BACK_PROPAGATE,
    BACK_STREAM_START,
    BACK_STREAM
  } back_state_t;

  localparam logic [15:0] RING_SAMPLES = 16'(RING_DEPTH);

  main_state_t  main_state;
  main_state_t  main_next;
  mode_t        mode;
  front_state_t front_state;
  back_state_t  back_state;

  // main sequencer registers
  logic [15:0] issued_seq;
  logic [15:0] target_seq;
  logic [15:0] point_seq;
  logic        found;
  logic [31:0] target_stamp;
  logic [31:0] checkpoint_stamp;
  logic        checkpoint_stamped;
  logic        checkpoint_not_later;
  logic        target_held;
  logic        order_ok;
  logic        point_newer;
  logic        reload_wanted;
  logic        more;
  logic        advance_due;
  logic        wait_np;
  logic        wait_mc;
  logic        wait_mv;
  logic        wait_mu;

  // main sequencer actions
  logic        feed;
  logic [15:0] feed_seq;
  logic        feed_snapshot;
  logic        main_np_issue;
  logic [2:0]  main_np_op;
  logic        main_mc_issue;
  logic [3:0]  main_mc_op;
  logic        main_save_state;
  logic        main_save_cov;
  logic        main_load_state;
  logic        main_load_cov;
  logic        main_mu_issue;
  logic        drained;
  logic        np_free;
  logic        mc_free;
  logic        front_go;
  logic [15:0] front_go_seq;
  logic        front_go_snapshot;

  // front and back stages
  logic [15:0] front_seq;
  logic        front_snapshot;
  logic [15:0] back_seq;
  logic        back_snapshot;
  logic        back_complete;
  logic        front_np_issue;
  logic        front_save_state;
  logic        handoff;
  logic        back_mc_issue;
  logic        back_stream_issue;
  logic        back_mc_seen;
  logic        back_mv_seen;

  // snapshot mover
  logic        move_save_state;
  logic        move_save_cov;
  logic        move_load_state;
  logic        move_load_cov;
  logic [4:0]  move_slot;
  logic [15:0] move_seq;
  logic        move_done;

  // window terms
  logic [15:0] limit_seq;
  logic [15:0] ahead;
  logic [15:0] overdue;
  logic [15:0] checkpoint_next;
  logic [15:0] working_next;
  logic [15:0] working_lead;
  logic [15:0] target_after_oldest;
  logic        target_age_in_window;
  logic [15:0] target_after_checkpoint;
  logic [15:0] point_after_checkpoint;
  logic [31:0] pose_after_checkpoint;

  // ------------------------------------------------------------------
  // Window comparisons, one subtraction each and registered

  assign limit_seq = mode == MODE_TO_TARGET ? target_seq : newest_seq;
  assign ahead = limit_seq - issued_seq;
  assign overdue = newest_seq - checkpoint_seq - RING_SAMPLES;

  always_ff @(posedge clk) begin
    if (rst) begin
      more <= 1'b0;
      advance_due <= 1'b0;
    end
    else begin
      more <= !ahead[15] && ahead != 16'd0;
      advance_due <= !overdue[15] && sample_offered;
    end
  end

  // Keep the next samples of the checkpoint and of the working state
  assign checkpoint_next = checkpoint_seq + 16'd1;
  assign working_next = filter_seq + 16'd1;
  assign working_lead = filter_seq - checkpoint_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_needed_seq <= '0;
    end
    else if (working_lead[15]) begin
      oldest_needed_seq <= working_next;
    end
    else begin
      oldest_needed_seq <= checkpoint_next;
    end
  end

  // Measurement checks
  // The checkpoint lies at or after the last applied target and at most one sample before the oldest stored
  // one, so a snapshot after it is written, still in its slot and holds every applied measurement.
  // Without a stored answer the search reports the sample just before the oldest one it searched, and the
  // checkpoint serves that target only if it still sits there, so an advance since the search drops it.
  // A found target that samples have since pushed out of the ring stays in the window only while it is one
  // ring behind the newest sample, and the order check then passes only for the checkpoint's sample.
  assign target_after_oldest = target_seq - oldest_seq;
  assign target_age_in_window = !target_after_oldest[15] || target_after_oldest == 16'hFFFF;
  assign target_after_checkpoint = target_seq - checkpoint_seq;
  assign point_after_checkpoint = point_seq - checkpoint_seq;
  assign pose_after_checkpoint = pm_stamp - checkpoint_stamp;

  // The head measurement and the checkpoint stay put during a search and its decision
  always_ff @(posedge clk) begin
    checkpoint_not_later <= checkpoint_stamped && !pose_after_checkpoint[31];
  end

  always_ff @(posedge clk) begin
    if (main_state == MAIN_DECIDE_COMPARE) begin
      if (found) begin
        target_held <= target_age_in_window;
      end
      else begin
        target_held <= checkpoint_not_later && target_seq == checkpoint_seq;
      end
      order_ok <= !target_after_checkpoint[15];
      point_newer <= !point_after_checkpoint[15] && point_after_checkpoint != 16'd0;
    end
  end

  // ------------------------------------------------------------------
  // Main sequencer

  // Units are free once their done is seen and their busy has fallen
  assign np_free = !wait_np && !np_busy;
  assign mc_free = !wait_mc && !mc_busy;
  assign drained = front_state == FRONT_IDLE && back_state == BACK_IDLE && !front_go && np_free && mc_free;
  assign feed_seq = issued_seq + 16'd1;
  // A target on a snapshot sample starts from that snapshot or from the checkpoint, so a replay never
  // propagates it and its snapshot is written only after the update.
  assign feed_snapshot = feed_seq[4:0] == 5'd31;
  assign feed = main_state == MAIN_RUN && front_state == FRONT_IDLE && !front_go && more && !advance_due
                && (mode != MODE_NORMAL || !filter_commit_pending);

  always_comb begin
    main_next = main_state;
    main_np_issue = 1'b0;
    main_np_op = NP_PROPAGATE;
    main_mc_issue = 1'b0;
    main_mc_op = MC_PROPAGATE;
    main_save_state = 1'b0;
    main_save_cov = 1'b0;
    main_load_state = 1'b0;
    main_load_cov = 1'b0;
    main_mu_issue = 1'b0;
    case (main_state)
      MAIN_INIT: begin
        if (np_free && mc_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_RESET_STATE;
          main_mc_issue = 1'b1;
          main_mc_op = MC_INIT;
          main_next = MAIN_INIT_WAIT;
        end
      end
      MAIN_INIT_WAIT: begin
        if (np_free && mc_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_COPY;
          main_mc_issue = 1'b1;
          main_mc_op = MC_COPY;
          main_next = MAIN_INIT_COPY_WAIT;
        end
      end
      MAIN_RUN: begin
        if (!feed && drained) begin
          if (advance_due) begin
            main_np_issue = 1'b1;
            main_np_op = NP_SWAP;
            main_mc_issue = 1'b1;
            main_mc_op = MC_SWAP;
            main_next = MAIN_ADVANCE_SWAP_WAIT;
          end
          else if (mode == MODE_TO_TARGET) begin
            if (!more) begin
              main_mu_issue = 1'b1;
              main_next = MAIN_UPDATE_WAIT;
            end
          end
          else if (mode == MODE_NORMAL) begin
            // pm_pending still shows a measurement in the cycle of its pm_take, so that cycle is left out.
            if (more && filter_commit_pending) begin
              main_next = MAIN_COMMIT;
            end
            else if (!more && pm_pending && !pm_take) begin
              main_next = MAIN_SEARCH_WAIT;
            end
            else if (!more && (!pm_pending || pm_take) && reload_wanted && newest_seq == filter_seq) begin
              main_next = MAIN_RELOAD;
            end
          end
        end
      end
      MAIN_COMMIT: begin
        main_next = MAIN_RUN;
      end
      MAIN_ADVANCE_SWAP_WAIT: begin
        if (np_free && mc_free) begin
          main_next = MAIN_ADVANCE_RUN;
        end
      end
      MAIN_ADVANCE_RUN: begin
        if (drained) begin
          main_np_issue = 1'b1;
          main_np_op = NP_SWAP;
          main_mc_issue = 1'b1;
          main_mc_op = MC_SWAP;
          main_next = MAIN_ADVANCE_RETURN_WAIT;
        end
      end
      MAIN_SEARCH_WAIT: begin
        if (pm_valid) begin
          main_next = MAIN_DECIDE_POINT;
        end
      end
      MAIN_DECIDE_POINT: begin
        main_next = MAIN_DECIDE_COMPARE;
      end
      MAIN_DECIDE_COMPARE: begin
        main_next = MAIN_DECIDE;
      end
      MAIN_DECIDE: begin
        if (!target_held || !order_ok) begin
          main_next = MAIN_RUN;
        end
        else if (point_newer) begin
          main_load_state = 1'b1;
          main_next = MAIN_LOAD_STATE_WAIT;
        end
        else begin
          main_np_issue = 1'b1;
          main_np_op = NP_SWAP;
          main_mc_issue = 1'b1;
          main_mc_op = MC_SWAP;
          main_next = MAIN_REWIND_SWAP_WAIT;
        end
      end
      MAIN_LOAD_STATE_WAIT: begin
        if (!wait_mv && np_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_LOAD;
          main_next = MAIN_LOAD_NOMINAL_WAIT;
        end
      end
      MAIN_LOAD_NOMINAL_WAIT: begin
        if (np_free && mc_free) begin
          main_mc_issue = 1'b1;
          main_mc_op = MC_STREAM_IN;
          main_load_cov = 1'b1;
          main_next = MAIN_LOAD_COV_WAIT;
        end
      end
      MAIN_REWIND_SWAP_WAIT: begin
        if (np_free && mc_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_COPY;
          main_mc_issue = 1'b1;
          main_mc_op = MC_COPY;
          main_next = MAIN_REWIND_COPY_WAIT;
        end
      end
      MAIN_UPDATE_WAIT: begin
        if (!wait_mu && np_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_INJECT;
          main_next = MAIN_INJECT_WAIT;
        end
      end
      MAIN_INJECT_WAIT: begin
        if (np_free && mc_free) begin
          main_np_issue = 1'b1;
          main_np_op = NP_COPY;
          main_mc_issue = 1'b1;
          main_mc_op = MC_COPY;
          main_next = MAIN_CHECKPOINT_WAIT;
        end
      end
      // A checkpoint target has left the ring, and its snapshot slot already holds the snapshot of the
      // sample one ring later, which the replay rewrites, so it gets no snapshot of its own.
      MAIN_CHECKPOINT_WAIT: begin
        if (np_free && mc_free) begin
          if (target_seq[4:0] == 5'd31 && found) begin
            main_save_state = 1'b1;
            main_next = MAIN_SAVE_STATE_WAIT;
          end
          else begin
            main_next = MAIN_RUN;
          end
        end
      end
      MAIN_SAVE_STATE_WAIT: begin
        if (!wait_mv && mc_free) begin
          main_mc_issue = 1'b1;
          main_mc_op = MC_STREAM_OUT;
          main_save_cov = 1'b1;
          main_next = MAIN_SAVE_COV_WAIT;
        end
      end
      MAIN_RELOAD: begin
        if (reload_ack || newest_seq != filter_seq || pm_pending) begin
          main_next = MAIN_RUN;
        end
      end
      default: begin
        if (np_free && mc_free && !wait_mv) begin
          main_next = MAIN_RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_state <= MAIN_INIT;
    end
    else begin
      main_state <= main_next;
    end
  end

  // Feed the front stage
  always_ff @(posedge clk) begin
    if (rst) begin
      front_go <= 1'b0;
      issued_seq <= 16'hFFFF;
    end
    else begin
      front_go <= 1'b0;
      if (feed) begin
        front_go <= 1'b1;
        front_go_seq <= feed_seq;
        front_go_snapshot <= feed_snapshot;
        issued_seq <= feed_seq;
      end
      else if (main_state == MAIN_ADVANCE_SWAP_WAIT && main_next == MAIN_ADVANCE_RUN) begin
        front_go <= 1'b1;
        front_go_seq <= checkpoint_next;
        front_go_snapshot <= 1'b0;
      end
      else if (main_state == MAIN_DECIDE && main_next == MAIN_LOAD_STATE_WAIT) begin
        issued_seq <= point_seq;
      end
      else if (main_state == MAIN_DECIDE && main_next == MAIN_REWIND_SWAP_WAIT) begin
        issued_seq <= checkpoint_seq;
      end
    end
  end

  // Mode, positions and measurement bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_NORMAL;
      replay_active <= 1'b0;
      filter_seq <= 16'hFFFF;
      checkpoint_seq <= 16'hFFFF;
      checkpoint_stamped <= 1'b0;
      last_target_seq <= '0;
      applied_count <= '0;
      dropped_window <= '0;
      dropped_order <= '0;
      reload_wanted <= 1'b0;
    end
    else begin
      if (back_complete && main_state == MAIN_RUN) begin
        filter_seq <= back_seq;
      end
      if (main_state == MAIN_ADVANCE_RUN && back_complete) begin
        checkpoint_seq <= back_seq;
        checkpoint_stamped <= 1'b1;
      end

      // Drop or start
      if (main_state == MAIN_DECIDE) begin
        if (!target_held) begin
          dropped_window <= dropped_window + 16'd1;
        end
        else if (!order_ok) begin
          dropped_order <= dropped_order + 16'd1;
        end
        else begin
          mode <= MODE_TO_TARGET;
          replay_active <= 1'b1;
          if (point_newer) begin
            filter_seq <= point_seq;
          end
          else begin
            filter_seq <= checkpoint_seq;
          end
        end
      end

      // The update leaves the checkpoint at the target
      if (main_state == MAIN_RUN && mode == MODE_TO_TARGET && main_next == MAIN_UPDATE_WAIT) begin
        mode <= MODE_REPLAY_ON;
      end
      if (main_state == MAIN_CHECKPOINT_WAIT && main_next != MAIN_CHECKPOINT_WAIT) begin
        checkpoint_seq <= target_seq;
        checkpoint_stamped <= 1'b1;
        last_target_seq <= target_seq;
        applied_count <= applied_count + 16'd1;
        reload_wanted <= 1'b1;
      end

      // The replay ends once it has caught up
      if (main_state == MAIN_RUN && mode == MODE_REPLAY_ON && drained && !feed && !more) begin
        mode <= MODE_NORMAL;
        replay_active <= 1'b0;
      end

      if (main_state == MAIN_COMMIT) begin
        reload_wanted <= 1'b1;
      end
      // An offer is withdrawn as soon as a sample arrives, and a later acknowledge leaves the reload wanted.
      if (main_state == MAIN_RELOAD && reload_ack) begin
        reload_wanted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_state == MAIN_SEARCH_WAIT && pm_valid) begin
      found <= pm_found;
      target_seq <= pm_target_seq;
      if (pm_found && pm_target_seq != checkpoint_seq) begin
        target_stamp <= pm_target_stamp;
      end
      else begin
        target_stamp <= checkpoint_stamp;
      end
    end
    if (main_state == MAIN_DECIDE_POINT) begin
      point_seq <= target_seq[4:0] == 5'd31 ? target_seq : {target_seq[15:5] - 11'd1, 5'd31};
    end
  end

  // Timestamp of the checkpoint's sample
  // The advance reads its sample through the front stage, and np_sample keeps it until the next ring read.
  always_ff @(posedge clk) begin
    if (main_state == MAIN_ADVANCE_RUN && back_complete) begin
      checkpoint_stamp <= np_sample[127:96];
    end
    if (main_state == MAIN_CHECKPOINT_WAIT && main_next != MAIN_CHECKPOINT_WAIT) begin
      checkpoint_stamp <= target_stamp;
    end
  end

  // Pulses to pose_in and reg_file
  always_ff @(posedge clk) begin
    if (rst) begin
      pm_search <= 1'b0;
      pm_take <= 1'b0;
      filter_commit_take <= 1'b0;
    end
    else begin
      pm_search <= main_state == MAIN_RUN && main_next == MAIN_SEARCH_WAIT;
      pm_take <= (main_state == MAIN_DECIDE && main_next == MAIN_RUN)
                 || (main_state == MAIN_CHECKPOINT_WAIT && main_next != MAIN_CHECKPOINT_WAIT);
      filter_commit_take <= main_next == MAIN_COMMIT;
    end
  end

  // Outstanding operations of the main sequencer and the back stage
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_np <= 1'b0;
      wait_mc <= 1'b0;
      wait_mv <= 1'b0;
      wait_mu <= 1'b0;
    end
    else begin
      if (main_np_issue) begin
        wait_np <= 1'b1;
      end
      else if (np_done) begin
        wait_np <= 1'b0;
      end
      if (main_mc_issue) begin
        wait_mc <= 1'b1;
      end
      else if (mc_done) begin
        wait_mc <= 1'b0;
      end
      if (main_save_state || main_save_cov || main_load_state || main_load_cov) begin
        wait_mv <= 1'b1;
      end
      else if (move_done) begin
        wait_mv <= 1'b0;
      end
      if (main_mu_issue) begin
        wait_mu <= 1'b1;
      end
      else if (mu_done) begin
        wait_mu <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Front stage: read the sample, integrate the nominal state, save its row

  assign front_np_issue = front_state == FRONT_START && !np_busy;
  assign front_save_state = front_state == FRONT_NOMINAL && np_done && front_snapshot;
  assign handoff = front_state == FRONT_HANDOFF && back_state == BACK_IDLE && !mc_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
      fr_req <= 1'b0;
    end
    else begin
      case (front_state)
        FRONT_IDLE: begin
          if (front_go) begin
            fr_req <= 1'b1;
            front_state <= FRONT_READ;
          end
        end
        FRONT_READ: begin
          if (fr_gnt) begin
            fr_req <= 1'b0;
            front_state <= FRONT_DATA;
          end
        end
        FRONT_DATA: begin
          if (fr_rvalid) begin
            front_state <= FRONT_START;
          end
        end
        FRONT_START: begin
          if (front_np_issue) begin
            front_state <= FRONT_NOMINAL;
          end
        end
        FRONT_NOMINAL: begin
          if (np_done) begin
            if (front_snapshot) begin
              front_state <= FRONT_ROW;
            end
            else begin
              front_state <= FRONT_HANDOFF;
            end
          end
        end
        FRONT_ROW: begin
          if (move_done) begin
            front_state <= FRONT_HANDOFF;
          end
        end
        default: begin
          if (handoff) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (front_state == FRONT_IDLE && front_go) begin
      front_seq <= front_go_seq;
      front_snapshot <= front_go_snapshot;
      fr_addr <= front_go_seq[9:0];
    end
    if (front_state == FRONT_DATA && fr_rvalid) begin
      np_sample <= fr_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Back stage: covariance update, then the covariance rows of a snapshot
  // mac_engine copies np_f at mc_start, so the front stage may integrate the next sample meanwhile.

  assign back_mc_issue = back_state == BACK_IDLE && handoff;
  assign back_stream_issue = back_state == BACK_STREAM_START && !mc_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state <= BACK_IDLE;
      back_complete <= 1'b0;
    end
    else begin
      back_complete <= 1'b0;
      case (back_state)
        BACK_IDLE: begin
          if (back_mc_issue) begin
            back_state <= BACK_PROPAGATE;
          end
        end
        BACK_PROPAGATE: begin
          if (mc_done) begin
            if (back_snapshot) begin
              back_state <= BACK_STREAM_START;
            end
            else begin
              back_complete <= 1'b1;
              back_state <= BACK_IDLE;
            end
          end
        end
        BACK_STREAM_START: begin
          if (back_stream_issue) begin
            back_state <= BACK_STREAM;
          end
        end
        default: begin
          if ((back_mc_seen || mc_done) && (back_mv_seen || move_done)) begin
            back_complete <= 1'b1;
            back_state <= BACK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (back_mc_issue) begin
      back_seq <= front_seq;
      back_snapshot <= front_snapshot;
    end
    if (back_state != BACK_STREAM) begin
      back_mc_seen <= 1'b0;
      back_mv_seen <= 1'b0;
    end
    else begin
      if (mc_done) begin
        back_mc_seen <= 1'b1;
      end
      if (move_done) begin
        back_mv_seen <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Operation starts

  always_ff @(posedge clk) begin
    if (rst) begin
      np_start <= 1'b0;
      mc_start <= 1'b0;
      mu_start <= 1'b0;
    end
    else begin
      np_start <= front_np_issue || main_np_issue;
      mc_start <= back_mc_issue || back_stream_issue || main_mc_issue;
      mu_start <= main_mu_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (front_np_issue) begin
      np_op <= NP_PROPAGATE;
    end
    else if (main_np_issue) begin
      np_op <= main_np_op;
    end
    if (back_mc_issue) begin
      mc_op <= MC_PROPAGATE;
    end
    else if (back_stream_issue) begin
      mc_op <= MC_STREAM_OUT;
    end
    else if (main_mc_issue) begin
      mc_op <= main_mc_op;
    end
  end

  // Snapshot mover commands
  always_ff @(posedge clk) begin
    if (rst) begin
      move_save_state <= 1'b0;
      move_save_cov <= 1'b0;
      move_load_state <= 1'b0;
      move_load_cov <= 1'b0;
    end
    else begin
      move_save_state <= front_save_state || main_save_state;
      move_save_cov <= back_stream_issue || main_save_cov;
      move_load_state <= main_load_state;
      move_load_cov <= main_load_cov;
    end
  end

  always_ff @(posedge clk) begin
    if (front_save_state) begin
      move_slot <= front_seq[9:5];
      move_seq <= front_seq;
    end
    else if (back_stream_issue) begin
      move_slot <= back_seq[9:5];
    end
    else if (main_save_state || main_save_cov) begin
      move_slot <= target_seq[9:5];
      move_seq <= target_seq;
    end
    else if (main_load_state) begin
      move_slot <= point_seq[9:5];
    end
  end

  filter_ctrl_snapshot u_snapshot (
    .clk           (clk),
    .rst           (rst),
    .save_state    (move_save_state),
    .save_cov      (move_save_cov),
    .load_state    (move_load_state),
    .load_cov      (move_load_cov),
    .slot          (move_slot),
    .seq           (move_seq),
    .done          (move_done),
    .np_state      (np_state),
    .np_load_state (np_load_state),
    .st_valid      (st_valid),
    .st_data       (st_data),
    .st_ready      (st_ready),
    .st_in_valid   (st_in_valid),
    .st_in_data    (st_in_data),
    .st_in_ready   (st_in_ready),
    .ss_req        (ss_req),
    .ss_we         (ss_we),
    .ss_row        (ss_row),
    .ss_wdata      (ss_wdata),
    .ss_rvalid     (ss_rvalid),
    .ss_rdata      (ss_rdata)
  );

  // ------------------------------------------------------------------
  // live_att reload

  assign reload_q = np_state[111:0];
  assign reload_bg = np_state[363:280];
  assign reload_seq = filter_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_valid <= 1'b0;
    end
    else begin
      reload_valid <= main_next == MAIN_RELOAD;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // They stay off until the reset has set every register, since the reset itself is unknown before its first edge.

  // A snapshot start lies within one ring of the newest sample, and its restored row is its own
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (main_state == MAIN_DECIDE && target_held && order_ok && point_newer) |-> (newest_seq - point_seq) < RING_SAMPLES);

  // A checkpoint target is exactly one ring behind the newest sample
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (main_state == MAIN_DECIDE && target_held && !found) |-> (newest_seq - checkpoint_seq) == RING_SAMPLES);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (main_state == MAIN_LOAD_STATE_WAIT && !wait_mv) |-> ss_rdata[463:448] == point_seq);

  // The checkpoint stays within one ring of the newest sample
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (newest_seq - checkpoint_seq) <= RING_SAMPLES);

  // One issuer at a time for each unit
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(front_np_issue && main_np_issue));

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !((back_mc_issue || back_stream_issue) && main_mc_issue));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !((front_save_state || back_stream_issue) && (main_save_state || main_save_cov || main_load_state || main_load_cov)));

  // ------------------------------------------------------------------
  // Status

  assign meas_pending = pm_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      caught_up <= 1'b0;
    end
    else begin
      caught_up <= filter_seq == newest_seq && !replay_active;
    end
  end

endmodule
