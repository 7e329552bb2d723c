-- ---------------------------------------------------------------------------
-- brick_pipeline.m
-- Slice probe and update pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  LANE_COUNT     : 2;
  SET_COUNT      : 1;
  WAY_COUNT      : 2;
  BRICK_COUNT    : 3;
  KEY_COUNT      : 3;
  PENDING_DEPTH  : 2;
  BUFFER_DEPTH   : 2;
  EVICT_DEPTH    : 2;
  VALUE_MOD      : 2;
  FREE_RESERVE   : 1;
  VISIBLE_DELAY  : 1;

  GRANT_EVICTOR  : 2;
  GRANT_DRAIN    : 3;

type
  lane_t    : 0..LANE_COUNT-1;
  set_t     : 0..SET_COUNT-1;
  way_t     : 0..WAY_COUNT-1;
  brick_t   : 0..BRICK_COUNT-1;
  key_t     : 0..KEY_COUNT-1;
  value_t   : 0..VALUE_MOD-1;
  search_t  : -1..WAY_COUNT-1;
  option_t  : -1..BRICK_COUNT-1;
  grant_t   : 0..3;
  push_t    : 0..2;
  age_t     : 0..VISIBLE_DELAY;

  way_state_t : record
    valid : boolean;
    key   : key_t;
    brick : brick_t;
  end;

  set_state_t : array [way_t] of way_state_t;

  update_t : record
    valid  : boolean;
    key    : key_t;
    brick  : brick_t;
    value  : value_t;
  end;

  probe_t : record
    valid    : boolean;
    key      : key_t;
    snapshot : set_state_t;
    waiting  : boolean;
  end;

  pending_t : record
    valid   : boolean;
    key     : key_t;
    brick   : brick_t;
    visible : boolean;
    age     : age_t;
  end;

  request_t : record
    valid : boolean;
    key   : key_t;
    full  : boolean;
    brick : brick_t;
  end;

  lane_state_t : record
    probe        : probe_t;
    pending      : array [0..PENDING_DEPTH-1] of pending_t;
    has_reserved : boolean;
    reserved     : brick_t;
    request      : request_t;
    issue        : update_t;
    read         : update_t;
    write        : update_t;
  end;

  brick_state_t : enum { FREE, RESERVED, LIVE, DRAIN, DRAIN_GRANT };

  brick_record_t : record
    state : brick_state_t;
    key   : key_t;
  end;

  entry_t : record
    brick : brick_t;
    value : value_t;
  end;

  evictor_state_t : enum { IDLE, WAIT, READ };

var
  lane        : array [lane_t] of lane_state_t;
  table       : array [set_t] of set_state_t;
  reference   : array [brick_t] of boolean;
  last_victim : array [set_t] of way_t;
  hand        : brick_t;
  brick       : array [brick_t] of brick_record_t;

  evict_queue : array [0..EVICT_DEPTH-1] of brick_t;
  evict_fill  : 0..EVICT_DEPTH;
  evictor     : evictor_state_t;
  evict_brick : brick_t;

  buffer      : array [0..BUFFER_DEPTH-1] of entry_t;
  buffer_fill : 0..BUFFER_DEPTH;
  bank        : array [brick_t] of value_t;

  owner       : array [brick_t] of key_t;
  written     : array [brick_t] of value_t;
  read_out    : array [brick_t] of boolean;
  in_flight   : array [key_t] of 0..4;

-- ===========================================================================
-- Key map
-- ===========================================================================

-- Keys 0 and 1 are twins that differ only in the home lane. All three keys
-- share the one set, which has two ways, so it overflows.
function home_lane(k : key_t) : lane_t;
begin
  if k = 1 then
    return 1;
  end;
  return 0;
end;

function key_set(k : key_t) : set_t;
begin
  return 0;
end;

function lane_key(l : lane_t; choice : push_t) : key_t;
begin
  if l = 1 then
    return 1;
  end;
  if choice = 1 then
    return 0;
  end;
  return 2;
end;

-- ===========================================================================
-- Lookup helpers
-- ===========================================================================

function match_way(ways : set_state_t; k : key_t) : option_t;
begin
  for w : way_t do
    if ways[w].valid & ways[w].key = k then
      return ways[w].brick;
    end;
  end;
  return -1;
end;

function has_invalid(ways : set_state_t) : boolean;
begin
  for w : way_t do
    if !ways[w].valid then
      return true;
    end;
  end;
  return false;
end;

function pending_slot(l : lane_t; k : key_t) : -1..PENDING_DEPTH-1;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if lane[l].pending[i].valid & lane[l].pending[i].key = k then
      return i;
    end;
  end;
  return -1;
