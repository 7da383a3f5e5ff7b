-- ============================================================================
-- crossing.m : miss, fill and crossing clear protocol
-- ============================================================================

-- Two slices, each with one set of two ways and two lines that collide in
-- it, a request FIFO and reorder buffer of two lines, and both resets at any
-- time. Misses, AXI reads, R completions (the four beats of a line collapse
-- into one completion with an error flag), fills and the clear_request and
-- clear_ack levels are explicit. A synchronizer is a snapshot of the other
-- half's levels and Gray pointers, taken at any time, which keeps the order
-- of changes made in different cycles. A lookup is one atomic step, and at
-- most two rows are outstanding at the prediction port.
--
-- Checked: a pending way has exactly one outstanding fill, fills arrive in
-- miss order, rows return in request order with the data of their own line
-- and never with data that was in the crossing at a core reset, no pointer
-- is zeroed while the other half is live, pu_req_ready stays low until the
-- crossing has been clean after a core reset, and every state can return to
-- idle once resets stop.
--
-- Result: no error in 3078074 states, about two minutes on two threads.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAY_COUNT   : 2;
  ROW_LIMIT   : 2;
  ROB_LINES   : 2;

type
  slice_t     : scalarset(2);
  line_t      : scalarset(2);
  way_t       : scalarset(WAY_COUNT);
  pointer_t   : 0 .. 2 * ROB_LINES - 1;
  slot_t      : 0 .. ROB_LINES - 1;
  slot_count_t: 0 .. ROB_LINES;
  row_index_t : 0 .. ROW_LIMIT - 1;
  row_count_t : 0 .. ROW_LIMIT;
  fill_index_t: 0 .. WAY_COUNT - 1;
  fill_count_t: 0 .. WAY_COUNT;

  address_t : record
    slice : slice_t;
    line  : line_t;
  end;

  -- stale marks anything that was in the crossing at a core reset
  line_request_t : record
    address : address_t;
    stale   : boolean;
  end;

  line_data_t : record
    address : address_t;
    stale   : boolean;
    failed  : boolean;
  end;

  way_entry_t : record
    tag     : line_t;
    valid   : boolean;
    pending : boolean;
    stale   : boolean;
  end;

  row_state_t : enum { ROW_HIT, ROW_WAIT, ROW_ERROR };

  row_t : record
    line  : line_t;
    way   : way_t;
    state : row_state_t;
  end;

  slice_data_t : record
    ways       : array [way_t] of way_entry_t;
    rows       : array [row_index_t] of row_t;
    row_count  : row_count_t;
    miss       : line_t;
    fills      : array [fill_index_t] of way_t;
    fill_count : fill_count_t;
  end;

  core_state_t   : enum { CORE_CLEAR, CORE_RELEASE, CORE_RUN };
  fabric_state_t : enum { FABRIC_ACK, FABRIC_RUN, FABRIC_DRAIN };

  core_levels_t : record
    clear_request : boolean;
    request_write : pointer_t;
    rob_read      : pointer_t;
  end;

  fabric_levels_t : record
    clear_ack     : boolean;
    request_read  : pointer_t;
    rob_write     : pointer_t;
  end;

  fill_t : record
    slice : slice_t;
    data  : line_data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- prediction port
  requests       : array [row_index_t] of address_t;
  request_count  : row_count_t;

  -- slices
  slices         : array [slice_t] of slice_data_t;

  -- core half
  core_reset     : boolean;
  core_state     : core_state_t;
  core_zeroed    : boolean;
  core_started   : boolean;
  issued         : array [slot_t] of slice_t;
  issued_count   : slot_count_t;
  request_fifo   : array [slot_t] of line_request_t;
  request_write  : pointer_t;
  rob_read       : pointer_t;
  fill           : fill_t;

  -- fabric half and slave
  fabric_reset   : boolean;
  fabric_state   : fabric_state_t;
  request_seen   : boolean;
  request_read   : pointer_t;
  rob_write      : pointer_t;
  rob            : array [slot_t] of line_data_t;
  reads          : array [slot_t] of line_request_t;
  read_count     : slot_count_t;

  -- synchronizers
  core_sees_fabric_reset : boolean;
  fabric_sees_core_reset : boolean;
  core_view              : fabric_levels_t;
  fabric_view            : core_levels_t;

  -- set by a core reset, cleared once the whole crossing has been clean
  clear_pending  : boolean;

  -- no reset is asserted from here on
  quiet          : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function distance(upper: pointer_t; lower: pointer_t): pointer_t;
