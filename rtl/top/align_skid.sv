// Two-entry skid buffer on the deframer link
module align_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_group,

  output logic        dfr_valid,
  input  logic        dfr_ready,
  output logic [31:0] dfr_data,
  output logic [5:0]  dfr_group
);

  logic        spare_valid;
  logic [31:0] spare_data;
  logic [5:0]  spare_group;
  logic        push;
  logic        pop;

  // in_ready depends on the spare entry only, so dfr_ready reaches flops
  // and never the valid output directly
  assign in_ready = !spare_valid;
  assign push = in_valid && !spare_valid;
  assign pop = dfr_valid && dfr_ready;

  // output entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfr_valid <= 1'b0;
      dfr_data <= '0;
      dfr_group <= '0;
    end else if (!dfr_valid || pop) begin
      if (spare_valid) begin
        dfr_valid <= 1'b1;
        dfr_data <= spare_data;
        dfr_group <= spare_group;
      end else begin
        dfr_valid <= push;
        if (push) begin
          dfr_data <= in_data;
          dfr_group <= in_group;
        end
      end
    end
  end

  // spare entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_group <= '0;
    end else if (spare_valid) begin
      if (!dfr_valid || pop) begin
        spare_valid <= 1'b0;
      end
    end else if (push && dfr_valid && !pop) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
      spare_group <= in_group;
    end
  end

endmodule
