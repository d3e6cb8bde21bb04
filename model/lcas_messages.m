-- LCAS add and remove as messages between lanes, lcas_ctrl, rounds and page_mgr
--
-- Left out: home rings (a member takes a pool page from its first word),
-- page identity (a chain is a page count, so ownership is checked as pages
-- conserved), loss of alignment and group restart, a second group, pool
-- exhaustion (states in which a grant finds no free page are dropped), marker
-- transport apart from the start marker, the byte columns of a round, and the
-- VC-4/VC-3 word period (every multiframe is one word and a word boundary, as
-- for VC-12). Time stands still while a command, splice or disarm is under
-- way or the rounds are more than one multiframe behind, so a stalled round
-- shows up as a state with no enabled rule. The host posts at most two
-- commands and answers a path failure with a remove. A path failure is
-- permanent and hits at most one member. Each fix below can be turned off to
-- replay the fault it removes.

const
  MEMBERS: 3;
  PAGES: 6;
  PAGE_WORDS: 2;
  MFI_RANGE: 16;
  STREAM_DEPTH: 3;
  QUEUE_DEPTH: MEMBERS;
  COMMANDS: 2;

  BOUNDARY_FROM_NEWEST: true;
  SPLICE_WAITS: true;
  FILLER_FOR_REMOVE: true;
  FILLER_ONLY_WHEN_FAILED: true;
  ACTIVE_ON_MARKER: true;

type
  member_t: 0..MEMBERS-1;
  count_t: 0..MEMBERS;
  mfi_t: 0..MFI_RANGE-1;
  pages_t: 0..PAGES;
  offset_t: 0..PAGE_WORDS-1;
  words_t: 0..PAGES*PAGE_WORDS;

  desc_state_t: enum { D_IDLE, D_ARMED, D_ACTIVE, D_LEAVING };
  lane_state_t: enum { L_IDLE, L_WAITING, L_WRITING };
  ctrl_state_t: enum { C_IDLE, C_PREPARE, C_ARM, C_CONFIRM };
  change_t: enum { CH_NONE, CH_ADD, CH_REMOVE };
  group_state_t: enum { G_ALIGNING, G_RUNNING };

  entry_kind_t: enum { E_WORD, E_START };
  stream_entry_t: record
    kind: entry_kind_t;
    member: member_t;
    mfi: mfi_t;
  end;

  ctrl_op_t: enum { OP_PREPARE, OP_SPLICE };
  ctrl_entry_t: record
    op: ctrl_op_t;
    member: member_t;
  end;

  cfg_op_t: enum { CFG_ARM, CFG_DISARM };

var
  -- line time and lanes
  now: mfi_t;
  lane_mfi: array [member_t] of mfi_t;
  lane_state: array [member_t] of lane_state_t;
  lane_target: array [member_t] of mfi_t;
  path_failed: array [member_t] of boolean;
  failures: 0..1;
  commands_left: 0..COMMANDS;

  -- pool write stream, in arrival order
  stream: array [0..STREAM_DEPTH-1] of stream_entry_t;
  stream_count: 0..STREAM_DEPTH;

  -- lane configuration handshake, one request at a time
  cfg_busy: boolean;
  cfg_op: cfg_op_t;
  cfg_member: member_t;
  cfg_target: mfi_t;
  cfg_acked: boolean;
  cfg_last_mfi: mfi_t;

  -- page_mgr: descriptor, page table, free set
  desc_state: array [member_t] of desc_state_t;
  desc_target: array [member_t] of mfi_t;
  write_offset: array [member_t] of offset_t;
  read_offset: array [member_t] of offset_t;
  pages_held: array [member_t] of pages_t;
  unread: array [member_t] of words_t;
  oldest_mfi: array [member_t] of mfi_t;
  free_pages: pages_t;

  -- requests into page_mgr
  grant_queue: array [0..QUEUE_DEPTH-1] of member_t;
  grant_count: 0..QUEUE_DEPTH;
  grant_pending: array [member_t] of boolean;
  release_queue: array [0..QUEUE_DEPTH-1] of member_t;
  release_count: 0..QUEUE_DEPTH;
  release_pending: array [member_t] of boolean;
  ctrl_queue: array [0..QUEUE_DEPTH-1] of ctrl_entry_t;
  ctrl_count: 0..QUEUE_DEPTH;

  -- aligner
  group_state: group_state_t;
  in_list: array [member_t] of boolean;
  round_mfi: mfi_t;
  filler: array [member_t] of boolean;
  last_read: array [member_t] of mfi_t;

  -- lcas_ctrl
  seen_mfi: array [member_t] of mfi_t;
  ctrl_state: ctrl_state_t;
  ctrl_member: member_t;
  ctrl_boundary: mfi_t;
  change: array [member_t] of change_t;
  change_boundary: array [member_t] of mfi_t;
  disarm_wanted: array [member_t] of boolean;