begin
  return (upper + 2 * ROB_LINES - lower) % (2 * ROB_LINES);
end;

function next_pointer(pointer: pointer_t): pointer_t;
begin
  return (pointer + 1) % (2 * ROB_LINES);
end;

function core_levels(): core_levels_t;
var levels: core_levels_t;
begin
  levels.clear_request := core_state = CORE_CLEAR;
  levels.request_write := request_write;
  levels.rob_read      := rob_read;
  return levels;
end;

-- clear_ack answers a clear_request that the fabric half has seen since its
-- last reset, so a stale level can never release the core half.
function clear_ack(): boolean;
begin
  return fabric_state = FABRIC_ACK & request_seen;
end;

function fabric_levels(): fabric_levels_t;
var levels: fabric_levels_t;
begin
  levels.clear_ack    := clear_ack();
  levels.request_read := request_read;
  levels.rob_write    := rob_write;
  return levels;
end;

function core_live(): boolean;
begin
  return !core_reset & core_state = CORE_RUN;
end;

function fabric_live(): boolean;
begin
  return !fabric_reset & fabric_state = FABRIC_RUN;
end;

-- pu_req_ready
function accepting(): boolean;
begin
  return !core_reset & core_started;
end;

function crossing_clean(): boolean;
begin
  return fabric_state = FABRIC_ACK & read_count = 0 & issued_count = 0
       & request_write = 0 & rob_read = 0 & request_read = 0 & rob_write = 0;
end;

function holds_tag(s: slice_t; w: way_t; l: line_t): boolean;
begin
  return (slices[s].ways[w].valid | slices[s].ways[w].pending)
       & slices[s].ways[w].tag = l;
end;

function tag_found(s: slice_t; l: line_t): boolean;
begin
  return exists w: way_t do holds_tag(s, w, l) end;
end;

function referenced(s: slice_t; w: way_t): boolean;
begin
  return exists i: row_index_t do
    i < slices[s].row_count & slices[s].rows[i].way = w
  end;
end;

function victim_free(s: slice_t; w: way_t): boolean;
begin
  return !slices[s].ways[w].pending & !referenced(s, w);
end;

-- invalid ways first, otherwise any way that qualifies
function victim_allowed(s: slice_t; w: way_t): boolean;
begin
  return victim_free(s, w)
       & (!slices[s].ways[w].valid
          | forall v: way_t do
              !victim_free(s, v) | slices[s].ways[v].valid
            end);
end;

procedure note_clean();
begin
  if crossing_clean() then
    clear_pending := false;
  end;
end;

procedure reset_slice(s: slice_t);
begin
  for w: way_t do
    undefine slices[s].ways[w].tag;
    undefine slices[s].ways[w].stale;
    slices[s].ways[w].valid   := false;
    slices[s].ways[w].pending := false;
  end;
  undefine slices[s].fills;
  undefine slices[s].rows;
  slices[s].row_count  := 0;
  undefine slices[s].miss;
  slices[s].fill_count := 0;
end;

-- A live synchronizer must never sample a pointer that is zeroed.
procedure zero_core_pointers();
begin
  if request_write != 0 | rob_read != 0 then
    assert !fabric_live() "core pointer zeroed while the fabric half is live";
  end;
  request_write := 0;
  rob_read      := 0;
  undefine request_fifo;
end;

procedure zero_fabric_pointers();
begin
  if request_read != 0 | rob_write != 0 then
    assert !core_live() "fabric pointer zeroed while the core half is live";
  end;
  request_read := 0;
  rob_write    := 0;
  undefine rob;
end;

-- fill arrival at a slice, always accepted
procedure deliver_fill(s: slice_t; data: line_data_t);
var w: way_t;
begin
  assert slices[s].fill_count > 0 "fill at a slice that expects none";
  w := slices[s].fills[0];
  assert slices[s].ways[w].pending "fill for a way that is not pending";
  if !data.failed then
    assert data.address.slice = s & data.address.line = slices[s].ways[w].tag
      "fill carries another line or arrives out of miss order";
  end;

  -- pop the expected fill
  for i: fill_index_t do
    if i + 1 < slices[s].fill_count then
      slices[s].fills[i] := slices[s].fills[i + 1];
    else
      undefine slices[s].fills[i];
    end;
  end;
  slices[s].fill_count := slices[s].fill_count - 1;

  -- tag update and wake-up
  slices[s].ways[w].pending := false;
  if data.failed then
    slices[s].ways[w].valid := false;
    undefine slices[s].ways[w].tag;
  else
    slices[s].ways[w].valid := true;
    slices[s].ways[w].stale := data.stale;
  end;
  for i: row_index_t do
    if i < slices[s].row_count then
      if slices[s].rows[i].way = w & slices[s].rows[i].state = ROW_WAIT then
        if data.failed then
          slices[s].rows[i].state := ROW_ERROR;
        else
          slices[s].rows[i].state := ROW_HIT;
        end;
      end;
    end;
  end;
