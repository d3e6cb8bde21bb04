// Lane configuration and status.
// The configuration words live in core_clk. Requests that the lane must
// see or answer cross by a four-phase handshake, and the lane reads the held
// request and the registers it needs only while the request is high. The
// lane copies the held request into its own registers first and decodes it
// from there. After a lane reset the core side first sends a reload, which
// copies LANE_CTRL and the slot enables into the lane.
module lane_cfg (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lane_running,
  input  logic             cfg_req,
  input  logic             cfg_wr,
  input  logic [7:0]       cfg_addr,
  input  logic [15:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [15:0]      cfg_rdata,
  input  logic             overflow_seen,
  input  logic             lane_clk,
  input  logic             flush_reset_n,
  output logic [3:0]       lane_ctrl,
  output logic [62:0]      slot_enable,
  output logic [62:0][5:0] slot_member,
  input  logic             frame_locked,
  input  logic [15:0]      parity_count,
  output logic             parity_clear,
  output logic             op_valid,
  output logic [1:0]       op_code,
  output logic [5:0]       op_member,
  output logic             op_arm,
  output logic [11:0]      op_target,
  input  logic             op_done,
  input  logic [15:0]      op_ctrl,
  input  logic [15:0]      op_state
);

  localparam logic [1:0] OP_ARM = 2'd0;
  localparam logic [1:0] OP_ENABLE = 2'd1;
  localparam logic [1:0] OP_DISABLE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [1:0] AREA_LANE = 2'd0;
  localparam logic [1:0] AREA_SLOT = 2'd1;
  localparam logic [1:0] AREA_MEMBER_CTRL = 2'd2;

  localparam logic [5:0] WORD_LANE_CTRL = 6'd0;
  localparam logic [5:0] WORD_LANE_STATUS = 6'd1;
  localparam logic [5:0] WORD_PARITY = 6'd2;

  // Port registers
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  // Bits 14 to 12 of the write data belong to no configuration word.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] request_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request <= cfg_req;
      request_write <= cfg_wr;
      request_addr <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // Request decode
  logic [3:0] lane_ctrl_core;
  logic [1:0] area;
  logic [5:0] word;
  logic       word_exists;
  logic       needs_lane;
  logic       overflowed;
  logic [15:0] local_data;
  logic [62:0] slot_on_core;
  logic [5:0]  member_of_slot;
  logic        slot_was_on;

  assign area = request_addr[7:6];
  assign word = request_addr[5:0];
  assign word_exists = word != 6'd63;

  always_comb begin
    slot_was_on = 1'b0;
    member_of_slot = '0;
    if (word_exists) begin
      slot_was_on = slot_on_core[word];
      member_of_slot = slot_member[word];
    end
  end

  always_comb begin
    needs_lane = 1'b0;
    local_data = '0;
    case (area)
      AREA_LANE: begin
        if (word == WORD_LANE_CTRL) begin
          needs_lane = request_write;
          local_data = {12'd0, lane_ctrl_core};
        end else if (word == WORD_LANE_STATUS) begin
          needs_lane = !request_write;
          local_data = {13'd0, overflowed, 1'b1, 1'b0};
        end else if (word == WORD_PARITY) begin
          needs_lane = 1'b1;
        end
      end
      AREA_SLOT: begin
        needs_lane = request_write && word_exists;
        local_data = {slot_was_on, 9'd0, member_of_slot};
      end
      AREA_MEMBER_CTRL: begin
        needs_lane = word_exists;
      end
      default: begin
        needs_lane = !request_write && word_exists;
      end
    endcase
  end

  // Core side of the handshake
  typedef enum logic [1:0] {
    IDLE,
    LANE,
    RELEASE
  } state_t;

  state_t      state;
  logic        taken;
  logic        reload_pending;
  logic        start_request;
  logic        start_reload;
  logic        hand_request;
  logic        hand_ack;
  logic        lane_ack;
  logic [15:0] lane_rdata;
  logic        xfer_reload;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic        xfer_arm;
  logic [11:0] xfer_target;
  logic        xfer_slot_on;
  logic [5:0]  xfer_slot_member;
  logic [1:0]  xfer_area;
  logic [5:0]  xfer_word;
  logic        slot_write;
  logic        status_write;

  ddc_sync2 u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lane_ack),
    .q     (hand_ack)
  );

  // A write to an enabled slot may disable it but keeps its member.
  logic [5:0] member_written;

  assign member_written = slot_was_on ? member_of_slot : request_data[5:0];
  assign xfer_area = xfer_addr[7:6];
  assign xfer_word = xfer_addr[5:0];
  assign start_reload = state == IDLE && reload_pending && lane_running;
  assign start_request = state == IDLE && !start_reload && request && !taken;
  assign slot_write = start_request && request_write && area == AREA_SLOT && word_exists;
  assign status_write = start_request && request_write && area == AREA_LANE && word == WORD_LANE_STATUS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      taken <= 1'b0;
      reload_pending <= 1'b0;
      hand_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      xfer_reload <= 1'b0;
      xfer_write <= 1'b0;
      xfer_addr <= '0;
      xfer_arm <= 1'b0;
      xfer_target <= '0;
      xfer_slot_on <= 1'b0;
      xfer_slot_member <= '0;
      lane_ctrl_core <= '0;
      overflowed <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      if (!request) begin
        taken <= 1'b0;
      end
      if (!lane_running) begin
        reload_pending <= 1'b1;
      end
      overflowed <= (overflowed & ~(status_write & request_data[2])) | overflow_seen;

      case (state)
        IDLE: begin
          if (start_reload) begin
            reload_pending <= 1'b0;
            xfer_reload <= 1'b1;
            hand_request <= 1'b1;
            state <= LANE;
          end else if (start_request) begin
            taken <= 1'b1;
            if (request_write && area == AREA_LANE && word == WORD_LANE_CTRL) begin
              lane_ctrl_core <= request_data[3:0];
            end
            if (needs_lane && lane_running) begin
              xfer_reload <= 1'b0;
              xfer_write <= request_write;
              xfer_addr <= request_addr;
              xfer_arm <= request_data[15];
              xfer_target <= request_data[11:0];
              xfer_slot_on <= request_data[15];
              xfer_slot_member <= member_written;
              hand_request <= 1'b1;
              state <= LANE;
            end else begin
              cfg_ack <= 1'b1;
              cfg_rdata <= request_write ? 16'd0 : local_data;
              state <= RELEASE;
            end
          end
        end
        LANE: begin
          // A lane reset in flight ends the request at once: it is
          // acknowledged as if the lane had been in reset from the start.
          if (!lane_running || hand_ack) begin
            hand_request <= 1'b0;
            state <= RELEASE;
            if (!xfer_reload) begin
              cfg_ack <= 1'b1;
              if (xfer_write) begin
                cfg_rdata <= '0;
              end else if (!lane_running) begin
                cfg_rdata <= local_data;
              end else if (xfer_area == AREA_LANE && xfer_word == WORD_LANE_STATUS) begin
                cfg_rdata <= {13'd0, overflowed, 1'b0, lane_rdata[0]};
              end else begin
                cfg_rdata <= lane_rdata;
              end
            end
          end
        end
        default: begin
          if (!hand_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Slot registers
  for (genvar s = 0; s < 63; s++) begin : g_slot
    logic       slot_load;
    logic       slot_on;
    logic [5:0] member;

    assign slot_load = slot_write && word == 6'(s);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_on <= 1'b0;
        member <= '0;
      end else if (slot_load) begin
        slot_on <= request_data[15];
        member <= member_written;
      end
    end

    assign slot_on_core[s] = slot_on;
    assign slot_member[s] = member;
  end

  // Lane side of the handshake
  // The core side holds xfer_*, lane_ctrl_core and the slot registers until
  // the acknowledge returns. The lane copies xfer_* in the cycle it first
  // sees the synchronised request and decodes only the copy, so that every
  // path from the core side ends on a flop. The slot's new enable and member
  // travel with the request for the same reason.
  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_LOAD,
    LANE_OP,
    LANE_ACK
  } lane_state_t;

  lane_state_t lane_state;
  logic        lane_request;
  logic        held_reload;
  logic        held_write;
  logic [1:0]  held_area;
  logic [5:0]  held_word;
  logic        held_arm;
  logic [11:0] held_target;
  logic        held_slot_on;
  logic [5:0]  held_slot_member;
  logic        held_slot_exists;
  logic        slot_change;

  ddc_sync2 u_request_sync (
    .clk   (lane_clk),
    .rst_n (flush_reset_n),
    .d     (hand_request),
    .q     (lane_request)
  );

  // Request copy
  always_ff @(posedge lane_clk or negedge flush_reset_n) begin
    if (!flush_reset_n) begin
      held_reload <= 1'b0;
      held_write <= 1'b0;
      held_area <= '0;
      held_word <= '0;
      held_arm <= 1'b0;
      held_target <= '0;
      held_slot_on <= 1'b0;
      held_slot_member <= '0;
    end else if (lane_state == LANE_IDLE && lane_request) begin
      held_reload <= xfer_reload;
      held_write <= xfer_write;
      held_area <= xfer_area;
      held_word <= xfer_word;
      held_arm <= xfer_arm;
      held_target <= xfer_target;
      held_slot_on <= xfer_slot_on;
      held_slot_member <= xfer_slot_member;
    end
  end

  // Request decode
  assign held_slot_exists = held_word != 6'd63;

  always_comb begin
    slot_change = 1'b0;
    if (held_slot_exists) begin
      slot_change = held_slot_on != slot_enable[held_word];
    end
  end

  always_comb begin
    op_code = OP_READ;
    op_member = held_word;
    if (held_area == AREA_SLOT) begin
      op_code = held_slot_on ? OP_ENABLE : OP_DISABLE;
      op_member = held_slot_member;
    end else if (held_area == AREA_MEMBER_CTRL && held_write) begin
      op_code = OP_ARM;
    end
  end

  assign op_arm = held_arm;
  assign op_target = held_target;

  always_ff @(posedge lane_clk or negedge flush_reset_n) begin
    if (!flush_reset_n) begin
      lane_state <= LANE_IDLE;
      lane_ack <= 1'b0;
      lane_rdata <= '0;
      op_valid <= 1'b0;
      parity_clear <= 1'b0;
    end else begin
      parity_clear <= 1'b0;
      case (lane_state)
        LANE_IDLE: begin
          if (lane_request) begin
            lane_state <= LANE_LOAD;
          end
        end
        LANE_LOAD: begin
          lane_state <= LANE_ACK;
          lane_ack <= 1'b1;
          if (!held_reload && held_area == AREA_LANE) begin
            if (held_word == WORD_PARITY) begin
              parity_clear <= held_write;
              lane_rdata <= parity_count;
            end else begin
              lane_rdata <= {15'd0, frame_locked};
            end
          end else if (!held_reload && (held_area != AREA_SLOT || slot_change)) begin
            lane_state <= LANE_OP;
            lane_ack <= 1'b0;
            op_valid <= 1'b1;
          end
        end
        LANE_OP: begin
          if (op_done) begin
            op_valid <= 1'b0;
            lane_ack <= 1'b1;
            lane_state <= LANE_ACK;
            lane_rdata <= held_area == AREA_MEMBER_CTRL ? op_ctrl : op_state;
          end
        end
        default: begin
          if (!lane_request) begin
            lane_ack <= 1'b0;
            lane_state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  // Lane copy of LANE_CTRL and the slot enables
  logic       copy_all;
  logic       copy_ctrl;
  logic       copy_slot;

  assign copy_all = lane_state == LANE_LOAD && held_reload;
  assign copy_ctrl = lane_state == LANE_LOAD && !held_reload && held_area == AREA_LANE
                     && held_word == WORD_LANE_CTRL && held_write;
  assign copy_slot = lane_state == LANE_OP && op_done && held_area == AREA_SLOT;

  always_ff @(posedge lane_clk or negedge flush_reset_n) begin
    if (!flush_reset_n) begin
      lane_ctrl <= '0;
      slot_enable <= '0;
    end else begin
      if (copy_all || copy_ctrl) begin
        lane_ctrl <= lane_ctrl_core;
      end
      if (copy_all) begin
        slot_enable <= slot_on_core;
      end else if (copy_slot) begin
        slot_enable[held_word] <= held_slot_on;
      end
    end
  end

endmodule
