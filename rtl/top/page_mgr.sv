// Page manager: member descriptors, page table, free list and pool access.
// Every pool write, round read and member operation passes a six-stage
// pipeline that reads the member's descriptor, decides, and writes the
// descriptor and the page table together in its last stage. Operations enter
// every second cycle, so the reads and writes of each SRAM never meet, and an
// operation waits at entry while one of the same member is in flight.
module page_mgr #(
  parameter int NUM_GROUPS = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [15:0]                time_bin,

  // pool write stream from write_arb (member = {lane, local})
  input  logic                       wa_valid,
  output logic                       wa_ready,
  input  logic [1:0]                 wa_kind,
  input  logic [7:0]                 wa_member,
  input  logic [63:0]                wa_data,

  // round read requests, answered in request order
  input  logic                       rr_valid,
  output logic                       rr_ready,
  input  logic [7:0]                 rr_member,
  output logic                       rr_next_valid,
  output logic [7:0]                 rr_next_member,
  output logic                       rr_data_valid,
  output logic [63:0]                rr_data,

  // member operations (0 read, 1 write fields, 2 arm, 3 splice)
  input  logic                       op_valid,
  output logic                       op_ready,
  input  logic [1:0]                 op_code,
  input  logic [7:0]                 op_member,
  input  logic [5:0]                 op_group,
  input  logic [5:0]                 op_sequence,
  input  logic [7:0]                 op_next,
  input  logic [1:0]                 op_state,
  input  logic [3:0]                 op_mask,
  output logic                       op_done,
  output logic [5:0]                 op_rd_group,
  output logic [5:0]                 op_rd_sequence,
  output logic [7:0]                 op_rd_next,
  output logic [1:0]                 op_rd_state,
  output logic                       op_rd_ready,
  output logic                       op_rd_paged,
  output logic [6:0]                 op_rd_pages,

  // ready bits and counts
  output logic                       rdy_valid,
  output logic                       rdy_set,
  output logic [7:0]                 rdy_member,
  output logic [NUM_GROUPS-1:0][6:0] ready_count,
  output logic [NUM_GROUPS-1:0][6:0] deep_count,

  // markers, lane alarms and pool exhaustion
  output logic                       mk_valid,
  output logic [7:0]                 mk_member,
  output logic [5:0]                 mk_group,
  output logic [24:0]                mk_data,
  output logic [15:0]                mk_time,
  output logic                       la_valid,
  output logic [1:0]                 la_lane,
  output logic                       exhaust_valid,
  output logic [5:0]                 exhaust_group,

  // groups being stopped, whose words are dropped
  input  logic [NUM_GROUPS-1:0]      group_stop,

  // status
  output logic [7:0]                 free_count,
  output logic                       init_done,

  // pool banks, one shared command bus and one read register per bank
  output logic [7:0]                 pool_enable,
  output logic                       pool_write,
  output logic [9:0]                 pool_addr,
  output logic [63:0]                pool_wdata,
  input  logic [7:0][63:0]           pool_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_ACTIVE = 2'd2;

  localparam logic [2:0] KIND_WORD = 3'd0;
  localparam logic [2:0] KIND_MARKER = 3'd1;
  localparam logic [2:0] KIND_ALARM = 3'd2;
  localparam logic [2:0] KIND_ROUND = 3'd3;
  localparam logic [2:0] KIND_READ = 3'd4;
  localparam logic [2:0] KIND_WRITE = 3'd5;
  localparam logic [2:0] KIND_ARM = 3'd6;
  localparam logic [2:0] KIND_SPLICE = 3'd7;

  // A pointer is {page[6:0], offset[5:0]}. Pages 112 to 127 mark the home
  // ring, where the writer keeps {111, 0, slot count[2:0]} and the reader
  // {111, 0, exit count[2:0], slot count[2:0]}.
  localparam logic [12:0] RING_WRITE_EMPTY = {3'b111, 10'd0};
  localparam logic [12:0] RING_READ_EMPTY = {3'b111, 4'd0, 3'd4, 3'd0};
  localparam logic [47:0] IDLE_DESCRIPTOR = {RING_WRITE_EMPTY, RING_READ_EMPTY, 22'd0};

  localparam logic [7:0] LINK_TO_RING = 8'h80;

  function automatic logic is_ring(input logic [2:0] page_top);
    return page_top == 3'b111;
  endfunction

  // Landed and unread words exist
  function automatic logic words_ready(input logic [12:0] write_pointer, input logic [12:0] read_pointer);
    logic write_ring;
    logic read_ring;
    write_ring = is_ring(write_pointer[12:10]);
    read_ring = is_ring(read_pointer[12:10]);
    if (!write_ring && !read_ring) begin
      return write_pointer != read_pointer;
    end else if (write_ring && read_ring) begin
      return write_pointer[2:0] != read_pointer[2:0];
    end else begin
      return 1'b1;
    end
  endfunction

  // At least three landed and unread words, so a member still has a word for
  // a new round while two of its earlier rounds are in flight. The count is
  // low only at a page end with the writer at offset 0 or 1 of a later page,
  // and a member between ring and chain counts as none, which only delays an
  // overlap.
  function automatic logic words_deep(input logic [12:0] write_pointer, input logic [12:0] read_pointer);
    logic write_ring;
    logic read_ring;
    write_ring = is_ring(write_pointer[12:10]);
    read_ring = is_ring(read_pointer[12:10]);
    if (!write_ring && !read_ring) begin
      if (write_pointer[12:6] == read_pointer[12:6]) begin
        return write_pointer[5:0] - read_pointer[5:0] >= 6'd3;
      end else begin
        return read_pointer[5:0] < 6'd62 || write_pointer[5:0] > 6'd1;
      end
    end else if (write_ring && read_ring) begin
      return write_pointer[2:0] - read_pointer[2:0] >= 3'd3;
    end else begin
      return 1'b0;
    end
  endfunction

  // Pipeline stage registers
  logic        phase;
  logic        a_valid;
  logic [2:0]  a_kind;
  logic [7:0]  a_member;
  logic [63:0] a_data;
  logic        b_valid;
  logic [2:0]  b_kind;
  logic [7:0]  b_member;
  logic [63:0] b_data;
  logic        c_valid;
  logic [2:0]  c_kind;
  logic [7:0]  c_member;
  logic [63:0] c_data;
  logic [47:0] c_desc;
  logic        c_table_read;
  logic [7:0]  c_table_addr;
  logic        d_valid;
  logic [2:0]  d_kind;
  logic [7:0]  d_member;
  logic [25:0] d_aux;
  logic [47:0] d_desc;
  logic        d_drop;
  logic        d_exhaust;
  logic        d_grant;
  logic        d_ring_exit;
  logic        d_back_to_ring;
  logic        d_page_end;
  logic        d_ring_last;
  logic        d_filler;
  logic [6:0]  d_new_page;
  logic        d_link_high;
  logic        e_valid;
  logic [2:0]  e_kind;
  logic [7:0]  e_member;
  logic [25:0] e_aux;
  logic [47:0] e_desc;
  logic        e_drop;
  logic        e_exhaust;
  logic        e_grant;
  logic        e_ring_exit;
  logic        e_back_to_ring;
  logic        e_page_end;
  logic        e_ring_last;
  logic        e_filler;
  logic [6:0]  e_new_page;
  logic [7:0]  e_link;
  logic        f_valid;
  logic [2:0]  f_kind;
  logic [7:0]  f_member;
  logic [24:0] f_aux;
  logic [21:0] f_old_desc;
  logic        f_filler;
  logic        f_exhaust;
  logic        f_desc_write;
  logic [47:0] f_desc_wdata;
  logic [47:0] f_desc_wmask;
  logic        f_table_write;
  logic [7:0]  f_table_addr;
  logic [15:0] f_table_wdata;
  logic [15:0] f_table_wmask;
  logic        f_release;
  logic [6:0]  f_release_page;
  logic        f_chain_return;
  logic [6:0]  f_chain_first;
  logic [6:0]  f_chain_last;
  logic        f_old_ready;
  logic        f_new_ready;
  logic        f_old_deep;
  logic        f_new_deep;
  logic [5:0]  f_old_group;
  logic [5:0]  f_new_group;
  logic        f_old_paged;

  // Init state
  logic        init_busy;
  logic [7:0]  init_index;

  // Free list and prefetch FIFO
  logic [6:0]       free_head;
  logic [6:0]       free_tail;
  logic [6:0]       pool_free;
  logic             list_empty;
  logic             head_pending;
  logic [3:0][6:0]  prefetch;
  logic [2:0]       prefetch_count;
  logic             refill;
  logic             prefetch_pop;

  // Chain walk, counting the pages of a chain for a splice or a read
  logic             walk_reserved;
  logic             walk_busy;
  logic             walk_pending;
  logic             walk_splice;
  logic [6:0]       walk_page;
  logic [6:0]       walk_last;
  logic [6:0]       walk_count;
  logic             walk_read;
  logic             walk_done;
  logic             walk_start;

  // SRAM ports
  logic        desc_enable;
  logic        desc_write;
  logic [7:0]  desc_addr;
  logic [47:0] desc_wdata;
  logic [47:0] desc_wmask;
  logic [47:0] desc_rdata;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic [15:0] table_wmask;
  logic [15:0] table_rdata;

  // Entry selection
  logic        issue_slot;
  logic        op_free;
  logic        rr_free;
  logic        wa_free;
  logic        take_op;
  logic        take_rr;
  logic        take_wa;
  logic        read_first;
  logic        same_member;

  function automatic logic member_busy(input logic [7:0] member, input logic busy_b, input logic [7:0] member_b,
                                       input logic busy_d, input logic [7:0] member_d);
    return (busy_b && member_b == member) || (busy_d && member_d == member);
  endfunction

  // Operations enter A only in even phase. The stages in flight at the
  // entry decision are B, D and F, and F writes its descriptor at this edge.
  // A round read may follow a word write of its member in D, and a word
  // write a round read, because the two touch different pointer fields and
  // the older one's descriptor update is forwarded into stage C.
  assign issue_slot = init_done && phase;
  assign op_free = op_valid && !member_busy(op_member, b_valid, b_member, d_valid, d_member);
  assign rr_free = rr_valid && !member_busy(rr_member, b_valid, b_member, d_valid && d_kind != KIND_WORD, d_member);
  assign wa_free = wa_valid && !member_busy(wa_member, b_valid, b_member,
                                            d_valid && !(wa_kind == 2'd0 && d_kind == KIND_ROUND), d_member);

  assign take_op = issue_slot && op_free && !walk_reserved;
  // A read goes ahead of a write to the same member, which would otherwise
  // hold the read back for a slot.
  assign same_member = rr_member == wa_member;
  assign take_rr = issue_slot && !take_op && rr_free && (read_first || !wa_free || same_member);
  assign take_wa = issue_slot && !take_op && wa_free && (!read_first || !rr_free) && !(rr_free && same_member);

  assign op_ready = take_op;
  assign rr_ready = take_rr;
  assign wa_ready = take_wa;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      read_first <= 1'b0;
    end else begin
      phase <= !phase;
      if (take_rr) begin
        read_first <= 1'b0;
      end else if (take_wa) begin
        read_first <= 1'b1;
      end
    end
  end

  // Stage A: descriptor read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_kind <= KIND_WORD;
      a_member <= '0;
      a_data <= '0;
    end else begin
      a_valid <= take_op || take_rr || take_wa;
      if (take_op) begin
        a_kind <= {1'b1, op_code};
        a_member <= op_member;
        a_data <= {38'd0, op_mask, op_state, op_next, op_sequence, op_group};
      end else if (take_rr) begin
        a_kind <= KIND_ROUND;
        a_member <= rr_member;
      end else if (take_wa) begin
        case (wa_kind)
          2'd0: a_kind <= KIND_WORD;
          2'd1: a_kind <= KIND_MARKER;
          default: a_kind <= KIND_ALARM;
        endcase
        a_member <= wa_member;
        a_data <= wa_data;
      end
    end
  end

  // Stage B: descriptor data
  // The descriptor output goes into stage C's registers with only the
  // forwarding mux in front, because the macro's clock-to-output leaves too
  // little of the cycle for address logic. The table and pool read addresses
  // are formed in stage C.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_kind <= KIND_WORD;
      b_member <= '0;
      b_data <= '0;
    end else begin
      b_valid <= a_valid;
      b_kind <= a_kind;
      b_member <= a_member;
      b_data <= a_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_kind <= KIND_WORD;
      c_member <= '0;
      c_data <= '0;
      c_desc <= '0;
      c_table_read <= 1'b0;
      rr_next_valid <= 1'b0;
      rr_next_member <= '0;
    end else begin
      c_valid <= b_valid;
      c_kind <= b_kind;
      c_member <= b_member;
      c_data <= b_data;
      if (b_valid && f_desc_write && f_member == b_member) begin
        c_desc <= (desc_rdata & ~f_desc_wmask) | (f_desc_wdata & f_desc_wmask);
      end else if (b_valid) begin
        c_desc <= desc_rdata;
      end
      c_table_read <= b_valid && (b_kind == KIND_ROUND || b_kind[2] && b_kind != KIND_WRITE);
      rr_next_valid <= b_valid && b_kind == KIND_ROUND;
      rr_next_member <= desc_rdata[15:8];
    end
  end

  // Stage C: decide
  logic [12:0] c_write_pointer;
  logic [12:0] c_read_pointer;
  logic        c_write_ring;
  logic        c_read_ring;
  logic        c_idle;
  logic        c_ready;
  logic        c_write_end;
  logic        c_back_to_ring;
  logic [2:0]  c_ring_unread;
  logic        c_ring_full;
  logic        c_need_page;
  logic        c_exhaust;
  logic        c_word;
  logic        c_pool_write;
  logic [12:0] c_write_word;
  logic        c_page_end;
  logic        c_ring_last;
  logic        c_link_write;
  logic [12:0] c_read_word;

  assign c_write_pointer = c_desc[47:35];
  assign c_read_pointer = c_desc[34:22];
  assign c_write_ring = is_ring(c_write_pointer[12:10]);
  assign c_read_ring = is_ring(c_read_pointer[12:10]);

  // table and pool read addresses
  assign c_table_addr = c_read_ring ? {1'b1, c_member[7:1]} : {1'b0, c_read_pointer[12:6]};
  assign c_read_word = c_read_ring ? {3'b111, c_member, c_read_pointer[1:0]} : c_read_pointer;

  // A word of a group that is being stopped is dropped like one of an idle
  // member, so a member still written by its lane takes no page before its
  // splice.
  logic [NUM_GROUPS-1:0] stop_q;
  logic                  c_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_q <= '0;
    end else begin
      stop_q <= group_stop;
    end
  end

  always_comb begin
    c_stop = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (c_desc[7:2] == 6'(g)) begin
        c_stop = stop_q[g];
      end
    end
  end

  assign c_idle = c_desc[1:0] == STATE_IDLE;
  assign c_ready = words_ready(c_write_pointer, c_read_pointer);
  assign c_word = c_valid && c_kind == KIND_WORD && !c_idle && !c_stop;

  // Writer wraps a page or fills its ring
  assign c_write_end = !c_write_ring && c_write_pointer[5:0] == 6'd63;
  assign c_back_to_ring = c_write_end && !c_read_ring && c_read_pointer[12:6] == c_write_pointer[12:6]
                          && c_read_pointer[5:2] == 4'hF;
  assign c_ring_unread = c_read_ring ? c_write_pointer[2:0] - c_read_pointer[2:0] : c_write_pointer[2:0];
  assign c_ring_full = c_write_ring && c_ring_unread == 3'd4;
  assign c_need_page = c_word && ((c_write_end && !c_back_to_ring) || c_ring_full);
  assign c_exhaust = c_need_page && prefetch_count == 3'd0;
  assign prefetch_pop = c_need_page && !c_exhaust;

  assign c_pool_write = c_word && !c_exhaust;
  always_comb begin
    if (c_ring_full) begin
      c_write_word = {prefetch[0], 6'd0};
    end else if (c_write_ring) begin
      c_write_word = {3'b111, c_member, c_write_pointer[1:0]};
    end else begin
      c_write_word = c_write_pointer;
    end
  end

  // When the writer leaves its ring while the reader is still in the page it
  // returned from, that page's row gets the ring flag and the new page, so
  // a splice can walk the chain. Stage C owns the table port in this cycle.
  assign c_link_write = c_word && c_ring_full && !c_read_ring && !c_exhaust;

  // Reader finishes a page or its last ring word before the chain
  assign c_page_end = !c_read_ring && c_read_pointer[5:0] == 6'd63;
  assign c_ring_last = c_read_ring && !c_write_ring && c_read_pointer[2:0] + 3'd1 == c_read_pointer[5:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_kind <= KIND_WORD;
      d_member <= '0;
      d_aux <= '0;
      d_desc <= '0;
      d_drop <= 1'b0;
      d_exhaust <= 1'b0;
      d_grant <= 1'b0;
      d_ring_exit <= 1'b0;
      d_back_to_ring <= 1'b0;
      d_page_end <= 1'b0;
      d_ring_last <= 1'b0;
      d_filler <= 1'b0;
      d_new_page <= '0;
      d_link_high <= 1'b0;
    end else begin
      d_valid <= c_valid;
      d_kind <= c_kind;
      d_member <= c_member;
      d_aux <= c_data[25:0];
      d_desc <= c_desc;
      d_drop <= c_kind == KIND_WORD && (c_idle || c_stop || c_exhaust);
      d_exhaust <= c_valid && c_exhaust;
      d_grant <= prefetch_pop;
      d_ring_exit <= c_ring_full;
      d_back_to_ring <= c_back_to_ring;
      d_page_end <= c_page_end;
      d_ring_last <= c_ring_last;
      d_filler <= !c_ready;
      d_new_page <= prefetch[0];
      d_link_high <= c_table_addr[7] && c_member[0];
    end
  end

  // Stage D: table data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_kind <= KIND_WORD;
      e_member <= '0;
      e_aux <= '0;
      e_desc <= '0;
      e_drop <= 1'b0;
      e_exhaust <= 1'b0;
      e_grant <= 1'b0;
      e_ring_exit <= 1'b0;
      e_back_to_ring <= 1'b0;
      e_page_end <= 1'b0;
      e_ring_last <= 1'b0;
      e_filler <= 1'b0;
      e_new_page <= '0;
      e_link <= '0;
    end else begin
      e_valid <= d_valid;
      e_kind <= d_kind;
      e_member <= d_member;
      e_aux <= d_aux;
      e_desc <= d_desc;
      e_drop <= d_drop;
      e_exhaust <= d_exhaust;
      e_grant <= d_grant;
      e_ring_exit <= d_ring_exit;
      e_back_to_ring <= d_back_to_ring;
      e_page_end <= d_page_end;
      e_ring_last <= d_ring_last;
      e_filler <= d_filler;
      e_new_page <= d_new_page;
      e_link <= d_link_high ? table_rdata[15:8] : table_rdata[7:0];
    end
  end

  // Stage E: new descriptor, table write and counts
  logic [12:0] e_write_pointer;
  logic [12:0] e_read_pointer;
  logic        e_write_ring;
  logic        e_read_ring;
  logic [12:0] e_new_write;
  logic [12:0] e_new_read;
  logic [1:0]  e_new_state;
  logic [47:0] e_new_desc;
  logic [47:0] e_wmask;
  logic        e_desc_write;
  logic        e_table_write;
  logic [7:0]  e_table_addr;
  logic [15:0] e_table_wdata;
  logic [15:0] e_table_wmask;
  logic        e_release;
  logic        e_chain_return;
  logic [6:0]  e_chain_first;
  logic [6:0]  e_chain_last;
  logic        e_round_word;
  logic        e_control_fields;

  assign e_write_pointer = e_desc[47:35];
  assign e_read_pointer = e_desc[34:22];
  assign e_write_ring = is_ring(e_write_pointer[12:10]);
  assign e_read_ring = is_ring(e_read_pointer[12:10]);
  assign e_round_word = e_kind == KIND_ROUND && !e_filler;
  assign e_control_fields = e_kind == KIND_WRITE;

  always_comb begin
    e_new_write = e_write_pointer;
    e_new_read = e_read_pointer;
    e_new_state = e_desc[1:0];
    e_new_desc = e_desc;
    e_wmask = '0;
    e_desc_write = 1'b0;
    e_table_write = 1'b0;
    e_table_addr = {1'b0, e_write_pointer[12:6]};
    e_table_wdata = '0;
    e_table_wmask = 16'h00FF;
    e_release = 1'b0;
    e_chain_return = 1'b0;
    e_chain_first = e_read_pointer[12:6];
    e_chain_last = e_write_pointer[12:6];

    case (e_kind)
      KIND_WORD: begin
        if (!e_drop) begin
          e_desc_write = 1'b1;
          e_wmask[47:35] = '1;
          e_wmask[1:0] = '1;
          if (e_desc[1:0] == STATE_ARMED) begin
            e_new_state = STATE_ACTIVE;
          end
          if (e_ring_exit) begin
            e_new_write = {e_new_page, 6'd1};
            e_table_write = 1'b1;
            e_table_addr = {1'b1, e_member[7:1]};
            e_table_wdata = {2{1'b0, e_new_page}};
            e_table_wmask = e_member[0] ? 16'hFF00 : 16'h00FF;
            if (e_read_ring) begin
              e_new_read = {e_read_pointer[12:6], e_write_pointer[2:0], e_read_pointer[2:0]};
              e_wmask[27:25] = '1;
            end
          end else if (e_write_ring) begin
            e_new_write = {e_write_pointer[12:3], e_write_pointer[2:0] + 3'd1};
          end else if (e_back_to_ring) begin
            e_new_write = RING_WRITE_EMPTY;
            e_table_write = 1'b1;
            e_table_wdata = {8'd0, LINK_TO_RING};
          end else if (e_grant) begin
            e_new_write = {e_new_page, 6'd0};
            e_table_write = 1'b1;
            e_table_wdata = {9'd0, e_new_page};
          end else begin
            e_new_write = e_write_pointer + 13'd1;
          end
        end
      end

      KIND_ROUND: begin
        if (e_round_word) begin
          e_desc_write = 1'b1;
          e_wmask[34:22] = '1;
          if (e_page_end) begin
            e_new_read = e_link[7] ? RING_READ_EMPTY : {e_link[6:0], 6'd0};
            e_release = 1'b1;
          end else if (e_ring_last) begin
            e_new_read = {e_link[6:0], 6'd0};
          end else if (e_read_ring) begin
            e_new_read = {e_read_pointer[12:3], e_read_pointer[2:0] + 3'd1};
          end else begin
            e_new_read = e_read_pointer + 13'd1;
          end
        end
      end

      KIND_WRITE: begin
        e_desc_write = 1'b1;
        e_wmask[7:2] = {6{e_aux[22]}};
        e_wmask[21:16] = {6{e_aux[23]}};
        e_wmask[15:8] = {8{e_aux[24]}};
        e_wmask[1:0] = {2{e_aux[25]}};
        if (e_aux[25]) begin
          e_new_state = e_aux[21:20];
        end
      end

      KIND_READ: begin
        if (!e_read_ring) begin
          e_chain_return = 1'b1;
          e_chain_last = e_write_ring ? e_read_pointer[12:6] : e_write_pointer[12:6];
        end else if (!e_write_ring) begin
          e_chain_return = 1'b1;
          e_chain_first = e_link[6:0];
        end
      end

      KIND_ARM, KIND_SPLICE: begin
        e_desc_write = 1'b1;
        e_wmask[47:22] = '1;
        e_wmask[1:0] = '1;
        e_new_write = RING_WRITE_EMPTY;
        e_new_read = RING_READ_EMPTY;
        e_new_state = e_kind == KIND_ARM ? STATE_ARMED : STATE_IDLE;
        if (!e_read_ring) begin
          e_chain_return = 1'b1;
          e_chain_last = e_write_ring ? e_read_pointer[12:6] : e_write_pointer[12:6];
        end else if (!e_write_ring) begin
          e_chain_return = 1'b1;
          e_chain_first = e_link[6:0];
        end
      end

      default: begin
      end
    endcase

    e_new_desc[47:35] = e_new_write;
    e_new_desc[34:22] = e_new_read;
    e_new_desc[1:0] = e_new_state;
    if (e_control_fields && e_aux[22]) begin
      e_new_desc[7:2] = e_aux[5:0];
    end
    if (e_control_fields && e_aux[23]) begin
      e_new_desc[21:16] = e_aux[11:6];
    end
    if (e_control_fields && e_aux[24]) begin
      e_new_desc[15:8] = e_aux[19:12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_kind <= KIND_WORD;
      f_member <= '0;
      f_aux <= '0;
      f_old_desc <= '0;
      f_filler <= 1'b0;
      f_exhaust <= 1'b0;
      f_desc_write <= 1'b0;
      f_desc_wdata <= '0;
      f_desc_wmask <= '0;
      f_table_write <= 1'b0;
      f_table_addr <= '0;
      f_table_wdata <= '0;
      f_table_wmask <= '0;
      f_release <= 1'b0;
      f_release_page <= '0;
      f_chain_return <= 1'b0;
      f_chain_first <= '0;
      f_chain_last <= '0;
      f_old_ready <= 1'b0;
      f_new_ready <= 1'b0;
      f_old_deep <= 1'b0;
      f_new_deep <= 1'b0;
      f_old_group <= '0;
      f_new_group <= '0;
      f_old_paged <= 1'b0;
    end else begin
      f_valid <= e_valid;
      f_kind <= e_kind;
      f_member <= e_member;
      f_aux <= e_aux[24:0];
      f_old_desc <= e_desc[21:0];
      f_filler <= e_filler;
      f_exhaust <= e_valid && e_exhaust;
      f_desc_write <= e_valid && e_desc_write;
      f_desc_wdata <= e_new_desc;
      f_desc_wmask <= e_wmask;
      f_table_write <= e_valid && e_table_write;
      f_table_addr <= e_table_addr;
      f_table_wdata <= e_table_wdata;
      f_table_wmask <= e_table_wmask;
      f_release <= e_valid && e_release;
      f_release_page <= e_read_pointer[12:6];
      f_chain_return <= e_valid && e_chain_return;
      f_chain_first <= e_chain_first;
      f_chain_last <= e_chain_last;
      f_old_ready <= e_valid && words_ready(e_write_pointer, e_read_pointer);
      f_new_ready <= e_valid && words_ready(e_new_write, e_new_read);
      f_old_deep <= e_valid && words_deep(e_write_pointer, e_read_pointer);
      f_new_deep <= e_valid && words_deep(e_new_write, e_new_read);
      f_old_group <= e_desc[7:2];
      f_new_group <= e_new_desc[7:2];
      f_old_paged <= !(e_write_ring && e_read_ring);
    end
  end

  // Stage F: descriptor, table and list updates land together
  logic        f_append;
  logic [6:0]  f_append_first;
  logic [6:0]  f_append_last;
  logic        f_append_link;

  assign f_append = f_release || (f_chain_return && f_kind != KIND_READ);
  assign f_append_first = f_release ? f_release_page : f_chain_first;
  assign f_append_last = f_release ? f_release_page : f_chain_last;
  assign f_append_link = f_append && !list_empty;

  // Descriptor SRAM port
  always_comb begin
    if (init_busy) begin
      desc_enable = 1'b1;
      desc_write = 1'b1;
      desc_addr = init_index;
      desc_wdata = IDLE_DESCRIPTOR;
      desc_wmask = '1;
    end else if (f_desc_write) begin
      desc_enable = 1'b1;
      desc_write = 1'b1;
      desc_addr = f_member;
      desc_wdata = f_desc_wdata;
      desc_wmask = f_desc_wmask;
    end else begin
      desc_enable = a_valid;
      desc_write = 1'b0;
      desc_addr = a_member;
      desc_wdata = f_desc_wdata;
      desc_wmask = '0;
    end
  end

  ddc_sram_256x48 u_descriptor (
    .clk    (clk),
    .enable (desc_enable),
    .write  (desc_write),
    .addr   (desc_addr),
    .wdata  (desc_wdata),
    .wmask  (desc_wmask),
    .rdata  (desc_rdata)
  );

  // Page table SRAM port. Reads fall in even cycles (stage C or a refill)
  // and writes in odd cycles (stage F), so they never meet.
  assign refill = init_done && !phase && !(c_valid && c_table_read) && !c_link_write
                  && !list_empty && prefetch_count != 3'd4;

  always_comb begin
    if (init_busy) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_addr = init_index;
      table_wdata = (init_index < 8'd111) ? {8'd0, init_index + 8'd1} : 16'd0;
      table_wmask = '1;
    end else if (f_table_write) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_addr = f_table_addr;
      table_wdata = f_table_wdata;
      table_wmask = f_table_wmask;
    end else if (f_append_link) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_addr = {1'b0, free_tail};
      table_wdata = {9'd0, f_append_first};
      table_wmask = 16'h00FF;
    end else if (c_link_write) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_addr = {1'b0, c_read_pointer[12:6]};
      table_wdata = {8'd0, 1'b1, prefetch[0]};
      table_wmask = 16'h00FF;
    end else if (c_valid && c_table_read) begin
      table_enable = 1'b1;
      table_write = 1'b0;
      table_addr = c_table_addr;
      table_wdata = f_table_wdata;
      table_wmask = '0;
    end else if (walk_read) begin
      table_enable = 1'b1;
      table_write = 1'b0;
      table_addr = {1'b0, walk_page};
      table_wdata = f_table_wdata;
      table_wmask = '0;
    end else begin
      table_enable = refill;
      table_write = 1'b0;
      table_addr = {1'b0, free_head};
      table_wdata = f_table_wdata;
      table_wmask = '0;
    end
  end

  ddc_sram_256x16 u_page_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .wmask  (table_wmask),
    .rdata  (table_rdata)
  );

  // Init after core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Free list and prefetch FIFO. Pages 0 to 3 start in the FIFO and the
  // list runs from page 4 to page 111 once init has linked the table.
  logic [2:0] prefetch_level;

  assign prefetch_level = prefetch_count - {2'd0, prefetch_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= {7'd3, 7'd2, 7'd1, 7'd0};
      prefetch_count <= 3'd4;
      free_head <= 7'd4;
      free_tail <= 7'd111;
      pool_free <= 7'd112;
      list_empty <= 1'b0;
      head_pending <= 1'b0;
    end else begin
      if (prefetch_pop) begin
        prefetch[0] <= prefetch[1];
        prefetch[1] <= prefetch[2];
        prefetch[2] <= prefetch[3];
      end
      if (refill) begin
        prefetch[prefetch_level[1:0]] <= free_head;
      end
      prefetch_count <= prefetch_level + {2'd0, refill};

      head_pending <= refill && free_head != free_tail;
      if (head_pending) begin
        free_head <= table_rdata[6:0];
      end else if (f_append && list_empty) begin
        free_head <= f_append_first;
      end
      if (f_append) begin
        free_tail <= f_append_last;
        list_empty <= 1'b0;
      end else if (refill && free_head == free_tail) begin
        list_empty <= 1'b1;
      end

      // The free count is status only and covers the list and the FIFO. A
      // returned chain is counted once the walk has measured it, but its
      // pages can be refilled before that, so a page is taken out of the
      // count at its grant, not at its refill. Every page added back was
      // granted before, so the count never exceeds the 112 of the pool.
      pool_free <= pool_free - {6'd0, d_grant} + {6'd0, f_release} + (walk_done && walk_splice ? walk_count : 7'd0);
    end
  end

  // A walk starts in stage F and reads one link per free even cycle. The
  // pages it follows change only when a new owner fills one of them, far
  // later than the walk ends, and it stops at the chain's last page before
  // following that page's link.
  assign walk_start = f_valid && f_chain_return;
  assign walk_read = walk_busy && !walk_pending && !phase && !(c_valid && c_table_read) && !c_link_write && !refill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_pending <= 1'b0;
      walk_splice <= 1'b0;
      walk_page <= '0;
      walk_last <= '0;
      walk_count <= '0;
      walk_done <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      walk_pending <= walk_read;
      if (walk_start) begin
        walk_page <= f_chain_first;
        walk_last <= f_chain_last;
        walk_count <= 7'd1;
        walk_splice <= f_kind != KIND_READ;
        walk_busy <= f_chain_first != f_chain_last;
        walk_done <= f_chain_first == f_chain_last;
      end else if (walk_pending) begin
        walk_page <= table_rdata[6:0];
        walk_count <= walk_count + 7'd1;
        if (table_rdata[6:0] == walk_last || walk_count == 7'd111) begin
          walk_busy <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  // One member operation at a time while its walk may still run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_reserved <= 1'b0;
    end else if (take_op) begin
      walk_reserved <= 1'b1;
    end else if ((f_valid && f_kind[2] && !f_chain_return) || walk_done) begin
      walk_reserved <= 1'b0;
    end
  end

  // Ready counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        ready_count[g] <= ready_count[g]
                          + {6'd0, f_new_ready && f_new_group == g[5:0]}
                          - {6'd0, f_old_ready && f_old_group == g[5:0]};
      end
    end
  end

  // Members with at least three words, so a group's rounds can overlap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deep_count <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        deep_count[g] <= deep_count[g]
                         + {6'd0, f_new_deep && f_new_group == g[5:0]}
                         - {6'd0, f_old_deep && f_old_group == g[5:0]};
      end
    end
  end

  // Pool command from stage C, a round read or a word write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_enable <= '0;
      pool_write <= 1'b0;
      pool_addr <= '0;
      pool_wdata <= '0;
    end else if (c_valid && c_kind == KIND_ROUND) begin
      pool_enable <= 8'd1 << c_read_word[8:6];
      pool_write <= 1'b0;
      pool_addr <= {c_read_word[12:9], c_read_word[5:0]};
    end else if (c_pool_write) begin
      pool_enable <= 8'd1 << c_write_word[8:6];
      pool_write <= 1'b1;
      pool_addr <= {c_write_word[12:9], c_write_word[5:0]};
      pool_wdata <= c_data;
    end else begin
      pool_enable <= '0;
    end
  end

  // Round read one cycle after stage F. Each bank's read register is zero
  // but in the cycle after its own read, and one bank at most is read in a
  // cycle, so the round data is the OR of the banks.
  logic       g_round;
  logic       g_filler;
  logic [63:0] pool_read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_round <= 1'b0;
      g_filler <= 1'b0;
    end else begin
      g_round <= f_valid && f_kind == KIND_ROUND;
      g_filler <= f_filler;
    end
  end

  always_comb begin
    pool_read_word = '0;
    for (int b = 0; b < 8; b++) begin
      pool_read_word = pool_read_word | pool_rdata[b];
    end
  end

  // Outputs, one cycle after stage F, and round data one cycle later
  logic [15:0] marker_time;

  assign marker_time = {time_bin[15:8] - {7'd0, f_aux[19:12] > time_bin[7:0]}, f_aux[19:12]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_data_valid <= 1'b0;
      rr_data <= '0;
      op_done <= 1'b0;
      op_rd_group <= '0;
      op_rd_sequence <= '0;
      op_rd_next <= '0;
      op_rd_state <= '0;
      op_rd_ready <= 1'b0;
      op_rd_paged <= 1'b0;
      op_rd_pages <= '0;
      rdy_valid <= 1'b0;
      rdy_set <= 1'b0;
      rdy_member <= '0;
      mk_valid <= 1'b0;
      mk_member <= '0;
      mk_group <= '0;
      mk_data <= '0;
      mk_time <= '0;
      la_valid <= 1'b0;
      la_lane <= '0;
      exhaust_valid <= 1'b0;
      exhaust_group <= '0;
      free_count <= '0;
    end else begin
      rr_data_valid <= g_round;
      rr_data <= g_filler ? 64'd0 : pool_read_word;

      op_done <= (f_valid && f_kind[2] && !(f_kind == KIND_READ && f_chain_return)) || (walk_done && !walk_splice);
      if (f_valid && f_kind[2]) begin
        op_rd_group <= f_old_desc[7:2];
        op_rd_sequence <= f_old_desc[21:16];
        op_rd_next <= f_old_desc[15:8];
        op_rd_state <= f_old_desc[1:0];
        op_rd_ready <= f_old_ready;
        op_rd_paged <= f_old_paged;
        op_rd_pages <= '0;
      end
      if (walk_done) begin
        op_rd_pages <= walk_count;
      end

      rdy_valid <= f_valid && f_old_ready != f_new_ready;
      rdy_set <= f_new_ready;
      rdy_member <= f_member;

      mk_valid <= f_valid && f_kind == KIND_MARKER;
      mk_member <= f_member;
      mk_group <= f_old_desc[7:2];
      mk_data <= f_aux[24:0];
      mk_time <= marker_time;

      la_valid <= f_valid && f_kind == KIND_ALARM;
      la_lane <= f_member[7:6];

      exhaust_valid <= f_exhaust;
      exhaust_group <= f_old_desc[7:2];

      free_count <= {1'b0, pool_free};
    end
  end

  // Page grant latency: a wrap seen in the descriptor read lands its table
  // link and its descriptor update together four cycles later, inside the
  // specification's limit of five.
  logic             b_wrap;
  logic [3:0]       wrap_seen;
  logic [3:0][7:0]  wrap_member;

  assign b_wrap = b_valid && b_kind == KIND_WORD && desc_rdata[1:0] != STATE_IDLE
                  && !is_ring(desc_rdata[47:45]) && desc_rdata[40:35] == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_seen <= '0;
      wrap_member <= '0;
    end else begin
      wrap_seen <= {wrap_seen[2:0], b_wrap};
      wrap_member <= {wrap_member[2:0], b_member};
    end
  end

`ifndef SYNTHESIS
  // The check starts once the reset has acted. Before that, the registers
  // that its condition reads hold their start values, which a simulation
  // of the netlist may give at random.
  bit f_reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_reset_seen <= 1'b1;
    end
  end

  // words dropped for a stopping group, in step with wrap_seen
  bit [2:0] stop_seen = '0;

  always @(posedge clk) begin
    stop_seen <= {stop_seen[1:0], c_valid && c_kind == KIND_WORD && c_stop};
  end

  always @(posedge clk) begin
    if (f_reset_seen && rst_n && init_done && wrap_seen[3] && !stop_seen[2]) begin
      grant_latency: assert (f_exhaust || (desc_write && table_write && desc_addr == wrap_member[3]));
    end
  end
`endif

endmodule