end;

procedure pop_issued();
begin
  for i: slot_t do
    if i + 1 < issued_count then
      issued[i] := issued[i + 1];
    else
      undefine issued[i];
    end;
  end;
  issued_count := issued_count - 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "both resets asserted"
begin
  undefine requests;
  request_count := 0;
  for s: slice_t do
    reset_slice(s);
  end;

  core_reset    := true;
  core_state    := CORE_CLEAR;
  core_zeroed   := false;
  core_started  := false;
  undefine issued;
  issued_count  := 0;
  undefine request_fifo;
  request_write := 0;
  rob_read      := 0;
  undefine fill;

  fabric_reset  := true;
  fabric_state  := FABRIC_ACK;
  request_seen  := false;
  request_read  := 0;
  rob_write     := 0;
  undefine rob;
  undefine reads;
  read_count    := 0;

  core_sees_fabric_reset := true;
  fabric_sees_core_reset := true;
  core_view     := fabric_levels();
  fabric_view   := core_levels();
  clear_pending := true;
  quiet         := false;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- The core pointers have no reset of their own. Everything that is in the
-- crossing at this point is marked stale and must never reach a row.
rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset   := true;
  core_state   := CORE_CLEAR;
  core_zeroed  := false;
  core_started := false;
  undefine issued;
  issued_count := 0;
  undefine fill;
  for s: slice_t do
    reset_slice(s);
  end;
  undefine requests;
  request_count := 0;

  for i: slot_t do
    if !isundefined(request_fifo[i].stale) then
      request_fifo[i].stale := true;
    end;
    if !isundefined(reads[i].stale) then
      reads[i].stale := true;
    end;
    if !isundefined(rob[i].stale) then
      rob[i].stale := true;
    end;
  end;

  clear_pending := true;
  note_clean();
end;

-- A reset is held until the other half has seen it, has seen the handshake
-- level of the reset state and has left RUN, and until every synchronizer
-- into the reset half has settled. The minimum length covers this.
rule "core reset released"
  core_reset & fabric_sees_core_reset & fabric_view.clear_request
  & fabric_state != FABRIC_RUN
  & core_view = fabric_levels() & core_sees_fabric_reset = fabric_reset
==>
begin
  core_reset := false;
end;

-- The slave shares ARESETn, so reads in flight are lost.
rule "fabric reset asserted"
  !fabric_reset & !quiet
==>
begin
  fabric_reset := true;
  fabric_state := FABRIC_ACK;
  request_seen := false;
  undefine reads;
  read_count   := 0;
  note_clean();
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "fabric reset released"
  fabric_reset & core_sees_fabric_reset & (core_reset | core_state = CORE_CLEAR)
  & core_view.clear_ack = clear_ack()
  & fabric_view = core_levels() & fabric_sees_core_reset = core_reset
==>
begin
  fabric_reset := false;
end;

-- ============================================================================
-- Synchronizers
-- ============================================================================

rule "core samples fabric levels"
  core_view != fabric_levels()
==>
begin
  core_view := fabric_levels();
end;

rule "fabric samples core levels"
  fabric_view != core_levels()
==>
begin
  fabric_view := core_levels();
end;

rule "core samples fabric reset"
  core_sees_fabric_reset != fabric_reset
==>
begin
  core_sees_fabric_reset := fabric_reset;
end;

rule "fabric samples core reset"
  fabric_sees_core_reset != core_reset
==>
begin
  fabric_sees_core_reset := core_reset;
end;

-- ============================================================================
-- Prediction port and slices
-- ============================================================================

