-- Probe pipeline

-- One unit of hits stands for about 128 entries, so the cap is 3 units and a
-- window 4. A pass has 3 list rows and takes 4 merge inputs, two lists fresh
-- and one when it carries. A list fills one or two rows, and a row is one key
-- burst here.
const
  BUCKETS : 3;
  WAYS : 2;
  ENTRIES : 3;
  QUEUE : 4;
  ROWS : 3;
  FANIN : 4;
  CAP : 3;
  WINDOW : 4;
  LISTS : 5;
  LENGTH : 8;
  PORT : 2;
  AHEAD : 4;
  BOUND : 8;

type
  bucket_t : 0..BUCKETS - 1;
  version_t : 0..1;
  way_t : 0..WAYS - 1;
  entry_t : 0..ENTRIES - 1;
  entry_count_t : 0..ENTRIES;
  slot_t : 0..QUEUE - 1;
  queue_count_t : 0..QUEUE;
  list_t : 0..LISTS - 1;
  list_count_t : 0..LISTS;
  port_t : 0..PORT - 1;
  port_count_t : 0..PORT;
  row_t : 0..ROWS;
  input_t : 0..FANIN;
  units_t : 0..CAP + 1;
  hits_t : 0..WINDOW;
  rows_t : 0..2;
  bursts_t : 0..LISTS * 2 + PORT;
  bit_t : 0..1;
  latency_t : 0..BOUND;

  position_t : 0..LENGTH - 1;

  -- 0 nothing, 1 the next token, 2 the next token as a read start whose
  -- configuration has a new map base
  choice_t : 0..2;

  kind_t : enum { READ_START, MINIMIZER, READ_END };
  entry_state_t : enum { FREE, WAITING, QUEUED, ISSUED, ANSWERED };
  action_t : enum { NOTHING, TAKE_START, TAKE_END, DROP, CLOSE_WINDOW, CLOSE_PASS, ACCEPT };

  -- A head names the bucket and the map version that it was read from.
  head_t : record
    bucket : bucket_t;
    version : version_t;
  end;

  offer_t : record
    valid : boolean;
    kind : kind_t;
    bucket : bucket_t;
    new_map : boolean;
  end;

  -- Version, order, half, window and row are what the minimizer must get
  -- by the rules on the counts. The pipeline never reads them.
  lookup_t : record
    valid : boolean;
    kind : kind_t;
    bucket : bucket_t;
    version : version_t;
    order : bit_t;
    half : bit_t;
    window : bit_t;
    row : row_t;
    match : array [way_t] of boolean;
    data : array [way_t] of head_t;
  end;

  slot_rec_t : record
    kind : kind_t;
    bucket : bucket_t;
    version : version_t;
    order : bit_t;
    half : bit_t;
    window : bit_t;
    row : row_t;
    known : boolean;
    head : head_t;
  end;

  way_rec_t : record
    valid : boolean;
    tag : bucket_t;
    head : head_t;
  end;

  entry_rec_t : record
    state : entry_state_t;
    bucket : bucket_t;
    slot : slot_t;
    clean : boolean;
    address : version_t;
    head : head_t;
  end;

  list_rec_t : record
    bursts : rows_t;
    started : boolean;
    half : bit_t;
    order : bit_t;
    watch : boolean;
  end;

  request_t : record
    map : boolean;
    half : bit_t;
    first : boolean;
    order : bit_t;
    watch : boolean;
  end;

var
  -- Minimizer stream
  offer : offer_t;
  position : position_t;
  offer_order : bit_t;

  -- Lookup, cache and miss-status entries
  version : version_t;
  lookup : lookup_t;
  cache : array [way_t] of way_rec_t;
  replace : way_t;
  entries : array [entry_t] of entry_rec_t;
  memory : array [entry_t] of head_t;
  outstanding : entry_count_t;

  -- Head queue, oldest first
  queue : array [slot_t] of slot_rec_t;
  queued : queue_count_t;

  -- Acceptance
  in_read : boolean;
  half : bit_t;
  next_row : row_t;
  inputs : input_t;
  carried : boolean;
  has_lists : boolean;
  window_hits : hits_t;
  window : bit_t;
  accept_order : bit_t;
  list_order : bit_t;

  -- Key lists and the request port (ireq, then its skid register)
  lists : array [list_t] of list_rec_t;
  listed : list_count_t;
  port : array [port_t] of request_t;
  ported : port_count_t;
  request_order : bit_t;

  -- Hit buffer
  merging : array [bit_t] of boolean;

  -- Grouping by the rules on the counts, kept in stream order
  ref_half : bit_t;
  ref_row : row_t;
  ref_inputs : input_t;
  ref_carried : boolean;
  ref_has_lists : boolean;
  ref_hits : hits_t;
  ref_window : bit_t;

  -- Latency of one chosen list
  watching : boolean;
  watch_count : latency_t;

