-- Cycle model of the page_mgr pipeline with its descriptor, page table, free
-- list, prefetch FIFO and home rings
--
-- Every rule firing is one core cycle. Pool writes, round reads and the arm
-- and splice operations enter in odd cycles and pass stages A to F as in
-- page_mgr, with the descriptor read in A, the page table read or the
-- ring-exit link written in C, and the descriptor write, the table write and
-- the free-list append landing together at the end of F. An operation waits
-- at entry while one of the same member is in B or D, which is the only
-- stall page_mgr has, and nothing is forwarded.
--
-- Left out: markers, lane alarms, the READ and WRITE member operations and the
-- group, sequence and next fields, the chain walk that counts pages for status
-- (it delays only the next member operation), list_count, deep_count and the
-- rdy_* events, and init (the model starts from the state init leaves). The
-- refill takes the head's link in the cycle of its table read instead of one
-- cycle later, which nothing can observe because no write touches the head's
-- link in between. The pool is reduced to the sequence number of each word. It
-- is written at C and read at B. page_mgr sends round reads from C, one cycle
-- later, but entries are at least two cycles apart, so reads and writes of
-- different entries keep the same order in both. The
-- pool and the table hold no stale values: a word is cleared when it is read
-- or its page is freed, and a link when its page leaves the free list or
-- becomes the tail, so a read of one of them is an error. Requests are not
-- held: in an odd cycle one request may enter if page_mgr's stall lets it, so
-- every entry order is covered but the arbitration between waiting requests
-- is not. Words and round reads come only for armed members. The ring has two
-- slots and a page two words, so return to the ring takes a reader anywhere
-- in the writer's page, as a reader in the last four words does in page_mgr.
-- With four-word pages the model runs past five minutes. Each fix below can
-- be turned off to replay its fault.

const
  MEMBERS: 2;
  GROUPS: 1;
  PAGES: 4;
  PAGE_WORDS: 2;
  RING_WORDS: 2;
  PREFETCH_DEPTH: 2;
  GRANT_LIMIT: 5;

  LINK_LANDS_WITH_GRANT: true;
  SPLICE_WAITS: true;
  RETURN_TO_RING: true;

type
  member_t: scalarset(MEMBERS);
  group_t: 0..GROUPS-1;
  group_count_t: 0..MEMBERS;
  page_t: scalarset(PAGES);
  page_count_t: 0..PAGES+1;
  offset_t: 0..PAGE_WORDS-1;
  slot_t: 0..2*RING_WORDS-1;
  ring_slot_t: 0..RING_WORDS-1;
  seq_t: 0..PAGES*PAGE_WORDS+RING_WORDS+1;
  level_t: 0..PREFETCH_DEPTH;
  fifo_index_t: 0..PREFETCH_DEPTH-1;
  words_t: 0..PAGES*PAGE_WORDS+RING_WORDS;
  age_t: 0..7;

  -- A ring pointer keeps slot counts modulo twice the ring, a chain pointer
  -- its page and offset
  pointer_t: record
    ring: boolean;
    page: page_t;
    offset: offset_t;
    slots: slot_t;
    exit: slot_t;
  end;

  member_state_t: enum { IDLE, ARMED, ACTIVE };

  desc_t: record
    write: pointer_t;
    read: pointer_t;
    state: member_state_t;
  end;

  -- ring = the flag bit of a link (back to the ring, or out of it to page)
  link_t: record
    ring: boolean;
    page: page_t;
  end;

  kind_t: enum { K_WORD, K_ROUND, K_ARM, K_SPLICE };
  request_t: enum { R_NONE, R_WORD, R_ROUND, R_OP };

  stage_t: record
    valid: boolean;
    kind: kind_t;
    member: member_t;
    seq: seq_t;
    desc: desc_t;
    drop: boolean;
    grant: boolean;
    ring_exit: boolean;
    back_to_ring: boolean;
    page_end: boolean;
    ring_last: boolean;
    filler: boolean;
    new_page: page_t;
    link: link_t;
    wrap_age: age_t;
  end;

  word_t: record
    member: member_t;
    seq: seq_t;
  end;

  deferred_t: record
    valid: boolean;
    row: page_t;
    value: link_t;
    age: age_t;
  end;

