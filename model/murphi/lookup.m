-- ============================================================================
-- lookup.m : slice lookup pipeline, cycle by cycle
-- ============================================================================

-- One set of two ways in one tag SRAM, three colliding tags, way masks {0},
-- {1} and {0,1}, a request queue of two entries, and the row register with
-- its two-entry skid as three output slots. Each rule is one core cycle in
-- which the environment chooses the request, row_ready, miss_ready and the
-- fill beat. Beats of other sets take the data and tag write ports between
-- the lines of this set. The tag read stage is folded into compare, because
-- every tag write reaches the compare. A line has two beats instead of four,
-- and at most three rows are in flight.
--
-- Checked: a line is held by at most one way, a pending way has exactly one
-- outstanding fill in miss order, a waiting row waits on a pending fill of
-- its own line, rows are read in request order from a way that holds their
-- line, no read meets a fill write, and every state drains.
--
-- Result: no error in 877668 states, about two minutes on two threads.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WAY_COUNT    : 2;
  QUEUE_DEPTH  : 2;
  OUTPUT_SLOTS : 3;
  ROW_LIMIT    : 3;
  BEATS        : 2;

type
  tag_t         : scalarset(3);
  way_t         : 0 .. WAY_COUNT - 1;
  way_mask_t    : array [way_t] of boolean;
  sequence_t    : 0 .. ROW_LIMIT - 1;
  queue_index_t : 0 .. QUEUE_DEPTH - 1;
  queue_count_t : 0 .. QUEUE_DEPTH;
  output_count_t: 0 .. OUTPUT_SLOTS;
  miss_index_t  : 0 .. WAY_COUNT - 1;
  miss_count_t  : 0 .. WAY_COUNT;
  beat_count_t  : 0 .. BEATS;

  row_state_t : enum { ROW_READY, ROW_WAITING, ROW_FAILED };

  tag_entry_t : record
    tag     : tag_t;
    valid   : boolean;
    pending : boolean;
  end;

  lookup_t : record
    tag      : tag_t;
    mask     : way_mask_t;
    sequence : sequence_t;
  end;

  entry_t : record
    tag      : tag_t;
    way      : way_t;
    state    : row_state_t;
    sequence : sequence_t;
    allocate : boolean;
  end;

  fill_beat_t : record
    tag    : tag_t;
    last   : boolean;
    failed : boolean;
  end;

  -- a fill beat of another set, which only takes the ports
  other_beat_t : record
    way    : way_t;
    last   : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- tag SRAM and data SRAM contents of the one set
  tags          : array [way_t] of tag_entry_t;
  last_victim   : way_t;
  data          : array [way_t] of tag_t;

  -- pipeline
  compare       : lookup_t;
  queue_write   : entry_t;
  queue         : array [queue_index_t] of entry_t;
  queue_count   : queue_count_t;
  straight      : entry_t;
  output_count  : output_count_t;

  -- misses and fills
  miss          : tag_t;
  victims       : array [miss_index_t] of way_t;
  victim_count  : miss_count_t;
  fill          : fill_beat_t;
  other_fill    : other_beat_t;
  outstanding   : array [miss_index_t] of tag_t;
  outstanding_count : miss_count_t;
  beats_sent    : beat_count_t;
  line_failed   : boolean;

  -- request order
  next_sequence : sequence_t;
  read_sequence : sequence_t;

  -- no new request, every port ready, fills sent as soon as possible
  draining      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function rows_in_flight(): 0 .. ROW_LIMIT + 1;
begin
  return (isundefined(compare.sequence) ? 0 : 1)
       + (isundefined(queue_write.sequence) ? 0 : 1)
       + (isundefined(straight.sequence) ? 0 : 1)
       + queue_count;
end;

function holds(entry: tag_entry_t; tag: tag_t): boolean;
begin
  return (entry.valid | entry.pending) & entry.tag = tag;
end;

-- a row references its way until its data read is performed
function referenced(w: way_t): boolean;
begin
  return (!isundefined(queue_write.sequence) & queue_write.way = w)
       | (!isundefined(straight.sequence) & straight.way = w)
       | exists i: queue_index_t do
           i < queue_count & queue[i].way = w
         end;
end;

procedure wake(var entry: entry_t; w: way_t; failed: boolean);
begin
  if entry.way = w & entry.state = ROW_WAITING then
    if failed then
      entry.state := ROW_FAILED;
    else
      entry.state := ROW_READY;
    end;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