-- Modular MFI arithmetic
function plus(a: mfi_t; n: 0..MFI_RANGE): mfi_t;
begin
  return (a + n) % MFI_RANGE;
end;

function distance(a: mfi_t; b: mfi_t): mfi_t;
begin
  return (b + MFI_RANGE - a) % MFI_RANGE;
end;

-- a at or after b in the half range
function reached(a: mfi_t; b: mfi_t): boolean;
begin
  return distance(b, a) < MFI_RANGE / 2;
end;

-- Member 0 is on the long path
function delay(m: member_t): 0..1;
begin
  if m = 0 then
    return 1;
  end;
  return 0;
end;

function lane_due(m: member_t): mfi_t;
begin
  return (now + MFI_RANGE - delay(m)) % MFI_RANGE;
end;

function ready(m: member_t): boolean;
begin
  return unread[m] > 0 & !release_pending[m];
end;

-- The newest MFI that the rounds can reach: the slowest listed lane's
function slowest_due(): mfi_t;
begin
  if in_list[0] & !filler[0] then
    return lane_due(0);
  end;
  return now;
end;

function others_staying(m: member_t): boolean;
begin
  for k: member_t do
    if in_list[k] & k != m & change[k] != CH_REMOVE & !path_failed[k] then
      return true;
    end;
  end;
  return false;
end;

-- The host answers a path failure with a remove of that member
function failure_unanswered(m: member_t): boolean;
begin
  for k: member_t do
    if k != m & path_failed[k] & in_list[k] & change[k] != CH_REMOVE then
      return true;
    end;
  end;
  return false;
end;

function change_due(): boolean;
begin
  for m: member_t do
    if change[m] != CH_NONE & change_boundary[m] = round_mfi then
      return true;
    end;
  end;
  return false;
end;

function filler_allowed(m: member_t): boolean;
begin
  return FILLER_FOR_REMOVE & change[m] = CH_REMOVE & !ready(m)
         & (path_failed[m] | !FILLER_ONLY_WHEN_FAILED);
end;

-- A round needs a landed word from at least one member, so that filler
-- never lets the rounds run ahead of the lanes.
function round_ready(): boolean;
var
  paced: boolean;
begin
  if group_state != G_RUNNING | change_due() then
    return false;
  end;
  paced := false;
  for m: member_t do
    if in_list[m] then
      if release_pending[m] then
        return false;
      end;
      if !filler[m] & !ready(m) & !filler_allowed(m) then
        return false;
      end;
      if !filler[m] & ready(m) then
        paced := true;
      end;
    end;
  end;
  return paced;
end;

function all_released(): boolean;
begin
  for m: member_t do
    if in_list[m] & !ready(m) then
      return false;
    end;
  end;
  return true;
end;

-- Queues
procedure push_stream(kind: entry_kind_t; m: member_t; x: mfi_t);
begin
  assert stream_count < STREAM_DEPTH "stream overflow";
  stream[stream_count].kind := kind;
  stream[stream_count].member := m;
  stream[stream_count].mfi := x;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i: 0..STREAM_DEPTH-2 do
    if i + 1 < stream_count then
      stream[i] := stream[i + 1];
    end;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