var
  phase: boolean;
  op_busy: boolean;

  -- pipeline
  stage_a: stage_t;
  stage_b: stage_t;
  stage_c: stage_t;
  stage_d: stage_t;
  stage_e: stage_t;
  stage_f: stage_t;

  -- descriptor and page table
  desc: array [member_t] of desc_t;
  link: array [page_t] of link_t;
  ring_link: array [member_t] of page_t;

  -- free list and prefetch FIFO
  free_head: page_t;
  free_tail: page_t;
  list_empty: boolean;
  prefetch: array [fifo_index_t] of page_t;
  prefetch_count: level_t;
  member_group: array [member_t] of group_t;
  ready_count: array [group_t] of group_count_t;

  -- wrap links waiting for a free table cycle (only with the R3 fix off)
  deferred: array [member_t] of deferred_t;

  -- pool words, numbered from the member's next word to read
  pool: array [page_t] of array [offset_t] of word_t;
  ring_pool: array [member_t] of array [ring_slot_t] of word_t;

  -- what the lanes and the aligner know
  armed: array [member_t] of boolean;
  write_seq: array [member_t] of seq_t;
  lost: array [member_t] of boolean;
  landed: array [member_t] of words_t;

-------------------------------------------------------------------------------
-- Pointers

function ring_write_empty(): pointer_t;
var
  p: pointer_t;
begin
  undefine p;
  p.ring := true;
  p.slots := 0;
  return p;
end;

function ring_read_empty(): pointer_t;
var
  p: pointer_t;
begin
  undefine p;
  p.ring := true;
  p.slots := 0;
  p.exit := RING_WORDS;
  return p;
end;

function chain_pointer(page: page_t; offset: offset_t): pointer_t;
var
  p: pointer_t;
begin
  undefine p;
  p.ring := false;
  p.page := page;
  p.offset := offset;
  return p;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % (2 * RING_WORDS);
end;

-- Landed and unread words exist
function words_ready(d: desc_t): boolean;
begin
  if !d.write.ring & !d.read.ring then
    return d.write.page != d.read.page | d.write.offset != d.read.offset;
  elsif d.write.ring & d.read.ring then
    return d.write.slots != d.read.slots;
  end;
  return true;
end;

function group_of(m: member_t): group_t;
begin
  return member_group[m];
end;

function busy(m: member_t): boolean;
begin
  return (stage_b.valid & stage_b.member = m) | (stage_d.valid & stage_d.member = m);
end;

function table_read(s: stage_t): boolean;
begin
  return s.valid & s.kind != K_WORD;
end;

-- The C stage writes the link of the page the reader is still in when the
-- writer leaves its ring
function ring_link_write(s: stage_t): boolean;
var
  d: desc_t;
begin
  if !s.valid | s.kind != K_WORD then
    return false;
  end;
  d := s.desc;
  if d.state = IDLE | !d.write.ring | d.read.ring then
    return false;
  end;
  return d.write.slots = RING_WORDS & prefetch_count > 0;
end;

function table_write_in_f(): boolean;
begin
  return stage_f.valid & stage_f.kind = K_WORD & !stage_f.drop
         & (stage_f.grant | stage_f.back_to_ring | stage_f.ring_exit);
end;

function append_in_f(): boolean;
var
  d: desc_t;
begin
  if !stage_f.valid then
    return false;
  end;
  d := stage_f.desc;
  if stage_f.kind = K_ROUND then
    return !stage_f.filler & stage_f.page_end;
  elsif stage_f.kind = K_ARM | stage_f.kind = K_SPLICE then
    return !d.read.ring | !d.write.ring;
  end;
  return false;
end;

-------------------------------------------------------------------------------
-- Free list

procedure clear_page(p: page_t);
begin
  for o: offset_t do
    undefine pool[p][o];
  end;
end;

-- Tail link to the first page, tail to the last. The tail's own link is
-- never read, so it is cleared.
procedure append(first: page_t; last: page_t);
begin
  if list_empty then
    free_head := first;
  else
    link[free_tail].ring := false;
    link[free_tail].page := first;
  end;
  free_tail := last;
  list_empty := false;
  undefine link[last];
end;

-- Pages on the free list hold no words
procedure clear_free_pages();
var
  p: page_t;
  steps: page_count_t;
