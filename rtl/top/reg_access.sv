// Register access unit in core_clk.
// It synchronises the host request, captures the held request fields once
// init is done, decodes the address in the next cycle and either completes
// a local register at once or runs one transfer on the engine register bus
// or a lane arbiter. It is reset by the core reset alone, so a transfer
// that has left for the engine or a lane always sees its acknowledge.
module reg_access (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             xfer_req,
  input  logic             xfer_wr,
  input  logic [11:0]      xfer_addr,
  input  logic [31:0]      xfer_wdata,
  output logic             request_sync,
  output logic             access_idle,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  input  logic             init_done,
  input  logic [3:0]       lane_in_reset,
  input  logic [15:0]      time_bin,
  input  logic             ev_cmd_done,
  input  logic             ev_loa,
  input  logic             ev_pool_exhausted,
  input  logic             ev_lane_alarm,
  output logic             irq_pending,

  output logic             ereg_req,
  output logic             ereg_wr,
  output logic [11:0]      ereg_addr,
  output logic [31:0]      ereg_wdata,
  input  logic             ereg_ack,
  input  logic [31:0]      ereg_rdata,

  output logic [3:0]       host_cfg_req,
  output logic             host_cfg_wr,
  output logic [7:0]       host_cfg_addr,
  output logic [15:0]      host_cfg_wdata,
  input  logic [3:0]       host_cfg_ack,
  input  logic [3:0][15:0] host_cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4444_4301;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h002;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h003;
  localparam logic [11:0] ADDR_TIME = 12'h006;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ENGINE,
    LANE,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic          request_wr;
  logic [11:0]   request_addr;
  logic [31:0]   request_wdata;
  logic [1:0]    request_lane;
  logic          engine_space;
  logic          lane_space;
  logic [31:0]   local_rdata;
  logic [3:0]    irq_status;
  logic [3:0]    irq_enable;
  logic [3:0]    irq_events;
  logic [3:0]    irq_clear;
  logic          local_write;
  logic          engine_done;
  logic          lane_done;

  // Request synchroniser
  ddc_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (xfer_req),
    .q     (request_sync)
  );

  // Address decode
  assign engine_space = (request_addr[11:1] == 11'h002)
                      || (request_addr[11:1] == 11'h008)
                      || (request_addr[11:7] == 5'b00010)
                      || (request_addr[11:8] == 4'h2);
  assign lane_space = (request_addr[11:10] == 2'b01);
  assign request_lane = request_addr[9:8];

  // Local read data
  always_comb begin
    case (request_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_STATUS: local_rdata = {24'd0, lane_in_reset, 3'd0, init_done};
      ADDR_IRQ_STATUS: local_rdata = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: local_rdata = {28'd0, irq_enable};
      ADDR_TIME: local_rdata = {16'd0, time_bin};
      default: local_rdata = '0;
    endcase
  end

  // Access sequence
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      request_wr <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      access_done <= 1'b0;
      ereg_req <= 1'b0;
      host_cfg_req <= '0;
    end else begin
      access_done <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync && init_done) begin
            request_wr <= xfer_wr;
            request_addr <= xfer_addr;
            request_wdata <= xfer_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (engine_space) begin
            ereg_req <= 1'b1;
            state <= ENGINE;
          end else if (lane_space) begin
            host_cfg_req[request_lane] <= 1'b1;
            state <= LANE;
          end else begin
            access_done <= 1'b1;
            state <= RELEASE;
          end
        end

        ENGINE: begin
          if (ereg_ack) begin
            ereg_req <= 1'b0;
            access_done <= 1'b1;
            state <= RELEASE;
          end
        end

        LANE: begin
          if (host_cfg_ack[request_lane]) begin
            host_cfg_req <= '0;
            access_done <= 1'b1;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_idle = (state == IDLE);

  // Read data
  // No reset here: the front end samples these flops under the synchronised
  // acknowledge, and a core reset in that cycle must not tear the word.
  assign engine_done = (state == ENGINE) && ereg_ack;
  assign lane_done = (state == LANE) && host_cfg_ack[request_lane];

  always_ff @(posedge core_clk) begin
    if ((state == DECODE) && !engine_space && !lane_space) begin
      access_rdata <= local_rdata;
    end else if (engine_done) begin
      access_rdata <= ereg_rdata;
    end else if (lane_done) begin
      access_rdata <= {16'd0, host_cfg_rdata[request_lane]};
    end
  end

  assign ereg_wr = request_wr;
  assign ereg_addr = request_addr;
  assign ereg_wdata = request_wdata;

  assign host_cfg_wr = request_wr;
  assign host_cfg_addr = request_addr[7:0];
  assign host_cfg_wdata = request_wdata[15:0];

  // Interrupt registers
  assign local_write = (state == DECODE) && request_wr;
  assign irq_events = {ev_lane_alarm, ev_pool_exhausted, ev_loa, ev_cmd_done};
  assign irq_clear = (local_write && (request_addr == ADDR_IRQ_STATUS)) ? request_wdata[3:0] : 4'd0;

  // A set from the engine is ORed in after the host's clear, so an event in
  // the cycle of a write-one-to-clear leaves its bit set.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_pending <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (local_write && (request_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= request_wdata[3:0];
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

endmodule
