// Lead measurement for admission. Every marker of a listed member is compared
// with the group's reference, the last marker of its slowest member, and a
// member more than four words ahead needs ceil(lead / page time) + 1 pages,
// totalled per group over windows. Admission takes the enabled groups' sum
// and the group of the add, an enable must fit beside the enabled groups, and
// an add that lags its group is charged with what the group's needs grow by.
module lcas_lead #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  mk_valid,
  input  logic [7:0]            mk_member,
  input  logic [5:0]            mk_group,
  input  logic [11:0]           mk_mfi,
  input  logic [1:0]            mk_type,
  input  logic [15:0]           mk_time,
  input  logic [15:0]           time_bin,
  input  logic [255:0]          member_listed,
  input  logic [NUM_GROUPS-1:0] group_enable,
  input  logic [NUM_GROUPS-1:0][6:0] group_count,

  // need of a member not yet listed, measured against a group
  input  logic                  probe_valid,
  output logic                  probe_ready,
  input  logic [5:0]            probe_group,
  input  logic [11:0]           probe_mfi,
  input  logic [1:0]            probe_type,
  input  logic [15:0]           probe_time,
  input  logic                  probe_bound,
  input  logic                  probe_taken,
  output logic                  probe_done,
  output logic [6:0]            probe_need,
  output logic                  probe_known,

  // a member listed with the need it was admitted with
  input  logic                  commit_valid,
  input  logic [7:0]            commit_member,
  input  logic [5:0]            commit_group,
  input  logic [6:0]            commit_need,

  // a taken add that was not listed
  input  logic                  drop_valid,
  input  logic [6:0]            drop_need,

  // a member left the group
  input  logic                  clear_valid,
  input  logic [5:0]            clear_group,

  // a group about to be enabled, and whether the pool holds it
  input  logic [5:0]            enable_group,
  output logic                  enable_fits,

  output logic [12:0]           admit_need,
  output logic [8:0]            total_paged
);

  localparam logic [1:0] TYPE_VC4 = 2'd0;
  localparam logic [1:0] TYPE_VC3 = 2'd1;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  // Largest lead that admission accepts, in time base steps. The aligner
  // restarts a group that is not released within 0xF000 steps of arming,
  // and its slowest member's first word lands up to three MFI steps (VC-4,
  // VC-3, 2430 steps) or two (VC-12, 6480 steps) after arming plus the
  // lead. What is left over covers the first word and an MFI step measured
  // one step short over the lead's multiframes.
  localparam logic [23:0] LEAD_LIMIT_FRAME = 24'd58624;
  localparam logic [23:0] LEAD_LIMIT_VC12 = 24'd54272;

  // group references
  logic [NUM_GROUPS-1:0]       ref_valid;
  logic [NUM_GROUPS-1:0][7:0]  ref_member;
  logic [NUM_GROUPS-1:0][11:0] ref_mfi;
  logic [NUM_GROUPS-1:0][15:0] ref_time;

  // stage 1: input
  logic        s1_valid;
  logic        s1_counts;
  logic        s1_probe;
  logic        s1_bound;
  logic [7:0]  s1_member;
  logic [5:0]  s1_group;
  logic [11:0] s1_mfi;
  logic [1:0]  s1_type;
  logic [15:0] s1_time;

  // A probe waits while a marker of its group is on its way to the
  // reference write, so that it reads the reference that marker leaves.
  logic probe_wait;

  assign probe_ready = !mk_valid && !probe_wait;

  logic mk_enabled;

  always_comb begin
    mk_enabled = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (mk_group == 6'(g)) begin
        mk_enabled = group_enable[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_counts <= 1'b0;
      s1_probe <= 1'b0;
      s1_bound <= 1'b0;
      s1_member <= '0;
      s1_group <= '0;
      s1_mfi <= '0;
      s1_type <= '0;
      s1_time <= '0;
    end else if (mk_valid) begin
      s1_valid <= member_listed[mk_member];
      s1_counts <= mk_enabled && (mk_type == TYPE_VC12 || mk_mfi[1:0] == 2'd0);
      s1_probe <= 1'b0;
      s1_bound <= 1'b0;
      s1_member <= mk_member;
      s1_group <= mk_group;
      s1_mfi <= mk_mfi;
      s1_type <= mk_type;
      s1_time <= mk_time;
    end else begin
      s1_valid <= probe_valid && !probe_wait;
      s1_counts <= 1'b0;
      s1_probe <= 1'b1;
      s1_bound <= probe_bound;
      s1_member <= '0;
      s1_group <= probe_group;
      s1_mfi <= probe_mfi;
      s1_type <= probe_type;
      s1_time <= probe_time;
    end
  end

  // stage 2: distance to the reference
  logic               s2_valid;
  logic               s2_counts;
  logic               s2_probe;
  logic               s2_bound;
  logic               s2_replace;
  logic [7:0]         s2_member;
  logic [5:0]         s2_group;
  logic [11:0]        s2_mfi;
  logic [1:0]         s2_type;
  logic [15:0]        s2_time;
  logic signed [12:0] s2_mfi_diff;
  logic signed [16:0] s2_time_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    logic        group_ref_valid;
    logic [7:0]  group_ref_member;
    logic [11:0] group_ref_mfi;
    logic [15:0] group_ref_time;
    logic [11:0] mfi_step;
    group_ref_valid = '0;
    group_ref_member = '0;
    group_ref_mfi = '0;
    group_ref_time = '0;
    mfi_step = '0;
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_counts <= 1'b0;
      s2_probe <= 1'b0;
      s2_bound <= 1'b0;
      s2_replace <= 1'b0;
      s2_member <= '0;
      s2_group <= '0;
      s2_mfi <= '0;
      s2_type <= '0;
      s2_time <= '0;
      s2_mfi_diff <= '0;
      s2_time_diff <= '0;
    end else begin
      group_ref_valid = 1'b0;
      group_ref_member = '0;
      group_ref_mfi = '0;
      group_ref_time = '0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (s1_group == 6'(g)) begin
          group_ref_valid = ref_valid[g];
          group_ref_member = ref_member[g];
          group_ref_mfi = ref_mfi[g];
          group_ref_time = ref_time[g];
        end
      end
      mfi_step = s1_mfi - group_ref_mfi;
      s2_valid <= s1_valid;
      s2_counts <= s1_counts;
      s2_probe <= s1_probe;
      s2_bound <= s1_bound;
      s2_replace <= !group_ref_valid || (!s1_probe && group_ref_member == s1_member);
      s2_member <= s1_member;
      s2_group <= s1_group;
      s2_mfi <= s1_mfi;
      s2_type <= s1_type;
      s2_time <= s1_time;
      if (s1_type == TYPE_VC12) begin
        s2_mfi_diff <= 13'(signed'(mfi_step[9:0]));
      end else begin
        s2_mfi_diff <= 13'(signed'(mfi_step));
      end
      if (s1_bound) begin
        s2_time_diff <= '0;
      end else begin
        s2_time_diff <= 17'(signed'(group_ref_time - s1_time));
      end
    end
  end

  // MFI step in time base steps, 810 (VC-4, VC-3) and 3240 (VC-12) after
  // reset and measured from then on, so that a lead across multiframes
  // holds whatever the ratio of the core clock to the line rate.
  logic [12:0] step_vc4;
  logic [12:0] step_vc3;
  logic [12:0] step_vc12;

  // stage 3: multiframes to time base steps, in two partial products
  logic               s3_valid;
  logic               s3_counts;
  logic               s3_probe;
  logic               s3_bound;
  logic               s3_replace;
  logic [7:0]         s3_member;
  logic [5:0]         s3_group;
  logic [11:0]        s3_mfi;
  logic [1:0]         s3_type;
  logic [15:0]        s3_time;
  logic signed [20:0] s3_low;
  logic signed [20:0] s3_high;
  logic signed [24:0] s3_offset;

  assign probe_wait = (s1_valid && !s1_probe && s1_group == probe_group)
                      || (s2_valid && !s2_probe && s2_group == probe_group)
                      || (s3_valid && !s3_probe && s3_group == probe_group);

  // A marker reads the reference three cycles before the reference is
  // written, so up to three markers ahead of it may still move the
  // reference. Each of them that does carries its lead over the reference
  // before it, and the marker's own lead drops by the sum. Two are known
  // here and the third in stage 4.
  logic               s4_new_ref;
  logic [5:0]         s4_group;
  logic signed [24:0] s4_signed_lead;
  logic               s5_new_ref;
  logic [5:0]         s5_group;
  logic signed [24:0] s5_signed_lead;
  logic               moved_by_s4;
  logic               moved_by_s5;

  assign moved_by_s4 = s4_new_ref && s4_group == s2_group;
  assign moved_by_s5 = s5_new_ref && s5_group == s2_group;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [12:0]       step;
    logic signed [7:0] step_low;
    logic signed [6:0] step_high;
    step = '0;
    step_low = '0;
    step_high = '0;
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_counts <= 1'b0;
      s3_probe <= 1'b0;
      s3_bound <= 1'b0;
      s3_replace <= 1'b0;
      s3_member <= '0;
      s3_group <= '0;
      s3_mfi <= '0;
      s3_type <= '0;
      s3_time <= '0;
      s3_low <= '0;
      s3_high <= '0;
      s3_offset <= '0;
    end else begin
      if (s2_type == TYPE_VC12) begin
        step = step_vc12;
      end else if (s2_type == TYPE_VC3) begin
        step = step_vc3;
      end else begin
        step = step_vc4;
      end
      step_low = {1'b0, step[6:0]};
      step_high = {1'b0, step[12:7]};
      s3_valid <= s2_valid;
      s3_counts <= s2_counts;
      s3_probe <= s2_probe;
      s3_bound <= s2_bound;
      s3_replace <= s2_replace && !moved_by_s4 && !moved_by_s5;
      s3_member <= s2_member;
      s3_group <= s2_group;
      s3_mfi <= s2_mfi;
      s3_type <= s2_type;
      s3_time <= s2_time;
      s3_low <= 21'(s2_mfi_diff) * 21'(step_low);
      s3_high <= 21'(s2_mfi_diff) * 21'(step_high);
      s3_offset <= 25'(s2_time_diff) - (moved_by_s4 ? s4_signed_lead : '0) - (moved_by_s5 ? s5_signed_lead : '0);
    end
  end

  // Step measurement. One member of each type paces it, and the time
  // between two of its markers with consecutive MFIs gives the step. A
  // pacer without a marker for 2.5 ms is replaced by the next member seen.
  logic                  pace_valid;
  logic [7:0]            pace_member;
  logic [11:0]           pace_mfi;
  logic [1:0]            pace_type;
  logic [15:0]           pace_time;
  logic [2:0]            pacer_valid;
  logic [2:0][7:0]       pacer_member;
  logic [2:0][11:0]      pacer_mfi;
  logic [2:0][15:0]      pacer_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_valid <= 1'b0;
      pace_member <= '0;
      pace_mfi <= '0;
      pace_type <= '0;
      pace_time <= '0;
    end else begin
      pace_valid <= mk_valid && mk_type != 2'd3;
      pace_member <= mk_member;
      pace_mfi <= mk_mfi;
      pace_type <= mk_type;
      pace_time <= mk_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic [11:0] mfi_step;
    logic [15:0] interval;
    logic        next_mfi;
    mfi_step = '0;
    interval = '0;
    next_mfi = 1'b0;
    if (!rst_n) begin
      pacer_valid <= '0;
      pacer_member <= '0;
      pacer_mfi <= '0;
      pacer_time <= '0;
      step_vc4 <= 13'd810;
      step_vc3 <= 13'd810;
      step_vc12 <= 13'd3240;
    end else begin
      for (int t = 0; t < 3; t++) begin
        if (pace_valid && pace_type == 2'(t)) begin
          mfi_step = pace_mfi - pacer_mfi[t];
          interval = pace_time - pacer_time[t];
          next_mfi = t == 2 ? mfi_step[9:0] == 10'd1 : mfi_step == 12'd1;
          if (pacer_valid[t] && pacer_member[t] == pace_member) begin
            pacer_mfi[t] <= pace_mfi;
            pacer_time[t] <= pace_time;
            if (next_mfi && interval != '0 && interval < 16'd8192) begin
              if (t == 2) begin
                step_vc12 <= interval[12:0];
              end else if (t == 1) begin
                step_vc3 <= interval[12:0];
              end else begin
                step_vc4 <= interval[12:0];
              end
            end
          end else if (!pacer_valid[t] || interval > 16'd16384) begin
            pacer_valid[t] <= 1'b1;
            pacer_member[t] <= pace_member;
            pacer_mfi[t] <= pace_mfi;
            pacer_time[t] <= pace_time;
          end
        end
      end
    end
  end

  // stage 4: lead, and whether this member is now the slowest
  logic               s4_valid;
  logic               s4_counts;
  logic               s4_probe;
  logic               s4_bound;
  logic               s4_behind;
  logic [1:0]         s4_type;
  logic [23:0]        s4_lead;
  logic               s4_known;
  logic [7:0]         s4_member;
  logic [11:0]        s4_mfi;
  logic [15:0]        s4_time;

  logic moved_by_s4_late;

  assign moved_by_s4_late = s4_new_ref && s4_group == s3_group;

  always_ff @(posedge clk or negedge rst_n) begin
    logic signed [24:0] lead;
    logic               replace;
    lead = '0;
    replace = 1'b0;
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_counts <= 1'b0;
      s4_probe <= 1'b0;
      s4_bound <= 1'b0;
      s4_behind <= 1'b0;
      s4_type <= '0;
      s4_lead <= '0;
      s4_signed_lead <= '0;
      s4_new_ref <= 1'b0;
      s4_known <= 1'b0;
      s4_member <= '0;
      s4_group <= '0;
      s4_mfi <= '0;
      s4_time <= '0;
    end else begin
      lead = 25'(s3_low) + (25'(s3_high) <<< 7) + s3_offset - (moved_by_s4_late ? s4_signed_lead : '0);
      replace = s3_replace && !moved_by_s4_late;
      s4_valid <= s3_valid;
      s4_counts <= s3_counts;
      s4_probe <= s3_probe;
      s4_bound <= s3_bound;
      s4_behind <= !replace && lead < 0;
      s4_type <= s3_type;
      s4_signed_lead <= lead;
      if (replace || lead < 0) begin
        s4_lead <= '0;
      end else begin
        s4_lead <= lead[23:0];
      end
      s4_new_ref <= s3_valid && !s3_probe && (replace || lead < 0);
      s4_known <= !replace;
      s4_member <= s3_member;
      s4_group <= s3_group;
      s4_mfi <= s3_mfi;
      s4_time <= s3_time;
    end
  end

  // group references
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= '0;
      ref_member <= '0;
      ref_mfi <= '0;
      ref_time <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (s4_new_ref && s4_group == 6'(g)) begin
          ref_valid[g] <= 1'b1;
          ref_member[g] <= s4_member;
          ref_mfi[g] <= s4_mfi;
          ref_time[g] <= s4_time;
        end
        if (clear_valid && clear_group == 6'(g)) begin
          ref_valid[g] <= 1'b0;
        end
      end
    end
  end

  // Largest lead of each group and largest lead of a member in its ring,
  // over the same windows as the needs below, for an add that lags
  logic [NUM_GROUPS-1:0][15:0] group_lead;
  logic [NUM_GROUPS-1:0][15:0] group_lead_sum;
  logic [NUM_GROUPS-1:0][9:0]  group_ring_lead;
  logic [NUM_GROUPS-1:0][9:0]  group_ring_lead_sum;
  logic [NUM_GROUPS-1:0][12:0] group_need;
  logic                        stat_done;

  // The probe's group is the command's and holds still while it runs, so
  // its figures are taken two cycles ahead.
  logic [15:0] probe_lead_last;
  logic [15:0] probe_lead_window;
  logic [9:0]  probe_ring_last;
  logic [9:0]  probe_ring_window;
  logic [15:0] probe_lead;
  logic [9:0]  probe_ring;
  logic [11:0] probe_half_need;
  logic [6:0]  probe_members;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_lead_last <= '0;
      probe_lead_window <= '0;
      probe_ring_last <= '0;
      probe_ring_window <= '0;
      probe_lead <= '0;
      probe_ring <= '0;
      probe_half_need <= '0;
      probe_members <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (probe_group == 6'(g)) begin
          probe_lead_last <= group_lead[g];
          probe_lead_window <= group_lead_sum[g];
          probe_ring_last <= group_ring_lead[g];
          probe_ring_window <= group_ring_lead_sum[g];
          probe_half_need <= group_need[g][12:1];
          probe_members <= group_count[g];
        end
      end
      probe_lead <= probe_lead_last > probe_lead_window ? probe_lead_last : probe_lead_window;
      probe_ring <= probe_ring_last > probe_ring_window ? probe_ring_last : probe_ring_window;
    end
  end

  // stage 5: an add behind the reference. It becomes the group's slowest
  // member, so every lead grows by its lag. The pages are then taken for
  // the largest ring lead plus the lag, and the largest lead plus the lag
  // must stay within the limit. A bound that lies behind gives no lag, so
  // the add waits for its marker instead.
  logic        s5_valid;
  logic        s5_counts;
  logic        s5_probe;
  logic        s5_lagging;
  logic        s5_far;
  logic        s5_known;
  logic [7:0]  s5_member;
  logic [1:0]  s5_type;
  logic [23:0] s5_lead;
  logic        stat_held;
  logic        stat_pending;
  logic [5:0]  stat_group;
  logic [15:0] stat_lead;
  logic [9:0]  stat_ring;

  always_ff @(posedge clk or negedge rst_n) begin
    logic signed [25:0] ring_lead;
    logic signed [25:0] group_lead_after;
    logic [23:0]        limit;
    logic [23:0]        ring_limit;
    logic               lagging;
    logic               far;
    ring_lead = '0;
    group_lead_after = '0;
    limit = '0;
    ring_limit = '0;
    lagging = 1'b0;
    far = 1'b0;
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_counts <= 1'b0;
      s5_probe <= 1'b0;
      s5_lagging <= 1'b0;
      s5_far <= 1'b0;
      s5_known <= 1'b0;
      s5_member <= '0;
      s5_group <= '0;
      s5_new_ref <= 1'b0;
      s5_signed_lead <= '0;
      s5_type <= '0;
      s5_lead <= '0;
      stat_held <= 1'b0;
      stat_pending <= 1'b0;
      stat_group <= '0;
      stat_lead <= '0;
      stat_ring <= '0;
    end else begin
      ring_lead = 26'(probe_ring) - 26'(s4_signed_lead);
      group_lead_after = 26'(probe_lead) - 26'(s4_signed_lead);
      limit = s4_type == TYPE_VC12 ? LEAD_LIMIT_VC12 : LEAD_LIMIT_FRAME;
      ring_limit = s4_type == TYPE_VC12 ? 24'd762 : s4_type == TYPE_VC3 ? 24'd34 : 24'd11;
      lagging = s4_probe && s4_known && s4_behind && !s4_bound;
      if (lagging) begin
        far = group_lead_after > 26'(limit);
      end else begin
        far = s4_probe && ((s4_bound && s4_behind) || s4_lead > limit);
      end
      s5_valid <= s4_valid;
      s5_counts <= s4_counts;
      s5_probe <= s4_probe;
      s5_lagging <= lagging;
      s5_far <= far;
      s5_known <= s4_known;
      s5_member <= s4_member;
      s5_group <= s4_group;
      s5_new_ref <= s4_new_ref;
      s5_signed_lead <= s4_signed_lead;
      s5_type <= s4_type;
      if (!lagging) begin
        s5_lead <= s4_lead;
      end else if (ring_lead[25:24] != 2'b00) begin
        s5_lead <= 24'hFFFFFF;
      end else begin
        s5_lead <= ring_lead[23:0];
      end

      // The add's leads count in its group's figures once the add is taken,
      // before it is listed, and until its own markers count.
      if (s4_valid && s4_probe) begin
        stat_held <= s4_known && !far;
        stat_group <= s4_group;
        if (lagging) begin
          stat_lead <= group_lead_after[25:16] != '0 ? 16'hFFFF : group_lead_after[15:0];
          stat_ring <= ring_lead[25:10] != '0 ? 10'h3FF : ring_lead[9:0];
        end else begin
          stat_lead <= s4_lead[23:16] != '0 ? 16'hFFFF : s4_lead[15:0];
          stat_ring <= s4_lead > ring_limit ? 10'd0 : s4_lead[9:0];
        end
      end else if (probe_taken && stat_held) begin
        stat_held <= 1'b0;
        stat_pending <= 1'b1;
      end else if (stat_done) begin
        stat_pending <= 1'b0;
      end
    end
  end

  // stage 6: pages by reciprocal, page time 177.2, 548.6 and 12198 steps
  logic        s6_valid;
  logic        s6_counts;
  logic        s6_probe;
  logic        s6_lagging;
  logic        s6_far;
  logic        s6_paged;
  logic        s6_known;
  logic [15:0] s6_lead;
  logic [7:0]  s6_member;
  logic [5:0]  s6_group;
  logic [1:0]  s6_type;
  logic [24:0] s6_product;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [15:0] scaled;
    logic [8:0]  reciprocal;
    logic [11:0] threshold;
    scaled = '0;
    reciprocal = '0;
    threshold = '0;
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_counts <= 1'b0;
      s6_probe <= 1'b0;
      s6_lagging <= 1'b0;
      s6_far <= 1'b0;
      s6_paged <= 1'b0;
      s6_known <= 1'b0;
      s6_lead <= '0;
      s6_member <= '0;
      s6_group <= '0;
      s6_type <= '0;
      s6_product <= '0;
    end else begin
      if (s5_type == TYPE_VC4) begin
        scaled = s5_lead[23:15] != '0 ? 16'h7FFF : {1'b0, s5_lead[14:0]};
        reciprocal = 9'd370;
        threshold = 12'd11;
      end else if (s5_type == TYPE_VC3) begin
        scaled = s5_lead[23:16] != '0 ? 16'hFFFF : s5_lead[15:0];
        reciprocal = 9'd239;
        threshold = 12'd34;
      end else begin
        scaled = s5_lead[23:21] != '0 ? 16'h7FFF : {1'b0, s5_lead[20:6]};
        reciprocal = 9'd86;
        threshold = 12'd762;
      end
      s6_valid <= s5_valid;
      s6_counts <= s5_counts;
      s6_probe <= s5_probe;
      s6_lagging <= s5_lagging;
      s6_far <= s5_far;
      s6_type <= s5_type;
      s6_known <= s5_known;
      s6_member <= s5_member;
      s6_group <= s5_group;
      s6_paged <= s5_lead > 24'(threshold);
      s6_lead <= s5_lead[23:16] != '0 ? 16'hFFFF : s5_lead[15:0];
      s6_product <= scaled * reciprocal;
    end
  end

  // stage 7: ceiling and the wrap reserve. The kinds of entry are decoded a
  // stage early, because they enable the loads of the figures below.
  logic        s7_marker;
  logic        s7_report;
  logic        s7_tally;
  logic        s7_lagging;
  logic        s7_far;
  logic        s7_known;
  logic [15:0] s7_lead;
  logic [7:0]  s7_member;
  logic [5:0]  s7_group;
  logic [6:0]  s7_need;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [9:0] pages;
    pages = '0;
    if (!rst_n) begin
      s7_marker <= 1'b0;
      s7_report <= 1'b0;
      s7_tally <= 1'b0;
      s7_lagging <= 1'b0;
      s7_far <= 1'b0;
      s7_known <= 1'b0;
      s7_lead <= '0;
      s7_member <= '0;
      s7_group <= '0;
      s7_need <= '0;
    end else begin
      if (s6_type == TYPE_VC4) begin
        pages = 10'((s6_product + 25'h00FFFF) >> 16);
      end else if (s6_type == TYPE_VC3) begin
        pages = 10'((s6_product + 25'h01FFFF) >> 17);
      end else begin
        pages = 10'((s6_product + 25'h003FFF) >> 14);
      end
      s7_marker <= s6_valid && !s6_probe;
      s7_report <= s6_valid && s6_probe;
      s7_tally <= s6_valid && !s6_probe && s6_counts && s6_paged;
      s7_lagging <= s6_lagging;
      s7_far <= s6_far;
      s7_known <= s6_known;
      s7_lead <= s6_lead;
      s7_member <= s6_member;
      s7_group <= s6_group;
      if (!s6_paged) begin
        s7_need <= '0;
      end else if (pages >= 10'd126) begin
        s7_need <= 7'd127;
      end else begin
        s7_need <= 7'(pages + 10'd1);
      end
    end
  end

  // A lagging add is charged with what its group's needs grow by. If the
  // largest ring lead plus the lag stays in the ring, only a paged member
  // can take one more page, and there are at most half the group's pages
  // of them. Otherwise every member is charged the pages of that lead.
  always_ff @(posedge clk or negedge rst_n) begin
    logic [13:0] members_need;
    logic [6:0]  paged_bound;
    logic [6:0]  growth;
    members_need = '0;
    paged_bound = '0;
    growth = '0;
    if (!rst_n) begin
      probe_done <= 1'b0;
      probe_need <= '0;
      probe_known <= 1'b0;
    end else begin
      members_need = probe_members * s7_need;
      paged_bound = probe_half_need < 12'(probe_members) ? probe_half_need[6:0] : probe_members;
      if (s7_need == '0) begin
        growth = paged_bound;
      end else if (members_need > 14'd127) begin
        growth = 7'd127;
      end else begin
        growth = members_need[6:0];
      end
      probe_done <= s7_report;
      if (s7_report) begin
        if (s7_far) begin
          probe_need <= 7'd127;
        end else if (s7_lagging) begin
          probe_need <= growth;
        end else begin
          probe_need <= s7_need;
        end
        probe_known <= s7_known;
      end
    end
  end

  // Reserve over a window of 3240 steps (500 us). A VC-12 member counts at
  // every marker, a VC-4 or VC-3 member at frames whose MFI is a multiple of
  // four, so each paged member of an enabled group counts once per window.
  logic        time_step;
  logic [11:0] window_steps;
  logic [15:0] last_time;
  logic [8:0]  paged_sum;

  assign time_step = time_bin != last_time;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [8:0] paged_next;
    paged_next = '0;
    if (!rst_n) begin
      window_steps <= '0;
      last_time <= '0;
      paged_sum <= '0;
      total_paged <= '0;
    end else begin
      paged_next = paged_sum;
      if (s7_tally) begin
        paged_next = paged_sum + 9'd1;
        if (paged_next < paged_sum) begin
          paged_next = 9'h1FF;
        end
      end
      last_time <= time_bin;
      if (time_step) begin
        window_steps <= window_steps + 12'd1;
      end
      if (time_step && window_steps == 12'd3239) begin
        window_steps <= '0;
        total_paged <= paged_next;
        paged_sum <= '0;
      end else begin
        paged_sum <= paged_next;
      end
    end
  end

  // Need of every group, enabled or not, over windows of 4096 steps
  // (632 us), longer than a VC-12 multiframe. A member counts at its first
  // marker in a window, or when it is listed. Its listing adds the admitted
  // need to the last window's total as well, so that the next add sees it
  // at once. A removed member still counts until the window after next,
  // which errs on the side of refusal.
  logic [NUM_GROUPS-1:0][12:0] group_sum;
  logic [255:0]                counted;
  logic [11:0]                 group_steps;
  logic                        window_due;
  logic                        commit_pending;
  logic [7:0]                  pending_member;
  logic [5:0]                  pending_group;
  logic [6:0]                  pending_need;
  logic                        seen;
  logic                        count_marker;
  logic                        window_clear;
  logic                        update_valid;
  logic                        update_marker;
  logic                        update_ring_sum;
  logic [5:0]                  update_group;
  logic [15:0]                 update_lead;
  logic [9:0]                  update_ring;
  logic                        commit_apply;
  logic [12:0]                 marker_base;
  logic [12:0]                 base_next;
  logic [12:0]                 marker_sum;
  logic [12:0]                 commit_sum;
  logic [12:0]                 commit_total;

  // The counted bit is looked up a stage early. A window end or a listing
  // in that cycle is forwarded.
  assign count_marker = s7_marker && !seen;
  assign window_clear = window_due && !count_marker && !update_valid;
  assign commit_apply = commit_pending && !commit_valid && !window_due && !count_marker;

  function automatic logic [12:0] add_need(input logic [12:0] sum, input logic [6:0] need);
    logic [13:0] next;
    next = {1'b0, sum} + 14'(need);
    add_need = next[13] ? 13'h1FFF : next[12:0];
  endfunction

  always_comb begin
    commit_sum = '0;
    commit_total = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (pending_group == 6'(g)) begin
        commit_sum = group_sum[g];
        commit_total = group_need[g];
      end
    end
    marker_sum = add_need(marker_base, s7_need);
    commit_sum = add_need(commit_sum, pending_need);
    commit_total = add_need(commit_total, pending_need);
  end

  // The marker's group total is read a stage early, from stage 6's group,
  // so that the 48-way read stays off the adder's path. The total written
  // in the same cycle is forwarded, with the turns of the block below.
  always_comb begin
    base_next = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (s6_group == 6'(g)) begin
        base_next = group_sum[g];
      end
    end
    if (s6_group >= 6'(NUM_GROUPS)) begin
      base_next = '0;
    end else if (count_marker && s7_group == s6_group) begin
      base_next = marker_sum;
    end else if (window_clear) begin
      base_next = '0;
    end else if (commit_apply && pending_group == s6_group) begin
      base_next = commit_sum;
    end
  end

  // A marker's count, the window end and a listing take turns, in this order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
      group_need <= '0;
      marker_base <= '0;
      counted <= '0;
      seen <= 1'b0;
      group_steps <= '0;
      window_due <= 1'b0;
      commit_pending <= 1'b0;
      pending_member <= '0;
      pending_group <= '0;
      pending_need <= '0;
    end else begin
      if (time_step) begin
        group_steps <= group_steps + 12'd1;
      end
      if (commit_valid) begin
        commit_pending <= 1'b1;
        pending_member <= commit_member;
        pending_group <= commit_group;
        pending_need <= commit_need;
      end

      marker_base <= base_next;
      seen <= !window_clear && (counted[s6_member] || (commit_apply && pending_member == s6_member));

      if (count_marker) begin
        counted[s7_member] <= 1'b1;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (s7_group == 6'(g)) begin
            group_sum[g] <= marker_sum;
          end
        end
      end else if (window_clear) begin
        window_due <= 1'b0;
        group_need <= group_sum;
        group_sum <= '0;
        counted <= '0;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
        counted[pending_member] <= 1'b1;
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (pending_group == 6'(g)) begin
            group_sum[g] <= commit_sum;
            group_need[g] <= commit_total;
          end
        end
      end

      if (time_step && group_steps == 12'hFFF) begin
        window_due <= 1'b1;
      end
    end
  end

  // Needs of the adds that are taken and not yet listed. A listing leaves
  // here a cycle after its need enters its group's figures, and a taken add
  // that is never listed is dropped.
  logic [9:0] held_need;
  logic       listed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_need <= '0;
      listed <= 1'b0;
    end else begin
      listed <= commit_apply;
      held_need <= held_need + (probe_taken ? 10'(probe_need) : 10'd0)
                   - (listed ? 10'(pending_need) : 10'd0) - (drop_valid ? 10'(drop_need) : 10'd0);
    end
  end

  // Largest leads, in the same turns, and an add's lead when none of them
  // takes the cycle. Each update is registered first and applied in the
  // next cycle, where the group's figures are read once and compared once,
  // and only the group in turn is written. A window end waits for an update
  // in flight, which belongs to the window that ends.
  assign stat_done = stat_pending && !count_marker && !window_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_marker <= 1'b0;
      update_ring_sum <= 1'b0;
      update_group <= '0;
      update_lead <= '0;
      update_ring <= '0;
    end else begin
      update_valid <= count_marker || stat_done;
      update_marker <= count_marker;
      update_ring_sum <= !count_marker || s7_need == '0;
      update_group <= count_marker ? s7_group : stat_group;
      update_lead <= count_marker ? s7_lead : stat_lead;
      update_ring <= count_marker ? s7_lead[9:0] : stat_ring;
    end
  end

  logic [15:0] held_lead;
  logic [15:0] held_lead_sum;
  logic [9:0]  held_ring;
  logic [9:0]  held_ring_sum;
  logic        raise_lead;
  logic        raise_lead_sum;
  logic        raise_ring;
  logic        raise_ring_sum;

  always_comb begin
    held_lead = '0;
    held_lead_sum = '0;
    held_ring = '0;
    held_ring_sum = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (update_group == 6'(g)) begin
        held_lead = group_lead[g];
        held_lead_sum = group_lead_sum[g];
        held_ring = group_ring_lead[g];
        held_ring_sum = group_ring_lead_sum[g];
      end
    end
  end

  assign raise_lead = update_lead > held_lead;
  assign raise_lead_sum = update_lead > held_lead_sum;
  assign raise_ring = update_ring > held_ring;
  assign raise_ring_sum = update_ring_sum && update_ring > held_ring_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_lead <= '0;
      group_lead_sum <= '0;
      group_ring_lead <= '0;
      group_ring_lead_sum <= '0;
    end else if (window_clear) begin
      group_lead <= group_lead_sum;
      group_lead_sum <= '0;
      group_ring_lead <= group_ring_lead_sum;
      group_ring_lead_sum <= '0;
    end else if (update_valid) begin
      // The group in turn is written with the larger figure, so that the
      // compare stays out of the load enable.
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (update_group == 6'(g)) begin
          if (!update_marker) begin
            group_lead[g] <= raise_lead ? update_lead : held_lead;
            group_ring_lead[g] <= raise_ring ? update_ring : held_ring;
          end
          group_lead_sum[g] <= raise_lead_sum ? update_lead : held_lead_sum;
          group_ring_lead_sum[g] <= raise_ring_sum ? update_ring : held_ring_sum;
        end
      end
    end
  end

  // The enabled groups' total is summed one group per cycle, on top of the
  // needs held for adds.
  logic [5:0]  scan_group;
  logic [12:0] scan_sum;
  logic [12:0] scan_need;
  logic [12:0] enabled_need;
  logic [12:0] probe_group_need;
  logic        probe_group_enabled;
  logic [12:0] enable_group_need;

  always_comb begin
    scan_need = '0;
    probe_group_need = '0;
    probe_group_enabled = 1'b0;
    enable_group_need = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (scan_group == 6'(g) && group_enable[g]) begin
        scan_need = group_need[g];
      end
      if (probe_group == 6'(g)) begin
        probe_group_need = group_need[g];
        probe_group_enabled = group_enable[g];
      end
      if (enable_group == 6'(g)) begin
        enable_group_need = group_need[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic [13:0] next;
    logic [13:0] enabling;
    next = '0;
    enabling = '0;
    if (!rst_n) begin
      scan_group <= '0;
      scan_sum <= '0;
      enabled_need <= '0;
      admit_need <= '0;
      enable_fits <= 1'b0;
    end else begin
      next = {1'b0, scan_sum} + {1'b0, scan_need};
      if (next[13]) begin
        next = 14'h1FFF;
      end
      if (scan_group == 6'(NUM_GROUPS - 1)) begin
        scan_group <= '0;
        scan_sum <= 13'(held_need);
        enabled_need <= next[12:0];
      end else begin
        scan_group <= scan_group + 6'd1;
        scan_sum <= next[12:0];
      end

      // a disabled group of the add counts as well
      next = {1'b0, enabled_need};
      if (!probe_group_enabled) begin
        next = next + {1'b0, probe_group_need};
      end
      admit_need <= next[13] ? 13'h1FFF : next[12:0];

      // and a group that is being enabled must fit beside the others
      enabling = {1'b0, enabled_need} + {1'b0, enable_group_need};
      enable_fits <= enabling <= 14'd112;
    end
  end

endmodule