begin
  if list_empty then
    return;
  end;
  p := free_head;
  steps := 0;
  while true do
    clear_page(p);
    if p = free_tail | steps = PAGES then
      return;
    end;
    if isundefined(link[p].page) then
      return;
    end;
    steps := steps + 1;
    p := link[p].page;
  end;
end;

procedure table_write_link(row: page_t; value: link_t; m: member_t; age: age_t);
begin
  if LINK_LANDS_WITH_GRANT then
    link[row] := value;
  else
    if deferred[m].valid then
      error "second wrap link of a member waiting for the table";
    end;
    deferred[m].valid := true;
    deferred[m].row := row;
    deferred[m].value := value;
    deferred[m].age := age;
  end;
end;

procedure serve_deferred();
begin
  for m: member_t do
    if deferred[m].valid then
      link[deferred[m].row] := deferred[m].value;
      undefine deferred[m];
      deferred[m].valid := false;
      return;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Word numbers

-- After a read every word of the member moves one place closer
procedure renumber_stage(var s: stage_t; m: member_t);
begin
  if s.valid & s.member = m & !isundefined(s.seq) then
    s.seq := s.seq - 1;
  end;
end;

procedure renumber(m: member_t);
begin
  for p: page_t do
    for o: offset_t do
      if !isundefined(pool[p][o].member) then
        if pool[p][o].member = m & !isundefined(pool[p][o].seq) then
          pool[p][o].seq := pool[p][o].seq - 1;
        end;
      end;
    end;
  end;
  for i: ring_slot_t do
    if !isundefined(ring_pool[m][i].seq) then
      ring_pool[m][i].seq := ring_pool[m][i].seq - 1;
    end;
  end;
  renumber_stage(stage_a, m);
  renumber_stage(stage_b, m);
  renumber_stage(stage_c, m);
  renumber_stage(stage_d, m);
  renumber_stage(stage_e, m);
  write_seq[m] := write_seq[m] - 1;
end;

procedure forget_stage(var s: stage_t; m: member_t);
begin
  if s.valid & s.member = m then
    undefine s.seq;
  end;
end;

-- A dropped word ends the order check until the member is armed again
procedure forget(m: member_t);
begin
  for p: page_t do
    for o: offset_t do
      if !isundefined(pool[p][o].member) then
        if pool[p][o].member = m then
          undefine pool[p][o].seq;
        end;
      end;
    end;
  end;
  for i: ring_slot_t do
    undefine ring_pool[m][i].seq;
  end;
  forget_stage(stage_a, m);
  forget_stage(stage_b, m);
  forget_stage(stage_d, m);
  forget_stage(stage_e, m);
  forget_stage(stage_f, m);
  undefine write_seq[m];
end;

-------------------------------------------------------------------------------
-- Stage F: descriptor, table and list updates land

procedure land();
var
  s: stage_t;
  d: desc_t;
  n: desc_t;
  m: member_t;
  g: group_t;
  value: link_t;
  write_mask: boolean;
  read_mask: boolean;
  unread: words_t;