procedure cycle(var compare_free: boolean; row_ready: boolean;
                miss_ready: boolean; beat: boolean; beat_error: boolean;
                other_beat: 0 .. WAY_COUNT; other_last: boolean);
var
  next_tags      : array [way_t] of tag_entry_t;
  fill_way       : way_t;
  busy_way       : 0 .. WAY_COUNT;
  next_busy_way  : 0 .. WAY_COUNT;
  mark           : boolean;
  other_mark     : boolean;
  allocating     : boolean;
  reading        : boolean;
  from_queue     : boolean;
  read_entry     : entry_t;
  write_free     : boolean;
  enqueue        : boolean;
  decided        : boolean;
  found          : boolean;
  hit_way        : way_t;
  victim         : way_t;
  victim_found   : boolean;
  candidate      : way_t;
  new_entry      : entry_t;
  go_straight    : boolean;
  next_straight  : entry_t;
begin
  undefine fill_way;
  undefine read_entry;
  undefine new_entry;
  undefine next_straight;
  undefine hit_way;
  undefine victim;
  next_tags := tags;

  -- fill beat write and valid mark
  mark := false;
  other_mark := false;
  busy_way := WAY_COUNT;
  if !isundefined(fill.tag) then
    fill_way := victims[0];
    busy_way := fill_way;
    mark := fill.last;
  elsif !isundefined(other_fill.way) then
    busy_way := other_fill.way;
    other_mark := other_fill.last;
  end;

  -- tag write port: the valid mark first, the allocation waits a cycle
  allocating := !mark & !other_mark
              & !isundefined(queue_write.sequence) & queue_write.allocate
              & (isundefined(miss) | miss_ready);
  if mark then
    next_tags[fill_way].pending := false;
    next_tags[fill_way].valid   := !fill.failed;
    if fill.failed then
      undefine next_tags[fill_way].tag;
    end;
  end;
  if allocating then
    next_tags[queue_write.way].tag     := queue_write.tag;
    next_tags[queue_write.way].valid   := false;
    next_tags[queue_write.way].pending := true;
  end;

  -- data read: the straight row, or else the queue head
  reading := false;
  from_queue := false;
  if !isundefined(straight.sequence) then
    read_entry := straight;
    reading := true;
    assert busy_way != straight.way "straight read meets a fill write";
  elsif queue_count > 0 & output_count < OUTPUT_SLOTS
        & queue[0].state != ROW_WAITING
        & (queue[0].state = ROW_FAILED | busy_way != queue[0].way) then
    read_entry := queue[0];
    reading := true;
    from_queue := true;
  end;
  if reading then
    assert read_entry.sequence = read_sequence "row out of request order";
    if read_entry.state = ROW_READY then
      assert tags[read_entry.way].valid & tags[read_entry.way].tag = read_entry.tag
        "row reads a way that no longer holds its line";
      assert data[read_entry.way] = read_entry.tag
        "row returns the data of another line";
    end;
  end;

  -- queue write
  write_free := isundefined(queue_write.sequence);
  enqueue := false;
  if !isundefined(queue_write.sequence)
     & (!queue_write.allocate | allocating)
     & queue_count - (from_queue ? 1 : 0) < QUEUE_DEPTH then
    enqueue := true;
    write_free := true;
  end;

  -- compare against the tags with this cycle's writes forwarded
  decided := false;
  go_straight := false;
  if !isundefined(compare.sequence) & write_free then
    found := false;
    for w: way_t do
      if holds(next_tags[w], compare.tag) then
        found := true;
        hit_way := w;
      end;
    end;

    if found then
      new_entry.tag      := compare.tag;
      new_entry.way      := hit_way;
      new_entry.sequence := compare.sequence;
      new_entry.allocate := false;
      if next_tags[hit_way].valid then
        new_entry.state := ROW_READY;
      else
        new_entry.state := ROW_WAITING;
      end;
      decided := true;

      -- straight to the read only if it can be performed next cycle
      next_busy_way := WAY_COUNT;
      if beat & mark then
        next_busy_way := victims[1];
      elsif beat then
        next_busy_way := victims[0];
      elsif other_beat > 0 then
        next_busy_way := other_beat - 1;
      end;
      if new_entry.state = ROW_READY & queue_count = 0
         & isundefined(queue_write.sequence)
         & output_count + (reading ? 1 : 0) < OUTPUT_SLOTS
         & next_busy_way != hit_way then
        go_straight := true;
      end;
    else
      -- victim: invalid first, then the next way after the last chosen
      victim_found := false;
      for w: way_t do
        if !victim_found & compare.mask[w] & !next_tags[w].pending
           & !referenced(w) & !next_tags[w].valid then
          victim := w;
          victim_found := true;
        end;
      end;
      for step: 1 .. WAY_COUNT do
        candidate := (last_victim + step) % WAY_COUNT;
        if !victim_found & compare.mask[candidate]
           & !next_tags[candidate].pending & !referenced(candidate) then
          victim := candidate;
          victim_found := true;
        end;
      end;
      if victim_found then
        new_entry.tag      := compare.tag;
        new_entry.way      := victim;
        new_entry.sequence := compare.sequence;
        new_entry.state    := ROW_WAITING;
        new_entry.allocate := true;
        last_victim := victim;
        decided := true;
      end;
    end;
  end;

  -- ==========================================================================
  -- Register updates
  -- ==========================================================================

  -- data SRAM
  if !isundefined(fill.tag) then
    data[fill_way] := fill.tag;
  end;

  -- The wake-up also matches a row held before the queue write, because
  -- that row enters the queue after the fill has gone.
  if mark then
    for i: queue_index_t do
      if i < queue_count then
        wake(queue[i], fill_way, fill.failed);
      end;
    end;
    if !isundefined(queue_write.sequence) then
      wake(queue_write, fill_way, fill.failed);
    end;
  end;

  -- queue
  if from_queue then
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    queue_count := queue_count - 1;
  end;
  if reading then
    read_sequence := (read_sequence + 1) % ROW_LIMIT;
    output_count  := output_count + 1;
  end;

  -- miss port
  if miss_ready & !isundefined(miss) then
    outstanding[outstanding_count] := miss;
    outstanding_count := outstanding_count + 1;
    undefine miss;
  end;
  if allocating then
    queue_write.allocate := false;
    miss := queue_write.tag;
    victims[victim_count] := queue_write.way;
    victim_count := victim_count + 1;
  end;
  if enqueue then
    queue[queue_count] := queue_write;
    queue_count := queue_count + 1;
    undefine queue_write;
  end;

  -- compare stage moves on
  if go_straight then
    next_straight := new_entry;
  elsif decided then
    queue_write := new_entry;
  end;
  straight := next_straight;
  compare_free := isundefined(compare.sequence) | decided;
  if decided then
    undefine compare;
  end;

  -- tag SRAM
  if mark then
    for i: miss_index_t do
      if i + 1 < victim_count then
        victims[i] := victims[i + 1];
      else
        undefine victims[i];
      end;
    end;
    victim_count := victim_count - 1;
  end;
  tags := next_tags;

  -- row port
  if row_ready & output_count > 0 then
    output_count := output_count - 1;
  end;

  -- fill port, always accepted
  undefine fill;
  undefine other_fill;
  if other_beat > 0 then
    other_fill.way  := other_beat - 1;
    other_fill.last := other_last;
  end;
  if beat then
    fill.tag := outstanding[0];
    if beats_sent = 0 then
      line_failed := beat_error;
    end;
    fill.failed := line_failed;
    fill.last   := beats_sent = BEATS - 1;
    if beats_sent = BEATS - 1 then
      for i: miss_index_t do
        if i + 1 < outstanding_count then
          outstanding[i] := outstanding[i + 1];
        else
          undefine outstanding[i];
        end;
      end;
      outstanding_count := outstanding_count - 1;
      beats_sent := 0;
      undefine line_failed;
    else
      beats_sent := beats_sent + 1;
    end;
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

