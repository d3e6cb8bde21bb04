// Self-checking top-level testbench of ddc_top
`timescale 1ns/1ps

module ddc_top_tb;

  localparam int GROUPS = 32;
  localparam int FIFO_DEPTH = 512;
  localparam int MAX_PENDING = 8;
  localparam int FRAME_BYTES = 2430;

  localparam int VC4 = 0;
  localparam int VC3 = 1;
  localparam int VC12 = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h002;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h003;
  localparam logic [11:0] ADDR_ROUND_LIMIT = 12'h004;
  localparam logic [11:0] ADDR_FREE_PAGES = 12'h005;
  localparam logic [11:0] ADDR_TIME = 12'h006;
  localparam logic [11:0] ADDR_CMD = 12'h010;
  localparam logic [11:0] ADDR_CMD_STATUS = 12'h011;
  localparam logic [11:0] ADDR_GROUP_CTRL = 12'h100;
  localparam logic [11:0] ADDR_GROUP_STATUS = 12'h140;
  localparam logic [11:0] ADDR_MEMBER_STATUS = 12'h200;
  localparam logic [11:0] ADDR_LANE_CFG = 12'h400;

  localparam int CFG_LANE_CTRL = 'h00;
  localparam int CFG_LANE_STATUS = 'h01;
  localparam int CFG_PARITY_COUNT = 'h02;
  localparam int CFG_SLOT = 'h40;
  localparam int CFG_MEMBER_STATE = 'hC0;

  localparam int OP_ADD = 1;
  localparam int OP_REMOVE = 2;

  // Ports
  logic [3:0] lane_clk;
  logic [3:0] lane_rst_n;
  logic [7:0] tbus_data [4];
  logic [3:0] tbus_spe;
  logic [3:0] tbus_j1v1;
  logic [3:0] tbus_par;
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic [31:0] dfr_data;
  logic [5:0] dfr_group;
  logic dfr_valid;
  logic dfr_ready = 1'b0;
  logic reg_req;
  logic reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en;
  logic scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  // The reset and scan pins are copies made by edge-triggered blocks, so
  // that the reset trees are evaluated only when a pin moves. Verilator
  // evaluates all logic that reads a variable written by a process with
  // delays again whenever such a process resumes, which here is at every
  // clock edge. For the same reason dfr_ready takes its first value from
  // its declaration, and lane_frame is a function.
  logic [3:0] lane_reset_pin = 4'b0;
  logic core_reset_pin = 1'b0;
  logic reg_reset_pin = 1'b0;
  logic scan_enable_pin = 1'b0;
  logic scan_mode_pin = 1'b0;

  for (genvar i = 0; i < 4; i++) begin : lane_reset_copy
    always @(posedge lane_rst_n[i] or negedge lane_rst_n[i]) lane_reset_pin[i] = lane_rst_n[i];
  end
  always @(posedge core_rst_n or negedge core_rst_n) core_reset_pin = core_rst_n;
  always @(posedge reg_rst_n or negedge reg_rst_n) reg_reset_pin = reg_rst_n;
  always @(posedge scan_en or negedge scan_en) scan_enable_pin = scan_en;
  always @(posedge scan_mode or negedge scan_mode) scan_mode_pin = scan_mode;

  ddc_top dut (
    .lane_clk0(lane_clk[0]),
    .lane_clk1(lane_clk[1]),
    .lane_clk2(lane_clk[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_reset_pin[0]),
    .lane_rst_n1(lane_reset_pin[1]),
    .lane_rst_n2(lane_reset_pin[2]),
    .lane_rst_n3(lane_reset_pin[3]),
    .tbus0_data(tbus_data[0]),
    .tbus0_spe(tbus_spe[0]),
    .tbus0_j1v1(tbus_j1v1[0]),
    .tbus0_par(tbus_par[0]),
    .tbus1_data(tbus_data[1]),
    .tbus1_spe(tbus_spe[1]),
    .tbus1_j1v1(tbus_j1v1[1]),
    .tbus1_par(tbus_par[1]),
    .tbus2_data(tbus_data[2]),
    .tbus2_spe(tbus_spe[2]),
    .tbus2_j1v1(tbus_j1v1[2]),
    .tbus2_par(tbus_par[2]),
    .tbus3_data(tbus_data[3]),
    .tbus3_spe(tbus_spe[3]),
    .tbus3_j1v1(tbus_j1v1[3]),
    .tbus3_par(tbus_par[3]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_pin),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_reset_pin),
    .dfr_data(dfr_data),
    .dfr_group(dfr_group),
    .dfr_valid(dfr_valid),
    .dfr_ready(dfr_ready),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_enable_pin),
    .scan_mode(scan_mode_pin),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  real core_period_ns;
  int errors;
  int errors_printed;
  bit finished;
  event run_end;

  function automatic void fail(string text);
    errors++;
    if (errors_printed < 12) begin
      $display("%0.3f us ERROR %s", $realtime / 1000.0, text);
      errors_printed++;
    end
    if (errors == 1) ->run_end;
  endfunction

  function automatic void note(string text);
    $display("%0.3f us %s", $realtime / 1000.0, text);
  endfunction

  // A miss that the rest of the run must not hide is reported at once and
  // counted as an error at the end, so that the later checks still run.
  string late_misses [$];

  function automatic void fail_late(string text);
    note($sformatf("MISS %s", text));
    late_misses.push_back(text);
  endfunction

  // Payload generator, the same as the reference model's
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [7:0] payload_byte(int member, int mfi, int index);
    logic [31:0] key;
    key = (32'(member) << 24) | (32'(mfi) << 12) | 32'(index);
    return mix32(key)[7:0];
  endfunction

  function automatic int multiframe_bytes(int kind);
    return kind == VC4 ? 2340 : kind == VC3 ? 756 : 136;
  endfunction

  function automatic int mfi_range(int kind);
    return kind == VC12 ? 1024 : 4096;
  endfunction

  function automatic int boundary_step(int kind);
    return kind == VC12 ? 1 : 2;
  endfunction

  function automatic int wrap(int value, int range);
    return ((value % range) + range) % range;
  endfunction

  // Framer configuration and faults
  bit lane_vc4 [4];
  logic [2:0] lane_tu12 [4];
  int lane_start [4];
  int mfi_offset [4][63];
  int pointer [4][63];
  int j1_row [4];
  real lane_ppm [4];
  real lane_duty [4];
  // delay of a lane clock behind the others, from a resync to the specified clocks
  real lane_skew_ns [4];
  bit lane_run [4];
  int lane_count [4];
  int parity_inject [4];
  bit h4_corrupt [4];
  bit j1_missing [4][63];
  bit k4_corrupt [4][63];

  function automatic int lane_frame(int lane);
    return (lane_count[lane] + lane_start[lane]) / FRAME_BYTES;
  endfunction

  function automatic int slot_type(int lane, int slot);
    int tug;
    if (lane_vc4[lane]) return slot == 0 ? VC4 : -1;
    tug = slot / 21;
    if (tug > 2) return -1;
    if (lane_tu12[lane][tug]) return VC12;
    return slot % 21 == 0 ? VC3 : -1;
  endfunction

  function automatic int member_mfi(int lane, int slot, int multiframe);
    return wrap(mfi_offset[lane][slot] + multiframe, mfi_range(slot_type(lane, slot)));
  endfunction

  function automatic logic [7:0] h4_byte(int mfi);
    int mfi1;
    int mfi2;
    mfi1 = mfi & 15;
    mfi2 = mfi >> 4;
    if (mfi1 == 0) return 8'(((mfi2 >> 4) << 4) | mfi1);
    if (mfi1 == 1) return 8'(((mfi2 & 15) << 4) | mfi1);
    return 8'(mfi1);
  endfunction

  // K4 bit 1 carries the G.707 MFAS 0111 1111 110 at positions 0 to 10,
  // the extended signal label at positions 11 to 18 (first bit the most
  // significant), a 0 at position 19 and reserved bits after it. The label
  // differs between slots, so that runs of ones in it meet the MFAS search.
  function automatic logic [7:0] k4_label(int slot);
    case (slot % 4)
      0: return 8'hAC;
      1: return 8'hB1;
      2: return 8'h91;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic logic [7:0] k4_byte(int slot, int mfi);
    int position;
    int count;
    logic bit1;
    logic count_bit;
    logic [7:0] label;
    position = mfi & 31;
    count = mfi >> 5;
    label = k4_label(slot);
    if (position >= 11 && position <= 18) bit1 = label[18 - position];
    else bit1 = position >= 1 && position <= 9;
    count_bit = position < 5 ? count[4 - position] : 1'b0;
    return {bit1, count_bit, 6'b0};
  endfunction

  function automatic logic [8:0] path_overhead(int lane, int slot, int frame, int row);
    int mfi;
    mfi = member_mfi(lane, slot, frame);
    if (row == 0) return {!j1_missing[lane][slot], 8'h00};
    if (row == 5) return {1'b0, h4_corrupt[lane] ? h4_byte(mfi) ^ 8'h5A : h4_byte(mfi)};
    return {1'b0, row == 2 ? 8'h1B : 8'h00};
  endfunction

  // Container position of the VC-12 byte that each lane launched last
  int tu_slot [4];
  int tu_offset [4];
  int tu_mfi [4];

  // VC-12 multiframes seen on the bus, per group: the newest MFI whose N2
  // has been launched, and the newest that has reached the byte two before
  // N2. watch_group gives the group a member was last added to, or -1.
  localparam int OFFSET_N2 = 70;
  localparam int OFFSET_BEFORE_N2 = 68;

  int watch_group [4][63];
  int tu_position [4][63];
  int n2_label [GROUPS];
  int near_n2_label [GROUPS];
  int n2_seen [4][63];
  int n2_count [4][63];
  int tu_mfi_of [4][63];

  function automatic bit label_newer(int label, int than);
    int step;
    step = wrap(label - than, 1024);
    return than < 0 || (step > 0 && step < 512);
  endfunction

  function automatic void vc12_track(int lane, int slot, int offset, int mfi);
    int g;
    tu_position[lane][slot] = offset;
    tu_mfi_of[lane][slot] = mfi;
    if (offset == OFFSET_N2) n2_count[lane][slot]++;
    g = watch_group[lane][slot];
    if (g < 0) return;
    if (offset == OFFSET_BEFORE_N2 && label_newer(mfi, near_n2_label[g])) near_n2_label[g] = mfi;
    if (offset == OFFSET_N2) begin
      if (label_newer(mfi, n2_label[g])) n2_label[g] = mfi;
      n2_seen[lane][slot] = n2_label[g];
    end
  endfunction

  // {par, j1v1, spe, data} of bus byte `count`
  function automatic logic [10:0] bus_byte(int lane, int count);
    int n;
    int frame;
    int position;
    int row;
    int column;
    int v;
    int tug;
    int tug_column;
    int slot;
    int tu_byte;
    int vc_row;
    int container;
    int offset;
    int mfi;
    int index;
    logic [7:0] data;
    logic spe;
    logic j1v1;
    logic [8:0] overhead;
    n = count + lane_start[lane];
    tu_offset[lane] = -1;
    frame = n / FRAME_BYTES;
    position = n % FRAME_BYTES;
    row = position / 270;
    column = position % 270;
    spe = 1'b0;
    j1v1 = 1'b0;
    data = 8'h00;
    if (column < 9) begin
      data = 8'(row * 9 + column);
      j1v1 = position == 0;
    end else begin
      spe = 1'b1;
      v = column - 9;
      if (lane_vc4[lane]) begin
        vc_row = frame * 9 + row + 9 - j1_row[lane];
        if (v == 0) begin
          overhead = path_overhead(lane, 0, vc_row / 9 - 1, vc_row % 9);
          {j1v1, data} = overhead;
        end else begin
          data = payload_byte(lane * 64, member_mfi(lane, 0, vc_row / 9 - 1), vc_row % 9 * 260 + v - 1);
        end
      end else if (v == 0) begin
        data = row == 5 ? 8'(frame & 3) : 8'h00;
        j1v1 = row == 0;
      end else if (v >= 3) begin
        tug = (v - 3) % 3;
        tug_column = (v - 3) / 3;
        if (!lane_tu12[lane][tug]) begin
          slot = 21 * tug;
          if (tug_column == 1) begin
            overhead = path_overhead(lane, slot, frame, row);
            {j1v1, data} = overhead;
          end else if (tug_column > 1) begin
            data = payload_byte(lane * 64 + slot, member_mfi(lane, slot, frame), row * 84 + tug_column - 2);
          end
        end else if (tug_column >= 2) begin
          slot = 21 * tug + (tug_column - 2) % 21;
          tu_byte = row * 4 + (tug_column - 2) / 21;
          if (tu_byte != 0) begin
            container = frame * 35 + tu_byte - 1 + 140 - pointer[lane][slot];
            offset = container % 140;
            mfi = member_mfi(lane, slot, container / 140 - 1);
            tu_slot[lane] = slot;
            tu_offset[lane] = offset;
            tu_mfi[lane] = mfi;
            if (offset == 0) begin
              data = 8'h0A;
              j1v1 = 1'b1;
            end else if (offset == 105) begin
              data = k4_corrupt[lane][slot] ? k4_byte(slot, mfi) ^ 8'hC0 : k4_byte(slot, mfi);
            end else if (offset != 35 && offset != 70) begin
              index = offset - 1 - int'(offset > 35) - int'(offset > 70) - int'(offset > 105);
              data = payload_byte(lane * 64 + slot, mfi, index);
            end
          end
        end
      end
    end
    return {~^data, j1v1, spe, data};
  endfunction

  // Clocks. While the members' MFIs lock (32 frames for VC-4 and VC-3, 64
  // VC-12 multiframes) and members are added to disabled groups, no member
  // is armed and only the lane byte count matters. In this warm-up all
  // lanes share one clock of warm_lane_ns (10 ns) and the register clock
  // runs at 40 ns. The core clock is just faster than the lanes while
  // commands run (warm_core_ns), and runs at lock_core_ns (40 ns) while the
  // bench only waits for MFI lock, since then it carries no more than
  // markers and register reads. Every check of the link runs with the
  // specified clocks.
  bit warm_mode;
  bit lock_mode;
  real warm_lane_ns;
  real warm_core_ns;
  real warm_reg_ns;
  real lock_core_ns;
  logic warm_clk;

  // Brisk mode carries traffic on the shared lane clock of brisk_lane_ns
  // (14 ns) with the core at brisk_core_ns (5 ns), so that a full VC-12
  // load keeps the page manager two thirds busy. The lane to core ratio
  // puts a VC-12 marker 850 time base steps after its V5, well inside one
  // band of 256 steps, so its time stamp extends like those of the other
  // members (Specification, time base).
  bit brisk_mode;
  real brisk_lane_ns;
  real brisk_core_ns;

  // Brisk mode leaves 2.8 core cycles for each lane byte, where the
  // specified clocks leave 5.33. A lane's assembler takes three core cycles
  // for every payload byte and one more for each word, so in brisk mode a
  // lane overflows its elastic buffer above about 2,180 payload bytes a
  // frame, and a full VC-12 lane (2,142 with its markers) or VC-4 lane
  // (2,340) is beyond it. Groups are enabled in brisk mode only while every
  // lane carries at most two thirds of that.
  bit [31:0] group_on;

  // core_hold stops the core clock low, as a stopped clock upstream would
  bit core_hold;

  // Every edge comes from one process, so that clocks which share a grid in
  // warm-up also share their time steps. A change of mode takes effect at
  // the next edge of any clock, and clock_resync restarts all clocks on a
  // common edge.
  bit clock_resync;
  real core_next;
  real reg_next;
  real warm_next;
  real lane_next [4];
  bit lane_on [4];
  bit lane_late [4];

  // Falling edges of the core and register clocks, signalled only while a
  // process waits for one. An @(negedge) on either clock would cost every
  // one of its falling edges a second pass over the design's triggers.
  event core_fall;
  event reg_fall;
  int core_fall_waiters = 0;
  int reg_fall_waiters = 0;

  task automatic core_falling_edge();
    core_fall_waiters++;
    @(core_fall);
    core_fall_waiters--;
  endtask

  task automatic reg_falling_edge();
    reg_fall_waiters++;
    @(reg_fall);
    reg_fall_waiters--;
  endtask

  function automatic real core_half_ns();
    if (!warm_mode) return core_period_ns / 2.0;
    if (brisk_mode) return brisk_core_ns / 2.0;
    return (lock_mode ? lock_core_ns : warm_core_ns) / 2.0;
  endfunction

  function automatic real reg_half_ns();
    return (warm_mode && !brisk_mode ? warm_reg_ns : 20.0) / 2.0;
  endfunction

  function automatic real shared_lane_ns();
    return brisk_mode ? brisk_lane_ns : warm_lane_ns;
  endfunction

  // Lane time scaled to the present lane clock
  function automatic real lane_time(real nominal_ns);
    return warm_mode ? nominal_ns * shared_lane_ns() / 51.44 : nominal_ns;
  endfunction

  function automatic real lane_period_ns(int i);
    return 51.44 / (1.0 + lane_ppm[i] * 1.0e-6);
  endfunction

  initial begin : clocks
    real next;
    real start;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    warm_clk = 1'b0;
    lane_clk = 4'b0;
    core_next = 5.0;
    reg_next = 10.0;
    warm_next = 0.0;
    for (int i = 0; i < 4; i++) begin
      lane_next[i] = 1.0;
      lane_on[i] = 1'b0;
      lane_late[i] = 1'b0;
    end
    forever begin
      next = core_next < reg_next ? core_next : reg_next;
      if (warm_mode) begin
        if (warm_next < next) next = warm_next;
      end else begin
        for (int i = 0; i < 4; i++)
          if ((lane_on[i] || (lane_late[i] && lane_run[i])) && lane_next[i] < next) next = lane_next[i];
      end
      // Edges that round to this time step start now rather than after a
      // wait that rounds to #0. After a #0 the simulator updates a clock
      // that passes through logic (an SRAM clock behind a mutant select)
      // only at the next time step.
      if (next > $realtime + 0.0005) #(next - $realtime);

      if (clock_resync) begin
        clock_resync = 1'b0;
        start = next + (warm_mode ? shared_lane_ns() / 2.0 : 1.0);
        core_next = start;
        reg_next = start;
        warm_next = start;
        for (int i = 0; i < 4; i++) begin
          lane_late[i] = !warm_mode && lane_skew_ns[i] > 0.0;
          lane_next[i] = lane_late[i] ? start + lane_skew_ns[i] : start;
          lane_on[i] = 1'b0;
        end
        continue;
      end

      if (core_next <= next + 0.0005) begin
        if (core_clk) begin
          core_clk = 1'b0;
          if (core_fall_waiters > 0) ->core_fall;
        end else if (!core_hold) begin
          core_clk = 1'b1;
        end
        core_next = core_next + core_half_ns();
      end
      if (reg_next <= next + 0.0005) begin
        reg_clk = ~reg_clk;
        if (!reg_clk && reg_fall_waiters > 0) ->reg_fall;
        reg_next = reg_next + reg_half_ns();
      end
      if (warm_mode) begin
        if (warm_next <= next + 0.0005) begin
          warm_clk = ~warm_clk;
          warm_next = warm_next + shared_lane_ns() / 2.0;
          for (int i = 0; i < 4; i++) lane_clk[i] = warm_clk & lane_run[i];
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (!lane_run[i]) begin
            lane_clk[i] = 1'b0;
            lane_on[i] = 1'b0;
          end else if (!lane_on[i]) begin
            if (lane_late[i] && lane_next[i] > next + 0.0005) continue;
            lane_late[i] = 1'b0;
            lane_on[i] = 1'b1;
            lane_clk[i] = 1'b1;
            lane_next[i] = next + lane_period_ns(i) * lane_duty[i];
          end else if (lane_next[i] <= next + 0.0005) begin
            lane_clk[i] = ~lane_clk[i];
            lane_next[i] = lane_next[i] + lane_period_ns(i) * (lane_clk[i] ? lane_duty[i] : 1.0 - lane_duty[i]);
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : lane_gen
    // Telecom bus, launched on the falling edge
    logic [10:0] bus_q;
    int count_q;
    int injected;

    assign tbus_par[i] = bus_q[10];
    assign tbus_j1v1[i] = bus_q[9];
    assign tbus_spe[i] = bus_q[8];
    assign tbus_data[i] = bus_q[7:0];
    assign lane_count[i] = count_q;

    initial begin
      bus_q = 11'h400;
      count_q = 0;
      injected = 0;
    end

    always @(negedge lane_clk[i]) begin
      logic [10:0] bus;
      bus = bus_byte(i, count_q);
      if (tu_offset[i] >= 0) vc12_track(i, tu_slot[i], tu_offset[i], tu_mfi[i]);
      if (injected < parity_inject[i] && count_q % 97 == 0) begin
        bus[10] = ~bus[10];
        injected++;
      end
      bus_q <= bus;
      count_q <= count_q + 1;
    end
  end

  // Register port
  int reg_timeout_ns;

  // One process runs the handshake, so the many register accesses of the
  // tests stay small after Verilator inlines them. Both ends wait on the
  // one trigger of host_busy.
  bit host_write;
  logic [11:0] host_address;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit host_busy;

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    host_write = write;
    host_address = address;
    host_wdata = wdata;
    host_busy = 1'b1;
    while (host_busy) @(host_busy);
    rdata = host_rdata;
  endtask

  initial begin : host
    real start;
    host_busy = 1'b0;
    forever begin
      while (!host_busy) @(host_busy);
      reg_falling_edge();
      reg_wr = host_write;
      reg_addr = host_address;
      reg_wdata = host_wdata;
      reg_req = 1'b1;
      start = $realtime;
      do begin
        @(posedge reg_clk);
        if ($realtime - start > reg_timeout_ns) begin
          fail($sformatf("no reg_ack for address 0x%03x", host_address));
          break;
        end
      end while (reg_ack !== 1'b1);
      host_rdata = reg_rdata;
      reg_falling_edge();
      reg_req = 1'b0;
      start = $realtime;
      do begin
        @(posedge reg_clk);
        if ($realtime - start > reg_timeout_ns) begin
          fail($sformatf("reg_ack stuck high for address 0x%03x", host_address));
          break;
        end
      end while (reg_ack !== 1'b0);
      @(posedge reg_clk);
      host_busy = 1'b0;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, value, mask));
  endtask

  function automatic logic [11:0] lane_cfg_address(int lane, int word);
    return ADDR_LANE_CFG | 12'(lane << 8) | 12'(word);
  endfunction

  task automatic lane_cfg_write(input int lane, input int word, input logic [15:0] data);
    reg_write(lane_cfg_address(lane, word), {16'h0, data});
  endtask

  task automatic lane_cfg_read(input int lane, input int word, output logic [15:0] data);
    logic [31:0] value;
    reg_read(lane_cfg_address(lane, word), value);
    data = value[15:0];
  endtask

  // Deframer link
  bit ready_stall;
  int ready_percent;

  // dfr_ready high one cycle in ready_period, when above 0
  int ready_period;
  int ready_phase;

  // Round-robin window. While every group in rr_groups has a backlog, each
  // change of group on the link must go to the next of them by group
  // number. The first rr_skip changes are not checked, because their rounds
  // were picked before the backlog had built up.
  bit [GROUPS-1:0] rr_groups;
  int rr_group;
  int rr_skip;
  int rr_left;

  function automatic int rr_next(int g);
    for (int h = g + 1; h < GROUPS; h++)
      if (rr_groups[h]) return h;
    for (int h = 0; h < GROUPS; h++)
      if (rr_groups[h]) return h;
    return -1;
  endfunction

  task automatic rr_window(input bit [GROUPS-1:0] groups, input int skip, input int changes);
    rr_groups = groups;
    rr_group = -1;
    rr_skip = skip;
    rr_left = changes;
  endtask

  // Scoreboard. Per group it keeps the member list in sequence order, each
  // member's start MFI and the round it joined, and checks every round as
  // byte j of every member for j = 0..7.
  int sb_type [GROUPS];
  int sb_count [GROUPS];
  int sb_member [GROUPS][64];
  int sb_seq [GROUPS][64];
  int sb_start [GROUPS][64];
  int sb_join [GROUPS][64];
  int sb_round [GROUPS];
  bit sb_synced [GROUPS];
  bit sb_resync_ok [GROUPS];
  int sb_syncs [GROUPS];
  int sb_start_mfi [GROUPS];
  int sb_tolerated [GROUPS];
  int sb_rounds [GROUPS];
  longint sb_words [GROUPS];
  real sb_last_time [GROUPS];

  int pend_count [GROUPS];
  int pend_op [GROUPS][MAX_PENDING];
  int pend_member [GROUPS][MAX_PENDING];
  int pend_seq [GROUPS][MAX_PENDING];
  int pend_boundary [GROUPS][MAX_PENDING];
  bit pend_checked [GROUPS][MAX_PENDING];

  // A remove of a member whose lane still delivers gets no filler, so its
  // bytes are checked up to the boundary while remove_checked is set
  bit remove_checked;

  logic [31:0] fifo_word [GROUPS][FIFO_DEPTH];
  real fifo_time [GROUPS][FIFO_DEPTH];
  int fifo_head [GROUPS];
  int fifo_len [GROUPS];

  // Rate over whole rounds. For each group the bench keeps the times of the
  // first and last round completed while rate_window is set, and their count.
  bit rate_window;
  int rate_rounds [GROUPS];
  real rate_first [GROUPS];
  real rate_last [GROUPS];

  // Round completion times of one group, to see when a backlog has drained
  int pace_group;
  real pace_time [16];
  int pace_count;

  int tl_count;
  int tl_type;
  int tl_member [64];
  int tl_seq [64];
  int tl_start [64];
  int tl_join [64];

  function automatic void tl_load(int g);
    tl_count = sb_count[g];
    tl_type = sb_type[g];
    for (int i = 0; i < tl_count; i++) begin
      tl_member[i] = sb_member[g][i];
      tl_seq[i] = sb_seq[g][i];
      tl_start[i] = sb_start[g][i];
      tl_join[i] = sb_join[g][i];
    end
  endfunction

  function automatic void tl_store(int g);
    sb_count[g] = tl_count;
    for (int i = 0; i < tl_count; i++) begin
      sb_member[g][i] = tl_member[i];
      sb_seq[g][i] = tl_seq[i];
      sb_start[g][i] = tl_start[i];
      sb_join[g][i] = tl_join[i];
    end
  endfunction

  function automatic void tl_insert(int member, int seq, int start, int join_round);
    int i;
    i = tl_count;
    while (i > 0 && tl_seq[i - 1] > seq) begin
      tl_member[i] = tl_member[i - 1];
      tl_seq[i] = tl_seq[i - 1];
      tl_start[i] = tl_start[i - 1];
      tl_join[i] = tl_join[i - 1];
      i--;
    end
    tl_member[i] = member;
    tl_seq[i] = seq;
    tl_start[i] = start;
    tl_join[i] = join_round;
    tl_count++;
  endfunction

  function automatic void tl_remove(int member);
    int k;
    k = 0;
    for (int i = 0; i < tl_count; i++) begin
      if (tl_member[i] != member) begin
        tl_member[k] = tl_member[i];
        tl_seq[k] = tl_seq[i];
        tl_start[k] = tl_start[i];
        tl_join[k] = tl_join[i];
        k++;
      end
    end
    tl_count = k;
  endfunction

  function automatic logic [31:0] tl_word(int round_index, int w);
    logic [31:0] word;
    int p;
    int i;
    int n;
    int size;
    size = multiframe_bytes(tl_type);
    for (int q = 0; q < 4; q++) begin
      p = 4 * w + q;
      i = p % tl_count;
      n = 8 * (round_index - tl_join[i]) + p / tl_count;
      word = {word[23:0], payload_byte(tl_member[i], wrap(tl_start[i] + n / size, mfi_range(tl_type)), n % size)};
    end
    return word;
  endfunction

  function automatic logic [31:0] fifo_at(int g, int i);
    return fifo_word[g][(fifo_head[g] + i) % FIFO_DEPTH];
  endfunction

  function automatic void fifo_drop(int g, int n);
    fifo_head[g] = (fifo_head[g] + n) % FIFO_DEPTH;
    fifo_len[g] = fifo_len[g] - n;
  endfunction

  // While a remove is pending, the rounds take filler (0x00) for the
  // member's missing words, and a word that lands later is read a round
  // late, so none of that member's bytes are checked until it leaves,
  // unless the remove was posted as checked.
  function automatic bit tl_leaving(int g, int i);
    for (int p = 0; p < pend_count[g]; p++)
      if (pend_op[g][p] == OP_REMOVE && pend_member[g][p] == tl_member[i] && !pend_checked[g][p]) return 1'b1;
    return 1'b0;
  endfunction

  // Index of the first word of the round that differs from the list, or -1
  function automatic int tl_mismatch(int g, int round_index);
    logic [31:0] got;
    logic [31:0] expected;
    int p;
    for (int w = 0; w < 2 * tl_count; w++) begin
      got = fifo_at(g, w);
      expected = tl_word(round_index, w);
      if (got === expected) continue;
      for (int q = 0; q < 4; q++) begin
        p = 4 * w + q;
        if (got[31 - 8 * q -: 8] !== expected[31 - 8 * q -: 8] && !tl_leaving(g, p % tl_count))
          return w;
      end
    end
    return -1;
  endfunction

  // Members of the list joined at this round are at a word boundary
  function automatic bit tl_at_boundary(int round_index);
    int n;
    if (tl_count == 0) return 1'b0;
    n = 8 * (round_index - tl_join[0]);
    return n % (multiframe_bytes(tl_type) * boundary_step(tl_type)) == 0;
  endfunction

  function automatic int tl_mfi_at(int round_index);
    return wrap(tl_start[0] + 8 * (round_index - tl_join[0]) / multiframe_bytes(tl_type), mfi_range(tl_type));
  endfunction

  function automatic int tl_round_of(int mfi);
    int span;
    span = wrap(mfi - tl_start[0], mfi_range(tl_type));
    return tl_join[0] + span * multiframe_bytes(tl_type) / 8;
  endfunction

  function automatic void tl_apply(int g, int p, int start, int join_round);
    if (pend_op[g][p] == OP_ADD) tl_insert(pend_member[g][p], pend_seq[g][p], start, join_round);
    else tl_remove(pend_member[g][p]);
  endfunction

  function automatic void pend_delete(int g, int p);
    for (int i = p; i < pend_count[g] - 1; i++) begin
      pend_op[g][i] = pend_op[g][i + 1];
      pend_member[g][i] = pend_member[g][i + 1];
      pend_seq[g][i] = pend_seq[g][i + 1];
      pend_boundary[g][i] = pend_boundary[g][i + 1];
      pend_checked[g][i] = pend_checked[g][i + 1];
    end
    pend_count[g]--;
  endfunction

  // Look for the start MFI that makes the words a round 0, with the
  // current list or with every pending change applied. Returns 0 while
  // more words are needed, 1 when synchronised and 2 on no match.
  function automatic int sb_try_sync(int g);
    bit need_more;
    int variants;
    int mfi;
    logic [31:0] first;
    logic [31:0] word;
    int i;
    need_more = 1'b0;
    variants = pend_count[g] > 0 ? 2 : 1;
    for (int variant = 0; variant < variants; variant++) begin
      tl_load(g);
      if (variant == 1)
        for (int p = 0; p < pend_count[g]; p++) tl_apply(g, p, 0, 0);
      if (tl_count == 0) continue;
      if (fifo_len[g] < 2 * tl_count) begin
        need_more = 1'b1;
        continue;
      end
      first = fifo_at(g, 0);
      for (mfi = 0; mfi < mfi_range(tl_type); mfi++) begin
        if (payload_byte(tl_member[0], mfi, 0) != first[31:24]) continue;
        for (int q = 0; q < 4; q++) begin
          i = q % tl_count;
          word = {word[23:0], payload_byte(tl_member[i], mfi, q / tl_count)};
        end
        if (word !== first) continue;
        for (int m = 0; m < tl_count; m++) begin
          tl_start[m] = mfi;
          tl_join[m] = 0;
        end
        if (tl_mismatch(g, 0) >= 0) continue;
        if (mfi % boundary_step(tl_type) != 0)
          fail($sformatf("group %0d starts at MFI %0d, which is not a word boundary", g, mfi));
        tl_store(g);
        if (variant == 1) begin
          pend_count[g] = 0;
        end
        fifo_drop(g, 2 * tl_count);
        sb_round[g] = 1;
        sb_synced[g] = 1'b1;
        sb_syncs[g]++;
        sb_start_mfi[g] = mfi;
        sb_rounds[g]++;
        note($sformatf("group %0d aligned at MFI %0d with %0d members", g, mfi, tl_count));
        return 1;
      end
    end
    return need_more ? 0 : 2;
  endfunction

  function automatic void sb_process(int g);
    int result;
    int r;
    int due;
    int w;
    bit alt;
    for (int guard = 0; guard < 64 && fifo_len[g] > 0; guard++) begin
      if (!sb_synced[g]) begin
        result = sb_try_sync(g);
        if (result == 0) return;
        if (result == 2) begin
          if (!sb_resync_ok[g]) begin
            fail($sformatf("group %0d word 0x%08x at %0.3f us matches no round start", g, fifo_at(g, 0),
                           fifo_time[g][fifo_head[g]] / 1000.0));
            sb_resync_ok[g] = 1'b1;
          end
          sb_tolerated[g]++;
          fifo_drop(g, 1);
        end
        continue;
      end

      // changes due at this round
      r = sb_round[g];
      tl_load(g);
      for (int p = pend_count[g] - 1; p >= 0; p--) begin
        if (pend_boundary[g][p] < 0) continue;
        due = tl_round_of(pend_boundary[g][p]);
        if (due > r) continue;
        if (due < r)
          fail($sformatf("group %0d: change for boundary MFI %0d known only after the rounds passed it",
                         g, pend_boundary[g][p]));
        tl_apply(g, p, pend_boundary[g][p], r);
        pend_delete(g, p);
      end
      tl_store(g);

      if (tl_count == 0) begin
        fail($sformatf("group %0d sends words with no member listed", g));
        fifo_drop(g, fifo_len[g]);
        return;
      end
      if (fifo_len[g] < 2 * tl_count) return;
      w = tl_mismatch(g, r);
      if (w < 0) begin
        fifo_drop(g, 2 * tl_count);
        sb_round[g]++;
        sb_rounds[g]++;
        if (rate_window) begin
          if (rate_rounds[g] == 0) rate_first[g] = sb_last_time[g];
          rate_last[g] = sb_last_time[g];
          rate_rounds[g]++;
        end
        if (g == pace_group) begin
          pace_time[pace_count % 16] = sb_last_time[g];
          pace_count++;
        end
        continue;
      end

      // changes whose boundary is not known yet
      alt = 1'b0;
      if (tl_at_boundary(r)) begin
        for (int p = 0; p < pend_count[g]; p++)
          if (pend_boundary[g][p] < 0) begin
            tl_apply(g, p, tl_mfi_at(r), r);
            alt = 1'b1;
          end
      end
      if (alt) begin
        if (fifo_len[g] < 2 * tl_count) return;
        if (tl_mismatch(g, r) < 0) begin
          for (int p = pend_count[g] - 1; p >= 0; p--)
            if (pend_boundary[g][p] < 0) pend_delete(g, p);
          tl_store(g);
          fifo_drop(g, 2 * tl_count);
          sb_round[g]++;
          sb_rounds[g]++;
          continue;
        end
        tl_load(g);
      end

      if (sb_resync_ok[g]) begin
        sb_synced[g] = 1'b0;
        continue;
      end
      // After the first mismatch the group is realigned rather than
      // reported round by round
      fail($sformatf("group %0d round %0d word %0d at %0.3f us: expected 0x%08x, got 0x%08x",
                     g, r, w, fifo_time[g][(fifo_head[g] + w) % FIFO_DEPTH] / 1000.0, tl_word(r, w), fifo_at(g, w)));
      sb_resync_ok[g] = 1'b1;
      sb_synced[g] = 1'b0;
    end
  endfunction

  // Link monitor
  bit link_checked;
  bit hold_pending;
  logic [37:0] hold_word;
  longint link_words;

  always @(posedge core_clk) begin
    int g;
    if (core_rst_n !== 1'b1) begin
      if (link_checked && dfr_valid === 1'b1) fail("dfr_valid high during core reset");
      hold_pending <= 1'b0;
    end else if (link_checked) begin
      if (hold_pending && (dfr_valid !== 1'b1 || {dfr_group, dfr_data} !== hold_word))
        fail($sformatf("offered word changed before it moved: 0x%02x/0x%08x to valid %b 0x%02x/0x%08x",
                       hold_word[37:32], hold_word[31:0], dfr_valid, dfr_group, dfr_data));
      hold_pending <= dfr_valid === 1'b1 && dfr_ready !== 1'b1;
      if (ready_stall) dfr_ready <= 1'b0;
      else if (ready_period > 0) begin
        dfr_ready <= ready_phase == 0;
        ready_phase = (ready_phase + 1) % ready_period;
      end else if (ready_percent >= 100) dfr_ready <= 1'b1;
      else dfr_ready <= ($urandom % 100) < ready_percent;
      hold_word <= {dfr_group, dfr_data};
      if (dfr_valid === 1'b1 && dfr_ready === 1'b1) begin
        g = int'(dfr_group);
        link_words++;
        if (rr_left > 0) begin
          if (rr_group >= 0 && g != rr_group) begin
            if (rr_skip > 0) rr_skip--;
            else begin
              if (g != rr_next(rr_group))
                fail($sformatf("round of group %0d follows group %0d, expected group %0d next", g, rr_group,
                               rr_next(rr_group)));
              rr_left--;
            end
          end
          rr_group = g;
        end
        if ($isunknown({dfr_group, dfr_data})) begin
          fail($sformatf("unknown bits on the link: 0x%02x/0x%08x", dfr_group, dfr_data));
        end else if (g >= GROUPS || sb_count[g] == 0) begin
          fail($sformatf("word 0x%08x for group %0d, which has no members", dfr_data, g));
        end else if (fifo_len[g] >= FIFO_DEPTH) begin
          fail($sformatf("group %0d: words pile up unchecked", g));
        end else begin
          fifo_word[g][(fifo_head[g] + fifo_len[g]) % FIFO_DEPTH] = dfr_data;
          fifo_time[g][(fifo_head[g] + fifo_len[g]) % FIFO_DEPTH] = $realtime;
          fifo_len[g]++;
          sb_words[g]++;
          sb_last_time[g] = $realtime;
          sb_process(g);
        end
      end
    end
  end

  // Link progress. A group under flow_watch must deliver a word at least
  // every few word times of its type while dfr_ready is not held low.
  bit [GROUPS-1:0] flow_groups;
  real flow_since [GROUPS];

  task automatic flow_watch(input int g, input bit on);
    flow_groups[g] = on;
    flow_since[g] = $realtime;
  endtask

  initial begin : flow_check
    real last;
    real limit;
    forever begin
      #(10000.0);
      for (int g = 0; g < GROUPS; g++) begin
        if (!flow_groups[g]) continue;
        if (ready_stall || core_hold) flow_since[g] = $realtime;
        last = sb_last_time[g] > flow_since[g] ? sb_last_time[g] : flow_since[g];
        limit = sb_type[g] == VC12 ? 150000.0 : 20000.0;
        if ($realtime - last > limit) begin
          fail($sformatf("no word for group %0d in %0.1f us", g, ($realtime - last) / 1000.0));
          flow_groups[g] = 1'b0;
        end
      end
    end
  end

  // Register port rules: no acknowledge while either end is in reset
  always @(posedge reg_clk) begin
    if (link_checked && (reg_rst_n !== 1'b1 || core_rst_n !== 1'b1) && reg_ack === 1'b1)
      fail("reg_ack high while a reset is asserted");
  end

  // Scoreboard set-up
  function automatic int member_number(int lane, int slot);
    return lane * 64 + slot;
  endfunction

  function automatic void sb_clear(int g);
    sb_count[g] = 0;
    sb_synced[g] = 1'b0;
    sb_round[g] = 0;
    pend_count[g] = 0;
    fifo_len[g] = 0;
  endfunction

  function automatic void sb_add_now(int g, int lane, int slot, int seq);
    tl_load(g);
    tl_type = slot_type(lane, slot);
    sb_type[g] = tl_type;
    tl_insert(member_number(lane, slot), seq, 0, 0);
    tl_store(g);
    sb_synced[g] = 1'b0;
  endfunction

  function automatic void sb_remove_now(int g, int member);
    tl_load(g);
    tl_remove(member);
    tl_store(g);
    sb_synced[g] = 1'b0;
  endfunction

  // Commands
  logic [31:0] cmd_status;

  // group's newest N2 label at posting and at scheduling
  int cmd_posted_label;
  int cmd_scheduled_label;

  task automatic wait_not_busy(input real limit_ns);
    real start;
    start = $realtime;
    reg_read(ADDR_CMD_STATUS, cmd_status);
    while (cmd_status[0] === 1'b1) begin
      if ($realtime - start > limit_ns) begin
        fail("CMD_STATUS stays busy");
        return;
      end
      #500.0;
      reg_read(ADDR_CMD_STATUS, cmd_status);
    end
  endtask

  // Posts a command and returns once it is no longer busy. A refusal must
  // match `reason` (0 for none, -1 for any outcome). An accepted command to
  // an enabled group is handed to the scoreboard with its boundary.
  task automatic command_body(input int op, input int lane, input int slot, input int g, input int seq,
                              input bit enabled, input int reason);
    int member;
    int p;
    real posted;
    member = member_number(lane, slot);
    wait_not_busy(4.0e6);

    // The scoreboard learns of a change to a running group before it is
    // posted, because filler for a pending remove can start at once.
    p = -1;
    if (enabled && reason == 0) begin
      p = pend_count[g];
      pend_op[g][p] = op;
      pend_member[g][p] = member;
      pend_seq[g][p] = seq;
      pend_boundary[g][p] = -1;
      pend_checked[g][p] = op == OP_REMOVE && remove_checked;
      pend_count[g]++;
    end
    reg_write(ADDR_CMD, {6'h0, 2'(op), 4'h0, 6'(seq), 6'(g), 8'(member)});
    posted = $realtime;
    cmd_posted_label = g < GROUPS ? n2_label[g] : -1;
    wait_not_busy(4.0e6);
    cmd_scheduled_label = g < GROUPS ? n2_label[g] : -1;
    note($sformatf("%s member %0d group %0d sequence %0d: status 0x%08x after %0.1f us",
                   op == OP_ADD ? "add" : op == OP_REMOVE ? "remove" : "command", member, g, seq, cmd_status,
                   ($realtime - posted) / 1000.0));
    if (reason < 0) begin
      if (cmd_status[0] === 1'b1) fail($sformatf("command 0x%0x on member %0d stays busy", op, member));
      return;
    end
    if (reason != 0) begin
      if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != reason)
        fail($sformatf("command on member %0d: expected refusal %0d, status 0x%08x", member, reason, cmd_status));
      return;
    end
    if (cmd_status[0] === 1'b1) return;
    if (cmd_status[2] === 1'b1) begin
      fail($sformatf("command on member %0d refused, status 0x%08x", member, cmd_status));
      for (int i = pend_count[g] - 1; i >= 0; i--)
        if (pend_member[g][i] == member && pend_boundary[g][i] < 0) pend_delete(g, i);
      return;
    end
    if (!enabled) begin
      if (cmd_status[1] !== 1'b1) fail($sformatf("command on disabled group %0d not done", g));
      if (op == OP_ADD) sb_add_now(g, lane, slot, seq);
      else sb_remove_now(g, member);
      return;
    end

    // still pending unless the rounds have already applied it
    for (int i = 0; i < pend_count[g]; i++)
      if (pend_member[g][i] == member && pend_boundary[g][i] < 0) pend_boundary[g][i] = int'(cmd_status[19:8]);
    if (int'(cmd_status[19:8]) % boundary_step(sb_type[g]) != 0)
      fail($sformatf("boundary MFI %0d is not a word boundary", cmd_status[19:8]));
  endtask

  task automatic wait_done_body(input real limit_ns);
    real start;
    start = $realtime;
    reg_read(ADDR_CMD_STATUS, cmd_status);
    while (cmd_status[1] !== 1'b1) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("command not done, status 0x%08x", cmd_status));
        return;
      end
      #2000.0;
      reg_read(ADDR_CMD_STATUS, cmd_status);
    end
  endtask

  // Set-up tasks
  task automatic start_clocks_and_resets();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ready_stall = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lane_rst_n = 4'b0;
    for (int i = 0; i < 4; i++) lane_run[i] = 1'b1;
    #200.0;
    link_checked = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    lane_rst_n = 4'hF;
  endtask

  task automatic wait_init();
    logic [31:0] data;
    real start;
    start = $realtime;
    do begin
      reg_read(ADDR_STATUS, data);
      if ($realtime - start > 200000.0) begin
        fail("STATUS init done never set");
        return;
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic configure_lane_body(input int lane);
    logic [15:0] control;
    control = lane_vc4[lane] ? 16'h0001 : {12'h0, lane_tu12[lane], 1'b0};
    lane_cfg_write(lane, CFG_LANE_CTRL, control);
    for (int s = 0; s < 63; s++)
      if (slot_type(lane, s) >= 0) lane_cfg_write(lane, CFG_SLOT + s, 16'h8000 | 16'(s));
  endtask

  task automatic wait_locked_body(input int lane, input int slot, input real limit_ns);
    logic [15:0] state;
    real start;
    start = $realtime;
    lane_cfg_read(lane, CFG_MEMBER_STATE + slot, state);
    while (state[12] !== 1'b1) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("member %0d never locks its MFI", member_number(lane, slot)));
        return;
      end
      #10000.0;
      lane_cfg_read(lane, CFG_MEMBER_STATE + slot, state);
    end
    note($sformatf("member %0d locked, last MFI %0d", member_number(lane, slot), state[11:0]));
  endtask

  function automatic int lane_bytes(int lane);
    int bytes;
    bytes = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (!group_on[g]) continue;
      for (int i = 0; i < sb_count[g]; i++)
        if (sb_member[g][i] / 64 == lane)
          bytes += sb_type[g] == VC4 ? 2340 : sb_type[g] == VC3 ? 756 : 34;
    end
    return bytes;
  endfunction

  task automatic enable_group(input int g);
    real limit;
    if (!brisk_mode) warm_end();
    group_on[g] = 1'b1;
    if (brisk_mode) begin
      limit = 2.0 / 3.0 * FRAME_BYTES * brisk_lane_ns / brisk_core_ns / 3.125;
      for (int i = 0; i < 4; i++)
        if (lane_bytes(i) > limit)
          fail($sformatf("lane %0d would carry %0d payload bytes a frame in brisk mode, at most %0.0f", i,
                         lane_bytes(i), limit));
    end
    sb_synced[g] = 1'b0;
    sb_resync_ok[g] = 1'b0;
    fifo_len[g] = 0;
    reg_write(ADDR_GROUP_CTRL + 12'(g), 32'h1);
  endtask

  // Words still on their way when the group stops are not checked
  task automatic disable_group(input int g);
    group_on[g] = 1'b0;
    flow_groups[g] = 1'b0;
    sb_resync_ok[g] = 1'b1;
    reg_write(ADDR_GROUP_CTRL + 12'(g), 32'h0);
  endtask

  task automatic wait_running_body(input int g, input real limit_ns);
    logic [31:0] data;
    real start;
    start = $realtime;
    reg_read(ADDR_GROUP_STATUS + 12'(g), data);
    while (data[1:0] !== 2'd2 || !sb_synced[g]) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("group %0d not running, GROUP_STATUS 0x%08x, %0d words seen", g, data, sb_words[g]));
        return;
      end
      #5000.0;
      reg_read(ADDR_GROUP_STATUS + 12'(g), data);
    end
    note($sformatf("group %0d running, GROUP_STATUS 0x%08x", g, data));
    sb_resync_ok[g] = 1'b0;
  endtask

  task automatic expect_group_body(input int g, input int members, input int loa_min, input int loa_max);
    logic [31:0] data;
    reg_read(ADDR_GROUP_STATUS + 12'(g), data);
    if (data[1:0] !== 2'd2) fail($sformatf("group %0d state %0d, expected running", g, data[1:0]));
    if (int'(data[15:8]) != members) fail($sformatf("group %0d lists %0d members, expected %0d", g, data[15:8], members));
    if (int'(data[23:16]) < loa_min || int'(data[23:16]) > loa_max)
      fail($sformatf("group %0d loss of alignment count %0d, expected %0d to %0d", g, data[23:16], loa_min, loa_max));
  endtask

  task automatic wait_member_active(input int lane, input int slot, input real limit_ns);
    logic [31:0] data;
    real start;
    start = $realtime;
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(lane, slot)), data);
    while (data[13:12] !== 2'd2) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("member %0d never active, MEMBER_STATUS 0x%08x", member_number(lane, slot), data));
        return;
      end
      #5000.0;
      reg_read(ADDR_MEMBER_STATUS + 12'(member_number(lane, slot)), data);
    end
  endtask

  // Paged bit and pages held, within the bounds that the lead gives
  task automatic check_paged(input int lane, input int slot, input int pages_min, input int pages_max);
    logic [31:0] data;
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(lane, slot)), data);
    if (data[14] !== (pages_max > 0) || int'(data[23:16]) < pages_min || int'(data[23:16]) > pages_max)
      fail($sformatf("MEMBER_STATUS of %0d is 0x%08x, expected %0d to %0d pages held", member_number(lane, slot),
                     data, pages_min, pages_max));
  endtask

  // Pool balance. The free pages and the pages held by the given members,
  // which must be every member that can hold a page at the time, add up to
  // the 112 pages of the pool. The sum is read again if a page moved
  // between the reads.
  task automatic check_pool_balance(input int members [], input string label);
    logic [31:0] free_first;
    logic [31:0] free_last;
    logic [31:0] status;
    int held;
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(ADDR_FREE_PAGES, free_first);
      held = 0;
      for (int i = 0; i < members.size(); i++) begin
        reg_read(ADDR_MEMBER_STATUS + 12'(members[i]), status);
        held += int'(status[23:16]);
      end
      reg_read(ADDR_FREE_PAGES, free_last);
      if (free_last[7:0] == free_first[7:0]) break;
    end
    note($sformatf("%s: %0d pages free and %0d held", label, free_last[7:0], held));
    if (int'(free_last[7:0]) + held != 112)
      fail($sformatf("%s: %0d pages free and %0d held, expected 112 in all", label, free_last[7:0], held));
  endtask

  task automatic expect_group_loss(input int g);
    logic [31:0] data;
    reg_read(ADDR_GROUP_STATUS + 12'(g), data);
    if (data[23:16] == 8'd0) fail($sformatf("group %0d shows no loss of alignment, GROUP_STATUS 0x%08x", g, data));
  endtask

  task automatic expect_member_body(input int lane, input int slot, input int g, input int seq);
    logic [31:0] data;
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(lane, slot)), data);
    if (int'(data[5:0]) != g || int'(data[11:6]) != seq || data[13:12] !== 2'd2)
      fail($sformatf("MEMBER_STATUS of %0d is 0x%08x, expected group %0d sequence %0d active",
                     member_number(lane, slot), data, g, seq));
  endtask

  task automatic print_free_pages_body(string label);
    logic [31:0] data;
    reg_read(ADDR_FREE_PAGES, data);
    $display("FIGURE free_pages_%s %0d", label, data[7:0]);
    $display("FIGURE reserve_%s %0d", label, data[15:8]);
  endtask


  // Task server. The tests call the tasks below through one process,
  // for the same reason as the register port.
  localparam int JOB_COMMAND = 1;
  localparam int JOB_WAIT_DONE = 2;
  localparam int JOB_WAIT_LOCKED = 3;
  localparam int JOB_WAIT_RUNNING = 4;
  localparam int JOB_EXPECT_GROUP = 5;
  localparam int JOB_EXPECT_MEMBER = 6;
  localparam int JOB_REG_EXPECT = 7;
  localparam int JOB_FREE_PAGES = 8;
  localparam int JOB_CONFIGURE_LANE = 9;

  int job_kind;
  int job_arg [7];
  real job_limit;
  string job_label;
  bit job_busy;

  task automatic job(input int kind, input int a0, input int a1, input int a2, input int a3,
                     input int a4, input int a5, input int a6, input real limit_ns);
    job_kind = kind;
    job_arg = '{a0, a1, a2, a3, a4, a5, a6};
    job_limit = limit_ns;
    job_busy = 1'b1;
    while (job_busy) @(job_busy);
  endtask

  initial begin : task_server
    job_busy = 1'b0;
    forever begin
      while (!job_busy) @(job_busy);
      case (job_kind)
        JOB_COMMAND: command_body(job_arg[0], job_arg[1], job_arg[2], job_arg[3], job_arg[4], job_arg[5] != 0, job_arg[6]);
        JOB_WAIT_DONE: wait_done_body(job_limit);
        JOB_WAIT_LOCKED: wait_locked_body(job_arg[0], job_arg[1], job_limit);
        JOB_WAIT_RUNNING: wait_running_body(job_arg[0], job_limit);
        JOB_EXPECT_GROUP: expect_group_body(job_arg[0], job_arg[1], job_arg[2], job_arg[3]);
        JOB_EXPECT_MEMBER: expect_member_body(job_arg[0], job_arg[1], job_arg[2], job_arg[3]);
        JOB_REG_EXPECT: reg_expect_body(12'(job_arg[0]), 32'(job_arg[1]), 32'(job_arg[2]));
        JOB_FREE_PAGES: print_free_pages_body(job_label);
        JOB_CONFIGURE_LANE: configure_lane_body(job_arg[0]);
        default: fail("unknown task request");
      endcase
      job_busy = 1'b0;
    end
  end

  task automatic command(input int op, input int lane, input int slot, input int g, input int seq,
                         input bit enabled, input int reason);
    job(JOB_COMMAND, op, lane, slot, g, seq, int'(enabled), reason, 0.0);
  endtask

  task automatic wait_done(input real limit_ns);
    job(JOB_WAIT_DONE, 0, 0, 0, 0, 0, 0, 0, limit_ns);
  endtask

  task automatic wait_locked(input int lane, input int slot, input real limit_ns);
    job(JOB_WAIT_LOCKED, lane, slot, 0, 0, 0, 0, 0, limit_ns);
  endtask

  task automatic wait_running(input int g, input real limit_ns);
    job(JOB_WAIT_RUNNING, g, 0, 0, 0, 0, 0, 0, limit_ns);
  endtask

  task automatic expect_group(input int g, input int members, input int loa_min, input int loa_max);
    job(JOB_EXPECT_GROUP, g, members, loa_min, loa_max, 0, 0, 0, 0.0);
  endtask

  task automatic expect_member(input int lane, input int slot, input int g, input int seq);
    job(JOB_EXPECT_MEMBER, lane, slot, g, seq, 0, 0, 0, 0.0);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    job(JOB_REG_EXPECT, int'(address), int'(mask), int'(value), 0, 0, 0, 0, 0.0);
  endtask

  task automatic print_free_pages(input string label);
    job_label = label;
    job(JOB_FREE_PAGES, 0, 0, 0, 0, 0, 0, 0, 0.0);
  endtask

  task automatic configure_lane(input int lane);
    job(JOB_CONFIGURE_LANE, lane, 0, 0, 0, 0, 0, 0, 0.0);
  endtask

  // Waits for the next falling edge of a lane clock. All such waits go
  // through watch_lane, so that the simulator keeps a single trigger for
  // them rather than one per waiting expression.
  int watch_lane;

  task automatic lane_edge(input int lane);
    watch_lane = lane;
    @(negedge lane_clk[watch_lane]);
  endtask

  // Waits for the lane's next frame start, so a path change lands on it
  task automatic wait_frame(input int lane);
    int frame;
    frame = lane_frame(lane);
    while (lane_frame(lane) == frame) lane_edge(lane);
  endtask

  task automatic run_for(input real ns);
    #(ns);
  endtask

  // Scoreboard drained and every listed group checked
  task automatic final_checks();
    foreach (late_misses[i]) fail(late_misses[i]);
    for (int g = 0; g < GROUPS; g++) begin
      if (sb_words[g] > 0)
        note($sformatf("group %0d: %0d words, %0d rounds checked, %0d alignments, %0d words skipped in restarts",
                       g, sb_words[g], sb_rounds[g], sb_syncs[g], sb_tolerated[g]));
      if (fifo_len[g] >= 2 * sb_count[g] && sb_count[g] > 0 && sb_synced[g])
        fail($sformatf("group %0d has %0d words left unchecked", g, fifo_len[g]));
    end
  endtask

  // Generator agreement with the reference model
  logic [31:0] model_rounds [4800];
  logic [10:0] model_bus [12150];

  task automatic check_model_vectors();
    int saved_start;
    bit saved_vc4;
    logic [2:0] saved_tu12;
    int saved_offset [63];
    int saved_pointer [63];
    int bad;
    $readmemh("tests/cases/rounds_vc4_4v.hex", model_rounds);
    $readmemh("tests/cases/tbus_lane2_mixed.hex", model_bus);

    tl_type = VC4;
    tl_count = 0;
    tl_insert(member_number(3, 0), 0, 4094, 0);
    tl_insert(member_number(0, 0), 1, 4094, 0);
    tl_insert(member_number(1, 0), 2, 4094, 0);
    tl_insert(member_number(2, 0), 3, 4094, 0);
    bad = 0;
    for (int w = 0; w < 4800; w++)
      if (tl_word(w / 8, w % 8) !== model_rounds[w]) bad++;
    if (bad != 0) fail($sformatf("round generator disagrees with the model in %0d words", bad));

    saved_start = lane_start[2];
    saved_vc4 = lane_vc4[2];
    saved_tu12 = lane_tu12[2];
    for (int s = 0; s < 63; s++) begin
      saved_offset[s] = mfi_offset[2][s];
      saved_pointer[s] = pointer[2][s];
      mfi_offset[2][s] = 100 + s;
      pointer[2][s] = s * 7 % 140;
    end
    lane_start[2] = 1000;
    lane_vc4[2] = 1'b0;
    lane_tu12[2] = 3'b110;
    bad = 0;
    for (int n = 0; n < 12150; n++)
      if (bus_byte(2, n) !== model_bus[n]) bad++;
    if (bad != 0) fail($sformatf("bus generator disagrees with the model in %0d bytes", bad));
    lane_start[2] = saved_start;
    lane_vc4[2] = saved_vc4;
    lane_tu12[2] = saved_tu12;
    for (int s = 0; s < 63; s++) begin
      mfi_offset[2][s] = saved_offset[s];
      pointer[2][s] = saved_pointer[s];
    end
  endtask

  task automatic warm(input bit on);
    bit mode;
    mode = on && warm_lane_ns > 0.0;
    if (mode != warm_mode || brisk_mode) clock_resync = 1'b1;
    warm_mode = mode;
    brisk_mode = 1'b0;
  endtask

  task automatic brisk(input bit on);
    if (on != brisk_mode || on != warm_mode) clock_resync = 1'b1;
    brisk_mode = on;
    warm_mode = on;
  endtask

  task automatic lock_clock(input bit on);
    if (on != lock_mode && warm_mode) clock_resync = 1'b1;
    lock_mode = on;
  endtask

  // The first VC-4 marker after a core reset picks the member that paces
  // the MFI step, so a run may have one lane framed and sending markers
  // before the others are configured. A frame and two rows bring its first
  // J1 and C2.
  task automatic bring_up(input int first_lane = -1);
    logic [15:0] status;
    real start;
    start_clocks_and_resets();
    wait_init();
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4444_4301);
    reg_expect(ADDR_ROUND_LIMIT, 32'h0000_FFFF, 32'h0000_1000);
    if (first_lane >= 0) begin
      configure_lane(first_lane);
      warm(1'b1);
      start = $realtime;
      do lane_cfg_read(first_lane, CFG_LANE_STATUS, status);
      while (status[0] !== 1'b1 && $realtime - start < 200000.0);
      if (status[0] !== 1'b1) fail($sformatf("lane %0d never locks its frame", first_lane));
      run_for(1.3 * FRAME_BYTES * (warm_mode ? warm_lane_ns : 51.44));
    end
    for (int i = 0; i < 4; i++)
      if (i != first_lane) configure_lane(i);
  endtask

  // Warm-up lasts until the next group is enabled, so the adds to disabled
  // groups, which wait for markers, also run on the fast lane clock. Lock
  // takes at most `frames` frames: for VC-4 and VC-3 up to 16 to the first
  // multiframe start, two sequences of 16 and the two frames that carry
  // MFI2, which is 50.
  task automatic lock_members(input int lanes [], input int slots [], input int frames);
    warm(1'b1);
    lock_clock(1'b1);
    for (int i = 0; i < lanes.size(); i++) wait_locked(lanes[i], slots[i], frames * FRAME_BYTES * shared_lane_ns());
    lock_clock(1'b0);
  endtask

  // A member left armed in warm-up (a remove that never completed) can
  // overflow its elastic buffer at the fast lane clock, which the
  // specification does not cover, so this is reported and cleared only.
  task automatic warm_end();
    logic [15:0] status;
    if (!warm_mode) return;
    warm(1'b0);
    brisk_mode = 1'b0;
    for (int i = 0; i < 4; i++) begin
      lane_cfg_read(i, CFG_LANE_STATUS, status);
      if (status[2] === 1'b1) begin
        note($sformatf("lane %0d elastic buffer overflowed in warm-up, LANE_STATUS 0x%04x", i, status));
        lane_cfg_write(i, CFG_LANE_STATUS, 16'h0004);
      end
    end
  endtask

  // Four VC-4 members in one VC-4-4v group, the slowest at sequence 0, in
  // the highest group number
  task automatic test_workload();
    localparam int G = 15;
    longint words_before;
    int rounds_before;
    real figure;
    real round_period;
    real release_time;
    real drain_ns;
    mfi_offset[0][0] = 111;
    mfi_offset[1][0] = 107;
    mfi_offset[2][0] = 109;
    mfi_offset[3][0] = 110;
    lane_start = '{0, 500, 1700, 1200};
    lane_ppm = '{20.0, -20.0, 10.0, -5.0};
    lane_duty = '{0.45, 0.55, 0.50, 0.47};
    bring_up();
    lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);
    command(OP_ADD, 1, 0, G, 0, 1'b0, 0);
    command(OP_ADD, 3, 0, G, 1, 1'b0, 0);
    command(OP_ADD, 0, 0, G, 2, 1'b0, 0);
    command(OP_ADD, 2, 0, G, 3, 1'b0, 0);
    enable_group(G);
    wait_running(G, 3.0e6);
    flow_watch(G, 1'b1);
    run_for(25000.0);

    // payload rate over four whole frames
    words_before = sb_words[G];
    rounds_before = sb_rounds[G];
    $display("FIGURE window_start_ns %0.0f", $realtime);
    run_for(4 * 125000.0);
    $display("FIGURE window_end_ns %0.0f", $realtime);
    figure = real'(sb_words[G] - words_before) * 32.0 / (4 * 125000.0) * 1000.0;
    $display("FIGURE payload_mbps %0.2f", figure);
    if (figure < 595.0) fail($sformatf("payload rate %0.2f Mbit/s is below 595", figure));
    round_period = 4 * 125000.0 / real'(sb_rounds[G] - rounds_before);
    pace_group = G;
    expect_group(G, 4, 0, 0);
    expect_member(1, 0, G, 0);
    expect_member(2, 0, G, 3);
    check_paged(0, 0, 16, 20);
    check_paged(1, 0, 0, 0);
    print_free_pages("workload");

    // dfr_ready low for 1 us in every 30 us
    for (int i = 0; i < 3; i++) begin
      run_for(29000.0);
      ready_stall = 1'b1;
      run_for(1000.0);
      ready_stall = 1'b0;
    end

    // 200 us stall. The backlog has drained once 16 rounds in a row come at
    // the arrival pace again rather than back to back.
    ready_stall = 1'b1;
    run_for(200000.0);
    ready_stall = 1'b0;
    release_time = $realtime;
    pace_count = 0;
    drain_ns = -1.0;
    while (drain_ns < 0.0 && $realtime - release_time < 300000.0) begin
      run_for(500.0);
      if (pace_count >= 16 && pace_time[(pace_count - 1) % 16] - pace_time[pace_count % 16] > 15 * 0.75 * round_period)
        drain_ns = pace_time[pace_count % 16] - release_time;
    end
    $display("FIGURE drain_us %0.1f", drain_ns / 1000.0);
    if (drain_ns < 0.0 || drain_ns > 60000.0)
      fail($sformatf("backlog of a 200 us stall not drained within 60 us (%0.1f us)", drain_ns / 1000.0));
    run_for(20000.0);
    expect_group(G, 4, 0, 0);
    print_free_pages("after_stall");
  endtask

  function automatic int member_seq(int g, int member);
    for (int i = 0; i < sb_count[g]; i++)
      if (sb_member[g][i] == member) return sb_seq[g][i];
    return -1;
  endfunction

  function automatic int member_start_mfi(int g, int member);
    for (int i = 0; i < sb_count[g]; i++)
      if (sb_member[g][i] == member) return sb_start[g][i];
    return -1;
  endfunction

  // Time at which the last byte of word w of a VC-3 member, counted from
  // byte 0 of its start MFI, goes out on its lane, from the lane's byte
  // count now
  function automatic real vc3_word_time(int lane, int slot, int start_mfi, int w);
    int p;
    int index;
    int frame;
    int count;
    p = 8 * w + 7;
    index = p % 756;
    frame = lane_frame(lane) + wrap(start_mfi + p / 756 - member_mfi(lane, slot, lane_frame(lane)) + 2048, 4096) - 2048;
    count = frame * FRAME_BYTES + index / 84 * 270 + 12 + 3 * (index % 84 + 2) + slot / 21 - lane_start[lane];
    return $realtime + real'(count - lane_count[lane]) * lane_period_ns(lane);
  endfunction

  // Group start just before or just after the N2 that first shows a new MFI
  // in the group (R14). The target must be at least two multiframes past the
  // newest MFI that the top has seen, which is the new MFI less one before
  // its N2 and the new MFI after it. The target may come later, because the
  // aligner can choose it some time after the enable.
  int start_least [GROUPS];

  task automatic start_near_n2(input int g, input bit after);
    int label;
    if (!after) begin
      label = near_n2_label[g];
      while (near_n2_label[g] == label) lane_edge(0);
      label = near_n2_label[g];
      enable_group(g);
      if (n2_label[g] == label) fail($sformatf("group %0d: N2 of MFI %0d went out before the enable", g, label));
      start_least[g] = wrap(label + 1, 1024);
    end else begin
      label = n2_label[g];
      while (n2_label[g] == label) lane_edge(0);
      label = n2_label[g];
      run_for(4000.0);
      enable_group(g);
      start_least[g] = wrap(label + 2, 1024);
    end
    note($sformatf("group %0d enabled %s the N2 of MFI %0d", g, after ? "after" : "before", label));
  endtask

  task automatic check_start(input int g);
    int late;
    late = wrap(sb_start_mfi[g] - start_least[g], 1024);
    if (late >= 512) fail($sformatf("group %0d started at MFI %0d, before %0d", g, sb_start_mfi[g], start_least[g]));
    else note($sformatf("group %0d started at MFI %0d, %0d after the earliest allowed", g, sb_start_mfi[g], late));
  endtask

  // Admission over an enabled and a disabled group (R12). Two members of
  // lane 0 fall 80 container bytes (286 us) behind by a path change, so every
  // other member leads them by more than four word times and needs two
  // pages. Group 0 keeps the first of them and 30 more members, and is
  // enabled. Group 4 is built from the second while disabled, and its 27th
  // paged member would make 60 + 54 = 114 pages of 112.
  //
  // A start beside them. Group 2 is rebuilt while disabled from 50 members
  // of lane 3 and 13 of lane 2, none of them a leader or member 210, so
  // that all 63 lead by less than four word times and admission counts 0
  // pages for it. Its start walks its members four times at about 6.4 us
  // a lane operation, 0.4 ms a walk. It is enabled 350 us after an N2 of
  // its members, so that T is chosen late in its multiframe and the members
  // land while the confirming reads still run. It is started with the
  // pool's 112 pages admitted to groups 0 and 4, while the host reads lane
  // 3's MEMBER_STATE words back to back. Its rounds must release it as its
  // last member lands, so that no member leaves its ring and no grant finds
  // the pool empty. Its one loss of alignment is the pointer jump's.
  task automatic test_admission();
    logic [31:0] status;
    real enabled_at;
    int polls;
    int reference_a;
    int reference_b;
    int idle_count;
    int idle [64];
    int kept;
    int accepted;
    int m;
    int count;
    real jump;
    logic [15:0] state;
    reference_a = member_number(0, 4);
    reference_b = member_number(0, 8);

    // The jump comes after K4, so the lane's MFI check sees no payload byte
    // in its place.
    while (tu_position[0][4] < 106) lane_edge(0);
    pointer[0][4] += 80;
    pointer[0][8] += 80;
    count = n2_count[0][8];
    jump = $realtime;

    // The removes go out before the markers show the jump, so that the
    // removed members leave group 0 with no pages counted.
    idle_count = 0;
    kept = 0;
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 63; s++) begin
        m = member_number(i, s);
        if ((s + i) % 4 != 0 || m == reference_a) continue;
        if (m != reference_b && kept < 30) begin
          kept++;
          continue;
        end
        command(OP_REMOVE, i, s, 0, member_seq(0, m), 1'b0, 0);
        if (m != reference_b) begin
          idle[idle_count] = m;
          idle_count++;
        end
      end

    // Group 2 rebuilt. It keeps lane 3's slots 3 mod 4 and lane 2's slots
    // 0 mod 4 below 52, at their sequence numbers, and takes lane 3's other
    // slots but 18, and those 1 mod 4 that group 4 takes below, at the
    // sequence numbers left. Removed members count until the window after
    // next, long before group 2 is enabled below.
    for (int s = 0; s < 63; s++) begin
      if (s % 4 == 2) command(OP_REMOVE, 0, s, 2, s, 1'b0, 0);
      if (s % 4 == 1) command(OP_REMOVE, 1, s, 2, s, 1'b0, 0);
      if (s % 4 == 0 && s >= 52) command(OP_REMOVE, 2, s, 2, s, 1'b0, 0);
      if (s % 4 == 2 && s != 18) command(OP_REMOVE, 3, s, 1, s, 1'b0, 0);
      if (s % 4 == 0) command(OP_REMOVE, 3, s, 3, s, 1'b0, 0);
    end
    m = 0;
    for (int s = 0; s < 63; s++) begin
      if (s % 4 == 2 && s != 18 || s % 4 == 1 && s >= 49) command(OP_ADD, 3, s, 2, s, 1'b0, 0);
      if (s % 4 == 1 && s < 49 || s == 18 || s % 4 == 0 && s >= 52) begin
        command(OP_ADD, 3, 4 * m, 2, s, 1'b0, 0);
        m++;
      end
    end
    for (int s = 0; s < 63; s++) begin
      watch_group[0][s] = watch_group[0][s] == 2 ? -1 : watch_group[0][s];
      watch_group[1][s] = watch_group[1][s] == 2 ? -1 : watch_group[1][s];
      watch_group[2][s] = s % 4 == 0 && s < 52 ? 2 : watch_group[2][s];
      watch_group[3][s] = s % 4 == 1 && s < 49 || s == 18 ? watch_group[3][s] : 2;
    end

    // The repeated bytes bring one more N2 before the next V5, and the
    // markers of both members follow the N2 after it. Group 0 counts the
    // new needs from its members' first markers in a window of 632 us, so
    // the adds to group 4 wait two windows after the jump.
    while (n2_count[0][8] < count + 2) lane_edge(0);
    run_for(10000.0);
    lane_cfg_read(0, CFG_MEMBER_STATE + 4, state);
    if (state[12] !== 1'b1 || state[15] !== 1'b1)
      fail($sformatf("MEMBER_STATE of lane 0 slot 4 is 0x%04x after a path change, expected locked with a continuity error", state));

    if ($realtime - jump < 1.3e6) run_for(1.3e6 - ($realtime - jump));
    print_free_pages("admission_first");
    enable_group(0);
    command(OP_ADD, 0, 8, 4, 0, 1'b0, 0);
    accepted = 0;
    for (int k = 1; k <= 27; k++) begin
      command(OP_ADD, idle[k - 1] / 64, idle[k - 1] % 64, 4, k, 1'b0, k < 27 ? 0 : 2);
      if (cmd_status[2:0] == 3'b010) accepted++;
    end
    $display("FIGURE admission_second_accepted %0d", accepted);
    print_free_pages("admission_second");

    // both groups past a page time (1.88 ms), R12
    enable_group(4);
    wait_running(0, 4.0e6);
    wait_running(4, 4.0e6);
    flow_watch(0, 1'b1);
    flow_watch(4, 1'b1);
    run_for(1.95e6);
    expect_group(0, 31, 0, 0);
    expect_group(4, 27, 0, 0);
    print_free_pages("admission_running");

    // group 2's start under host reads of lane 3
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    polls = n2_label[2];
    while (n2_label[2] == polls) lane_edge(0);
    run_for(350000.0);
    enable_group(2);
    enabled_at = $realtime;
    reg_read(ADDR_GROUP_CTRL + 12'd2, status);
    if (status[0] !== 1'b1)
      fail($sformatf("group 2 with no paged member not enabled beside groups 0 and 4 (GROUP_CTRL 0x%08x)", status));
    polls = 0;
    do begin
      for (int k = 0; k < 4; k++) lane_cfg_read(3, CFG_MEMBER_STATE + 4 * k, state);
      reg_read(ADDR_GROUP_STATUS + 12'd2, status);
      polls++;
    end while (status[1:0] !== 2'd2 && $realtime - enabled_at < 4.0e6);
    note($sformatf("group 2 running %0.1f us after its enable, %0d rounds of host reads", ($realtime - enabled_at) / 1000.0, polls));
    wait_running(2, 1.0e6);
    for (int s = 0; s < 63; s++) begin
      if (s % 4 == 0 && s < 52) check_paged(2, s, 0, 0);
      if (!(s % 4 == 1 && s < 49 || s == 18)) check_paged(3, s, 0, 0);
    end
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("IRQ_STATUS 0x%08x after group 2's start beside groups 0 and 4, expected no loss of alignment and no exhausted pool", status));
    expect_group(0, 31, 0, 0);
    expect_group(4, 27, 0, 0);
    expect_group(2, 63, 1, 1);
    flow_watch(0, 1'b0);
    flow_watch(4, 1'b0);
    disable_group(0);
    disable_group(4);
    disable_group(2);
  endtask

  // 4 x 63 VC-12 at full load in four groups across the lanes, small skew,
  // equal pointers on lane 0, and one member per lane a multiframe ahead.
  // The groups start around their leader's N2 and a member is added just
  // after it (R14), a paged member leaves group 1 and comes back, and
  // admission is checked over two groups of 30 (R12).
  task automatic test_vc12();
    logic [31:0] pages_before;
    logic [31:0] pages_after;
    logic [31:0] status;
    int held;
    int i;
    int boundary;
    int leaders [5];
    real figure;
    real start;
    logic [15:0] state;
    int count;
    lane_start = '{0, 200, 500, 800};
    lane_ppm = '{5.0, -5.0, 10.0, -10.0};
    lane_duty = '{0.50, 0.45, 0.55, 0.50};
    for (int k = 0; k < 4; k++) begin
      lane_vc4[k] = 1'b0;
      lane_tu12[k] = 3'b111;
      for (int s = 0; s < 63; s++) begin
        pointer[k][s] = k == 0 ? 20 : 15 + (s * 3) % 10;
        mfi_offset[k][s] = s == 5 ? 607 : 606;
      end
    end
    pointer[3][18] = 99;
    mfi_offset[3][18] = 607;
    for (int k = 0; k < 4; k++) leaders[k] = member_number(k, 5);
    leaders[4] = member_number(3, 18);
    bring_up();
    lock_members('{0, 1, 2, 3}, '{62, 62, 62, 62}, 76 * 4);

    // Group g takes slot s of lane (g - s) mod 4 at sequence s. Every add
    // refuses a member without MFI lock (reason 5), so the locks are not
    // read one by one. Slot 9 of lane 0 joins group 1 once it runs (R14).
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < 63; s++) begin
        i = (g - s + 64) % 4;
        watch_group[i][s] = g;
        if (i == 0 && s == 9) continue;
        command(OP_ADD, i, s, g, s, 1'b0, 0);
      end

    // Groups 1 and 0 start in brisk mode, group 1 first, and groups 3 and
    // 2 at the specified clocks, since brisk mode cannot carry more than two
    // of the four groups. Each group's leader is the member at slot 5, so
    // lane 0 leads group 1, lane 3 group 0, lane 2 group 3 and lane 1 group
    // 2, and their N2 come in that order within one multiframe.
    brisk(1'b1);
    start_near_n2(1, 1'b0);
    wait_running(1, lane_time(4.0e6));
    flow_watch(1, 1'b1);

    // Lane 0 slot 9 is added just after the leader's N2. Its own N2 follows
    // by 12 bus bytes, so the add's boundary, four multiframes past the
    // newest MFI, must count the leader's new MFI. The other groups start
    // while the add is pending.
    i = n2_label[1];
    while (n2_label[1] == i) lane_edge(0);
    command(OP_ADD, 0, 9, 1, 9, 1'b1, 0);
    boundary = int'(cmd_status[19:8]);
    if (boundary != wrap(n2_seen[0][9] + 4, 1024))
      fail($sformatf("add after the leader's N2 got boundary %0d, expected %0d", boundary, wrap(n2_seen[0][9] + 4, 1024)));

    // Slot 18 of lane 3 runs 60 container bytes (seven words) ahead of the
    // other slots of its lane, so it holds one or two pages. Its remove
    // joins the set of the add, and its bytes are checked up to the
    // boundary. Then its chain must be back on the free list, and it is
    // added again at the specified clocks.
    start_near_n2(0, 1'b0);
    remove_checked = 1'b1;
    command(OP_REMOVE, 3, 18, 1, 18, 1'b1, 0);
    remove_checked = 1'b0;
    if (int'(cmd_status[19:8]) != boundary)
      fail($sformatf("remove of member 210 got boundary %0d, expected that of the add, %0d", cmd_status[19:8], boundary));
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(3, 18)), status);
    note($sformatf("member 210 before boundary %0d: MEMBER_STATUS 0x%08x", boundary, status));
    if (status[14] !== 1'b1 || status[23:16] == 8'd0 || status[23:16] > 8'd2)
      fail($sformatf("MEMBER_STATUS of 210 is 0x%08x before its remove, expected one or two pages held", status));
    wait_running(0, lane_time(4.0e6));
    warm_end();
    start_near_n2(3, 1'b1);
    start_near_n2(2, 1'b0);
    wait_done(3.0e6);
    reg_expect(ADDR_MEMBER_STATUS + 12'(member_number(3, 18)), 32'h00FF_7000, 32'h0);
    check_pool_balance(leaders, "VC-12 remove");

    // Member 210 comes back with an add posted just before the leader's N2
    // (R14). The add waits for the marker of 210, which follows the
    // leader's N2, and then walks the group, so its boundary must be four
    // past the newest MFI when it is scheduled, which is at least the
    // leader's new MFI.
    i = near_n2_label[1];
    while (near_n2_label[1] == i) lane_edge(0);
    i = near_n2_label[1];
    command(OP_ADD, 3, 18, 1, 18, 1'b1, 0);
    note($sformatf("add of member 210 posted with the N2 of MFI %0d out, before that of MFI %0d, and scheduled after that of MFI %0d",
                   cmd_posted_label, i, cmd_scheduled_label));
    if (cmd_posted_label == i)
      fail($sformatf("add of member 210 was posted after the leader's N2 of MFI %0d", i));
    // By the time the add is done, 210's own N2 of that MFI has gone out,
    // and depending on the lanes' phases that of the next one too.
    if (int'(cmd_status[19:8]) != wrap(cmd_scheduled_label + 4, 1024) ||
        !(n2_seen[3][18] == i || label_newer(n2_seen[3][18], i)))
      fail($sformatf("add before the leader's N2 of MFI %0d got boundary %0d, expected %0d, with 210's newest N2 at MFI %0d",
                     i, cmd_status[19:8], wrap(cmd_scheduled_label + 4, 1024), n2_seen[3][18]));
    for (int k = 0; k < 4; k++) wait_running(k, 4.0e6);
    for (int k = 0; k < 4; k++) flow_watch(k, 1'b1);
    wait_done(3.0e6);
    for (int k = 0; k < 4; k++) check_start(k);
    print_free_pages("vc12_start");

    // The reserve field is counted over 500 us windows, so member 210 shows
    // in it by the end of the window after its listing. Just after the add
    // it reads the four leaders or all five, and after the stall below,
    // more than 1 ms later, five.
    reg_read(ADDR_FREE_PAGES, pages_before);
    if (pages_before[15:8] != 8'd4 && pages_before[15:8] != 8'd5)
      fail($sformatf("reserve %0d just after the add of member 210 had applied, expected 4 or 5", pages_before[15:8]));

    // A stall of two word times pushes the members with the largest lead
    // out of their rings, and they return at their next page end, at most
    // a page time (1.88 ms) after their chains drain (R13).
    start = $realtime;
    ready_stall = 1'b1;
    run_for(60000.0);
    ready_stall = 1'b0;
    run_for(2.2e6);
    for (int k = 0; k < 4; k++) expect_group(k, 63, 0, 0);

    // Every member but the four leaders (slot 5) and slot 18 of lane 3 must
    // be back in its ring. These five are 7 to 17 words ahead and hold one
    // page, or two while the writer has taken a new page and the reader is
    // still in the old one, so the free count depends on where they are in
    // their pages. Instead the pages held and the free pages must add up to
    // the pool, read again if a page moved in between.
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 63; s++) begin
        i = s == 5 || (k == 3 && s == 18) ? 1 : 0;
        check_paged(k, s, i, 2 * i);
      end
    for (int attempt = 0; attempt < 4; attempt++) begin
      reg_read(ADDR_FREE_PAGES, pages_after);
      held = 0;
      for (int k = 0; k < 5; k++) begin
        reg_read(ADDR_MEMBER_STATUS + 12'(leaders[k]), status);
        held += int'(status[23:16]);
      end
      reg_read(ADDR_FREE_PAGES, status);
      if (status[7:0] == pages_after[7:0]) break;
    end
    if (pages_after[15:8] != 8'd5)
      fail($sformatf("reserve %0d after the stall, %0d before, expected 5", pages_after[15:8], pages_before[15:8]));
    if (int'(pages_after[7:0]) + held != 112)
      fail($sformatf("%0d pages free and %0d held by the leaders after the stall, expected 112 in all",
                     pages_after[7:0], held));
    print_free_pages("vc12_end");

    // Payload rate over whole rounds of each group, to the end of two page
    // times at full load (R2)
    run_for(50000.0);
    for (int k = 0; k < 4; k++) rate_rounds[k] = 0;
    rate_window = 1'b1;
    run_for(3.8e6 - ($realtime - start));
    rate_window = 1'b0;
    figure = 0.0;
    for (int k = 0; k < 4; k++) begin
      if (rate_rounds[k] < 2) fail($sformatf("group %0d completed %0d rounds in the rate window", k, rate_rounds[k]));
      else figure += real'(rate_rounds[k] - 1) * 2.0 * real'(sb_count[k]) * 32.0 / (rate_last[k] - rate_first[k]) * 1000.0;
    end
    $display("FIGURE vc12_payload_mbps %0.2f", figure);
    if (figure < 545.0) fail($sformatf("VC-12 payload rate %0.2f Mbit/s, expected 548.35", figure));

    // Pointer jump on a member of group 2 (R10). V5 of lane 2 slot 4 moves
    // three container bytes earlier just after its K4, so that multiframe
    // carries 133 payload bytes and the next marker has the continuity
    // error. Group 2 loses alignment while the other groups run on. Its
    // restart is not awaited, since a restart is a group start, which the
    // runs check many times.
    flow_watch(2, 1'b0);
    sb_resync_ok[2] = 1'b1;
    while (tu_position[2][4] >= 100) lane_edge(2);
    while (tu_position[2][4] < 106) lane_edge(2);
    pointer[2][4] -= 3;
    start = $realtime;
    do begin
      run_for(50000.0);
      reg_read(ADDR_GROUP_STATUS + 12'd2, status);
    end while (status[23:16] == 8'd0 && $realtime - start < 1.5e6);
    note($sformatf("group 2 after a pointer jump on lane 2 slot 4: GROUP_STATUS 0x%08x", status));
    if (status[23:16] != 8'd1) fail($sformatf("group 2 GROUP_STATUS 0x%08x after a pointer jump, expected one loss of alignment", status));
    lane_cfg_read(2, CFG_MEMBER_STATE + 4, state);
    if (state[15] !== 1'b1 || state[12] !== 1'b1)
      fail($sformatf("MEMBER_STATE of lane 2 slot 4 is 0x%04x after a pointer jump, expected locked with a continuity error", state));
    for (int k = 0; k < 4; k++)
      if (k != 2) expect_group(k, 63, 0, 0);

    // The same jump on lane 3 slot 4 of group 3, with a write of 1 to the
    // group's GROUP_CTRL, which is enabled already. The delay places the
    // write a core cycle or two ahead of the marker's loss of alignment, and
    // only a write in the cycle of the loss itself wins, so group 3 must
    // still lose alignment once.
    flow_watch(3, 1'b0);
    sb_resync_ok[3] = 1'b1;
    while (tu_position[3][4] >= 100) lane_edge(3);
    while (tu_position[3][4] < 106) lane_edge(3);
    pointer[3][4] -= 3;
    start = $realtime;
    #361320.0;
    reg_write(ADDR_GROUP_CTRL + 12'd3, 32'd1);
    do begin
      run_for(50000.0);
      reg_read(ADDR_GROUP_STATUS + 12'd3, status);
    end while (status[23:16] == 8'd0 && $realtime - start < 1.5e6);
    if (status[23:16] != 8'd1)
      fail($sformatf("group 3 GROUP_STATUS 0x%08x after a pointer jump on lane 3 slot 4 and a GROUP_CTRL write just ahead of its loss of alignment, expected one loss of alignment", status));

    for (int k = 0; k < 4; k++) flow_watch(k, 1'b0);
    for (int k = 0; k < 4; k++) disable_group(k);
    test_admission();

    // The lane checks below run in warm-up, since every group is
    // disabled and only the members' MFI states are read. Lanes 1 to 3
    // lose their frames here to take lane 0's phase and pointers, for the
    // lane 0 reset at the end.
    warm(1'b1);
    for (int k = 1; k < 4; k++) begin
      lane_start[k] = lane_count[0] + lane_start[0] - lane_count[k];
      for (int s = 0; s < 63; s++) pointer[k][s] = pointer[0][s];
    end

    // A V5 that comes 80 bytes late counts as one disagreement, and the K4
    // of its multiframe agrees, so lane 0 slot 7 keeps its lock with a
    // continuity error.
    while (tu_position[0][7] < 106) lane_edge(0);
    pointer[0][7] += 80;
    count = n2_count[0][7];
    while (n2_count[0][7] < count + 2) lane_edge(0);
    run_for(10000.0);
    lane_cfg_read(0, CFG_MEMBER_STATE + 7, state);
    if (state[12] !== 1'b1 || state[15] !== 1'b1)
      fail($sformatf("MEMBER_STATE of lane 0 slot 7 is 0x%04x after its V5 came 80 bytes late, expected locked with a continuity error", state));

    // K4 of lane 0 slot 7 with both its bits inverted: the MFI lock is lost
    // at the second disagreeing K4, 500 us after the first (Interface,
    // Multiframe indicator). K4 is compared at MFAS positions 0 to 10 and
    // 19 only, so the corruption starts after the K4 of position 31.
    lane_cfg_read(0, CFG_MEMBER_STATE + 7, state);
    if (state[12] !== 1'b1) fail($sformatf("MEMBER_STATE of lane 0 slot 7 is 0x%04x before its K4 is corrupted, expected locked", state));
    while (tu_mfi_of[0][7] % 32 != 31 || tu_position[0][7] <= 105) lane_edge(0);
    k4_corrupt[0][7] = 1'b1;
    run_for(lane_time(1.5e6));
    lane_cfg_read(0, CFG_MEMBER_STATE + 7, state);
    k4_corrupt[0][7] = 1'b0;
    note($sformatf("lane 0 slot 7 after three multiframes of disagreeing K4: MEMBER_STATE 0x%04x", state));
    if (state[12] !== 1'b0) fail($sformatf("MEMBER_STATE of lane 0 slot 7 is 0x%04x after three multiframes of disagreeing K4, expected unlocked", state));

    // Lane 0 reset while its pool write stream waits
    // Lanes 1 to 3 took lane 0's frame phase and pointers above, so the N2
    // of the members come in the same 63 bus bytes on all four lanes. Their
    // markers come faster than the page manager takes them, so lane 0 holds
    // a marker at its port with the next one behind it when its reset comes
    // in the middle of that burst. The reset must still send its lane alarm.
    // The burst is made at the specified clocks.
    warm_end();
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    count = n2_count[0][31];
    while (n2_count[0][31] == count) lane_edge(0);
    lane_rst_n[0] = 1'b0;
    run_for(500.0);
    lane_edge(0);
    lane_rst_n[0] = 1'b1;
    run_for(2000.0);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("no lane alarm for a reset of lane 0 during a burst of markers, IRQ_STATUS 0x%08x", status));
  endtask

  // VC-3 groups within and across lanes, a mixed TUG-3 lane, random
  // dfr_ready and parity errors
  task automatic test_vc3();
    logic [15:0] count;
    logic [15:0] state;
    logic [15:0] parked_state;
    real parked_time;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [15:0] time_steps;
    real start;
    for (int i = 0; i < 4; i++) begin
      lane_vc4[i] = 1'b0;
      lane_tu12[i] = i == 3 ? 3'b110 : 3'b000;
    end
    mfi_offset[0] = '{default: 203};
    mfi_offset[0][42] = 202;
    mfi_offset[1] = '{default: 206};
    mfi_offset[2][0] = 203;
    mfi_offset[2][21] = 204;
    mfi_offset[2][42] = 205;
    mfi_offset[3] = '{default: 53};
    mfi_offset[3][0] = 207;
    for (int s = 21; s < 63; s++) pointer[3][s] = s * 5 % 140;
    lane_start = '{0, 900, 1800, 2300};
    lane_ppm = '{-15.0, 15.0, 0.0, 5.0};
    lane_duty = '{0.46, 0.54, 0.50, 0.52};
    ready_percent = 70;
    bring_up();
    lock_members('{0, 0, 0, 1, 1, 1, 2, 2, 2, 3}, '{0, 21, 42, 0, 21, 42, 0, 21, 42, 0}, 50);
    command(OP_ADD, 0, 21, 0, 0, 1'b0, 0);
    command(OP_ADD, 0, 42, 0, 1, 1'b0, 0);
    command(OP_ADD, 0, 0, 0, 2, 1'b0, 0);
    command(OP_ADD, 1, 0, 1, 0, 1'b0, 0);
    command(OP_ADD, 2, 0, 1, 1, 1'b0, 0);
    command(OP_ADD, 1, 21, 1, 2, 1'b0, 0);
    command(OP_ADD, 2, 21, 1, 3, 1'b0, 0);
    command(OP_ADD, 2, 42, 2, 0, 1'b0, 0);
    command(OP_ADD, 3, 0, 2, 1, 1'b0, 0);
    command(OP_ADD, 1, 42, 3, 0, 1'b0, 0);
    for (int k = 0; k < 4; k++) enable_group(k);
    for (int k = 0; k < 4; k++) wait_running(k, 3.0e6);
    for (int k = 0; k < 4; k++) flow_watch(k, 1'b1);

    // Slot 49 of lane 3 (TU-12 7 of TUG-3 2) is disabled, so its member
    // must see no multiframe from now on
    lane_cfg_write(3, CFG_SLOT + 49, 16'h0031);
    lane_cfg_read(3, CFG_MEMBER_STATE + 49, parked_state);
    parked_time = $realtime;

    // parity errors count and do not disturb the payload
    parity_inject[0] = 11;
    parity_inject[2] = 37;
    reg_read(ADDR_TIME, time_before);
    run_for(200000.0);
    reg_read(ADDR_TIME, time_after);
    time_steps = time_after[15:0] - time_before[15:0];
    if (time_steps < 16'd1250 || time_steps > 16'd1350)
      fail($sformatf("TIME advanced by %0d steps in 200 us", time_steps));

    // reads leave the counts, a write clears its own lane only
    for (int pass = 0; pass < 2; pass++) begin
      lane_cfg_read(2, CFG_PARITY_COUNT, count);
      if (count != 37) fail($sformatf("PARITY_COUNT of lane 2 is %0d on read %0d, expected 37", count, pass + 1));
      lane_cfg_read(0, CFG_PARITY_COUNT, count);
      if (count != 11) fail($sformatf("PARITY_COUNT of lane 0 is %0d on read %0d, expected 11", count, pass + 1));
      lane_cfg_read(1, CFG_PARITY_COUNT, count);
      if (count != 0) fail($sformatf("PARITY_COUNT of lane 1 is %0d, expected 0", count));
    end
    lane_cfg_write(2, CFG_PARITY_COUNT, 16'h0001);
    lane_cfg_read(2, CFG_PARITY_COUNT, count);
    if (count != 0) fail($sformatf("PARITY_COUNT of lane 2 is %0d after a write", count));
    lane_cfg_read(0, CFG_PARITY_COUNT, count);
    if (count != 11) fail($sformatf("PARITY_COUNT of lane 0 is %0d after a write to lane 2", count));
    lane_cfg_read(3, CFG_LANE_STATUS, count);
    if (count[0] !== 1'b1) fail("lane 3 frame not locked");

    // a 30 us stall leaves every group with a backlog, served in turn
    ready_stall = 1'b1;
    run_for(30000.0);
    rr_window('hF, 4, 16);
    ready_stall = 1'b0;

    start = $realtime;
    while (rr_left > 0 && $realtime - start < 600000.0) run_for(5000.0);
    if (rr_left > 0) fail($sformatf("only %0d group changes seen after the stall", 16 - rr_left));
    run_for(50000.0);
    expect_group(0, 3, 0, 0);
    expect_group(1, 4, 0, 0);
    expect_group(2, 2, 0, 0);
    expect_group(3, 1, 0, 0);
    expect_member(0, 0, 0, 2);
    expect_member(2, 21, 1, 3);
    expect_member(3, 0, 2, 1);
    print_free_pages("vc3");

    // A slot that still ran would move its member's state within two
    // VC-12 multiframes, so the parked member is read no sooner.
    if ($realtime - parked_time < 1.0e6) run_for(1.0e6 - ($realtime - parked_time));
    lane_cfg_read(3, CFG_SLOT + 49, count);
    if (count !== 16'h0031) fail($sformatf("SLOT 49 of lane 3 reads 0x%04x, expected 0x0031", count));
    lane_cfg_read(3, CFG_MEMBER_STATE + 49, state);
    if (state !== parked_state)
      fail($sformatf("member 49 of lane 3 moved from 0x%04x to 0x%04x with its slot disabled", parked_state, state));
  endtask

  // LCAS on a VC-3-3v group whose third member is 1 ms behind: adds on the
  // fast path and the remove of the slow member at one boundary, with its
  // lane stopped before the boundary, refusals, a remove at a page end and
  // an offset-63 write and an add again (R6), and admission of a skewed
  // group
  task automatic test_lcas();
    int boundary;
    int last_round;
    int start_mfi;
    int target;
    int first;
    int words;
    real lag;
    logic [31:0] status;
    int count_lanes [8] = '{0, 1, 3, 3, 3, 0, 2, 2};
    int count_slots [8] = '{0, 0, 0, 21, 42, 21, 21, 42};
    for (int i = 0; i < 4; i++) begin
      lane_vc4[i] = 1'b0;
      lane_tu12[i] = 3'b000;
      mfi_offset[i] = '{default: 300};
    end
    mfi_offset[2][0] = 292;
    mfi_offset[1][21] = 260;
    mfi_offset[1][42] = 270;
    mfi_offset[0][42] = 330;
    lane_start = '{0, 1660, 1300, 2000};
    lane_ppm = '{10.0, -10.0, 5.0, -5.0};
    lane_duty = '{0.50, 0.53, 0.47, 0.55};
    bring_up();
    lock_members('{0, 1, 2, 3, 3, 3, 1, 1, 0}, '{0, 0, 0, 0, 21, 42, 21, 42, 42}, 50);

    // Member count of group 12 up to eight, the first count with bit 3
    // set. The eight members on MFI 300 are listed and removed while the
    // group is disabled, so every edit applies at once.
    lock_members('{0, 2, 2}, '{21, 21, 42}, 50);
    for (int i = 0; i < 8; i++) command(OP_ADD, count_lanes[i], count_slots[i], 12, i, 1'b0, 0);
    reg_read(ADDR_GROUP_STATUS + 12'd12, status);
    if (status[15:8] !== 8'd8)
      fail($sformatf("group 12 lists %0d members after eight adds, GROUP_STATUS 0x%08x", status[15:8], status));
    for (int i = 0; i < 8; i++) begin
      command(OP_REMOVE, count_lanes[i], count_slots[i], 12, i, 1'b0, 0);
      reg_read(ADDR_GROUP_STATUS + 12'd12, status);
      if (int'(status[15:8]) != 7 - i)
        fail($sformatf("group 12 lists %0d members after %0d of its eight were removed, GROUP_STATUS 0x%08x",
                       status[15:8], i + 1, status));
    end

    command(OP_ADD, 0, 0, 0, 0, 1'b0, 0);
    command(OP_ADD, 1, 0, 0, 6, 1'b0, 0);
    command(OP_ADD, 2, 0, 0, 2, 1'b0, 0);

    // The group waits for its slow member to reach the start MFI in brisk
    // mode, and every command runs at the specified clocks.
    brisk(1'b1);
    enable_group(0);
    wait_running(0, lane_time(3.0e6));
    warm_end();
    print_free_pages("lcas_start");

    // refusals
    command(OP_ADD, 0, 0, 0, 7, 1'b1, 3);
    command(OP_ADD, 0, 21, 0, 6, 1'b1, 4);
    command(OP_REMOVE, 1, 21, 0, 0, 1'b1, 3);

    // an add on the fast path and two more adds posted together apply at
    // one boundary, and the slow member leaves
    // The newest MFI is known 27.8 us after J1 of the leading lane (3), so
    // the batch goes out 40 us after it, well before the next step.
    wait_frame(3);
    run_for(40000.0);
    command(OP_ADD, 3, 0, 0, 3, 1'b1, 0);
    boundary = pend_count[0] > 0 ? pend_boundary[0][pend_count[0] - 1] : -1;
    command(OP_ADD, 3, 21, 0, 4, 1'b1, 0);
    command(OP_ADD, 3, 42, 0, 5, 1'b1, 0);
    for (int p = 0; p < pend_count[0]; p++)
      if (pend_boundary[0][p] != boundary)
        fail($sformatf("adds posted together got boundaries %0d and %0d", boundary, pend_boundary[0][p]));

    // refusals while the set is pending: a member and a sequence number of
    // a pending add
    command(OP_ADD, 3, 42, 0, 9, 1'b1, 3);
    command(OP_ADD, 1, 21, 0, 5, 1'b1, 4);

    // The remove waits for no marker, so the newest MFI is still the one
    // the last add saw, at most two steps past the first add's n, and the
    // remove joins the set at n + 4 or n + 5.
    command(OP_REMOVE, 2, 0, 0, 2, 1'b1, 0);
    if (int'(cmd_status[19:8]) != boundary)
      fail($sformatf("remove after the adds got boundary %0d, expected theirs, %0d", cmd_status[19:8], boundary));

    // The slow member's lane stops well before the rounds reach the
    // boundary, so its markers stop and the rounds take filler for it.
    // Meanwhile an add to the disabled group 1 waits until the pending set
    // of group 0 has applied, and then applies at once.
    fork
      begin
        run_for(500000.0);
        lane_run[2] = 1'b0;
      end
    join_none
    command(OP_ADD, 1, 21, 1, 0, 1'b0, 0);
    wait_done(4.0e6);
    lane_run[2] = 1'b1;
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0001);
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_0001, 32'h0);
    run_for(50000.0);
    expect_group(0, 5, 0, 0);
    print_free_pages("lcas_five");

    // admission: 1.25 ms of lead fits
    enable_group(1);
    wait_running(1, 3.0e6);
    command(OP_ADD, 1, 42, 1, 1, 1'b1, 0);
    wait_done(4.0e6);
    print_free_pages("lcas_admitted");

    // A member leaves at a page end and at its offset-63 write, and comes
    // back (R6). Member 64 has been paged since the start MFI T, four words
    // in its ring and then its chain, so its word w is at offset
    // (w - 4) mod 64. It has the last sequence number, so its read is the
    // last of each round. At T + 40 it has sent 40 x 94.5 = 3780 = 59 x 64 + 4
    // words, so the last round before the boundary reads offset 63 and
    // releases a page. Lane 1 leads lane 0 by 64 words, so member 64 writes
    // offset 63 of a later page in the same word time, a few bytes after
    // member 0, the slowest, sends its last word before the boundary, so
    // that the grant of its next page may be under way when the rounds
    // reach the boundary. The bench takes the first boundary that meets
    // both from the bus it drives.
    // The remove goes out 40 us into the frame of lane 3, the leading lane,
    // that carries B - 5, and B - 4 would round to the same boundary.
    start_mfi = member_start_mfi(0, member_number(1, 0));
    target = -1;
    first = wrap(member_mfi(3, 0, lane_frame(3)) + 5, 4096) & ~1;
    for (int b = first; b < first + 80 && target < 0; b += 2) begin
      words = wrap(b - start_mfi, 4096) * 756 / 8;
      if (words % 64 != 4) continue;
      lag = vc3_word_time(1, 0, start_mfi, words + 63) - vc3_word_time(0, 0, start_mfi, words - 1);
      note($sformatf("member 64 from MFI %0d: boundary %0d follows its word %0d at offset 63, and it writes word %0d at offset 63 %0.0f ns after member 0's word %0d",
                     start_mfi, b, words - 1, words + 63, lag, words - 1));
      if (lag > 0.0 && lag < 0.5 * 1323.0) target = b;
    end
    if (target < 0) begin
      fail("no boundary within 80 MFIs meets a page end and an offset-63 write of member 64");
      target = first;
    end
    if (wrap(target - 5 - member_mfi(3, 0, lane_frame(3)), 4096) inside {[1:2047]}) begin
      while (member_mfi(3, 0, lane_frame(3)) != wrap(target - 5, 4096)) lane_edge(3);
      run_for(40000.0);
    end
    reg_read(ADDR_MEMBER_STATUS + 12'(member_number(1, 0)), status);
    note($sformatf("member 64 before its remove: MEMBER_STATUS 0x%08x", status));
    if (status[14] !== 1'b1) fail($sformatf("MEMBER_STATUS of 64 is 0x%08x, expected paged", status));
    remove_checked = 1'b1;
    command(OP_REMOVE, 1, 0, 0, 6, 1'b1, 0);
    remove_checked = 1'b0;
    if (int'(cmd_status[19:8]) != target)
      fail($sformatf("remove of member 64 got boundary %0d, expected %0d", cmd_status[19:8], target));
    wait_done(4.0e6);
    reg_expect(ADDR_MEMBER_STATUS + 12'(member_number(1, 0)), 32'h00FF_7000, 32'h0);
    check_pool_balance('{0, 64, 192, 213, 234, 85, 106}, "remove at a page end");
    command(OP_ADD, 1, 0, 0, 6, 1'b1, 0);
    reg_expect(ADDR_CMD, 32'h030F_FFFF, {6'h0, 2'(OP_ADD), 4'h0, 6'd6, 6'd0, 8'(member_number(1, 0))});
    wait_done(4.0e6);
    wait_member_active(1, 0, 4.0e6);
    run_for(50000.0);
    expect_group(0, 5, 0, 0);
    print_free_pages("lcas_removed");
    check_pool_balance('{0, 64, 192, 213, 234, 85, 106}, "after the add");

    // refusals: 8.75 ms of lead, and a member of another group. A remove
    // written while the add waits for its member's marker is ignored, so
    // member 64 stays active.
    command(OP_REMOVE, 1, 21, 0, 0, 1'b1, 3);
    reg_write(ADDR_CMD, {6'h0, 2'(OP_ADD), 4'h0, 6'd2, 6'd1, 8'(member_number(0, 42))});
    reg_write(ADDR_CMD, {6'h0, 2'(OP_REMOVE), 4'h0, 6'd6, 6'd0, 8'(member_number(1, 0))});
    wait_not_busy(4.0e6);
    if (cmd_status[2] !== 1'b1 || int'(cmd_status[7:4]) != 2)
      fail($sformatf("add of 8.75 ms lead: expected refusal 2, status 0x%08x", cmd_status));
    run_for(50000.0);
    expect_group(0, 5, 0, 0);
    expect_group(1, 2, 0, 0);
    expect_member(1, 0, 0, 6);

    // Group 0 grows to seven members, and its only lane 0 member is
    // removed with the link slow from about 28 us before the boundary, so
    // that the first round after it waits for a half of the staging buffer.
    // Lane 0 is reset as soon as the remove shows done, and the group must
    // run on.
    command(OP_ADD, 2, 21, 0, 1, 1'b1, 0);
    command(OP_ADD, 2, 42, 0, 2, 1'b1, 0);
    wait_done(4.0e6);
    run_for(50000.0);
    expect_group(0, 7, 0, 0);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    command(OP_REMOVE, 0, 0, 0, 0, 1'b1, 0);
    boundary = int'(cmd_status[19:8]);
    tl_load(0);
    last_round = tl_round_of(boundary) - 21;
    while (sb_round[0] < last_round) run_for(100.0);
    ready_period = 40;
    wait_done(1.0e6);
    lane_edge(0);
    lane_rst_n[0] = 1'b0;
    run_for(20000.0);
    lane_edge(0);
    lane_rst_n[0] = 1'b1;
    ready_period = 0;
    run_for(50000.0);
    reg_read(ADDR_IRQ_STATUS, status);
    if (status[1] !== 1'b0)
      fail($sformatf("group 0 lost alignment to a reset of lane 0 at the done of its remove with the link slow, IRQ_STATUS 0x%08x",
                     status));
    expect_group(0, 6, 0, 0);
    expect_group(1, 2, 0, 0);
  endtask

  // Each lane reset alone in mid-traffic, removal of a member whose lane
  // has failed, and a register reset during a pending read
  task automatic test_resets();
    logic [31:0] data;
    logic [15:0] state;
    for (int i = 0; i < 4; i++) begin
      lane_vc4[i] = 1'b0;
      lane_tu12[i] = 3'b000;
      mfi_offset[i] = '{default: 413};
    end
    mfi_offset[0][21] = 414;
    mfi_offset[2][42] = 412;
    lane_start = '{0, 700, 1400, 2100};
    lane_ppm = '{-8.0, 8.0, 16.0, -16.0};
    lane_duty = '{0.45, 0.50, 0.55, 0.50};
    bring_up();
    lock_members('{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3}, '{0, 21, 42, 0, 21, 42, 0, 21, 42, 0, 21, 42}, 50);
    for (int i = 0; i < 4; i++) begin
      command(OP_ADD, i, 0, i, 0, 1'b0, 0);
      command(OP_ADD, i, 21, i, 1, 1'b0, 0);
      command(OP_ADD, i, 42, 4, i, 1'b0, 0);
    end
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_0800);
    for (int k = 0; k < 5; k++) enable_group(k);
    for (int k = 0; k < 5; k++) wait_running(k, 3.0e6);

    // lane resets, one lane at a time
    for (int i = 0; i < 3; i++) begin
      sb_resync_ok[i] = 1'b1;
      sb_resync_ok[4] = 1'b1;
      reg_write(ADDR_IRQ_STATUS, 32'h0000_000A);
      lane_edge(i);
      lane_rst_n[i] = 1'b0;
      reg_expect(ADDR_STATUS, 32'h0000_00F1, 32'h1 | (32'h10 << i));
      lane_cfg_read(i, CFG_MEMBER_STATE + 0, state);
      if (state !== 16'h0) fail($sformatf("MEMBER_STATE of lane %0d reads 0x%04x in reset", i, state));
      lane_cfg_read(i, CFG_LANE_STATUS, state);
      if (state[1] !== 1'b1) fail($sformatf("LANE_STATUS of lane %0d reads 0x%04x in reset", i, state));
      run_for(2000.0);
      lane_edge(i);
      lane_rst_n[i] = 1'b1;
      lane_cfg_read(i, CFG_LANE_STATUS, state);
      note($sformatf("lane %0d LANE_STATUS 0x%04x right after reset", i, state));

      // The reset's own lane alarm, not the round limit of 316 us, makes
      // the groups on the lane lose alignment.
      reg_expect(ADDR_IRQ_STATUS, 32'h0000_000A, 32'h0000_000A);
      expect_group_loss(i);
      run_for(50000.0);
    end
    expect_group(3, 2, 0, 0);

    // lane 3 fails and its member of group 4 is removed
    sb_resync_ok[3] = 1'b1;
    lane_rst_n[3] = 1'b0;
    run_for(50000.0);
    command(OP_REMOVE, 3, 42, 4, 3, 1'b1, 0);
    wait_done(4.0e6);
    command(OP_ADD, 3, 42, 4, 3, 1'b1, 5);

    // register reset while a read waits for its acknowledge
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_0900);
    reg_falling_edge();
    reg_wr = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_req = 1'b1;
    reg_falling_edge();
    reg_falling_edge();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    run_for(100.0);
    reg_falling_edge();
    reg_rst_n = 1'b1;
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_000B);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, 32'h0000_000B);
    reg_expect(ADDR_ROUND_LIMIT, 32'h0000_FFFF, 32'h0000_0900);

    // register reset with the core clock stopped
    // The clock stops one core edge after the lane read is raised, 1 ns late
    // so that the edge sees it, and stays stopped through the register reset.
    // The core end of the handshake then leaves reset only once the clock
    // runs, so the next read waits for the abandoned one and returns its own
    // register.
    reg_falling_edge();
    reg_wr = 1'b0;
    reg_addr = lane_cfg_address(0, CFG_LANE_STATUS);
    reg_req = 1'b1;
    @(posedge reg_clk);
    #1;
    @(posedge core_clk);
    core_hold = 1'b1;
    reg_falling_edge();
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    run_for(100.0);
    reg_falling_edge();
    reg_rst_n = 1'b1;
    run_for(200.0);
    core_hold = 1'b0;
    run_for(40.0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, 32'h4444_4301);

    reg_expect(ADDR_IRQ_STATUS, 32'h0000_000A, 32'h0000_000A);
    if (reg_irq !== 1'b1) fail("reg_irq low with loss of alignment and lane alarm enabled");
    for (int k = 0; k < 3; k++) expect_group_loss(k);
    expect_group_loss(4);
    reg_read(ADDR_GROUP_STATUS + 12'd3, data);
    if (data[1:0] == 2'd2) fail("group 3 runs while its lane is in reset");
    reg_read(ADDR_GROUP_STATUS + 12'd4, data);
    if (int'(data[15:8]) != 3) fail($sformatf("group 4 lists %0d members after the remove", data[15:8]));

    lane_edge(3);
    lane_rst_n[3] = 1'b1;
    reg_expect(ADDR_STATUS, 32'h0000_00F1, 32'h0000_0001);
    lane_cfg_read(3, CFG_LANE_STATUS, state);
    if (state[1] !== 1'b0) fail($sformatf("LANE_STATUS of lane 3 reads 0x%04x after its reset", state));

    // out of reset the lane has lost its MFI lock
    command(OP_ADD, 3, 42, 4, 3, 1'b1, 5);

    // the groups are disabled while the lanes lock again, then restart
    for (int k = 0; k < 5; k++) disable_group(k);
    lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);
    for (int k = 0; k < 5; k++) enable_group(k);
    for (int k = 0; k < 5; k++) wait_running(k, 3.0e6);
    run_for(30000.0);
    expect_group(4, 3, 1, 255);
  endtask

  // Unused addresses, words and fields read 0, and writes to them and to
  // read-only words change nothing
  task automatic check_unused_addresses();
    logic [15:0] state_old;
    logic [15:0] state_new;
    reg_expect(12'h007, 32'hFFFF_FFFF, 32'h0);
    reg_expect(12'h300, 32'hFFFF_FFFF, 32'h0);
    reg_write(12'h007, 32'hFFFF_FFFF);
    reg_expect(12'h007, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_GROUP_CTRL + 12'd20, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_MEMBER_STATUS + 12'd63, 32'hFFFF_FFFF, 32'h0);
    reg_expect(lane_cfg_address(0, 'h03), 32'hFFFF_FFFF, 32'h0);
    reg_expect(lane_cfg_address(0, CFG_SLOT + 63), 32'hFFFF_FFFF, 32'h0);
    reg_expect(lane_cfg_address(0, CFG_MEMBER_STATE + 63), 32'hFFFF_FFFF, 32'h0);
    lane_cfg_write(0, CFG_SLOT + 63, 16'h8005);
    reg_expect(lane_cfg_address(0, CFG_SLOT + 63), 32'hFFFF_FFFF, 32'h0);
    lane_cfg_write(0, 'h03, 16'hFFFF);
    reg_expect(lane_cfg_address(0, 'h03), 32'hFFFF_FFFF, 32'h0);
    lane_cfg_read(0, CFG_MEMBER_STATE + 0, state_old);
    lane_cfg_write(0, CFG_MEMBER_STATE + 0, ~state_old);
    lane_cfg_read(0, CFG_MEMBER_STATE + 0, state_new);
    if (state_new[12] !== state_old[12]) fail($sformatf("MEMBER_STATE of lane 0 changed by a write: 0x%04x to 0x%04x", state_old, state_new));
  endtask

  // Core reset in mid-traffic, an access in the first cycle after it,
  // and the block brought up again. Before it, refusals of a lead the pool
  // cannot hold (237 ms, on lane 2), of another type (a VC-3 on lane 3) and
  // of a member that no slot names, and commands the Interface leaves
  // undefined, which must not disturb the group. Afterwards lane 3 carries
  // a VC-4 at the delay of lane 0, whose member is not paged, and the core
  // clock stops long enough to overflow the elastic buffers. Lane 3 runs two
  // bytes ahead of lane 0, so the two buffers fill to points two entries
  // apart.
  task automatic test_core_reset();
    logic [31:0] data;
    logic [15:0] slot;
    int rounds;
    real start;
    mfi_offset[0][0] = 700;
    mfi_offset[1][0] = 702;
    mfi_offset[2][0] = 2600;
    mfi_offset[3][0] = 700;
    lane_vc4[3] = 1'b0;
    lane_start = '{0, 1000, 300, 2};
    lane_ppm = '{12.0, -12.0, 0.0, 12.0};
    bring_up();
    lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);
    command(OP_ADD, 0, 0, 0, 1, 1'b0, 0);
    command(OP_ADD, 1, 0, 0, 0, 1'b0, 0);
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_2000);
    enable_group(0);
    wait_running(0, 3.0e6);

    command(OP_ADD, 2, 0, 0, 2, 1'b1, 2);
    command(OP_ADD, 3, 0, 0, 3, 1'b1, 6);
    command(OP_ADD, 0, 50, 5, 0, 1'b0, 5);
    command(3, 0, 1, 0, 4, 1'b1, 3);
    command(OP_ADD, 2, 0, 20, 0, 1'b1, 3);
    reg_write(ADDR_GROUP_CTRL + 12'd5, 32'h1);
    reg_expect(ADDR_GROUP_STATUS + 12'd5, 32'h0000_FF03, 32'h0);
    reg_write(ADDR_GROUP_CTRL + 12'd5, 32'h0);
    check_unused_addresses();
    expect_group(0, 2, 0, 0);
    run_for(50000.0);

    // The reset synchronisers are bypassed in scan mode, here while the
    // core reset pin is low, so the block sees the same reset.
    core_falling_edge();
    core_rst_n = 1'b0;
    scan_mode = 1'b1;
    run_for(500.0);
    scan_mode = 1'b0;
    run_for(500.0);
    core_falling_edge();
    core_rst_n = 1'b1;
    sb_clear(0);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1) fail($sformatf("first STATUS read after core reset returns 0x%08x", data));
    reg_expect(ADDR_ROUND_LIMIT, 32'h0000_FFFF, 32'h0000_1000);
    reg_expect(ADDR_GROUP_CTRL, 32'h0000_0001, 32'h0);
    reg_expect(ADDR_GROUP_STATUS, 32'h0000_FF03, 32'h0);
    reg_expect(ADDR_FREE_PAGES, 32'h0000_00FF, 32'd112);
    lane_cfg_read(0, CFG_SLOT + 0, slot);
    if (slot[15] !== 1'b0) fail("slot still enabled after core reset");

    // Only lane 1's member leads by more than four word times, so the
    // reserve is one in every window.
    lane_vc4[3] = 1'b1;
    configure_lane(0);
    configure_lane(1);
    configure_lane(3);
    lock_members('{0, 1, 3}, '{0, 0, 0}, 50);
    command(OP_ADD, 0, 0, 0, 1, 1'b0, 0);
    command(OP_ADD, 1, 0, 0, 0, 1'b0, 0);
    command(OP_ADD, 3, 0, 0, 2, 1'b0, 0);
    enable_group(0);
    wait_running(0, 3.0e6);
    for (int k = 0; k < 2; k++) begin
      run_for(550000.0);
      reg_expect(ADDR_FREE_PAGES, 32'h0000_FF00, 32'h0000_0100);
    end
    check_paged(3, 0, 0, 0);
    expect_group(0, 3, 0, 0);

    // The core clock stops for 20 us, longer than an elastic buffer's 256
    // entries last, so lanes 0, 1 and 3 overflow. The entries that fit still
    // leave whole and in order, so the first 16 rounds after the stop are
    // checked, and the rest until the group realigns are not. Lane 2 has no
    // slot enabled and keeps its buffer.
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    rounds = sb_rounds[0];
    core_hold = 1'b1;
    run_for(20000.0);
    core_hold = 1'b0;
    start = $realtime;
    while (sb_rounds[0] < rounds + 16 && $realtime - start < 10000.0) run_for(100.0);
    if (sb_rounds[0] < rounds + 16) fail($sformatf("only %0d rounds after the core clock stop", sb_rounds[0] - rounds));
    sb_resync_ok[0] = 1'b1;
    run_for(20000.0 - ($realtime - start));
    for (int i = 0; i < 4; i++) begin
      lane_cfg_read(i, CFG_LANE_STATUS, slot);
      if (slot[2] !== (i != 2))
        fail($sformatf("LANE_STATUS of lane %0d reads 0x%04x after the core clock stop", i, slot));
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_0008, 32'h0000_0008);
    expect_group_loss(0);

    // the overflow flag clears by writing 1, in its own lane only
    lane_cfg_write(0, CFG_LANE_STATUS, 16'h0004);
    lane_cfg_read(0, CFG_LANE_STATUS, slot);
    if (slot[2] !== 1'b0) fail($sformatf("LANE_STATUS of lane 0 reads 0x%04x after writing 1 to bit 2", slot));
    lane_cfg_read(1, CFG_LANE_STATUS, slot);
    if (slot[2] !== 1'b1) fail($sformatf("LANE_STATUS of lane 1 reads 0x%04x after a clear of lane 0", slot));
  endtask

  // Reserve with a member just inside four word times, pool exhaustion, a
  // path delay jump, loss of alignment by the round limit, removal of a
  // member that stopped sending and loss of multiframe
  task automatic test_errors();
    logic [31:0] data;
    logic [15:0] state;
    real start;
    int count;
    mfi_offset[0][0] = 504;
    mfi_offset[1][0] = 504;
    mfi_offset[2][0] = 524;
    mfi_offset[3][0] = 504;
    lane_start = '{0, 9, 800, 1200};
    lane_ppm = '{3.0, -3.0, 6.0, -6.0};

    // Lane 0 is configured first, so that its member paces the MFI step and
    // the lead of lane 1 rests on the time stamps of group 0 alone.
    bring_up(0);
    lock_members('{0, 1, 2, 3}, '{0, 0, 0, 0}, 50);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_000F);
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_FFFF);
    command(OP_ADD, 0, 0, 0, 0, 1'b0, 0);
    command(OP_ADD, 1, 0, 0, 1, 1'b0, 0);
    command(OP_ADD, 3, 0, 5, 0, 1'b0, 0);
    command(OP_ADD, 2, 0, 5, 1, 1'b0, 0);
    enable_group(0);
    enable_group(5);
    start = $realtime;
    wait_running(0, 3.0e6);

    // Lane 1 leads lane 0 by 9 bytes, 3 time base steps against four word
    // times of 11, so it stays in its ring, and lane 2 leads lane 3 by 20
    // frames, so the reserve is one in every window. The reads go on over
    // three windows, because an error in the low bits of a time stamp moves
    // a lead only in some frames. Group 5 releases only once lane 3 has made
    // up the 20 frames, so the reads add no run time.
    run_for(1.0e6 - ($realtime - start));
    for (int k = 0; k < 9; k++) begin
      if (k > 0) run_for(200000.0);
      reg_read(ADDR_FREE_PAGES, data);
      if (data[15:8] !== 8'd1)
        fail($sformatf("reserve %0d on read %0d with lane 1 3 steps ahead of lane 0, expected 1", data[15:8], k + 1));
    end
    wait_running(5, 4.0e6);
    print_free_pages("errors_start");
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);

    // Lane 3 stops, so group 5's other member fills the pool. Admission
    // keeps no page for one group against another, and a grant that finds
    // the pool empty makes its own member's group lose alignment, so only a
    // group whose members stay in their rings, as both members of group 0
    // do here, is sure to run on.
    check_paged(0, 0, 0, 0);
    check_paged(1, 0, 0, 0);
    sb_resync_ok[5] = 1'b1;
    lane_run[3] = 1'b0;
    start = $realtime;
    do begin
      run_for(20000.0);
      reg_read(ADDR_IRQ_STATUS, data);
    end while (data[2] !== 1'b1 && $realtime - start < 3.0e6);
    if (data[2] !== 1'b1) fail("pool never reported exhausted");
    if (reg_irq !== 1'b1) fail("reg_irq low with pool exhausted enabled");
    expect_group_loss(5);

    // The loss of alignment splices group 5's chains, so every page comes
    // back while the group is still enabled. FREE_PAGES counts at most the
    // 112 pages of the pool on every read.
    start = $realtime;
    count = 0;
    do begin
      run_for(5000.0);
      reg_read(ADDR_FREE_PAGES, data);
      if (int'(data[7:0]) > count) count = int'(data[7:0]);
    end while (data[7:0] < 8'd112 && $realtime - start < 1.0e6);
    if (count > 112) fail_late($sformatf("FREE_PAGES read %0d free pages of 112 after pool exhaustion", count));
    note($sformatf("%0d pages free %0.1f us after pool exhaustion was seen, group 5 still enabled", data[7:0],
                   ($realtime - start) / 1000.0));
    if (data[7:0] < 8'd112) fail($sformatf("only %0d pages free 1 ms after group 5 lost alignment", data[7:0]));
    disable_group(5);
    lane_run[3] = 1'b1;
    run_for(20000.0);
    reg_read(ADDR_FREE_PAGES, data);
    if (data[7:0] < 8'd100) fail($sformatf("only %0d pages free after group 5 is disabled", data[7:0]));
    expect_group(0, 2, 0, 0);
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[2] !== 1'b0) fail("pool exhausted does not clear");

    // J1 of lane 0 moves down four rows (a 56 us longer path), which
    // repeats payload and shows as a continuity error
    reg_read(ADDR_GROUP_STATUS, data);
    count = int'(data[23:16]);
    sb_resync_ok[0] = 1'b1;
    wait_frame(0);
    j1_row[0] = 4;
    start = $realtime;
    do begin
      run_for(20000.0);
      reg_read(ADDR_GROUP_STATUS, data);
    end while (int'(data[23:16]) == count && $realtime - start < 1.0e6);
    if (int'(data[23:16]) == count) fail("no loss of alignment after a path delay jump");
    lane_cfg_read(0, CFG_MEMBER_STATE + 0, state);
    if (state[15] !== 1'b1) fail($sformatf("no continuity error seen on lane 0, MEMBER_STATE 0x%04x", state));
    wait_running(0, 3.0e6);

    // lane 1 pauses longer than the round limit
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_0200);
    sb_resync_ok[0] = 1'b1;
    lane_run[1] = 1'b0;
    run_for(200000.0);
    expect_group_loss(0);
    reg_read(ADDR_GROUP_STATUS, data);
    count = int'(data[23:16]);
    lane_run[1] = 1'b1;
    wait_running(0, 3.0e6);

    // lane 1 stops and its member is removed: filler rounds until the
    // boundary, then one-member rounds. An add while the lane is stopped
    // gets no marker and is refused, and once the lane runs again the
    // member is added.
    reg_write(ADDR_ROUND_LIMIT, 32'h0000_FFFF);
    lane_run[1] = 1'b0;
    run_for(20000.0);
    command(OP_REMOVE, 1, 0, 0, 1, 1'b1, 0);
    if (cmd_status[0] !== 1'b1) begin
      wait_done(2.0e6);
      run_for(50000.0);
      expect_group(0, 1, count, count);
      command(OP_ADD, 1, 0, 0, 1, 1'b1, 5);
      lane_run[1] = 1'b1;
      command(OP_ADD, 1, 0, 0, 1, 1'b1, 0);
      wait_done(2.0e6);
      run_for(50000.0);
      expect_group(0, 2, count, count);
    end
    lane_run[1] = 1'b1;

    // H4 corrupted on lane 1 while group 0 is disabled; the lanes run in
    // warm-up until the lock is lost and found again
    disable_group(0);
    lane_cfg_read(1, CFG_LANE_STATUS, state);
    note($sformatf("lane 1 LANE_STATUS 0x%04x before warm-up", state));
    warm(1'b1);
    h4_corrupt[1] = 1'b1;
    start = $realtime;
    do begin
      run_for(50000.0);
      lane_cfg_read(1, CFG_MEMBER_STATE + 0, state);
    end while (state[12] === 1'b1 && $realtime - start < 2.0e6);
    if (state[12] === 1'b1) fail("lane 1 keeps its MFI lock with a corrupted H4");
    h4_corrupt[1] = 1'b0;
    lock_members('{0, 1}, '{0, 0}, 50);
    enable_group(0);
    wait_running(0, 3.0e6);
    run_for(100000.0);

    // lane 1 loses its frame when the framing byte moves by 1000 bytes
    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
    reg_read(ADDR_GROUP_STATUS, data);
    count = int'(data[23:16]);
    sb_resync_ok[0] = 1'b1;
    lane_start[1] += 1000;
    run_for(200000.0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0000_0008, 32'h0000_0008);
    reg_read(ADDR_GROUP_STATUS, data);
    if (int'(data[23:16]) == count) fail("no loss of alignment after lane 1 lost its frame");
    lane_cfg_read(1, CFG_LANE_STATUS, state);
    note($sformatf("lane 1 LANE_STATUS 0x%04x after the frame moved", state));
    disable_group(0);
  endtask

  // Runs on the port faults of the lane, aligner, admission and register port
  `include "mfi.svh"
  `include "stops.svh"
  `include "admit.svh"
  `include "access.svh"

  // Main sequence
  real watchdog_ns;

  function automatic void end_run();
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Simulated length of each run at the default clocks, in us. The
  // watchdog allows twice that, and more when warm-up is slowed down.
  function automatic real run_length_us(string name);
    case (name)
      "workload": return 2200.0;
      "vc12": return 28500.0;
      "vc3": return 1900.0;
      "lcas": return 8400.0;
      "resets": return 2600.0;
      "core_reset": return 3800.0;
      "errors": return 9100.0;
      "mfi": return 5000.0;
      "stops": return 16000.0;
      "admit": return 18000.0;
      "access": return 5000.0;
      default: return 1000.0;
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 9.645;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("warm_lane_ns=%f", warm_lane_ns)) warm_lane_ns = 10.0;
    if (!$value$plusargs("warm_core_ns=%f", warm_core_ns)) begin
      warm_core_ns = 8.0;
      lock_core_ns = 4.0 * warm_lane_ns;
    end else begin
      lock_core_ns = warm_core_ns;
    end
    if (!$value$plusargs("warm_reg_ns=%f", warm_reg_ns)) warm_reg_ns = 40.0;
    void'($value$plusargs("lock_core_ns=%f", lock_core_ns));
    if (!$value$plusargs("brisk_lane_ns=%f", brisk_lane_ns)) brisk_lane_ns = 14.0;
    if (!$value$plusargs("brisk_core_ns=%f", brisk_core_ns)) brisk_core_ns = 5.0;
    reg_timeout_ns = 60000;
    ready_percent = 100;
    ready_period = 0;
    ready_phase = 0;
    pace_group = -1;
    rr_left = 0;
    for (int i = 0; i < 4; i++) begin
      lane_vc4[i] = 1'b1;
      lane_tu12[i] = 3'b000;
      lane_start[i] = 0;
      j1_row[i] = 0;
      lane_ppm[i] = 0.0;
      lane_duty[i] = 0.5;
      lane_skew_ns[i] = 0.0;
      for (int s = 0; s < 63; s++) begin
        mfi_offset[i][s] = 0;
        pointer[i][s] = 0;
        watch_group[i][s] = -1;
        tu_position[i][s] = -1;
        n2_count[i][s] = 0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      sb_clear(g);
      n2_label[g] = -1;
      near_n2_label[g] = -1;
    end
    check_model_vectors();
    note($sformatf("test %s, core clock period %0.3f ns", test_name, core_period_ns));

    case (test_name)
      "workload": test_workload();
      "vc12": test_vc12();
      "vc3": test_vc3();
      "lcas": test_lcas();
      "resets": test_resets();
      "core_reset": test_core_reset();
      "errors": test_errors();
      "mfi": test_mfi();
      "stops": test_stops();
      "admit": test_admit();
      "access": test_access();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    end_run();
  end

  // Fail fast. A short drain lets related errors show, then the run ends.
  initial begin : fail_fast
    @(run_end);
    #(5000.0);
    if (!finished) begin
      note("run stopped after its first error");
      end_run();
    end
  end

  initial begin : watchdog
    #(1.0);
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) begin
      watchdog_ns = 2.0 * run_length_us(test_name);
      if (warm_lane_ns > 10.0) watchdog_ns = watchdog_ns * warm_lane_ns / 10.0;
    end
    watchdog_ns = watchdog_ns * 1000.0;
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog after %0.0f us", watchdog_ns / 1000.0));
      end_run();
    end
  end

endmodule