begin
  s := stage_f;
  d := s.desc;
  n := d;
  m := s.member;
  write_mask := false;
  read_mask := false;

  switch s.kind
  case K_WORD:
    if !s.drop then
      write_mask := true;
      unread := landed[m] + 1;
      if d.state = ARMED then
        n.state := ACTIVE;
      end;
      if s.ring_exit then
        n.write := chain_pointer(s.new_page, 1);
        ring_link[m] := s.new_page;
        if d.read.ring then
          n.read.exit := d.write.slots;
          read_mask := true;
        end;
      elsif d.write.ring then
        n.write.slots := next_slot(d.write.slots);
      elsif s.back_to_ring then
        if unread > RING_WORDS then
          error "writer returns to a ring too small for its unread words";
        end;
        n.write := ring_write_empty();
        undefine value;
        value.ring := true;
        table_write_link(d.write.page, value, m, s.wrap_age);
      elsif s.grant then
        if unread <= RING_WORDS then
          error "wrap takes a page although its unread words fit the ring";
        end;
        if s.wrap_age > GRANT_LIMIT then
          error "page grant lands late";
        end;
        n.write := chain_pointer(s.new_page, 0);
        value.ring := false;
        value.page := s.new_page;
        table_write_link(d.write.page, value, m, s.wrap_age);
      else
        n.write.offset := d.write.offset + 1;
      end;
      landed[m] := unread;
    end;

  case K_ROUND:
    if !s.filler then
      read_mask := true;
      if !lost[m] then
        if s.seq != 0 then
          error "round read returns a word out of order";
        end;
        renumber(m);
      end;
      if s.page_end then
        if s.link.ring then
          n.read := ring_read_empty();
        else
          n.read := chain_pointer(s.link.page, 0);
        end;
        append(d.read.page, d.read.page);
      elsif s.ring_last then
        n.read := chain_pointer(s.link.page, 0);
        undefine ring_link[m];
      elsif d.read.ring then
        n.read.slots := next_slot(d.read.slots);
      else
        n.read.offset := d.read.offset + 1;
      end;
      if landed[m] = 0 then
        error "round read takes a word that has not landed";
      end;
      landed[m] := landed[m] - 1;
    end;

  case K_ARM, K_SPLICE:
    write_mask := true;
    read_mask := true;
    n.write := ring_write_empty();
    n.read := ring_read_empty();
    if s.kind = K_ARM then
      n.state := ARMED;
    else
      n.state := IDLE;
    end;
    if !d.read.ring then
      if d.write.ring then
        append(d.read.page, d.read.page);
      else
        append(d.read.page, d.write.page);
      end;
    elsif !d.write.ring then
      append(s.link.page, d.write.page);
    end;
    undefine ring_link[m];
    undefine ring_pool[m];
    clear_free_pages();
    landed[m] := 0;
    if s.kind = K_SPLICE then
      undefine write_seq[m];
      undefine lost[m];
    end;
    op_busy := false;
  end;

  -- masked descriptor write
  if write_mask then
    desc[m].write := n.write;
    desc[m].state := n.state;
  end;
  if read_mask then
    desc[m].read := n.read;
  end;

  -- ready count from the old and the new pointers of this operation
  g := group_of(m);
  if words_ready(d) then
    ready_count[g] := ready_count[g] - 1;
  end;
  if words_ready(n) then
    ready_count[g] := ready_count[g] + 1;
  end;
end;

-------------------------------------------------------------------------------
-- Stage C: decide, pop the prefetch FIFO, write the pool, read the table

procedure decide(var s: stage_t);
var
  d: desc_t;
  m: member_t;
  word: boolean;
  write_end: boolean;
  back: boolean;
  ring_unread: slot_t;
  ring_full: boolean;
  need_page: boolean;
  exhaust: boolean;
  ready: boolean;
  cell: word_t;
