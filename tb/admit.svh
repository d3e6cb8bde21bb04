// Run admit

// Admission of adds. Every lane carries three VC-3 members, and lane 3 runs
// 40 bus bytes (13 time base steps) behind the others.
task automatic test_admit();
  localparam int K = 10;
  localparam int P = 2;
  localparam int G = 3;
  localparam int H = 4;
  logic [31:0] data;
  real start;
  real removal;
  int enabled_groups [2] = '{G, K};
  int disabled_members [4] = '{21, 85, 149, 234};
  real disabled_at;
  for (int i = 0; i < 4; i++) begin
    lane_vc4[i] = 1'b0;
    lane_tu12[i] = 3'b000;
    mfi_offset[i] = '{default: 300};
  end
  lane_start = '{40, 40, 40, 0};
  mfi_offset[0][0] = 100;
  mfi_offset[1][0] = 172;
  mfi_offset[2][0] = 100;
  mfi_offset[3][0] = 108;
  mfi_offset[3][21] = 268;
  mfi_offset[0][42] = 339;
  mfi_offset[1][42] = 413;
  mfi_offset[2][42] = 339;
  bring_up();
  lock_members('{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3}, '{0, 0, 0, 0, 21, 21, 21, 21, 42, 42, 42, 42}, 50);

  // Lagging add to a running group. Member 213 runs 32 frames (4.0 ms)
  // behind the three members of group K, so with it each of them needs
  // ceil(4000 / 84.66) + 1 = 49 pages, 147 in all.
  command(OP_ADD, 0, 21, K, 0, 1'b0, 0);
  command(OP_ADD, 1, 21, K, 1, 1'b0, 0);
  command(OP_ADD, 2, 21, K, 2, 1'b0, 0);
  enable_group(K);
  wait_running(K, 3.0e6);
  flow_watch(K, 1'b1);
  command(OP_ADD, 3, 21, K, 3, 1'b1, -1);
  if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != 2)
    fail($sformatf("lagging add: member 213, 4.0 ms behind running group %0d, not refused for the pool (CMD_STATUS 0x%08x), though its three members would need 147 pages",
                   K, cmd_status));

  // Member 234 lags by 13 steps only, so every member stays in its ring.
  command(OP_ADD, 3, 42, K, 4, 1'b1, 0);
  if (cmd_status[2] === 1'b1)
    fail($sformatf("lagging add: member 234, 13 steps behind group %0d, refused (CMD_STATUS 0x%08x), though no member needs a page",
                   K, cmd_status));
  wait_done(2.0e6);
  run_for(50000.0);
  expect_group(K, 4, 0, 0);

  // Two adds for one boundary. Members 42 and 170 lead group K by 39
  // frames (4.9 ms) and need 59 pages each, so the second must see the
  // first, which is still pending, and be refused.
  command(OP_ADD, 0, 42, K, 5, 1'b1, 0);
  command(OP_ADD, 2, 42, K, 6, 1'b1, -1);
  if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != 2)
    fail($sformatf("adds for one boundary: member 170 not refused for the pool (CMD_STATUS 0x%08x), though it and pending member 42 need 59 + 59 pages",
                   cmd_status));
  start = $realtime;
  do begin
    run_for(20000.0);
    reg_read(ADDR_GROUP_STATUS + 12'(K), data);
  end while (data[15:8] != 8'd5 && $realtime - start < 8.0e6);
  run_for(50000.0);
  expect_group(K, 5, 0, 0);
  flow_watch(K, 1'b0);
  disable_group(K);
  command(OP_REMOVE, 0, 42, K, 5, 1'b0, 0);
  removal = $realtime;

  // Lead beyond the release limit. Member 106 leads member 42 by 74 frames,
  // 59,940 steps and 111 pages, which the pool holds. The group would wait
  // that long for member 42's first word after it arms.
  command(OP_ADD, 0, 42, P, 0, 1'b0, 0);
  command(OP_ADD, 1, 42, P, 1, 1'b0, -1);
  if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != 2)
    fail($sformatf("lead beyond the release limit: member 106, 9.25 ms ahead of member 42, not refused with reason 2 (CMD_STATUS 0x%08x), so group %0d could never be released",
                   cmd_status, P));
  command(OP_REMOVE, 0, 42, P, 0, 1'b0, 0);

  // Two groups set up while disabled. Member 64 leads member 0 by 72
  // frames, 58,320 steps and 108 pages, and members 128 and 192 of group 4
  // need 13 (8 frames), so the two groups cannot both be enabled.
  command(OP_ADD, 0, 0, G, 0, 1'b0, 0);
  command(OP_ADD, 1, 0, G, 1, 1'b0, 0);
  command(OP_ADD, 2, 0, H, 0, 1'b0, 0);
  command(OP_ADD, 3, 0, H, 1, 1'b0, 0);

  // Ring leads of one group. Member 213 joins group P 57,523 steps (71
  // frames and 13 steps, 106 pages) behind member 42, far outside the
  // ring. In the same window, member 234 is added to group K again, 13
  // steps behind its three members, with group G's 108 pages enabled.
  // Group K's own ring lead is 13 steps, 26 with the lag, so the add grows
  // no need and must be accepted. We enter the window early, because a
  // window end renews every group's figures, and only once member 42 has
  // been out of group K's total for two windows. Group K is enabled for the
  // add, so that it is measured from its marker and not from a bound.
  command(OP_REMOVE, 3, 42, K, 4, 1'b0, 0);
  command(OP_ADD, 0, 42, P, 0, 1'b0, 0);
  run_for(130000.0);
  reg_read(ADDR_TIME, data);
  while ($realtime - removal < 1.3e6 || data[11:0] >= 12'd1024) begin
    run_for(20000.0);
    reg_read(ADDR_TIME, data);
  end
  command(OP_ADD, 3, 21, P, 1, 1'b0, 0);
  enable_group(G);
  enable_group(K);
  foreach (enabled_groups[i]) begin
    reg_read(ADDR_GROUP_CTRL + 12'(enabled_groups[i]), data);
    if (data[0] !== 1'b1)
      fail($sformatf("ring leads of one group: group %0d not enabled (GROUP_CTRL 0x%08x), though groups %0d and %0d need 108 pages",
                     enabled_groups[i], data, G, K));
  end
  command(OP_ADD, 3, 42, K, 4, 1'b1, -1);
  if (cmd_status[2] === 1'b1)
    fail($sformatf("ring leads of one group: member 234, 13 steps behind group %0d, refused (CMD_STATUS 0x%08x) beside group %0d, though the add grows no need",
                   K, cmd_status, G));
  disable_group(K);
  disabled_at = $realtime;
  disable_group(G);
  command(OP_REMOVE, 3, 21, P, 1, 1'b0, 0);
  command(OP_REMOVE, 0, 42, P, 0, 1'b0, 0);

  // Group 3's lead is just inside the largest that admission accepts
  // (58,624 steps), and the group must be released before the limit of
  // 0xF000 steps restarts it. Brisk mode here keeps the specified ratio of
  // lane to core clock, so that a word and an MFI step take as many time
  // base steps as at the specified clocks, and the wait of up to 9.5 ms
  // takes half of that. Group 4 is enabled after group 3, and its enable
  // must have no effect. Lanes 2 and 3 then carry no member of an enabled
  // group, and their clocks stop meanwhile.
  brisk_lane_ns = 5.0 * 51.44 / 9.645;
  brisk_core_ns = 5.0;
  brisk(1'b1);
  enable_group(G);
  enable_group(H);
  reg_read(ADDR_GROUP_CTRL + 12'(H), data);
  if (data[0] !== 1'b0)
    fail($sformatf("groups set up while disabled: group %0d enabled (GROUP_CTRL 0x%08x) beside group %0d, though they need 108 + 13 pages of 112",
                   H, data, G));
  reg_read(ADDR_GROUP_STATUS + 12'(H), data);
  if (data[1:0] !== 2'd0)
    fail($sformatf("groups set up while disabled: group %0d not idle after an enable the pool cannot hold, GROUP_STATUS 0x%08x",
                   H, data));
  disable_group(H);
  lane_run[2] = 1'b0;
  lane_run[3] = 1'b0;
  wait_running(G, 5.3e6);
  lane_run[2] = 1'b1;
  lane_run[3] = 1'b1;
  reg_read(ADDR_GROUP_STATUS + 12'(G), data);
  if (data[1:0] !== 2'd2 || data[23:16] != 8'd0)
    fail($sformatf("largest lead: group %0d, whose members lead by 58,320 steps, not released within the release limit, GROUP_STATUS 0x%08x",
                   G, data));
  disable_group(G);

  // Members in phase. Lane 1's clock runs 8 ns behind lane 0's, so the
  // markers of members 0 and 64 reach admission two core cycles apart.
  // Member 0 is listed again once member 64 alone has been the reference
  // for two windows, and its marker, the first of each pair, must take the
  // reference over. Group 3 then shows in the reserve and keeps member 192
  // (13 pages) out of group 4.
  lane_skew_ns[1] = 8.0;
  warm_end();
  command(OP_REMOVE, 0, 0, G, 0, 1'b0, 0);
  run_for(1.5e6);
  command(OP_ADD, 0, 0, G, 0, 1'b0, 0);
  enable_group(G);
  run_for(2.0e6);
  reg_read(ADDR_FREE_PAGES, data);
  if (data[15:8] != 8'd1)
    fail($sformatf("members in phase: FREE_PAGES 0x%04x, though member 64 of group %0d is paged", data[15:0], G));

  // Group K was disabled while the start that followed the add of member
  // 234 was still running, and that start then failed on the stopped lanes.
  // The group must stay idle, so its members are neither armed again nor
  // holding pages.
  foreach (disabled_members[i]) begin
    reg_read(ADDR_MEMBER_STATUS + 12'(disabled_members[i]), data);
    if (data[13:12] !== 2'd0 || data[23:16] != 8'd0)
      fail($sformatf("disabled group: member %0d of group %0d not idle (MEMBER_STATUS 0x%08x) %0.0f us after the group was disabled",
                     disabled_members[i], K, data, ($realtime - disabled_at) / 1000.0));
  end
  command(OP_REMOVE, 3, 0, H, 1, 1'b0, 0);
  command(OP_ADD, 3, 0, H, 1, 1'b0, -1);
  if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != 2)
    fail($sformatf("members in phase: member 192 added to group %0d (CMD_STATUS 0x%08x) beside group %0d, though they need 13 + 108 pages",
                   H, cmd_status, G));
  disable_group(G);
endtask