end;

function free_slot(l : lane_t) : -1..PENDING_DEPTH-1;
begin
  for i := 0 to PENDING_DEPTH-1 do
    if !lane[l].pending[i].valid then
      return i;
    end;
  end;
  return -1;
end;

function pending_holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    for i := 0 to PENDING_DEPTH-1 do
      if lane[l].pending[i].valid & lane[l].pending[i].brick = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The compare result of a probe: from the table read, else from the lane's
-- own pending allocations.
function probe_result(l : lane_t) : option_t;
var i : -1..PENDING_DEPTH-1;
begin
  if !lane[l].probe.waiting & match_way(lane[l].probe.snapshot, lane[l].probe.key) != -1 then
    return match_way(lane[l].probe.snapshot, lane[l].probe.key);
  end;
  i := pending_slot(l, lane[l].probe.key);
  if i != -1 then
    return lane[l].pending[i].brick;
  end;
  return -1;
end;

function first_free() : option_t;
begin
  for b : brick_t do
    if brick[b].state = FREE then
      return b;
    end;
  end;
  return -1;
end;

function pool_count() : 0..BRICK_COUNT;
var n : 0..BRICK_COUNT;
begin
  n := 0;
  for b : brick_t do
    if brick[b].state = FREE | brick[b].state = DRAIN then
      n := n + 1;
    end;
  end;
  return n;
end;

function candidate(s : set_t; w : way_t) : boolean;
begin
  return table[s][w].valid & brick[table[s][w].brick].state = LIVE
         & !pending_holds(table[s][w].brick);
end;

procedure select_victim(s : set_t; var pick : search_t);
var w : way_t;
begin
  pick := -1;
  for i : way_t do
    if pick = -1 & candidate(s, i) & !reference[table[s][i].brick] then
      pick := i;
    end;
  end;
  if pick = -1 then
    for i : way_t do
      if candidate(s, i) then
        reference[table[s][i].brick] := false;
      end;
    end;
    w := last_victim[s];
    for i : way_t do
      w := (w + 1) % WAY_COUNT;
      if pick = -1 & candidate(s, w) then
        pick := w;
      end;
    end;
  end;
  if pick != -1 then
    last_victim[s] := pick;
  end;
end;

function find_invalid(s : set_t) : search_t;
begin
  for w : way_t do
    if !table[s][w].valid then
      return w;
    end;
  end;
  return -1;
end;

function set_has_candidate(s : set_t) : boolean;
begin
  for w : way_t do
    if candidate(s, w) then
      return true;
    end;
  end;
  return false;
end;

-- ===========================================================================
-- Payload helpers
-- ===========================================================================

function stage_count() : 0..2*LANE_COUNT;
var n : 0..2*LANE_COUNT;
begin
  n := 0;
  for l : lane_t do
    if lane[l].read.valid then n := n + 1; end;
    if lane[l].write.valid then n := n + 1; end;
  end;
  return n;
end;

-- Room for one more write, counting every update already past its bank read.
function buffer_room() : boolean;
begin
  return buffer_fill + stage_count() + 1 <= BUFFER_DEPTH;
end;

-- Bank read with forwarding: the write stage in this cycle, then the write
-- buffer from newest to oldest, then the bank.
function forward(b : brick_t) : value_t;
begin
  for l : lane_t do
    if lane[l].write.valid & lane[l].write.brick = b then
      return lane[l].write.value;
    end;
  end;
  for i := BUFFER_DEPTH-1 to 0 by -1 do
    if i < buffer_fill then
      if buffer[i].brick = b then
        return buffer[i].value;
      end;
    end;
  end;
  return bank[b];
end;

procedure buffer_push(b : brick_t; v : value_t);
begin
  assert buffer_fill < BUFFER_DEPTH "write buffer overflow";
  buffer[buffer_fill].brick := b;
  buffer[buffer_fill].value := v;
  buffer_fill := buffer_fill + 1;
end;

-- Hold check before the eviction read: the probe compare, the issue
-- register, both payload stages and the write buffer.
function holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    if lane[l].probe.valid & probe_result(l) = b then return true; end;
    if lane[l].issue.valid & lane[l].issue.brick = b then return true; end;
    if lane[l].read.valid & lane[l].read.brick = b then return true; end;
    if lane[l].write.valid & lane[l].write.brick = b then return true; end;
  end;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < buffer_fill then
      if buffer[i].brick = b then return true; end;
    end;
  end;
  return false;
end;