-- Minimizer stream, two reads over and over
function program_kind(at : position_t) : kind_t;
begin
  switch at
    case 0, 6: return READ_START;
    case 5, 7: return READ_END;
    else return MINIMIZER;
  end;
end;

function program_bucket(at : position_t) : bucket_t;
begin
  switch at
    case 2: return 0;
    case 4: return 2;
    else return 1;
  end;
end;

-- Index contents
function units_for(bucket : bucket_t; map : version_t) : units_t;
begin
  if map = 0 then
    switch bucket
      case 0: return 1;
      case 1: return 3;
      else return 0;
    end;
  end;
  switch bucket
    case 0: return CAP + 1;
    else return 1;
  end;
end;

function rows_for(bucket : bucket_t; map : version_t) : rows_t;
begin
  if map = 0 & bucket = 0 then
    return 1;
  end;
  return 2;
end;

function survives(units : units_t) : boolean;
begin
  return units >= 1 & units <= CAP;
end;

function busy_entries() : entry_count_t;
var
  count : entry_count_t;
begin
  count := 0;
  for entry : entry_t do
    if entries[entry].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function entries_in(state : entry_state_t) : entry_count_t;
var
  count : entry_count_t;
begin
  count := 0;
  for entry : entry_t do
    if entries[entry].state = state then
      count := count + 1;
    end;
  end;
  return count;
end;

function rank(state : entry_state_t) : 0..4;
begin
  switch state
    case ANSWERED: return 4;
    case ISSUED: return 3;
    case QUEUED: return 2;
    case WAITING: return 1;
    else return 0;
  end;
end;

-- Key bursts not yet at the port, and the requests in it
function requests_ahead() : bursts_t;
var
  count : bursts_t;
begin
  count := ported;
  for list : list_t do
    if list < listed then
      count := count + lists[list].bursts;
    end;
  end;
  return count;
end;

function requests_of(which : bit_t) : bursts_t;
var
  count : bursts_t;
begin
  count := 0;
  for list : list_t do
    if list < listed & lists[list].half = which then
      count := count + lists[list].bursts;
    end;
  end;
  for request : port_t do
    if request < ported & !port[request].map & port[request].half = which then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The merge finishes passes in order, so the older unmerged pass goes first.
function oldest_merging() : bit_t;
begin
  if merging[half] then
    return half;
  end;
  return 1 - half;
end;

function can_release() : boolean;
var
  which : bit_t;
begin
  which := oldest_merging();
  return merging[which] & requests_of(which) = 0;
end;

function fan_in() : input_t;
begin
  if carried then
    return FANIN - 1;
  end;
  return FANIN;
end;

function ref_fan_in() : input_t;
begin
  if ref_carried then
    return FANIN - 1;
  end;
  return FANIN;
end;

-- Handshake on the minimizer stream
function can_take() : boolean;
var
  room : boolean;
  tag_minimizer : entry_count_t;
begin
  if !offer.valid then
    return false;
  end;
  room := queued + (lookup.valid ? 1 : 0) < QUEUE;
  tag_minimizer := (lookup.valid & lookup.kind = MINIMIZER) ? 1 : 0;
  switch offer.kind
    case MINIMIZER:
      return room & busy_entries() + tag_minimizer < ENTRIES;
    case READ_START:
      if offer.new_map then
        return room & !lookup.valid & entries_in(WAITING) = 0;
      end;
      return room;
    else
      return room;
  end;
end;

-- Acceptance of the oldest head queue entry
function action() : action_t;
var
  units : units_t;
  rows : rows_t;
