-- message-level model of one bank, the bank route, the bypass table, the epoch unit and the link

const
  CHANNELS: 2;
  IDS: 1;
  LINES: 1;
  SECTORS: 2;
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  INPUT_DEPTH: 2;
  LINK_DEPTH: 2;
  EPOCHS: 4;
  GUARD: 2;
  MAX_STORES: 2;
  MAX_PEER_WRITES: 1;

  -- planted faults, 0 for the intended design
  -- 1: a stale fill installs
  -- 2: an invalidation leaves fills in flight on its sector unmarked
  -- 3: no acquire guard, so the epoch can wrap past a line the scrubber has not cleared
  BUG: 0;

type
  channel_t: scalarset(CHANNELS);
  id_t: 0..IDS-1;
  line_t: 0..LINES-1;
  sector_t: 0..SECTORS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  epoch_t: 0..EPOCHS-1;
  count_t: 0..EPOCHS-1;
  store_count_t: 0..MAX_STORES;
  peer_count_t: 0..MAX_PEER_WRITES;

  opcode_t: enum { LOAD, UNCACHED, STORE, ATOMIC, ACQUIRE };

  data_t: record
    stores: store_count_t;
    peer: peer_count_t;
  end;

  sm_request_t: record
    busy: boolean;
    op: opcode_t;
    line: line_t;
    sector: sector_t;
    low_stores: store_count_t;
    low_peer: peer_count_t;
    sequence: store_count_t;
  end;

  target_t: record
    channel: channel_t;
    id: id_t;
    uncached: boolean;
  end;

  input_kind_t: enum { IN_LOAD, IN_INVAL };

  input_t: record
    kind: input_kind_t;
    target: target_t;
    line: line_t;
    sector: sector_t;
    slot: slot_t;
  end;

  way_state_t: record
    present: boolean;
    line: line_t;
    epoch: epoch_t;
    valid: array [sector_t] of boolean;
    data: array [sector_t] of data_t;
  end;

  entry_state_t: enum { FREE, WAIT_FILL, REPLAY };

  entry_record_t: record
    state: entry_state_t;
    line: line_t;
    sector: sector_t;
    way: way_t;
    primary: target_t;
    has_secondary: boolean;
    secondary: target_t;
    stale: boolean;
    no_install: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, WAIT_RELEASE, SENT };

  slot_record_t: record
    state: slot_state_t;
    channel: channel_t;
    id: id_t;
    op: opcode_t;
    line: line_t;
    sector: sector_t;
    sequence: store_count_t;
  end;

  link_kind_t: enum { LINK_MISS, LINK_BYPASS };

  link_request_t: record
    kind: link_kind_t;
    index: 0..ENTRIES+SLOTS-1;
    rearmed: boolean;
  end;

  return_kind_t: enum { RETURN_FILL, RETURN_COMPLETION };

  return_t: record
    valid: boolean;
    kind: return_kind_t;
    index: 0..ENTRIES+SLOTS-1;
    data: data_t;
  end;

  scrub_phase_t: enum { SCRUB_START, SCRUB_READ, SCRUB_END };

var
  sm: array [channel_t] of array [id_t] of sm_request_t;
  accepted_stores: array [line_t] of array [sector_t] of store_count_t;
  stores_issued: store_count_t;
  channel_floor: array [channel_t] of peer_count_t;
  acknowledged_floor: peer_count_t;

  acquire_pending: boolean;
  acquire_channel: channel_t;
  acquire_id: id_t;
  acquire_snapshot: peer_count_t;

  slots: array [slot_t] of slot_record_t;

  input_count: 0..INPUT_DEPTH;
  input: array [0..INPUT_DEPTH-1] of input_t;

  bank_epoch: epoch_t;
  ways: array [way_t] of way_state_t;
  entries: array [entry_t] of entry_record_t;

  uncovered: count_t;
  scrub_phase: scrub_phase_t;
  scrub_snapshot: count_t;

  link_count: 0..LINK_DEPTH;
  link: array [0..LINK_DEPTH-1] of link_request_t;
  memory_stores: array [line_t] of array [sector_t] of store_count_t;
  memory_peer: peer_count_t;
  returns: array [0..ENTRIES+SLOTS-1] of return_t;