procedure start_init(b : brick_t; k : key_t);
begin
  brick[b].state := LIVE;
  brick[b].key := k;
  reference[b] := true;
  buffer_push(b, 0);
  owner[b] := k;
  written[b] := 0;
  read_out[b] := false;
end;

procedure add_pending(l : lane_t; k : key_t; b : brick_t; visible : boolean);
var i : -1..PENDING_DEPTH-1;
begin
  i := free_slot(l);
  assert i != -1 "pending allocation table overflow";
  lane[l].pending[i].valid := true;
  lane[l].pending[i].key := k;
  lane[l].pending[i].brick := b;
  lane[l].pending[i].visible := visible;
  lane[l].pending[i].age := 0;
end;

procedure clear_update(var u : update_t);
begin
  undefine u;
  u.valid := false;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine lane;
  for l : lane_t do
    lane[l].probe.valid := false;
    for i := 0 to PENDING_DEPTH-1 do
      lane[l].pending[i].valid := false;
    end;
    lane[l].has_reserved := false;
    lane[l].request.valid := false;
    clear_update(lane[l].issue);
    clear_update(lane[l].read);
    clear_update(lane[l].write);
  end;

  undefine table;
  for s : set_t do
    for w : way_t do
      table[s][w].valid := false;
    end;
    last_victim[s] := WAY_COUNT - 1;
  end;

  undefine brick;
  for b : brick_t do
    reference[b] := false;
    brick[b].state := FREE;
    read_out[b] := false;
  end;
  hand := 0;

  undefine evict_queue;
  evict_fill := 0;
  evictor := IDLE;
  undefine evict_brick;

  -- Power-up bank contents are unknown, so the bank starts undefined and a
  -- read of an uninitialized brick fails. An evicted brick's word is
  -- undefined again for the same reason.
  undefine buffer;
  buffer_fill := 0;
  undefine bank;
  undefine owner;
  undefine written;

  for k : key_t do
    in_flight[k] := 0;
  end;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- One rule firing is one clock cycle. push0 and push1 choose the update that
