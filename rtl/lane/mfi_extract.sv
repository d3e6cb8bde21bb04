// Per-member lane state: overhead, MFI lock, arming and buffer entries.
// Each member's record sits in flip-flops with its own load enable and is
// read, updated and written back in the cycle its byte arrives. A J1 or V5
// becomes a marker entry with the time stamp, the next two overhead bytes
// carry the MFI, and payload bytes are written only while the member is
// armed and writing. The count advances at each J1 or V5 and is checked
// against every H4 or K4, and a missed start or a frame loss drops the lock
// at once. Configuration operations and lane alarms use the cycles in which
// no member byte arrives.
module mfi_extract (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        map_valid,
  input  logic [5:0]  map_member,
  input  logic [1:0]  map_type,
  input  logic [1:0]  map_class,
  input  logic [7:0]  map_data,
  input  logic        map_j1v1,
  input  logic [7:0]  time_low,
  input  logic        frame_lost,
  input  logic        op_valid,
  input  logic [1:0]  op_code,
  input  logic [5:0]  op_member,
  input  logic        op_arm,
  input  logic [11:0] op_target,
  output logic        op_done,
  output logic [15:0] op_ctrl,
  output logic [15:0] op_state,
  input  logic        ebuf_full,
  output logic        entry_valid,
  output logic [15:0] entry
);

  localparam logic [1:0] TYPE_VC12 = 2'd2;

  localparam logic [1:0] CLASS_PAYLOAD = 2'd0;

  localparam logic [1:0] OP_ARM = 2'd0;
  localparam logic [1:0] OP_ENABLE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_MFI_HIGH = 2'd2;
  localparam logic [1:0] KIND_MFI_LOW = 2'd3;

  localparam logic [5:0] EVENT_MEMBER = 6'd63;

  // phase counts the member's bytes since its J1 or V5, plus one, so that 0
  // means no J1 or V5 seen yet. VC-4 and VC-3 count POH bytes (1 to 9) and
  // VC-12 counts every VC-12 byte (1 to 140). late means that the J1 or V5
  // did not come where expected, and phase then counts the multiframe in
  // which it may still come. PHASE_LOST marks a missed multiframe start.
  // history holds the MFI2 high nibble (VC-4, VC-3) or the MFAS run and the
  // frame count bits (VC-12).
  // While locked, miss means that the last H4 or K4 disagreed and read_miss
  // that the last complete read did. While not locked, miss means that the
  // count came from a complete read, or from a lock just lost, and that
  // every check since has agreed.
  localparam logic [7:0] PHASE_LOST = 8'd255;

  typedef struct packed {
    logic [7:0]  phase;
    logic        late;
    logic [11:0] mfi;
    logic [11:0] target;
    logic [8:0]  history;
    logic        locked;
    logic        miss;
    logic        read_miss;
    logic        waiting;
    logic        writing;
    logic        jump;
    logic        continuity;
    logic        continuity_seen;
  } record_t;

  record_t records [63];

  // Record read
  logic    execute_op;
  logic    op_writes;
  logic    op_has_event;
  logic [5:0] index;
  record_t current;

  assign op_has_event = op_code != OP_READ;
  assign execute_op = op_valid && !map_valid && !(op_has_event && ebuf_full);
  assign op_writes = op_code == OP_ARM || op_code == OP_ENABLE;
  assign index = map_valid ? map_member : op_member;

  always_comb begin
    current = '0;
    if (index != 6'd63) begin
      current = records[index];
    end
  end

  // Byte roles
  logic        is_vc12;
  logic        is_start;
  logic        phase_counting;
  logic        phase_known;
  logic        phase_at_end;
  logic [7:0]  phase_step;
  logic [11:0] mfi_mask;
  logic [11:0] mfi_next;
  logic        boundary_next;
  logic        at_mfi_high;
  logic        at_mfi_low;
  logic        at_check;

  assign is_vc12 = map_type == TYPE_VC12;
  assign is_start = map_j1v1 && map_class != CLASS_PAYLOAD;
  assign phase_at_end = current.phase == (is_vc12 ? 8'd140 : 8'd9);
  assign phase_counting = current.phase != 8'd0 && current.phase != PHASE_LOST && !phase_at_end;
  assign phase_known = phase_counting && !current.late;
  assign phase_step = phase_counting ? current.phase + 8'd1 : (current.phase == 8'd0 ? 8'd0 : PHASE_LOST);
  assign mfi_mask = is_vc12 ? 12'h3ff : 12'hfff;
  assign mfi_next = (current.mfi + 12'd1) & mfi_mask;
  assign boundary_next = is_vc12 || !mfi_next[0];
  assign at_mfi_high = phase_known && current.phase == (is_vc12 ? 8'd35 : 8'd1);
  assign at_mfi_low = phase_known && current.phase == (is_vc12 ? 8'd70 : 8'd2);
  assign at_check = phase_known && current.phase == (is_vc12 ? 8'd105 : 8'd5);

  // Overhead MFI
  // H4 bits 5 to 8 are MFI1 and bits 1 to 4 a nibble of MFI2, high nibble
  // first. For VC-12 the MFAS 0111 1111 110 in K4 bit 1 ends at position
  // 10, and the frame count is K4 bit 2 at positions 0 to 4.
  logic        read_complete;
  logic [11:0] read_mfi;
  logic [8:0]  history_next;
  logic [3:0]  run;
  logic [4:0]  frame_count;

  assign run = current.history[3:0];
  assign frame_count = current.history[8:4];

  always_comb begin
    read_complete = 1'b0;
    read_mfi = '0;
    history_next = current.history;
    if (is_vc12) begin
      read_mfi = {2'b00, frame_count, 5'd10};
      if (map_data[7]) begin
        history_next[3:0] = run == 4'd15 ? run : run + 4'd1;
        if (run < 4'd4) begin
          history_next[8:4] = {frame_count[3:0], map_data[6]};
        end
      end else begin
        read_complete = run == 4'd9;
        history_next = {4'b0000, map_data[6], 4'd0};
      end
    end else begin
      read_mfi = {current.history[3:0], map_data[7:4], 4'd1};
      read_complete = map_data[3:0] == 4'd1;
      if (map_data[3:0] == 4'd0) begin
        history_next[3:0] = map_data[7:4];
      end
    end
  end

  // Count check
  // Every H4 is compared with the count in each field it carries. A K4 is
  // compared where G.707 fixes K4 bit 1: through the MFAS run that it ends,
  // which places positions 1 to 10 exactly, the 0 at positions 0 and 19, and
  // the frame count bit at positions 0 to 4. The extended signal label
  // (positions 11 to 18) and the reserved bits (20 to 31) are not compared.
  logic [4:0] position;
  logic       mfas_expected;
  logic       count_bit;
  logic       check_agrees;

  assign position = current.mfi[4:0];
  assign mfas_expected = position >= 5'd1 && position <= 5'd9;
  assign count_bit = current.mfi[4'd9 - {1'b0, position[2:0]}];

  always_comb begin
    if (is_vc12) begin
      if (position == 5'd10) begin
        check_agrees = read_complete && read_mfi == current.mfi;
      end else if (mfas_expected) begin
        check_agrees = map_data[7] && {1'b0, run} == position - 5'd1;
      end else if (position == 5'd0 || position == 5'd19) begin
        check_agrees = !map_data[7];
      end else begin
        check_agrees = 1'b1;
      end
      if (position < 5'd5 && map_data[6] != count_bit) begin
        check_agrees = 1'b0;
      end
    end else begin
      check_agrees = map_data[3:0] == current.mfi[3:0];
      if (map_data[3:0] == 4'd0 && map_data[7:4] != current.mfi[11:8]) begin
        check_agrees = 1'b0;
      end
      if (read_complete && read_mfi != current.mfi) begin
        check_agrees = 1'b0;
      end
    end
  end

  // Record update and entry
  record_t next;
  logic    record_write;
  logic    byte_entry;
  logic    op_entry;
  logic    alarm_entry;
  logic [1:0] entry_kind;
  logic [5:0] entry_member;
  logic [7:0] entry_data;
  logic    continuity_error;
  logic    overflow_pending;
  logic    lost_pending;

  assign continuity_error = current.phase != 8'd0 && (!phase_at_end || current.jump || current.late);

  // A lost lock keeps its count as a candidate for the next complete read
  function automatic record_t unlock(record_t record);
    unlock = record;
    unlock.locked = 1'b0;
    unlock.miss = record.locked | record.miss;
    unlock.read_miss = 1'b0;
  endfunction

  always_comb begin
    next = current;
    record_write = 1'b0;
    byte_entry = 1'b0;
    entry_kind = KIND_BYTE;
    entry_member = map_member;
    entry_data = map_data;

    if (map_valid) begin
      record_write = map_class != CLASS_PAYLOAD;
      if (is_start) begin
        next.phase = 8'd1;
        next.late = 1'b0;
        next.mfi = mfi_next;
        next.jump = 1'b0;
        next.continuity = continuity_error;
        next.continuity_seen = current.continuity_seen | (continuity_error & current.locked);
        // A start that moved within a multiframe has still advanced the
        // count by one, so it counts as one disagreement and this frame's H4
        // or K4 decides. One a whole multiframe late means that a start was
        // missed.
        if (continuity_error && current.locked) begin
          next.miss = 1'b1;
          if (current.miss) begin
            next = unlock(next);
            next.miss = 1'b0;
          end
          if (current.late && phase_at_end) begin
            next = unlock(next);
          end
        end
        if (current.waiting && mfi_next == (current.target & mfi_mask) && boundary_next) begin
          next.waiting = 1'b0;
          next.writing = 1'b1;
        end
        byte_entry = 1'b1;
        entry_kind = KIND_MARKER;
        entry_data = time_low;
      end else if (map_class == CLASS_PAYLOAD) begin
        byte_entry = current.writing;
      end else begin
        next.phase = phase_step;
        if (phase_at_end && !current.late) begin
          next.late = 1'b1;
          next.phase = 8'd1;
        end else if (phase_at_end) begin
          next = unlock(next);
          next.late = 1'b0;
          next.continuity_seen = current.continuity_seen | current.locked;
        end
        if (at_mfi_high) begin
          byte_entry = 1'b1;
          entry_kind = KIND_MFI_HIGH;
          entry_data = {map_type, current.locked, current.continuity, current.mfi[11:8]};
        end else if (at_mfi_low) begin
          byte_entry = 1'b1;
          entry_kind = KIND_MFI_LOW;
          entry_data = current.mfi[7:0];
        end else if (at_check) begin
          next.history = history_next;
          if (current.locked) begin
            if (check_agrees) begin
              next.miss = 1'b0;
              next.read_miss = current.read_miss && !read_complete;
            end else if (current.miss || (read_complete && current.read_miss)) begin
              next = unlock(next);
              next.miss = 1'b0;
            end else begin
              next.miss = 1'b1;
              next.read_miss = current.read_miss || read_complete;
            end
          end else if (!check_agrees) begin
            next.miss = 1'b0;
          end else if (read_complete) begin
            next.locked = current.miss;
            next.miss = !current.miss;
          end
          // A complete read that disagrees with an unlocked count, or with
          // a count that has just lost its lock, replaces it.
          if (read_complete && read_mfi != current.mfi && !next.locked) begin
            next.miss = 1'b1;
            next.mfi = read_mfi;
            next.jump = 1'b1;
          end
        end else if (is_vc12 && phase_known) begin
          byte_entry = current.writing;
        end
      end
    end else if (execute_op) begin
      record_write = op_writes;
      if (op_code == OP_ENABLE) begin
        next = '0;
      end else begin
        // The continuity flag survives arm writes, because the block's own
        // disarm and re-arm follow the loss of alignment that it causes.
        next.target = op_target;
        next.waiting = op_arm;
        next.writing = 1'b0;
      end
    end
  end

  assign op_done = execute_op;
  assign op_ctrl = {current.waiting | current.writing, 3'b000, current.target};
  assign op_state = {current.continuity_seen, current.writing, current.waiting, current.locked, current.mfi};

  // Lane events
  // A configuration operation on a member restarts its word in the
  // assembler, so the event is written in the cycle the operation takes
  // effect and stays in order with the member's bytes.
  assign op_entry = execute_op && op_has_event;
  assign alarm_entry = !map_valid && !execute_op && !ebuf_full && (overflow_pending || lost_pending);

  always_comb begin
    entry_valid = byte_entry | op_entry | alarm_entry;
    entry = {entry_kind, entry_member, entry_data};
    if (op_entry) begin
      entry = {KIND_BYTE, EVENT_MEMBER, 2'b01, index};
    end else if (alarm_entry) begin
      entry = {KIND_BYTE, EVENT_MEMBER, 5'b00000, lost_pending, overflow_pending, 1'b0};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overflow_pending <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      overflow_pending <= (overflow_pending & ~alarm_entry) | (byte_entry & ebuf_full);
      lost_pending <= (lost_pending & ~alarm_entry) | frame_lost;
    end
  end

  // Records
  // A frame loss unlocks every member, since no J1 or V5 is seen while the
  // frame is lost, and keeps each count as a candidate. It can meet a byte
  // of the last frame in the same cycle. Only the lock bits take part, to
  // keep the 63 records' load logic small.
  for (genvar m = 0; m < 63; m++) begin : g_member
    logic    record_enable;
    logic    held_lock;
    record_t record;

    assign record_enable = record_write && index == 6'(m);
    assign held_lock = record_enable ? next.locked | next.miss : record.locked | record.miss;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        record <= '0;
      end else begin
        if (record_enable) begin
          record <= next;
        end
        if (frame_lost) begin
          record.locked <= 1'b0;
          record.miss <= held_lock;
          record.read_miss <= 1'b0;
        end
      end
    end

    assign records[m] = record;
  end

  // Write port: at most one entry per lane cycle
  write_port_single : assert property (@(posedge clk) $onehot0({byte_entry, op_entry, alarm_entry}));

endmodule
