// Time base into lane_clk, low 8 bits in binary
module time_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [15:0] time_gray,
  input  logic        lane_clk,
  input  logic        lane_reset_n,
  output logic [7:0]  time_low
);

  // Launching register of the Gray bus, placed beside the synchroniser
  logic [15:0] launch_gray;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch_gray <= '0;
    end else begin
      launch_gray <= time_gray;
    end
  end

  logic [15:0] lane_gray;

  ddc_sync2 #(.WIDTH(16)) u_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (launch_gray),
    .q     (lane_gray)
  );

  // Gray to binary, low 8 bits
  logic [7:0] lane_binary;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_binary[i] = ^(lane_gray >> i);
    end
  end

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      time_low <= '0;
    end else begin
      time_low <= lane_binary;
    end
  end

endmodule