startstate "after the tag walk"
begin
  for w: way_t do
    tags[w].valid   := false;
    tags[w].pending := false;
    undefine tags[w].tag;
    undefine data[w];
  end;
  last_victim := WAY_COUNT - 1;
  undefine compare;
  undefine queue_write;
  undefine queue;
  queue_count := 0;
  undefine straight;
  output_count := 0;
  undefine miss;
  undefine victims;
  victim_count := 0;
  undefine fill;
  undefine other_fill;
  undefine outstanding;
  outstanding_count := 0;
  beats_sent := 0;
  undefine line_failed;
  next_sequence := 0;
  read_sequence := 0;
  draining := false;
end;

-- Way masks 1, 2 and 3 stand for {0}, {1} and {0,1}. A beat of another set
-- is taken only between the lines of this set, and only while a row of this
-- set is in flight, since it cannot matter otherwise.
ruleset row_ready: boolean; miss_ready: boolean; beat: boolean;
        beat_error: boolean; other_beat: 0 .. WAY_COUNT;
        other_last: boolean do
  rule "cycle"
    !draining
    & (!row_ready | output_count > 0)
    & (!miss_ready | !isundefined(miss))
    & (!beat | outstanding_count > 0)
    & (!beat_error | (beat & beats_sent = 0))
    & (other_beat = 0 | (!beat & beats_sent = 0 & rows_in_flight() > 0))
    & (!other_last | other_beat > 0)
  ==>
  var compare_free: boolean;
  begin
    cycle(compare_free, row_ready, miss_ready, beat, beat_error,
          other_beat, other_last);
  end;

  ruleset tag: tag_t; mask_bits: 1 .. 3 do
    rule "cycle with a request"
      !draining
      & (!row_ready | output_count > 0)
      & (!miss_ready | !isundefined(miss))
      & (!beat | outstanding_count > 0)
      & (!beat_error | (beat & beats_sent = 0))
      & (other_beat = 0 | (!beat & beats_sent = 0 & rows_in_flight() > 0))
      & (!other_last | other_beat > 0)
      & rows_in_flight() < ROW_LIMIT
    ==>
    var compare_free: boolean;
    begin
      cycle(compare_free, row_ready, miss_ready, beat, beat_error,
            other_beat, other_last);
      if compare_free & rows_in_flight() < ROW_LIMIT then
        compare.tag      := tag;
        compare.mask[0]  := mask_bits != 2;
        compare.mask[1]  := mask_bits != 1;
        compare.sequence := next_sequence;
        next_sequence    := (next_sequence + 1) % ROW_LIMIT;
      end;
    end;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "a line is held by at most one way"
  forall v: way_t do
    forall w: way_t do
      v != w & (tags[v].valid | tags[v].pending)
             & (tags[w].valid | tags[w].pending)
        -> tags[v].tag != tags[w].tag
    end
  end;

