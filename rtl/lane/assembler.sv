// Word assembly per member and the pool write stream.
// Entries are taken from the elastic buffer one at a time. Payload bytes 0
// to 6 of a member's word are written into its row of the 64x64 with a byte
// mask, and byte 7 completes the word with a read of the row. A marker's
// time stamp waits in the unused byte 7 lane of the row and its MFI high
// part in flip-flops, and the marker is sent when the MFI low part arrives.
module assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_running,
  input  logic        read_ready,
  output logic        read_take,
  input  logic [15:0] read_entry,
  output logic        overflow_seen,
  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [1:0]  pw_kind,
  output logic [5:0]  pw_member,
  output logic [63:0] pw_data
);

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_MFI_HIGH = 2'd2;
  localparam logic [1:0] KIND_MFI_LOW = 2'd3;

  localparam logic [1:0] PW_WORD = 2'd0;
  localparam logic [1:0] PW_MARKER = 2'd1;
  localparam logic [1:0] PW_ALARM = 2'd3;

  localparam logic [1:0] TYPE_VC12 = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    DECODE,
    SEND
  } state_t;

  typedef struct packed {
    logic [7:0] mfi_high;
    logic [2:0] position;
  } record_t;

  state_t      state;
  logic [15:0] entry;
  logic [1:0]  send_kind;
  logic        stage_valid;
  logic        stage_load;
  logic [1:0]  stage_kind;
  logic [5:0]  stage_member;
  logic [63:0] stage_data;
  logic        reset_alarm;
  logic        lane_running_last;
  logic [63:0] row_data;

  // Entry fields
  logic [1:0] entry_kind;
  logic [5:0] entry_member;
  logic [7:0] entry_data;
  logic       is_event;

  assign entry_kind = entry[15:14];
  assign entry_member = entry[13:8];
  assign entry_data = entry[7:0];
  assign is_event = entry_kind == KIND_BYTE && entry_member == 6'd63;

  // Record read
  record_t    records [63];
  record_t    current;
  record_t    next;
  logic [5:0] index;
  logic       record_write;
  logic       clear_all;

  assign index = is_event ? entry_data[5:0] : entry_member;
  assign clear_all = !lane_running;

  always_comb begin
    current = '0;
    if (index != 6'd63) begin
      current = records[index];
    end
  end

  // Entry decode
  logic       row_enable;
  logic       row_write;
  logic [7:0] lane_select;
  logic [63:0] row_mask;
  logic       word_done;

  assign word_done = current.position == 3'd7;

  always_comb begin
    next = current;
    record_write = 1'b0;
    row_enable = 1'b0;
    row_write = 1'b0;
    lane_select = '0;
    send_kind = PW_WORD;

    if (state == DECODE && !is_event) begin
      case (entry_kind)
        KIND_BYTE: begin
          row_enable = 1'b1;
          row_write = !word_done;
          lane_select[current.position] = 1'b1;
          next.position = current.position + 3'd1;
          record_write = 1'b1;
        end
        KIND_MARKER: begin
          row_enable = 1'b1;
          row_write = 1'b1;
          lane_select[7] = 1'b1;
        end
        KIND_MFI_HIGH: begin
          next.mfi_high = entry_data;
          record_write = 1'b1;
        end
        default: begin
          row_enable = 1'b1;
          send_kind = PW_MARKER;
        end
      endcase
    end else if (state == DECODE) begin
      send_kind = PW_ALARM;
      if (entry_data[7:6] == 2'b01) begin
        next.position = '0;
        record_write = 1'b1;
      end
    end
  end

  // Byte i of a word sits in bits [63 - 8i -: 8]
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_mask[63 - 8 * i -: 8] = {8{lane_select[i]}};
    end
  end

  ddc_sram_64x64 u_rows (
    .clk    (clk),
    .enable (row_enable),
    .write  (row_write),
    .addr   (entry_member),
    .wdata  ({8{entry_data}}),
    .wmask  (row_mask),
    .rdata  (row_data)
  );

  // Sequencer
  logic to_send;
  logic is_alarm_event;

  assign is_alarm_event = is_event && entry_data[7:6] == 2'b00;
  assign to_send = (entry_kind == KIND_BYTE && !is_event && word_done)
                 || entry_kind == KIND_MFI_LOW
                 || is_alarm_event;
  assign read_take = state == IDLE && lane_running && !reset_alarm && read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= '0;
      lane_running_last <= 1'b0;
      reset_alarm <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      lane_running_last <= lane_running;
      overflow_seen <= state == DECODE && is_alarm_event && entry_data[1];

      if (!lane_running) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (read_take) begin
              state <= FETCH;
            end
          end
          FETCH: begin
            entry <= read_entry;
            state <= DECODE;
          end
          DECODE: begin
            if (to_send) begin
              state <= SEND;
            end else begin
              state <= IDLE;
            end
          end
          default: begin
            if (!stage_valid) begin
              state <= IDLE;
            end
          end
        endcase
      end

      if (lane_running_last && !lane_running) begin
        reset_alarm <= 1'b1;
      end else if (stage_load && state == IDLE) begin
        reset_alarm <= 1'b0;
      end
    end
  end

  // Outgoing entry
  logic [1:0]  pending_kind;
  logic [63:0] word;
  logic [63:0] marker;
  logic [11:0] marker_mfi;
  logic [1:0]  marker_type;

  assign marker_type = current.mfi_high[7:6];
  assign marker_mfi = {current.mfi_high[3:0], entry_data};
  assign word = {row_data[63:8], entry_data};
  assign marker = {39'd0, current.mfi_high[5], marker_type, current.mfi_high[4],
                   marker_type == TYPE_VC12 || !marker_mfi[0], row_data[7:0], marker_mfi};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_kind <= PW_WORD;
    end else if (state == DECODE) begin
      pending_kind <= send_kind;
    end
  end

  logic pw_free;

  assign stage_load = !stage_valid && ((state == SEND && lane_running) || (state == IDLE && reset_alarm));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_kind <= PW_WORD;
      stage_member <= '0;
      stage_data <= '0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      if (state == IDLE) begin
        stage_kind <= PW_ALARM;
        stage_member <= '0;
        stage_data <= 64'd1;
      end else begin
        stage_kind <= pending_kind;
        case (pending_kind)
          PW_WORD: begin
            stage_member <= entry_member;
            stage_data <= word;
          end
          PW_MARKER: begin
            stage_member <= entry_member;
            stage_data <= marker;
          end
          default: begin
            stage_member <= '0;
            stage_data <= {56'd0, entry_data};
          end
        endcase
      end
    end else if (pw_free) begin
      stage_valid <= 1'b0;
    end
  end

  // Pool write stream, driven from flops
  // The output registers load only while they are empty, so pw_ready
  // reaches pw_valid alone and none of the 72 data flops. A word then
  // leaves at most every second cycle, which is also the rate at which the
  // top takes entries from one lane.
  assign pw_free = !pw_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else if (pw_free) begin
      pw_valid <= stage_valid;
    end else if (pw_ready) begin
      pw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_kind <= PW_WORD;
      pw_member <= '0;
      pw_data <= '0;
    end else if (pw_free) begin
      pw_kind <= stage_kind;
      pw_member <= stage_member;
      pw_data <= stage_data;
    end
  end

  // Record write-back
  // An update is written one cycle after its decode, so that the wide fanout
  // of the record bus starts from flops. Decodes are at least three cycles
  // apart (IDLE and FETCH lie between them), so the next read of any record
  // already sees the update.
  logic       write_back;
  logic [5:0] write_back_index;
  record_t    write_back_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back <= 1'b0;
      write_back_index <= '0;
      write_back_record <= '0;
    end else begin
      write_back <= record_write && !clear_all;
      write_back_index <= index;
      write_back_record <= next;
    end
  end

  // Records
  for (genvar m = 0; m < 63; m++) begin : g_member
    logic    record_enable;
    record_t record;

    assign record_enable = clear_all || (write_back && write_back_index == 6'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= '0;
      end else if (record_enable) begin
        record <= clear_all ? '0 : write_back_record;
      end
    end

    assign records[m] = record;
  end

endmodule
