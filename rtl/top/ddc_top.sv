// Differential-delay compensation buffer, four lane partitions and the page engine
module ddc_top #(
  parameter int NUM_GROUPS = 16
) (
  // Telecom buses
  input  logic [7:0]  tbus0_data,
  input  logic        tbus0_spe,
  input  logic        tbus0_j1v1,
  input  logic        tbus0_par,
  input  logic        lane_clk0,
  input  logic        lane_rst_n0,
  input  logic [7:0]  tbus1_data,
  input  logic        tbus1_spe,
  input  logic        tbus1_j1v1,
  input  logic        tbus1_par,
  input  logic        lane_clk1,
  input  logic        lane_rst_n1,
  input  logic [7:0]  tbus2_data,
  input  logic        tbus2_spe,
  input  logic        tbus2_j1v1,
  input  logic        tbus2_par,
  input  logic        lane_clk2,
  input  logic        lane_rst_n2,
  input  logic [7:0]  tbus3_data,
  input  logic        tbus3_spe,
  input  logic        tbus3_j1v1,
  input  logic        tbus3_par,
  input  logic        lane_clk3,
  input  logic        lane_rst_n3,

  // deframer link
  output logic [31:0] dfr_data,
  output logic [5:0]  dfr_group,
  output logic        dfr_valid,
  input  logic        dfr_ready,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  // Core reset
  logic core_partition_rst_n;
  logic core_reset_stage;
  logic core_reset_n;

  ddc_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_partition_rst_n)
  );

  // Each partition re-times the reset in one flop at its port. The top's
  // registers take it through one flop too, so that all core registers
  // leave reset in the same cycle. Scan mode bypasses the flop from the pin,
  // as it does the synchroniser.
  always_ff @(posedge core_clk or negedge core_partition_rst_n) begin
    if (!core_partition_rst_n) begin
      core_reset_stage <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
    end
  end

  assign core_reset_n = scan_mode ? core_rst_n : core_reset_stage;

  // Lane pins as vectors
  logic [3:0][7:0] tbus_data;
  logic [3:0]      tbus_spe;
  logic [3:0]      tbus_j1v1;
  logic [3:0]      tbus_par;
  logic [3:0]      lane_clk;
  logic [3:0]      lane_rst_n;

  assign tbus_data = {tbus3_data, tbus2_data, tbus1_data, tbus0_data};
  assign tbus_spe = {tbus3_spe, tbus2_spe, tbus1_spe, tbus0_spe};
  assign tbus_j1v1 = {tbus3_j1v1, tbus2_j1v1, tbus1_j1v1, tbus0_j1v1};
  assign tbus_par = {tbus3_par, tbus2_par, tbus1_par, tbus0_par};
  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  // Time base
  logic [15:0] time_gray;
  logic [15:0] time_bin;

  time_base u_time_base (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .time_gray  (time_gray),
    .time_bin   (time_bin)
  );

  // Lane partitions
  logic [3:0]       pw_valid;
  logic [3:0]       pw_ready;
  logic [3:0][1:0]  pw_kind;
  logic [3:0][5:0]  pw_member;
  logic [3:0][63:0] pw_data;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_wr;
  logic [3:0][7:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][15:0] cfg_rdata;

  ddc_lane u_lane0 (
    .tbus_data  (tbus_data[0]),
    .tbus_spe   (tbus_spe[0]),
    .tbus_j1v1  (tbus_j1v1[0]),
    .tbus_par   (tbus_par[0]),
    .lane_clk   (lane_clk[0]),
    .lane_rst_n (lane_rst_n[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_partition_rst_n),
    .time_gray  (time_gray),
    .pw_valid   (pw_valid[0]),
    .pw_ready   (pw_ready[0]),
    .pw_kind    (pw_kind[0]),
    .pw_member  (pw_member[0]),
    .pw_data    (pw_data[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_wr     (cfg_wr[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  ddc_lane u_lane1 (
    .tbus_data  (tbus_data[1]),
    .tbus_spe   (tbus_spe[1]),
    .tbus_j1v1  (tbus_j1v1[1]),
    .tbus_par   (tbus_par[1]),
    .lane_clk   (lane_clk[1]),
    .lane_rst_n (lane_rst_n[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_partition_rst_n),
    .time_gray  (time_gray),
    .pw_valid   (pw_valid[1]),
    .pw_ready   (pw_ready[1]),
    .pw_kind    (pw_kind[1]),
    .pw_member  (pw_member[1]),
    .pw_data    (pw_data[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_wr     (cfg_wr[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  ddc_lane u_lane2 (
    .tbus_data  (tbus_data[2]),
    .tbus_spe   (tbus_spe[2]),
    .tbus_j1v1  (tbus_j1v1[2]),
    .tbus_par   (tbus_par[2]),
    .lane_clk   (lane_clk[2]),
    .lane_rst_n (lane_rst_n[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_partition_rst_n),
    .time_gray  (time_gray),
    .pw_valid   (pw_valid[2]),
    .pw_ready   (pw_ready[2]),
    .pw_kind    (pw_kind[2]),
    .pw_member  (pw_member[2]),
    .pw_data    (pw_data[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_wr     (cfg_wr[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  ddc_lane u_lane3 (
    .tbus_data  (tbus_data[3]),
    .tbus_spe   (tbus_spe[3]),
    .tbus_j1v1  (tbus_j1v1[3]),
    .tbus_par   (tbus_par[3]),
    .lane_clk   (lane_clk[3]),
    .lane_rst_n (lane_rst_n[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_partition_rst_n),
    .time_gray  (time_gray),
    .pw_valid   (pw_valid[3]),
    .pw_ready   (pw_ready[3]),
    .pw_kind    (pw_kind[3]),
    .pw_member  (pw_member[3]),
    .pw_data    (pw_data[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_wr     (cfg_wr[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Top chains are stitched at placement
  assign scan_out[10:8] = scan_in[10:8];

  // Register interface
  logic [3:0]       lane_in_reset;
  logic             init_done;
  logic             ev_cmd_done;
  logic             ev_loa;
  logic             ev_pool_exhausted;
  logic             ev_lane_alarm;
  logic             ereg_req;
  logic             ereg_wr;
  logic [11:0]      ereg_addr;
  logic [31:0]      ereg_wdata;
  logic             ereg_ack;
  logic [31:0]      ereg_rdata;
  logic [3:0]       ecfg_req;
  logic [3:0]       ecfg_wr;
  logic [3:0][7:0]  ecfg_addr;
  logic [3:0][15:0] ecfg_wdata;
  logic [3:0]       ecfg_ack;
  logic [3:0][15:0] ecfg_rdata;

  reg_if u_reg_if (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_mode         (scan_mode),
    .reg_req           (reg_req),
    .reg_wr            (reg_wr),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .lane_rst_n        (lane_rst_n),
    .lane_in_reset     (lane_in_reset),
    .init_done         (init_done),
    .ev_cmd_done       (ev_cmd_done),
    .ev_loa            (ev_loa),
    .ev_pool_exhausted (ev_pool_exhausted),
    .ev_lane_alarm     (ev_lane_alarm),
    .time_bin          (time_bin),
    .ereg_req          (ereg_req),
    .ereg_wr           (ereg_wr),
    .ereg_addr         (ereg_addr),
    .ereg_wdata        (ereg_wdata),
    .ereg_ack          (ereg_ack),
    .ereg_rdata        (ereg_rdata),
    .ecfg_req          (ecfg_req),
    .ecfg_wr           (ecfg_wr),
    .ecfg_addr         (ecfg_addr),
    .ecfg_wdata        (ecfg_wdata),
    .ecfg_ack          (ecfg_ack),
    .ecfg_rdata        (ecfg_rdata),
    .cfg_req           (cfg_req),
    .cfg_wr            (cfg_wr),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // Write arbiter
  logic        wa_valid;
  logic        wa_ready;
  logic [1:0]  wa_kind;
  logic [7:0]  wa_member;
  logic [63:0] wa_data;

  write_arb u_write_arb (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .init_done (init_done),
    .pw_valid  (pw_valid),
    .pw_ready  (pw_ready),
    .pw_kind   (pw_kind),
    .pw_member (pw_member),
    .pw_data   (pw_data),
    .wa_valid  (wa_valid),
    .wa_ready  (wa_ready),
    .wa_kind   (wa_kind),
    .wa_member (wa_member),
    .wa_data   (wa_data)
  );

  // Page manager
  logic                       rr_valid;
  logic                       rr_ready;
  logic [7:0]                 rr_member;
  logic                       rr_next_valid;
  logic [7:0]                 rr_next_member;
  logic                       rr_data_valid;
  logic [63:0]                rr_data;
  logic                       op_valid;
  logic                       op_ready;
  logic [1:0]                 op_code;
  logic [7:0]                 op_member;
  logic [5:0]                 op_group;
  logic [5:0]                 op_sequence;
  logic [7:0]                 op_next;
  logic [1:0]                 op_state;
  logic [3:0]                 op_mask;
  logic                       op_done;
  logic [5:0]                 op_rd_group;
  logic [5:0]                 op_rd_sequence;
  logic [7:0]                 op_rd_next;
  logic [1:0]                 op_rd_state;
  logic                       op_rd_ready;
  logic                       op_rd_paged;
  logic [6:0]                 op_rd_pages;
  logic                       rdy_valid;
  logic                       rdy_set;
  logic [7:0]                 rdy_member;
  logic [NUM_GROUPS-1:0][6:0] ready_count;
  logic [NUM_GROUPS-1:0][6:0] deep_count;
  logic                       mk_valid;
  logic [7:0]                 mk_member;
  logic [5:0]                 mk_group;
  logic [24:0]                mk_data;
  logic [15:0]                mk_time;
  logic                       la_valid;
  logic [1:0]                 la_lane;
  logic                       exhaust_valid;
  logic [5:0]                 exhaust_group;
  logic [NUM_GROUPS-1:0]      group_stop;
  logic [7:0]                 free_count;
  logic [7:0]                 pool_enable;
  logic                       pool_write;
  logic [9:0]                 pool_addr;
  logic [63:0]                pool_wdata;
  logic [7:0][63:0]           pool_rdata;

  page_mgr #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_page_mgr (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .time_bin       (time_bin),
    .wa_valid       (wa_valid),
    .wa_ready       (wa_ready),
    .wa_kind        (wa_kind),
    .wa_member      (wa_member),
    .wa_data        (wa_data),
    .rr_valid       (rr_valid),
    .rr_ready       (rr_ready),
    .rr_member      (rr_member),
    .rr_next_valid  (rr_next_valid),
    .rr_next_member (rr_next_member),
    .rr_data_valid  (rr_data_valid),
    .rr_data        (rr_data),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_code        (op_code),
    .op_member      (op_member),
    .op_group       (op_group),
    .op_sequence    (op_sequence),
    .op_next        (op_next),
    .op_state       (op_state),
    .op_mask        (op_mask),
    .op_done        (op_done),
    .op_rd_group    (op_rd_group),
    .op_rd_sequence (op_rd_sequence),
    .op_rd_next     (op_rd_next),
    .op_rd_state    (op_rd_state),
    .op_rd_ready    (op_rd_ready),
    .op_rd_paged    (op_rd_paged),
    .op_rd_pages    (op_rd_pages),
    .rdy_valid      (rdy_valid),
    .rdy_set        (rdy_set),
    .rdy_member     (rdy_member),
    .ready_count    (ready_count),
    .deep_count     (deep_count),
    .mk_valid       (mk_valid),
    .mk_member      (mk_member),
    .mk_group       (mk_group),
    .mk_data        (mk_data),
    .mk_time        (mk_time),
    .la_valid       (la_valid),
    .la_lane        (la_lane),
    .exhaust_valid  (exhaust_valid),
    .exhaust_group  (exhaust_group),
    .group_stop     (group_stop),
    .free_count     (free_count),
    .init_done      (init_done),
    .pool_enable    (pool_enable),
    .pool_write     (pool_write),
    .pool_addr      (pool_addr),
    .pool_wdata     (pool_wdata),
    .pool_rdata     (pool_rdata)
  );

  // Pool banks, one instance each so that the floorplan can place them
  pool u_pool0 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[0]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[0])
  );

  pool u_pool1 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[1]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[1])
  );

  pool u_pool2 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[2]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[2])
  );

  pool u_pool3 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[3]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[3])
  );

  pool u_pool4 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[4]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[4])
  );

  pool u_pool5 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[5]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[5])
  );

  pool u_pool6 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[6]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[6])
  );

  pool u_pool7 (
    .clk    (core_clk),
    .rst_n  (core_reset_n),
    .enable (pool_enable[7]),
    .write  (pool_write),
    .addr   (pool_addr),
    .wdata  (pool_wdata),
    .rdata  (pool_rdata[7])
  );

  // Aligner and LCAS control
  logic [NUM_GROUPS-1:0]      group_enable;
  logic                       ctrl_write;
  logic [5:0]                 ctrl_group;
  logic [NUM_GROUPS-1:0][7:0] group_head;
  logic [NUM_GROUPS-1:0][6:0] group_count;
  logic [NUM_GROUPS-1:0][1:0] group_type;
  logic [255:0]               member_listed;
  logic [15:0]                round_limit;
  logic                       hold_valid;
  logic [5:0]                 hold_group;
  logic                       hold_boundary;
  logic [11:0]                hold_mfi;
  logic                       hold_ack;
  logic                       restart_valid;
  logic [5:0]                 restart_group;
  logic                       adjust_valid;
  logic [5:0]                 adjust_group;
  logic [6:0]                 adjust_delta;
  logic                       lane_mark_valid;
  logic [5:0]                 lane_mark_group;
  logic                       lane_mark_load;
  logic [3:0]                 lane_mark_lanes;
  logic [5:0]                 query_group;
  logic [11:0]                query_mfi;
  logic                       cl_op_valid;
  logic                       cl_op_ready;
  logic [1:0]                 cl_op_code;
  logic [7:0]                 cl_op_member;
  logic [5:0]                 cl_op_group;
  logic [5:0]                 cl_op_sequence;
  logic [7:0]                 cl_op_next;
  logic [1:0]                 cl_op_state;
  logic [3:0]                 cl_op_mask;
  logic                       cl_op_done;
  logic                       cl_cfg_valid;
  logic                       cl_cfg_ready;
  logic [1:0]                 cl_cfg_lane;
  logic                       cl_cfg_wr;
  logic [7:0]                 cl_cfg_addr;
  logic [15:0]                cl_cfg_wdata;
  logic                       cl_cfg_done;
  logic [15:0]                cl_cfg_rdata;
  logic [NUM_GROUPS-1:0][1:0] group_state;
  logic [NUM_GROUPS-1:0][7:0] group_loa_count;
  logic                       loa_event;

  aligner #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_aligner (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .time_bin        (time_bin),
    .rr_valid        (rr_valid),
    .rr_ready        (rr_ready),
    .rr_member       (rr_member),
    .rr_next_valid   (rr_next_valid),
    .rr_next_member  (rr_next_member),
    .rr_data_valid   (rr_data_valid),
    .rr_data         (rr_data),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_code         (op_code),
    .op_member       (op_member),
    .op_group        (op_group),
    .op_sequence     (op_sequence),
    .op_next         (op_next),
    .op_state        (op_state),
    .op_mask         (op_mask),
    .op_done         (op_done),
    .op_rd_next      (op_rd_next),
    .ready_count     (ready_count),
    .deep_count      (deep_count),
    .mk_valid        (mk_valid),
    .mk_member       (mk_member),
    .mk_group        (mk_group),
    .mk_data         (mk_data),
    .la_valid        (la_valid),
    .la_lane         (la_lane),
    .exhaust_valid   (exhaust_valid),
    .exhaust_group   (exhaust_group),
    .ecfg_req        (ecfg_req),
    .ecfg_wr         (ecfg_wr),
    .ecfg_addr       (ecfg_addr),
    .ecfg_wdata      (ecfg_wdata),
    .ecfg_ack        (ecfg_ack),
    .ecfg_rdata      (ecfg_rdata),
    .dfr_valid       (dfr_valid),
    .dfr_ready       (dfr_ready),
    .dfr_data        (dfr_data),
    .dfr_group       (dfr_group),
    .group_enable    (group_enable),
    .ctrl_write      (ctrl_write),
    .ctrl_group      (ctrl_group),
    .group_head      (group_head),
    .group_count     (group_count),
    .group_type      (group_type),
    .member_listed   (member_listed),
    .round_limit     (round_limit),
    .hold_valid      (hold_valid),
    .hold_group      (hold_group),
    .hold_boundary   (hold_boundary),
    .hold_mfi        (hold_mfi),
    .hold_ack        (hold_ack),
    .restart_valid   (restart_valid),
    .restart_group   (restart_group),
    .adjust_valid    (adjust_valid),
    .adjust_group    (adjust_group),
    .adjust_delta    (adjust_delta),
    .lane_mark_valid (lane_mark_valid),
    .lane_mark_group (lane_mark_group),
    .lane_mark_load  (lane_mark_load),
    .lane_mark_lanes (lane_mark_lanes),
    .query_group     (query_group),
    .query_mfi       (query_mfi),
    .cl_op_valid     (cl_op_valid),
    .cl_op_ready     (cl_op_ready),
    .cl_op_code      (cl_op_code),
    .cl_op_member    (cl_op_member),
    .cl_op_group     (cl_op_group),
    .cl_op_sequence  (cl_op_sequence),
    .cl_op_next      (cl_op_next),
    .cl_op_state     (cl_op_state),
    .cl_op_mask      (cl_op_mask),
    .cl_op_done      (cl_op_done),
    .cl_cfg_valid    (cl_cfg_valid),
    .cl_cfg_ready    (cl_cfg_ready),
    .cl_cfg_lane     (cl_cfg_lane),
    .cl_cfg_wr       (cl_cfg_wr),
    .cl_cfg_addr     (cl_cfg_addr),
    .cl_cfg_wdata    (cl_cfg_wdata),
    .cl_cfg_done     (cl_cfg_done),
    .cl_cfg_rdata    (cl_cfg_rdata),
    .group_state     (group_state),
    .group_loa_count (group_loa_count),
    .loa_event       (loa_event),
    .group_stop      (group_stop)
  );

  lcas_ctrl #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_lcas_ctrl (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .time_bin          (time_bin),
    .lane_in_reset     (lane_in_reset),
    .init_done         (init_done),
    .ereg_req          (ereg_req),
    .ereg_wr           (ereg_wr),
    .ereg_addr         (ereg_addr),
    .ereg_wdata        (ereg_wdata),
    .ereg_ack          (ereg_ack),
    .ereg_rdata        (ereg_rdata),
    .ev_cmd_done       (ev_cmd_done),
    .ev_loa            (ev_loa),
    .ev_pool_exhausted (ev_pool_exhausted),
    .ev_lane_alarm     (ev_lane_alarm),
    .free_count        (free_count),
    .op_rd_group       (op_rd_group),
    .op_rd_sequence    (op_rd_sequence),
    .op_rd_next        (op_rd_next),
    .op_rd_state       (op_rd_state),
    .op_rd_ready       (op_rd_ready),
    .op_rd_paged       (op_rd_paged),
    .op_rd_pages       (op_rd_pages),
    .rdy_valid         (rdy_valid),
    .rdy_set           (rdy_set),
    .rdy_member        (rdy_member),
    .mk_valid          (mk_valid),
    .mk_member         (mk_member),
    .mk_group          (mk_group),
    .mk_data           (mk_data),
    .mk_time           (mk_time),
    .la_valid          (la_valid),
    .exhaust_valid     (exhaust_valid),
    .group_enable      (group_enable),
    .ctrl_write        (ctrl_write),
    .ctrl_group        (ctrl_group),
    .group_head        (group_head),
    .group_count       (group_count),
    .group_type        (group_type),
    .member_listed     (member_listed),
    .round_limit       (round_limit),
    .hold_valid        (hold_valid),
    .hold_group        (hold_group),
    .hold_boundary     (hold_boundary),
    .hold_mfi          (hold_mfi),
    .hold_ack          (hold_ack),
    .restart_valid     (restart_valid),
    .restart_group     (restart_group),
    .adjust_valid      (adjust_valid),
    .adjust_group      (adjust_group),
    .adjust_delta      (adjust_delta),
    .lane_mark_valid   (lane_mark_valid),
    .lane_mark_group   (lane_mark_group),
    .lane_mark_load    (lane_mark_load),
    .lane_mark_lanes   (lane_mark_lanes),
    .query_group       (query_group),
    .query_mfi         (query_mfi),
    .cl_op_valid       (cl_op_valid),
    .cl_op_ready       (cl_op_ready),
    .cl_op_code        (cl_op_code),
    .cl_op_member      (cl_op_member),
    .cl_op_group       (cl_op_group),
    .cl_op_sequence    (cl_op_sequence),
    .cl_op_next        (cl_op_next),
    .cl_op_state       (cl_op_state),
    .cl_op_mask        (cl_op_mask),
    .cl_op_done        (cl_op_done),
    .cl_cfg_valid      (cl_cfg_valid),
    .cl_cfg_ready      (cl_cfg_ready),
    .cl_cfg_lane       (cl_cfg_lane),
    .cl_cfg_wr         (cl_cfg_wr),
    .cl_cfg_addr       (cl_cfg_addr),
    .cl_cfg_wdata      (cl_cfg_wdata),
    .cl_cfg_done       (cl_cfg_done),
    .cl_cfg_rdata      (cl_cfg_rdata),
    .group_state       (group_state),
    .group_loa_count   (group_loa_count),
    .loa_event         (loa_event)
  );

endmodule
