// Elastic buffer, written in lane_clk and read in core_clk
module ebuf (
  input  logic        lane_clk,
  input  logic        flush_reset_n,
  input  logic        write_valid,
  input  logic [15:0] write_entry,
  output logic        write_full,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_running,
  output logic        read_ready,
  input  logic        read_take,
  output logic [15:0] read_entry
);

  logic [8:0] read_gray;

  // Write side
  logic       write_running;
  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] read_gray_lane;
  logic [8:0] read_pointer_lane;
  logic [8:0] write_next;
  logic       write_enable;

  ddc_sync2 #(.WIDTH(9)) u_read_sync (
    .clk   (lane_clk),
    .rst_n (flush_reset_n),
    .d     (read_gray),
    .q     (read_gray_lane)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_pointer_lane[i] = ^(read_gray_lane >> i);
    end
  end

  // While the write side is held in reset, entries are dropped without an
  // overflow, because a core reset flushes the buffer anyway.
  assign write_full = write_pointer[8] != read_pointer_lane[8] && write_pointer[7:0] == read_pointer_lane[7:0];
  assign write_enable = write_valid & ~write_full & write_running;
  assign write_next = write_pointer + 9'd1;

  always_ff @(posedge lane_clk or negedge flush_reset_n) begin
    if (!flush_reset_n) begin
      write_running <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_running <= 1'b1;
      if (write_enable) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
    end
  end

  // Read side
  // The read pointer is held at 0 while the lane is in reset, because the
  // lane's write pointer restarts from 0 when the reset ends.
  logic [8:0] read_pointer;
  logic [8:0] write_gray_core;
  logic [8:0] read_next;

  ddc_sync2 #(.WIDTH(9)) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign read_ready = lane_running && read_gray != write_gray_core;
  assign read_next = read_pointer + 9'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!lane_running) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Buffer
  ddc_sram_2p_256x16 u_ram (
    .write_clk    (lane_clk),
    .write_enable (write_enable),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_entry),
    .read_clk     (core_clk),
    .read_enable  (read_take),
    .read_addr    (read_pointer[7:0]),
    .read_data    (read_entry)
  );

endmodule
