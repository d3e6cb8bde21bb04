// Core end of the register handshake, cleared by either reset
module reg_core_end (
  input  logic core_clk,
  input  logic handshake_rst_n,

  input  logic request_sync,
  input  logic access_idle,
  input  logic access_done,
  output logic xfer_ack,
  output logic core_ready
);

  // The acknowledge is raised only while the request is still up. After a
  // register reset the request has fallen before this end leaves reset, so
  // an access that finishes late is never acknowledged.
  always_ff @(posedge core_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      xfer_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (access_done && request_sync) begin
        xfer_ack <= 1'b1;
      end else if (!request_sync) begin
        xfer_ack <= 1'b0;
      end
      core_ready <= !xfer_ack && access_idle && !request_sync;
    end
  end

endmodule