procedure push_grant(m: member_t);
begin
  assert grant_count < QUEUE_DEPTH "grant queue overflow";
  grant_queue[grant_count] := m;
  grant_count := grant_count + 1;
end;

procedure pop_grant();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < grant_count then
      grant_queue[i] := grant_queue[i + 1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grant_queue[grant_count];
end;

procedure push_release(m: member_t);
begin
  assert release_count < QUEUE_DEPTH "release queue overflow";
  release_queue[release_count] := m;
  release_count := release_count + 1;
end;

procedure pop_release();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release_queue[release_count];
end;

procedure push_ctrl(op: ctrl_op_t; m: member_t);
begin
  assert ctrl_count < QUEUE_DEPTH "control queue overflow";
  ctrl_queue[ctrl_count].op := op;
  ctrl_queue[ctrl_count].member := m;
  ctrl_count := ctrl_count + 1;
end;

procedure pop_ctrl();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < ctrl_count then
      ctrl_queue[i] := ctrl_queue[i + 1];
    end;
  end;
  ctrl_count := ctrl_count - 1;
  undefine ctrl_queue[ctrl_count];
end;

function grant_queued(m: member_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < grant_count then
      if grant_queue[i] = m then
        return true;
      end;
    end;
  end;
  return false;
end;

function release_queued(m: member_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < release_count then
      if release_queue[i] = m then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Descriptor reset
procedure clear_member(m: member_t);
begin
  desc_state[m] := D_IDLE;
  undefine desc_target[m];
  undefine write_offset[m];
  undefine read_offset[m];
  undefine oldest_mfi[m];
  pages_held[m] := 0;
  unread[m] := 0;
  grant_pending[m] := false;
  release_pending[m] := false;
end;

-- Boundary choice
function choose_boundary(m: member_t): mfi_t;
var
  newest: mfi_t;
  oldest: mfi_t;
begin
  oldest := plus(now, MFI_RANGE / 2);
  if !BOUNDARY_FROM_NEWEST then
    return plus(round_mfi, 1);
  end;
  newest := seen_mfi[m];
  for k: member_t do
    if in_list[k] & !path_failed[k] then
      if distance(oldest, seen_mfi[k]) > distance(oldest, newest) then
        newest := seen_mfi[k];
      end;
    end;
  end;
  return plus(newest, 4);
end;

-------------------------------------------------------------------------------
-- Line time

rule "multiframe passes"
  forall m: member_t do
    path_failed[m] | lane_mfi[m] = lane_due(m)
  end
  & !cfg_busy & ctrl_state = C_IDLE & ctrl_count = 0
  & forall m: member_t do !disarm_wanted[m] end
  & (distance(round_mfi, slowest_due()) <= 1
     | distance(round_mfi, slowest_due()) >= MFI_RANGE / 2)
  & !round_ready()
==>
begin
  now := plus(now, 1);
end;

ruleset m: member_t do
  rule "lane takes its next multiframe"
    !path_failed[m] & lane_mfi[m] != lane_due(m)
    & (lane_state[m] != L_WRITING | stream_count < STREAM_DEPTH)
    & (lane_state[m] != L_WAITING | plus(lane_mfi[m], 1) != lane_target[m]
       | stream_count < STREAM_DEPTH)
  ==>
  begin
    if lane_state[m] = L_WRITING then
      push_stream(E_WORD, m, lane_mfi[m]);
    end;
    lane_mfi[m] := plus(lane_mfi[m], 1);
    seen_mfi[m] := lane_mfi[m];
    if lane_state[m] = L_WAITING & lane_mfi[m] = lane_target[m] then
      lane_state[m] := L_WRITING;
      undefine lane_target[m];
      push_stream(E_START, m, lane_mfi[m]);
    end;
  end;

  rule "path fails"
    failures = 0 & in_list[m] & group_state = G_RUNNING & others_staying(m)
    & commands_left > 0
  ==>
  begin
    path_failed[m] := true;
    failures := 1;
  end;
end;

-------------------------------------------------------------------------------
-- Lane configuration port

rule "lane takes a configuration write"
  cfg_busy & !cfg_acked
==>
var
  m: member_t;
begin
  m := cfg_member;
  switch cfg_op
  case CFG_ARM:
    if lane_state[m] != L_IDLE then
      error "arm for a lane member that is not idle";
    end;
    lane_state[m] := L_WAITING;
    lane_target[m] := cfg_target;
  case CFG_DISARM:
    if lane_state[m] = L_IDLE then
      error "disarm for an idle lane member";
    end;
    lane_state[m] := L_IDLE;
    undefine lane_target[m];
  end;
  cfg_last_mfi := lane_mfi[m];
  cfg_acked := true;
end;

-------------------------------------------------------------------------------
-- Write side

rule "write side takes a stream entry"
  stream_count > 0 & !grant_pending[stream[0].member]
==>
var
  m: member_t;
  o: offset_t;
  held: words_t;
begin
  m := stream[0].member;

  if stream[0].kind = E_START then
    if desc_state[m] = D_ARMED & stream[0].mfi = desc_target[m] then
      desc_state[m] := D_ACTIVE;
    end;

  elsif desc_state[m] = D_ACTIVE
        | (!ACTIVE_ON_MARKER & desc_state[m] = D_ARMED) then
    o := write_offset[m];
    held := unread[m];
    if held = 0 then
      oldest_mfi[m] := stream[0].mfi;
    elsif stream[0].mfi != plus(oldest_mfi[m], held) then
      error "word out of order at the write side";
    end;
    if o = PAGE_WORDS - 1 then
      push_grant(m);
      grant_pending[m] := true;
    else
      write_offset[m] := o + 1;
      unread[m] := unread[m] + 1;
    end;
  end;

  pop_stream();
end;

-------------------------------------------------------------------------------
-- page_mgr

rule "page_mgr grants a page"
  grant_count > 0 & free_pages > 0
==>
var
  m: member_t;
begin
  m := grant_queue[0];
  if desc_state[m] = D_IDLE then
    error "grant for an idle member";
  end;
  if !grant_pending[m] then
    error "grant that the write side did not ask for";
  end;
  free_pages := free_pages - 1;
  pages_held[m] := pages_held[m] + 1;
  write_offset[m] := 0;
  unread[m] := unread[m] + 1;
  grant_pending[m] := false;
  pop_grant();
end;

rule "page_mgr prepares a member"
  ctrl_count > 0 & ctrl_queue[0].op = OP_PREPARE & free_pages > 0
==>
var
  m: member_t;
begin
  m := ctrl_queue[0].member;
  if desc_state[m] != D_IDLE then
    error "prepare for a member that is not idle";
  end;
  free_pages := free_pages - 1;
  pages_held[m] := 1;
  desc_state[m] := D_ARMED;
  desc_target[m] := ctrl_boundary;
  write_offset[m] := 0;
  read_offset[m] := 0;
  unread[m] := 0;
  pop_ctrl();
  if ctrl_state != C_PREPARE | ctrl_member != m then
    error "prepare done that lcas_ctrl did not ask for";
  end;
  ctrl_state := C_ARM;
end;

-- Pool exhaustion ends in loss of alignment, which is left out here
assume "the pool never runs dry"
  !((grant_count > 0 | (ctrl_count > 0 & ctrl_queue[0].op = OP_PREPARE))
    & free_pages = 0);

rule "page_mgr releases a page"
  release_count > 0
==>
var
  m: member_t;
begin
  m := release_queue[0];
  if desc_state[m] = D_IDLE then
    error "release for an idle member";
  end;
  if !release_pending[m] then
    error "release that the read side did not ask for";
  end;
  if pages_held[m] < 2 then
    error "read side follows a link that is not written";
  end;
  read_offset[m] := 0;
  pages_held[m] := pages_held[m] - 1;
  free_pages := free_pages + 1;
  release_pending[m] := false;
  pop_release();
end;

-- The splice waits for the member's grants and releases in flight, then
-- returns the whole chain from the descriptor's pointers.
rule "page_mgr splices a chain"
  ctrl_count > 0 & ctrl_queue[0].op = OP_SPLICE
  & (!SPLICE_WAITS
     | (!grant_pending[ctrl_queue[0].member]
        & !release_pending[ctrl_queue[0].member]))
==>
var
  m: member_t;
begin
  m := ctrl_queue[0].member;
  if desc_state[m] != D_LEAVING then
    error "splice for a member that is not leaving";
  end;
  free_pages := free_pages + pages_held[m];
  clear_member(m);
  pop_ctrl();
end;

-------------------------------------------------------------------------------
-- Aligner

rule "group released"
  group_state = G_ALIGNING & all_released()
==>
begin
  group_state := G_RUNNING;
end;

rule "round"
  round_ready()
==>
var
  o: offset_t;
  word: mfi_t;
begin
  for m: member_t do
    if in_list[m] then
      if !filler[m] & !ready(m) then
        filler[m] := true;
      elsif !filler[m] then
        o := read_offset[m];
        word := oldest_mfi[m];
        if word != round_mfi then
          error "round reads a word of another multiframe";
        end;
        if !isundefined(last_read[m]) then
          if word != plus(last_read[m], 1) then
            error "member's words lost or repeated";
          end;
        end;
        last_read[m] := word;
        unread[m] := unread[m] - 1;
        if unread[m] = 0 & !grant_pending[m] then
          undefine oldest_mfi[m];
        else
          oldest_mfi[m] := plus(word, 1);
        end;
        if o = PAGE_WORDS - 1 then
          push_release(m);
          release_pending[m] := true;
        else
          read_offset[m] := o + 1;
        end;
      end;
    end;
  end;
  round_mfi := plus(round_mfi, 1);
end;

-- Between two rounds, every change for the coming round's MFI applies
rule "rounds reach a boundary"
  group_state = G_RUNNING & change_due()
==>
begin
  for m: member_t do
    if change[m] != CH_NONE & change_boundary[m] = round_mfi then
      if change[m] = CH_ADD then
        in_list[m] := true;
      else
        in_list[m] := false;
        filler[m] := false;
        undefine last_read[m];
        desc_state[m] := D_LEAVING;
        push_ctrl(OP_SPLICE, m);
        disarm_wanted[m] := true;
      end;
      change[m] := CH_NONE;
      undefine change_boundary[m];
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Host and lcas_ctrl

ruleset m: member_t do
  rule "host posts an add"
    ctrl_state = C_IDLE & group_state = G_RUNNING & commands_left > 0
    & !in_list[m] & change[m] = CH_NONE & desc_state[m] = D_IDLE
    & lane_state[m] = L_IDLE & !path_failed[m] & !disarm_wanted[m]
    & !failure_unanswered(m)
    & ctrl_count < QUEUE_DEPTH
  ==>
  begin
    commands_left := commands_left - 1;
    ctrl_member := m;
    ctrl_boundary := choose_boundary(m);
    ctrl_state := C_PREPARE;
    push_ctrl(OP_PREPARE, m);
  end;

  rule "host posts a remove"
    ctrl_state = C_IDLE & group_state = G_RUNNING & commands_left > 0
    & in_list[m] & change[m] = CH_NONE & others_staying(m)
    & !failure_unanswered(m)
  ==>
  begin
    commands_left := commands_left - 1;
    change[m] := CH_REMOVE;
    change_boundary[m] := choose_boundary(m);
  end;

  rule "lcas_ctrl disarms a removed member"
    disarm_wanted[m] & !cfg_busy & ctrl_state = C_IDLE
  ==>
  begin
    cfg_busy := true;
    cfg_acked := false;
    cfg_op := CFG_DISARM;
    cfg_member := m;
    undefine cfg_target;
    disarm_wanted[m] := false;
    ctrl_state := C_CONFIRM;
    ctrl_member := m;
  end;
end;

rule "lcas_ctrl arms the lane"
  ctrl_state = C_ARM & !cfg_busy
==>
begin
  cfg_busy := true;
  cfg_acked := false;
  cfg_op := CFG_ARM;
  cfg_member := ctrl_member;
  cfg_target := ctrl_boundary;
  ctrl_state := C_CONFIRM;
end;

rule "lcas_ctrl reads the lane back"
  ctrl_state = C_CONFIRM & cfg_busy & cfg_acked
==>
var
  m: member_t;
begin
  m := ctrl_member;
  if cfg_member != m then
    error "configuration acknowledge for another member";
  end;
  if cfg_op = CFG_ARM then
    if reached(cfg_last_mfi, ctrl_boundary) then
      error "add refused: the boundary has passed the lane";
    end;
    change[m] := CH_ADD;
    change_boundary[m] := ctrl_boundary;
  end;
  cfg_busy := false;
  cfg_acked := false;
  undefine cfg_op;
  undefine cfg_member;
  undefine cfg_target;
  undefine cfg_last_mfi;
  ctrl_state := C_IDLE;
  undefine ctrl_member;
  undefine ctrl_boundary;
end;

-------------------------------------------------------------------------------
-- Start: members 0 and 1 armed for MFI 2, member 2 idle

startstate
begin
  undefine stream;
  undefine grant_queue;
  undefine release_queue;
  undefine ctrl_queue;
  undefine oldest_mfi;
  undefine last_read;
  undefine change_boundary;
  undefine lane_target;
  undefine cfg_op;
  undefine cfg_member;
  undefine cfg_target;
  undefine cfg_last_mfi;
  undefine ctrl_member;
  undefine ctrl_boundary;

  now := 0;
  failures := 0;
  commands_left := COMMANDS;
  stream_count := 0;
  grant_count := 0;
  release_count := 0;
  ctrl_count := 0;
  cfg_busy := false;
  cfg_acked := false;
  ctrl_state := C_IDLE;
  group_state := G_ALIGNING;
  round_mfi := 2;

  free_pages := PAGES;

  for m: member_t do
    lane_mfi[m] := lane_due(m);
    seen_mfi[m] := lane_mfi[m];
    path_failed[m] := false;
    lane_state[m] := L_IDLE;
    clear_member(m);
    in_list[m] := false;
    filler[m] := false;
    change[m] := CH_NONE;
    disarm_wanted[m] := false;
  end;

  -- first pages of the starting members
  for m: 0..1 do
    free_pages := free_pages - 1;
    pages_held[m] := 1;
    write_offset[m] := 0;
    read_offset[m] := 0;
    desc_state[m] := D_ARMED;
    desc_target[m] := 2;
    lane_state[m] := L_WAITING;
    lane_target[m] := 2;
    in_list[m] := true;
  end;
end;

-------------------------------------------------------------------------------
-- Properties

function pages_in_chains(): 0..PAGES*MEMBERS;
var
  n: 0..PAGES*MEMBERS;
begin
  n := 0;
  for m: member_t do
    n := n + pages_held[m];
  end;
  return n;
end;

-- Every page is free or held by exactly one member
invariant "page ownership"
  free_pages + pages_in_chains() = PAGES;

invariant "unread words fit their chain"
  forall m: member_t do
    desc_state[m] = D_IDLE -> unread[m] = 0
  end;

invariant "rounds never pass a pending boundary"
  forall m: member_t do
    change[m] != CH_NONE
    -> distance(round_mfi, change_boundary[m]) < MFI_RANGE / 2
  end;