-- a pending way has exactly one outstanding fill, in miss order
invariant "ownership"
  victim_count
    = (isundefined(miss) ? 0 : 1) + outstanding_count
    + (!isundefined(fill.tag) & fill.last ? 1 : 0)
  & forall w: way_t do
      tags[w].pending
        = exists i: miss_index_t do i < victim_count & victims[i] = w end
    end;

invariant "fills in miss order"
  forall i: miss_index_t do
    i < victim_count
      -> tags[victims[i]].tag
         = (!isundefined(fill.tag) & fill.last
            ? (i = 0 ? fill.tag
               : (i - 1 < outstanding_count ? outstanding[i - 1] : miss))
            : (i < outstanding_count ? outstanding[i] : miss))
  end;

invariant "a waiting row waits on a pending fill of its own line"
  (!isundefined(queue_write.sequence) & !queue_write.allocate
   & queue_write.state = ROW_WAITING
     -> tags[queue_write.way].pending
        & tags[queue_write.way].tag = queue_write.tag)
  & forall i: queue_index_t do
      i < queue_count & queue[i].state = ROW_WAITING
        -> tags[queue[i].way].pending & tags[queue[i].way].tag = queue[i].tag
    end;

invariant "valid ways hold their line"
  forall w: way_t do
    tags[w].valid -> data[w] = tags[w].tag
  end;

function idle(): boolean;
begin
  return isundefined(compare.sequence) & isundefined(queue_write.sequence)
       & isundefined(straight.sequence) & queue_count = 0 & output_count = 0
       & isundefined(miss) & outstanding_count = 0 & isundefined(fill.tag)
       & isundefined(other_fill.way);
end;

-- ============================================================================
-- Drain
-- ============================================================================

-- Every state has a copy that drains with a willing environment. The drain
-- is deterministic, and each change of state in it moves a row, a miss or a
-- beat, so a state that cannot drain repeats itself, which the verifier's
-- deadlock check reports.
rule "drain starts"
  !draining
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining
==>
var compare_free: boolean;
begin
  if idle() then
    draining := false;
  else
    cycle(compare_free, output_count > 0, !isundefined(miss),
          outstanding_count > 0, false, 0, false);
  end;
end;
