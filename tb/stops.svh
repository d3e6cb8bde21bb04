// Run stops

// Loss of alignment count of a group
task automatic stops_loss_count(input int g, output int count);
  logic [31:0] data;
  reg_read(ADDR_GROUP_STATUS + 12'(g), data);
  count = int'(data[23:16]);
endtask

// Time at which a VC-3 member sends the J1 of a multiframe, from its lane's
// byte count now
function automatic real stops_j1_time(int member, int mfi);
  int lane;
  int slot;
  int frame;
  int count;
  lane = member / 64;
  slot = member % 64;
  frame = lane_frame(lane) + wrap(mfi - member_mfi(lane, slot, lane_frame(lane)) + 2048, 4096) - 2048;
  count = frame * FRAME_BYTES + 15 + slot / 21 - lane_start[lane];
  return $realtime + real'(count - lane_count[lane]) * lane_period_ns(lane);
endfunction

// A remove written shortly before the J1 of the boundary MFI of group h's
// pending set at h's slowest member, so that the rounds of h reach the
// boundary while the engine checks the remove (for a remove in h, a walk
// with a lane read of each member). The set must apply at its boundary
// with h running on and `members` listed, and the remove must then get a
// boundary of its own.
task automatic stops_late_remove(input int h, input int boundary, input real before_ns, input int members,
                                 input int lane, input int slot, input int g, input int seq,
                                 output int next_boundary);
  logic [31:0] irq;
  logic [31:0] status;
  int loss_before;
  int slowest;
  real j1;
  real access;
  real start;

  stops_loss_count(h, loss_before);
  slowest = -1;
  j1 = 0.0;
  for (int i = 0; i < sb_count[h]; i++) begin
    if (stops_j1_time(sb_member[h][i], boundary) > j1) begin
      j1 = stops_j1_time(sb_member[h][i], boundary);
      slowest = sb_member[h][i];
    end
  end

  // The CMD write is taken about one and a half register accesses after
  // the command starts, behind a read of CMD_STATUS.
  start = $realtime;
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  access = $realtime - start;
  if (j1 - before_ns - 1.5 * access < $realtime) begin
    fail($sformatf("J1 of MFI %0d at member %0d is %0.1f us away, too close for a remove %0.1f us before it", boundary,
                   slowest, (j1 - $realtime) / 1000.0, before_ns / 1000.0));
    next_boundary = boundary;
    return;
  end
  run_for(j1 - before_ns - 1.5 * access - $realtime);
  note($sformatf("remove of member %0d goes out %0.1f us before the J1 of MFI %0d at member %0d",
                 member_number(lane, slot), before_ns / 1000.0, boundary, slowest));
  command(OP_REMOVE, lane, slot, g, seq, 1'b1, 0);
  next_boundary = int'(cmd_status[19:8]);

  reg_read(ADDR_IRQ_STATUS, irq);
  reg_read(ADDR_GROUP_STATUS + 12'(h), status);
  if (irq[2:1] !== 2'b00 || int'(status[23:16]) != loss_before)
    fail($sformatf("group %0d lost alignment at boundary %0d with a remove in group %0d written %0.1f us before its J1: IRQ_STATUS 0x%08x, GROUP_STATUS 0x%08x",
                   h, boundary, g, before_ns / 1000.0, irq, status));
  else if (irq[0] !== 1'b1 || int'(status[15:8]) != members)
    fail($sformatf("set of group %0d for boundary %0d not applied before the later remove was scheduled: IRQ_STATUS 0x%08x, GROUP_STATUS 0x%08x",
                   h, boundary, irq, status));
  if (cmd_status[2:0] !== 3'b000 || (g == h && wrap(next_boundary - boundary, 4096) inside {0, [2048:4095]}))
    fail($sformatf("remove written %0.1f us before boundary %0d: CMD_STATUS 0x%08x, expected a later boundary and no done",
                   before_ns / 1000.0, boundary, cmd_status));
endtask

// Group G has two VC-4 members, lane 0 24 frames (3.0 ms) ahead of lane 1,
// and group H six VC-3 members on lanes 2 and 3 with equal paths. While G
// aligns, H runs through a 700 us stall of dfr_ready at the reset round
// limit, and then loses alignment at a short limit once its lanes stop.
// Once G runs, its leading member holds 110 pages and two are free. A
// remove and an add in H at boundaries must leave both groups running, also
// with a later remove checked as the rounds reach the boundary. Disabling H
// must leave G running, and so must a loss of alignment of H. Disabling G
// then returns every page. Both groups run again for a remove in G checked
// as H's rounds reach a boundary. H runs again with one member on lane 3,
// which is removed, and two resets of lane 3 must not touch H.
task automatic test_stops();
  localparam int G = 1;
  localparam int H = 2;
  logic [31:0] data;
  logic [31:0] irq;
  real start;
  real done_time;
  int loss;
  int loss_before;
  int loss_h;
  real paused;
  int lanes [6];
  int slots [6];
  int boundary;
  int next_boundary;
  real late_ns [4] = '{18000.0, 2000.0, 10000.0, 30000.0};

  lane_vc4 = '{1'b1, 1'b1, 1'b0, 1'b0};
  lane_tu12 = '{3'b000, 3'b000, 3'b000, 3'b000};
  mfi_offset[0][0] = 124;
  mfi_offset[1][0] = 100;
  mfi_offset[2] = '{default: 200};
  mfi_offset[3] = '{default: 200};
  lane_start = '{0, 300, 1000, 1012};
  lane_ppm = '{5.0, -5.0, 10.0, -10.0};
  bring_up();
  lock_members('{0, 1, 2, 2, 2, 3, 3, 3}, '{0, 0, 0, 21, 42, 0, 21, 42}, 50);
  command(OP_ADD, 0, 0, G, 0, 1'b0, 0);
  command(OP_ADD, 1, 0, G, 1, 1'b0, 0);
  lanes = '{3, 3, 3, 2, 2, 2};
  slots = '{0, 21, 42, 0, 21, 42};
  for (int i = 0; i < 6; i++) command(OP_ADD, lanes[i], slots[i], H, i, 1'b0, 0);
  enable_group(H);
  enable_group(G);
  wait_running(H, 1.0e6);

  // 700 us stall of dfr_ready at ROUND_LIMIT 0x1000 (632 us)
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  ready_stall = 1'b1;
  start = $realtime;
  do begin
    run_for(20000.0);
    stops_loss_count(H, loss);
  end while (loss == 0 && $realtime - start < 700000.0);
  reg_read(ADDR_MEMBER_STATUS + 12'(member_number(2, 0)), data);
  note($sformatf("after %0.1f us of dfr_ready low member %0d holds %0d pages", ($realtime - start) / 1000.0,
                 member_number(2, 0), data[23:16]));
  if (loss != 0)
    fail($sformatf("group %0d lost alignment after %0.1f us of dfr_ready low with its rounds ready", H,
                   ($realtime - start) / 1000.0));
  ready_stall = 1'b0;
  start = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(2, 0)), data);
  end while (data[23:16] != 8'd0 && $realtime - start < 200000.0);
  note($sformatf("member %0d holds %0d pages %0.1f us after the stall", member_number(2, 0), data[23:16],
                 ($realtime - start) / 1000.0));
  if (data[23:16] != 8'd0) fail($sformatf("backlog of a 700 us stall not drained in 200 us, MEMBER_STATUS 0x%08x", data));
  reg_read(ADDR_IRQ_STATUS, irq);
  if (irq[1] !== 1'b0) fail($sformatf("loss of alignment raised by a stall of dfr_ready, IRQ_STATUS 0x%08x", irq));
  expect_group(H, 6, 0, 0);

  // members that stop sending lose alignment at the limit (79 us)
  reg_write(ADDR_ROUND_LIMIT, 32'h0000_0200);
  sb_resync_ok[H] = 1'b1;
  lane_run[2] = 1'b0;
  lane_run[3] = 1'b0;
  run_for(50000.0);
  stops_loss_count(H, loss);
  if (loss != 0) fail("group lost alignment 50 us after its members stopped, before the round limit of 79 us");
  run_for(100000.0);
  stops_loss_count(H, loss);
  if (loss != 1) fail($sformatf("loss of alignment count %0d 150 us after the members stopped, expected 1", loss));
  lane_run[2] = 1'b1;
  lane_run[3] = 1'b1;
  reg_write(ADDR_ROUND_LIMIT, 32'h0000_1000);
  wait_running(H, 1.0e6);
  wait_running(G, 4.0e6);
  flow_watch(G, 1'b1);
  run_for(20000.0);

  // disable of a group while the pool holds two free pages
  check_paged(0, 0, 100, 112);
  print_free_pages("stops_full");

  // A remove of an H member and its add again at boundaries, with the pool
  // as full. H's members are in their rings, so the edits must not hold its
  // rounds for four word times, or they take pages that admission never
  // counted and the pool runs out.
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  stops_loss_count(H, loss_before);
  for (int pass = 0; pass < 2; pass++) begin
    command(pass == 0 ? OP_REMOVE : OP_ADD, 2, 42, H, 5, 1'b1, 0);
    wait_done(1.0e6);
    run_for(50000.0);
    reg_read(ADDR_IRQ_STATUS, irq);
    stops_loss_count(H, loss);
    if (irq[2:1] !== 2'b00 || loss != loss_before)
      fail($sformatf("group %0d lost alignment to the %s of member %0d with two pages free: IRQ_STATUS 0x%08x, count %0d",
                     H, pass == 0 ? "remove" : "add", member_number(2, 42), irq, loss));
    expect_group(H, pass == 0 ? 5 : 6, loss_before, loss_before);
    expect_group(G, 2, 0, 0);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  end

  // Removes in H written 18, 2, 10 and 30 us before the J1 of the pending
  // remove's boundary at H's slowest member. Each late remove is the
  // pending remove for the next offset, and the member removed before it is
  // added back at that boundary, so H keeps five or six members.
  stops_loss_count(H, loss_before);
  command(OP_REMOVE, lanes[0], slots[0], H, 0, 1'b1, 0);
  boundary = int'(cmd_status[19:8]);
  for (int k = 0; k < 4; k++) begin
    stops_late_remove(H, boundary, late_ns[k], 5, lanes[k + 1], slots[k + 1], H, k + 1, next_boundary);
    boundary = next_boundary;
    command(OP_ADD, lanes[k], slots[k], H, k, 1'b1, 0);
    if (int'(cmd_status[19:8]) != boundary)
      fail($sformatf("add of member %0d got boundary %0d, expected the pending %0d", member_number(lanes[k], slots[k]),
                     cmd_status[19:8], boundary));
  end
  wait_done(1.0e6);
  command(OP_ADD, lanes[4], slots[4], H, 4, 1'b1, 0);
  wait_done(1.0e6);
  run_for(50000.0);
  reg_read(ADDR_IRQ_STATUS, irq);
  stops_loss_count(H, loss);
  if (irq[2:1] !== 2'b00 || loss != loss_before)
    fail($sformatf("group %0d lost alignment to its late removes: IRQ_STATUS 0x%08x, count %0d", H, irq, loss));
  expect_group(H, 6, loss_before, loss_before);
  expect_group(G, 2, 0, 0);
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  disable_group(H);
  start = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_IRQ_STATUS, irq);
    stops_loss_count(G, loss);
  end while (irq[2:1] == 2'b00 && loss == 0 && $realtime - start < 200000.0);
  if (irq[2] !== 1'b0)
    fail($sformatf("pool exhausted %0.1f us after group %0d was disabled, IRQ_STATUS 0x%08x", ($realtime - start) / 1000.0,
                   H, irq));
  if (irq[1] !== 1'b0 || loss != 0)
    fail($sformatf("disabling group %0d made group %0d lose alignment: IRQ_STATUS 0x%08x, count %0d", H, G, irq, loss));
  for (int i = 0; i < 6; i++) check_paged(lanes[i], slots[i], 0, 0);
  check_pool_balance('{member_number(0, 0), member_number(1, 0)}, "group H stopped");
  expect_group(G, 2, 0, 0);

  // Loss of alignment of a group while the pool holds two free pages. Lane 3
  // stops with a round limit of 3.7 us, and H's lane 3 members come first in
  // its list, so its stop waits for three configuration accesses that time
  // out while its lane 2 members are still written.
  enable_group(H);
  wait_running(H, 1.0e6);
  stops_loss_count(H, loss_before);
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  reg_write(ADDR_ROUND_LIMIT, 32'h0000_0018);
  sb_resync_ok[H] = 1'b1;
  lane_run[3] = 1'b0;
  paused = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_IRQ_STATUS, irq);
    stops_loss_count(G, loss);
  end while (irq[2] === 1'b0 && loss == 0 && $realtime - paused < 200000.0);
  stops_loss_count(H, loss_h);
  if (loss_h == loss_before) fail($sformatf("group %0d did not lose alignment with lane 3 stopped", H));
  if (irq[2] !== 1'b0)
    fail($sformatf("pool exhausted %0.1f us after lane 3 stopped and group %0d lost alignment, IRQ_STATUS 0x%08x",
                   ($realtime - paused) / 1000.0, H, irq));
  if (loss != 0) fail($sformatf("loss of alignment of group %0d made group %0d lose alignment", H, G));
  for (int i = 0; i < 6; i++) check_paged(lanes[i], slots[i], 0, 0);
  check_pool_balance('{member_number(0, 0), member_number(1, 0)}, "group H lost alignment");
  expect_group(G, 2, 0, 0);

  // lane 2 then waits as long as lane 3 did, so the two are in step again
  disable_group(H);
  run_for(5000.0);
  lane_run[3] = 1'b1;
  paused = $realtime - paused;
  reg_write(ADDR_ROUND_LIMIT, 32'h0000_1000);
  run_for(50000.0);
  lane_run[2] = 1'b0;
  run_for(paused);
  lane_run[2] = 1'b1;

  // the stop of a paged group returns every page
  flow_watch(G, 1'b0);
  disable_group(G);
  start = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_FREE_PAGES, data);
  end while (data[7:0] != 8'd112 && $realtime - start < 400000.0);
  note($sformatf("%0d pages free %0.1f us after group %0d was disabled", data[7:0], ($realtime - start) / 1000.0, G));
  if (data[7:0] != 8'd112)
    fail($sformatf("%0d pages free 400 us after group %0d with paged members was disabled, expected 112", data[7:0], G));

  // A remove in H and, 2 us before the J1 of its boundary at H's slowest
  // member, a remove of G's leading member, whose check walks G's list with
  // a lane read on each VC-4 lane. G runs again for this, so that the pool
  // is as full as before. G's remove waits 3.5 ms for its own boundary, so
  // it is still pending when G is disabled and applies then.
  enable_group(G);
  enable_group(H);
  wait_running(H, 1.0e6);
  wait_running(G, 4.0e6);
  flow_watch(G, 1'b1);
  run_for(20000.0);
  reg_read(ADDR_FREE_PAGES, data);
  note($sformatf("group %0d running again, %0d pages free", G, data[7:0]));
  stops_loss_count(H, loss_before);
  command(OP_REMOVE, 2, 21, H, 4, 1'b1, 0);
  stops_late_remove(H, int'(cmd_status[19:8]), 2000.0, 5, 0, 0, G, 0, boundary);
  run_for(50000.0);
  reg_read(ADDR_IRQ_STATUS, irq);
  stops_loss_count(H, loss);
  if (irq[2:1] !== 2'b00 || loss != loss_before)
    fail($sformatf("group %0d lost alignment after the remove in group %0d: IRQ_STATUS 0x%08x, count %0d", H, G, irq, loss));
  expect_group(H, 5, loss_before, loss_before);
  expect_group(G, 2, 0, 0);
  disable_group(H);
  flow_watch(G, 1'b0);
  disable_group(G);
  start = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_FREE_PAGES, data);
  end while (data[7:0] != 8'd112 && $realtime - start < 400000.0);
  if (data[7:0] != 8'd112)
    fail($sformatf("%0d pages free 400 us after group %0d was disabled with a remove pending, expected 112", data[7:0], G));
  command(OP_ADD, 2, 21, H, 4, 1'b0, 0);

  // H again with one member on lane 3, which is removed, then resets of lane 3
  command(OP_REMOVE, 3, 21, H, 1, 1'b0, 0);
  command(OP_REMOVE, 3, 42, H, 2, 1'b0, 0);
  enable_group(H);
  wait_running(H, 1.0e6);
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
  stops_loss_count(H, loss_before);
  command(OP_REMOVE, 3, 0, H, 0, 1'b1, 0);
  wait_done(1.0e6);
  done_time = $realtime;
  reg_expect(ADDR_MEMBER_STATUS + 12'(member_number(3, 0)), 32'h0000_3000, 32'h0);
  for (int pass = 0; pass < 2; pass++) begin
    run_for((pass == 0 ? 5000.0 : 1.2e6) - ($realtime - done_time));
    lane_edge(3);
    lane_rst_n[3] = 1'b0;
    run_for(20000.0);
    lane_edge(3);
    lane_rst_n[3] = 1'b1;
    run_for(20000.0);
    reg_read(ADDR_IRQ_STATUS, irq);
    stops_loss_count(H, loss);
    if (irq[1] !== 1'b0 || loss != loss_before)
      fail($sformatf("group %0d lost alignment to reset %0d of lane 3, where it no longer has a member: IRQ_STATUS 0x%08x, count %0d",
                     H, pass + 1, irq, loss));
  end
  expect_group(H, 3, loss_before, loss_before);
endtask
