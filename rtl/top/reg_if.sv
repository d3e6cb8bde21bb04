// Register interface: the host port in reg_clk and its core_clk end.
// A host access crosses into core_clk as a four-phase handshake and is
// performed there, either on the local registers, on the engine register
// bus or through one lane's configuration port. Each lane port is shared
// with the engine's own configuration master, one request at a time.
module reg_if (
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_mode,

  // host register port
  input  logic             reg_req,
  input  logic             reg_wr,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_irq,

  // lane reset pins and their core_clk status
  input  logic [3:0]       lane_rst_n,
  output logic [3:0]       lane_in_reset,

  // engine status and events
  input  logic             init_done,
  input  logic             ev_cmd_done,
  input  logic             ev_loa,
  input  logic             ev_pool_exhausted,
  input  logic             ev_lane_alarm,
  input  logic [15:0]      time_bin,

  // engine register bus
  output logic             ereg_req,
  output logic             ereg_wr,
  output logic [11:0]      ereg_addr,
  output logic [31:0]      ereg_wdata,
  input  logic             ereg_ack,
  input  logic [31:0]      ereg_rdata,

  // engine configuration masters
  input  logic [3:0]       ecfg_req,
  input  logic [3:0]       ecfg_wr,
  input  logic [3:0][7:0]  ecfg_addr,
  input  logic [3:0][15:0] ecfg_wdata,
  output logic [3:0]       ecfg_ack,
  output logic [3:0][15:0] ecfg_rdata,

  // lane configuration ports
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_wr,
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata
);

  logic             front_rst_n;
  logic             handshake_rst_n;
  logic [3:0]       lane_running;

  logic             xfer_req;
  logic             xfer_wr;
  logic [11:0]      xfer_addr;
  logic [31:0]      xfer_wdata;
  logic             xfer_ack;
  logic             core_ready;
  logic             irq_pending;

  logic             request_sync;
  logic             access_idle;
  logic             access_done;
  logic [31:0]      access_rdata;

  logic [3:0]       host_cfg_req;
  logic             host_cfg_wr;
  logic [7:0]       host_cfg_addr;
  logic [15:0]      host_cfg_wdata;
  logic [3:0]       host_cfg_ack;
  logic [3:0][15:0] host_cfg_rdata;

  // Resets
  // Both ends of the handshake are cleared by either reset, each asserted
  // at once and released in its own clock. The front end must see the core
  // reset asynchronously too, because its acknowledge synchroniser would
  // otherwise still carry an acknowledge from before that reset for two
  // reg_clk cycles. A request cut by either reset is never acknowledged,
  // and the front end takes a request still held after a core reset anew.
  ddc_rst_sync u_front_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (front_rst_n)
  );

  // The flops under the handshake reset drive only the front end's
  // synchronisers.
  ddc_rst_sync u_handshake_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (handshake_rst_n)
  );

  // Lane reset status
  // The pins are sampled as data with a plain two-flop synchroniser, so the
  // status never changes asynchronously under the core logic that reads it.
  ddc_sync2 #(
    .WIDTH (4)
  ) u_lane_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_rst_n),
    .q     (lane_running)
  );

  assign lane_in_reset = ~lane_running;

  // Host side in reg_clk
  reg_front u_front (
    .reg_clk     (reg_clk),
    .front_rst_n (front_rst_n),
    .reg_req     (reg_req),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .xfer_req    (xfer_req),
    .xfer_wr     (xfer_wr),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (access_rdata),
    .core_ready  (core_ready),
    .irq_pending (irq_pending)
  );

  // Handshake core end
  reg_core_end u_core_end (
    .core_clk        (core_clk),
    .handshake_rst_n (handshake_rst_n),
    .request_sync    (request_sync),
    .access_idle     (access_idle),
    .access_done     (access_done),
    .xfer_ack        (xfer_ack),
    .core_ready      (core_ready)
  );

  // Register access in core_clk
  reg_access u_access (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .xfer_req          (xfer_req),
    .xfer_wr           (xfer_wr),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .request_sync      (request_sync),
    .access_idle       (access_idle),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .init_done         (init_done),
    .lane_in_reset     (lane_in_reset),
    .time_bin          (time_bin),
    .ev_cmd_done       (ev_cmd_done),
    .ev_loa            (ev_loa),
    .ev_pool_exhausted (ev_pool_exhausted),
    .ev_lane_alarm     (ev_lane_alarm),
    .irq_pending       (irq_pending),
    .ereg_req          (ereg_req),
    .ereg_wr           (ereg_wr),
    .ereg_addr         (ereg_addr),
    .ereg_wdata        (ereg_wdata),
    .ereg_ack          (ereg_ack),
    .ereg_rdata        (ereg_rdata),
    .host_cfg_req      (host_cfg_req),
    .host_cfg_wr       (host_cfg_wr),
    .host_cfg_addr     (host_cfg_addr),
    .host_cfg_wdata    (host_cfg_wdata),
    .host_cfg_ack      (host_cfg_ack),
    .host_cfg_rdata    (host_cfg_rdata)
  );

  // Lane port arbiters
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reg_lane_arb u_arb (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .init_done      (init_done),
      .ecfg_req       (ecfg_req[lane]),
      .ecfg_wr        (ecfg_wr[lane]),
      .ecfg_addr      (ecfg_addr[lane]),
      .ecfg_wdata     (ecfg_wdata[lane]),
      .ecfg_ack       (ecfg_ack[lane]),
      .ecfg_rdata     (ecfg_rdata[lane]),
      .host_cfg_req   (host_cfg_req[lane]),
      .host_cfg_wr    (host_cfg_wr),
      .host_cfg_addr  (host_cfg_addr),
      .host_cfg_wdata (host_cfg_wdata),
      .host_cfg_ack   (host_cfg_ack[lane]),
      .host_cfg_rdata (host_cfg_rdata[lane]),
      .cfg_req        (cfg_req[lane]),
      .cfg_wr         (cfg_wr[lane]),
      .cfg_addr       (cfg_addr[lane]),
      .cfg_wdata      (cfg_wdata[lane]),
      .cfg_ack        (cfg_ack[lane]),
      .cfg_rdata      (cfg_rdata[lane])
    );
  end

endmodule