ruleset s: slice_t; l: line_t do
  rule "row hit or pending hit"
    accepting() & request_count < ROW_LIMIT & tag_found(s, l)
  ==>
  var n: row_count_t;
  begin
    requests[request_count].slice := s;
    requests[request_count].line  := l;
    request_count := request_count + 1;

    n := slices[s].row_count;
    slices[s].rows[n].line := l;
    for w: way_t do
      if holds_tag(s, w, l) then
        slices[s].rows[n].way := w;
        if slices[s].ways[w].valid then
          slices[s].rows[n].state := ROW_HIT;
        else
          slices[s].rows[n].state := ROW_WAIT;
        end;
      end;
    end;
    slices[s].row_count := n + 1;
  end;

  -- The miss register must be free before a victim is allocated.
  ruleset v: way_t do
    rule "row miss"
      accepting() & request_count < ROW_LIMIT & !tag_found(s, l)
      & isundefined(slices[s].miss) & victim_allowed(s, v)
    ==>
    var n: row_count_t;
    begin
      requests[request_count].slice := s;
      requests[request_count].line  := l;
      request_count := request_count + 1;

      slices[s].ways[v].tag     := l;
      slices[s].ways[v].valid   := false;
      slices[s].ways[v].pending := true;
      undefine slices[s].ways[v].stale;
      slices[s].miss := l;
      slices[s].fills[slices[s].fill_count] := v;
      slices[s].fill_count := slices[s].fill_count + 1;

      n := slices[s].row_count;
      slices[s].rows[n].line  := l;
      slices[s].rows[n].way   := v;
      slices[s].rows[n].state := ROW_WAIT;
      slices[s].row_count := n + 1;
    end;
  end;
end;

rule "row returned"
  request_count > 0 & !core_reset
  & slices[requests[0].slice].row_count > 0
  & slices[requests[0].slice].rows[0].state != ROW_WAIT
==>
var s: slice_t;
var row: row_t;
begin
  s := requests[0].slice;
  row := slices[s].rows[0];
  assert row.line = requests[0].line "row out of request order";
  if row.state = ROW_HIT then
    assert holds_tag(s, row.way, row.line) & slices[s].ways[row.way].valid
      "row reads another line";
    assert !slices[s].ways[row.way].stale "row returns stale data";
  end;

  for i: row_index_t do
    if i + 1 < slices[s].row_count then
      slices[s].rows[i] := slices[s].rows[i + 1];
    else
      undefine slices[s].rows[i];
    end;
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    else
      undefine requests[i];
    end;
  end;
  slices[s].row_count := slices[s].row_count - 1;
  request_count := request_count - 1;
end;

rule "invalidate"
  accepting() & request_count = 0 & issued_count = 0
  & forall s: slice_t do isundefined(slices[s].miss) end
==>
begin
  for s: slice_t do
    for w: way_t do
      assert !slices[s].ways[w].pending "invalidate meets a pending line";
      slices[s].ways[w].valid := false;
      undefine slices[s].ways[w].tag;
      undefine slices[s].ways[w].stale;
    end;
  end;
end;

-- ============================================================================
-- Core half
-- ============================================================================

ruleset s: slice_t do
  rule "miss sent"
    core_live() & !isundefined(slices[s].miss)
    & issued_count < ROB_LINES
    & distance(request_write, core_view.request_read) < ROB_LINES
  ==>
  var slot: slot_t;
  begin
    slot := request_write % ROB_LINES;
    assert isundefined(request_fifo[slot].stale) "request FIFO entry overwritten";
    request_fifo[slot].address.slice := s;
    request_fifo[slot].address.line  := slices[s].miss;
    request_fifo[slot].stale         := false;
    request_write := next_pointer(request_write);
    issued[issued_count] := s;
    issued_count := issued_count + 1;
    undefine slices[s].miss;
  end;
end;

rule "fill started"
  core_live() & issued_count > 0 & isundefined(fill.slice)
  & core_view.rob_write != rob_read
==>
begin
  assert !isundefined(rob[rob_read % ROB_LINES].failed)
    "fill reads a line that was never written";
  fill.slice := issued[0];
  fill.data  := rob[rob_read % ROB_LINES];
end;

rule "fill finished"
  !core_reset & !isundefined(fill.slice)
==>
begin
  deliver_fill(fill.slice, fill.data);
  undefine rob[rob_read % ROB_LINES];
  rob_read := next_pointer(rob_read);
  pop_issued();
  undefine fill;
  note_clean();
end;

rule "error fill"
  !core_reset & core_state = CORE_CLEAR & issued_count > 0
  & isundefined(fill.slice)
==>
var data: line_data_t;
begin
  undefine data;
  data.failed := true;
  deliver_fill(issued[0], data);
  pop_issued();
  note_clean();
end;

-- A fill that has started advances rob_read when it ends, so the pointers
-- are zeroed only after it.
rule "core pointers zeroed"
  !core_reset & core_state = CORE_CLEAR & core_view.clear_ack & !core_zeroed
  & isundefined(fill.slice)
==>
begin
  zero_core_pointers();
  core_zeroed := true;
  note_clean();