-- enters each lane's probe (0 for none, and lane 1 has only key 1), and grant
-- chooses the bank's user:
-- lane 0, lane 1, the evictor or a write-buffer drain. The bank idles only
-- when nothing asks for it.
ruleset push0 : push_t; push1 : push_t; grant : grant_t do
  rule "cycle"
    (grant < LANE_COUNT -> (lane[grant].issue.valid & buffer_room()))
    & (grant = GRANT_EVICTOR -> (evictor = READ & buffer_room()))
    & (grant = GRANT_DRAIN -> (buffer_fill > 0
         | !((lane[0].issue.valid | lane[1].issue.valid) & buffer_room())
           & !(evictor = READ & buffer_room())))
    & (push0 != 0 -> !lane[0].probe.valid)
    & (push1 != 0 -> !lane[1].probe.valid) & push1 != 2
  ==>
  var old_table : array [set_t] of set_state_t;
  var merged    : array [lane_t] of value_t;
  var fetched   : value_t;
  var evict_value : value_t;
  var result    : option_t;
  var served    : boolean;
  var w         : search_t;
  var s         : set_t;
  var k         : key_t;
  var b         : option_t;
  var victim    : brick_t;
  var slot      : -1..PENDING_DEPTH-1;
  var pushes    : array [lane_t] of push_t;
  var held      : boolean;
  var asked     : array [lane_t] of boolean;
  begin
    old_table := table;
    for l : lane_t do
      asked[l] := lane[l].request.valid;
    end;
    held := evictor != IDLE & holds(evict_brick);
    undefine merged;
    undefine fetched;
    undefine evict_value;

    -- Bank reads
    if grant < LANE_COUNT then
      fetched := forward(lane[grant].issue.brick);
    end;
    if grant = GRANT_EVICTOR then
      assert !held "eviction read while an update holds the brick";
      evict_value := forward(evict_brick);
    end;

    -- Same-voxel merge
    for l : lane_t do
      if lane[l].read.valid then
        if lane[l].write.valid & lane[l].write.brick = lane[l].read.brick then
          merged[l] := (lane[l].write.value + 1) % VALUE_MOD;
        else
          assert !isundefined(lane[l].read.value) "update reads an uninitialized brick";
          merged[l] := (lane[l].read.value + 1) % VALUE_MOD;
        end;
      end;
    end;

    -- Write-back into the write buffer
    if grant = GRANT_DRAIN & buffer_fill > 0 then
      bank[buffer[0].brick] := buffer[0].value;
      for i := 0 to BUFFER_DEPTH-2 do
        if i + 1 < buffer_fill then
          buffer[i] := buffer[i+1];
        end;
      end;
      undefine buffer[buffer_fill-1];
      buffer_fill := buffer_fill - 1;
    end;
    for l : lane_t do
      if lane[l].write.valid then
        b := lane[l].write.brick;
        k := lane[l].write.key;
        assert !isundefined(owner[b]) & owner[b] = k "update lands in another brick";
        assert !read_out[b] "update after its brick was read for eviction";
        assert lane[l].write.value = (written[b] + 1) % VALUE_MOD "update lost in the read-modify-write";
        written[b] := lane[l].write.value;
        buffer_push(b, lane[l].write.value);
        in_flight[k] := in_flight[k] - 1;
      end;
    end;

    -- Payload stages advance
    for l : lane_t do
      if lane[l].read.valid then
        lane[l].write := lane[l].read;
        lane[l].write.value := merged[l];
      else
        clear_update(lane[l].write);
      end;
      if grant = l then
        lane[l].read := lane[l].issue;
        lane[l].read.value := fetched;
        clear_update(lane[l].issue);
      else
        clear_update(lane[l].read);
      end;
    end;

    -- Eviction read
    if grant = GRANT_EVICTOR then
      assert evict_value = written[evict_brick] "eviction misses the latest data";
      read_out[evict_brick] := true;
    end;

    -- Probe compare
    for l : lane_t do
      if lane[l].probe.valid & !lane[l].issue.valid then
        result := probe_result(l);
        k := lane[l].probe.key;
        slot := pending_slot(l, k);
        if result != -1 then
          if slot = -1 | lane[l].pending[slot].visible then
            lane[l].issue.valid := true;
            lane[l].issue.key := k;
            lane[l].issue.brick := result;
            reference[result] := true;
            undefine lane[l].probe;
            lane[l].probe.valid := false;
          end;
        elsif !lane[l].probe.waiting & !lane[l].request.valid then
          if has_invalid(lane[l].probe.snapshot) then
            if lane[l].has_reserved & free_slot(l) != -1 then
              add_pending(l, k, lane[l].reserved, false);
              lane[l].request.valid := true;
              lane[l].request.key := k;
              lane[l].request.full := false;
              lane[l].request.brick := lane[l].reserved;
              lane[l].has_reserved := false;
              undefine lane[l].reserved;
              undefine lane[l].probe.snapshot;
              lane[l].probe.waiting := true;
            end;
          else
            lane[l].request.valid := true;
            lane[l].request.key := k;
            lane[l].request.full := true;
            undefine lane[l].request.brick;
            undefine lane[l].probe.snapshot;
            lane[l].probe.waiting := true;
          end;
        end;
      end;
    end;

    served := false;

    -- Evictor. A victim brick that a stalled miss waits for is initialized
    -- in place of this cycle's allocator service, so one init enters the
    -- write buffers per cycle.
    if grant = GRANT_EVICTOR then
      b := evict_brick;
      read_out[b] := false;
      undefine owner[b];
      undefine written[b];
      evictor := IDLE;
      undefine evict_brick;
      undefine bank[b];
      if brick[b].state = DRAIN then
        brick[b].state := FREE;
        undefine brick[b].key;
        reference[b] := false;
      else
        assert brick[b].state = DRAIN_GRANT "eviction of a brick that was not draining";
        k := brick[b].key;
        start_init(b, k);
        add_pending(home_lane(k), k, b, true);
        served := true;
      end;
    elsif evictor = WAIT & !held then
      evictor := READ;
    elsif evictor = IDLE & evict_fill > 0 then
      evict_brick := evict_queue[0];
      evictor := WAIT;
      for i := 0 to EVICT_DEPTH-2 do
        if i + 1 < evict_fill then
          evict_queue[i] := evict_queue[i+1];
        end;
      end;
      undefine evict_queue[evict_fill-1];
      evict_fill := evict_fill - 1;
    end;

    -- Allocator: one miss per cycle, lane 0 first
    for l : lane_t do
      if !served & asked[l] & evict_fill < EVICT_DEPTH & buffer_room() then
        k := lane[l].request.key;
        s := key_set(k);
        w := find_invalid(s);
        assert match_way(table[s], k) = -1 "miss for a resident key";
        if !lane[l].request.full then
          b := lane[l].request.brick;
          if w = -1 & set_has_candidate(s) then
            select_victim(s, w);
            victim := table[s][w].brick;
            brick[victim].state := DRAIN;
            evict_queue[evict_fill] := victim;
            evict_fill := evict_fill + 1;
          end;
          if w != -1 then
            table[s][w].valid := true;
            table[s][w].key := k;
            table[s][w].brick := b;
            start_init(b, k);
            slot := pending_slot(l, k);
            lane[l].pending[slot].visible := true;
            served := true;
          end;
        else
          if lane[l].has_reserved then
            b := lane[l].reserved;
          else
            b := first_free();
          end;
          if w != -1 & b != -1 & free_slot(l) != -1 then
            if lane[l].has_reserved then
              lane[l].has_reserved := false;
              undefine lane[l].reserved;
            end;
            table[s][w].valid := true;
            table[s][w].key := k;
            table[s][w].brick := b;
            start_init(b, k);
            add_pending(l, k, b, true);
            served := true;
          elsif w = -1 & set_has_candidate(s) then
            select_victim(s, w);
            victim := table[s][w].brick;
            table[s][w].key := k;
            brick[victim].state := DRAIN_GRANT;
            brick[victim].key := k;
            reference[victim] := true;
            evict_queue[evict_fill] := victim;
            evict_fill := evict_fill + 1;
            served := true;
          end;
        end;
        if served then
          undefine lane[l].request;
          lane[l].request.valid := false;
        end;
      end;
    end;

    -- Reserved brick refill
    for l : lane_t do
      if !lane[l].has_reserved & first_free() != -1 then
        b := first_free();
        brick[b].state := RESERVED;
        lane[l].has_reserved := true;
        lane[l].reserved := b;
      end;
    end;

    -- Sweeper, in cycles without an allocator table write. One brick out of
    -- three in the pool stands for the slice's four out of 256.
    if !served & pool_count() < FREE_RESERVE & evict_fill < EVICT_DEPTH then
      if brick[hand].state = LIVE & !pending_holds(hand) then
        if reference[hand] then
          reference[hand] := false;
        else
          for t : set_t do
            for x : way_t do
              if table[t][x].valid & table[t][x].brick = hand then
                undefine table[t][x];
                table[t][x].valid := false;
              end;
            end;
          end;
          brick[hand].state := DRAIN;
          evict_queue[evict_fill] := hand;
          evict_fill := evict_fill + 1;
        end;
      end;
      hand := (hand + 1) % BRICK_COUNT;
    end;

    -- Pending entries retire once the table write is visible to every probe
    for l : lane_t do
      for i := 0 to PENDING_DEPTH-1 do
        if lane[l].pending[i].valid & lane[l].pending[i].visible then
          if lane[l].pending[i].age = VISIBLE_DELAY then
            undefine lane[l].pending[i];
            lane[l].pending[i].valid := false;
          else
            lane[l].pending[i].age := lane[l].pending[i].age + 1;
          end;
        end;
      end;
    end;

    -- Table read for new updates. A lane takes an update only into an empty
    -- probe, and the read sees the set as it stood before this cycle's
    -- table write.
    pushes[0] := push0;
    pushes[1] := push1;
    for l : lane_t do
      if pushes[l] != 0 then
        k := lane_key(l, pushes[l]);
        assert !lane[l].probe.valid "probe overrun";
        lane[l].probe.valid := true;
        lane[l].probe.key := k;
        lane[l].probe.snapshot := old_table[key_set(k)];
        lane[l].probe.waiting := false;
        in_flight[k] := in_flight[k] + 1;
      end;
    end;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "no key in two ways"
  forall s : set_t do forall w : way_t do forall x : way_t do
    (w != x & table[s][w].valid & table[s][x].valid) -> table[s][w].key != table[s][x].key
  end end end;

invariant "no brick in two ways"
  forall s : set_t do forall w : way_t do forall t : set_t do forall x : way_t do
    ((s != t | w != x) & table[s][w].valid & table[t][x].valid)
      -> table[s][w].brick != table[t][x].brick
  end end end end;

invariant "no key maps to two bricks"
  forall l : lane_t do forall i : 0..PENDING_DEPTH-1 do
    lane[l].pending[i].valid & lane[l].pending[i].visible
      -> (match_way(table[key_set(lane[l].pending[i].key)], lane[l].pending[i].key) = -1
          | match_way(table[key_set(lane[l].pending[i].key)], lane[l].pending[i].key) = lane[l].pending[i].brick)
  end end;

invariant "no update lost when the slice drains"
  (forall l : lane_t do
     !lane[l].probe.valid & !lane[l].issue.valid
     & !lane[l].read.valid & !lane[l].write.valid
   end)
    -> (forall k : key_t do in_flight[k] = 0 end);
