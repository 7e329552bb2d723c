-- ---------------------------------------------------------------------------
-- brick_pipeline.m
-- Slice probe, allocator and update pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  LANE_COUNT    : 2;
  WAY_COUNT     : 2;
  BRICK_COUNT   : 3;
  KEY_COUNT     : 3;
  QUEUE_DEPTH   : 2;
  VALUE_MOD     : 2;
  FREE_RESERVE  : 1;

  -- Updates in flight between the read stage and the write-back. Deeper
  -- lanes do not finish within the run limit.
  LANE0_LIMIT   : 2;
  LANE1_LIMIT   : 3;
  SLICE_LIMIT   : 3;

  GRANT_EVICTOR : 2;
  GRANT_IDLE    : 3;

type
  lane_t   : 0..LANE_COUNT-1;
  way_t    : 0..WAY_COUNT-1;
  brick_t  : 0..BRICK_COUNT-1;
  key_t    : 0..KEY_COUNT-1;
  value_t  : 0..VALUE_MOD-1;
  option_t : -1..BRICK_COUNT-1;
  search_t : -1..WAY_COUNT-1;
  count_t  : 0..BRICK_COUNT;
  push_t   : 0..2;
  grant_t  : 0..3;

  way_state_t : record
    valid : boolean;
    key   : key_t;
    brick : brick_t;
  end;

  set_state_t : array [way_t] of way_state_t;

  -- Table write of one cycle, with the eviction queue push that goes with it
  write_t : record
    valid      : boolean;
    way        : way_t;
    word       : way_state_t;
    push       : boolean;
    push_brick : brick_t;
  end;

  read_stage_t : record
    valid : boolean;
    key   : key_t;
    copy  : set_state_t;
  end;

  probe_state_t : enum { COMPARE, REQUEST, ALLOCATED, INITIALIZED };

  compare_stage_t : record
    valid : boolean;
    key   : key_t;
    state : probe_state_t;
    copy  : set_state_t;
    full  : boolean;
    brick : brick_t;
  end;

  update_t : record
    valid : boolean;
    key   : key_t;
    brick : brick_t;
    value : value_t;
  end;

  lane_state_t : record
    read    : read_stage_t;
    compare : compare_stage_t;
    issue   : update_t;
    s1      : update_t;
    s2      : update_t;
    s3      : update_t;
    s4      : update_t;
  end;

  -- Allocator take and choice registers of one lane
  look_t : record
    valid      : boolean;
    full       : boolean;
    key        : key_t;
    way_valid  : array [way_t] of boolean;
    brick      : array [way_t] of brick_t;
    held       : array [way_t] of boolean;
    referenced : array [way_t] of boolean;
    last       : way_t;
  end;

  choice_t : record
    valid      : boolean;
    full       : boolean;
    key        : key_t;
    empty      : boolean;
    has_victim : boolean;
    way        : way_t;
    victim     : brick_t;
    cleared    : array [brick_t] of boolean;
  end;

  grant_record_t : record
    valid   : boolean;
    evicted : boolean;
    brick   : brick_t;
  end;

  init_t : record
    valid : boolean;
    brick : brick_t;
    key   : key_t;
    lane  : lane_t;
  end;

  reserve_t : record
    valid : boolean;
    brick : brick_t;
  end;

  evictor_state_t : enum { IDLE, WAIT, CAPTURE, DONE };

var
  lane         : array [lane_t] of lane_state_t;
  table        : set_state_t;
  pending      : write_t;
  prior        : write_t;

  look         : array [lane_t] of look_t;
  choice       : array [lane_t] of choice_t;
  grant        : array [lane_t] of grant_record_t;
  init         : init_t;
  init_held    : boolean;

  live         : array [brick_t] of boolean;
  reference    : array [brick_t] of boolean;
  back_way     : array [brick_t] of way_t;
  last_victim  : way_t;
  hand         : brick_t;
  draining     : count_t;

  free         : array [brick_t] of boolean;
  next_valid   : boolean;
  next_brick   : brick_t;
  reserve      : array [lane_t] of reserve_t;

  queue        : array [0..QUEUE_DEPTH-1] of brick_t;
  queue_count  : 0..QUEUE_DEPTH;
  evictor      : evictor_state_t;
  evict_brick  : brick_t;

  memory_value : array [brick_t] of value_t;
  memory_key   : array [brick_t] of key_t;

  owner        : array [brick_t] of key_t;
  read_out     : array [brick_t] of boolean;
  in_flight    : array [key_t] of 0..7;

