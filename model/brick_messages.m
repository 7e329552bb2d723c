-- ---------------------------------------------------------------------------
-- brick_messages.m
-- Brick-table protocol as message exchanges
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  LANE_COUNT    : 2;
  SET_COUNT     : 2;
  WAY_COUNT     : 2;
  BRICK_COUNT   : 3;
  KEY_COUNT     : 4;
  VOXEL_COUNT   : 1;
  QUEUE_DEPTH   : 1;
  CHANNEL_DEPTH : 2;
  FREE_RESERVE  : 1;

type
  lane_t    : 0..LANE_COUNT-1;
  set_t     : 0..SET_COUNT-1;
  way_t     : 0..WAY_COUNT-1;
  brick_t   : 0..BRICK_COUNT-1;
  key_t     : 0..KEY_COUNT-1;
  voxel_t   : 0..VOXEL_COUNT-1;
  count_t   : 0..QUEUE_DEPTH+CHANNEL_DEPTH;
  fill_t    : 0..CHANNEL_DEPTH;
  depth_t   : 0..QUEUE_DEPTH;
  search_t  : -1..WAY_COUNT-1;

-- ===========================================================================
-- Messages and channels
-- ===========================================================================

  kind_t : enum {
    ALLOC,          -- lane to allocator: miss, with or without a brick
    RESERVE,        -- allocator to lane: next reserved free brick
    READY,          -- allocator to lane: brick initialized, table written
    GRANT,          -- allocator to lane: victim brick reused after its read
    INIT,           -- allocator to payload: zero word and coordinate
    INIT_ACK,       -- payload to allocator
    ISSUE,          -- lane to payload: one voxel update
    EVICT_REQUEST,  -- allocator to evictor
    EVICT_DONE      -- evictor to allocator: all words read
  };

  message_t : record
    kind  : kind_t;
    key   : key_t;
    brick : brick_t;
    voxel : voxel_t;
    full  : boolean;
  end;

  channel_t : record
    fill  : fill_t;
    entry : array [0..CHANNEL_DEPTH-1] of message_t;
  end;

-- ===========================================================================
-- Agents
-- ===========================================================================

  update_t : record
    key   : key_t;
    voxel : voxel_t;
  end;

  head_t : enum { RUN, WAIT_READY, WAIT_GRANT };

  lane_state_t : record
    queue        : array [0..QUEUE_DEPTH-1] of update_t;
    fill         : depth_t;
    head         : head_t;
    wait_brick   : brick_t;
    has_reserved : boolean;
    reserved     : brick_t;
    asked        : boolean;
  end;

  way_state_t : record
    valid : boolean;
    key   : key_t;
    brick : brick_t;
  end;

  brick_state_t : enum { FREE, RESERVED, ALLOCATING, ISSUING, LIVE, DRAIN, DRAIN_GRANT };

  brick_record_t : record
    state : brick_state_t;
    key   : key_t;
    grant : boolean;
  end;

  evictor_state_t : enum { IDLE, WAIT, READ };

var
  lane         : array [lane_t] of lane_state_t;
  table        : array [set_t] of array [way_t] of way_state_t;
  reference    : array [brick_t] of boolean;
  last_victim  : array [set_t] of way_t;
  hand         : brick_t;
  brick        : array [brick_t] of brick_record_t;

  to_allocator : array [lane_t] of channel_t;
  to_lane      : array [lane_t] of channel_t;
  issue        : array [lane_t] of channel_t;
  init         : channel_t;
  init_ack     : channel_t;
  evict_queue  : channel_t;
  evict_done   : channel_t;

  evictor      : evictor_state_t;
  evict_brick  : brick_t;
  evict_word   : voxel_t;

  owner        : array [brick_t] of key_t;
  read_out     : array [brick_t] of array [voxel_t] of boolean;

  in_flight    : array [key_t] of array [voxel_t] of count_t;

-- ===========================================================================
-- Key map
-- ===========================================================================

