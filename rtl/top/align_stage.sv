// Round staging buffer: one 64-bit row per member in sequence order, read
// out byte column by byte column. Each row shifts up by the bytes it gave to
// a word, so the next byte of every row is always its top byte and a word
// needs only a row select. Rounds of up to 32 members use the two halves in
// turn, so one round loads while the other is sent. Groups of fewer than four
// members give several bytes of one row to a word, which only the first
// three rows of a half can do.
module align_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_valid,
  input  logic [5:0]  load_row,
  input  logic [63:0] load_data,

  input  logic        emit_start,
  input  logic        emit_base,
  input  logic [6:0]  emit_count,
  input  logic        emit_step,
  output logic [31:0] word
);

  logic [63:0]     rows [64];
  logic            base;
  logic [6:0]      member_count;
  logic [5:0]      first_row;
  logic            small_group;
  logic [3:0][5:0] relative_row;
  logic [3:0][5:0] row_select;
  logic [3:0][1:0] depth;
  logic [5:0][2:0] shift_count;
  logic [5:0]      upcoming_first_row;
  logic [6:0]      upcoming_count;
  logic            upcoming_base;
  logic            upcoming_small;
  logic [3:0][5:0] relative_row_next;
  logic [3:0][5:0] row_select_next;
  logic [3:0][1:0] depth_next;
  logic [5:0][2:0] shift_count_next;
  logic [63:0]     row_enable;
  logic [5:0]      next_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 1'b0;
      member_count <= 7'd1;
      first_row <= '0;
    end else if (emit_start) begin
      base <= emit_base;
      member_count <= emit_count;
      first_row <= '0;
    end else if (emit_step) begin
      first_row <= next_first_row;
    end
  end

  assign small_group = member_count < 7'd4;

  // The row selects of the next word are computed from the values the
  // pointer registers take at this edge and registered, which keeps the
  // wide row decode off the pointer arithmetic.
  assign upcoming_first_row = emit_start ? 6'd0 : (emit_step ? next_first_row : first_row);
  assign upcoming_count = emit_start ? emit_count : member_count;
  assign upcoming_base = emit_start ? emit_base : base;
  assign upcoming_small = upcoming_count < 7'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relative_row <= '0;
      row_select <= '0;
      depth <= '0;
      shift_count <= '0;
    end else begin
      relative_row <= relative_row_next;
      row_select <= row_select_next;
      depth <= depth_next;
      shift_count <= shift_count_next;
    end
  end

  // rows and depths of the four bytes of the next word
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [6:0] position;
      logic [5:0] relative;
      position = {1'b0, upcoming_first_row} + 7'(b);
      if (!upcoming_small) begin
        if (position >= upcoming_count) begin
          relative_row_next[b] = 6'(position - upcoming_count);
        end else begin
          relative_row_next[b] = position[5:0];
        end
      end else if (upcoming_count == 7'd3) begin
        if (position >= 7'd3) begin
          relative_row_next[b] = 6'(position - 7'd3);
        end else begin
          relative_row_next[b] = position[5:0];
        end
      end else if (upcoming_count == 7'd2) begin
        relative_row_next[b] = {5'd0, position[0]};
      end else begin
        relative_row_next[b] = 6'd0;
      end
      relative = relative_row_next[b];
      row_select_next[b] = {upcoming_base | relative[5], relative[4:0]};
    end

    for (int b = 0; b < 4; b++) begin
      depth_next[b] = 2'd0;
      for (int e = 0; e < 4; e++) begin
        if (e < b && upcoming_small && relative_row_next[e] == relative_row_next[b]) begin
          depth_next[b] = depth_next[b] + 2'd1;
        end
      end
    end

    // shift of rows 0 to 2 and 32 to 34
    for (int r = 0; r < 6; r++) begin
      shift_count_next[r] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        if (row_select_next[b] == {r >= 3 ? 1'b1 : 1'b0, 5'(r % 3)}) begin
          shift_count_next[r] = shift_count_next[r] + 3'd1;
        end
      end
    end
  end

  // word assembly, first byte in [31:24]
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] small_row;
      logic [1:0]  small_index;
      small_index = 2'(relative_row[b]);
      small_row = rows[{base, 3'd0, small_index}];
      if (depth[b] == 2'd0) begin
        word[31 - 8 * b -: 8] = rows[row_select[b]][63:56];
      end else begin
        word[31 - 8 * b -: 8] = small_row[63 - 8 * depth[b] -: 8];
      end
    end
  end

  // next first row, (first_row + 4) mod member_count
  always_comb begin
    logic [6:0] advanced;
    advanced = {1'b0, first_row} + 7'd4;
    if (!small_group) begin
      next_first_row = advanced >= member_count ? 6'(advanced - member_count) : advanced[5:0];
    end else if (member_count == 7'd3) begin
      next_first_row = first_row == 6'd2 ? 6'd0 : first_row + 6'd1;
    end else begin
      next_first_row = first_row;
    end
  end

  // row enables
  always_comb begin
    for (int r = 0; r < 64; r++) begin
      row_enable[r] = load_valid && load_row == 6'(r);
      for (int b = 0; b < 4; b++) begin
        if (emit_step && row_select[b] == 6'(r)) begin
          row_enable[r] = 1'b1;
        end
      end
    end
  end

  // Rows hold no reset, because a round always loads every row it reads.
  // Each cycle changes at most five rows, so synthesis gates their clocks
  // from the enables.
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic [63:0] value;

    if (r % 32 < 3) begin : g_small
      localparam int SMALL = (r / 32) * 3 + r % 32;

      always_ff @(posedge clk) begin
        if (row_enable[r]) begin
          if (load_valid && load_row == 6'(r)) begin
            value <= load_data;
          end else begin
            value <= value << (8 * shift_count[SMALL]);
          end
        end
      end
    end else begin : g_large
      always_ff @(posedge clk) begin
        if (row_enable[r]) begin
          if (load_valid && load_row == 6'(r)) begin
            value <= load_data;
          end else begin
            value <= value << 8;
          end
        end
      end
    end

    assign rows[r] = value;
  end

endmodule