-- ===========================================================================
-- Key map
-- ===========================================================================

-- Keys 0 and 1 are twins that differ only in the home lane. All three keys
-- share the one set, which has two ways, so it overflows.
function lane_key(l : lane_t; choice_value : push_t) : key_t;
begin
  if l = 1 then
    return 1;
  end;
  if choice_value = 1 then
    return 0;
  end;
  return 2;
end;

-- ===========================================================================
-- Set functions
-- ===========================================================================

function match_way(ways : set_state_t; k : key_t) : option_t;
begin
  for w : way_t do
    if ways[w].valid then
      if ways[w].key = k then
        return ways[w].brick;
      end;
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

function same_set(a : set_state_t; b : set_state_t) : boolean;
begin
  for w : way_t do
    if a[w].valid != b[w].valid then
      return false;
    end;
    if a[w].valid then
      if a[w].key != b[w].key | a[w].brick != b[w].brick then
        return false;
      end;
    end;
  end;
  return true;
end;

-- A set copy takes the table write of the cycle at the cycle's end, which is
-- where the slice's patch with the previous cycle's write takes effect.
procedure patch(var ways : set_state_t);
begin
  if pending.valid then
    ways[pending.way] := pending.word;
  end;
end;

procedure clear_update(var u : update_t);
begin
  undefine u;
  u.valid := false;
end;

-- ===========================================================================
-- Lane functions
-- ===========================================================================

function lane_count(l : lane_t) : 0..7;
var n : 0..7;
begin
  n := 0;
  if lane[l].read.valid then n := n + 1; end;
  if lane[l].compare.valid then n := n + 1; end;
  if lane[l].issue.valid then n := n + 1; end;
  if lane[l].s1.valid then n := n + 1; end;
  if lane[l].s2.valid then n := n + 1; end;
  if lane[l].s3.valid then n := n + 1; end;
  if lane[l].s4.valid then n := n + 1; end;
  return n;
end;

function init_accept(l : lane_t) : boolean;
begin
  return init.valid & !init_held & init.lane = l;
end;

function compare_go(l : lane_t) : boolean;
begin
  if !lane[l].compare.valid then
    return false;
  end;
  switch lane[l].compare.state
  case COMPARE:
    return match_way(lane[l].compare.copy, lane[l].compare.key) != -1;
  case ALLOCATED:
    return init_accept(l);
  case INITIALIZED:
    return true;
  else
  end;
  return false;
end;

function issue_load(l : lane_t; bank_user : grant_t) : boolean;
begin
  return compare_go(l) & (!lane[l].issue.valid | bank_user = l);
end;

function compare_free(l : lane_t; bank_user : grant_t) : boolean;
begin
  return !lane[l].compare.valid | issue_load(l, bank_user);
end;

function lane_ready(l : lane_t; bank_user : grant_t) : boolean;
begin
  return !lane[l].read.valid | compare_free(l, bank_user);
end;

function request_valid(l : lane_t) : boolean;
begin
  if !lane[l].compare.valid then
    return false;
  end;
  if lane[l].compare.state = REQUEST then
    return true;
  end;
  return lane[l].compare.state = COMPARE
         & match_way(lane[l].compare.copy, lane[l].compare.key) = -1
         & (!has_invalid(lane[l].compare.copy) | reserve[l].valid);
end;

function request_full(l : lane_t) : boolean;
begin
  if lane[l].compare.state = REQUEST then
    return lane[l].compare.full;
  end;
  return !has_invalid(lane[l].compare.copy);
end;

-- A brick that an allocation holds until its first issue
function allocation_holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    if lane[l].compare.valid
       & (lane[l].compare.state = ALLOCATED | lane[l].compare.state = INITIALIZED) then
      if lane[l].compare.brick = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function issue_holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    if lane[l].issue.valid then
      if lane[l].issue.brick = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Evictor hold: update stages 1 to 3. Stage 4 writes before the read looks.
