// Four-state reset check of ddc_top: no control output unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF = 4.8225;
  localparam realtime REG_HALF = 10.0;
  localparam realtime LANE_HALF = 25.72;
  localparam logic [31:0] ID_VALUE = 32'h4444_4301;
  localparam int ACK_TIMEOUT = 4000;
  localparam int MAX_REPORTS = 20;

  // Ports
  logic [3:0] lane_clk;
  logic [3:0] lane_rst_n;
  logic [7:0] tbus_data;
  logic       tbus_spe;
  logic       tbus_j1v1;
  logic       tbus_par;
  logic       core_clk;
  logic       core_rst_n;
  logic       reg_clk;
  logic       reg_rst_n;
  logic [31:0] dfr_data;
  logic [5:0]  dfr_group;
  logic        dfr_valid;
  logic        dfr_ready;
  logic        reg_req;
  logic        reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  ddc_top dut (
    .tbus0_data  (tbus_data),
    .tbus0_spe   (tbus_spe),
    .tbus0_j1v1  (tbus_j1v1),
    .tbus0_par   (tbus_par),
    .lane_clk0   (lane_clk[0]),
    .lane_rst_n0 (lane_rst_n[0]),
    .tbus1_data  (tbus_data),
    .tbus1_spe   (tbus_spe),
    .tbus1_j1v1  (tbus_j1v1),
    .tbus1_par   (tbus_par),
    .lane_clk1   (lane_clk[1]),
    .lane_rst_n1 (lane_rst_n[1]),
    .tbus2_data  (tbus_data),
    .tbus2_spe   (tbus_spe),
    .tbus2_j1v1  (tbus_j1v1),
    .tbus2_par   (tbus_par),
    .lane_clk2   (lane_clk[2]),
    .lane_rst_n2 (lane_rst_n[2]),
    .tbus3_data  (tbus_data),
    .tbus3_spe   (tbus_spe),
    .tbus3_j1v1  (tbus_j1v1),
    .tbus3_par   (tbus_par),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n3 (lane_rst_n[3]),
    .dfr_data    (dfr_data),
    .dfr_group   (dfr_group),
    .dfr_valid   (dfr_valid),
    .dfr_ready   (dfr_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The lane clocks start at different phases and differ by a few ppm, so
  // that no two domains keep a fixed relation.
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  for (genvar i = 0; i < 4; i++) begin : lane_clocks
    initial begin
      lane_clk[i] = 1'b0;
      #(7.3 + 11.9 * i);
      forever #(LANE_HALF + 0.0001 * i) lane_clk[i] = ~lane_clk[i];
    end
  end

  // Idle Telecom bus with odd parity
  initial begin
    tbus_data = 8'h00;
    tbus_spe = 1'b0;
    tbus_j1v1 = 1'b0;
    tbus_par = 1'b1;
    dfr_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // Unknown output check
  bit checking = 1'b0;
  int failures = 0;

  task automatic report(input string name, input string value, input string clock);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("XCHECK ERROR %0t: %s = %s at a %s edge", $realtime, name, value, clock);
    end
  endtask

  task automatic check_outputs(input string clock);
    if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack), clock);
    if ($isunknown(reg_irq)) report("reg_irq", $sformatf("%b", reg_irq), clock);
    if ($isunknown(dfr_valid)) report("dfr_valid", $sformatf("%b", dfr_valid), clock);
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata), clock);
    if (dfr_valid === 1'b1 && $isunknown(dfr_data)) report("dfr_data", $sformatf("%h", dfr_data), clock);
    if (dfr_valid === 1'b1 && $isunknown(dfr_group)) report("dfr_group", $sformatf("%h", dfr_group), clock);
  endtask

  always @(core_clk) if (checking) check_outputs("core_clk");
  always @(reg_clk) if (checking) check_outputs("reg_clk");
  always @(lane_clk[0]) if (checking) check_outputs("lane_clk0");
  always @(lane_clk[1]) if (checking) check_outputs("lane_clk1");
  always @(lane_clk[2]) if (checking) check_outputs("lane_clk2");
  always @(lane_clk[3]) if (checking) check_outputs("lane_clk3");

  // Register read, four-phase handshake
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    reg_wr <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        $display("XCHECK ERROR %0t: no reg_ack for the read of 0x%h after %0d reg_clk cycles",
                 $realtime, address, ACK_TIMEOUT);
        $fatal(1, "XCHECK FAIL");
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0);
    @(posedge reg_clk);
  endtask

  task automatic expect_value(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      failures++;
      $display("XCHECK ERROR %0t: %s read %h, expected %h", $realtime, name, actual, expected);
    end
  endtask

  // Sequence
  logic [31:0] data;
  realtime core_release;
  realtime reg_release;
  realtime first_ack;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lane_rst_n = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // release, core first and the register port while init runs
    #200;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release = $realtime;
    for (int i = 0; i < 4; i++) begin
      @(negedge lane_clk[i]);
      lane_rst_n[i] = 1'b1;
    end
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_release = $realtime;

    // checks start four lane cycles after the last release
    fork
      begin
        #(8 * LANE_HALF);
        checking = 1'b1;
        $display("XCHECK %0t: output checks on", $realtime);
      end
    join_none

    // ID in the first cycle after the register reset, acknowledged after init
    @(posedge reg_clk);
    register_read(12'h000, data);
    first_ack = $realtime;
    expect_value("ID after reset", data, ID_VALUE);
    $display("XCHECK %0t: first ID read acknowledged %0.0f core cycles after core_rst_n rose",
             $realtime, (first_ack - core_release) / (2 * CORE_HALF));

    // init done by then, so STATUS shows it
    register_read(12'h001, data);
    expect_value("STATUS init done", {31'd0, data[0]}, 32'd1);
    $display("XCHECK %0t: STATUS = %h", $realtime, data);

    register_read(12'h000, data);
    expect_value("ID after init", data, ID_VALUE);
    register_read(12'h005, data);
    $display("XCHECK %0t: FREE_PAGES = %h", $realtime, data);

    // idle run with every output watched
    repeat (2000) @(posedge core_clk);

    if (!checking) begin
      failures++;
      $display("XCHECK ERROR: output checks never started");
    end
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d errors", failures);
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS at %0t", $realtime);
    $finish;
  end

endmodule
