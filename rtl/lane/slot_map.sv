// Telecom bus bytes to time slots and local members
module slot_map (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0]       rx_data,
  input  logic             rx_spe,
  input  logic             rx_j1v1,
  input  logic [3:0]       rx_row,
  input  logic [8:0]       rx_column,
  input  logic [1:0]       rx_tug,
  input  logic [6:0]       rx_tug_column,
  input  logic [4:0]       rx_tu,
  input  logic             frame_locked,
  input  logic [3:0]       lane_ctrl,
  input  logic [62:0]      slot_enable,
  input  logic [62:0][5:0] slot_member,
  output logic             map_valid,
  output logic [5:0]       map_member,
  output logic [1:0]       map_type,
  output logic [1:0]       map_class,
  output logic [7:0]       map_data,
  output logic             map_j1v1
);

  localparam logic [1:0] TYPE_VC4 = 2'd0;
  localparam logic [1:0] TYPE_VC3 = 2'd1;
  localparam logic [1:0] TYPE_VC12 = 2'd2;

  localparam logic [1:0] CLASS_PAYLOAD = 2'd0;
  localparam logic [1:0] CLASS_POH = 2'd1;
  localparam logic [1:0] CLASS_VC12 = 2'd2;

  // Slot of the byte
  logic       in_slot;
  logic [5:0] slot;
  logic [1:0] slot_type;
  logic [1:0] byte_class;
  logic       carries_tu12;
  logic [5:0] tug_base;

  assign carries_tu12 = lane_ctrl[1 + rx_tug];

  always_comb begin
    case (rx_tug)
      2'd0: tug_base = 6'd0;
      2'd1: tug_base = 6'd21;
      default: tug_base = 6'd42;
    endcase
  end

  always_comb begin
    in_slot = 1'b0;
    slot = tug_base;
    slot_type = TYPE_VC3;
    byte_class = CLASS_PAYLOAD;

    if (lane_ctrl[0]) begin
      in_slot = rx_column >= 9'd9;
      slot = '0;
      slot_type = TYPE_VC4;
      byte_class = rx_column == 9'd9 ? CLASS_POH : CLASS_PAYLOAD;
    end else if (carries_tu12) begin
      // TUG-3 columns 0 and 1 are stuff, and row 0 of the first 21 TU-12
      // columns holds V1 to V4, which belong to no VC-12.
      in_slot = rx_column >= 9'd12 && rx_tug_column >= 7'd2 && !(rx_row == 4'd0 && rx_tug_column < 7'd23);
      slot = tug_base + {1'b0, rx_tu};
      slot_type = TYPE_VC12;
      byte_class = CLASS_VC12;
    end else begin
      in_slot = rx_column >= 9'd12 && rx_tug_column >= 7'd1;
      byte_class = rx_tug_column == 7'd1 ? CLASS_POH : CLASS_PAYLOAD;
    end
  end

  // Member lookup
  // slot_member is held in core_clk and changes only while its slot is
  // disabled, so it is read here without a synchroniser.
  logic       slot_on;
  logic [5:0] member;

  always_comb begin
    slot_on = 1'b0;
    member = '0;
    if (slot != 6'd63) begin
      slot_on = slot_enable[slot];
      member = slot_member[slot];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      map_valid <= 1'b0;
      map_member <= '0;
      map_type <= '0;
      map_class <= '0;
      map_data <= '0;
      map_j1v1 <= 1'b0;
    end else begin
      map_valid <= frame_locked && rx_spe && in_slot && slot_on;
      map_member <= member;
      map_type <= slot_type;
      map_class <= byte_class;
      map_data <= rx_data;
      map_j1v1 <= rx_j1v1;
    end
  end

endmodule