begin
  d := s.desc;
  m := s.member;
  word := s.kind = K_WORD & d.state != IDLE;

  -- writer wraps a page or fills its ring
  write_end := !d.write.ring & d.write.offset = PAGE_WORDS - 1;
  if RETURN_TO_RING then
    back := write_end & !d.read.ring & d.read.page = d.write.page
            & d.read.offset >= PAGE_WORDS - RING_WORDS;
  else
    back := write_end & !d.read.ring & d.read.page = d.write.page
            & d.read.offset = PAGE_WORDS - 1;
  end;
  if d.write.ring then
    if d.read.ring then
      ring_unread := (d.write.slots + 2 * RING_WORDS - d.read.slots) % (2 * RING_WORDS);
    else
      ring_unread := d.write.slots;
    end;
  else
    ring_unread := 0;
  end;
  ring_full := d.write.ring & ring_unread = RING_WORDS;
  need_page := word & ((write_end & !back) | ring_full);
  exhaust := need_page & prefetch_count = 0;

  s.drop := s.kind = K_WORD & (d.state = IDLE | exhaust);
  s.grant := need_page & !exhaust & !ring_full;
  s.ring_exit := need_page & !exhaust & ring_full;
  s.back_to_ring := word & back;
  if need_page & !exhaust then
    s.new_page := prefetch[0];
  end;
  -- pool write
  if word & !exhaust then
    undefine cell;
    cell.member := m;
    if !isundefined(s.seq) then
      cell.seq := s.seq;
    end;
    if ring_full then
      if !isundefined(pool[prefetch[0]][0].member) then
        error "pool write hits an unread word";
      end;
      pool[prefetch[0]][0] := cell;
    elsif d.write.ring then
      if !isundefined(ring_pool[m][d.write.slots % RING_WORDS].member) then
        error "ring write hits an unread word";
      end;
      ring_pool[m][d.write.slots % RING_WORDS] := cell;
    else
      if !isundefined(pool[d.write.page][d.write.offset].member) then
        error "pool write hits an unread word";
      end;
      pool[d.write.page][d.write.offset] := cell;
    end;
  end;
  if s.kind = K_WORD & exhaust & !lost[m] then
    lost[m] := true;
    forget(m);
  end;

  -- link of the page the reader is in, when the writer leaves its ring
  if word & ring_full & !d.read.ring & !exhaust then
    link[d.read.page].ring := true;
    link[d.read.page].page := prefetch[0];
  end;

  -- prefetch pop
  if need_page & !exhaust then
    for i: fifo_index_t do
      if i + 1 < prefetch_count then
        prefetch[i] := prefetch[i + 1];
      end;
    end;
    prefetch_count := prefetch_count - 1;
    undefine prefetch[prefetch_count];
  end;

  -- reader finishes a page or its last ring word
  ready := words_ready(d);
  s.page_end := !d.read.ring & d.read.offset = PAGE_WORDS - 1;
  s.ring_last := d.read.ring & !d.write.ring & next_slot(d.read.slots) = d.read.exit;
  s.filler := !ready;

  -- table read
  if s.kind != K_WORD then
    if d.read.ring then
      if isundefined(ring_link[m]) then
        undefine s.link;
      else
        s.link.ring := false;
        s.link.page := ring_link[m];
      end;
    else
      s.link := link[d.read.page];
    end;
    if s.kind = K_ROUND & ready & (s.page_end | s.ring_last) & isundefined(s.link.ring) then
      error "read side follows a link that has not landed";
    end;
    if s.kind != K_ROUND & d.read.ring & !d.write.ring & isundefined(s.link.ring) then
      error "splice finds no link out of the ring";
    end;
  end;
  if s.kind = K_WORD | !((s.kind = K_ROUND & ready & (s.page_end | s.ring_last))
                         | (s.kind != K_ROUND & d.read.ring & !d.write.ring)) then
    undefine s.link;
  end;
  if s.kind != K_ROUND then
    undefine s.filler;
  end;
  if s.kind != K_WORD then
    undefine s.drop;
    undefine s.grant;
    undefine s.ring_exit;
    undefine s.back_to_ring;
  end;
end;

-- Refill from the head, in an even cycle that leaves the table free
procedure refill();
var
  p: page_t;
begin
  p := free_head;
  prefetch[prefetch_count] := p;
  prefetch_count := prefetch_count + 1;
  if p = free_tail then
    list_empty := true;
    undefine free_head;
    undefine free_tail;
  else
    if isundefined(link[p].page) then
      error "free list follows a link that was never written";
    end;
    free_head := link[p].page;
  end;
  undefine link[p];
end;

-------------------------------------------------------------------------------
-- Entry

function empty_stage(): stage_t;
var
  s: stage_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function entry(kind: kind_t; m: member_t): stage_t;
var
  s: stage_t;
begin
  undefine s;
  s.valid := true;
  s.kind := kind;
  s.member := m;
  return s;
end;

-------------------------------------------------------------------------------
-- One core cycle. In an odd cycle the lanes, the aligner or lcas_ctrl may
-- present one request, which enters unless its member is in B or D. The
-- arbitration between requests that page_mgr would hold back is left out,
-- so every order of entries that the stall allows is covered.