end;

rule "core leaves CLEAR"
  !core_reset & core_state = CORE_CLEAR & issued_count = 0
  & !core_sees_fabric_reset & core_view.clear_ack & core_zeroed
==>
begin
  core_state := CORE_RELEASE;
end;

rule "core leaves RELEASE"
  !core_reset & core_state = CORE_RELEASE & !core_view.clear_ack
==>
begin
  core_state   := CORE_RUN;
  core_zeroed  := false;
  core_started := true;
end;

rule "core enters CLEAR"
  !core_reset & core_state = CORE_RUN & core_sees_fabric_reset
==>
begin
  core_state := CORE_CLEAR;
end;

-- ============================================================================
-- Fabric half and slave
-- ============================================================================

-- The fabric pointers keep their values through a fabric reset and are
-- zeroed only once the core half is known to hold.
rule "request seen"
  !fabric_reset & fabric_state = FABRIC_ACK & !request_seen
  & fabric_view.clear_request
==>
begin
  request_seen := true;
  zero_fabric_pointers();
  note_clean();
end;

rule "fabric leaves ACK"
  !fabric_reset & fabric_state = FABRIC_ACK & request_seen
  & !fabric_view.clear_request & !fabric_sees_core_reset
==>
begin
  fabric_state := FABRIC_RUN;
end;

rule "fabric enters DRAIN"
  !fabric_reset & fabric_state = FABRIC_RUN
  & (fabric_view.clear_request | fabric_sees_core_reset)
==>
begin
  fabric_state := FABRIC_DRAIN;
end;

rule "fabric leaves DRAIN"
  !fabric_reset & fabric_state = FABRIC_DRAIN & read_count = 0
==>
begin
  fabric_state := FABRIC_ACK;
  request_seen := true;
  zero_fabric_pointers();
  note_clean();
end;

rule "read issued"
  fabric_live() & request_read != fabric_view.request_write
  & distance(rob_write, fabric_view.rob_read) + read_count < ROB_LINES
==>
var slot: slot_t;
begin
  slot := request_read % ROB_LINES;
  assert !isundefined(request_fifo[slot].stale)
    "fabric reads a request that was never written";
  reads[read_count] := request_fifo[slot];
  read_count := read_count + 1;
  undefine request_fifo[slot];
  request_read := next_pointer(request_read);
end;

ruleset response_error: boolean do
  rule "read completed"
    !fabric_reset & read_count > 0
  ==>
  var data: line_data_t;
  var slot: slot_t;
  begin
    assert fabric_state != FABRIC_ACK "R beat while the fabric half is in ACK";
    data.address := reads[0].address;
    data.stale   := reads[0].stale;
    data.failed  := response_error;
    for i: slot_t do
      if i + 1 < read_count then
        reads[i] := reads[i + 1];
      else
        undefine reads[i];
      end;
    end;
    read_count := read_count - 1;

    if fabric_state = FABRIC_RUN then
      slot := rob_write % ROB_LINES;
      assert isundefined(rob[slot].failed) "reorder buffer line overwritten";
      rob[slot] := data;
      rob_write := next_pointer(rob_write);
    end;
    note_clean();
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

-- a pending way has exactly one outstanding fill, in miss order
invariant "ownership"
  forall s: slice_t do
    slices[s].fill_count
      = (isundefined(slices[s].miss) ? 0 : 1)
      + (issued_count > 0 & issued[0] = s ? 1 : 0)
      + (issued_count > 1 & issued[1] = s ? 1 : 0)
    & forall w: way_t do
        slices[s].ways[w].pending
          = exists i: fill_index_t do
              i < slices[s].fill_count & slices[s].fills[i] = w
            end
      end
  end;

invariant "every request has its row in its slice"
  forall s: slice_t do
    slices[s].row_count
      = (request_count > 0 & requests[0].slice = s ? 1 : 0)
      + (request_count > 1 & requests[1].slice = s ? 1 : 0)
  end;

invariant "valid lines hold current data"
  forall s: slice_t do
    forall w: way_t do
      slices[s].ways[w].valid -> !slices[s].ways[w].stale
    end
  end;

invariant "no request accepted while clearing after a core reset"
  accepting() -> !clear_pending;

-- Every state has a copy in which resets have stopped, and that copy must
-- reach idle without the help of another reset.
liveness "returns to idle"
  quiet & !core_reset & !fabric_reset & core_state = CORE_RUN
  & fabric_state = FABRIC_RUN & request_count = 0 & issued_count = 0
  & read_count = 0;
