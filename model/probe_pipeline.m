-- Probe pipeline

-- One unit of hits stands for eight entries. The cap is one unit, and a list
-- at the cap fills one row or, when its first entry is not at the start of a
-- beat, two. So a minimizer reserves 2 of the 5 list rows, the merge takes 6
-- runs and a window holds 4 units.
const
  BUCKETS : 3;
  WAYS : 2;
  ENTRIES : 2;
  QUEUE : 2;
  ROWS : 5;
  CAP : 1;
  RESERVE : 2;
  WINDOW : 4;
  FANIN : 6;

type
  bucket_t : 0..BUCKETS - 1;
  way_t : 0..WAYS - 1;
  gen_t : 0..1;
  entry_t : 0..ENTRIES - 1;
  slot_t : 0..QUEUE - 1;
  depth_t : 0..QUEUE;
  row_t : 0..ROWS - 1;
  next_row_t : 0..ROWS;
  units_t : 0..2;
  rows_t : 0..RESERVE;
  hits_t : 0..WINDOW;
  input_t : 0..FANIN;
  half_t : 0..1;
  lists_t : 0..3;
  unresolved_t : 0..4;

  -- 0 none, 1 to 3 a minimizer of bucket 0 to 2, 4 read end, 5 read start
  -- in the same generation, 6 read start in the next generation
  offer_choice_t : 0..6;

  kind_t : enum { READ_START, MINIMIZER, READ_END };
  entry_state_t : enum { FREE, QUEUED, ISSUED, FILLING };

  -- A head names the bucket and the index version that it was read from.
  head_t : record
    bucket : bucket_t;
    version : gen_t;
  end;

  token_t : record
    valid : boolean;
    kind : kind_t;
    bucket : bucket_t;
    gen : gen_t;
  end;

  lookup_t : record
    valid : boolean;
    bucket : bucket_t;
    gen : gen_t;
    row : row_t;
  end;

  compare_t : record
    valid : boolean;
    bucket : bucket_t;
    gen : gen_t;
    row : row_t;
    match : array [way_t] of boolean;
    head : array [way_t] of head_t;
  end;

  way_rec_t : record
    valid : boolean;
    tag : bucket_t;
    head : head_t;
  end;

  entry_rec_t : record
    state : entry_state_t;
    bucket : bucket_t;
    gen : gen_t;
    row : row_t;
    head : head_t;
  end;

  request_t : record
    map : boolean;
    entry : entry_t;
    half : half_t;
  end;

var
  -- Minimizer stream
  offer : token_t;
  stream_in_read : boolean;
  latest_gen : gen_t;

  -- Pipeline and tables
  lookup : lookup_t;
  compare : compare_t;
  cache : array [way_t] of way_rec_t;
  replace : way_t;
  entries : array [entry_t] of entry_rec_t;
  queue : array [slot_t] of request_t;
  queued : depth_t;
  memory : array [entry_t] of entry_t;
  outstanding : 0..ENTRIES;
  active_gen : gen_t;

  -- Pass and window
  ending : boolean;
  pass_open : boolean;
  pass_half : half_t;
  next_row : next_row_t;
  rows_used : array [row_t] of boolean;
  inputs_used : input_t;
  pass_lists : lists_t;
  carried : boolean;
  window_hits : hits_t;
  window_number : 0..1;
  half_busy : array [half_t] of boolean;
  half_closed : array [half_t] of boolean;
  half_lists : array [half_t] of lists_t;

  -- Windows by the cap rule, kept in read order from the true counts
  reference_hits : hits_t;
  reference_window : 0..1;

-- Index contents
function units_of(head : head_t) : units_t;
begin
  if head.version = 0 then
    switch head.bucket
      case 0, 1: return 1;
      else return 2;
    end;
  end;
  switch head.bucket
    case 0, 2: return 1;
    else return 0;
  end;
end;

function rows_of(head : head_t) : rows_t;
begin
  if (head.version = 0 & head.bucket = 1) | (head.version = 1 & head.bucket = 0) then
    return 2;
  end;
  return 1;
end;

function units_for(bucket : bucket_t; gen : gen_t) : units_t;
var
  head : head_t;
begin
  head.bucket := bucket;
  head.version := gen;
  return units_of(head);
end;

function survives(units : units_t) : boolean;
begin
  return units >= 1 & units <= CAP;
end;

function unresolved() : unresolved_t;
var
  count : unresolved_t;
