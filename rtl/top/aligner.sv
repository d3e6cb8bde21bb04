// Aligner: per-group alignment state, rounds and the deframer link. A group
// that is enabled with members is stopped and started by the sequencer, then
// released by its first round once every member has landed a word, which can
// come while the sequencer still reads the members' states to confirm. Rounds
// run while every listed member has a word ready and advance the group's
// round position (MFI and word index), at which LCAS changes are held. Loss
// of alignment from markers, lane alarms, pool exhaustion or a round that
// waits too long restarts the group.
module aligner #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                time_bin,

  // page manager: round reads
  output logic                       rr_valid,
  input  logic                       rr_ready,
  output logic [7:0]                 rr_member,
  input  logic                       rr_next_valid,
  input  logic [7:0]                 rr_next_member,
  input  logic                       rr_data_valid,
  input  logic [63:0]                rr_data,

  // page manager: member operations
  output logic                       op_valid,
  input  logic                       op_ready,
  output logic [1:0]                 op_code,
  output logic [7:0]                 op_member,
  output logic [5:0]                 op_group,
  output logic [5:0]                 op_sequence,
  output logic [7:0]                 op_next,
  output logic [1:0]                 op_state,
  output logic [3:0]                 op_mask,
  input  logic                       op_done,
  input  logic [7:0]                 op_rd_next,

  // page manager: ready counts, markers, alarms
  input  logic [NUM_GROUPS-1:0][6:0] ready_count,
  input  logic [NUM_GROUPS-1:0][6:0] deep_count,
  input  logic                       mk_valid,
  input  logic [7:0]                 mk_member,
  input  logic [5:0]                 mk_group,
  input  logic [24:0]                mk_data,
  input  logic                       la_valid,
  input  logic [1:0]                 la_lane,
  input  logic                       exhaust_valid,
  input  logic [5:0]                 exhaust_group,

  // engine configuration master, one per lane
  output logic [3:0]                 ecfg_req,
  output logic [3:0]                 ecfg_wr,
  output logic [3:0][7:0]            ecfg_addr,
  output logic [3:0][15:0]           ecfg_wdata,
  input  logic [3:0]                 ecfg_ack,
  input  logic [3:0][15:0]           ecfg_rdata,

  // deframer link
  output logic                       dfr_valid,
  input  logic                       dfr_ready,
  output logic [31:0]                dfr_data,
  output logic [5:0]                 dfr_group,

  // group configuration from lcas_ctrl
  input  logic [NUM_GROUPS-1:0]      group_enable,
  input  logic                       ctrl_write,
  input  logic [5:0]                 ctrl_group,
  input  logic [NUM_GROUPS-1:0][7:0] group_head,
  input  logic [NUM_GROUPS-1:0][6:0] group_count,
  input  logic [NUM_GROUPS-1:0][1:0] group_type,
  input  logic [255:0]               member_listed,
  input  logic [15:0]                round_limit,

  // LCAS hold, restart and ready count adjustment from lcas_ctrl
  input  logic                       hold_valid,
  input  logic [5:0]                 hold_group,
  input  logic                       hold_boundary,
  input  logic [11:0]                hold_mfi,
  output logic                       hold_ack,
  input  logic                       restart_valid,
  input  logic [5:0]                 restart_group,
  input  logic                       adjust_valid,
  input  logic [5:0]                 adjust_group,
  input  logic [6:0]                 adjust_delta,
  input  logic                       lane_mark_valid,
  input  logic [5:0]                 lane_mark_group,
  input  logic                       lane_mark_load,
  input  logic [3:0]                 lane_mark_lanes,
  input  logic [5:0]                 query_group,
  output logic [11:0]                query_mfi,

  // member operations and configuration accesses of lcas_ctrl
  input  logic                       cl_op_valid,
  output logic                       cl_op_ready,
  input  logic [1:0]                 cl_op_code,
  input  logic [7:0]                 cl_op_member,
  input  logic [5:0]                 cl_op_group,
  input  logic [5:0]                 cl_op_sequence,
  input  logic [7:0]                 cl_op_next,
  input  logic [1:0]                 cl_op_state,
  input  logic [3:0]                 cl_op_mask,
  output logic                       cl_op_done,
  input  logic                       cl_cfg_valid,
  output logic                       cl_cfg_ready,
  input  logic [1:0]                 cl_cfg_lane,
  input  logic                       cl_cfg_wr,
  input  logic [7:0]                 cl_cfg_addr,
  input  logic [15:0]                cl_cfg_wdata,
  output logic                       cl_cfg_done,
  output logic [15:0]                cl_cfg_rdata,

  // group status to lcas_ctrl
  output logic [NUM_GROUPS-1:0][1:0] group_state,
  output logic [NUM_GROUPS-1:0][7:0] group_loa_count,
  output logic                       loa_event,

  // groups whose words the page manager drops
  output logic [NUM_GROUPS-1:0]      group_stop
);

  localparam logic [1:0] GROUP_IDLE = 2'd0;
  localparam logic [1:0] GROUP_ALIGNING = 2'd1;
  localparam logic [1:0] GROUP_RUNNING = 2'd2;
  localparam logic [1:0] TYPE_VC4 = 2'd0;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  // An armed group that has not been released within this many time base
  // steps (9.5 ms) is started again.
  localparam logic [15:0] RELEASE_LIMIT = 16'hF000;

  logic [NUM_GROUPS-1:0]       armed;
  logic [NUM_GROUPS-1:0]       job_pending;
  logic [NUM_GROUPS-1:0]       job_start;
  logic [NUM_GROUPS-1:0][3:0]  group_lanes;
  logic [NUM_GROUPS-1:0][11:0] round_mfi;
  logic [NUM_GROUPS-1:0][9:0]  round_word;
  logic [NUM_GROUPS-1:0][15:0] last_time;
  logic [NUM_GROUPS-1:0]       can_round;
  logic [NUM_GROUPS-1:0]       can_round_now;
  logic [NUM_GROUPS-1:0]       ready_seen;
  logic [NUM_GROUPS-1:0]       candidate;
  logic [NUM_GROUPS-1:0]       can_deep;
  logic [NUM_GROUPS-1:0]       can_deep_now;
  logic [NUM_GROUPS-1:0]       deep_seen;
  logic [NUM_GROUPS-1:0]       candidate_deep;
  logic [NUM_GROUPS-1:0]       loa;
  logic [NUM_GROUPS-1:0]       loa_counted;
  logic [NUM_GROUPS-1:0]       loa_counted_q;

  logic [NUM_GROUPS-1:0]       round_active;
  logic [NUM_GROUPS-1:0]       round_held;
  logic                        lanes_valid;
  logic [5:0]                  lanes_group;
  logic [3:0]                  lanes_read;
  logic                        round_start;
  logic [5:0]                  round_group;
  logic                        round_done;
  logic [5:0]                  done_group;
  logic [5:0]                  load_group;
  logic [NUM_GROUPS-1:0]       hold_hit;
  logic                        round_out_valid;
  logic                        round_out_ready;
  logic [31:0]                 round_out_data;
  logic [5:0]                  round_out_group;

  logic [5:0]                  scan_group;
  logic                        job_valid;
  logic                        job_take;
  logic                        seq_busy;
  logic [5:0]                  seq_group;
  logic                        seq_arm_done;
  logic                        seq_confirming;
  logic                        seq_done;
  logic                        seq_done_retry;
  logic                        seq_stopped;
  logic [11:0]                 seq_target;
  logic [3:0]                  seq_lanes;
  logic                        seq_op_valid;
  logic                        seq_op_ready;
  logic [1:0]                  seq_op_code;
  logic [7:0]                  seq_op_member;
  logic                        seq_op_done;
  logic                        seq_cfg_valid;
  logic                        seq_cfg_ready;
  logic [1:0]                  seq_cfg_lane;
  logic                        seq_cfg_wr;
  logic [7:0]                  seq_cfg_addr;
  logic [15:0]                 seq_cfg_wdata;
  logic                        seq_cfg_done;

  logic [NUM_GROUPS-1:0]       scan_hit;
  logic                        scan_job_start;
  logic                        unused_marker_bits;
  logic [3:0]                  lane_bit;
  logic                        block_now;
  logic                        reached;
  logic                        timer_loa;

  // MFI width and word boundary period by type
  function automatic logic [11:0] mfi_mask_of(input logic [1:0] member_type);
    mfi_mask_of = member_type == TYPE_VC12 ? 12'h3FF : 12'hFFF;
  endfunction

  function automatic logic [9:0] words_per_period(input logic [1:0] member_type);
    if (member_type == TYPE_VC4) begin
      words_per_period = 10'd585;
    end else if (member_type == TYPE_VC12) begin
      words_per_period = 10'd17;
    end else begin
      words_per_period = 10'd189;
    end
  endfunction

  // hold for LCAS: the hold group is blocked at once, or at its boundary
  always_ff @(posedge clk or negedge rst_n) begin
    logic [11:0] behind;
    logic [11:0] mask;
    behind = '0;
    mask = '0;
    if (!rst_n) begin
      reached <= 1'b0;
    end else begin
      mask = mfi_mask_of(group_type[hold_group]);
      behind = (hold_mfi - round_mfi[hold_group]) & mask;
      if (group_type[hold_group] == TYPE_VC12) begin
        reached <= round_word[hold_group] == 10'd0 && (behind == 12'd0 || behind[9]);
      end else begin
        reached <= round_word[hold_group] == 10'd0 && (behind == 12'd0 || behind[11]);
      end
    end
  end

  assign block_now = hold_valid && (!hold_boundary || group_state[hold_group] != GROUP_RUNNING || reached);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ack <= 1'b0;
    end else begin
      hold_ack <= block_now
                  && !(|(round_active & hold_hit))
                  && !(seq_busy && seq_group == hold_group)
                  && !(job_take && scan_group == hold_group);
    end
  end

  assign query_mfi = round_mfi[query_group];

  // Round candidates. A group qualifies when its condition held in two
  // successive cycles, which covers the one-cycle skew between a ready pulse
  // and the LCAS adjustment that follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_round <= '0;
      ready_seen <= '0;
    end else begin
      can_round <= can_round_now & ready_seen;
      ready_seen <= can_round_now;
    end
  end

  // Overlap candidates. A running group of four or more members that all
  // hold three words can have its next round read while two of its rounds
  // are in flight. It is never done while an LCAS change is pending for the
  // group, so the round position reaches a boundary with no later round
  // started. Smaller groups do not overlap, because with overlap a group left
  // with one member read a wrong word in the bench's errors test, and the
  // cause is still open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_deep <= '0;
      deep_seen <= '0;
    end else begin
      can_deep <= can_deep_now & deep_seen;
      deep_seen <= can_deep_now;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      can_deep_now[g] = group_state[g] == GROUP_RUNNING
                        && !job_pending[g]
                        && group_count[g] >= 7'd4
                        && deep_count[g] == group_count[g]
                        && !(hold_valid && hold_group == 6'(g))
                        && !(adjust_valid && adjust_group == 6'(g));
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [6:0] surplus;
      logic [6:0] expected;
      surplus = ready_count[g] - group_count[g];
      expected = adjust_valid && adjust_group == 6'(g) ? adjust_delta : 7'd0;
      can_round_now[g] = (group_state[g] == GROUP_RUNNING || (group_state[g] == GROUP_ALIGNING && armed[g]))
                         && !job_pending[g]
                         && group_count[g] != 7'd0
                         && surplus == expected;
    end
  end


  // A group's rounds may run while the sequencer confirms its start, since
  // its lanes write from T on and the confirming reads take up to a lane
  // operation per member; in every other step of a job they wait.
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      candidate[g] = can_round[g]
                     && !(block_now && hold_group == 6'(g))
                     && !(seq_busy && !seq_confirming && seq_group == 6'(g));
      candidate_deep[g] = can_deep[g]
                          && !(hold_valid && hold_group == 6'(g))
                          && !(seq_busy && !seq_confirming && seq_group == 6'(g));
    end
  end

  align_round #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_round (
    .clk            (clk),
    .rst_n          (rst_n),
    .candidate      (candidate),
    .candidate_deep (candidate_deep),
    .group_head     (group_head),
    .group_count    (group_count),
    .order_flush    (hold_ack),
    .round_active   (round_active),
    .round_start    (round_start),
    .round_group    (round_group),
    .round_done     (round_done),
    .done_group     (done_group),
    .load_group     (load_group),
    .lanes_valid    (lanes_valid),
    .lanes_group    (lanes_group),
    .lanes_read     (lanes_read),
    .rr_valid       (rr_valid),
    .rr_ready       (rr_ready),
    .rr_member      (rr_member),
    .rr_next_valid  (rr_next_valid),
    .rr_next_member (rr_next_member),
    .rr_data_valid  (rr_data_valid),
    .rr_data        (rr_data),
    .out_valid      (round_out_valid),
    .out_ready      (round_out_ready),
    .out_data       (round_out_data),
    .out_group      (round_out_group)
  );

  align_skid u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (round_out_valid),
    .in_ready  (round_out_ready),
    .in_data   (round_out_data),
    .in_group  (round_out_group),
    .dfr_valid (dfr_valid),
    .dfr_ready (dfr_ready),
    .dfr_data  (dfr_data),
    .dfr_group (dfr_group)
  );

  // Scan pointer for sequencer jobs and round wait limits, one group a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= '0;
    end else if (!job_take) begin
      scan_group <= scan_group == 6'(NUM_GROUPS - 1) ? 6'd0 : scan_group + 6'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      scan_hit[g] = scan_group == 6'(g);
      hold_hit[g] = hold_group == 6'(g);
    end
  end

  // A job never starts on a group that a round has picked or may pick.
  assign job_valid = |(job_pending & scan_hit)
                     && !(|((can_round | can_deep) & scan_hit))
                     && !(block_now && hold_group == scan_group)
                     && !(|(round_active & scan_hit));
  assign scan_job_start = |(job_start & scan_hit);

  // A round that is ready or in flight waits for the link, not for its
  // members, so its time is not counted against the round limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_held <= '0;
    end else begin
      round_held <= can_round | round_active;
    end
  end

  // Round wait limit, one group a cycle. The waited time is registered
  // first, and the group's state is checked again when the limit is applied.
  logic [5:0]            timer_group;
  logic [NUM_GROUPS-1:0] timer_hit;
  logic [15:0]           timer_waited;
  logic                  timer_running;
  logic                  timer_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_group <= '0;
      timer_hit <= '0;
      timer_waited <= '0;
      timer_running <= 1'b0;
      timer_armed <= 1'b0;
    end else begin
      timer_group <= scan_group;
      timer_hit <= scan_hit;
      timer_waited <= time_bin - last_time[scan_group];
      timer_running <= group_state[scan_group] == GROUP_RUNNING;
      timer_armed <= group_state[scan_group] == GROUP_ALIGNING && |(armed & scan_hit);
    end
  end

  assign timer_loa = (timer_running && group_state[timer_group] == GROUP_RUNNING && timer_waited > round_limit)
                     || (timer_armed && |(armed & timer_hit) && timer_waited > RELEASE_LIMIT);

  align_sequencer #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_group   (scan_group),
    .job_start   (scan_job_start),
    .job_take    (job_take),
    .busy        (seq_busy),
    .group       (seq_group),
    .group_head  (group_head),
    .group_count (group_count),
    .group_type  (group_type),
    .arm_done    (seq_arm_done),
    .confirming  (seq_confirming),
    .done        (seq_done),
    .done_retry  (seq_done_retry),
    .stopped     (seq_stopped),
    .target      (seq_target),
    .lanes       (seq_lanes),
    .op_valid    (seq_op_valid),
    .op_ready    (seq_op_ready),
    .op_code     (seq_op_code),
    .op_member   (seq_op_member),
    .op_done     (seq_op_done),
    .op_rd_next  (op_rd_next),
    .cfg_valid   (seq_cfg_valid),
    .cfg_ready   (seq_cfg_ready),
    .cfg_lane    (seq_cfg_lane),
    .cfg_wr      (seq_cfg_wr),
    .cfg_addr    (seq_cfg_addr),
    .cfg_wdata   (seq_cfg_wdata),
    .cfg_done    (seq_cfg_done),
    .cfg_rdata   (cl_cfg_rdata)
  );

  assign unused_marker_bits = ^{mk_data[23:22], mk_data[20:0]};

  assign lane_bit = 4'b0001 << la_lane;

  // loss of alignment sources
  always_comb begin
    loa = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (mk_valid && mk_group == 6'(g) && member_listed[mk_member] && (mk_data[21] || !mk_data[24])) begin
        loa[g] = 1'b1;
      end
      if (exhaust_valid && exhaust_group == 6'(g)) begin
        loa[g] = 1'b1;
      end
      if (timer_loa && timer_hit[g]) begin
        loa[g] = 1'b1;
      end
      if (la_valid && |(group_lanes[g] & lane_bit)) begin
        loa[g] = 1'b1;
      end
      // a host write to GROUP_CTRL in the same cycle wins
      if (group_state[g] == GROUP_IDLE || (ctrl_write && ctrl_group == 6'(g))) begin
        loa[g] = 1'b0;
      end
      loa_counted[g] = loa[g] && (group_state[g] == GROUP_RUNNING || armed[g]);
    end
  end

  // The event is the OR of the groups' registered losses, taken after the
  // registers: the same cycle as one register behind the OR, with the OR
  // off the member lookup's path.
  assign loa_event = |loa_counted_q;

  // Round position after a round. The position of the group whose words are
  // loading is fetched a cycle ahead, because a group's own round always
  // takes more than two cycles to load after its previous one.
  logic [5:0]  position_group;
  logic [9:0]  position_word;
  logic [11:0] position_mfi;
  logic [1:0]  position_type;
  logic [9:0]  next_word;
  logic [11:0] next_mfi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_group <= '0;
      position_word <= '0;
      position_mfi <= '0;
      position_type <= '0;
    end else begin
      position_group <= load_group;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (position_group == 6'(g)) begin
          position_word <= round_word[g];
          position_mfi <= round_mfi[g];
          position_type <= group_type[g];
        end
      end
    end
  end

  always_comb begin
    if (position_word == words_per_period(position_type) - 10'd1) begin
      next_word = '0;
      next_mfi = (position_mfi + (position_type == TYPE_VC12 ? 12'd1 : 12'd2)) & mfi_mask_of(position_type);
    end else begin
      next_word = position_word + 10'd1;
      next_mfi = position_mfi;
    end
  end

  // per-group state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_state <= '0;
      armed <= '0;
      job_pending <= '0;
      job_start <= '0;
      group_lanes <= '0;
      round_mfi <= '0;
      round_word <= '0;
      last_time <= '0;
      group_loa_count <= '0;
      loa_counted_q <= '0;
      group_stop <= '0;
    end else begin
      loa_counted_q <= loa_counted;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (job_take && scan_group == 6'(g)) begin
          job_pending[g] <= 1'b0;
        end

        // Every job starts with a stop. The group's words are dropped from
        // its request until the stop has spliced every member, so a member
        // that its lane still writes takes no page meanwhile.
        if (seq_stopped && seq_group == 6'(g) && !job_pending[g]) begin
          group_stop[g] <= 1'b0;
        end

        // lanes of the members in the last round
        if (lanes_valid && lanes_group == 6'(g)) begin
          group_lanes[g] <= lanes_read;
        end

        // sequencer results
        // A group is armed once the last of its lanes is armed. A start whose
        // confirming reads fail is tried again only while the group still
        // aligns; a group that its rounds released meanwhile has had a word
        // from every member and runs on. A group disabled while its start
        // was running keeps the stop job of the disable, or its members would
        // be armed and take pages.
        if (seq_arm_done && seq_group == 6'(g) && !job_pending[g] && group_state[g] == GROUP_ALIGNING) begin
          armed[g] <= 1'b1;
          round_mfi[g] <= seq_target;
          round_word[g] <= '0;
          last_time[g] <= time_bin;
          group_lanes[g] <= seq_lanes;
        end
        if (seq_done && seq_done_retry && seq_group == 6'(g)
            && !(group_state[g] == GROUP_RUNNING && !job_pending[g])
            && !(round_start && round_group == 6'(g) && armed[g])) begin
          armed[g] <= 1'b0;
          job_pending[g] <= 1'b1;
          job_start[g] <= group_state[g] == GROUP_ALIGNING;
          group_stop[g] <= 1'b1;
        end

        // release and round position
        if (round_start && round_group == 6'(g) && armed[g]) begin
          group_state[g] <= GROUP_RUNNING;
          armed[g] <= 1'b0;
          last_time[g] <= time_bin;
        end
        if (round_done && done_group == 6'(g)) begin
          last_time[g] <= time_bin;
          round_word[g] <= next_word;
          round_mfi[g] <= next_mfi;
        end
        if (group_state[g] == GROUP_RUNNING && round_held[g]) begin
          last_time[g] <= time_bin;
        end

        // an LCAS set loads the lanes of the members that stay, an add marks its own
        if (lane_mark_valid && lane_mark_group == 6'(g)) begin
          group_lanes[g] <= lane_mark_load ? lane_mark_lanes : group_lanes[g] | lane_mark_lanes;
        end

        // loss of alignment restarts the group
        if (loa[g]) begin
          group_state[g] <= GROUP_ALIGNING;
          armed[g] <= 1'b0;
          job_pending[g] <= 1'b1;
          job_start[g] <= 1'b1;
          group_stop[g] <= 1'b1;
          if (loa_counted[g] && group_loa_count[g] != 8'hFF) begin
            group_loa_count[g] <= group_loa_count[g] + 8'd1;
          end
        end

        // restart after an LCAS change applied at once
        if (restart_valid && restart_group == 6'(g)) begin
          armed[g] <= 1'b0;
          job_pending[g] <= 1'b1;
          group_stop[g] <= 1'b1;
          if (group_enable[g] && group_count[g] != 7'd0) begin
            group_state[g] <= GROUP_ALIGNING;
            job_start[g] <= 1'b1;
          end else begin
            group_state[g] <= GROUP_IDLE;
            job_start[g] <= 1'b0;
          end
        end

        // GROUP_CTRL writes
        if (ctrl_write && ctrl_group == 6'(g)) begin
          if (!group_enable[g]) begin
            group_state[g] <= GROUP_IDLE;
            armed[g] <= 1'b0;
            job_pending[g] <= 1'b1;
            job_start[g] <= 1'b0;
            group_stop[g] <= 1'b1;
          end else if (group_state[g] == GROUP_IDLE && group_count[g] != 7'd0) begin
            group_state[g] <= GROUP_ALIGNING;
            armed[g] <= 1'b0;
            job_pending[g] <= 1'b1;
            job_start[g] <= 1'b1;
            group_stop[g] <= 1'b1;
          end
        end
      end
    end
  end

  // member operation port, the sequencer and lcas_ctrl take turns
  logic op_owner_client;
  logic op_busy;
  logic op_turn_client;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_owner_client <= 1'b0;
      op_turn_client <= 1'b0;
    end else if (!op_busy) begin
      if (cl_op_valid && (op_turn_client || !seq_op_valid)) begin
        op_busy <= 1'b1;
        op_owner_client <= 1'b1;
        op_turn_client <= 1'b0;
      end else if (seq_op_valid) begin
        op_busy <= 1'b1;
        op_owner_client <= 1'b0;
        op_turn_client <= 1'b1;
      end
    end else if (op_done) begin
      op_busy <= 1'b0;
    end
  end

  // Requests are held by their owner until accepted, and the owner waits for
  // op_done, so the port carries one operation at a time.
  logic op_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_issued <= 1'b0;
    end else if (!op_busy) begin
      op_issued <= 1'b0;
    end else if (op_valid && op_ready) begin
      op_issued <= 1'b1;
    end
  end

  assign op_valid = op_busy && !op_issued && (op_owner_client ? cl_op_valid : seq_op_valid);
  assign op_code = op_owner_client ? cl_op_code : seq_op_code;
  assign op_member = op_owner_client ? cl_op_member : seq_op_member;
  assign op_group = cl_op_group;
  assign op_sequence = cl_op_sequence;
  assign op_next = cl_op_next;
  assign op_state = cl_op_state;
  assign op_mask = op_owner_client ? cl_op_mask : 4'd0;
  assign cl_op_ready = op_busy && op_owner_client && !op_issued && op_ready;
  assign seq_op_ready = op_busy && !op_owner_client && !op_issued && op_ready;
  assign cl_op_done = op_done && op_owner_client;
  assign seq_op_done = op_done && !op_owner_client;

  // engine configuration master, one access at a time over the four lanes
  // A lane whose clock has stopped never answers. Its access ends after
  // CFG_TIMEOUT cycles (79 us) with read data 0, as from a lane in reset, and
  // its request stays up until the lane answers. The next access to that
  // lane waits for this answer first, again no longer than the limit.
  localparam logic [12:0] CFG_TIMEOUT = 13'h1FFF;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_ISSUE,
    CFG_WAIT,
    CFG_REST
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        cfg_owner_client;
  logic        cfg_turn_client;
  logic [1:0]  cfg_lane;
  logic        cfg_wr;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [12:0] cfg_timer;
  logic        cfg_expired;

  assign cfg_expired = cfg_timer == CFG_TIMEOUT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_owner_client <= 1'b0;
      cfg_turn_client <= 1'b0;
      cfg_lane <= '0;
      cfg_wr <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_timer <= '0;
      ecfg_req <= '0;
      ecfg_wr <= '0;
      ecfg_addr <= '0;
      ecfg_wdata <= '0;
      cl_cfg_rdata <= '0;
      cl_cfg_done <= 1'b0;
      seq_cfg_done <= 1'b0;
    end else begin
      cl_cfg_done <= 1'b0;
      seq_cfg_done <= 1'b0;
      cfg_timer <= cfg_timer + 13'd1;

      // an acknowledge ends its request, a late one as well
      for (int l = 0; l < 4; l++) begin
        if (ecfg_ack[l]) begin
          ecfg_req[l] <= 1'b0;
        end
      end

      case (cfg_state)
        CFG_IDLE: begin
          cfg_timer <= '0;
          if (cl_cfg_valid && (cfg_turn_client || !seq_cfg_valid)) begin
            cfg_owner_client <= 1'b1;
            cfg_turn_client <= 1'b0;
            cfg_lane <= cl_cfg_lane;
            cfg_wr <= cl_cfg_wr;
            cfg_addr <= cl_cfg_addr;
            cfg_wdata <= cl_cfg_wdata;
            cfg_state <= CFG_ISSUE;
          end else if (seq_cfg_valid) begin
            cfg_owner_client <= 1'b0;
            cfg_turn_client <= 1'b1;
            cfg_lane <= seq_cfg_lane;
            cfg_wr <= seq_cfg_wr;
            cfg_addr <= seq_cfg_addr;
            cfg_wdata <= seq_cfg_wdata;
            cfg_state <= CFG_ISSUE;
          end
        end

        CFG_ISSUE: begin
          if (!ecfg_req[cfg_lane]) begin
            ecfg_req[cfg_lane] <= 1'b1;
            ecfg_wr[cfg_lane] <= cfg_wr;
            ecfg_addr[cfg_lane] <= cfg_addr;
            ecfg_wdata[cfg_lane] <= cfg_wdata;
            cfg_timer <= '0;
            cfg_state <= CFG_WAIT;
          end else if (cfg_expired) begin
            cl_cfg_rdata <= '0;
            cl_cfg_done <= cfg_owner_client;
            seq_cfg_done <= !cfg_owner_client;
            cfg_state <= CFG_REST;
          end
        end

        CFG_WAIT: begin
          if (ecfg_ack[cfg_lane]) begin
            cl_cfg_rdata <= ecfg_rdata[cfg_lane];
            cl_cfg_done <= cfg_owner_client;
            seq_cfg_done <= !cfg_owner_client;
            cfg_state <= CFG_REST;
          end else if (cfg_expired) begin
            cl_cfg_rdata <= '0;
            cl_cfg_done <= cfg_owner_client;
            seq_cfg_done <= !cfg_owner_client;
            cfg_state <= CFG_REST;
          end
        end

        default: cfg_state <= CFG_IDLE;
      endcase
    end
  end

  assign cl_cfg_ready = cfg_state == CFG_IDLE && (cfg_turn_client || !seq_cfg_valid);
  assign seq_cfg_ready = cfg_state == CFG_IDLE && !(cl_cfg_valid && (cfg_turn_client || !seq_cfg_valid));

endmodule