function payload_holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    if lane[l].s1.valid then if lane[l].s1.brick = b then return true; end; end;
    if lane[l].s2.valid then if lane[l].s2.brick = b then return true; end; end;
    if lane[l].s3.valid then if lane[l].s3.brick = b then return true; end; end;
  end;
  return false;
end;

-- Any update still on its way to the brick, for the eviction read check
function any_holder(b : brick_t) : boolean;
begin
  for l : lane_t do
    if lane[l].compare.valid & lane[l].compare.state = COMPARE then
      if match_way(lane[l].compare.copy, lane[l].compare.key) = b then
        return true;
      end;
    end;
  end;
  return issue_holds(b) | payload_holds(b);
end;

function granted(b : brick_t) : boolean;
begin
  for l : lane_t do
    if grant[l].valid then
      if grant[l].brick = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Pool, reserve, table, eviction path or a reused victim after its read
function places(b : brick_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if free[b] then n := n + 1; end;
  if live[b] then n := n + 1; end;
  for l : lane_t do
    if reserve[l].valid then
      if reserve[l].brick = b then n := n + 1; end;
    end;
    if grant[l].valid & grant[l].evicted then
      if grant[l].brick = b then n := n + 1; end;
    end;
  end;
  if pending.push then
    if pending.push_brick = b then n := n + 1; end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i] = b then n := n + 1; end;
    end;
  end;
  if evictor != IDLE then
    if evict_brick = b then n := n + 1; end;
  end;
  return n;
end;

function evictor_can_read() : boolean;
begin
  return evictor = WAIT & !payload_holds(evict_brick);
end;

-- ===========================================================================
-- Allocator functions
-- ===========================================================================

function free_count() : count_t;
var n : count_t;
begin
  n := 0;
  for b : brick_t do
    if free[b] then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free() : option_t;
begin
  for b : brick_t do
    if free[b] then
      return b;
    end;
  end;
  return -1;
end;

function deciding() : boolean;
begin
  for l : lane_t do
    if look[l].valid | choice[l].valid then
      return true;
    end;
  end;
  return false;
end;

function queue_room() : boolean;
var n : 0..QUEUE_DEPTH+1;
begin
  n := queue_count;
  if pending.push then
    n := n + 1;
  end;
  return n < QUEUE_DEPTH;
end;

-- Victim choice from the take registers. The ways rewritten by the take
-- cycle's write (prior) and by this cycle's write (pending, only ever a
-- sweeper drop) are never candidates.
procedure choose(l : lane_t; var c : choice_t);
var way_valid : boolean;
var candidate : array [way_t] of boolean;
var by_prior  : boolean;
var by_pending : boolean;
var victim_way : search_t;
var empty_way : search_t;
var w : way_t;
begin
  undefine c;
  c.valid := true;
  empty_way := -1;
  victim_way := -1;
  for x : way_t do
    by_prior := prior.valid & prior.way = x;
    by_pending := pending.valid & pending.way = x;
    if by_pending then
      assert !pending.word.valid "allocation written between take and choice";
      way_valid := false;
    elsif by_prior then
      way_valid := prior.word.valid;
    else
      way_valid := look[l].way_valid[x];
    end;
    candidate[x] := look[l].way_valid[x] & !by_prior & !by_pending;
    if candidate[x] then
      candidate[x] := !look[l].held[x];
    end;
    if !way_valid & empty_way = -1 then
      empty_way := x;
    end;
    if candidate[x] & victim_way = -1 then
      if !look[l].referenced[x] then
        victim_way := x;
      end;
    end;
  end;

  c.full := look[l].full;
  c.key := look[l].key;
  c.empty := empty_way != -1;
  if !c.empty then
    for x : brick_t do
      c.cleared[x] := false;
    end;
  end;
  if victim_way = -1 then
    -- Every candidate referenced: clear them and take the way after the last
    -- victim
    w := look[l].last;
    for i := 1 to WAY_COUNT do
      w := (w + 1) % WAY_COUNT;
      if victim_way = -1 & candidate[w] then
        victim_way := w;
      end;
    end;
    if !c.empty then
      for x : way_t do
        if candidate[x] then
          c.cleared[look[l].brick[x]] := true;
        end;
      end;
    end;
  end;
  c.has_victim := victim_way != -1;
  if c.empty then
    c.way := empty_way;
  elsif victim_way != -1 then
    c.way := victim_way;
    c.victim := look[l].brick[victim_way];
  end;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine lane;
  for l : lane_t do
    lane[l].read.valid := false;
    lane[l].compare.valid := false;
    clear_update(lane[l].issue);
    clear_update(lane[l].s1);
    clear_update(lane[l].s2);
    clear_update(lane[l].s3);
    clear_update(lane[l].s4);
  end;

  undefine table;
  for w : way_t do
    table[w].valid := false;
  end;
  undefine pending;
  pending.valid := false;
  pending.push := false;
  undefine prior;
  prior.valid := false;
  prior.push := false;

  undefine look;
  undefine choice;
  undefine grant;
  for l : lane_t do
    look[l].valid := false;
    choice[l].valid := false;
    grant[l].valid := false;
  end;
  undefine init;
  init.valid := false;
  init_held := false;

  for b : brick_t do
    live[b] := false;
    reference[b] := false;
    free[b] := true;
    read_out[b] := false;
  end;
  undefine back_way;
  last_victim := WAY_COUNT - 1;
  hand := 0;
  draining := 0;

  next_valid := false;
  undefine next_brick;
  undefine reserve;
  for l : lane_t do
    reserve[l].valid := false;
  end;

  undefine queue;
  queue_count := 0;
  evictor := IDLE;
  undefine evict_brick;

  -- Power-up bank contents are unknown, so a read of a brick that has not
  -- been initialized fails. An evicted brick is undefined again.
  undefine memory_value;
  undefine memory_key;
  undefine owner;

  for k : key_t do
    in_flight[k] := 0;
  end;
