// Pool bank: one 1024x64 SRAM with registered inputs and read capture
module pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_done;
  logic [63:0] sram_rdata;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      if (enable) begin
        addr_q <= addr;
        wdata_q <= wdata;
      end
    end
  end

  ddc_sram_1024x64 u_bank (
    .clk    (clk),
    .enable (enable_q),
    .write  (write_q),
    .addr   (addr_q),
    .wdata  (wdata_q),
    .wmask  ({64{1'b1}}),
    .rdata  (sram_rdata)
  );

  // The read register holds a word for the one cycle after its read and is
  // zero otherwise, so that the page manager takes the round data as the OR
  // of the eight banks, with no bank select across the die. It loads only at
  // a read and in the cycle after, to clear, so that it idles behind its
  // clock gate.
  logic        read_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_held <= 1'b0;
      rdata <= '0;
    end else begin
      read_done <= enable_q && !write_q;
      read_held <= read_done;
      if (read_done || read_held) begin
        rdata <= sram_rdata & {64{read_done}};
      end
    end
  end

endmodule
