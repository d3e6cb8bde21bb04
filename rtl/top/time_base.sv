// Core time base, one step per 16 core cycles, in binary and Gray code
module time_base (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [15:0] time_gray,
  output logic [15:0] time_bin
);

  logic [3:0]  prescale;
  logic        step;
  logic [15:0] bin_next;

  // Step prescaler
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign step = (prescale == 4'hF);
  assign bin_next = time_bin + 16'd1;

  // Both codes load on the same edge, so the Gray register changes exactly
  // one bit per step and the partitions can synchronise it bit by bit.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_bin <= '0;
      time_gray <= '0;
    end else if (step) begin
      time_bin <= bin_next;
      time_gray <= bin_next ^ {1'b0, bin_next[15:1]};
    end
  end

endmodule
