// Telecom bus capture, parity count and frame tracking.
// The bus is captured at the west edge and then placed in the frame: a
// j1v1 with spe low is row 0 column 0, and every other byte is one column on
// from the last. The frame is locked while each frame start comes exactly
// where the count expects it.
module tbus_rx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  tbus_data,
  input  logic        tbus_spe,
  input  logic        tbus_j1v1,
  input  logic        tbus_par,
  input  logic        parity_clear,
  output logic [7:0]  rx_data,
  output logic        rx_spe,
  output logic        rx_j1v1,
  output logic [3:0]  rx_row,
  output logic [8:0]  rx_column,
  output logic [1:0]  rx_tug,
  output logic [6:0]  rx_tug_column,
  output logic [4:0]  rx_tu,
  output logic        frame_locked,
  output logic        frame_lost,
  output logic [15:0] parity_count
);

  // Bus capture
  logic [7:0] capture_data;
  logic       capture_spe;
  logic       capture_j1v1;
  logic       capture_par;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_data <= '0;
      capture_spe <= 1'b0;
      capture_j1v1 <= 1'b0;
      capture_par <= 1'b1;
    end else begin
      capture_data <= tbus_data;
      capture_spe <= tbus_spe;
      capture_j1v1 <= tbus_j1v1;
      capture_par <= tbus_par;
    end
  end

  // Parity errors
  logic parity_error;

  assign parity_error = ~^{capture_data, capture_par};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parity_count <= '0;
    end else if (parity_clear) begin
      parity_count <= '0;
    end else if (parity_error && parity_count != 16'hffff) begin
      parity_count <= parity_count + 16'd1;
    end
  end

  // Row and column
  logic       frame_start;
  logic       row_end;
  logic       frame_end;
  logic [3:0] next_row;
  logic [8:0] next_column;

  assign frame_start = capture_j1v1 & ~capture_spe;
  assign row_end = rx_column == 9'd269;
  assign frame_end = row_end && rx_row == 4'd8;

  always_comb begin
    if (frame_start || frame_end) begin
      next_row = '0;
    end else if (row_end) begin
      next_row = rx_row + 4'd1;
    end else begin
      next_row = rx_row;
    end

    if (frame_start || row_end) begin
      next_column = '0;
    end else begin
      next_column = rx_column + 9'd1;
    end
  end

  // TUG-3 and TU-12 position
  // The counters restart at VC-4 column 3 (frame column 12), where TUG-3 0
  // column 0 begins. TU-12 index 19 there makes TUG-3 column 2 TU-12 0.
  logic [1:0] next_tug;
  logic [6:0] next_tug_column;
  logic [4:0] next_tu;

  always_comb begin
    if (next_column == 9'd12) begin
      next_tug = '0;
      next_tug_column = '0;
      next_tu = 5'd19;
    end else if (rx_tug == 2'd2) begin
      next_tug = '0;
      next_tug_column = rx_tug_column + 7'd1;
      next_tu = rx_tu == 5'd20 ? 5'd0 : rx_tu + 5'd1;
    end else begin
      next_tug = rx_tug + 2'd1;
      next_tug_column = rx_tug_column;
      next_tu = rx_tu;
    end
  end

  // Frame lock
  logic aligned;
  logic next_locked;

  always_comb begin
    next_locked = frame_locked;
    if (frame_start) begin
      next_locked = aligned && frame_end;
    end else if (frame_end) begin
      next_locked = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rx_data <= '0;
      rx_spe <= 1'b0;
      rx_j1v1 <= 1'b0;
      rx_row <= '0;
      rx_column <= '0;
      rx_tug <= '0;
      rx_tug_column <= '0;
      rx_tu <= '0;
      aligned <= 1'b0;
      frame_locked <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      rx_data <= capture_data;
      rx_spe <= capture_spe;
      rx_j1v1 <= capture_j1v1;
      rx_row <= next_row;
      rx_column <= next_column;
      rx_tug <= next_tug;
      rx_tug_column <= next_tug_column;
      rx_tu <= next_tu;
      aligned <= aligned | frame_start;
      frame_locked <= next_locked;
      frame_lost <= frame_locked & ~next_locked;
    end
  end

endmodule
