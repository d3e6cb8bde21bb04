// Run access

// FREE_PAGES read back to back from the start of a stall until the chains
// come back. Four VC-4 members fill the pool in about 0.8 ms, the grant that
// finds it empty makes the group lose alignment, and the first chain is
// spliced onto an empty free list. Its pages reach the prefetch FIFO before
// the walk has counted them, which is when a wrong count shows.
task automatic access_free_pages();
  localparam int G = 3;
  logic [31:0] data;
  int highest;
  int lowest;
  int reads;
  real start;
  real exhaust_time;
  bring_up();
  lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);
  command(OP_ADD, 0, 0, G, 0, 1'b0, 0);
  command(OP_ADD, 1, 0, G, 1, 1'b0, 0);
  command(OP_ADD, 2, 0, G, 2, 1'b0, 0);
  command(OP_ADD, 3, 0, G, 3, 1'b0, 0);
  enable_group(G);
  wait_running(G, 3.0e6);
  reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);

  sb_resync_ok[G] = 1'b1;
  ready_stall = 1'b1;
  start = $realtime;
  highest = 0;
  lowest = 255;
  reads = 0;
  exhaust_time = -1.0;
  do begin
    reg_read(ADDR_FREE_PAGES, data);
    reads++;
    if (int'(data[7:0]) < lowest) lowest = int'(data[7:0]);
    if (int'(data[7:0]) > highest) highest = int'(data[7:0]);
    if (data[7:0] <= 8'd4) begin
      reg_read(ADDR_IRQ_STATUS, data);
      if (data[2] === 1'b1) exhaust_time = $realtime;
    end
  end while (exhaust_time < 0.0 && $realtime - start < 1.5e6);
  note($sformatf("pool exhausted %0.1f us into the stall, after %0d reads of FREE_PAGES, lowest %0d", (exhaust_time - start) / 1000.0,
                 reads, lowest));
  if (exhaust_time < 0.0) fail("pool never reported exhausted in the stall");

  // No stop starts on a group while a round of it is in flight, so the
  // stall ends here.
  ready_stall = 1'b0;
  reads = 0;
  do begin
    reg_read(ADDR_FREE_PAGES, data);
    reads++;
    if (int'(data[7:0]) > highest) begin
      highest = int'(data[7:0]);
      if (highest > 112) note($sformatf("FREE_PAGES reads %0d, %0.1f us after the pool was exhausted", highest,
                                        ($realtime - exhaust_time) / 1000.0));
    end
  end while ($realtime - exhaust_time < 100000.0);
  note($sformatf("%0d reads of FREE_PAGES in 100 us after the pool was exhausted, last %0d, highest %0d", reads, data[7:0],
                 highest));
  if (data[7:0] < 8'd100) fail($sformatf("only %0d pages free 100 us after pool exhaustion", data[7:0]));
  if (highest > 112) fail_late($sformatf("FREE_PAGES read %0d free pages of 112 as the chains came back", highest));
  expect_group_loss(G);

  // disabled, the group returns every page
  disable_group(G);
  start = $realtime;
  do begin
    run_for(10000.0);
    reg_read(ADDR_FREE_PAGES, data);
  end while (data[7:0] != 8'd112 && $realtime - start < 200000.0);
  if (data[7:0] != 8'd112) fail($sformatf("FREE_PAGES reads %0d 200 us after the group is disabled, expected 112", data[7:0]));
endtask

// LANE_CTRL written while the lane runs. Lane 1's VC-4 slot is disabled
// first, as the Interface asks (Configuration port), the bus then carries
// three VC-3s, LANE_CTRL selects them, and only TUG-3 1's slot (21) is
// enabled after it. No write to word 0 of any area follows the LANE_CTRL
// write, so member 21 can lock only if that write itself reached the lane.
task automatic access_lane_mode();
  lane_cfg_write(1, CFG_SLOT + 0, 16'h0000);
  wait_frame(1);
  lane_vc4[1] = 1'b0;
  lane_tu12[1] = 3'b000;
  lane_cfg_write(1, CFG_LANE_CTRL, 16'h0000);
  lane_cfg_write(1, CFG_SLOT + 21, 16'h8000 | 16'd21);
  lock_members('{1}, '{21}, 50);
  warm_end();
endtask

// A read of SLOT 0 of lane 1 with the core reset falling 1 to 379 ns after
// reg_req rose, in steps of 6 ns, for 1 to 2 us. The read either completes
// before the reset with the value written before it, or after init with the
// cleared slot. The offsets miss the reg_clk edges, so that the monitor of
// the register port sees the reset and the acknowledge in a fixed order.
task automatic access_core_reset();
  logic [11:0] address;
  logic [31:0] data;
  real request_time;
  real reset_time;
  real release_time;
  real ack_time;
  real length;
  int acked_early;
  int acked_late;
  int bad;
  address = lane_cfg_address(1, CFG_SLOT + 0);
  acked_early = 0;
  acked_late = 0;
  bad = 0;
  for (int k = 0; k < 64; k++) begin
    lane_cfg_write(1, CFG_SLOT + 0, 16'h0025);
    reset_time = -1.0;
    release_time = -1.0;
    length = 1000.0 + 1000.0 * k / 63.0;

    reg_falling_edge();
    reg_wr = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    request_time = $realtime;
    fork
      begin
        run_for(1.0 + 6.0 * k);
        core_rst_n = 1'b0;
        reset_time = $realtime;
        run_for(length);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join_none
    do @(posedge reg_clk);
    while (reg_ack !== 1'b1 && $realtime - request_time < 20000.0);
    ack_time = $realtime;
    data = reg_rdata;
    if (reg_ack === 1'b1) begin
      reg_falling_edge();
      reg_req = 1'b0;
      do @(posedge reg_clk);
      while (reg_ack !== 1'b0 && $realtime - ack_time < 20000.0);
    end
    while (release_time < 0.0) run_for(50.0);

    if (reg_req === 1'b1) begin
      fail_late($sformatf("no reg_ack for the read with the core reset %0.0f ns after the request", reset_time - request_time));
      bad++;
    end else if (ack_time < reset_time) begin
      acked_early++;
      if (data !== 32'h0000_0025) begin
        fail_late($sformatf("read acknowledged before the core reset returns 0x%08x, expected 0x00000025", data));
        bad++;
      end
    end else if (ack_time < release_time + 2000.0) begin
      fail_late($sformatf("reg_ack seen %0.0f ns after the core reset fell %0.0f ns after the request, %s, with 0x%08x",
                          ack_time - reset_time, reset_time - request_time,
                          ack_time < release_time ? "while it was low" : "during init", data));
      bad++;
    end else begin
      acked_late++;
      if (data !== 32'h0) begin
        fail_late($sformatf("read acknowledged after the core reset returns 0x%08x, expected the cleared slot", data));
        bad++;
      end
    end
    reg_req = 1'b0;
    @(posedge reg_clk);
  end
  note($sformatf("core reset in a read: %0d reads acknowledged before it, %0d after init, %0d wrong", acked_early, acked_late, bad));
  if (acked_early == 0 || acked_late == 0) fail("the offsets did not cover both outcomes of a read cut by a core reset");
endtask

task automatic test_access();
  access_free_pages();
  access_lane_mode();
  access_core_reset();
endtask
