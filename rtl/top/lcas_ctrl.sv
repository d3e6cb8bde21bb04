// LCAS control and the engine registers. A command is checked, measured and
// either applied at once (group disabled or not running) or scheduled for a
// boundary MFI: the added member is armed in its lane for that boundary and
// the rounds are held there while the sequence list is edited. Commands for
// one group and one boundary collect in a small pending set and apply
// together. Admission compares the measured page need with the pool, and a
// group is enabled only if its need fits beside the enabled groups.
module lcas_ctrl #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                time_bin,
  input  logic [3:0]                 lane_in_reset,
  input  logic                       init_done,

  // engine register bus
  input  logic                       ereg_req,
  input  logic                       ereg_wr,
  input  logic [11:0]                ereg_addr,
  input  logic [31:0]                ereg_wdata,
  output logic                       ereg_ack,
  output logic [31:0]                ereg_rdata,

  // events to reg_if
  output logic                       ev_cmd_done,
  output logic                       ev_loa,
  output logic                       ev_pool_exhausted,
  output logic                       ev_lane_alarm,

  // page manager status, operation results and streams
  input  logic [7:0]                 free_count,
  input  logic [5:0]                 op_rd_group,
  input  logic [5:0]                 op_rd_sequence,
  input  logic [7:0]                 op_rd_next,
  input  logic [1:0]                 op_rd_state,
  input  logic                       op_rd_ready,
  input  logic                       op_rd_paged,
  input  logic [6:0]                 op_rd_pages,
  input  logic                       rdy_valid,
  input  logic                       rdy_set,
  input  logic [7:0]                 rdy_member,
  input  logic                       mk_valid,
  input  logic [7:0]                 mk_member,
  input  logic [5:0]                 mk_group,
  input  logic [24:0]                mk_data,
  input  logic [15:0]                mk_time,
  input  logic                       la_valid,
  input  logic                       exhaust_valid,

  // group configuration to the aligner
  output logic [NUM_GROUPS-1:0]      group_enable,
  output logic                       ctrl_write,
  output logic [5:0]                 ctrl_group,
  output logic [NUM_GROUPS-1:0][7:0] group_head,
  output logic [NUM_GROUPS-1:0][6:0] group_count,
  output logic [NUM_GROUPS-1:0][1:0] group_type,
  output logic [255:0]               member_listed,
  output logic [15:0]                round_limit,

  // hold, restart and ready count adjustment
  output logic                       hold_valid,
  output logic [5:0]                 hold_group,
  output logic                       hold_boundary,
  output logic [11:0]                hold_mfi,
  input  logic                       hold_ack,
  output logic                       restart_valid,
  output logic [5:0]                 restart_group,
  output logic                       adjust_valid,
  output logic [5:0]                 adjust_group,
  output logic [6:0]                 adjust_delta,
  output logic                       lane_mark_valid,
  output logic [5:0]                 lane_mark_group,
  output logic                       lane_mark_load,
  output logic [3:0]                 lane_mark_lanes,
  output logic [5:0]                 query_group,
  input  logic [11:0]                query_mfi,

  // member operations and configuration accesses through the aligner
  output logic                       cl_op_valid,
  input  logic                       cl_op_ready,
  output logic [1:0]                 cl_op_code,
  output logic [7:0]                 cl_op_member,
  output logic [5:0]                 cl_op_group,
  output logic [5:0]                 cl_op_sequence,
  output logic [7:0]                 cl_op_next,
  output logic [1:0]                 cl_op_state,
  output logic [3:0]                 cl_op_mask,
  input  logic                       cl_op_done,
  output logic                       cl_cfg_valid,
  input  logic                       cl_cfg_ready,
  output logic [1:0]                 cl_cfg_lane,
  output logic                       cl_cfg_wr,
  output logic [7:0]                 cl_cfg_addr,
  output logic [15:0]                cl_cfg_wdata,
  input  logic                       cl_cfg_done,
  input  logic [15:0]                cl_cfg_rdata,

  // group status from the aligner
  input  logic [NUM_GROUPS-1:0][1:0] group_state,
  input  logic [NUM_GROUPS-1:0][7:0] group_loa_count,
  input  logic                       loa_event
);

  localparam int PENDING = 4;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_ARM = 2'd2;
  localparam logic [1:0] OP_SPLICE = 2'd3;
  localparam logic [3:0] MASK_GROUP_SEQUENCE = 4'b0011;
  localparam logic [3:0] MASK_NEXT = 4'b0100;
  localparam logic [3:0] MASK_STATE = 4'b1000;
  localparam logic [1:0] STATE_LEAVING = 2'd3;
  localparam logic [1:0] GROUP_RUNNING = 2'd2;
  localparam logic [1:0] TYPE_VC4 = 2'd0;
  localparam logic [1:0] TYPE_VC3 = 2'd1;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  localparam logic [3:0] REASON_PASSED = 4'd1;
  localparam logic [3:0] REASON_POOL = 4'd2;
  localparam logic [3:0] REASON_MEMBERSHIP = 4'd3;
  localparam logic [3:0] REASON_SEQUENCE = 4'd4;
  localparam logic [3:0] REASON_LANE = 4'd5;
  localparam logic [3:0] REASON_TYPE = 4'd6;

  localparam logic [12:0] POOL_PAGES = 13'd112;

  // A new boundary lies four multiframes past the newest MFI. Two cover an
  // MFI that is complete only late in its multiframe, and two more let the
  // next adds of a set join, since each waits for its own member's next
  // marker and so sees an MFI one step later than the add before it.
  localparam logic [11:0] LATE_MARGIN = 12'd2;
  localparam logic [11:0] SET_MARGIN = 12'd4;

  // A marker of the added member must arrive within 1 ms (6480 steps),
  // which covers two VC-12 multiframes.
  localparam logic [15:0] MARKER_WAIT = 16'd6480;

  // A removed member without a marker for 154 us (VC-4, VC-3, one frame and
  // a margin) or 1 ms (VC-12, two multiframes) has failed. We keep the
  // frame limit short, so that the rounds catching up after the stall are
  // done before the boundary.
  localparam logic [15:0] SILENCE_FRAME = 16'd1000;
  localparam logic [15:0] SILENCE_VC12 = 16'd6480;

  // modular MFI comparison over half the range
  function automatic logic mfi_newer(input logic [11:0] a, input logic [11:0] b, input logic vc12);
    logic [11:0] diff;
    diff = a - b;
    if (vc12) begin
      mfi_newer = diff[9:0] != 10'd0 && !diff[9];
    end else begin
      mfi_newer = diff != 12'd0 && !diff[11];
    end
  endfunction

  // margin multiframes past, on a word boundary
  function automatic logic [11:0] boundary_after(input logic [11:0] newest, input logic vc12,
                                                 input logic [11:0] margin);
    logic [11:0] ahead;
    ahead = newest + margin;
    if (vc12) begin
      boundary_after = {2'b00, ahead[9:0]};
    end else begin
      boundary_after = ahead + {11'd0, ahead[0]};
    end
  endfunction

  // ---------------------------------------------------------------------
  // registers

  logic        cmd_busy;
  logic        cmd_done;
  logic        ev_refused;
  logic        ev_edited;
  logic        cmd_refused;
  logic [3:0]  cmd_reason;
  logic [11:0] cmd_boundary;
  logic        cmd_posted;
  logic        status_scheduled;
  logic [7:0]  cmd_member;
  logic [5:0]  cmd_group;
  logic [5:0]  cmd_sequence;
  logic [1:0]  cmd_operation;

  logic [12:0] admit_need;
  logic [8:0]  total_paged;
  logic        unused_bits;

  assign unused_bits = ^{ereg_wdata[31:26], ereg_wdata[23:20], mk_data[21:12]};

  // ---------------------------------------------------------------------
  // pending set

  logic [PENDING-1:0]      pend_valid;
  logic [PENDING-1:0][7:0] pend_member;
  logic [PENDING-1:0]      pend_add;
  logic [PENDING-1:0][5:0] pend_sequence;
  logic [PENDING-1:0][6:0] pend_need;
  logic [PENDING-1:0]      pend_ready;
  logic [PENDING-1:0]      pend_locked;
  logic [PENDING-1:0]      pend_silent;
  logic [PENDING-1:0][15:0] pend_marker_time;
  logic [PENDING-1:0]      pend_failed;
  logic [PENDING-1:0]      disarm_due;
  logic [5:0]              pend_group;
  logic [3:0]              pend_lanes;
  logic [11:0]             pend_boundary;
  logic [1:0]              pend_type;
  logic                    pend_any;
  logic                    pend_full;

  function automatic logic pending_member(input logic [7:0] member);
    pending_member = 1'b0;
    for (int e = 0; e < PENDING; e++) begin
      if (pend_valid[e] && pend_member[e] == member) begin
        pending_member = 1'b1;
      end
    end
  endfunction

  logic [1:0]              free_entry;

  always_comb begin
    free_entry = '0;
    for (int e = PENDING - 1; e >= 0; e--) begin
      if (!pend_valid[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  assign pend_any = |pend_valid;
  assign pend_full = &pend_valid;

  // ---------------------------------------------------------------------
  // member operation port, shared by register reads and the command engine

  logic        reg_op_request;
  logic [7:0]  reg_op_member;
  logic        reg_op_done;
  logic        cmd_op_request;
  logic [1:0]  cmd_op_code;
  logic [7:0]  cmd_op_member;
  logic [5:0]  cmd_op_group;
  logic [5:0]  cmd_op_sequence;
  logic [7:0]  cmd_op_next;
  logic [1:0]  cmd_op_state;
  logic [3:0]  cmd_op_mask;
  logic        cmd_op_done;
  logic        op_owner_reg;
  logic        op_owner_cmd;
  logic        op_sent;

  logic [5:0]  read_group;
  logic [5:0]  read_sequence;
  logic [7:0]  read_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_owner_reg <= 1'b0;
      op_owner_cmd <= 1'b0;
      op_sent <= 1'b0;
      read_group <= '0;
      read_sequence <= '0;
      read_next <= '0;
    end else begin
      if (!op_owner_reg && !op_owner_cmd) begin
        op_owner_reg <= reg_op_request;
        op_owner_cmd <= !reg_op_request && cmd_op_request;
      end
      if (cl_op_valid && cl_op_ready) begin
        op_sent <= 1'b1;
      end
      if (cl_op_done) begin
        op_owner_reg <= 1'b0;
        op_owner_cmd <= 1'b0;
        op_sent <= 1'b0;
        read_group <= op_rd_group;
        read_sequence <= op_rd_sequence;
        read_next <= op_rd_next;
      end
    end
  end

  assign cl_op_valid = (op_owner_reg || op_owner_cmd) && !op_sent;
  assign cl_op_code = op_owner_reg ? OP_READ : cmd_op_code;
  assign cl_op_member = op_owner_reg ? reg_op_member : cmd_op_member;
  assign cl_op_group = cmd_op_group;
  assign cl_op_sequence = cmd_op_sequence;
  assign cl_op_next = cmd_op_next;
  assign cl_op_state = cmd_op_state;
  assign cl_op_mask = op_owner_reg ? 4'd0 : cmd_op_mask;
  assign reg_op_done = cl_op_done && op_owner_reg;
  assign cmd_op_done = cl_op_done && op_owner_cmd;

  // ---------------------------------------------------------------------
  // register bus

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_MEMBER,
    BUS_ENABLE,
    BUS_RELEASE
  } bus_state_t;

  // An enable waits two passes of the enabled groups' sum, so that an
  // enable just before it is counted, and then for the pool check.
  localparam logic [6:0] ENABLE_SETTLE = 7'(2 * NUM_GROUPS + 3);

  bus_state_t bus_state;
  logic [5:0] enable_index;
  logic [6:0] enable_wait;
  logic       enable_fits;

  // Address decode, a cycle ahead
  // The register port sets ereg_addr and ereg_wr in the cycle before it
  // raises ereg_req and holds them until the acknowledge, so the decode is
  // registered from the address every cycle and is the current address's
  // whenever ereg_req is high (assertion ereg_addr_held). The read data
  // then starts from these flops instead of from the register port's.
  logic                  addr_limit;
  logic                  addr_free;
  logic                  addr_cmd;
  logic                  addr_cmd_status;
  logic                  addr_ctrl;
  logic                  addr_status;
  logic                  addr_member_read;
  logic [NUM_GROUPS-1:0] addr_group;
  logic [31:0]           ctrl_word;
  logic [31:0]           status_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_limit <= 1'b0;
      addr_free <= 1'b0;
      addr_cmd <= 1'b0;
      addr_cmd_status <= 1'b0;
      addr_ctrl <= 1'b0;
      addr_status <= 1'b0;
      addr_member_read <= 1'b0;
      addr_group <= '0;
    end else begin
      addr_limit <= ereg_addr == 12'h004;
      addr_free <= ereg_addr == 12'h005;
      addr_cmd <= ereg_addr == 12'h010;
      addr_cmd_status <= ereg_addr == 12'h011;
      addr_ctrl <= ereg_addr[11:6] == 6'b000100;
      addr_status <= ereg_addr[11:6] == 6'b000101;
      addr_member_read <= ereg_addr[11:8] == 4'h2 && !ereg_wr && ereg_addr[5:0] != 6'd63;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        addr_group[g] <= ereg_addr[5:0] == 6'(g);
      end
    end
  end

`ifndef SYNTHESIS
  // The check starts once the reset has acted, since a simulation of a
  // netlist may start the request and address registers at random.
  bit f_reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_reset_seen <= 1'b1;
    end
  end

  ereg_addr_held : assert property (@(posedge clk) disable iff (!rst_n || !f_reset_seen)
                                    ereg_req |-> $stable(ereg_addr) && $stable(ereg_wr));
`endif

  // GROUP_CTRL and GROUP_STATUS words of the addressed group, as the OR of
  // the groups under the one-hot decode
  always_comb begin
    ctrl_word = '0;
    status_word = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      ctrl_word = ctrl_word | {31'd0, addr_group[g] & group_enable[g]};
      status_word = status_word | ({32{addr_group[g]}}
                    & {8'd0, group_loa_count[g], 1'b0, group_count[g], 6'd0, group_state[g]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic [31:0] data;
    logic [5:0]  index;
    data = '0;
    index = '0;
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      ereg_ack <= 1'b0;
      ereg_rdata <= '0;
      round_limit <= 16'h1000;
      group_enable <= '0;
      ctrl_write <= 1'b0;
      ctrl_group <= '0;
      cmd_posted <= 1'b0;
      cmd_member <= '0;
      cmd_group <= '0;
      cmd_sequence <= '0;
      cmd_operation <= '0;
      reg_op_request <= 1'b0;
      reg_op_member <= '0;
      enable_index <= '0;
      enable_wait <= '0;
    end else begin
      ereg_ack <= 1'b0;
      cmd_posted <= 1'b0;
      ctrl_write <= 1'b0;
      index = ereg_addr[5:0];
      case (bus_state)
        BUS_IDLE: begin
          if (ereg_req && init_done) begin
            data = '0;
            bus_state <= BUS_RELEASE;
            ereg_ack <= 1'b1;
            if (addr_limit) begin
              data = {16'd0, round_limit};
              if (ereg_wr) begin
                round_limit <= ereg_wdata[15:0];
              end
            end else if (addr_free) begin
              data = {16'd0, total_paged > 9'd255 ? 8'hFF : total_paged[7:0], free_count};
            end else if (addr_cmd) begin
              data = {6'd0, cmd_operation, 4'd0, cmd_sequence, cmd_group, cmd_member};
              // a command written while one is busy is ignored
              if (ereg_wr && !cmd_busy) begin
                cmd_member <= ereg_wdata[7:0];
                cmd_group <= ereg_wdata[13:8];
                cmd_sequence <= ereg_wdata[19:14];
                cmd_operation <= ereg_wdata[25:24];
                cmd_posted <= 1'b1;
              end
            end else if (addr_cmd_status) begin
              data = {12'd0, cmd_boundary, cmd_reason, 1'b0, cmd_refused, cmd_done, cmd_busy};
            end else if (addr_ctrl) begin
              data = ctrl_word;
              for (int g = 0; g < NUM_GROUPS; g++) begin
                if (addr_group[g]) begin
                  if (ereg_wr && ereg_wdata[0] && !group_enable[g]) begin
                    ereg_ack <= 1'b0;
                    enable_index <= index;
                    enable_wait <= ENABLE_SETTLE;
                    bus_state <= BUS_ENABLE;
                  end else if (ereg_wr) begin
                    group_enable[g] <= ereg_wdata[0];
                    ctrl_write <= 1'b1;
                    ctrl_group <= index;
                  end
                end
              end
            end else if (addr_status) begin
              data = status_word;
            end else if (addr_member_read) begin
              // MEMBER_STATUS needs the descriptor
              ereg_ack <= 1'b0;
              reg_op_request <= 1'b1;
              reg_op_member <= ereg_addr[7:0];
              bus_state <= BUS_MEMBER;
            end
            ereg_rdata <= data;
          end
        end

        BUS_MEMBER: begin
          if (op_owner_reg) begin
            reg_op_request <= 1'b0;
          end
          if (reg_op_done) begin
            ereg_ack <= 1'b1;
            ereg_rdata <= {8'd0, 1'b0, op_rd_pages, 1'b0, op_rd_paged, op_rd_state, op_rd_sequence, op_rd_group};
            bus_state <= BUS_RELEASE;
          end
        end

        // An enable that the pool cannot hold beside the enabled groups is
        // acknowledged and has no effect.
        BUS_ENABLE: begin
          enable_wait <= enable_wait - 7'd1;
          if (enable_wait == 7'd0) begin
            if (enable_fits) begin
              for (int g = 0; g < NUM_GROUPS; g++) begin
                if (enable_index == 6'(g)) begin
                  group_enable[g] <= 1'b1;
                end
              end
              ctrl_write <= 1'b1;
              ctrl_group <= enable_index;
            end
            ereg_ack <= 1'b1;
            bus_state <= BUS_RELEASE;
          end
        end

        // wait for the request to drop after the acknowledge
        BUS_RELEASE: begin
          if (!ereg_req && !ereg_ack) begin
            bus_state <= BUS_IDLE;
          end
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // lead measurement

  logic        probe_valid;
  logic        probe_ready;
  logic [11:0] probe_mfi;
  logic [1:0]  probe_type;
  logic [15:0] probe_time;
  logic        probe_bound;
  logic        probe_taken;
  logic        probe_done;
  logic [6:0]  probe_need;
  logic        probe_known;
  logic        commit_valid;
  logic [7:0]  commit_member;
  logic [5:0]  commit_group;
  logic [6:0]  commit_need;
  logic        drop_valid;
  logic [6:0]  drop_need;
  logic        cmd_taken;
  logic        clear_valid;
  logic [5:0]  clear_group;

  lcas_lead #(
    .NUM_GROUPS (NUM_GROUPS)
  ) u_lead (
    .clk           (clk),
    .rst_n         (rst_n),
    .mk_valid      (mk_valid),
    .mk_member     (mk_member),
    .mk_group      (mk_group),
    .mk_mfi        (mk_data[11:0]),
    .mk_type       (mk_data[23:22]),
    .mk_time       (mk_time),
    .time_bin      (time_bin),
    .member_listed (member_listed),
    .group_enable  (group_enable),
    .group_count   (group_count),
    .probe_valid   (probe_valid),
    .probe_ready   (probe_ready),
    .probe_group   (cmd_group),
    .probe_mfi     (probe_mfi),
    .probe_type    (probe_type),
    .probe_time    (probe_time),
    .probe_bound   (probe_bound),
    .probe_taken   (probe_taken),
    .probe_done    (probe_done),
    .probe_need    (probe_need),
    .probe_known   (probe_known),
    .commit_valid  (commit_valid),
    .commit_member (commit_member),
    .commit_group  (commit_group),
    .commit_need   (commit_need),
    .drop_valid    (drop_valid),
    .drop_need     (drop_need),
    .clear_valid   (clear_valid),
    .clear_group   (clear_group),
    .enable_group  (enable_index),
    .enable_fits   (enable_fits),
    .admit_need    (admit_need),
    .total_paged   (total_paged)
  );

  // ---------------------------------------------------------------------
  // command engine

  typedef enum logic [5:0] {
    C_IDLE,
    C_BEGIN,
    C_OP_CALL,
    C_CFG_CALL,
    C_ADD_STATE,
    C_ADD_LANE_MODE,
    C_ADD_SLOT_READ,
    C_ADD_SLOT_CHECK,
    C_ADD_BOUND,
    C_ADD_BOUND_WAIT,
    C_ADD_MARKER,
    C_ADD_PROBE,
    C_ADD_PROBE_WAIT,
    C_REMOVE_READ,
    C_WALK,
    C_WALK_READ,
    C_WALK_STATE,
    C_WALK_NEXT,
    C_DECIDE,
    C_WAIT_PENDING,
    C_ARM_DESC,
    C_ARM_LANE,
    C_ARM_CONFIRM,
    C_ARM_CHECK,
    C_UNDO_LANE,
    C_UNDO_SPLICE,
    C_UNDO_DONE,
    C_LEAVE_READ,
    C_NOW_HOLD,
    C_APPLY,
    C_EDIT,
    C_INSERT_READ,
    C_INSERT_STEP,
    C_INSERT_LINK,
    C_INSERT_DONE,
    C_UNLINK_READ,
    C_UNLINK_STEP,
    C_UNLINK_OWN,
    C_UNLINK_LINK,
    C_UNLINK_SPLICE,
    C_UNLINK_CLEAR,
    C_UNLINK_DISARM,
    C_EDIT_DONE,
    C_SET_DISARM,
    C_FINISH
  } cmd_state_t;

  cmd_state_t  state;
  cmd_state_t  return_state;
  logic        applying;
  logic        cmd_vc12;
  logic [11:0] newest;
  logic [11:0] boundary;
  logic [7:0]  walk_member;
  logic [6:0]  walk_left;
  logic        walk_stays;
  logic [3:0]  walk_lanes;
  logic [15:0] marker_start;
  logic [6:0]  cmd_need;
  logic [3:0]  lane_mode;
  logic [5:0]  scan_slot;
  logic [4:0]  scan_index;
  logic [1:0]  scan_tug;

  // edit of one member: member, add or remove, sequence
  logic [1:0]  edit_index;
  logic [7:0]  edit_member;
  logic        edit_add;
  logic [5:0]  edit_sequence;
  logic [5:0]  edit_group;
  logic        pred_valid;
  logic [7:0]  pred_member;
  logic [7:0]  pred_next;

  logic        capture_ready;
  logic        cfg_sent;
  logic        cfg_orphan;
  logic [15:0] cfg_result;
  logic        resume_undo;

  logic [7:0]  head_of_cmd;
  logic [6:0]  count_of_cmd;
  logic [1:0]  type_of_cmd;
  logic [1:0]  state_of_cmd;
  logic        enable_of_cmd;
  logic [7:0]  head_of_edit;
  logic [6:0]  count_of_edit;

  always_comb begin
    head_of_cmd = '0;
    count_of_cmd = '0;
    type_of_cmd = '0;
    state_of_cmd = '0;
    enable_of_cmd = 1'b0;
    head_of_edit = '0;
    count_of_edit = '0;
    // One group matches at most, so each word is the OR of the groups'
    // words under their match, with no priority between them.
    for (int g = 0; g < NUM_GROUPS; g++) begin
      head_of_cmd = head_of_cmd | ({8{cmd_group == 6'(g)}} & group_head[g]);
      count_of_cmd = count_of_cmd | ({7{cmd_group == 6'(g)}} & group_count[g]);
      type_of_cmd = type_of_cmd | ({2{cmd_group == 6'(g)}} & group_type[g]);
      state_of_cmd = state_of_cmd | ({2{cmd_group == 6'(g)}} & group_state[g]);
      enable_of_cmd = enable_of_cmd | (cmd_group == 6'(g) && group_enable[g]);
      head_of_edit = head_of_edit | ({8{edit_group == 6'(g)}} & group_head[g]);
      count_of_edit = count_of_edit | ({7{edit_group == 6'(g)}} & group_count[g]);
    end
  end

  assign query_group = cmd_group;

  // slot in use by LANE_CTRL, and its type
  logic       slot_used;
  logic       slot_tu12;
  logic [1:0] slot_type;

  assign slot_tu12 = lane_mode[2'd1 + scan_tug];
  assign slot_used = lane_mode[0] ? scan_slot == 6'd0 : slot_tu12 || scan_index == 5'd0;
  assign slot_type = lane_mode[0] ? TYPE_VC4 : slot_tu12 ? TYPE_VC12 : TYPE_VC3;

  // An add joins the pending boundary while its own lane has not reached it,
  // even if the group's newest MFI would give a later boundary now. A
  // remove joins while the boundary keeps the late margin.
  logic joins_pending;

  assign joins_pending = cmd_operation == 2'd1
                         ? mfi_newer(pend_boundary, probe_mfi, cmd_vc12)
                         : !mfi_newer(boundary_after(newest, cmd_vc12, LATE_MARGIN), pend_boundary, cmd_vc12);

  // Hold: the pending set's boundary, else an immediate edit. The hold
  // stays three cycles after the edit, so that the aligner sees the new
  // counts before the group's rounds resume, and an acknowledge counts only
  // once the hold has been stable for three cycles.
  logic        hold_next_valid;
  logic [5:0]  hold_next_group;
  logic        hold_next_boundary;
  logic [1:0]  hold_linger;
  logic [1:0]  hold_age;
  logic        hold_taken;

  always_comb begin
    hold_next_valid = hold_valid && hold_linger != 2'd0;
    hold_next_group = hold_group;
    hold_next_boundary = hold_boundary;
    if (pend_any) begin
      hold_next_valid = 1'b1;
      hold_next_group = pend_group;
      hold_next_boundary = 1'b1;
    end else if (state == C_NOW_HOLD || applying) begin
      hold_next_valid = 1'b1;
      hold_next_group = applying ? edit_group : cmd_group;
      hold_next_boundary = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_group <= '0;
      hold_boundary <= 1'b0;
      hold_mfi <= '0;
      hold_linger <= '0;
      hold_age <= '0;
    end else begin
      hold_valid <= hold_next_valid;
      hold_group <= hold_next_group;
      hold_boundary <= hold_next_boundary;
      hold_mfi <= pend_boundary;
      if (pend_any || state == C_NOW_HOLD || applying) begin
        hold_linger <= 2'd3;
      end else if (hold_linger != 2'd0) begin
        hold_linger <= hold_linger - 2'd1;
      end
      if (hold_next_valid != hold_valid || hold_next_group != hold_group
          || hold_next_boundary != hold_boundary || pend_boundary != hold_mfi) begin
        hold_age <= '0;
      end else if (hold_age != 2'd3) begin
        hold_age <= hold_age + 2'd1;
      end
    end
  end

  assign hold_taken = hold_ack && hold_age == 2'd3;

  // A removed member has failed when its lane is in reset, or its last
  // marker shows the MFI unlocked, or its markers have stopped. A lane alarm
  // is covered by these, because its lane is in reset or its markers stop.
  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      pend_failed[e] = lane_in_reset[pend_member[e][7:6]] || !pend_locked[e] || pend_silent[e];
    end
  end

  // Ready adjustment of the pending group: added members that are ready do
  // not count yet, removed members that have failed and are not ready get
  // filler. The ready pulse of this cycle is forwarded, as the page
  // manager's counts already include it. The aligner compares the group's
  // surplus of ready members with this difference rather than its count
  // plus the difference, which keeps the group count out of this path.
  always_comb begin
    logic [2:0] added;
    logic [2:0] filled;
    added = '0;
    filled = '0;
    for (int e = 0; e < PENDING; e++) begin
      logic ready_now;
      ready_now = rdy_valid && rdy_member == pend_member[e] ? rdy_set : pend_ready[e];
      if (pend_valid[e] && pend_add[e] && ready_now) begin
        added = added + 3'd1;
      end
      if (pend_valid[e] && !pend_add[e] && !ready_now && pend_failed[e]) begin
        filled = filled + 3'd1;
      end
    end
    adjust_delta = 7'(added) - 7'(filled);
  end

  assign adjust_valid = pend_any;
  assign adjust_group = pend_group;

  assign cl_cfg_valid = (state == C_CFG_CALL) && !cfg_sent && !cfg_orphan;

  // A pending set whose hold is taken applies within a few cycles, whatever
  // the engine is doing, because members in their rings take pages while
  // the rounds are held. A command that is still being checked is dropped
  // and checked again from the start after the set. An add that is arming
  // for this boundary has missed it, so it is undone and refused. A lane
  // access left in flight is finished by the aligner, and its done is
  // dropped before the engine's next access. Page manager operations and
  // the probe are waited for, since they take a few cycles.
  function automatic logic checking(input cmd_state_t at);
    case (at)
      C_IDLE, C_BEGIN, C_ADD_STATE, C_ADD_LANE_MODE, C_ADD_SLOT_READ, C_ADD_SLOT_CHECK, C_ADD_MARKER,
      C_ADD_BOUND, C_REMOVE_READ, C_WALK, C_WALK_READ, C_WALK_STATE, C_WALK_NEXT, C_DECIDE,
      C_WAIT_PENDING: checking = 1'b1;
      default: checking = 1'b0;
    endcase
  endfunction

  function automatic logic arming(input cmd_state_t at);
    case (at)
      C_ARM_LANE, C_ARM_DESC, C_ARM_CONFIRM, C_ARM_CHECK, C_UNDO_LANE: arming = 1'b1;
      default: arming = 1'b0;
    endcase
  endfunction

  logic set_due;
  logic set_undo;

  always_comb begin
    set_undo = arming(state) || (state == C_CFG_CALL && (arming(return_state) || return_state == C_UNDO_SPLICE));
    set_due = pend_any && hold_taken && !applying
              && (checking(state) || set_undo || (state == C_CFG_CALL && !cl_cfg_done && checking(return_state)));
    if (state == C_CFG_CALL && cl_cfg_done) begin
      set_due = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic [11:0] candidate_mfi;
    candidate_mfi = '0;
    if (!rst_n) begin
      state <= C_IDLE;
      return_state <= C_IDLE;
      applying <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_done <= 1'b0;
      cmd_refused <= 1'b0;
      cmd_reason <= '0;
      cmd_boundary <= '0;
      status_scheduled <= 1'b0;
      cmd_vc12 <= 1'b0;
      newest <= '0;
      boundary <= '0;
      walk_member <= '0;
      walk_left <= '0;
      walk_stays <= 1'b0;
      walk_lanes <= '0;
      marker_start <= '0;
      cmd_need <= '0;
      lane_mode <= '0;
      scan_slot <= '0;
      scan_index <= '0;
      scan_tug <= '0;
      probe_valid <= 1'b0;
      probe_mfi <= '0;
      probe_type <= '0;
      probe_time <= '0;
      probe_bound <= 1'b0;
      probe_taken <= 1'b0;
      commit_valid <= 1'b0;
      commit_member <= '0;
      commit_group <= '0;
      commit_need <= '0;
      drop_valid <= 1'b0;
      drop_need <= '0;
      cmd_taken <= 1'b0;
      clear_valid <= 1'b0;
      clear_group <= '0;
      edit_index <= '0;
      edit_member <= '0;
      edit_add <= 1'b0;
      edit_sequence <= '0;
      edit_group <= '0;
      pred_valid <= 1'b0;
      pred_member <= '0;
      pred_next <= '0;
      cmd_op_request <= 1'b0;
      cmd_op_code <= OP_READ;
      cmd_op_member <= '0;
      cmd_op_group <= '0;
      cmd_op_sequence <= '0;
      cmd_op_next <= '0;
      cmd_op_state <= '0;
      cmd_op_mask <= '0;
      capture_ready <= 1'b0;
      cfg_sent <= 1'b0;
      cfg_orphan <= 1'b0;
      cfg_result <= '0;
      resume_undo <= 1'b0;
      cl_cfg_lane <= '0;
      cl_cfg_wr <= 1'b0;
      cl_cfg_addr <= '0;
      cl_cfg_wdata <= '0;
      pend_valid <= '0;
      pend_member <= '0;
      pend_add <= '0;
      pend_sequence <= '0;
      pend_need <= '0;
      pend_ready <= '0;
      pend_locked <= '0;
      pend_silent <= '0;
      pend_marker_time <= '0;
      pend_group <= '0;
      pend_lanes <= '0;
      pend_boundary <= '0;
      pend_type <= '0;
      disarm_due <= '0;
      group_head <= '0;
      group_count <= '0;
      group_type <= '0;
      member_listed <= '0;
      restart_valid <= 1'b0;
      restart_group <= '0;
      lane_mark_valid <= 1'b0;
      lane_mark_group <= '0;
      lane_mark_load <= 1'b0;
      lane_mark_lanes <= '0;
      ev_refused <= 1'b0;
      ev_edited <= 1'b0;
    end else begin
      restart_valid <= 1'b0;
      lane_mark_valid <= 1'b0;
      ev_refused <= 1'b0;
      ev_edited <= 1'b0;

      if (cmd_posted) begin
        cmd_busy <= 1'b1;
        cmd_done <= 1'b0;
        cmd_refused <= 1'b0;
        cmd_reason <= '0;
        cmd_boundary <= '0;
        status_scheduled <= 1'b0;
      end

      // ready bits of pending members follow the page manager
      for (int e = 0; e < PENDING; e++) begin
        if (rdy_valid && pend_member[e] == rdy_member) begin
          pend_ready[e] <= rdy_set;
        end
      end

      // markers of pending members
      for (int e = 0; e < PENDING; e++) begin
        if (time_bin - pend_marker_time[e] > (pend_type == TYPE_VC12 ? SILENCE_VC12 : SILENCE_FRAME)) begin
          pend_silent[e] <= 1'b1;
        end
        if (mk_valid && pend_member[e] == mk_member) begin
          pend_locked[e] <= mk_data[24];
          pend_silent[e] <= 1'b0;
          pend_marker_time[e] <= time_bin;
        end
      end

      if (probe_valid && probe_ready) begin
        probe_valid <= 1'b0;
      end
      clear_valid <= 1'b0;
      commit_valid <= 1'b0;
      probe_taken <= 1'b0;
      drop_valid <= 1'b0;

      if (cfg_orphan && cl_cfg_done) begin
        cfg_orphan <= 1'b0;
      end

      if (set_due) begin
        applying <= 1'b1;
        edit_index <= '0;
        resume_undo <= set_undo;
        if (state == C_CFG_CALL) begin
          cfg_sent <= 1'b0;
          cfg_orphan <= cfg_orphan || cfg_sent || (cl_cfg_valid && cl_cfg_ready);
        end
        state <= C_APPLY;
      end else case (state)
        C_IDLE: begin
          if (cmd_busy && !cmd_posted) begin
            state <= C_BEGIN;
          end
        end

        // generic member operation and configuration access
        C_OP_CALL: begin
          cmd_op_request <= !op_owner_cmd && !cmd_op_done;
          if (cmd_op_done) begin
            cmd_op_request <= 1'b0;
            capture_ready <= 1'b0;
            state <= return_state;
            // The read's ready bit includes every ready pulse up to now.
            if (capture_ready) begin
              pend_ready[edit_index] <= op_rd_ready;
            end
            if (cmd_op_code == OP_ARM) begin
              pend_ready[edit_index] <= 1'b0;
            end
          end
        end

        C_CFG_CALL: begin
          if (cl_cfg_valid && cl_cfg_ready) begin
            cfg_sent <= 1'b1;
          end
          if (cl_cfg_done && !cfg_orphan) begin
            cfg_sent <= 1'b0;
            cfg_result <= cl_cfg_rdata;
            state <= return_state;
          end
        end

        // checks that need nothing but the registers
        C_BEGIN: begin
          drop_taken();
          cmd_vc12 <= type_of_cmd == TYPE_VC12;
          newest <= query_mfi;
          walk_member <= head_of_cmd;
          walk_left <= count_of_cmd;
          walk_lanes <= '0;
          cmd_need <= '0;
          if (cmd_group >= 6'(NUM_GROUPS) || cmd_operation == 2'd0 || cmd_operation == 2'd3) begin
            refuse(REASON_MEMBERSHIP);
          end else if (cmd_operation == 2'd1) begin
            if (member_listed[cmd_member] || pending_member(cmd_member)) begin
              refuse(REASON_MEMBERSHIP);
            end else if (cmd_member[5:0] == 6'd63 || lane_in_reset[cmd_member[7:6]]) begin
              refuse(REASON_LANE);
            end else if (pending_sequence(cmd_group, cmd_sequence)) begin
              refuse(REASON_SEQUENCE);
            end else begin
              cfg_call(1'b0, {2'b11, cmd_member[5:0]}, 16'd0, C_ADD_STATE);
            end
          end else begin
            if (!member_listed[cmd_member] || pending_member(cmd_member)) begin
              refuse(REASON_MEMBERSHIP);
            end else begin
              op_call(OP_READ, cmd_member, '0, '0, '0, '0, 4'd0, C_REMOVE_READ);
            end
          end
        end

        // add: lane state of the new member
        C_ADD_STATE: begin
          if (!cfg_result[12]) begin
            refuse(REASON_LANE);
          end else if (!enable_of_cmd) begin
            probe_mfi <= cfg_result[11:0];
            cfg_call(1'b0, 8'h00, 16'd0, C_ADD_LANE_MODE);
          end else begin
            marker_start <= time_bin;
            state <= C_ADD_MARKER;
          end
        end

        // Add to a disabled group: it applies at once, so the type comes
        // from LANE_CTRL and the member's slot instead of its next marker.
        C_ADD_LANE_MODE: begin
          lane_mode <= cfg_result[3:0];
          scan_slot <= '0;
          scan_index <= '0;
          scan_tug <= '0;
          state <= C_ADD_SLOT_READ;
        end

        C_ADD_SLOT_READ: begin
          cfg_call(1'b0, {2'b01, scan_slot}, 16'd0, C_ADD_SLOT_CHECK);
        end

        C_ADD_SLOT_CHECK: begin
          if (slot_used && cfg_result[15] && cfg_result[5:0] == cmd_member[5:0]) begin
            probe_type <= slot_type;
            if ((count_of_cmd != 7'd0 && slot_type != type_of_cmd)
                || (pend_any && pend_group == cmd_group && slot_type != pend_type)) begin
              refuse(REASON_TYPE);
            end else begin
              cmd_vc12 <= slot_type == TYPE_VC12;
              probe_mfi <= probe_mfi + (slot_type == TYPE_VC12 ? 12'd1 : 12'd2);
              marker_start <= time_bin;
              state <= C_ADD_BOUND;
            end
          end else if (scan_slot == 6'd62) begin
            refuse(REASON_LANE);
          end else begin
            scan_slot <= scan_slot + 6'd1;
            scan_index <= scan_index == 5'd20 ? 5'd0 : scan_index + 5'd1;
            scan_tug <= scan_index == 5'd20 ? scan_tug + 2'd1 : scan_tug;
            state <= C_ADD_SLOT_READ;
          end
        end

        // add: the member's next marker gives its type and timestamp
        // The wait can reach 1 ms, so a pending set whose boundary comes up
        // meanwhile is applied first and the command is checked again.
        C_ADD_MARKER: begin
          if (mk_valid && mk_member == cmd_member) begin
            probe_mfi <= mk_data[11:0];
            probe_type <= mk_data[23:22];
            probe_time <= mk_time;
            if (!mk_data[24]) begin
              refuse(REASON_LANE);
            end else if ((count_of_cmd != 7'd0 && mk_data[23:22] != type_of_cmd)
                         || (pend_any && pend_group == cmd_group && mk_data[23:22] != pend_type)) begin
              refuse(REASON_TYPE);
            end else begin
              cmd_vc12 <= mk_data[23:22] == TYPE_VC12;
              state <= C_ADD_PROBE;
            end
          end else if (time_bin - marker_start > MARKER_WAIT) begin
            refuse(REASON_LANE);
          end
        end

        // An add to a disabled group is first checked with an upper bound
        // on its lead, so that it needs no marker wait. The lane's MFI read
        // before the slot scan started less than one MFI step ago, and the
        // reference's next marker is due within one step, so the lead is
        // below (MFI + 1 - reference MFI) steps. VC-4 and VC-3 take one step
        // more, because their markers arrive sooner than the scan may end.
        // An add whose bound does not fit waits for its marker and is
        // measured, and a group with members but no reference waits for one.
        C_ADD_BOUND: begin
          probe_valid <= 1'b1;
          probe_bound <= 1'b1;
          state <= C_ADD_BOUND_WAIT;
        end

        C_ADD_BOUND_WAIT: begin
          if (probe_done) begin
            if (!probe_known && count_of_cmd != 7'd0 && time_bin - marker_start <= MARKER_WAIT) begin
              state <= C_ADD_BOUND;
            end else if ((!probe_known && count_of_cmd != 7'd0) || admit_need + 13'(probe_need) > POOL_PAGES) begin
              marker_start <= time_bin;
              state <= C_ADD_MARKER;
            end else begin
              cmd_need <= probe_need;
              probe_taken <= 1'b1;
              cmd_taken <= 1'b1;
              state <= C_WALK;
            end
          end
        end

        C_ADD_PROBE: begin
          probe_valid <= 1'b1;
          probe_bound <= 1'b0;
          state <= C_ADD_PROBE_WAIT;
        end

        C_ADD_PROBE_WAIT: begin
          if (probe_done) begin
            if (admit_need + 13'(probe_need) > POOL_PAGES) begin
              refuse(REASON_POOL);
            end else begin
              cmd_need <= probe_need;
              probe_taken <= 1'b1;
              cmd_taken <= 1'b1;
              // newest so far: the new member's marker and the round position
              if (state_of_cmd == GROUP_RUNNING && mfi_newer(probe_mfi, newest, cmd_vc12)) begin
                newest <= cmd_vc12 ? {2'b00, probe_mfi[9:0]} : probe_mfi;
              end
              state <= C_WALK;
            end
          end
        end

        // remove: the member must be in the group
        C_REMOVE_READ: begin
          if (read_group != cmd_group) begin
            refuse(REASON_MEMBERSHIP);
          end else begin
            state <= C_WALK;
          end
        end

        // Walk the list: sequence check, newest MFI when running, and the
        // lanes of the members that stay after the pending set
        C_WALK: begin
          walk_stays <= walk_member != cmd_member && !pending_member(walk_member);
          if (walk_left == 7'd0) begin
            state <= C_DECIDE;
          end else begin
            op_call(OP_READ, walk_member, '0, '0, '0, '0, 4'd0, C_WALK_READ);
          end
        end

        C_WALK_READ: begin
          if (cmd_operation == 2'd1 && read_sequence == cmd_sequence) begin
            refuse(REASON_SEQUENCE);
          end else if (state_of_cmd == GROUP_RUNNING && enable_of_cmd) begin
            cfg_call_lane(walk_member[7:6], 1'b0, {2'b11, walk_member[5:0]}, 16'd0, C_WALK_STATE);
          end else begin
            state <= C_WALK_NEXT;
          end
        end

        C_WALK_STATE: begin
          candidate_mfi = cmd_vc12 ? {2'b00, cfg_result[9:0]} : cfg_result[11:0];
          if (cfg_result[12] && mfi_newer(candidate_mfi, newest, cmd_vc12)) begin
            newest <= candidate_mfi;
          end
          state <= C_WALK_NEXT;
        end

        C_WALK_NEXT: begin
          if (walk_stays) begin
            walk_lanes[walk_member[7:6]] <= 1'b1;
          end
          walk_member <= read_next;
          walk_left <= walk_left - 7'd1;
          state <= C_WALK;
        end

        // at once, or at a boundary
        C_DECIDE: begin
          boundary <= boundary_after(newest, cmd_vc12, SET_MARGIN);
          if (!(enable_of_cmd && state_of_cmd == GROUP_RUNNING)) begin
            if (pend_any) begin
              state <= C_WAIT_PENDING;
            end else begin
              state <= C_NOW_HOLD;
            end
          end else if (pend_any && (pend_group != cmd_group || pend_full || !joins_pending)) begin
            state <= C_WAIT_PENDING;
          end else begin
            if (pend_any) begin
              boundary <= pend_boundary;
            end
            // The entry's member is set now, so that its ready bit follows
            // the page manager from here on.
            edit_index <= free_entry;
            pend_member[free_entry] <= cmd_member;
            pend_locked[free_entry] <= 1'b1;
            pend_silent[free_entry] <= 1'b0;
            pend_marker_time[free_entry] <= time_bin;
            if (cmd_operation == 2'd1) begin
              op_call(OP_WRITE, cmd_member, cmd_group, cmd_sequence, '0, '0, MASK_GROUP_SEQUENCE, C_ARM_LANE);
            end else begin
              op_call(OP_WRITE, cmd_member, '0, '0, '0, STATE_LEAVING, MASK_STATE, C_LEAVE_READ);
            end
          end
        end

        // A pending set of another group or boundary must apply first, then
        // the command is checked again from the start.
        C_WAIT_PENDING: begin
          if (!pend_any) begin
            state <= C_BEGIN;
          end
        end

        // add at a boundary: arm the lane, then reset and arm the descriptor
        // The lane goes first because it may still be writing the member
        // (a disarm that a stopped lane never took). Its arm stops those
        // words, which the idle descriptor drops, before the ring opens.
        C_ARM_LANE: begin
          cfg_call(1'b1, {2'b10, cmd_member[5:0]}, {4'b1000, boundary}, C_ARM_DESC);
        end

        C_ARM_DESC: begin
          op_call(OP_ARM, cmd_member, '0, '0, '0, '0, 4'd0, C_ARM_CONFIRM);
        end

        C_ARM_CONFIRM: begin
          cfg_call(1'b0, {2'b11, cmd_member[5:0]}, 16'd0, C_ARM_CHECK);
        end

        C_ARM_CHECK: begin
          candidate_mfi = cmd_vc12 ? {2'b00, cfg_result[9:0]} : cfg_result[11:0];
          if (cfg_result[14] || (cfg_result[13] && mfi_newer(boundary, candidate_mfi, cmd_vc12))) begin
            state <= C_FINISH;
          end else begin
            state <= C_UNDO_LANE;
          end
        end

        C_UNDO_LANE: begin
          resume_undo <= 1'b0;
          cfg_call(1'b1, {2'b10, cmd_member[5:0]}, 16'd0, C_UNDO_SPLICE);
        end

        C_UNDO_SPLICE: begin
          op_call(OP_SPLICE, cmd_member, '0, '0, '0, '0, 4'd0, C_UNDO_DONE);
        end

        C_UNDO_DONE: begin
          refuse(REASON_PASSED);
        end

        // remove at a boundary: fresh ready bit for the filler count
        C_LEAVE_READ: begin
          capture_ready <= 1'b1;
          op_call(OP_READ, cmd_member, '0, '0, '0, '0, 4'd0, C_FINISH);
        end

        C_FINISH: begin
          pend_valid[edit_index] <= 1'b1;
          pend_add[edit_index] <= cmd_operation == 2'd1;
          pend_sequence[edit_index] <= cmd_sequence;
          pend_need[edit_index] <= cmd_need;
          cmd_taken <= 1'b0;
          pend_group <= cmd_group;
          pend_lanes <= walk_lanes;
          pend_boundary <= boundary;
          if (cmd_operation == 2'd1) begin
            pend_type <= probe_type;
          end else if (!pend_any) begin
            pend_type <= type_of_cmd;
          end
          cmd_boundary <= boundary;
          cmd_busy <= 1'b0;
          status_scheduled <= 1'b1;
          state <= C_IDLE;
        end

        // apply at once under an immediate hold
        C_NOW_HOLD: begin
          if (hold_taken && !hold_boundary && hold_group == cmd_group) begin
            applying <= 1'b1;
            edit_member <= cmd_member;
            edit_add <= cmd_operation == 2'd1;
            edit_sequence <= cmd_sequence;
            edit_group <= cmd_group;
            state <= C_EDIT;
          end
        end

        // Apply the pending set, one entry after the other. The group's lane
        // set for lane alarms is loaded first with the lanes of the members
        // that stay, and added members mark their lanes as they are listed.
        C_APPLY: begin
          edit_group <= pend_group;
          if (edit_index == 2'd0) begin
            lane_mark_valid <= 1'b1;
            lane_mark_group <= pend_group;
            lane_mark_load <= 1'b1;
            lane_mark_lanes <= pend_lanes;
          end
          if (pend_valid[edit_index]) begin
            edit_member <= pend_member[edit_index];
            edit_add <= pend_add[edit_index];
            edit_sequence <= pend_sequence[edit_index];
            state <= C_EDIT;
          end else if (edit_index == 2'(PENDING - 1)) begin
            state <= C_EDIT_DONE;
          end else begin
            edit_index <= edit_index + 2'd1;
          end
        end

        // list edit of one member
        C_EDIT: begin
          pred_valid <= 1'b0;
          pred_member <= '0;
          pred_next <= head_of_edit;
          walk_member <= head_of_edit;
          walk_left <= count_of_edit;
          if (edit_add) begin
            op_call(OP_WRITE, edit_member, edit_group, edit_sequence, '0, '0, MASK_GROUP_SEQUENCE, C_INSERT_READ);
          end else if (head_of_edit == edit_member) begin
            op_call(OP_READ, edit_member, '0, '0, '0, '0, 4'd0, C_UNLINK_OWN);
          end else begin
            state <= C_UNLINK_READ;
          end
        end

        // insert after the last member with a lower sequence number
        C_INSERT_READ: begin
          if (walk_left == 7'd0) begin
            state <= C_INSERT_LINK;
          end else begin
            op_call(OP_READ, walk_member, '0, '0, '0, '0, 4'd0, C_INSERT_STEP);
          end
        end

        C_INSERT_STEP: begin
          if (read_sequence < edit_sequence) begin
            pred_valid <= 1'b1;
            pred_member <= walk_member;
            pred_next <= read_next;
            walk_member <= read_next;
            walk_left <= walk_left - 7'd1;
            state <= C_INSERT_READ;
          end else begin
            state <= C_INSERT_LINK;
          end
        end

        C_INSERT_LINK: begin
          op_call(OP_WRITE, edit_member, '0, '0, pred_next, '0, MASK_NEXT, C_INSERT_DONE);
        end

        C_INSERT_DONE: begin
          if (pred_valid) begin
            op_call(OP_WRITE, pred_member, '0, '0, edit_member, '0, MASK_NEXT, C_EDIT_DONE);
          end else begin
            set_head(edit_group, edit_member);
            state <= C_EDIT_DONE;
          end
          add_count(1'b1);
          member_listed[edit_member] <= 1'b1;
          commit_valid <= 1'b1;
          commit_member <= edit_member;
          commit_group <= edit_group;
          commit_need <= applying && pend_any ? pend_need[edit_index] : cmd_need;
          if (!(applying && pend_any)) begin
            cmd_taken <= 1'b0;
          end
          if (count_of_edit == 7'd0) begin
            set_type(edit_group, applying && pend_any ? pend_type : probe_type);
          end
          lane_mark_valid <= 1'b1;
          lane_mark_group <= edit_group;
          lane_mark_load <= 1'b0;
          lane_mark_lanes <= 4'b0001 << edit_member[7:6];
        end

        // unlink: find the member before it
        C_UNLINK_READ: begin
          if (walk_left == 7'd0) begin
            state <= C_UNLINK_SPLICE;
          end else begin
            op_call(OP_READ, walk_member, '0, '0, '0, '0, 4'd0, C_UNLINK_STEP);
          end
        end

        C_UNLINK_STEP: begin
          if (read_next == edit_member) begin
            pred_member <= walk_member;
            op_call(OP_READ, edit_member, '0, '0, '0, '0, 4'd0, C_UNLINK_LINK);
          end else begin
            walk_member <= read_next;
            walk_left <= walk_left - 7'd1;
            state <= C_UNLINK_READ;
          end
        end

        C_UNLINK_OWN: begin
          set_head(edit_group, read_next);
          add_count(1'b0);
          state <= C_UNLINK_SPLICE;
        end

        C_UNLINK_LINK: begin
          add_count(1'b0);
          op_call(OP_WRITE, pred_member, '0, '0, read_next, '0, MASK_NEXT, C_UNLINK_SPLICE);
        end

        // The splice comes first, so that the member's later words are
        // dropped. The lane disarm of a boundary set waits until the rounds
        // go on, because a lane takes a configuration access only once a
        // row and the hold must stay well within a ring's four words.
        C_UNLINK_SPLICE: begin
          member_listed[edit_member] <= 1'b0;
          op_call(OP_SPLICE, edit_member, '0, '0, '0, '0, 4'd0, C_UNLINK_CLEAR);
        end

        C_UNLINK_CLEAR: begin
          clear_valid <= 1'b1;
          clear_group <= edit_group;
          if (pend_any) begin
            disarm_due[edit_index] <= 1'b1;
            state <= C_EDIT_DONE;
          end else begin
            state <= C_UNLINK_DISARM;
          end
        end

        C_UNLINK_DISARM: begin
          cfg_call_lane(edit_member[7:6], 1'b1, {2'b10, edit_member[5:0]}, 16'd0, C_EDIT_DONE);
        end

        // next entry, or the end of the edit
        C_EDIT_DONE: begin
          if (applying && pend_any && edit_index != 2'(PENDING - 1)) begin
            edit_index <= edit_index + 2'd1;
            state <= C_APPLY;
          end else begin
            applying <= 1'b0;
            ev_edited <= 1'b1;
            restart_group <= edit_group;
            if (pend_any) begin
              // the boundary set is applied, the rounds go on from here
              pend_valid <= '0;
              if (status_scheduled && !cmd_busy) begin
                cmd_done <= 1'b1;
                status_scheduled <= 1'b0;
              end
              restart_valid <= !(enable_at(edit_group) && state_at(edit_group) == GROUP_RUNNING)
                               || count_of_edit == 7'd0;
              edit_index <= '0;
              state <= C_SET_DISARM;
            end else begin
              restart_valid <= enable_at(edit_group);
              cmd_done <= 1'b1;
              cmd_busy <= 1'b0;
              state <= C_IDLE;
            end
          end
        end

        // lane disarms of the set's removed members
        C_SET_DISARM: begin
          if (disarm_due[edit_index]) begin
            disarm_due[edit_index] <= 1'b0;
            cfg_call_lane(pend_member[edit_index][7:6], 1'b1, {2'b10, pend_member[edit_index][5:0]}, 16'd0,
                          C_SET_DISARM);
          end else if (edit_index != 2'(PENDING - 1)) begin
            edit_index <= edit_index + 2'd1;
          end else if (cmd_busy) begin
            state <= resume_undo ? C_UNDO_LANE : C_BEGIN;
          end else begin
            state <= C_IDLE;
          end
        end

        default: state <= C_IDLE;
      endcase
    end
  end

  // A command ends refused or with its edit applied. The two are registered
  // apart and joined after the registers, so that the refusal checks and the
  // edit's end do not meet ahead of one register.
  assign ev_cmd_done = ev_refused || ev_edited;

  // ---------------------------------------------------------------------
  // helpers of the command engine

  function automatic logic enable_at(input logic [5:0] group);
    enable_at = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group == 6'(g)) begin
        enable_at = group_enable[g];
      end
    end
  endfunction

  function automatic logic [1:0] state_at(input logic [5:0] group);
    state_at = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group == 6'(g)) begin
        state_at = group_state[g];
      end
    end
  endfunction

  function automatic logic pending_sequence(input logic [5:0] group, input logic [5:0] sequence_number);
    pending_sequence = 1'b0;
    for (int e = 0; e < PENDING; e++) begin
      if (pend_valid[e] && pend_add[e] && pend_group == group && pend_sequence[e] == sequence_number) begin
        pending_sequence = 1'b1;
      end
    end
  endfunction

  // An add taken for admission and then refused or checked again gives back
  // its need.
  task automatic drop_taken();
    drop_valid <= cmd_taken;
    drop_need <= cmd_need;
    cmd_taken <= 1'b0;
  endtask

  task automatic refuse(input logic [3:0] reason);
    drop_taken();
    cmd_refused <= 1'b1;
    cmd_reason <= reason;
    cmd_busy <= 1'b0;
    ev_refused <= 1'b1;
    state <= C_IDLE;
  endtask

  task automatic op_call(input logic [1:0] code, input logic [7:0] member, input logic [5:0] group,
                         input logic [5:0] sequence_number, input logic [7:0] next, input logic [1:0] member_state,
                         input logic [3:0] mask, input cmd_state_t after);
    cmd_op_code <= code;
    cmd_op_member <= member;
    cmd_op_group <= group;
    cmd_op_sequence <= sequence_number;
    cmd_op_next <= next;
    cmd_op_state <= member_state;
    cmd_op_mask <= mask;
    cmd_op_request <= 1'b1;
    return_state <= after;
    state <= C_OP_CALL;
  endtask

  task automatic cfg_call_lane(input logic [1:0] lane, input logic write, input logic [7:0] address,
                               input logic [15:0] data, input cmd_state_t after);
    cl_cfg_lane <= lane;
    cl_cfg_wr <= write;
    cl_cfg_addr <= address;
    cl_cfg_wdata <= data;
    return_state <= after;
    state <= C_CFG_CALL;
  endtask

  task automatic cfg_call(input logic write, input logic [7:0] address, input logic [15:0] data,
                          input cmd_state_t after);
    cfg_call_lane(cmd_member[7:6], write, address, data, after);
  endtask

  task automatic set_head(input logic [5:0] group, input logic [7:0] member);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group == 6'(g)) begin
        group_head[g] <= member;
      end
    end
  endtask

  task automatic add_count(input logic up);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (edit_group == 6'(g)) begin
        group_count[g] <= up ? count_of_edit + 7'd1 : count_of_edit - 7'd1;
      end
    end
  endtask

  task automatic set_type(input logic [5:0] group, input logic [1:0] member_type);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group == 6'(g)) begin
        group_type[g] <= member_type;
      end
    end
  endtask

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_loa <= 1'b0;
      ev_pool_exhausted <= 1'b0;
      ev_lane_alarm <= 1'b0;
    end else begin
      ev_loa <= loa_event;
      ev_pool_exhausted <= exhaust_valid;
      ev_lane_alarm <= la_valid;
    end
  end

endmodule