begin
  count := 0;
  if lookup.valid then
    count := count + 1;
  end;
  if compare.valid then
    count := count + 1;
  end;
  for entry : entry_t do
    if entries[entry].state = QUEUED | entries[entry].state = ISSUED then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_entries() : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for entry : entry_t do
    if entries[entry].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function fan_in() : input_t;
begin
  if carried then
    return FANIN - 1;
  end;
  return FANIN;
end;

function pass_fits() : boolean;
begin
  return next_row + RESERVE <= ROWS & inputs_used + 2 <= fan_in();
end;

function hits_fit(pending : unresolved_t) : boolean;
begin
  return window_hits + CAP * (pending + 1) <= WINDOW;
end;

-- The acceptance rule for a minimizer
function can_take() : boolean;
var
  pending : unresolved_t;
begin
  pending := unresolved();
  return !ending & pass_open & pass_fits() & hits_fit(pending)
         & free_entries() >= pending + 1 & QUEUE - queued >= pending + 1;
end;

-- Nothing from an older generation may be left when a new apply reaches the
-- probe, because an apply waits for the vote unit to switch.
function one_generation() : boolean;
begin
  if lookup.valid & lookup.gen != active_gen then
    return false;
  end;
  if compare.valid & compare.gen != active_gen then
    return false;
  end;
  for entry : entry_t do
    if entries[entry].state != FREE & entries[entry].gen != active_gen then
      return false;
    end;
  end;
  return true;
end;

function offer_allowed(choice : offer_choice_t) : boolean;
begin
  switch choice
    case 0: return true;
    case 1, 2, 3, 4: return stream_in_read;
    case 5: return !stream_in_read;
    else return !stream_in_read & latest_gen = active_gen & one_generation();
  end;
end;

-- Whether the offered token is taken in this cycle
function will_take() : boolean;
begin
  if !offer.valid then
    return false;
  end;
  switch offer.kind
    case READ_START: return true;
    case READ_END: return !ending;
    else return can_take();
  end;
end;

function can_release() : boolean;
var
  oldest : half_t;
begin
  oldest := 1 - pass_half;
  if !half_busy[oldest] then
    oldest := pass_half;
  end;
  return half_busy[oldest] & half_closed[oldest] & half_lists[oldest] = 0;
end;

procedure push(request : request_t);
begin
  assert queued < QUEUE "request queue overflow";
  queue[queued] := request;
  queued := queued + 1;
end;

procedure clear_lookup();
begin
  lookup.valid := false;
  undefine lookup.bucket;
  undefine lookup.gen;
  undefine lookup.row;
end;

procedure clear_compare();
begin
  compare.valid := false;
  undefine compare.bucket;
  undefine compare.gen;
  undefine compare.row;
  undefine compare.match;
  undefine compare.head;
end;

procedure clear_entry(entry : entry_t);
begin
  entries[entry].state := FREE;
  undefine entries[entry].bucket;
  undefine entries[entry].gen;
  undefine entries[entry].row;
  undefine entries[entry].head;
end;

procedure clear_offer();
begin
  offer.valid := false;
  undefine offer.kind;
  undefine offer.bucket;
  undefine offer.gen;
end;

-- Resolve a minimizer once its head is known
procedure resolve(bucket : bucket_t; gen : gen_t; row : row_t; head : head_t);
var
  units : units_t;
  rows : rows_t;
  request : request_t;
begin
  assert head.bucket = bucket "head of another bucket";
  assert head.version = gen "stale head";
  units := units_of(head);

  if survives(units) then
    rows := rows_of(head);
    for offset : 0..RESERVE - 1 do
      if offset < rows then
        assert row + offset < ROWS "list beyond the list region";
        assert !rows_used[row + offset] "lists overlap";
        rows_used[row + offset] := true;
      end;
    end;
    assert window_hits + units <= WINDOW "window over its hit limit";
    pass_lists := pass_lists + 1;
    assert 2 * pass_lists <= fan_in() "pass over the merge fan-in";
    window_hits := window_hits + units;
    half_lists[pass_half] := half_lists[pass_half] + 1;
    request.map := false;
    undefine request.entry;
    request.half := pass_half;
    push(request);
    if row + RESERVE = next_row then
      next_row := row + rows;
    end;
  else
    if row + RESERVE = next_row then
      next_row := row;
      inputs_used := inputs_used - 2;
    end;
  end;
end;

