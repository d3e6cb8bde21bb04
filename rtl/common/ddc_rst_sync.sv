// Reset synchroniser, asynchronous assert and synchronous release
module ddc_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the reset tree directly, so that scan
  // patterns control every reset.
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
