-- cycle-by-cycle model of the bank lookup pipeline, one set

const
  REQUESTS: 3;
  LINES: 2;
  SECTORS: 2;
  WAYS: 2;
  ENTRIES: 2;
  INPUT_DEPTH: 2;
  LINK_DEPTH: 2;
  EPOCHS: 4;
  GUARD: 2;
  PRIORITY: 2;
  MAX_STORES: 1;
  MAX_PEER_WRITES: 1;

  -- planted faults, 0 for the intended design
  -- 1: a stale fill installs
  -- 2: tag writes are not forwarded to the read one cycle younger
  -- 3: an epoch advance leaves the miss between tag read and allocation unmarked
  BUG: 0;

type
  request_t: 0..REQUESTS-1;
  line_t: 0..LINES-1;
  sector_t: 0..SECTORS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  age_t: 0..EPOCHS-1;
  count_t: 0..EPOCHS-1;
  store_count_t: 0..MAX_STORES;
  peer_count_t: 0..MAX_PEER_WRITES;

  opcode_t: enum { LOAD, STORE };
  request_state_t: enum { IDLE, WAITING, DONE };

  data_t: record
    stores: store_count_t;
    peer: peer_count_t;
  end;

  request_record_t: record
    state: request_state_t;
    op: opcode_t;
    line: line_t;
    sector: sector_t;
    low_stores: store_count_t;
    low_peer: peer_count_t;
    sequence: store_count_t;
  end;

  -- way ages count epoch advances since the way's epoch, so the current epoch is always age 0
  way_record_t: record
    present: boolean;
    line: line_t;
    age: age_t;
    valid: array [sector_t] of boolean;
    data: array [sector_t] of data_t;
  end;

  ways_t: array [way_t] of way_record_t;

  entry_state_t: enum { FREE, WAIT_FILL, REPLAY };

  entry_record_t: record
    state: entry_state_t;
    line: line_t;
    sector: sector_t;
    way: way_t;
    primary: request_t;
    has_secondary: boolean;
    secondary: request_t;
    stale: boolean;
    no_install: boolean;
    fill_ready: boolean;
    fill_data: data_t;
  end;

  stage_kind_t: enum { EMPTY, LOOKUP, REPLAY_LOOKUP, SCRUB };

  -- offset counts advances since the tag read, stale records one between tag read and allocation
  stage_t: record
    kind: stage_kind_t;
    request: request_t;
    entry: entry_t;
    offset: age_t;
    stale: boolean;
    snapshot: ways_t;
  end;

  link_kind_t: enum { LINK_MISS, LINK_BYPASS };

  link_request_t: record
    kind: link_kind_t;
    entry: entry_t;
    request: request_t;
    rearmed: boolean;
  end;

var
  requests: array [request_t] of request_record_t;
  accepted: 0..REQUESTS;
  accepted_stores: array [line_t] of array [sector_t] of store_count_t;
  acknowledged_floor: peer_count_t;

  input_count: 0..INPUT_DEPTH;
  input: array [0..INPUT_DEPTH-1] of request_t;

  ways: ways_t;
  entries: array [entry_t] of entry_record_t;
  read_stage: stage_t;
  decide_stage: stage_t;

  uncovered: count_t;

  link_count: 0..LINK_DEPTH;
  link: array [0..LINK_DEPTH-1] of link_request_t;
  memory_stores: array [line_t] of array [sector_t] of store_count_t;
  memory_peer: peer_count_t;

-- lookups