-- Close the pass, and the window with it when asked
procedure close_pass(window_end : boolean);
begin
  pass_open := false;
  half_closed[pass_half] := true;
  if window_end then
    carried := false;
    window_hits := 0;
    window_number := 1 - window_number;
  else
    carried := carried | pass_lists > 0;
  end;
end;

procedure open_pass();
begin
  pass_half := 1 - pass_half;
  pass_open := true;
  half_busy[pass_half] := true;
  half_closed[pass_half] := false;
  next_row := 0;
  for row : row_t do
    rows_used[row] := false;
  end;
  inputs_used := 0;
  pass_lists := 0;
end;

startstate "reset"
begin
  clear_offer();
  stream_in_read := false;
  latest_gen := 0;
  clear_lookup();
  clear_compare();
  for way : way_t do
    cache[way].valid := false;
    undefine cache[way].tag;
    undefine cache[way].head;
  end;
  replace := 0;
  for entry : entry_t do
    clear_entry(entry);
    undefine memory[entry];
  end;
  undefine queue;
  queued := 0;
  outstanding := 0;
  active_gen := 0;

  ending := false;
  pass_open := true;
  pass_half := 0;
  next_row := 0;
  for row : row_t do
    rows_used[row] := false;
  end;
  inputs_used := 0;
  pass_lists := 0;
  carried := false;
  window_hits := 0;
  window_number := 0;
  half_busy[0] := true;
  half_busy[1] := false;
  half_closed[0] := false;
  half_closed[1] := false;
  half_lists[0] := 0;
  half_lists[1] := 0;
  reference_hits := 0;
  reference_window := 0;
end;

