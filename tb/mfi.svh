// Run mfi: MFI lock and the member records of the lanes

// VC-3 group 0 on slot 0 of lanes 0 to 2, and a VC-4 member on lane 3 that
// joins no group. The traffic runs in brisk mode.
task automatic test_mfi();
  localparam int GAP_LANE = 1;
  localparam int GAP_FRAMES = 8;
  localparam int CFG_MEMBER_CTRL = 'h80;
  logic [31:0] data;
  logic [15:0] state;
  logic [15:0] control;
  logic [15:0] slot;
  int losses;
  int skipped;
  int carried;
  real start;
  for (int i = 0; i < 3; i++) begin
    lane_vc4[i] = 1'b0;
    lane_tu12[i] = 3'b000;
  end
  mfi_offset[0] = '{default: 3578};
  mfi_offset[1] = '{default: 3579};
  mfi_offset[2] = '{default: 3577};
  mfi_offset[3][0] = 1000;
  lane_start = '{0, 800, 1500, 2200};
  ready_percent = 80;
  bring_up();
  lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);

  // Continuity flag on a clean bus
  // The first complete read after the enable moves the count, which is no
  // continuity error of a locked member.
  for (int i = 0; i < 4; i++) begin
    lane_cfg_read(i, CFG_MEMBER_STATE + 0, state);
    if (state[15] !== 1'b0)
      fail($sformatf("MEMBER_STATE of member %0d reads 0x%04x after lock on a clean bus: continuity error flagged",
                     member_number(i, 0), state));
  end

  // J1 gap on a running member
  // The member misses its J1 for eight frames while H4 runs on. A J1 may
  // still come late within the frame, so lock must be lost at the second
  // missed J1, and the restart after the continuity error then waits for
  // relock and releases the group aligned.
  command(OP_ADD, 0, 0, 0, 0, 1'b0, 0);
  command(OP_ADD, 1, 0, 0, 1, 1'b0, 0);
  command(OP_ADD, 2, 0, 0, 2, 1'b0, 0);

  // Every lane carries one VC-3 member at most, so brisk mode can run the
  // core at 9 ns, which takes fewer core cycles a frame. The members lead
  // one another by 930 bus bytes or more, far beyond four word times, so
  // the other ratio of lane to core clock moves no member into its ring.
  // No command is made in brisk mode or after it.
  brisk_core_ns = 9.0;
  brisk(1'b1);
  enable_group(0);
  wait_running(0, lane_time(3.0e6));
  run_for(lane_time(200000.0));
  reg_read(ADDR_GROUP_STATUS, data);
  losses = int'(data[23:16]);

  sb_resync_ok[0] = 1'b1;
  wait_frame(GAP_LANE);
  j1_missing[GAP_LANE][0] = 1'b1;
  wait_frame(GAP_LANE);
  for (int f = 2; f <= GAP_FRAMES; f++) begin
    wait_frame(GAP_LANE);
    lane_cfg_read(GAP_LANE, CFG_MEMBER_STATE + 0, state);
    carried = member_mfi(GAP_LANE, 0, lane_frame(GAP_LANE));
    if (state[12] !== 1'b0)
      fail($sformatf("member %0d keeps MFI lock %0d frames into a J1 gap: MEMBER_STATE 0x%04x, H4 carries MFI %0d",
                     member_number(GAP_LANE, 0), f, state, carried));
  end
  j1_missing[GAP_LANE][0] = 1'b0;

  start = $realtime;
  do begin
    run_for(lane_time(20000.0));
    reg_read(ADDR_GROUP_STATUS, data);
  end while (int'(data[23:16]) == losses && $realtime - start < lane_time(1.0e6));
  if (int'(data[23:16]) == losses) fail($sformatf("no loss of alignment after the J1 gap, GROUP_STATUS 0x%08x", data));

  // Words from before the loss are no proof, so the group must align anew.
  // A release out of step shows as words that match no round until the
  // group realigns, and only the rest of a round cut by the loss may be
  // skipped.
  sb_synced[0] = 1'b0;
  skipped = sb_tolerated[0];
  start = $realtime;
  do begin
    run_for(lane_time(20000.0));
    reg_read(ADDR_GROUP_STATUS, data);
  end while ((data[1:0] !== 2'd2 || !sb_synced[0]) && $realtime - start < lane_time(8.0e6));
  if (data[1:0] !== 2'd2 || !sb_synced[0])
    fail($sformatf("group 0 not released aligned after the J1 gap of member %0d: GROUP_STATUS 0x%08x, %0d words skipped",
                   member_number(GAP_LANE, 0), data, sb_tolerated[0]));
  note($sformatf("group 0 running again %0.1f us after the J1 gap, GROUP_STATUS 0x%08x", ($realtime - start) / 1000.0,
                 data));
  skipped = sb_tolerated[0] - skipped;
  if (skipped >= 2 * 3)
    fail($sformatf("group 0 released out of step after the J1 gap of member %0d: %0d words matched no round",
                   member_number(GAP_LANE, 0), skipped));
  sb_resync_ok[0] = 1'b0;
  run_for(lane_time(500000.0));
  expect_group(0, 3, losses + 1, 255);
  lane_cfg_read(GAP_LANE, CFG_MEMBER_STATE + 0, state);
  carried = member_mfi(GAP_LANE, 0, lane_frame(GAP_LANE));
  if (state[12] !== 1'b1 || int'(state[11:0]) != carried)
    fail($sformatf("member %0d after its J1 gap: MEMBER_STATE 0x%04x, H4 carries MFI %0d", member_number(GAP_LANE, 0),
                   state, carried));

  // Frame loss on lane 3
  // The framing byte moves by 1000 bytes. While the frame is lost no J1 is
  // seen, so the member must not stay locked, and it locks again after.
  lane_start[3] += 1000;
  start = $realtime;
  do lane_cfg_read(3, CFG_LANE_STATUS, state);
  while (state[0] === 1'b1 && $realtime - start < lane_time(500000.0));
  if (state[0] === 1'b1) fail("lane 3 keeps its frame after the framing byte moved");
  lane_cfg_read(3, CFG_MEMBER_STATE + 0, state);
  if (state[12] !== 1'b0)
    fail($sformatf("member %0d keeps MFI lock with its frame lost: MEMBER_STATE 0x%04x", member_number(3, 0), state));
  wait_locked(3, 0, lane_time(50.0 * 125000.0));

  // H4 disagreement on lane 3
  // Every H4 of the member now disagrees with its count in MFI1, so lock
  // must be lost at the second of them.
  wait_frame(3);
  h4_corrupt[3] = 1'b1;
  for (int f = 0; f < 3; f++) wait_frame(3);
  lane_cfg_read(3, CFG_MEMBER_STATE + 0, state);
  if (state[12] !== 1'b0)
    fail($sformatf("member %0d keeps MFI lock after three frames of disagreeing H4: MEMBER_STATE 0x%04x",
                   member_number(3, 0), state));
  h4_corrupt[3] = 1'b0;

  // Lane reset during a configuration read
  // The sweep below is set for a 5 ns core clock.
  brisk_core_ns = 5.0;
  // lane_rst_n of lane 3 falls 0 to 190 ns after a read of its MEMBER_STATE
  // is raised, in steps of 10 ns, so that it meets the request before,
  // during and after the lane's handshake. Every reset
  // must raise its own lane alarm, and the port must answer each read.
  // Before the lane state was taken through a core_clk synchroniser, a
  // reset edge near a core_clk edge could reach these flops in different
  // cycles. A zero-delay simulation shows no such race, so this step holds
  // the rule only.
  for (int k = 0; k < 20; k++) begin
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0008);
    fork
      lane_cfg_read(3, CFG_MEMBER_STATE + 0, state);
      begin
        @(posedge reg_req);
        run_for(10.0 * k);
        lane_rst_n[3] = 1'b0;
      end
    join
    run_for(2000.0);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("no lane alarm for a reset of lane 3 %0.0f ns into a read, IRQ_STATUS 0x%08x", 10.0 * k, data));
    lane_edge(3);
    lane_rst_n[3] = 1'b1;
    run_for(2000.0);
  end

  // Start gap on an unlocked member
  // Lane 0's member loses its lock to two disagreeing H4 and then misses
  // two J1. Its H4 stand still over the gap, so the count agrees again from
  // the returning J1 on. Checks since the last complete read disagreed, so
  // the next complete read may only confirm the count and must not lock it
  // (Interface, Multiframe indicator).
  disable_group(0);
  lane_cfg_read(0, CFG_MEMBER_STATE + 0, state);
  if (state[12] !== 1'b1)
    fail($sformatf("member %0d unlocked before its start gap: MEMBER_STATE 0x%04x", member_number(0, 0), state));
  wait_frame(0);
  while (!((member_mfi(0, 0, lane_frame(0)) & 15) inside {[2:13]})) wait_frame(0);
  h4_corrupt[0] = 1'b1;
  wait_frame(0);
  wait_frame(0);
  h4_corrupt[0] = 1'b0;
  j1_missing[0][0] = 1'b1;
  wait_frame(0);
  wait_frame(0);
  j1_missing[0][0] = 1'b0;
  mfi_offset[0][0] -= 2;
  while ((member_mfi(0, 0, lane_frame(0)) & 15) != 2) wait_frame(0);
  lane_cfg_read(0, CFG_MEMBER_STATE + 0, state);
  carried = member_mfi(0, 0, lane_frame(0) - 1);
  if (state[12] !== 1'b0)
    fail($sformatf("member %0d locked at the first complete read after two disagreeing H4 and a start gap: MEMBER_STATE 0x%04x, that H4 carried MFI %0d",
                   member_number(0, 0), state, carried));

  // Member records after a core reset
  // A core reset clears the lane configuration, so the former members
  // must read neither arm nor state.
  core_falling_edge();
  core_rst_n = 1'b0;
  run_for(2000.0);
  core_falling_edge();
  core_rst_n = 1'b1;
  sb_clear(0);
  group_on[0] = 1'b0;
  wait_init();
  for (int i = 0; i < 3; i++) begin
    lane_cfg_read(i, CFG_SLOT + 0, slot);
    lane_cfg_read(i, CFG_MEMBER_CTRL + 0, control);
    lane_cfg_read(i, CFG_MEMBER_STATE + 0, state);
    if (slot !== 16'h0 || control !== 16'h0 || state !== 16'h0)
      fail($sformatf("member %0d after a core reset: SLOT 0x%04x, MEMBER_CTRL 0x%04x, MEMBER_STATE 0x%04x",
                     member_number(i, 0), slot, control, state));
  end
  brisk(1'b0);
endtask
