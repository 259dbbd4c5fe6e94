-- Index port messages

const
  LANE_COUNT : 2;
  DEPTH : 2;
  KEY_BEATS : 2;
  POOL_SIZE : 2;

type
  lane_t : 0..LANE_COUNT - 1;
  array_t : 0..1;
  id_t : 0..2 * LANE_COUNT - 1;
  length_t : 1..KEY_BEATS;
  beat_t : 0..KEY_BEATS - 1;
  tag_t : 0..1;
  count_t : 0..DEPTH;
  entry_t : 0..DEPTH - 1;
  slot_t : 0..POOL_SIZE - 1;
  send_t : 0..POOL_SIZE;

  -- 0 idle, 1 map, 2 key of two beats
  issue_t : 0..2;

  -- The address of a burst names the lane and array that asked for it and a
  -- tag that alternates between a lane's bursts of one array, so that the
  -- payload of every beat shows where it must go and in which order.
  address_t : record
    lane : lane_t;
    array_bit : array_t;
    tag : tag_t;
  end;

  burst_t : record
    length : length_t;
    tag : tag_t;
  end;

  track_t : record
    entries : array [entry_t] of burst_t;
    count : count_t;
    received : beat_t;
  end;

  request_t : record
    valid : boolean;
    array_bit : array_t;
    length : length_t;
    tag : tag_t;
  end;

  ar_t : record
    valid : boolean;
    id : id_t;
    length : length_t;
    address : address_t;
  end;

  pool_entry_t : record
    valid : boolean;
    id : id_t;
    length : length_t;
    address : address_t;
    sent : beat_t;
  end;

  r_beat_t : record
    valid : boolean;
    id : id_t;
    address : address_t;
    index : beat_t;
    last : boolean;
  end;

  -- A router stage holds its head and a spare that catches the beat that
  -- arrives while the head waits. Its ready is the spare being empty.
  stage_t : record
    head : r_beat_t;
    spare : r_beat_t;
  end;

var
  track : array [lane_t] of array [array_t] of track_t;
  ireq : array [lane_t] of request_t;
  node : ar_t;
  last_grant : lane_t;
  next_tag : array [lane_t] of array [array_t] of tag_t;
  pool : array [slot_t] of pool_entry_t;
  port : stage_t;
  near : stage_t;
  far : stage_t;

-- Clear helpers
procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.array_bit;
  undefine request.length;
  undefine request.tag;
end;

procedure clear_ar(var ar : ar_t);
begin
  ar.valid := false;
  undefine ar.id;
  undefine ar.length;
  undefine ar.address;
end;

procedure clear_pool_entry(var entry : pool_entry_t);
begin
  entry.valid := false;
  undefine entry.id;
  undefine entry.length;
  undefine entry.address;
  undefine entry.sent;
end;

procedure clear_r_beat(var beat : r_beat_t);
begin
  beat.valid := false;
  undefine beat.id;
  undefine beat.address;
  undefine beat.index;
  undefine beat.last;
end;

procedure clear_stage(var stage : stage_t);
begin
  clear_r_beat(stage.head);
  clear_r_beat(stage.spare);
end;

function stage_ready(stage : stage_t) : boolean;
begin
  return !stage.spare.valid;
end;

-- Advance a stage by one cycle. The head is refilled when it is empty or
-- leaves, from the spare first. A beat that arrives while the head stays
-- goes to the spare, which the ready rule keeps empty for it.
procedure stage_step(var stage : stage_t; pop : boolean; take : boolean; arriving : r_beat_t);
begin
  if take & stage.spare.valid then
    error "router stage took a beat with no room for it";
  end;
  if !stage.head.valid | pop then
    if stage.spare.valid then
      stage.head := stage.spare;
      clear_r_beat(stage.spare);
    elsif take then
      stage.head := arriving;
    else
      clear_r_beat(stage.head);
    end;
  elsif take then
    stage.spare := arriving;
  end;
