// Round engine. The read side picks a group whose every listed member has a
// word ready (round-robin by group number) and requests one word per member
// in sequence order, to be loaded into a free half of the staging buffer. It
// moves on to the next group once the last request is taken, while the words
// of the previous round still arrive. The first round of a group walks the
// sequence list through the page manager and keeps the order, so the same
// group's next rounds present a request in every cycle the page manager can
// take one. A group whose members all hold three words reads its next round
// while two of its rounds are in flight, and a third round of up to four
// members waits in a small buffer for a free half. The send side empties
// the loaded rounds in order.
module align_round #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_GROUPS-1:0]      candidate,
  input  logic [NUM_GROUPS-1:0]      candidate_deep,
  input  logic [NUM_GROUPS-1:0][7:0] group_head,
  input  logic [NUM_GROUPS-1:0][6:0] group_count,
  input  logic                       order_flush,

  output logic [NUM_GROUPS-1:0]      round_active,
  output logic                       round_start,
  output logic [5:0]                 round_group,
  output logic                       round_done,
  output logic [5:0]                 done_group,
  output logic [5:0]                 load_group,
  output logic                       lanes_valid,
  output logic [5:0]                 lanes_group,
  output logic [3:0]                 lanes_read,

  output logic                       rr_valid,
  input  logic                       rr_ready,
  output logic [7:0]                 rr_member,
  input  logic                       rr_next_valid,
  input  logic [7:0]                 rr_next_member,
  input  logic                       rr_data_valid,
  input  logic [63:0]                rr_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [31:0]                out_data,
  output logic [5:0]                 out_group
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_START,
    READ_ISSUE
  } read_state_t;

  read_state_t state;
  logic [5:0]  last_group;
  logic [5:0]  pick;
  logic        pick_found;
  logic        pick_ready;
  logic        pick_deep;
  logic [5:0]  picked_group;
  logic        picked;
  logic        picked_ready;
  logic        picked_deep;
  logic        picked_free;
  logic [NUM_GROUPS-1:0] group_busy;
  logic [NUM_GROUPS-1:0] group_open;
  logic [NUM_GROUPS-1:0][1:0] group_flight;
  logic [6:0]  issue_count;
  logic [6:0]  issued;
  logic        issue_last;
  logic        member_known;
  logic [2:0]  next_outstanding;
  logic        from_order;
  logic [1:0]  half_busy;

  // member order of the last group walked
  logic        order_valid;
  logic [5:0]  order_group;
  logic [7:0]  order [64];

  // rounds in flight, slot 0 the oldest; a slot lives from its first
  // request until its last word is sent, and only slot 2 can be without a
  // half of the staging buffer
  logic [2:0]      slot_valid;
  logic [2:0]      slot_placed;
  logic [2:0]      slot_loaded;
  logic [2:0]      slot_base;
  logic [2:0][6:0] slot_count;
  logic [2:0][5:0] slot_group;
  logic [2:0][1:0] slot_settle;
  logic [1:0]      load_slot;
  logic [6:0]      received;
  logic            load_valid;
  logic            load_last;
  logic            append;
  logic            append_waiting;
  logic            pop;

  // words on their way to the staging buffer
  logic [63:0]     buffer_data [4];
  logic [1:0]      buffer_head;
  logic [1:0]      buffer_tail;
  logic [2:0]      buffer_count;
  logic            load_direct;
  logic            buffer_push;
  logic            buffer_pop;
  logic [63:0]     load_data;

  logic        sending;
  logic [7:0]  words_left;
  logic        emit_start;
  logic        emit_step;
  logic [31:0] stage_word;

  // round-robin pick, first candidate above the last group served
  always_comb begin
    logic found_above;
    logic [5:0] lowest_above;
    logic [5:0] lowest;
    found_above = 1'b0;
    lowest_above = '0;
    lowest = '0;
    pick_found = 1'b0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (group_open[g]) begin
        lowest = 6'(g);
        pick_found = 1'b1;
        if (6'(g) > last_group) begin
          lowest_above = 6'(g);
          found_above = 1'b1;
        end
      end
    end
    pick = found_above ? lowest_above : lowest;
    pick_ready = 1'b0;
    pick_deep = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (pick == 6'(g)) begin
        pick_ready = candidate[g];
        pick_deep = candidate_deep[g];
      end
    end
  end

  // The pick is registered to keep the arbiter out of the round state
  // logic, and checked again against the rounds in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked <= 1'b0;
      picked_group <= '0;
      picked_ready <= 1'b0;
      picked_deep <= 1'b0;
    end else begin
      picked <= pick_found;
      picked_group <= pick;
      picked_ready <= pick_ready;
      picked_deep <= pick_deep;
    end
  end

  // A round is in flight from its start until its words have landed and its
  // round position has settled. A group starts a round with none of its own
  // in flight, or with up to two when its members hold three words each.
  always_comb begin
    picked_free = 1'b1;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_flight[g] = '0;
      for (int e = 0; e < 3; e++) begin
        if (slot_valid[e] && slot_group[e] == 6'(g) && (!slot_loaded[e] || slot_settle[e] != 2'd0)) begin
          group_flight[g] = group_flight[g] + 2'd1;
        end
      end
      group_busy[g] = (state != READ_IDLE && round_group == 6'(g)) || group_flight[g] != 2'd0;
      group_open[g] = !(state == READ_START && round_group == 6'(g))
                      && ((candidate[g] && group_flight[g] == 2'd0) || (candidate_deep[g] && group_flight[g] != 2'd3));
      round_active[g] = group_busy[g] || (picked && picked_group == 6'(g));
      if (picked_group == 6'(g)) begin
        picked_free = (picked_ready && group_flight[g] == 2'd0) || (picked_deep && group_flight[g] != 2'd3);
      end
    end
  end

  assign round_start = state == READ_START;
  assign issue_last = state == READ_ISSUE && rr_valid && rr_ready && issued + 7'd1 == issue_count;
  assign append_waiting = slot_valid == 3'b011 && group_count[round_group] <= 7'd4;
  assign append = state == READ_START
                  && (group_count[round_group] > 7'd32 ? half_busy == 2'b00 : half_busy != 2'b11 || append_waiting);

  // request side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READ_IDLE;
      last_group <= '0;
      round_group <= '0;
      issue_count <= '0;
      issued <= '0;
      member_known <= 1'b0;
      from_order <= 1'b0;
      rr_valid <= 1'b0;
      rr_member <= '0;
      order_valid <= 1'b0;
      order_group <= '0;
    end else begin
      case (state)
        READ_IDLE: begin
          if (picked && picked_free && !slot_valid[2]) begin
            round_group <= picked_group;
            last_group <= picked_group;
            state <= READ_START;
          end
        end

        // a round of more than 32 members takes both halves
        READ_START: begin
          issue_count <= group_count[round_group];
          rr_member <= group_head[round_group];
          issued <= '0;
          member_known <= 1'b1;
          from_order <= order_valid && order_group == round_group;
          if (append) begin
            rr_valid <= 1'b1;
            state <= READ_ISSUE;
            if (!(order_valid && order_group == round_group)) begin
              order_valid <= 1'b0;
            end
          end
        end

        READ_ISSUE: begin
          if (rr_valid && rr_ready) begin
            issued <= issued + 7'd1;
            if (issued + 7'd1 == issue_count) begin
              rr_valid <= 1'b0;
              state <= READ_IDLE;
              // the next round starts at once, to keep the request stream free of gaps
              if (picked && picked_free && !slot_valid[2]) begin
                round_group <= picked_group;
                last_group <= picked_group;
                state <= READ_START;
              end
              if (!from_order) begin
                order_valid <= 1'b1;
                order_group <= round_group;
              end
            end else if (from_order) begin
              rr_member <= order[6'(issued + 7'd1)];
            end else begin
              rr_valid <= 1'b0;
              member_known <= 1'b0;
            end
          end else if (!rr_valid && member_known) begin
            rr_valid <= 1'b1;
          end

          // Next pointers of the previous round may still be on their way, so a
          // walk takes only the answer to its own last request.
          if (rr_next_valid && !member_known && !from_order && next_outstanding == 3'd1) begin
            rr_member <= rr_next_member;
            member_known <= 1'b1;
          end
        end

        default: state <= READ_IDLE;
      endcase

      if (order_flush) begin
        order_valid <= 1'b0;
      end
    end
  end

  // lanes of the members a round read, for the group's lane alarms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
      lanes_group <= '0;
      lanes_read <= '0;
    end else begin
      lanes_valid <= issue_last;
      if (issue_last) begin
        lanes_group <= round_group;
      end
      if (state == READ_START) begin
        lanes_read <= '0;
      end else if (state == READ_ISSUE && rr_valid && rr_ready) begin
        lanes_read <= lanes_read | (4'b0001 << rr_member[7:6]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_outstanding <= '0;
    end else begin
      next_outstanding <= next_outstanding + 3'(rr_valid && rr_ready) - 3'(rr_next_valid);
    end
  end

  // order record, written by walked rounds
  always_ff @(posedge clk) begin
    if (state == READ_ISSUE && !from_order && rr_valid && rr_ready) begin
      order[issued[5:0]] <= rr_member;
    end
  end

  // Words arrive in request order and pass through a four-word buffer, so
  // they belong to the oldest slot that is not loaded yet. The buffer holds
  // words only while that slot waits for a half, and a waiting slot has at
  // most four members. A word that finds the buffer empty and its slot
  // placed is loaded in the cycle it arrives, which saves the cycle the pool
  // read spends behind the descriptor register.
  always_comb begin
    if (!slot_loaded[0]) begin
      load_slot = 2'd0;
    end else if (!slot_loaded[1]) begin
      load_slot = 2'd1;
    end else begin
      load_slot = 2'd2;
    end
  end

  assign load_valid = (buffer_count != 3'd0 || rr_data_valid) && slot_placed[load_slot];
  assign load_direct = load_valid && buffer_count == 3'd0;
  assign load_data = buffer_count == 3'd0 ? rr_data : buffer_data[buffer_head];
  assign buffer_push = rr_data_valid && !load_direct;
  assign buffer_pop = load_valid && !load_direct;
  assign load_last = load_valid && received + 7'd1 == slot_count[load_slot];

  assign load_group = slot_group[load_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail] <= rr_data;
    end
  end

  // The round position moves in the cycle after the last word. The group
  // stays busy for three more cycles, until the hold has seen the new
  // position, so it is never picked past its boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_done <= 1'b0;
      done_group <= '0;
    end else begin
      round_done <= load_last;
      done_group <= load_group;
    end
  end
  assign emit_start = !sending && slot_valid[0] && slot_loaded[0];
  assign emit_step = sending && (!out_valid || out_ready);
  assign pop = emit_step && words_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [2:0]      valid_next;
    logic [2:0]      placed_next;
    logic [2:0]      loaded_next;
    logic [2:0]      base_next;
    logic [2:0][6:0] count_next;
    logic [2:0][5:0] group_next;
    logic [2:0][1:0] settle_next;
    logic [1:0]      busy_next;
    logic [1:0]      entry;
    logic            base;
    valid_next = '0;
    placed_next = '0;
    loaded_next = '0;
    base_next = '0;
    count_next = '0;
    group_next = '0;
    settle_next = '0;
    busy_next = '0;
    entry = '0;
    base = '0;
    if (!rst_n) begin
      slot_valid <= '0;
      slot_placed <= '0;
      slot_loaded <= '0;
      slot_base <= '0;
      slot_count <= '0;
      slot_group <= '0;
      slot_settle <= '0;
      received <= '0;
      half_busy <= '0;
    end else begin
      valid_next = slot_valid;
      placed_next = slot_placed;
      loaded_next = slot_loaded;
      base_next = slot_base;
      count_next = slot_count;
      group_next = slot_group;
      settle_next = slot_settle;
      busy_next = half_busy;

      for (int e = 0; e < 3; e++) begin
        if (settle_next[e] != 2'd0) begin
          settle_next[e] = settle_next[e] - 2'd1;
        end
      end

      if (load_valid) begin
        received <= received + 7'd1;
        if (load_last) begin
          received <= '0;
          loaded_next[load_slot] = 1'b1;
          settle_next[load_slot] = 2'd3;
        end
      end

      // A waiting slot takes the half that the sent round leaves.
      if (pop) begin
        if (slot_count[0] > 7'd32) begin
          busy_next = 2'b00;
        end else if (slot_valid[2] && !slot_placed[2]) begin
          placed_next[2] = 1'b1;
          base_next[2] = slot_base[0];
        end else begin
          busy_next[slot_base[0]] = 1'b0;
        end
        valid_next = {1'b0, valid_next[2:1]};
        placed_next = {1'b0, placed_next[2:1]};
        loaded_next = {1'b0, loaded_next[2:1]};
        base_next = {1'b0, base_next[2:1]};
        count_next = {7'd0, count_next[2:1]};
        group_next = {6'd0, group_next[2:1]};
        settle_next = {2'd0, settle_next[2:1]};
      end

      if (append) begin
        entry = valid_next[1] ? 2'd2 : {1'b0, valid_next[0]};
        valid_next[entry] = 1'b1;
        loaded_next[entry] = 1'b0;
        count_next[entry] = group_count[round_group];
        group_next[entry] = round_group;
        settle_next[entry] = 2'd0;
        if (append_waiting) begin
          placed_next[entry] = pop;
          base_next[entry] = slot_base[0];
          if (pop) begin
            busy_next[slot_base[0]] = 1'b1;
          end
        end else begin
          base = group_count[round_group] > 7'd32 ? 1'b0 : half_busy[0];
          placed_next[entry] = 1'b1;
          base_next[entry] = base;
          if (group_count[round_group] > 7'd32) begin
            busy_next = 2'b11;
          end else begin
            busy_next[base] = 1'b1;
          end
        end
      end

      slot_valid <= valid_next;
      slot_placed <= placed_next;
      slot_loaded <= loaded_next;
      slot_base <= base_next;
      slot_count <= count_next;
      slot_group <= group_next;
      slot_settle <= settle_next;
      half_busy <= busy_next;
    end
  end

  // send side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      words_left <= '0;
    end else if (emit_start) begin
      sending <= 1'b1;
      words_left <= {slot_count[0], 1'b0};
    end else if (emit_step) begin
      words_left <= words_left - 8'd1;
      if (words_left == 8'd1) begin
        sending <= 1'b0;
      end
    end
  end

  align_stage u_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_row   ({slot_base[load_slot] | received[5], received[4:0]}),
    .load_data  (load_data),
    .emit_start (emit_start),
    .emit_base  (slot_base[0]),
    .emit_count (slot_count[0]),
    .emit_step  (emit_step),
    .word       (stage_word)
  );

  // output register ahead of the skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_group <= '0;
    end else if (!out_valid || out_ready) begin
      out_valid <= emit_step;
      if (emit_step) begin
        out_data <= stage_word;
        out_group <= slot_group[0];
      end
    end
  end

endmodule