begin
  if queued = 0 then
    return NOTHING;
  end;
  if !queue[0].known then
    return NOTHING;
  end;
  switch queue[0].kind
    case READ_START: return TAKE_START;
    case READ_END: return TAKE_END;
  end;
  units := units_for(queue[0].head.bucket, queue[0].head.version);
  rows := rows_for(queue[0].head.bucket, queue[0].head.version);
  if !survives(units) then
    return DROP;
  end;
  if window_hits + units > WINDOW then
    return CLOSE_WINDOW;
  end;
  if next_row + rows > ROWS | inputs + 2 > fan_in() then
    return CLOSE_PASS;
  end;
  if merging[half] | requests_ahead() > AHEAD then
    return NOTHING;
  end;
  return ACCEPT;
end;

function offer_allowed(choice : choice_t) : boolean;
begin
  return choice != 2 | program_kind(position) = READ_START;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.kind;
  undefine lookup.bucket;
  undefine lookup.version;
  undefine lookup.order;
  undefine lookup.half;
  undefine lookup.window;
  undefine lookup.row;
  undefine lookup.match;
  undefine lookup.data;
end;

procedure clear_offer();
begin
  offer.valid := false;
  undefine offer.kind;
  undefine offer.bucket;
  undefine offer.new_map;
end;

procedure clear_entry(entry : entry_t);
begin
  entries[entry].state := FREE;
  undefine entries[entry].bucket;
  undefine entries[entry].slot;
  undefine entries[entry].clean;
  undefine entries[entry].address;
  undefine entries[entry].head;
end;

procedure close_pass(window_end : boolean);
begin
  assert has_lists "pass closed without a list";
  assert !merging[half] "pass end for a half that holds an unmerged pass";
  merging[half] := true;
  half := 1 - half;
  next_row := 0;
  inputs := 0;
  has_lists := false;
  if window_end then
    carried := false;
    window_hits := 0;
    window := 1 - window;
  else
    carried := true;
  end;
end;

procedure ref_close(window_end : boolean);
begin
  ref_half := 1 - ref_half;
  ref_row := 0;
  ref_inputs := 0;
  ref_has_lists := false;
  if window_end then
    ref_carried := false;
    ref_hits := 0;
    ref_window := 1 - ref_window;
  else
    ref_carried := true;
  end;
end;

startstate "reset"
begin
  clear_offer();
  position := 0;
  offer_order := 0;

  version := 0;
  clear_lookup();
  for way : way_t do
    cache[way].valid := false;
    undefine cache[way].tag;
    undefine cache[way].head;
  end;
  replace := 0;
  for entry : entry_t do
    clear_entry(entry);
  end;
  undefine memory;
  outstanding := 0;

  undefine queue;
  queued := 0;

  in_read := false;
  half := 0;
  next_row := 0;
  inputs := 0;
  carried := false;
  has_lists := false;
  window_hits := 0;
  window := 0;
  accept_order := 0;
  list_order := 0;

  undefine lists;
  listed := 0;
  undefine port;
  ported := 0;
  request_order := 0;

  merging[0] := false;
  merging[1] := false;

  ref_half := 0;
  ref_row := 0;
  ref_inputs := 0;
  ref_carried := false;
  ref_has_lists := false;
  ref_hits := 0;
  ref_window := 0;

  watching := false;
  undefine watch_count;
end;

