-- one bucket with two ways, keys 1 and 2, instrument IDs 0 and 1 (both in one
-- bitmap word) and PENDING_ENTRIES = 2.
-- left out: the bucket hash (every command and lookup is on the one bucket),
-- the scale code (written with the key in the way word, so it behaves as the
-- key does), the key of a DELETE (only its way matters), TEMPLATE commands, the
-- parser, rescale and output queue, and the command credit. a command may
-- arrive at any edge at which an entry is free, and a lookup may start in any
-- even cycle.

const
  WAYS: 2;
  KEYS: 2;
  IDS: 2;
  PENDING_ENTRIES: 2;
  SUBSCRIBE_BOUND: 4 * PENDING_ENTRIES + 8;
  COMMANDS: 14;

type
  way_t: 0..WAYS-1;
  key_t: 1..KEYS;
  id_t: 0..IDS-1;
  index_t: 1..PENDING_ENTRIES;
  count_t: 0..PENDING_ENTRIES;
  age_t: 0..SUBSCRIBE_BOUND-2;
  parity_t: 0..1;
  memory_t: 0..3;
  op_t: enum { ADD, DELETE, SUBSCRIBE, UNSUBSCRIBE };
  phase_t: enum { WAITING, FIRST, SECOND, WRITTEN };

  entry_t: record
    op: op_t;
    way: way_t;
    key: key_t;
    id: id_t;
    newest: boolean;
    phase: phase_t;
  end;

  word_t: record
    valid: boolean;
    key: key_t;
  end;

  table_word_t: record
    valid: boolean;
    key: key_t;
    id: id_t;
  end;

  -- way words are kept as their compare with the lookup key, which is all the match uses
  lookup_t: record
    valid: boolean;
    key: key_t;
    hit: array [way_t] of boolean;
    id: array [way_t] of id_t;
  end;

  subscription_read_t: record
    valid: boolean;
    id: id_t;
    settled: boolean;
    expected: boolean;
  end;

const
  ID_MEMORY: 2;
  BITMAP_MEMORY: 3;

var
  -- parity of the cycle that the next edge ends
  slot: parity_t;

  -- memories
  way_memory: array [way_t] of word_t;
  id_memory: array [way_t] of id_t;
  bitmap: array [id_t] of boolean;

  -- pending buffer and update engine
  pending: array [index_t] of entry_t;
  pending_count: count_t;
  engine_ids: array [way_t] of id_t;
  engine_bits: array [id_t] of boolean;

  -- lookup pipeline
  read_stage: lookup_t;
  match_stage: lookup_t;
  bitmap_stage: subscription_read_t;

  -- the table as the ordering rules define it, changed at each acceptance
  table: array [way_t] of table_word_t;
  subscribed: array [id_t] of boolean;
  change_age: age_t;

function is_way_command(e: entry_t): boolean;
begin
  return e.op = ADD | e.op = DELETE;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

startstate
begin
  slot := 0;
  for w: way_t do
    way_memory[w].valid := false;
    undefine way_memory[w].key;
    id_memory[w] := 0;
    table[w].valid := false;
    undefine table[w].key;
    undefine table[w].id;
  endfor;
  for i: id_t do
    bitmap[i] := false;
    subscribed[i] := false;
  endfor;
  undefine change_age;
  undefine pending;
  pending_count := 0;
  undefine engine_ids;
  undefine engine_bits;
  clear_lookup(read_stage);
  clear_lookup(match_stage);
  undefine bitmap_stage;
  bitmap_stage.valid := false;
end;

-- look is the key of a lookup or 0. command 1 to 8 is an ADD (way, key, ID),
-- 9 and 10 a DELETE of way 0 or 1, 11 and 12 a SUBSCRIBE and 13 and 14 an
-- UNSUBSCRIBE of ID 0 or 1
ruleset look: 0..KEYS; command: 0..COMMANDS do
rule "core edge"
  (look = 0 | slot = 0) & (command = 0 | pending_count < PENDING_ENTRIES)
