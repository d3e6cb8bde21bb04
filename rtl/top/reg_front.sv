// Register port front end in reg_clk.
// A host request is copied into holding flops and passed to core_clk as
// xfer_req. The holding flops stay still until the handshake is complete,
// so the core samples them once it sees the synchronised request, and read
// data comes back the same way under the synchronised xfer_ack. After a
// reset the front end takes no request until the core end reports that it
// is idle with its acknowledge low, so no acknowledge from before the reset
// can complete a new request.
module reg_front (
  input  logic        reg_clk,
  input  logic        front_rst_n,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        xfer_req,
  output logic        xfer_wr,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        core_ready,
  input  logic        irq_pending
);

  typedef enum logic [1:0] {
    WAIT_CORE,
    IDLE,
    REQUEST,
    RELEASE
  } front_state_t;

  front_state_t state;
  logic         ack_sync;
  logic         ready_sync;
  logic         irq_sync;

  // Synchronisers from core_clk
  ddc_sync2 #(
    .WIDTH (3)
  ) u_sync (
    .clk   (reg_clk),
    .rst_n (front_rst_n),
    .d     ({xfer_ack, core_ready, irq_pending}),
    .q     ({ack_sync, ready_sync, irq_sync})
  );

  // Host handshake
  always_ff @(posedge reg_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      state <= WAIT_CORE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      xfer_req <= 1'b0;
    end else begin
      case (state)
        WAIT_CORE: begin
          if (ready_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (reg_req) begin
            xfer_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            reg_rdata <= xfer_rdata;
            reg_ack <= 1'b1;
            xfer_req <= 1'b0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!reg_req && !ack_sync) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_CORE;
        end
      endcase
    end
  end

  // Request fields
  // The holding flops have no reset. A register reset that falls while the
  // core captures them must not change them, because the core keeps running
  // through that reset and would perform a mix of old and cleared bits.
  always_ff @(posedge reg_clk) begin
    if ((state == IDLE) && reg_req) begin
      xfer_wr <= reg_wr;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // Interrupt output
  always_ff @(posedge reg_clk or negedge front_rst_n) begin
    if (!front_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