function find_way(view: ways_t; line: line_t): 0..WAYS;
begin
  for w: way_t do
    if view[w].present & view[w].line = line then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function find_entry(line: line_t; sector: sector_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].line = line & entries[e].sector = sector then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].state = FREE then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function way_held(w: way_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state != FREE & !entries[e].no_install & entries[e].way = w
  endexists;
end;

function peer_data(line: line_t; sector: sector_t): peer_count_t;
begin
  if line = 0 & sector = 0 then
    return memory_peer;
  endif;
  return 0;
end;

function input_position(request: request_t): 0..INPUT_DEPTH;
begin
  for i := 0 to INPUT_DEPTH-1 do
    if i < input_count then
      if input[i] = request then
        return i;
      endif;
    endif;
  endfor;
  return INPUT_DEPTH;
end;

-- the view of the array that the decide stage sees, with forwarding or without it

function decide_view(): ways_t;
begin
  if BUG = 2 then
    return decide_stage.snapshot;
  endif;
  return ways;
end;

function stage_request(stage: stage_t): request_t;
begin
  if stage.kind = REPLAY_LOOKUP then
    return entries[stage.entry].secondary;
  endif;
  return stage.request;
end;

function decide_hits(): boolean;
var view: ways_t;
    w: 0..WAYS;
    r: request_t;
begin
  if decide_stage.kind != LOOKUP & decide_stage.kind != REPLAY_LOOKUP then
    return false;
  endif;
  r := stage_request(decide_stage);
  if requests[r].op != LOAD then
    return false;
  endif;
  view := decide_view();
  w := find_way(view, requests[r].line);
  return w != WAYS & view[w].age = decide_stage.offset & view[w].valid[requests[r].sector];
end;

-- what the decide stage needs this cycle

function decide_writes(): boolean;
var r: request_t;
    e: 0..ENTRIES;
begin
  switch decide_stage.kind
  case EMPTY:
    return false;
  case SCRUB:
    return true;
  else
    r := stage_request(decide_stage);
    if requests[r].op = STORE then
      return true;
    endif;
    if decide_hits() then
      return false;
    endif;
    if decide_stage.kind = LOOKUP then
      e := find_entry(requests[r].line, requests[r].sector);
      if e != ENTRIES then
        return false;
      endif;
    endif;
    return true;
  endswitch;
end;

function decide_links(): boolean;
var r: request_t;
begin
  if decide_stage.kind = LOOKUP | decide_stage.kind = REPLAY_LOOKUP then
    r := stage_request(decide_stage);
    if requests[r].op = STORE then
      return true;
    endif;
    return decide_writes();
  endif;
  return false;
end;

-- a lookup that can neither allocate nor join goes back to the bank input

function decide_blocked(): boolean;
var r: request_t;
    e: 0..ENTRIES;
begin
  if decide_stage.kind != LOOKUP then
    return false;
  endif;
  r := decide_stage.request;
  if requests[r].op = STORE | decide_hits() then
    return false;
  endif;
  e := find_entry(requests[r].line, requests[r].sector);
  if e != ENTRIES then
    return entries[e].state != WAIT_FILL | entries[e].has_secondary;
  endif;
  return free_entry() = ENTRIES;
end;

procedure respond(r: request_t; data: data_t);
begin
  assert requests[r].state = WAITING "response for a request that is not outstanding";
  if requests[r].op = LOAD then
    assert data.stores >= requests[r].low_stores "load returned data older than a store accepted before it";
    assert data.peer >= requests[r].low_peer "load returned data older than an acquire before it";
  endif;
  requests[r].state := DONE;
end;

procedure link_push(kind: link_kind_t; e: entry_t; r: request_t; rearmed: boolean);
begin
  assert link_count < LINK_DEPTH "miss stream overflow";
  link[link_count].kind := kind;
  undefine link[link_count].entry;
  undefine link[link_count].request;
  if kind = LINK_MISS then
    link[link_count].entry := e;
  else
    link[link_count].request := r;
  endif;
  link[link_count].rearmed := rearmed;
  link_count := link_count + 1;
end;

procedure input_remove(r: request_t);
var position: 0..INPUT_DEPTH;
begin
  position := input_position(r);
  assert position = 0 "request leaves the bank input out of order";
  for i := 0 to INPUT_DEPTH-2 do
    if i + 1 < input_count then
      input[i] := input[i+1];
    else
      undefine input[i];
    endif;
  endfor;
  undefine input[INPUT_DEPTH-1];
  input_count := input_count - 1;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := EMPTY;
end;

procedure age_stage(var stage: stage_t);
begin
  if stage.kind = LOOKUP | stage.kind = REPLAY_LOOKUP then
    stage.offset := (stage.offset + 1) % EPOCHS;
    if BUG != 3 then
      stage.stale := true;
    endif;
  endif;
  if BUG = 2 & stage.kind != EMPTY then
    for v: way_t do
      if stage.snapshot[v].present then
        stage.snapshot[v].age := (stage.snapshot[v].age + 1) % EPOCHS;
      endif;
    endfor;
  endif;
end;

procedure free_entry_record(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

-- tag and epoch written, sector valids cleared

procedure write_way(w: way_t; line: line_t; age: age_t);
begin
  ways[w].present := true;
  ways[w].line := line;
  ways[w].age := age;
  for s: sector_t do
    ways[w].valid[s] := false;
    undefine ways[w].data[s];
  endfor;
end;

-- allocation in the decide stage, for a new miss or a replay that misses again

procedure allocate(e: entry_t; r: request_t; victim: way_t; rearmed: boolean);
var w: 0..WAYS;
begin
  entries[e].state := WAIT_FILL;
  entries[e].line := requests[r].line;
  entries[e].sector := requests[r].sector;
  entries[e].primary := r;
  entries[e].has_secondary := false;
  undefine entries[e].secondary;
  entries[e].stale := decide_stage.stale;
  entries[e].no_install := true;
  entries[e].fill_ready := false;
  undefine entries[e].fill_data;
  undefine entries[e].way;

  w := find_way(ways, requests[r].line);
  if w != WAYS then
    entries[e].no_install := false;
    entries[e].way := w;
    if ways[w].age != decide_stage.offset then
      write_way(w, requests[r].line, decide_stage.offset);
    endif;
  elsif !way_held(victim) then
    entries[e].no_install := false;
    entries[e].way := victim;
    write_way(victim, requests[r].line, decide_stage.offset);
  endif;

  link_push(LINK_MISS, e, 0, rearmed);
end;

function victim_choice_matters(): boolean;
var r: request_t;
begin
  if !decide_writes() | decide_stage.kind = SCRUB | decide_blocked() then
    return false;
  endif;
  r := stage_request(decide_stage);
  return requests[r].op = LOAD & find_way(ways, requests[r].line) = WAYS
         & (exists w: way_t do !way_held(w) endexists);
end;

-- one clock cycle of the bank

ruleset arrival: 0..LINES*SECTORS*2; advance: boolean; fill: 0..ENTRIES; victim: way_t do
  rule "cycle"
    -- arrival 0 is none, then loads and stores by line and sector
    (arrival = 0 | (accepted < REQUESTS & input_count < INPUT_DEPTH))
    & (arrival > LINES*SECTORS -> accepted_stores[0][0] < MAX_STORES & (arrival - 1 - LINES*SECTORS) = 0)
    & (arrival > 0 & arrival <= LINES*SECTORS -> ((arrival - 1) / SECTORS = 0 | (arrival - 1) % SECTORS = 0))
    & (advance -> uncovered < GUARD)
    & (fill != ENTRIES -> (entries[fill].state = WAIT_FILL & entries[fill].fill_ready))
    & (victim_choice_matters() -> !way_held(victim))
    & (!victim_choice_matters() -> victim = 0)
  ==>
  var install: boolean;
      decide_go: boolean;
      read_go: boolean;
      flush: boolean;
      r: request_t;
      e: 0..ENTRIES;
      w: 0..WAYS;
      view: ways_t;
      fill_entry: entry_t;
      line: line_t;
      sector: sector_t;
      array_at_read: ways_t;
  begin
    array_at_read := ways;

    -- write port: fill install, then the decide stage, then the scrub clear in that stage
    install := false;
    if fill != ENTRIES then
      install := !entries[fill].no_install & (BUG = 1 | (!entries[fill].stale & !advance));
    endif;
    decide_go := !(install & decide_writes()) & !(decide_links() & link_count = LINK_DEPTH);
    flush := decide_go & decide_blocked();

    -- decide stage
    if decide_go & !flush & decide_stage.kind != EMPTY then
      if decide_stage.kind = SCRUB then
        for v: way_t do
          if ways[v].present & ways[v].age != 0 then
            for s: sector_t do
              ways[v].valid[s] := false;
              undefine ways[v].data[s];
            endfor;
          endif;
        endfor;
        uncovered := uncovered - decide_stage.offset;
      else
        r := stage_request(decide_stage);
        line := requests[r].line;
        sector := requests[r].sector;
        if requests[r].op = STORE then
          w := find_way(ways, line);
          if w != WAYS then
            ways[w].valid[sector] := false;
            undefine ways[w].data[sector];
          endif;
          for f: entry_t do
            if entries[f].state = WAIT_FILL & entries[f].line = line & entries[f].sector = sector then
              entries[f].stale := true;
            endif;
          endfor;
          link_push(LINK_BYPASS, 0, r, false);
        elsif decide_hits() then
          view := decide_view();
          w := find_way(view, line);
          respond(r, view[w].data[sector]);
          if decide_stage.kind = REPLAY_LOOKUP then
            free_entry_record(decide_stage.entry);
          endif;
        elsif decide_stage.kind = REPLAY_LOOKUP then
          allocate(decide_stage.entry, r, victim, true);
        else
          e := find_entry(line, sector);
          if e != ENTRIES then
            entries[e].has_secondary := true;
            entries[e].secondary := r;
          else
            allocate(free_entry(), r, victim, false);
          endif;
        endif;
        if decide_stage.kind = LOOKUP then
          input_remove(r);
        endif;
      endif;
    endif;

    -- fill, answered and installed; a secondary that joined in this cycle is seen
    if fill != ENTRIES then
      fill_entry := fill;
      respond(entries[fill_entry].primary, entries[fill_entry].fill_data);
      if install then
        w := entries[fill_entry].way;
        assert ways[w].present & ways[w].line = entries[fill_entry].line "fill installs into a way that lost its line";
        ways[w].valid[entries[fill_entry].sector] := true;
        ways[w].data[entries[fill_entry].sector] := entries[fill_entry].fill_data;
      endif;
      if entries[fill_entry].has_secondary then
        entries[fill_entry].state := REPLAY;
        undefine entries[fill_entry].primary;
        entries[fill_entry].stale := false;
        entries[fill_entry].fill_ready := false;
        undefine entries[fill_entry].fill_data;
      else
        free_entry_record(fill_entry);
      endif;
    endif;

    -- pipeline registers
    read_go := decide_go;
    if decide_go then
      if flush then
        clear_stage(decide_stage);
      else
        decide_stage := read_stage;
      endif;
      clear_stage(read_stage);
      if !flush then
        -- tag read port: replay, request, scrub
        for f: entry_t do
          if read_stage.kind = EMPTY & entries[f].state = REPLAY
             & !(decide_stage.kind = REPLAY_LOOKUP & decide_stage.entry = f) then
            read_stage.kind := REPLAY_LOOKUP;
            read_stage.entry := f;
          endif;
        endfor;
        if read_stage.kind = EMPTY & uncovered < PRIORITY then
          for i := 0 to INPUT_DEPTH-1 do
            if read_stage.kind = EMPTY & i < input_count then
              if !(decide_stage.kind = LOOKUP & decide_stage.request = input[i]) then
                read_stage.kind := LOOKUP;
                read_stage.request := input[i];
              endif;
            endif;
          endfor;
        endif;
        if read_stage.kind = EMPTY & uncovered > 0 & decide_stage.kind != SCRUB then
          read_stage.kind := SCRUB;
        endif;
        if read_stage.kind != EMPTY then
          read_stage.offset := 0;
          read_stage.stale := false;
          if read_stage.kind = SCRUB then
            read_stage.offset := uncovered;
          endif;
          if BUG = 2 then
            read_stage.snapshot := array_at_read;
          endif;
        endif;
      endif;
    endif;

    -- epoch advance, seen by every live entry and by the miss between tag read and allocation
    if advance then
      for v: way_t do
        if ways[v].present then
          ways[v].age := (ways[v].age + 1) % EPOCHS;
        endif;
      endfor;
      for f: entry_t do
        if entries[f].state = WAIT_FILL then
          entries[f].stale := true;
        endif;
      endfor;
      age_stage(decide_stage);
      age_stage(read_stage);
      if uncovered < EPOCHS-1 then
        uncovered := uncovered + 1;
      endif;
      acknowledged_floor := memory_peer;
    endif;

    -- a new request from the route, accepted after any acquire acknowledged in this cycle
    if arrival != 0 then
      r := accepted;
      accepted := accepted + 1;
      requests[r].state := WAITING;
      undefine requests[r].sequence;
      if arrival <= LINES*SECTORS then
        requests[r].op := LOAD;
        requests[r].line := (arrival - 1) / SECTORS;
        requests[r].sector := (arrival - 1) % SECTORS;
        requests[r].low_stores := accepted_stores[requests[r].line][requests[r].sector];
        requests[r].low_peer := 0;
        if requests[r].line = 0 & requests[r].sector = 0 then
          requests[r].low_peer := acknowledged_floor;
        endif;
      else
        requests[r].op := STORE;
        requests[r].line := 0;
        requests[r].sector := 0;
        accepted_stores[0][0] := accepted_stores[0][0] + 1;
        requests[r].sequence := accepted_stores[0][0];
        undefine requests[r].low_stores;
        undefine requests[r].low_peer;
      endif;
      input[input_count] := r;
      input_count := input_count + 1;
    endif;
  endrule;
endruleset;

-- the link applies requests in order; fills come back in the cycle rule

rule "link request"
  link_count > 0
==>
var e: entry_t;
    r: request_t;
begin
  if link[0].kind = LINK_MISS then
    e := link[0].entry;
    assert entries[e].state = WAIT_FILL & !entries[e].fill_ready "link miss for an entry that waits for no fill";
    r := entries[e].primary;
    assert memory_stores[entries[e].line][entries[e].sector] >= requests[r].low_stores
      "miss reached the link ahead of an older store";
    if !link[0].rearmed then
      assert memory_stores[entries[e].line][entries[e].sector] = requests[r].low_stores
        "store reached the link ahead of an older miss";
    endif;
    entries[e].fill_ready := true;
    entries[e].fill_data.stores := memory_stores[entries[e].line][entries[e].sector];
    entries[e].fill_data.peer := peer_data(entries[e].line, entries[e].sector);
  else
    r := link[0].request;
    assert requests[r].state = WAITING & requests[r].op = STORE "link store for a request that is not outstanding";
    assert requests[r].sequence = memory_stores[0][0] + 1 "stores to one sector reached the link out of order";
    memory_stores[0][0] := requests[r].sequence;
    requests[r].state := DONE;
  endif;
  for i := 0 to LINK_DEPTH-2 do
    link[i] := link[i+1];
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

rule "peer write"
  memory_peer < MAX_PEER_WRITES
==>
begin
  memory_peer := memory_peer + 1;
end;

startstate
begin
  for r: request_t do
    undefine requests[r];
    requests[r].state := IDLE;
  endfor;
  accepted := 0;
  for l: line_t do
    for s: sector_t do
      accepted_stores[l][s] := 0;
      memory_stores[l][s] := 0;
    endfor;
  endfor;
  acknowledged_floor := 0;
  input_count := 0;
  undefine input;
  for w: way_t do
    undefine ways[w];
    ways[w].present := false;
  endfor;
  for e: entry_t do
    free_entry_record(e);
  endfor;
  clear_stage(read_stage);
  clear_stage(decide_stage);
  uncovered := 0;
  link_count := 0;
  undefine link;
  memory_peer := 0;
end;

-- ownership

invariant "a live entry keeps its way"
  forall e: entry_t do
    (entries[e].state != FREE & !entries[e].no_install)
    -> (ways[entries[e].way].present & ways[entries[e].way].line = entries[e].line)
  endforall;

invariant "one entry a sector"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != FREE & entries[f].state != FREE)
    -> !(entries[e].line = entries[f].line & entries[e].sector = entries[f].sector)
  endforall endforall;

invariant "one way a line"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].present & ways[w].present) -> ways[v].line != ways[w].line
  endforall endforall;

-- every request can still be answered

liveness "all requests answered"
  forall r: request_t do requests[r].state != WAITING endforall;