-- One clock cycle. The minimizer unit chooses its next token, the top
-- chooses ireq_ready, the memory whether the oldest map read returns, the
-- merge whether it finishes its oldest pass, and the checker whether it
-- times the list that is accepted in this cycle.
ruleset choice : choice_t; ready : boolean; respond : boolean; release : boolean;
        watch : boolean do
  rule "cycle"
    offer_allowed(choice) & (choice = 0 | !offer.valid | can_take())
    & (!ready | ported > 0) & (!respond | outstanding > 0) & (!release | can_release())
    & (!watch | !watching & action() = ACCEPT)
  ==>
  var
    taking : boolean;
    lookup_now : boolean;
    decision : action_t;
    stalled : boolean;
    retiring : boolean;
    tag_hit : boolean;
    hit_way : way_t;
    start_replace : way_t;
    start_ported : port_count_t;
    start_listed : list_count_t;
    request : request_t;
    returned : head_t;
    found : boolean;
    owner : entry_t;
    slot : slot_t;
    victim : way_t;
    units : units_t;
    rows : rows_t;
    free_entry : entry_count_t;
    which : bit_t;
  begin
    -- Decide from the registered state
    taking := can_take();
    lookup_now := taking & offer.kind = MINIMIZER;
    decision := action();
    stalled := ported > 0 & !ready;
    retiring := entries[0].state = ANSWERED;
    start_replace := replace;
    start_ported := ported;
    start_listed := listed;

    -- Compare tags with the valid bits of this cycle
    tag_hit := false;
    if lookup.valid & lookup.kind = MINIMIZER then
      for way : way_t do
        if !tag_hit & cache[way].valid & lookup.match[way] then
          tag_hit := true;
          hit_way := way;
        end;
      end;
    end;

    -- Time the chosen list up to its first request
    if watching then
      if ported > 0 & !port[0].map & port[0].watch then
        assert watch_count + 1 <= BOUND "first request more than 8 cycles after acceptance";
        port[0].watch := false;
        watching := false;
        undefine watch_count;
      elsif !stalled then
        assert watch_count + 2 <= BOUND "first request more than 8 cycles after acceptance";
        watch_count := watch_count + 1;
      end;
    end;

    -- Issue the request at the port
    if ready then
      request := port[0];
      for index : port_t do
        if index + 1 < ported then
          port[index] := port[index + 1];
        end;
      end;
      ported := ported - 1;
      undefine port[ported];
      if request.map then
        found := false;
        for entry : entry_t do
          if !found & entries[entry].state = QUEUED then
            found := true;
            owner := entry;
          end;
        end;
        assert found "map read for an idle miss-status entry";
        entries[owner].state := ISSUED;
        assert outstanding < ENTRIES "memory holds more map reads than entries";
        memory[outstanding].bucket := entries[owner].bucket;
        memory[outstanding].version := entries[owner].address;
        outstanding := outstanding + 1;
      elsif request.first then
        assert request.order = request_order "lists requested out of acceptance order";
        request_order := 1 - request_order;
      end;
    end;

    -- Push one key burst, or a map read when no list waits
    if start_ported < PORT then
      if start_listed > 0 then
        port[ported].map := false;
        port[ported].half := lists[0].half;
        port[ported].first := !lists[0].started;
        if lists[0].started then
          undefine port[ported].order;
          port[ported].watch := false;
        else
          port[ported].order := lists[0].order;
          port[ported].watch := lists[0].watch;
        end;
        ported := ported + 1;
        lists[0].bursts := lists[0].bursts - 1;
        lists[0].started := true;
        if lists[0].bursts = 0 then
          for index : list_t do
            if index + 1 < listed then
              lists[index] := lists[index + 1];
            end;
          end;
          listed := listed - 1;
          undefine lists[listed];
        end;
      else
        found := false;
        for entry : entry_t do
          if !found & entries[entry].state = WAITING then
            found := true;
            owner := entry;
          end;
        end;
        if found then
          -- The address is formed here with the map base of the active
          -- configuration.
          entries[owner].state := QUEUED;
          entries[owner].address := version;
          port[ported].map := true;
          undefine port[ported].half;
          undefine port[ported].first;
          undefine port[ported].order;
          undefine port[ported].watch;
          ported := ported + 1;
        end;
      end;
    end;

    -- Return the oldest map read
    if respond then
      returned := memory[0];
      for index : entry_t do
        if index + 1 < outstanding then
          memory[index] := memory[index + 1];
        end;
      end;
      outstanding := outstanding - 1;
      undefine memory[outstanding];
      found := false;
      for entry : entry_t do
        if !found & entries[entry].state = ISSUED then
          found := true;
          owner := entry;
        end;
      end;
      assert found "map beat with no map read outstanding";
      assert entries[owner].bucket = returned.bucket
        "map beat for another miss-status entry";
      slot := entries[owner].slot;
      assert slot < queued "map beat for an empty head queue entry";
      assert queue[slot].kind = MINIMIZER & !queue[slot].known
        "map beat for an entry that does not wait";
      assert queue[slot].bucket = returned.bucket "map beat for another head queue entry";
      assert returned.version = queue[slot].version "head from another map version";
      queue[slot].known := true;
      queue[slot].head := returned;
      entries[owner].state := ANSWERED;
      entries[owner].head := returned;
      undefine entries[owner].slot;
      undefine entries[owner].address;
    end;

    -- Point the replacement bit away from the way that hit
    if tag_hit then
      replace := 1 - hit_way;
    end;

    -- Write or drop the oldest answered fill
    if retiring & (!entries[0].clean | !lookup_now) then
      if entries[0].clean then
        victim := start_replace;
        if !cache[1].valid then
          victim := 1;
        end;
        if !cache[0].valid then
          victim := 0;
        end;
        cache[victim].valid := true;
        cache[victim].tag := entries[0].bucket;
        cache[victim].head := entries[0].head;
        replace := 1 - victim;
      end;
      for index : entry_t do
        if index + 1 < ENTRIES then
          entries[index] := entries[index + 1];
        end;
      end;
      clear_entry(ENTRIES - 1);
    end;

    -- Act on the oldest head queue entry
    if decision != NOTHING then
      switch decision
        case TAKE_START:
          assert !in_read "read start inside a read";
          assert window_hits = 0 & !has_lists "read start with an open window";
          in_read := true;
          window := 0;

        case TAKE_END:
          assert in_read "read end outside a read";
          if has_lists then
            close_pass(true);
          else
            assert !carried & window_hits = 0 "read end leaves a carried run";
          end;
          in_read := false;

        case DROP:
          assert in_read "minimizer outside a read";
          assert queue[0].order = accept_order "minimizer taken out of order";
          accept_order := 1 - accept_order;

        case CLOSE_WINDOW:
          close_pass(true);

        case CLOSE_PASS:
          close_pass(false);

        case ACCEPT:
          assert in_read "minimizer outside a read";
          assert queue[0].order = accept_order "minimizer taken out of order";
          accept_order := 1 - accept_order;
          units := units_for(queue[0].head.bucket, queue[0].head.version);
          rows := rows_for(queue[0].head.bucket, queue[0].head.version);
          assert queue[0].window = window "window differs from the rule on the counts";
          assert queue[0].half = half & queue[0].row = next_row
            "pass or rows differ from the rule on the counts";
          assert next_row + rows <= ROWS "list beyond the list region";
          assert inputs + 2 <= fan_in() "pass over the merge fan-in";
          assert window_hits + units <= WINDOW "window over its hit limit";
          assert listed < LISTS "key list queue overflow";
          lists[listed].bursts := rows;
          lists[listed].started := false;
          lists[listed].half := half;
          lists[listed].order := list_order;
          lists[listed].watch := watch;
          listed := listed + 1;
          list_order := 1 - list_order;
          next_row := next_row + rows;
          inputs := inputs + 2;
          window_hits := window_hits + units;
          has_lists := true;
          if watch then
            watching := true;
            watch_count := 0;
          end;
      end;

      -- Pop the entry, and move every reference to the queue with it
      if decision != CLOSE_WINDOW & decision != CLOSE_PASS then
        for entry : entry_t do
          if entries[entry].state = WAITING | entries[entry].state = QUEUED
             | entries[entry].state = ISSUED then
            assert entries[entry].slot != 0 "taken entry still waits on a map read";
            entries[entry].slot := entries[entry].slot - 1;
          end;
        end;
        for index : slot_t do
          if index + 1 < queued then
            queue[index] := queue[index + 1];
          end;
        end;
        queued := queued - 1;
        undefine queue[queued];
      end;
    end;

    -- Move the looked-up token into the head queue
    if lookup.valid then
      assert queued < QUEUE "head queue overflow";
      slot := queued;
      queue[slot].kind := lookup.kind;
      undefine queue[slot].bucket;
      undefine queue[slot].version;
      undefine queue[slot].order;
      undefine queue[slot].half;
      undefine queue[slot].window;
      undefine queue[slot].row;
      undefine queue[slot].head;
      queue[slot].known := true;
      if lookup.kind = MINIMIZER then
        queue[slot].bucket := lookup.bucket;
        queue[slot].version := lookup.version;
        queue[slot].order := lookup.order;
        if !isundefined(lookup.half) then
          queue[slot].half := lookup.half;
          queue[slot].window := lookup.window;
          queue[slot].row := lookup.row;
        end;
        if tag_hit then
          assert lookup.data[hit_way].bucket = lookup.bucket "cache hit on another bucket";
          assert lookup.data[hit_way].version = lookup.version "stale head from the cache";
          queue[slot].head := lookup.data[hit_way];
        else
          free_entry := ENTRIES;
          for entry : entry_t do
            if free_entry = ENTRIES & entries[entry].state = FREE then
              free_entry := entry;
            end;
          end;
          assert free_entry != ENTRIES "miss without a free miss-status entry";
          entries[free_entry].state := WAITING;
          entries[free_entry].bucket := lookup.bucket;
          entries[free_entry].slot := slot;
          entries[free_entry].clean := true;
          queue[slot].known := false;
        end;
      end;
      queued := queued + 1;
      clear_lookup();
    end;

    -- Finish the oldest pass in the merge
    if release then
      which := oldest_merging();
      merging[which] := false;
    end;

    -- Take the offered token
    if taking then
      lookup.valid := true;
      lookup.kind := offer.kind;
      switch offer.kind
        case READ_START:
          assert ref_hits = 0 & !ref_has_lists "read start with an open window";
          ref_window := 0;
          if offer.new_map then
            version := 1 - version;
            for way : way_t do
              cache[way].valid := false;
              undefine cache[way].tag;
              undefine cache[way].head;
            end;
            for entry : entry_t do
              if entries[entry].state != FREE then
                entries[entry].clean := false;
              end;
            end;
          end;

        case READ_END:
          if ref_has_lists then
            ref_close(true);
          end;

        case MINIMIZER:
          -- Read both ways now, and compare in the next cycle
          lookup.bucket := offer.bucket;
          lookup.version := version;
          lookup.order := offer_order;
          offer_order := 1 - offer_order;
          for way : way_t do
            lookup.match[way] := cache[way].valid & cache[way].tag = offer.bucket;
            if cache[way].valid then
              lookup.data[way] := cache[way].head;
            end;
          end;
          units := units_for(offer.bucket, version);
          rows := rows_for(offer.bucket, version);
          if survives(units) then
            if ref_hits + units > WINDOW then
              ref_close(true);
            end;
            if ref_row + rows > ROWS | ref_inputs + 2 > ref_fan_in() then
              ref_close(false);
            end;
            lookup.half := ref_half;
            lookup.window := ref_window;
            lookup.row := ref_row;
            ref_row := ref_row + rows;
            ref_inputs := ref_inputs + 2;
            ref_hits := ref_hits + units;
            ref_has_lists := true;
          end;
      end;
      clear_offer();
    end;

    -- Offer the next token
    if choice != 0 then
      offer.valid := true;
      offer.kind := program_kind(position);
      if offer.kind = MINIMIZER then
        offer.bucket := program_bucket(position);
      end;
      if offer.kind = READ_START then
        offer.new_map := choice = 2;
      end;
      position := (position + 1) % LENGTH;
    end;
  end;