-- lookups

function find_way(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].present & ways[w].line = line then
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

function any_victim(): boolean;
begin
  return exists w: way_t do !way_held(w) endexists;
end;

function hits(line: line_t; sector: sector_t; uncached: boolean): boolean;
var w: 0..WAYS;
begin
  w := find_way(line);
  return !uncached & w != WAYS & ways[w].epoch = bank_epoch & ways[w].valid[sector];
end;

function peer_data(line: line_t; sector: sector_t): peer_count_t;
begin
  if line = 0 & sector = 0 then
    return memory_peer;
  endif;
  return 0;
end;

function free_return(): 0..ENTRIES+SLOTS;
begin
  for r: 0..ENTRIES+SLOTS-1 do
    if !returns[r].valid then
      return r;
    endif;
  endfor;
  return ENTRIES+SLOTS;
end;

procedure free_slot_record(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure free_entry_record(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
end;

procedure clear_way(w: way_t);
begin
  undefine ways[w];
  ways[w].present := false;
end;

procedure link_push(kind: link_kind_t; index: 0..ENTRIES+SLOTS-1; rearmed: boolean);
begin
  assert link_count < LINK_DEPTH "link queue overflow";
  link[link_count].kind := kind;
  link[link_count].index := index;
  link[link_count].rearmed := rearmed;
  link_count := link_count + 1;
end;

procedure input_pop();
begin
  for i := 0 to INPUT_DEPTH-2 do
    input[i] := input[i+1];
  endfor;
  undefine input[INPUT_DEPTH-1];
  input_count := input_count - 1;
end;

procedure link_pop();
begin
  for i := 0 to LINK_DEPTH-2 do
    link[i] := link[i+1];
  endfor;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

-- responses at the sm side, checked against the load's window

procedure respond(channel: channel_t; id: id_t; data: data_t; has_data: boolean);
begin
  assert sm[channel][id].busy "response for a request that is not outstanding";
  if sm[channel][id].op = LOAD | sm[channel][id].op = UNCACHED then
    assert has_data "load answered without data";
    assert data.stores >= sm[channel][id].low_stores "load returned data older than a store accepted before it";
    assert data.peer >= sm[channel][id].low_peer "load returned data older than an acquire before it";
  elsif sm[channel][id].op = ATOMIC then
    assert has_data & data.stores >= sm[channel][id].sequence "atomic answered without its own write";
  endif;
  undefine sm[channel][id];
  sm[channel][id].busy := false;
end;

-- allocation of a fill tracking entry for a miss

procedure allocate(e: entry_t; target: target_t; line: line_t; sector: sector_t; victim: way_t; rearmed: boolean);
var w: 0..WAYS;
begin
  entries[e].state := WAIT_FILL;
  entries[e].line := line;
  entries[e].sector := sector;
  entries[e].primary := target;
  entries[e].has_secondary := false;
  undefine entries[e].secondary;
  entries[e].stale := false;
  entries[e].no_install := true;
  undefine entries[e].way;

  w := find_way(line);
  if target.uncached then
    entries[e].no_install := true;
  elsif w != WAYS then
    entries[e].no_install := false;
    entries[e].way := w;
    if ways[w].epoch != bank_epoch then
      ways[w].epoch := bank_epoch;
      for s: sector_t do
        ways[w].valid[s] := false;
        undefine ways[w].data[s];
      endfor;
    endif;
  elsif any_victim() then
    assert !way_held(victim) "victim way is held by a live entry";
    entries[e].no_install := false;
    entries[e].way := victim;
    ways[victim].present := true;
    ways[victim].line := line;
    ways[victim].epoch := bank_epoch;
    for s: sector_t do
      ways[victim].valid[s] := false;
      undefine ways[victim].data[s];
    endfor;
  else
    entries[e].no_install := true;
  endif;

  link_push(LINK_MISS, e, rearmed);
end;

-- a lookup needs a victim choice only when it allocates a new line

function needs_victim(target: target_t; line: line_t; sector: sector_t; replayed: boolean): boolean;
begin
  return !hits(line, sector, target.uncached) & (replayed | find_entry(line, sector) = ENTRIES)
         & !target.uncached & find_way(line) = WAYS & any_victim();
end;

function load_can_go(target: target_t; line: line_t; sector: sector_t; victim: way_t): boolean;
var e: 0..ENTRIES;
begin
  if needs_victim(target, line, sector, false) then
    if way_held(victim) then
      return false;
    endif;
  elsif victim != 0 then
    return false;
  endif;
  if hits(line, sector, target.uncached) then
    return true;
  endif;
  e := find_entry(line, sector);
  if e != ENTRIES then
    return entries[e].state = WAIT_FILL & !entries[e].has_secondary;
  endif;
  return free_entry() != ENTRIES & link_count < LINK_DEPTH;
end;

procedure lookup(target: target_t; line: line_t; sector: sector_t; victim: way_t; replayed: 0..ENTRIES);
var w: 0..WAYS;
    e: 0..ENTRIES;
begin
  w := find_way(line);
  if hits(line, sector, target.uncached) then
    respond(target.channel, target.id, ways[w].data[sector], true);
    if replayed != ENTRIES then
      free_entry_record(replayed);
    endif;
    return;
  endif;

  if replayed != ENTRIES then
    allocate(replayed, target, line, sector, victim, true);
    return;
  endif;

  e := find_entry(line, sector);
  if e != ENTRIES then
    assert entries[e].state = WAIT_FILL & !entries[e].has_secondary "join on a full entry";
    entries[e].has_secondary := true;
    entries[e].secondary := target;
    return;
  endif;

  e := free_entry();
  assert e != ENTRIES "no free entry";
  allocate(e, target, line, sector, victim, false);
end;

-- sm channels and the top

ruleset c: channel_t; i: id_t; l: line_t; s: sector_t; op: opcode_t do
  rule "sm request"
    !sm[c][i].busy & !acquire_pending
    & (op != ACQUIRE -> input_count < INPUT_DEPTH)
    & ((op = STORE | op = ATOMIC) -> (stores_issued < MAX_STORES
                                      & exists k: slot_t do slots[k].state = SLOT_FREE endexists))
    & (op = ACQUIRE -> (l = 0 & s = 0 & (BUG = 3 | uncovered < GUARD)))
    & ((op = STORE | op = ATOMIC) -> (l = 0 & s = 0))
    & (l != 0 -> (s = 0 & op = LOAD))
  ==>
  var k: 0..SLOTS;
  begin
    sm[c][i].busy := true;
    sm[c][i].op := op;
    undefine sm[c][i].sequence;
    undefine sm[c][i].line;
    undefine sm[c][i].sector;
    undefine sm[c][i].low_stores;
    undefine sm[c][i].low_peer;

    if op = ACQUIRE then
      acquire_pending := true;
      acquire_channel := c;
      acquire_id := i;
      acquire_snapshot := memory_peer;
      channel_floor[c] := memory_peer;
    elsif op = LOAD | op = UNCACHED then
      sm[c][i].line := l;
      sm[c][i].sector := s;
      sm[c][i].low_stores := accepted_stores[l][s];
      if l != 0 | s != 0 then
        sm[c][i].low_peer := 0;
      elsif channel_floor[c] > acknowledged_floor then
        sm[c][i].low_peer := channel_floor[c];
      else
        sm[c][i].low_peer := acknowledged_floor;
      endif;
      input[input_count].kind := IN_LOAD;
      input[input_count].target.channel := c;
      input[input_count].target.id := i;
      input[input_count].target.uncached := (op = UNCACHED);
      input[input_count].line := l;
      input[input_count].sector := s;
      undefine input[input_count].slot;
      input_count := input_count + 1;
    else
      k := SLOTS;
      for j: slot_t do
        if k = SLOTS & slots[j].state = SLOT_FREE then
          k := j;
        endif;
      endfor;
      stores_issued := stores_issued + 1;
      accepted_stores[l][s] := accepted_stores[l][s] + 1;
      sm[c][i].sequence := accepted_stores[l][s];
      slots[k].state := WAIT_RELEASE;
      slots[k].channel := c;
      slots[k].id := i;
      slots[k].op := op;
      slots[k].line := l;
      slots[k].sector := s;
      slots[k].sequence := accepted_stores[l][s];
      input[input_count].kind := IN_INVAL;
      undefine input[input_count].target;
      input[input_count].line := l;
      input[input_count].sector := s;
      input[input_count].slot := k;
      input_count := input_count + 1;
    endif;
  endrule;
endruleset;

-- the peer writes its own memory before it releases, here to line 0 sector 0 only

rule "peer write"
  memory_peer < MAX_PEER_WRITES
==>
begin
  memory_peer := memory_peer + 1;
end;

-- the epoch advance reaches the bank and the acquire is acknowledged

rule "epoch advance"
  acquire_pending
==>
var zero: data_t;
begin
  -- epochs are kept relative to the current one, so the current epoch is always 0
  for w: way_t do
    if ways[w].present then
      ways[w].epoch := (ways[w].epoch + EPOCHS - 1) % EPOCHS;
    endif;
  endfor;
  for e: entry_t do
    if entries[e].state = WAIT_FILL then
      entries[e].stale := true;
    endif;
  endfor;
  if uncovered < EPOCHS-1 then
    uncovered := uncovered + 1;
  endif;
  if acquire_snapshot > acknowledged_floor then
    acknowledged_floor := acquire_snapshot;
  endif;
  zero.stores := 0;
  zero.peer := 0;
  respond(acquire_channel, acquire_id, zero, false);
  acquire_pending := false;
  undefine acquire_channel;
  undefine acquire_id;
  undefine acquire_snapshot;
end;

-- bank input, replays first

ruleset v: way_t do
  rule "bank load"
    input_count > 0 & input[0].kind = IN_LOAD
    & !(exists e: entry_t do entries[e].state = REPLAY endexists)
    & load_can_go(input[0].target, input[0].line, input[0].sector, v)
  ==>
  begin
    lookup(input[0].target, input[0].line, input[0].sector, v, ENTRIES);
    input_pop();
  endrule;

  ruleset e: entry_t do
    rule "bank replay"
      entries[e].state = REPLAY
      & (needs_victim(entries[e].secondary, entries[e].line, entries[e].sector, true) -> !way_held(v))
      & (!needs_victim(entries[e].secondary, entries[e].line, entries[e].sector, true) -> v = 0)
      & (hits(entries[e].line, entries[e].sector, entries[e].secondary.uncached) | link_count < LINK_DEPTH)
    ==>
    var target: target_t;
    begin
      target := entries[e].secondary;
      entries[e].has_secondary := false;
      undefine entries[e].secondary;
      lookup(target, entries[e].line, entries[e].sector, v, e);
    endrule;
  endruleset;
endruleset;

rule "bank invalidation"
  input_count > 0 & input[0].kind = IN_INVAL
  & !(exists e: entry_t do entries[e].state = REPLAY endexists)
  & link_count < LINK_DEPTH
==>
var w: 0..WAYS;
    s: slot_t;
begin
  w := find_way(input[0].line);
  if w != WAYS then
    ways[w].valid[input[0].sector] := false;
    undefine ways[w].data[input[0].sector];
  endif;
  if BUG != 2 then
    for e: entry_t do
      if entries[e].state = WAIT_FILL & entries[e].line = input[0].line & entries[e].sector = input[0].sector then
        entries[e].stale := true;
      endif;
    endfor;
  endif;
  s := input[0].slot;
  assert slots[s].state = WAIT_RELEASE "release of a bypass slot that is not waiting";
  slots[s].state := SENT;
  link_push(LINK_BYPASS, s, false);
  input_pop();
end;

-- the link applies requests in arrival order and returns them in any order

rule "link request"
  link_count > 0
==>
var r: 0..ENTRIES+SLOTS;
    e: entry_t;
    s: slot_t;
    primary: target_t;
begin
  r := free_return();
  assert r != ENTRIES+SLOTS "no room for a link return";
  returns[r].valid := true;
  if link[0].kind = LINK_MISS then
    e := link[0].index;
    assert entries[e].state = WAIT_FILL "link miss for an entry that waits for no fill";
    primary := entries[e].primary;
    assert memory_stores[entries[e].line][entries[e].sector] >= sm[primary.channel][primary.id].low_stores
      "miss reached the link ahead of an older store";
    if !link[0].rearmed then
      assert memory_stores[entries[e].line][entries[e].sector] = sm[primary.channel][primary.id].low_stores
        "store reached the link ahead of an older miss";
    endif;
    returns[r].kind := RETURN_FILL;
    returns[r].index := e;
    returns[r].data.stores := memory_stores[entries[e].line][entries[e].sector];
    returns[r].data.peer := peer_data(entries[e].line, entries[e].sector);
  else
    s := link[0].index;
    assert slots[s].state = SENT "link store for a slot that was not released";
    assert slots[s].sequence = memory_stores[slots[s].line][slots[s].sector] + 1
      "stores to one sector reached the link out of order";
    memory_stores[slots[s].line][slots[s].sector] := slots[s].sequence;
    returns[r].kind := RETURN_COMPLETION;
    returns[r].index := s;
    returns[r].data.stores := slots[s].sequence;
    returns[r].data.peer := peer_data(slots[s].line, slots[s].sector);
  endif;
  link_pop();
end;

ruleset r: 0..ENTRIES+SLOTS-1 do
  rule "link return"
    returns[r].valid
  ==>
  var e: entry_t;
      s: slot_t;
      w: way_t;
  begin
    if returns[r].kind = RETURN_FILL then
      e := returns[r].index;
      assert entries[e].state = WAIT_FILL "fill for an entry that waits for no fill";
      respond(entries[e].primary.channel, entries[e].primary.id, returns[r].data, true);
      if (BUG = 1 | !entries[e].stale) & !entries[e].no_install then
        w := entries[e].way;
        assert ways[w].present & ways[w].line = entries[e].line "fill installs into a way that lost its line";
        ways[w].valid[entries[e].sector] := true;
        ways[w].data[entries[e].sector] := returns[r].data;
      endif;
      if entries[e].has_secondary then
        entries[e].state := REPLAY;
        undefine entries[e].primary;
        entries[e].stale := false;
      else
        free_entry_record(e);
      endif;
    else
      s := returns[r].index;
      assert slots[s].state = SENT "completion for a slot that was not sent";
      respond(slots[s].channel, slots[s].id, returns[r].data, slots[s].op = ATOMIC);
      free_slot_record(s);
    endif;
    undefine returns[r];
    returns[r].valid := false;
  endrule;
endruleset;

-- scrubber, one set, so a pass is one read

rule "scrub start"
  scrub_phase = SCRUB_START & uncovered > 0
==>
begin
  scrub_snapshot := uncovered;
  scrub_phase := SCRUB_READ;
end;

rule "scrub read"
  scrub_phase = SCRUB_READ
==>
begin
  for w: way_t do
    if ways[w].present & ways[w].epoch != bank_epoch then
      for s: sector_t do
        ways[w].valid[s] := false;
        undefine ways[w].data[s];
      endfor;
    endif;
  endfor;
  scrub_phase := SCRUB_END;
end;

rule "scrub end"
  scrub_phase = SCRUB_END
==>
begin
  uncovered := uncovered - scrub_snapshot;
  undefine scrub_snapshot;
  scrub_phase := SCRUB_START;
end;

startstate
begin
  for c: channel_t do
    for i: id_t do
      undefine sm[c][i];
      sm[c][i].busy := false;
    endfor;
    channel_floor[c] := 0;
  endfor;
  for l: line_t do
    for s: sector_t do
      accepted_stores[l][s] := 0;
      memory_stores[l][s] := 0;
    endfor;
  endfor;
  stores_issued := 0;
  acknowledged_floor := 0;
  acquire_pending := false;
  undefine acquire_channel;
  undefine acquire_id;
  undefine acquire_snapshot;
  for k: slot_t do
    free_slot_record(k);
  endfor;
  input_count := 0;
  undefine input;
  bank_epoch := 0;
  for w: way_t do
    clear_way(w);
  endfor;
  for e: entry_t do
    free_entry_record(e);
  endfor;
  uncovered := 0;
  scrub_phase := SCRUB_START;
  undefine scrub_snapshot;
  link_count := 0;
  undefine link;
  memory_peer := 0;
  for r: 0..ENTRIES+SLOTS-1 do
    undefine returns[r];
    returns[r].valid := false;
  endfor;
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
  forall c: channel_t do forall i: id_t do !sm[c][i].busy endforall endforall;