end;

-- ===========================================================================
-- Clock
-- ===========================================================================

-- One rule firing is one clock cycle. push0 and push1 choose the update that
-- a lane pops into its read stage (0 for none, lane 1 has only key 1), and
-- bank chooses the bank's user: lane 0, lane 1, the evictor or none. A cycle
-- without a user writes a held init word, and it is taken only then or when
-- nobody asks.
ruleset push0 : push_t; push1 : push_t; bank : grant_t do
  rule "cycle"
    (bank < LANE_COUNT -> lane[bank].issue.valid)
    & (bank = GRANT_EVICTOR -> evictor_can_read())
    & (bank = GRANT_IDLE -> (init_held
         | !(lane[0].issue.valid | lane[1].issue.valid | evictor_can_read())))
    & (push0 != 0 -> (lane_ready(0, bank) & lane_count(0) < LANE0_LIMIT))
    & (push1 != 0 -> (lane_ready(1, bank) & lane_count(1) < LANE1_LIMIT))
    & lane_count(0) + lane_count(1) + (push0 != 0 ? 1 : 0) + (push1 != 0 ? 1 : 0) <= SLICE_LIMIT
    & push1 != 2
  ==>
  var pushes        : array [lane_t] of push_t;
  var accepts       : array [lane_t] of boolean;
  var loads         : array [lane_t] of boolean;
  var moves         : array [lane_t] of boolean;
  var requests      : array [lane_t] of boolean;
  var fulls         : array [lane_t] of boolean;
  var touch         : array [lane_t] of boolean;
  var touch_brick   : array [lane_t] of brick_t;
  var load_brick    : array [lane_t] of brick_t;
  var base          : array [lane_t] of value_t;
  var result        : array [lane_t] of value_t;
  var next_look     : array [lane_t] of look_t;
  var next_choice   : array [lane_t] of choice_t;
  var next_pending  : write_t;
  var set_bit       : array [brick_t] of boolean;
  var clear_bit     : array [brick_t] of boolean;
  var referenced    : boolean;
  var take          : boolean;
  var sweep_on      : boolean;
  var sweep_clear   : boolean;
  var sweep_take    : boolean;
  var hand_free     : boolean;
  var init_free     : boolean;
  var reinit        : boolean;
  var reinit_lane   : lane_t;
  var served        : boolean;
  var serve_lane    : lane_t;
  var serve_key     : key_t;
  var serve_way     : way_t;
  var evicts        : boolean;
  var retag         : boolean;
  var use_reserve   : boolean;
  var served_brick  : brick_t;
  var victim        : brick_t;
  var pool_take     : boolean;
  var refill        : boolean;
  var refill_lane   : lane_t;
  var scan          : option_t;
  var done          : boolean;
  var released      : boolean;
  var accepted      : boolean;
  var k             : key_t;
  var b             : option_t;
  begin
    pushes[0] := push0;
    pushes[1] := push1;

    -- -----------------------------------------------------------------------
    -- Probe
    -- -----------------------------------------------------------------------

    for l : lane_t do
      if lane[l].read.valid then
        assert same_set(lane[l].read.copy, table) "read stage set copy out of date";
      end;
      if lane[l].compare.valid then
        assert same_set(lane[l].compare.copy, table) "compare stage set copy out of date";
      end;
      accepts[l] := init_accept(l);
      loads[l] := issue_load(l, bank);
      moves[l] := lane[l].read.valid & compare_free(l, bank);
      requests[l] := request_valid(l);
      if requests[l] then
        fulls[l] := request_full(l);
      end;
      touch[l] := loads[l] & lane[l].compare.state = COMPARE;
      if loads[l] then
        if touch[l] then
          load_brick[l] := match_way(lane[l].compare.copy, lane[l].compare.key);
          touch_brick[l] := load_brick[l];
        else
          load_brick[l] := lane[l].compare.brick;
        end;
      end;
    end;

    -- -----------------------------------------------------------------------
    -- Sweeper
    -- -----------------------------------------------------------------------

    -- The sweeper counts only the pool and the bricks draining into it, and
    -- rests while a choice or decision is under way.
    sweep_on := !deciding() & free_count() + draining < FREE_RESERVE;
    hand_free := live[hand] & !allocation_holds(hand);
    sweep_clear := sweep_on & hand_free & reference[hand];
    sweep_take := sweep_on & hand_free & !reference[hand] & queue_room();

    -- -----------------------------------------------------------------------
    -- Take
    -- -----------------------------------------------------------------------

    -- The reference bits fold in this cycle's sweeper clear and hits
    take := !deciding();
    for l : lane_t do
      undefine next_look[l];
      next_look[l].valid := take & requests[l];
      if next_look[l].valid then
        next_look[l].full := fulls[l];
        next_look[l].key := lane[l].compare.key;
        next_look[l].last := last_victim;
        for w : way_t do
          next_look[l].way_valid[w] := lane[l].compare.copy[w].valid;
          if next_look[l].way_valid[w] then
            b := lane[l].compare.copy[w].brick;
            next_look[l].brick[w] := b;
            next_look[l].held[w] := allocation_holds(b);
            referenced := reference[b] & !(sweep_clear & hand = b);
            for t : lane_t do
              if touch[t] then
                if touch_brick[t] = b then
                  referenced := true;
                end;
              end;
            end;
            next_look[l].referenced[w] := referenced;
          end;
        end;
      end;
    end;

    -- -----------------------------------------------------------------------
    -- Choose
    -- -----------------------------------------------------------------------

    for l : lane_t do
      if look[l].valid then
        choose(l, next_choice[l]);
      else
        undefine next_choice[l];
        next_choice[l].valid := false;
      end;
    end;

    -- -----------------------------------------------------------------------
    -- Decide
    -- -----------------------------------------------------------------------

    init_free := !init.valid | !init_held;

    -- A reused victim is initialized in place of this cycle's service
    reinit := false;
    for l := LANE_COUNT-1 to 0 by -1 do
      if grant[l].valid & grant[l].evicted then
        reinit := init_free;
        reinit_lane := l;
      end;
    end;

    served := false;
    for l := LANE_COUNT-1 to 0 by -1 do
      if choice[l].valid & !reinit then
        if choice[l].empty then
          if init_free & (!choice[l].full | reserve[l].valid | next_valid) then
            served := true;
            serve_lane := l;
          end;
        elsif choice[l].has_victim & queue_room() & (choice[l].full | init_free) then
          served := true;
          serve_lane := l;
        end;
      end;
    end;

    for x : brick_t do
      set_bit[x] := false;
      clear_bit[x] := sweep_clear & hand = x;
    end;
    for l : lane_t do
      if touch[l] then
        set_bit[touch_brick[l]] := true;
      end;
    end;

    pool_take := false;
    evicts := false;
    retag := false;
    use_reserve := false;
    if served then
      -- The slice reloads the take registers in every cycle and decides from
      -- the second load. The model carries the take cycle's key and full flag
      -- instead, which are equal because the compare stage holds its miss.
      assert requests[serve_lane] & lane[serve_lane].compare.state = REQUEST
             "decision for a lane without a request";
      assert lane[serve_lane].compare.key = choice[serve_lane].key
             & lane[serve_lane].compare.full = choice[serve_lane].full
             "take registers differ from the request at the decision";
      assert match_way(table, choice[serve_lane].key) = -1 "miss for a resident key";

      serve_key := choice[serve_lane].key;
      serve_way := choice[serve_lane].way;
      evicts := !choice[serve_lane].empty;
      retag := evicts & choice[serve_lane].full;
      use_reserve := !retag & (!choice[serve_lane].full | reserve[serve_lane].valid);
      if evicts then
        victim := choice[serve_lane].victim;
        for x : brick_t do
          if choice[serve_lane].cleared[x] then
            clear_bit[x] := true;
          end;
        end;
      end;
      if retag then
        served_brick := victim;
      elsif use_reserve then
        assert reserve[serve_lane].valid "miss that saw a free way has no reserved brick";
        served_brick := reserve[serve_lane].brick;
      else
        assert next_valid "take from an empty free pool";
        served_brick := next_brick;
        pool_take := true;
      end;
    end;

    -- -----------------------------------------------------------------------
    -- Reserve refill, one lane a cycle, lane 0 first
    -- -----------------------------------------------------------------------

    refill := false;
    for l := LANE_COUNT-1 to 0 by -1 do
      if !reserve[l].valid then
        refill_lane := l;
        refill := next_valid & !pool_take;
      end;
    end;
    scan := first_free();

    -- -----------------------------------------------------------------------
    -- Evictor
    -- -----------------------------------------------------------------------

    done := evictor = DONE;
    released := done;
    if done then
      for l : lane_t do
        if grant[l].valid then
          if grant[l].brick = evict_brick then
            released := false;
          end;
        end;
      end;
    end;

    -- A request leaves the queue only while no issue register holds its brick
    accepted := evictor = IDLE & queue_count > 0;
    if accepted then
      accepted := !issue_holds(queue[0]);
    end;

    if bank = GRANT_EVICTOR then
      assert !any_holder(evict_brick) "eviction read while an update holds the brick";
    end;

    -- -----------------------------------------------------------------------
    -- Stage 1 read with forwarding, stage 2 merge and add
    -- -----------------------------------------------------------------------

    for l : lane_t do
      if lane[l].s1.valid then
        b := lane[l].s1.brick;
        if lane[l].s3.valid & lane[l].s3.brick = b then
          base[l] := lane[l].s3.value;
        elsif lane[l].s4.valid & lane[l].s4.brick = b then
          base[l] := lane[l].s4.value;
        else
          assert !isundefined(memory_value[b]) "update reads an uninitialized brick";
          assert memory_key[b] = lane[l].s1.key "update reads a brick initialized for another key";
          base[l] := memory_value[b];
        end;
      end;
      if lane[l].s2.valid then
        if lane[l].s3.valid & lane[l].s3.brick = lane[l].s2.brick then
          result[l] := (lane[l].s3.value + 1) % VALUE_MOD;
        else
          result[l] := (lane[l].s2.value + 1) % VALUE_MOD;
        end;
      end;
    end;

    -- =======================================================================
    -- Registers
    -- =======================================================================

    -- Stage 4 write-back
    for l : lane_t do
      if lane[l].s4.valid then
        b := lane[l].s4.brick;
        k := lane[l].s4.key;
        assert !isundefined(owner[b]) "update lands in a brick that is not allocated";
        assert owner[b] = k "update lands in another key's brick";
        assert !read_out[b] "update after its brick was read for eviction";
        assert !isundefined(memory_value[b]) "write-back to an uninitialized brick";
        assert lane[l].s4.value = (memory_value[b] + 1) % VALUE_MOD
               "update lost in the read-modify-write";
        memory_value[b] := lane[l].s4.value;
        in_flight[k] := in_flight[k] - 1;
      end;
    end;

    -- Payload stages
    for l : lane_t do
      lane[l].s4 := lane[l].s3;
      if lane[l].s2.valid then
        lane[l].s3 := lane[l].s2;
        lane[l].s3.value := result[l];
      else
        clear_update(lane[l].s3);
      end;
      if lane[l].s1.valid then
        lane[l].s2 := lane[l].s1;
        lane[l].s2.value := base[l];
      else
        clear_update(lane[l].s2);
      end;
      if bank = l then
        lane[l].s1 := lane[l].issue;
      else
        clear_update(lane[l].s1);
      end;
    end;

    -- Evictor. The word read in one cycle returns in the next, and the
    -- request is done in the cycle after that.
    switch evictor
    case WAIT:
      if bank = GRANT_EVICTOR then
        read_out[evict_brick] := true;
        evictor := CAPTURE;
      end;
    case CAPTURE:
      assert !isundefined(memory_value[evict_brick]) "eviction of an uninitialized brick";
      assert memory_key[evict_brick] = owner[evict_brick] "eviction reads another key's word";
      evictor := DONE;
    case DONE:
      for l : lane_t do
        if grant[l].valid then
          if grant[l].brick = evict_brick then
            grant[l].evicted := true;
          end;
        end;
      end;
      if released then
        free[evict_brick] := true;
        draining := draining - 1;
      end;
      read_out[evict_brick] := false;
      undefine memory_value[evict_brick];
      undefine memory_key[evict_brick];
      undefine owner[evict_brick];
      evictor := IDLE;
      undefine evict_brick;
    else
    end;

    -- Eviction queue
    if accepted then
      evict_brick := queue[0];
      evictor := WAIT;
      for i := 0 to QUEUE_DEPTH-2 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        end;
      end;
      undefine queue[queue_count-1];
      queue_count := queue_count - 1;
    end;
    if pending.push then
      assert queue_count < QUEUE_DEPTH "eviction queue overflow";
      queue[queue_count] := pending.push_brick;
      queue_count := queue_count + 1;
    end;

    -- Init word. An accepted word is forwarded to every later read, and
    -- buffered words of the brick's earlier contents are dropped.
    if init.valid & !init_held then
      memory_value[init.brick] := 0;
      memory_key[init.brick] := init.key;
      init_held := true;
    elsif bank = GRANT_IDLE then
      init_held := false;
    end;

    -- Take and choice registers
    look := next_look;
    choice := next_choice;

    -- Service
    undefine next_pending;
    next_pending.valid := false;
    next_pending.push := false;

    if init_free then
      undefine init;
      init.valid := false;
    end;

    if served then
      next_pending.valid := true;
      next_pending.way := serve_way;
      next_pending.word.valid := true;
      next_pending.word.key := serve_key;
      next_pending.word.brick := served_brick;
      next_pending.push := evicts;
      set_bit[served_brick] := true;
      if evicts then
        next_pending.push_brick := victim;
        live[victim] := false;
        last_victim := serve_way;
      end;
      if retag then
        grant[serve_lane].valid := true;
        grant[serve_lane].evicted := false;
        grant[serve_lane].brick := served_brick;
      else
        live[served_brick] := true;
        back_way[served_brick] := serve_way;
        owner[served_brick] := serve_key;
        read_out[served_brick] := false;
        init.valid := true;
        init.brick := served_brick;
        init.key := serve_key;
        init.lane := serve_lane;
        if evicts then
          draining := draining + 1;
        end;
        if use_reserve then
          undefine reserve[serve_lane];
          reserve[serve_lane].valid := false;
        end;
      end;
    elsif reinit then
      b := grant[reinit_lane].brick;
      live[b] := true;
      set_bit[b] := true;
      owner[b] := lane[reinit_lane].compare.key;
      init.valid := true;
      init.brick := b;
      init.key := lane[reinit_lane].compare.key;
      init.lane := reinit_lane;
      undefine grant[reinit_lane];
      grant[reinit_lane].valid := false;
    end;

    -- Sweeper drop through the brick's back-pointer
    if sweep_take then
      next_pending.valid := true;
      next_pending.way := back_way[hand];
      next_pending.word.valid := false;
      next_pending.push := true;
      next_pending.push_brick := hand;
      live[hand] := false;
      draining := draining + 1;
    end;

    -- A hit or an allocation sets the bit after any clear of the same cycle
    for x : brick_t do
      if set_bit[x] then
        reference[x] := true;
      elsif clear_bit[x] then
        reference[x] := false;
      end;
    end;

    if sweep_on & (sweep_take | !(hand_free & !reference[hand])) then
      hand := (hand + 1) % BRICK_COUNT;
    end;

    -- The bit and back-pointer of a brick out of the table are never read
    -- again before its next allocation sets them, so they are dropped.
    for x : brick_t do
      if !live[x] then
        reference[x] := false;
        if !granted(x) then
          undefine back_way[x];
        end;
      end;
    end;

    -- Pool. The search sees a released brick only in the next cycle.
    if pool_take | refill then
      free[next_brick] := false;
      if refill then
        reserve[refill_lane].valid := true;
        reserve[refill_lane].brick := next_brick;
      end;
      next_valid := false;
      undefine next_brick;
    elsif !next_valid & scan != -1 then
      next_valid := true;
      next_brick := scan;
    end;

    -- Probe stages and issue register
    for l : lane_t do
      if !lane[l].issue.valid | bank = l then
        if loads[l] then
          lane[l].issue.valid := true;
          lane[l].issue.key := lane[l].compare.key;
          lane[l].issue.brick := load_brick[l];
          undefine lane[l].issue.value;
        else
          clear_update(lane[l].issue);
        end;
      end;

      if loads[l] | !lane[l].compare.valid then
        if moves[l] then
          lane[l].compare.valid := true;
          lane[l].compare.key := lane[l].read.key;
          lane[l].compare.state := COMPARE;
          lane[l].compare.copy := lane[l].read.copy;
          undefine lane[l].compare.full;
          undefine lane[l].compare.brick;
        else
          undefine lane[l].compare;
          lane[l].compare.valid := false;
        end;
      else
        switch lane[l].compare.state
        case COMPARE:
          if requests[l] then
            lane[l].compare.full := fulls[l];
            lane[l].compare.state := REQUEST;
          end;
        case REQUEST:
          if served & serve_lane = l then
            lane[l].compare.state := ALLOCATED;
            lane[l].compare.brick := served_brick;
            undefine lane[l].compare.full;
          end;
        case ALLOCATED:
          if accepts[l] then
            lane[l].compare.state := INITIALIZED;
          end;
        else
        end;
      end;
      if lane[l].compare.valid then
        patch(lane[l].compare.copy);
      end;

      -- The table read returns the set as it stood before this cycle's write
      if pushes[l] != 0 then
        k := lane_key(l, pushes[l]);
        lane[l].read.valid := true;
        lane[l].read.key := k;
        lane[l].read.copy := table;
        in_flight[k] := in_flight[k] + 1;
      elsif moves[l] then
        undefine lane[l].read;
        lane[l].read.valid := false;
      end;
      if lane[l].read.valid then
        patch(lane[l].read.copy);
      end;
    end;

    -- Table write
    if pending.valid then
      table[pending.way] := pending.word;
    end;
    prior := pending;
    prior.push := false;
    undefine prior.push_brick;
    pending := next_pending;
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "no key in two ways"
  forall w : way_t do forall x : way_t do
    (w != x & table[w].valid & table[x].valid) -> table[w].key != table[x].key
  end end;

invariant "no brick in two ways"
  forall w : way_t do forall x : way_t do
    (w != x & table[w].valid & table[x].valid) -> table[w].brick != table[x].brick
  end end;

invariant "every brick in exactly one place"
  forall b : brick_t do places(b) = 1 end;

invariant "no key maps to two bricks"
  forall l : lane_t do
    (lane[l].compare.valid
     & (lane[l].compare.state = ALLOCATED | lane[l].compare.state = INITIALIZED))
      -> (match_way(table, lane[l].compare.key) = -1
          | match_way(table, lane[l].compare.key) = lane[l].compare.brick)
  end;

invariant "no update lost when the slice drains"
  (forall l : lane_t do lane_count(l) = 0 end)
    -> (forall k : key_t do in_flight[k] = 0 end);