ruleset request: request_t; m: member_t do
  rule "core cycle"
    (phase | request = R_NONE)
    & (request = R_NONE
       | (request = R_WORD & armed[m] & !busy(m))
       | (request = R_ROUND & armed[m] & !busy(m))
       | (request = R_OP & !op_busy & (!busy(m) | (!SPLICE_WAITS & armed[m]))))
  ==>
  var
    next_a: stage_t;
    table_busy: boolean;
    pop: boolean;
    ready: boolean;
    p: pointer_t;
    cell: word_t;
  begin
    -- table port: F writes in odd cycles, C reads or writes in even cycles
    table_busy := false;
    if stage_f.valid then
      table_busy := table_write_in_f() | (append_in_f() & !list_empty);
      land();
    end;

    -- entry
    next_a := empty_stage();
    switch request
    case R_OP:
      op_busy := true;
      if armed[m] then
        next_a := entry(K_SPLICE, m);
        armed[m] := false;
      else
        next_a := entry(K_ARM, m);
        armed[m] := true;
        write_seq[m] := 0;
        lost[m] := false;
      end;
    case R_ROUND:
      next_a := entry(K_ROUND, m);
    case R_WORD:
      next_a := entry(K_WORD, m);
      if !lost[m] then
        next_a.seq := write_seq[m];
        write_seq[m] := write_seq[m] + 1;
      end;
    else
    end;

    pop := false;
    if stage_c.valid then
      table_busy := table_read(stage_c) | ring_link_write(stage_c);
      pop := stage_c.kind = K_WORD & stage_c.desc.state != IDLE & prefetch_count > 0;
      decide(stage_c);
      pop := pop & (stage_c.grant | stage_c.ring_exit);
    end;
    -- page_mgr tests the FIFO level before this cycle's pop
    if !phase & !table_busy & !list_empty & prefetch_count + (pop ? 1 : 0) != PREFETCH_DEPTH then
      refill();
      table_busy := true;
    end;
    if !table_busy then
      serve_deferred();
    end;
    for k: member_t do
      if deferred[k].valid & deferred[k].age < 7 then
        deferred[k].age := deferred[k].age + 1;
      end;
    end;

    -- B: descriptor data, pool read of a round
    if stage_b.valid & stage_b.kind = K_ROUND then
      m := stage_b.member;
      ready := words_ready(stage_b.desc);
      if ready then
        p := stage_b.desc.read;
        if p.ring then
          cell := ring_pool[m][p.slots % RING_WORDS];
          undefine ring_pool[m][p.slots % RING_WORDS];
        else
          cell := pool[p.page][p.offset];
          undefine pool[p.page][p.offset];
        end;
        if isundefined(cell.member) then
          error "round reads a pool word that was never written";
        end;
        if cell.member != m then
          error "round reads a word of another member";
        end;
        if !isundefined(cell.seq) then
          stage_b.seq := cell.seq;
        end;
      end;
    end;
    if stage_b.valid & stage_b.kind = K_WORD & stage_b.desc.state != IDLE
       & !stage_b.desc.write.ring & stage_b.desc.write.offset = PAGE_WORDS - 1 then
      stage_b.wrap_age := 0;
    end;

    -- shift
    stage_f := stage_e;
    stage_e := stage_d;
    stage_d := stage_c;
    stage_c := stage_b;
    stage_b := stage_a;
    if stage_b.valid then
      stage_b.desc := desc[stage_b.member];
    end;
    stage_a := next_a;
    if !isundefined(stage_c.wrap_age) then
      stage_c.wrap_age := stage_c.wrap_age + 1;
    end;
    if !isundefined(stage_d.wrap_age) then
      stage_d.wrap_age := stage_d.wrap_age + 1;
    end;
    if !isundefined(stage_e.wrap_age) then
      stage_e.wrap_age := stage_e.wrap_age + 1;
    end;
    if !isundefined(stage_f.wrap_age) then
      stage_f.wrap_age := stage_f.wrap_age + 1;
    end;

    phase := !phase;
  end;
end;

-------------------------------------------------------------------------------
-- Start: after init, both members armed in their empty rings

startstate
var
  n: page_count_t;
  g: group_t;
