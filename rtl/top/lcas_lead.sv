// Lead measurement for admission. Every marker of a listed member is compared
// with the group's reference, the last marker of its slowest member, which
// gives the member's lead in time base steps. A member whose lead exceeds
// four words needs ceil(lead / page time) + 1 pages. The needs are totalled
// over a 500 us window in which every member of an enabled group counts once.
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

  // need of a member not yet listed, measured against a group
  input  logic                  probe_valid,
  output logic                  probe_ready,
  input  logic [5:0]            probe_group,
  input  logic [11:0]           probe_mfi,
  input  logic [1:0]            probe_type,
  input  logic [15:0]           probe_time,
  output logic                  probe_done,
  output logic [6:0]            probe_need,

  // a member left the group
  input  logic                  clear_valid,
  input  logic [5:0]            clear_group,

  output logic [12:0]           total_need,
  output logic [8:0]            total_paged
);

  localparam logic [1:0] TYPE_VC4 = 2'd0;
  localparam logic [1:0] TYPE_VC3 = 2'd1;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  // group references
  logic [NUM_GROUPS-1:0]       ref_valid;
  logic [NUM_GROUPS-1:0][7:0]  ref_member;
  logic [NUM_GROUPS-1:0][11:0] ref_mfi;
  logic [NUM_GROUPS-1:0][15:0] ref_time;

  // stage 1: input
  logic        s1_valid;
  logic        s1_counts;
  logic        s1_probe;
  logic [7:0]  s1_member;
  logic [5:0]  s1_group;
  logic [11:0] s1_mfi;
  logic [1:0]  s1_type;
  logic [15:0] s1_time;

  assign probe_ready = !mk_valid;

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
      s1_member <= '0;
      s1_group <= '0;
      s1_mfi <= '0;
      s1_type <= '0;
      s1_time <= '0;
    end else if (mk_valid) begin
      s1_valid <= member_listed[mk_member];
      s1_counts <= mk_enabled && (mk_type == TYPE_VC12 || mk_mfi[1:0] == 2'd0);
      s1_probe <= 1'b0;
      s1_member <= mk_member;
      s1_group <= mk_group;
      s1_mfi <= mk_mfi;
      s1_type <= mk_type;
      s1_time <= mk_time;
    end else begin
      s1_valid <= probe_valid;
      s1_counts <= 1'b0;
      s1_probe <= 1'b1;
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
      s2_time_diff <= 17'(signed'(group_ref_time - s1_time));
    end
  end

  // stage 3: multiframes to time base steps (810 steps a frame)
  logic               s3_valid;
  logic               s3_counts;
  logic               s3_probe;
  logic               s3_replace;
  logic [7:0]         s3_member;
  logic [5:0]         s3_group;
  logic [11:0]        s3_mfi;
  logic [1:0]         s3_type;
  logic [15:0]        s3_time;
  logic signed [22:0] s3_frames;
  logic signed [16:0] s3_time_diff;

  always_ff @(posedge clk or negedge rst_n) begin
    logic signed [22:0] diff;
    diff = '0;
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_counts <= 1'b0;
      s3_probe <= 1'b0;
      s3_replace <= 1'b0;
      s3_member <= '0;
      s3_group <= '0;
      s3_mfi <= '0;
      s3_type <= '0;
      s3_time <= '0;
      s3_frames <= '0;
      s3_time_diff <= '0;
    end else begin
      diff = 23'(s2_mfi_diff);
      s3_valid <= s2_valid;
      s3_counts <= s2_counts;
      s3_probe <= s2_probe;
      s3_replace <= s2_replace;
      s3_member <= s2_member;
      s3_group <= s2_group;
      s3_mfi <= s2_mfi;
      s3_type <= s2_type;
      s3_time <= s2_time;
      s3_frames <= (diff <<< 9) + (diff <<< 8) + (diff <<< 5) + (diff <<< 3) + (diff <<< 1);
      s3_time_diff <= s2_time_diff;
    end
  end

  // stage 4: lead, and whether this member is now the slowest
  logic               s4_valid;
  logic               s4_counts;
  logic               s4_probe;
  logic [1:0]         s4_type;
  logic [23:0]        s4_lead;
  logic               s4_new_ref;
  logic [7:0]         s4_member;
  logic [5:0]         s4_group;
  logic [11:0]        s4_mfi;
  logic [15:0]        s4_time;

  always_ff @(posedge clk or negedge rst_n) begin
    logic signed [24:0] lead;
    lead = '0;
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_counts <= 1'b0;
      s4_probe <= 1'b0;
      s4_type <= '0;
      s4_lead <= '0;
      s4_new_ref <= 1'b0;
      s4_member <= '0;
      s4_group <= '0;
      s4_mfi <= '0;
      s4_time <= '0;
    end else begin
      // a VC-12 multiframe is four frames
      if (s3_type == TYPE_VC12) begin
        lead = (25'(s3_frames) <<< 2) + 25'(s3_time_diff);
      end else begin
        lead = 25'(s3_frames) + 25'(s3_time_diff);
      end
      s4_valid <= s3_valid;
      s4_counts <= s3_counts;
      s4_probe <= s3_probe;
      s4_type <= s3_type;
      if (s3_replace || lead < 0) begin
        s4_lead <= '0;
      end else begin
        s4_lead <= lead[23:0];
      end
      s4_new_ref <= s3_valid && !s3_probe && (s3_replace || lead < 0);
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

  // stage 5: pages by reciprocal, page time 177.2, 548.6 and 12198 steps
  logic        s5_valid;
  logic        s5_counts;
  logic        s5_probe;
  logic        s5_paged;
  logic [1:0]  s5_type;
  logic [24:0] s5_product;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [15:0] scaled;
    logic [8:0]  reciprocal;
    logic [11:0] threshold;
    scaled = '0;
    reciprocal = '0;
    threshold = '0;
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_counts <= 1'b0;
      s5_probe <= 1'b0;
      s5_paged <= 1'b0;
      s5_type <= '0;
      s5_product <= '0;
    end else begin
      if (s4_type == TYPE_VC4) begin
        scaled = s4_lead[23:15] != '0 ? 16'h7FFF : {1'b0, s4_lead[14:0]};
        reciprocal = 9'd370;
        threshold = 12'd11;
      end else if (s4_type == TYPE_VC3) begin
        scaled = s4_lead[23:16] != '0 ? 16'hFFFF : s4_lead[15:0];
        reciprocal = 9'd239;
        threshold = 12'd34;
      end else begin
        scaled = s4_lead[23:21] != '0 ? 16'h7FFF : {1'b0, s4_lead[20:6]};
        reciprocal = 9'd86;
        threshold = 12'd762;
      end
      s5_valid <= s4_valid;
      s5_counts <= s4_counts;
      s5_probe <= s4_probe;
      s5_type <= s4_type;
      s5_paged <= s4_lead > 24'(threshold);
      s5_product <= scaled * reciprocal;
    end
  end

  // stage 6: ceiling and the wrap reserve
  logic        s6_valid;
  logic        s6_counts;
  logic        s6_probe;
  logic [6:0]  s6_need;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [9:0] pages;
    pages = '0;
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_counts <= 1'b0;
      s6_probe <= 1'b0;
      s6_need <= '0;
    end else begin
      if (s5_type == TYPE_VC4) begin
        pages = 10'((s5_product + 25'h00FFFF) >> 16);
      end else if (s5_type == TYPE_VC3) begin
        pages = 10'((s5_product + 25'h01FFFF) >> 17);
      end else begin
        pages = 10'((s5_product + 25'h003FFF) >> 14);
      end
      s6_valid <= s5_valid;
      s6_counts <= s5_counts;
      s6_probe <= s5_probe;
      if (!s5_paged) begin
        s6_need <= '0;
      end else if (pages >= 10'd126) begin
        s6_need <= 7'd127;
      end else begin
        s6_need <= 7'(pages + 10'd1);
      end
    end
  end

  // Totals over a window of 3240 steps (500 us). A VC-12 member counts at
  // every marker, a VC-4 or VC-3 member at frames whose MFI is a multiple of
  // four, so each member of an enabled group counts once per window.
  logic [11:0] window_steps;
  logic [15:0] last_time;
  logic [13:0] need_sum;
  logic [8:0]  paged_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_done <= 1'b0;
      probe_need <= '0;
    end else begin
      probe_done <= s6_valid && s6_probe;
      if (s6_valid && s6_probe) begin
        probe_need <= s6_need;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic [13:0] need_next;
    logic [8:0]  paged_next;
    need_next = '0;
    paged_next = '0;
    if (!rst_n) begin
      window_steps <= '0;
      last_time <= '0;
      need_sum <= '0;
      paged_sum <= '0;
      total_need <= '0;
      total_paged <= '0;
    end else begin
      need_next = need_sum;
      paged_next = paged_sum;
      if (s6_valid && !s6_probe && s6_counts) begin
        need_next = need_sum + 14'(s6_need);
        paged_next = paged_sum + 9'(s6_need != '0);
        if (need_next[13]) begin
          need_next = 14'h1FFF;
        end
        if (paged_next < paged_sum) begin
          paged_next = 9'h1FF;
        end
      end
      last_time <= time_bin;
      if (time_bin != last_time) begin
        window_steps <= window_steps + 12'd1;
      end
      if (time_bin != last_time && window_steps == 12'd3239) begin
        window_steps <= '0;
        total_need <= need_next[12:0];
        total_paged <= paged_next;
        need_sum <= '0;
        paged_sum <= '0;
      end else begin
        need_sum <= need_next;
        paged_sum <= paged_next;
      end
    end
  end

endmodule