end;

invariant "a valid way holds a head of another bucket or an older map"
  forall way : way_t do
    cache[way].valid
    -> cache[way].head.bucket = cache[way].tag & cache[way].head.version = version
  end;

invariant "every waiting head queue entry is owned by exactly one miss-status entry"
  forall slot : slot_t do
    (slot < queued & queue[slot].kind = MINIMIZER & !queue[slot].known)
    -> exists entry : entry_t do
         (entries[entry].state = WAITING | entries[entry].state = QUEUED
          | entries[entry].state = ISSUED) & entries[entry].slot = slot
       end
  end
  & forall first : entry_t do
      forall second : entry_t do
        (first != second
         & (entries[first].state = WAITING | entries[first].state = QUEUED
            | entries[first].state = ISSUED)
         & (entries[second].state = WAITING | entries[second].state = QUEUED
            | entries[second].state = ISSUED))
        -> entries[first].slot != entries[second].slot
      end
    end;

invariant "map reads at the memory match the issued miss-status entries"
  outstanding = entries_in(ISSUED);

invariant "miss-status entries leave in the order they were taken"
  forall entry : entry_t do
    entry + 1 < ENTRIES -> rank(entries[entry].state) >= rank(entries[entry + 1].state)
  end;

liveness "every token is accepted and every request issued"
  !offer.valid & !lookup.valid & queued = 0 & listed = 0 & ported = 0 & busy_entries() = 0;