-- One clock cycle. The minimizer unit chooses its next token, the top chooses
-- ireq_ready, the memory chooses whether the oldest map read returns and the
-- merge chooses whether it finishes its oldest pass.
ruleset choice : offer_choice_t; ready : boolean; respond : boolean; release : boolean do
  rule "cycle"
    offer_allowed(choice) & (choice = 0 | !offer.valid | will_take())
    & (!ready | queued > 0) & (!respond | outstanding > 0) & (!release | can_release())
  ==>
  var
    pending : unresolved_t;
    take : boolean;
    close_window : boolean;
    close_only : boolean;
    lookup_busy : boolean;
    filled : boolean;
    hit : boolean;
    way : way_t;
    victim : way_t;
    entry : entry_t;
    free_entry : 0..ENTRIES;
    request : request_t;
    units : units_t;
    oldest : half_t;
  begin
    -- Decide on the offered token from the registered state
    pending := unresolved();
    take := will_take();
    close_window := false;
    close_only := false;
    if offer.valid & !take & offer.kind = MINIMIZER & pending = 0 & pass_open & !ending then
      close_window := !hits_fit(0);
      close_only := !close_window & !pass_fits();
    end;
    lookup_busy := lookup.valid;

    -- Compare tags
    if compare.valid then
      hit := false;
      for candidate : way_t do
        if !hit & cache[candidate].valid & compare.match[candidate] then
          hit := true;
          way := candidate;
        end;
      end;
      if hit then
        replace := 1 - way;
        resolve(compare.bucket, compare.gen, compare.row, compare.head[way]);
      else
        free_entry := ENTRIES;
        for candidate : entry_t do
          if free_entry = ENTRIES & entries[candidate].state = FREE then
            free_entry := candidate;
          end;
        end;
        assert free_entry != ENTRIES "miss without a free miss-status entry";
        entries[free_entry].state := QUEUED;
        entries[free_entry].bucket := compare.bucket;
        entries[free_entry].gen := compare.gen;
        entries[free_entry].row := compare.row;
        request.map := true;
        request.entry := free_entry;
        undefine request.half;
        push(request);
      end;
      clear_compare();
    end;

    -- Write one waiting fill when no lookup holds the SRAMs
    filled := false;
    if !lookup_busy then
      for candidate : entry_t do
        if !filled & entries[candidate].state = FILLING then
          -- A fill of an older generation is dropped, because its head was
          -- read from the index that the last apply replaced.
          if entries[candidate].gen = active_gen then
            victim := replace;
            if !cache[1].valid then
              victim := 1;
            end;
            if !cache[0].valid then
              victim := 0;
            end;
            cache[victim].valid := true;
            cache[victim].tag := entries[candidate].bucket;
            cache[victim].head := entries[candidate].head;
            replace := 1 - victim;
          end;
          clear_entry(candidate);
          filled := true;
        end;
      end;
    end;

    -- Return the oldest map read
    if respond then
      entry := memory[0];
      assert entries[entry].state = ISSUED "map response for an entry with no read";
      entries[entry].head.bucket := entries[entry].bucket;
      entries[entry].head.version := entries[entry].gen;
      resolve(entries[entry].bucket, entries[entry].gen, entries[entry].row, entries[entry].head);
      entries[entry].state := FILLING;
      undefine entries[entry].row;
      if outstanding = 2 then
        memory[0] := memory[1];
      end;
      outstanding := outstanding - 1;
      undefine memory[outstanding];
    end;

    -- Read the SRAMs for the next compare
    if lookup.valid then
      compare.valid := true;
      compare.bucket := lookup.bucket;
      compare.gen := lookup.gen;
      compare.row := lookup.row;
      for candidate : way_t do
        compare.match[candidate] := cache[candidate].valid & cache[candidate].tag = lookup.bucket;
        if compare.match[candidate] then
          compare.head[candidate] := cache[candidate].head;
        else
          undefine compare.head[candidate];
        end;
      end;
      clear_lookup();
    end;

    -- Close the read's last window once its lists are known
    if ending & pending = 0 then
      ending := false;
      if pass_open & (pass_lists > 0 | carried) then
        close_pass(true);
      elsif pass_open then
        next_row := 0;
        for row : row_t do
          rows_used[row] := false;
        end;
        inputs_used := 0;
      end;
      window_hits := 0;
      window_number := 0;
    end;

    -- Close the pass or the window on a failed limit
    if close_window then
      close_pass(true);
    elsif close_only then
      close_pass(false);
    end;

    -- Take the offered token
    if take then
      switch offer.kind
        case READ_START:
          reference_hits := 0;
          reference_window := 0;
          if offer.gen != active_gen then
            active_gen := offer.gen;
            for candidate : way_t do
              cache[candidate].valid := false;
              undefine cache[candidate].tag;
              undefine cache[candidate].head;
            end;
          end;

        case READ_END:
          ending := true;

        case MINIMIZER:
          units := units_for(offer.bucket, offer.gen);
          if reference_hits + CAP > WINDOW then
            reference_hits := 0;
            reference_window := 1 - reference_window;
          end;
          assert window_number = reference_window "window does not follow the cap rule";
          if survives(units) then
            reference_hits := reference_hits + units;
          end;
          lookup.valid := true;
          lookup.bucket := offer.bucket;
          lookup.gen := offer.gen;
          lookup.row := next_row;
          next_row := next_row + RESERVE;
          inputs_used := inputs_used + 2;
      end;
      clear_offer();
    end;

    -- Issue the head of the request queue
    if ready then
      request := queue[0];
      for slot : slot_t do
        if slot + 1 < queued then
          queue[slot] := queue[slot + 1];
        end;
      end;
      queued := queued - 1;
      undefine queue[queued];
      if request.map then
        assert entries[request.entry].state = QUEUED "map read for an idle entry";
        entries[request.entry].state := ISSUED;
        memory[outstanding] := request.entry;
        outstanding := outstanding + 1;
      else
        half_lists[request.half] := half_lists[request.half] - 1;
      end;
    end;

    -- Finish the oldest pass in the merge
    if release then
      oldest := 1 - pass_half;
      if !half_busy[oldest] then
        oldest := pass_half;
      end;
      half_busy[oldest] := false;
      half_closed[oldest] := false;
    end;

    -- Open the next pass when its half is free
    if !pass_open & !half_busy[1 - pass_half] then
      open_pass();
    end;

    -- Offer the next token
    if choice != 0 then
      offer.valid := true;
      switch choice
        case 1, 2, 3:
          offer.kind := MINIMIZER;
          offer.bucket := choice - 1;
          offer.gen := latest_gen;
        case 4:
          offer.kind := READ_END;
          stream_in_read := false;
        case 5:
          offer.kind := READ_START;
          offer.gen := latest_gen;
          stream_in_read := true;
        else
          latest_gen := 1 - latest_gen;
          offer.kind := READ_START;
          offer.gen := latest_gen;
          stream_in_read := true;
      end;
    end;
  end;
end;

invariant "two ways hold one bucket with different heads"
  !(cache[0].valid & cache[1].valid & cache[0].tag = cache[1].tag
    & cache[0].head != cache[1].head);

liveness "every minimizer is resolved and the stream moves"
  unresolved() = 0 & !offer.valid & queued = 0;