-- Keys 0 and 1 are twins that differ only in the home lane. Keys 0, 1 and 2
-- share set 0, which has two ways, so set 0 overflows.
function home_lane(k : key_t) : lane_t;
begin
  if k = 0 | k = 2 then
    return 0;
  end;
  return 1;
end;

function key_set(k : key_t) : set_t;
begin
  if k = 3 then
    return 1;
  end;
  return 0;
end;

-- ===========================================================================
-- Channel helpers
-- ===========================================================================

procedure send(var c : channel_t; m : message_t);
begin
  assert c.fill < CHANNEL_DEPTH "channel overflow";
  c.entry[c.fill] := m;
  c.fill := c.fill + 1;
end;

procedure drop_head(var c : channel_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    c.entry[i] := c.entry[i+1];
  end;
  undefine c.entry[CHANNEL_DEPTH-1];
  c.fill := c.fill - 1;
end;

function has_room(c : channel_t) : boolean;
begin
  return c.fill < CHANNEL_DEPTH;
end;

procedure post(var c : channel_t; kind : kind_t; k : key_t; b : brick_t);
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  m.key := k;
  m.brick := b;
  send(c, m);
end;

procedure post_brick(var c : channel_t; kind : kind_t; b : brick_t);
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  m.brick := b;
  send(c, m);
end;

-- ===========================================================================
-- Lookup helpers
-- ===========================================================================

function find_key(k : key_t) : search_t;
begin
  for w : way_t do
    if table[key_set(k)][w].valid & table[key_set(k)][w].key = k then
      return w;
    end;
  end;
  return -1;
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

function free_count() : 0..BRICK_COUNT;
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

function first_free() : -1..BRICK_COUNT-1;
begin
  for b : brick_t do
    if brick[b].state = FREE then
      return b;
    end;
  end;
  return -1;
end;

-- A way can be a victim only after the update that allocated its brick has
-- issued. Until then the waiting lane head holds the brick without showing in
-- the issue path.
function candidate(s : set_t; w : way_t) : boolean;
begin
  return table[s][w].valid & brick[table[s][w].brick].state = LIVE;
end;

-- Clock rule for a full set: the first candidate with a clear reference bit,
-- else clear the candidates' bits and take the next one after the last victim.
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

function set_has_candidate(s : set_t) : boolean;
begin
  for w : way_t do
    if candidate(s, w) then
      return true;
    end;
  end;
  return false;
end;

procedure start_allocation(k : key_t; b : brick_t; grant : boolean);
begin
  brick[b].state := ALLOCATING;
  brick[b].key := k;
  brick[b].grant := grant;
  reference[b] := true;
  post(init, INIT, k, b);
end;

-- Nothing in either lane's issue path may hold a brick whose words are read.
function issue_holds(b : brick_t) : boolean;
begin
  for l : lane_t do
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < issue[l].fill then
        if issue[l].entry[i].kind = ISSUE & issue[l].entry[i].brick = b then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure pop_lane(l : lane_t);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      lane[l].queue[i] := lane[l].queue[i+1];
    end;
  end;
  undefine lane[l].queue[QUEUE_DEPTH-1];
  lane[l].fill := lane[l].fill - 1;
end;

procedure issue_head(l : lane_t; b : brick_t);
var m : message_t;
begin
  assert !(evictor = READ & evict_brick = b) "update issued to a brick past its hold check";
  undefine m;
  m.kind := ISSUE;
  m.key := lane[l].queue[0].key;
  m.voxel := lane[l].queue[0].voxel;
  m.brick := b;
  send(issue[l], m);
  reference[b] := true;
  pop_lane(l);
  lane[l].head := RUN;
  undefine lane[l].wait_brick;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine lane;
  for l : lane_t do
    lane[l].fill := 0;
    lane[l].head := RUN;
    lane[l].has_reserved := false;
    lane[l].asked := false;
  end;

  for s : set_t do
    for w : way_t do
      undefine table[s][w];
      table[s][w].valid := false;
    end;
    last_victim[s] := WAY_COUNT - 1;
  end;

  for b : brick_t do
    reference[b] := false;
    undefine brick[b];
    brick[b].state := FREE;
  end;
  hand := 0;

  undefine to_allocator;
  undefine to_lane;
  undefine issue;
  undefine init;
  undefine init_ack;
  undefine evict_queue;
  undefine evict_done;
  for l : lane_t do
    to_allocator[l].fill := 0;
    to_lane[l].fill := 0;
    issue[l].fill := 0;
  end;
  init.fill := 0;
  init_ack.fill := 0;
  evict_queue.fill := 0;
  evict_done.fill := 0;

  evictor := IDLE;
  undefine evict_brick;
  undefine evict_word;

  -- Power-up payload contents are unknown, so no brick has an owner.
  undefine owner;
  for b : brick_t do
    for v : voxel_t do
      read_out[b][v] := false;
    end;
  end;

  for k : key_t do
    for v : voxel_t do
      in_flight[k][v] := 0;
    end;
  end;
end;

-- ===========================================================================
-- Lanes
-- ===========================================================================

ruleset k : key_t; v : voxel_t do
  rule "lane takes an update"
    lane[home_lane(k)].fill < QUEUE_DEPTH
  ==>
  var l : lane_t;
  begin
    l := home_lane(k);
    lane[l].queue[lane[l].fill].key := k;
    lane[l].queue[lane[l].fill].voxel := v;
    lane[l].fill := lane[l].fill + 1;
    in_flight[k][v] := in_flight[k][v] + 1;
  end;
end;

ruleset l : lane_t do
  rule "probe hit"
    lane[l].fill > 0 & lane[l].head = RUN & find_key(lane[l].queue[0].key) != -1
    & has_room(issue[l])
  ==>
  var k : key_t;
  begin
    k := lane[l].queue[0].key;
    issue_head(l, table[key_set(k)][find_key(k)].brick);
  end;

  rule "probe miss into a set with an invalid way"
    lane[l].fill > 0 & lane[l].head = RUN & find_key(lane[l].queue[0].key) = -1
    & find_invalid(key_set(lane[l].queue[0].key)) != -1
    & lane[l].has_reserved & has_room(to_allocator[l])
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := ALLOC;
    m.key := lane[l].queue[0].key;
    m.brick := lane[l].reserved;
    m.full := false;
    send(to_allocator[l], m);
    lane[l].head := WAIT_READY;
    lane[l].wait_brick := lane[l].reserved;
    lane[l].has_reserved := false;
    undefine lane[l].reserved;
  end;

  rule "probe miss into a full set"
    lane[l].fill > 0 & lane[l].head = RUN & find_key(lane[l].queue[0].key) = -1
    & find_invalid(key_set(lane[l].queue[0].key)) = -1
    & has_room(to_allocator[l])
  ==>
  var m : message_t;
  begin
    undefine m;
    m.kind := ALLOC;
    m.key := lane[l].queue[0].key;
    m.full := true;
    send(to_allocator[l], m);
    lane[l].head := WAIT_GRANT;
  end;

  rule "lane receives"
    to_lane[l].fill > 0 & (to_lane[l].entry[0].kind = RESERVE | has_room(issue[l]))
  ==>
  var m : message_t;
  begin
    m := to_lane[l].entry[0];
    switch m.kind
    case RESERVE:
      assert !lane[l].has_reserved & lane[l].asked "unexpected reserve";
      lane[l].has_reserved := true;
      lane[l].reserved := m.brick;
      lane[l].asked := false;
      drop_head(to_lane[l]);
    case READY:
      assert lane[l].head = WAIT_READY & lane[l].fill > 0 "unexpected ready";
      assert lane[l].queue[0].key = m.key & lane[l].wait_brick = m.brick "ready for another key";
      assert brick[m.brick].state = ISSUING "ready for a brick that is not allocating";
      brick[m.brick].state := LIVE;
      drop_head(to_lane[l]);
      issue_head(l, m.brick);
    case GRANT:
      assert lane[l].head = WAIT_GRANT & lane[l].fill > 0 "unexpected grant";
      assert lane[l].queue[0].key = m.key "grant for another key";
      assert brick[m.brick].state = ISSUING "grant for a brick that is not allocating";
      brick[m.brick].state := LIVE;
      drop_head(to_lane[l]);
      issue_head(l, m.brick);
    else
      error "unexpected message at a lane";
    end;
  end;
end;

-- ===========================================================================
-- Allocator and sweeper
-- ===========================================================================

ruleset l : lane_t do
  rule "allocator refills a reserved brick"
    !lane[l].has_reserved & !lane[l].asked & first_free() != -1 & has_room(to_lane[l])
  ==>
  var b : brick_t;
  begin
    b := first_free();
    brick[b].state := RESERVED;
    lane[l].asked := true;
    post_brick(to_lane[l], RESERVE, b);
  end;

  -- Misses from both lanes are served one at a time, so this rule is atomic.
  rule "allocator serves a miss"
    to_allocator[l].fill > 0 & has_room(init) & has_room(evict_queue)
  ==>
  var m : message_t;
  var s : set_t;
  var w : search_t;
  var victim : brick_t;
  var b : -1..BRICK_COUNT-1;
  begin
    m := to_allocator[l].entry[0];
    assert m.kind = ALLOC "unexpected message at the allocator";
    assert home_lane(m.key) = l "miss from the wrong lane";
    assert find_key(m.key) = -1 "miss for a resident key";
    s := key_set(m.key);
    w := find_invalid(s);

    if !m.full then
      assert brick[m.brick].state = RESERVED "miss with a brick that is not reserved";
      if w = -1 & set_has_candidate(s) then
        select_victim(s, w);
        victim := table[s][w].brick;
        brick[victim].state := DRAIN;
        post_brick(evict_queue, EVICT_REQUEST, victim);
      end;
      if w != -1 then
        table[s][w].valid := true;
        table[s][w].key := m.key;
        table[s][w].brick := m.brick;
        start_allocation(m.key, m.brick, false);
        drop_head(to_allocator[l]);
      end;
    else
      -- A way of the set may have been freed since the lane read it. The lane's
      -- own reserved brick is then used, because the pool can be empty while
      -- the lane holds the only free brick.
      if lane[l].has_reserved then
        b := lane[l].reserved;
      else
        b := first_free();
      end;
      if w != -1 & b != -1 then
        if lane[l].has_reserved then
          lane[l].has_reserved := false;
          undefine lane[l].reserved;
        end;
        table[s][w].valid := true;
        table[s][w].key := m.key;
        table[s][w].brick := b;
        start_allocation(m.key, b, true);
        drop_head(to_allocator[l]);
      elsif w = -1 & set_has_candidate(s) then
        select_victim(s, w);
        victim := table[s][w].brick;
        table[s][w].key := m.key;
        brick[victim].state := DRAIN_GRANT;
        brick[victim].key := m.key;
        brick[victim].grant := true;
        reference[victim] := true;
        post_brick(evict_queue, EVICT_REQUEST, victim);
        drop_head(to_allocator[l]);
      end;
    end;
  end;
end;

rule "allocator receives init acknowledge"
  init_ack.fill > 0 & has_room(to_lane[home_lane(brick[init_ack.entry[0].brick].key)])
==>
var b : brick_t;
var k : key_t;
begin
  b := init_ack.entry[0].brick;
  assert init_ack.entry[0].kind = INIT_ACK & brick[b].state = ALLOCATING "unexpected init acknowledge";
  k := brick[b].key;
  if brick[b].grant then
    post(to_lane[home_lane(k)], GRANT, k, b);
  else
    post(to_lane[home_lane(k)], READY, k, b);
  end;
  brick[b].state := ISSUING;
  undefine brick[b].grant;
  drop_head(init_ack);
end;

rule "allocator receives eviction done"
  evict_done.fill > 0 & has_room(init)
==>
var b : brick_t;
begin
  b := evict_done.entry[0].brick;
  assert evict_done.entry[0].kind = EVICT_DONE "unexpected message at the allocator";
  switch brick[b].state
  case DRAIN:
    brick[b].state := FREE;
    undefine brick[b].key;
    undefine brick[b].grant;
  case DRAIN_GRANT:
    start_allocation(brick[b].key, b, true);
  else
    error "eviction done for a brick that was not draining";
  end;
  drop_head(evict_done);
end;

-- The sweeper runs only while fewer than FREE_RESERVE bricks are in the pool
-- or draining into it. One brick out of three stands for the slice's four out
-- of 256. A lane's reserved brick does not count, or one lane can hold the
-- last free brick while the other starves.
rule "sweeper step"
  free_count() < FREE_RESERVE & has_room(evict_queue)
==>
var s : set_t;
begin
  if brick[hand].state = LIVE then
    if reference[hand] then
      reference[hand] := false;
    else
      for t : set_t do
        for w : way_t do
          if table[t][w].valid & table[t][w].brick = hand then
            table[t][w].valid := false;
            undefine table[t][w].key;
            undefine table[t][w].brick;
          end;
        end;
      end;
      brick[hand].state := DRAIN;
      post_brick(evict_queue, EVICT_REQUEST, hand);
    end;
  end;
  hand := (hand + 1) % BRICK_COUNT;
end;

-- ===========================================================================
-- Payload and evictor
-- ===========================================================================

rule "payload takes an init"
  init.fill > 0 & has_room(init_ack)
==>
var b : brick_t;
begin
  assert init.entry[0].kind = INIT "unexpected message at the payload";
  b := init.entry[0].brick;
  assert isundefined(owner[b]) "init over a brick that still holds data";
  owner[b] := init.entry[0].key;
  post_brick(init_ack, INIT_ACK, b);
  drop_head(init);
end;

ruleset l : lane_t do
  rule "payload applies an update"
    issue[l].fill > 0
  ==>
  var m : message_t;
  begin
    m := issue[l].entry[0];
    assert m.kind = ISSUE "unexpected message at the payload";
    assert !isundefined(owner[m.brick]) & owner[m.brick] = m.key "update lands in another brick";
    assert !read_out[m.brick][m.voxel] "update after its word was read for eviction";
    in_flight[m.key][m.voxel] := in_flight[m.key][m.voxel] - 1;
    drop_head(issue[l]);
  end;
end;

rule "evictor takes a request"
  evictor = IDLE & evict_queue.fill > 0
==>
begin
  assert evict_queue.entry[0].kind = EVICT_REQUEST "unexpected message at the evictor";
  evict_brick := evict_queue.entry[0].brick;
  evictor := WAIT;
  drop_head(evict_queue);
end;

rule "evictor passes the hold check"
  evictor = WAIT & !issue_holds(evict_brick)
==>
begin
  evictor := READ;
  evict_word := 0;
end;

rule "evictor reads a word"
  evictor = READ & has_room(evict_done)
==>
begin
  assert !isundefined(owner[evict_brick]) "eviction of a brick that was never initialized";
  read_out[evict_brick][evict_word] := true;
  if evict_word = VOXEL_COUNT - 1 then
    undefine owner[evict_brick];
    for v : voxel_t do
      read_out[evict_brick][v] := false;
    end;
    post_brick(evict_done, EVICT_DONE, evict_brick);
    evictor := IDLE;
    undefine evict_brick;
    undefine evict_word;
  else
    evict_word := evict_word + 1;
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

invariant "live brick holds its own key"
  forall s : set_t do forall w : way_t do
    (table[s][w].valid & (brick[table[s][w].brick].state = LIVE | brick[table[s][w].brick].state = ISSUING))
      -> (!isundefined(owner[table[s][w].brick]) & owner[table[s][w].brick] = table[s][w].key)
  end end;

invariant "no update lost when the slice drains"
  (forall l : lane_t do lane[l].fill = 0 & issue[l].fill = 0 end)
    -> (forall k : key_t do forall v : voxel_t do in_flight[k][v] = 0 end end);

liveness "slice drains"
  forall l : lane_t do lane[l].fill = 0 & issue[l].fill = 0 & to_allocator[l].fill = 0 end
  & evictor = IDLE & evict_queue.fill = 0;