==>
var lookup_access: array [memory_t] of boolean;
    update_access: array [memory_t] of boolean;
    resolved_hit: array [way_t] of boolean;
    resolved_id: array [way_t] of id_t;
    found: boolean;
    found_way: way_t;
    found_id: id_t;
    expected_found: boolean;
    expected_way: way_t;
    expected_id: id_t;
    next_bitmap_stage: subscription_read_t;
    next_read_stage: lookup_t;
    engine: count_t;
    retire: boolean;
    entry: entry_t;
begin
  for m: memory_t do
    lookup_access[m] := false;
    update_access[m] := false;
  endfor;

  -- bitmap read, odd cycles
  if bitmap_stage.valid then
    lookup_access[BITMAP_MEMORY] := true;
    if bitmap_stage.settled & bitmap[bitmap_stage.id] != bitmap_stage.expected then
      error "subscription read misses a change older than the bound";
    endif;
  endif;

  -- match, even cycles
  undefine next_bitmap_stage;
  next_bitmap_stage.valid := false;
  if match_stage.valid then
    for w: way_t do
      resolved_hit[w] := match_stage.hit[w];
      if match_stage.hit[w] then
        resolved_id[w] := match_stage.id[w];
      else
        undefine resolved_id[w];
      endif;
      for i: index_t do
        if i <= pending_count & is_way_command(pending[i]) & pending[i].way = w & pending[i].newest then
          resolved_hit[w] := pending[i].op = ADD & pending[i].key = match_stage.key;
          if resolved_hit[w] then
            resolved_id[w] := pending[i].id;
          else
            undefine resolved_id[w];
          endif;
        endif;
      endfor;
    endfor;

    -- a key held in both ways, as during a move, is found in the lower way
    found := false;
    undefine found_way;
    undefine found_id;
    for w: way_t do
      if !found & resolved_hit[w] then
        found := true;
        found_way := w;
        found_id := resolved_id[w];
      endif;
    endfor;

    expected_found := false;
    undefine expected_way;
    undefine expected_id;
    for w: way_t do
      if !expected_found & table[w].valid & table[w].key = match_stage.key then
        expected_found := true;
        expected_way := w;
        expected_id := table[w].id;
      endif;
    endfor;

    if found != expected_found then
      error "lookup hit or miss differs from the table";
    endif;
    if found & (found_way != expected_way | found_id != expected_id) then
      error "lookup way or ID differs from the table";
    endif;

    if found then
      next_bitmap_stage.valid := true;
      next_bitmap_stage.id := found_id;
      next_bitmap_stage.settled := isundefined(change_age);
      next_bitmap_stage.expected := subscribed[found_id];
    endif;
  endif;

  -- capture and issue
  undefine next_read_stage;
  next_read_stage.valid := false;
  if look != 0 then
    for m: memory_t do
      if m != BITMAP_MEMORY then
        lookup_access[m] := true;
      endif;
    endfor;
    next_read_stage.valid := true;
    next_read_stage.key := look;
    for w: way_t do
      next_read_stage.hit[w] := way_memory[w].valid & way_memory[w].key = look;
      if next_read_stage.hit[w] then
        next_read_stage.id[w] := id_memory[w];
      endif;
    endfor;
  endif;
  match_stage := read_stage;
  read_stage := next_read_stage;
  bitmap_stage := next_bitmap_stage;

  -- update engine on the oldest entry with writes left
  retire := pending_count > 0 & pending[1].phase = WRITTEN;
  engine := 0;
  for i: index_t do
    if engine = 0 & i <= pending_count & pending[i].phase != WRITTEN then
      engine := i;
    endif;
  endfor;
  if engine != 0 then
    alias e: pending[engine] do
      if is_way_command(e) then
        if e.phase = WAITING & slot = 1 then
          update_access[e.way] := true;
          if e.op = ADD then
            way_memory[e.way].valid := true;
            way_memory[e.way].key := e.key;
            update_access[ID_MEMORY] := true;
            engine_ids := id_memory;
            e.phase := FIRST;
          else
            way_memory[e.way].valid := false;
            undefine way_memory[e.way].key;
            e.phase := WRITTEN;
          endif;
        elsif e.phase = FIRST then
          e.phase := SECOND;
        elsif e.phase = SECOND then
          update_access[ID_MEMORY] := true;
          id_memory := engine_ids;
          id_memory[e.way] := e.id;
          undefine engine_ids;
          e.phase := WRITTEN;
        endif;
      else
        if e.phase = WAITING & slot = 0 then
          update_access[BITMAP_MEMORY] := true;
          engine_bits := bitmap;
          e.phase := FIRST;
        elsif e.phase = FIRST then
          e.phase := SECOND;
        elsif e.phase = SECOND then
          update_access[BITMAP_MEMORY] := true;
          bitmap := engine_bits;
          bitmap[e.id] := e.op = SUBSCRIBE;
          undefine engine_bits;
          e.phase := WRITTEN;
        endif;
      endif;
    endalias;
  endif;

  -- retire one edge after the last write
  if retire then
    for i: index_t do
      if i < pending_count then
        pending[i] := pending[i + 1];
      endif;
    endfor;
    undefine pending[pending_count];
    pending_count := pending_count - 1;
  endif;

  for m: memory_t do
    if lookup_access[m] & update_access[m] then
      error "lookup and update on one memory in one cycle";
    endif;
  endfor;

  -- age of the newest subscription change, undefined once past the bound
  if !isundefined(change_age) then
    if change_age = SUBSCRIBE_BOUND - 2 then
      undefine change_age;
    else
      change_age := change_age + 1;
    endif;
  endif;

  -- accept a command
  if command != 0 then
    undefine entry;
    entry.phase := WAITING;
    if command <= 8 then
      entry.op := ADD;
      entry.way := (command - 1) / 4;
      entry.key := (command - 1) / 2 % 2 + 1;
      entry.id := (command - 1) % 2;
    elsif command <= 10 then
      entry.op := DELETE;
      entry.way := command - 9;
    elsif command <= 12 then
      entry.op := SUBSCRIBE;
      entry.id := command - 11;
    else
      entry.op := UNSUBSCRIBE;
      entry.id := command - 13;
    endif;

    if is_way_command(entry) then
      for i: index_t do
        if i <= pending_count & is_way_command(pending[i]) & pending[i].way = entry.way then
          pending[i].newest := false;
        endif;
      endfor;
      entry.newest := true;
      if entry.op = ADD then
        table[entry.way].valid := true;
        table[entry.way].key := entry.key;
        table[entry.way].id := entry.id;
      else
        table[entry.way].valid := false;
        undefine table[entry.way].key;
        undefine table[entry.way].id;
      endif;
    else
      subscribed[entry.id] := entry.op = SUBSCRIBE;
      change_age := 0;
    endif;

    pending_count := pending_count + 1;
    pending[pending_count] := entry;
  endif;

  slot := 1 - slot;
end;
endruleset;

cover "pending buffer full"
  pending_count = PENDING_ENTRIES;

cover "two pending entries on one way"
  exists i: index_t do exists j: index_t do
    i < j & j <= pending_count & is_way_command(pending[i]) & is_way_command(pending[j]) & pending[i].way = pending[j].way
  endexists endexists;

cover "a lookup matches while an ADD waits to retire"
  match_stage.valid & pending_count > 0 & pending[1].op = ADD & pending[1].phase = WRITTEN;

cover "a lookup checks a settled subscription"
  bitmap_stage.valid & bitmap_stage.settled & bitmap_stage.expected;

liveness "pending buffer drains"
  pending_count = 0;