end;

function issue_array(choice : issue_t) : array_t;
begin
  if choice = 1 then
    return 0;
  end;
  return 1;
end;

function issue_length(choice : issue_t) : length_t;
begin
  if choice = 2 then
    return 2;
  end;
  return 1;
end;

-- Pick the lane that the node grants in this cycle, or LANE_COUNT for none
function grant_of(accept : boolean) : 0..LANE_COUNT;
begin
  if node.valid & !accept then
    return LANE_COUNT;
  end;
  if ireq[0].valid & ireq[1].valid then
    return (last_grant + 1) % LANE_COUNT;
  end;
  for lane : lane_t do
    if ireq[lane].valid then
      return lane;
    end;
  end;
  return LANE_COUNT;
end;

-- A lane loads a new request only into a free port and only while it has
-- fewer than DEPTH bursts outstanding over both arrays.
function can_issue(lane : lane_t; choice : issue_t; accept : boolean) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if ireq[lane].valid & grant_of(accept) != lane then
    return false;
  end;
  return track[lane][0].count + track[lane][1].count < DEPTH;
end;

-- A pool entry may send only when no older burst of its ID is still there.
function eligible(slot : slot_t) : boolean;
begin
  if !pool[slot].valid then
    return false;
  end;
  for older : slot_t do
    if older < slot & pool[older].valid & pool[older].id = pool[slot].id then
      return false;
    end;
  end;
  return true;
end;

function pool_count() : 0..POOL_SIZE;
var
  count : 0..POOL_SIZE;
begin
  count := 0;
  for slot : slot_t do
    if pool[slot].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Take a beat at the lane
procedure lane_take(lane : lane_t; beat : r_beat_t);
var
  array_bit : array_t;
  front : burst_t;
begin
  array_bit := beat.id % 2;
  if track[lane][array_bit].count = 0 then
    error "beat for a lane with no outstanding burst of that array";
  end;
  front := track[lane][array_bit].entries[0];
  assert beat.address.lane = lane "beat reached the wrong lane";
  assert beat.address.array_bit = array_bit "beat reached the wrong array";
  assert beat.address.tag = front.tag "beat payload does not match the oldest request";
  assert beat.index = track[lane][array_bit].received "beat out of order within its burst";
  assert beat.last = (track[lane][array_bit].received + 1 = front.length) "beat count does not match the request";

  if beat.last then
    for entry : entry_t do
      if entry + 1 < track[lane][array_bit].count then
        track[lane][array_bit].entries[entry] := track[lane][array_bit].entries[entry + 1];
      end;
    end;
    track[lane][array_bit].count := track[lane][array_bit].count - 1;
    undefine track[lane][array_bit].entries[track[lane][array_bit].count];
    track[lane][array_bit].received := 0;
  else
    track[lane][array_bit].received := track[lane][array_bit].received + 1;
  end;
end;

startstate "reset"
begin
  for lane : lane_t do
    for array_bit : array_t do
      undefine track[lane][array_bit].entries;
      track[lane][array_bit].count := 0;
      track[lane][array_bit].received := 0;
      next_tag[lane][array_bit] := 0;
    end;
    clear_request(ireq[lane]);
  end;
  clear_ar(node);
  last_grant := LANE_COUNT - 1;
  for slot : slot_t do
    clear_pool_entry(pool[slot]);
  end;
  clear_stage(port);
  clear_stage(near);
  clear_stage(far);
end;