begin
  undefine pool;
  undefine ring_pool;
  undefine link;
  undefine ring_link;
  undefine prefetch;

  phase := true;
  op_busy := false;

  stage_a := empty_stage();
  stage_b := empty_stage();
  stage_c := empty_stage();
  stage_d := empty_stage();
  stage_e := empty_stage();
  stage_f := empty_stage();

  for m: member_t do
    desc[m].write := ring_write_empty();
    desc[m].read := ring_read_empty();
    desc[m].state := ARMED;
    armed[m] := true;
    write_seq[m] := 0;
    lost[m] := false;
    landed[m] := 0;
    undefine deferred[m];
    deferred[m].valid := false;
  end;
  g := 0;
  for m: member_t do
    member_group[m] := g;
    g := (g + 1) % GROUPS;
  end;
  for k: group_t do
    ready_count[k] := 0;
  end;

  -- the first pages fill the FIFO, the others form the list in order
  n := 0;
  for p: page_t do
    if n < PREFETCH_DEPTH then
      prefetch[n] := p;
    elsif n = PREFETCH_DEPTH then
      free_head := p;
    else
      link[free_tail].ring := false;
      link[free_tail].page := p;
    end;
    if n >= PREFETCH_DEPTH then
      free_tail := p;
    end;
    n := n + 1;
  end;
  prefetch_count := PREFETCH_DEPTH;
  list_empty := false;
end;

-------------------------------------------------------------------------------
-- Properties

-- A wrap link waiting for the table already belongs to the chain
function link_known(q: page_t): boolean;
begin
  if !isundefined(link[q].page) then
    return true;
  end;
  for m: member_t do
    if deferred[m].valid then
      if deferred[m].row = q & !isundefined(deferred[m].value.page) then
        return true;
      end;
    end;
  end;
  return false;
end;

function next_page(q: page_t): page_t;
begin
  if !isundefined(link[q].page) then
    return link[q].page;
  end;
  for m: member_t do
    if deferred[m].valid then
      if deferred[m].row = q then
        return deferred[m].value.page;
      end;
    end;
  end;
  return q;
end;

-- Chains from the landed pointers, the free list, the prefetch FIFO and the
-- pages popped by a grant that has not landed
function owners(p: page_t): page_count_t;
var
  n: page_count_t;
  q: page_t;
  last: page_t;
  steps: page_count_t;
  d: desc_t;
begin
  n := 0;

  for i: fifo_index_t do
    if i < prefetch_count then
      if prefetch[i] = p then
        n := n + 1;
      end;
    end;
  end;

  if !list_empty then
    q := free_head;
    steps := 0;
    while steps <= PAGES do
      if q = p then
        n := n + 1;
      end;
      if q = free_tail then
        steps := PAGES + 1;
      else
        if isundefined(link[q].page) then
          return PAGES + 1;
        end;
        q := link[q].page;
        steps := steps + 1;
        if steps > PAGES then
          return PAGES + 1;
        end;
      end;
    end;
  end;

  for m: member_t do
    d := desc[m];
    if !(d.read.ring & d.write.ring) then
      if d.read.ring then
        if isundefined(ring_link[m]) then
          return PAGES + 1;
        end;
        q := ring_link[m];
      else
        q := d.read.page;
      end;
      if d.write.ring then
        last := q;
      else
        last := d.write.page;
      end;
      steps := 0;
      while steps <= PAGES do
        if q = p then
          n := n + 1;
        end;
        if q = last then
          steps := PAGES + 1;
        else
          if !link_known(q) then
            return PAGES + 1;
          end;
          q := next_page(q);
          steps := steps + 1;
          if steps > PAGES then
            return PAGES + 1;
          end;
        end;
      end;
    end;
  end;

  if stage_d.valid & !isundefined(stage_d.new_page) then
    if stage_d.new_page = p then n := n + 1; end;
  end;
  if stage_e.valid & !isundefined(stage_e.new_page) then
    if stage_e.new_page = p then n := n + 1; end;
  end;
  if stage_f.valid & !isundefined(stage_f.new_page) then
    if stage_f.new_page = p then n := n + 1; end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do
    owners(p) = 1
  end;

invariant "ready bit follows the landed words"
  forall m: member_t do
    words_ready(desc[m]) = (landed[m] > 0)
  end;

function ready_members(g: group_t): group_count_t;
var
  n: group_count_t;
begin
  n := 0;
  for m: member_t do
    if group_of(m) = g & words_ready(desc[m]) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "ready count matches the ready bits"
  forall g: group_t do
    ready_count[g] = ready_members(g)
  end;

invariant "grant link lands with its descriptor write"
  !LINK_LANDS_WITH_GRANT
  | forall m: member_t do !deferred[m].valid end;

liveness "member operations finish"
  !op_busy;

liveness "landed words can all be read"
  forall m: member_t do landed[m] = 0 end;
