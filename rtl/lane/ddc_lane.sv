// Lane partition: one Telecom bus in, the pool write stream out
module ddc_lane (
  input  logic [7:0]  tbus_data,
  input  logic        tbus_spe,
  input  logic        tbus_j1v1,
  input  logic        tbus_par,
  input  logic        lane_clk,
  // The lane reset pin is also sampled as data, as the lane state
  /* verilator lint_off SYNCASYNCNET */
  input  logic        lane_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] time_gray,
  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [1:0]  pw_kind,
  output logic [5:0]  pw_member,
  output logic [63:0] pw_data,
  input  logic        cfg_req,
  input  logic        cfg_wr,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  // Scan enable is connected at placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Resets
  logic lane_reset_n;
  logic flush_reset_n;
  logic lane_running;
  logic lane_state;

  // The partition keeps only 1.5 ns of the core_rst_n path, too little for
  // its fanout, so we re-time it in one flop at the port and drive every
  // core reset from that. It still asserts at once and releases one core_clk
  // edge later, and the top delays its own core resets by the same stage.
  logic core_reset_stage;
  logic core_reset_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_stage <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
    end
  end

  assign core_reset_n = scan_mode ? core_rst_n : core_reset_stage;

  ddc_rst_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_reset_n)
  );

  // The elastic buffer's write side, the lane copy of the configuration and
  // the member records are also cleared by a core reset, which flushes the
  // buffer and disables every slot.
  logic flush_reset_pin_n;

  assign flush_reset_pin_n = lane_rst_n & core_reset_n;

  ddc_rst_sync u_flush_reset (
    .clk       (lane_clk),
    .rst_n_in  (flush_reset_pin_n),
    .scan_mode (scan_mode),
    .rst_n_out (flush_reset_n)
  );

  ddc_rst_sync u_lane_reset_core (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_running)
  );

  // lane_running falls at once, so only the elastic buffer's read side
  // uses it, to stop reading before the write side's reset reaches its copy
  // of the write pointer. The assembler and the configuration port decide
  // on lane_state, which changes on core_clk edges only, so that every flop
  // that they load from it sees the same reset edge.
  ddc_sync2 u_lane_state_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_rst_n),
    .q     (lane_state)
  );

  // Scan chains are stitched at placement
  assign scan_out = scan_in;

  // Time base
  logic [7:0] time_low;

  time_sync u_time_sync (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .time_gray    (time_gray),
    .lane_clk     (lane_clk),
    .lane_reset_n (lane_reset_n),
    .time_low     (time_low)
  );

  // Bus capture and frame tracking
  logic        rx_spe;
  logic        rx_j1v1;
  logic [7:0]  rx_data;
  logic [3:0]  rx_row;
  logic [8:0]  rx_column;
  logic [1:0]  rx_tug;
  logic [6:0]  rx_tug_column;
  logic [4:0]  rx_tu;
  logic        frame_locked;
  logic        frame_lost;
  logic        parity_clear;
  logic [15:0] parity_count;

  tbus_rx u_tbus_rx (
    .clk           (lane_clk),
    .reset_n       (lane_reset_n),
    .tbus_data     (tbus_data),
    .tbus_spe      (tbus_spe),
    .tbus_j1v1     (tbus_j1v1),
    .tbus_par      (tbus_par),
    .parity_clear  (parity_clear),
    .rx_data       (rx_data),
    .rx_spe        (rx_spe),
    .rx_j1v1       (rx_j1v1),
    .rx_row        (rx_row),
    .rx_column     (rx_column),
    .rx_tug        (rx_tug),
    .rx_tug_column (rx_tug_column),
    .rx_tu         (rx_tu),
    .frame_locked  (frame_locked),
    .frame_lost    (frame_lost),
    .parity_count  (parity_count)
  );

  // Slots to members
  logic [3:0]      lane_ctrl;
  logic [62:0]     slot_enable;
  logic [62:0][5:0] slot_member;
  logic            map_valid;
  logic [5:0]      map_member;
  logic [1:0]      map_type;
  logic [1:0]      map_class;
  logic [7:0]      map_data;
  logic            map_j1v1;

  slot_map u_slot_map (
    .clk           (lane_clk),
    .reset_n       (lane_reset_n),
    .rx_data       (rx_data),
    .rx_spe        (rx_spe),
    .rx_j1v1       (rx_j1v1),
    .rx_row        (rx_row),
    .rx_column     (rx_column),
    .rx_tug        (rx_tug),
    .rx_tug_column (rx_tug_column),
    .rx_tu         (rx_tu),
    .frame_locked  (frame_locked),
    .lane_ctrl     (lane_ctrl),
    .slot_enable   (slot_enable),
    .slot_member   (slot_member),
    .map_valid     (map_valid),
    .map_member    (map_member),
    .map_type      (map_type),
    .map_class     (map_class),
    .map_data      (map_data),
    .map_j1v1      (map_j1v1)
  );

  // Per-member state and elastic buffer entries
  logic        op_valid;
  logic [1:0]  op_code;
  logic [5:0]  op_member;
  logic        op_arm;
  logic [11:0] op_target;
  logic        op_done;
  logic [15:0] op_ctrl;
  logic [15:0] op_state;
  logic        ebuf_full;
  logic        entry_valid;
  logic [15:0] entry;

  mfi_extract u_mfi_extract (
    .clk          (lane_clk),
    .reset_n      (flush_reset_n),
    .map_valid    (map_valid),
    .map_member   (map_member),
    .map_type     (map_type),
    .map_class    (map_class),
    .map_data     (map_data),
    .map_j1v1     (map_j1v1),
    .time_low     (time_low),
    .frame_lost   (frame_lost),
    .op_valid     (op_valid),
    .op_code      (op_code),
    .op_member    (op_member),
    .op_arm       (op_arm),
    .op_target    (op_target),
    .op_done      (op_done),
    .op_ctrl      (op_ctrl),
    .op_state     (op_state),
    .ebuf_full    (ebuf_full),
    .entry_valid  (entry_valid),
    .entry        (entry)
  );

  // Elastic buffer
  logic        read_ready;
  logic        read_take;
  logic [15:0] read_entry;

  ebuf u_ebuf (
    .lane_clk      (lane_clk),
    .flush_reset_n (flush_reset_n),
    .write_valid   (entry_valid),
    .write_entry   (entry),
    .write_full    (ebuf_full),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lane_running  (lane_running),
    .read_ready    (read_ready),
    .read_take     (read_take),
    .read_entry    (read_entry)
  );

  // Word assembly and the pool write stream
  logic overflow_seen;

  assembler u_assembler (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_running  (lane_state),
    .read_ready    (read_ready),
    .read_take     (read_take),
    .read_entry    (read_entry),
    .overflow_seen (overflow_seen),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_kind       (pw_kind),
    .pw_member     (pw_member),
    .pw_data       (pw_data)
  );

  // Configuration
  lane_cfg u_lane_cfg (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .lane_running  (lane_state),
    .cfg_req       (cfg_req),
    .cfg_wr        (cfg_wr),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .overflow_seen (overflow_seen),
    .lane_clk      (lane_clk),
    .flush_reset_n (flush_reset_n),
    .lane_ctrl     (lane_ctrl),
    .slot_enable   (slot_enable),
    .slot_member   (slot_member),
    .frame_locked  (frame_locked),
    .parity_count  (parity_count),
    .parity_clear  (parity_clear),
    .op_valid      (op_valid),
    .op_code       (op_code),
    .op_member     (op_member),
    .op_arm        (op_arm),
    .op_target     (op_target),
    .op_done       (op_done),
    .op_ctrl       (op_ctrl),
    .op_state      (op_state)
  );

endmodule