-- One clock cycle. The lanes choose what to issue and whether they take a
-- beat, and the memory chooses whether it takes the node's request and which
-- burst sends a beat. Every ready comes from a register, so the handshakes of
-- a cycle are decided from the state before the edge. Lane 0 sits at the near
-- column and lane 1 at the far column, so beats for lane 1 pass the near stage.
ruleset issue0 : issue_t; issue1 : issue_t; accept : boolean; send : send_t;
        ready0 : boolean; ready1 : boolean do
  rule "cycle"
    can_issue(0, issue0, accept) & can_issue(1, issue1, accept)
    & (!accept | (node.valid & pool_count() < POOL_SIZE))
    & (send = POOL_SIZE | (eligible(send) & stage_ready(port)))
  ==>
  var
    issue : array [lane_t] of issue_t;
    grant : 0..LANE_COUNT;
    array_bit : array_t;
    count : count_t;
    free_slot : send_t;
    sent : r_beat_t;
    port_head : r_beat_t;
    near_head : r_beat_t;
    far_head : r_beat_t;
    far_pop : boolean;
    near_pop : boolean;
    port_pop : boolean;
  begin
    issue[0] := issue0;
    issue[1] := issue1;
    port_head := port.head;
    near_head := near.head;
    far_head := far.head;

    -- Decide the handshakes of the router stages
    far_pop := far_head.valid & ready1;
    near_pop := near_head.valid
                & ((near_head.id / 2 = 0 & ready0) | (near_head.id / 2 = 1 & stage_ready(far)));
    port_pop := port_head.valid & stage_ready(near);

    -- Deliver the heads that the lanes take
    if far_pop then
      lane_take(1, far_head);
    end;
    if near_pop & near_head.id / 2 = 0 then
      lane_take(0, near_head);
    end;

    -- Drive a beat from the memory
    clear_r_beat(sent);
    if send != POOL_SIZE then
      sent.valid := true;
      sent.id := pool[send].id;
      sent.address := pool[send].address;
      sent.index := pool[send].sent;
      sent.last := pool[send].sent + 1 = pool[send].length;
      if sent.last then
        for slot : slot_t do
          if slot >= send & slot + 1 < POOL_SIZE then
            pool[slot] := pool[slot + 1];
          end;
        end;
        clear_pool_entry(pool[POOL_SIZE - 1]);
      else
        pool[send].sent := pool[send].sent + 1;
      end;
    end;

    -- Move the router stages
    stage_step(far, far_pop, near_pop & near_head.id / 2 = 1, near_head);
    stage_step(near, near_pop, port_pop, port_head);
    stage_step(port, port_pop, send != POOL_SIZE, sent);

    -- Accept the node's request
    if accept then
      free_slot := POOL_SIZE;
      for slot : slot_t do
        if free_slot = POOL_SIZE & !pool[slot].valid then
          free_slot := slot;
        end;
      end;
      pool[free_slot].valid := true;
      pool[free_slot].id := node.id;
      pool[free_slot].length := node.length;
      pool[free_slot].address := node.address;
      pool[free_slot].sent := 0;
      clear_ar(node);
    end;

    -- Arbitrate the two lanes, round-robin
    grant := grant_of(accept);
    if grant != LANE_COUNT then
      last_grant := grant;
      node.valid := true;
      node.id := grant * 2 + ireq[grant].array_bit;
      node.length := ireq[grant].length;
      node.address.lane := grant;
      node.address.array_bit := ireq[grant].array_bit;
      node.address.tag := ireq[grant].tag;
      clear_request(ireq[grant]);
    end;

    -- Load new requests at the lanes
    for lane : lane_t do
      if issue[lane] != 0 then
        array_bit := issue_array(issue[lane]);
        count := track[lane][array_bit].count;
        ireq[lane].valid := true;
        ireq[lane].array_bit := array_bit;
        ireq[lane].length := issue_length(issue[lane]);
        ireq[lane].tag := next_tag[lane][array_bit];
        next_tag[lane][array_bit] := 1 - next_tag[lane][array_bit];
        track[lane][array_bit].entries[count].length := ireq[lane].length;
        track[lane][array_bit].entries[count].tag := ireq[lane].tag;
        track[lane][array_bit].count := count + 1;
      end;
    end;
  end;
end;

liveness "every request is answered"
  forall lane : lane_t do
    forall array_bit : array_t do
      track[lane][array_bit].count = 0
    end
  end;
