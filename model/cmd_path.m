-- two lanes, a command fifo of 2 entries (8 in the design) and PENDING_ENTRIES = 4.
-- left out: command contents (a command is its lane mask and its place in
-- doorbell order), the zero lane mask, CLOCK_FORCE, receive traffic, the AHB
-- staging registers and the pace of the AHB path. clock edges of the two
-- domains interleave freely, and a lane may retire an entry or end its memory
-- clear at any edge of its own clock, which covers every clock ratio and every
-- update time. with two entries and one read a cycle a pointer sampled while it
-- changes cannot cause a wrong read even in binary, so the model does not show
-- why the pointers are gray coded.

const
  LANES: 2;
  PENDING_ENTRIES: 4;
  CMD_WINDOW: 3;
  FIFO_ENTRIES: 2;
  POINTER_BITS: 2;
  TAGS: 8;

type
  lane_t: 0..LANES-1;
  pointer_t: 0..2*FIFO_ENTRIES-1;
  slot_t: 0..FIFO_ENTRIES-1;
  bit_t: 0..POINTER_BITS-1;
  pick_t: 0..2*FIFO_ENTRIES-1;
  count_t: 0..PENDING_ENTRIES;
  tag_t: 0..TAGS-1;
  lane_state_t: enum { CLEARING, UP };

  -- tag[l] is the command's place among those still on their way to lane l
  command_t: record
    valid: boolean;
    target: array [lane_t] of boolean;
    tag: array [lane_t] of tag_t;
  end;

  lane_status_t: record
    state: lane_state_t;
    pending: count_t;
    ready: boolean;
  end;

var
  -- resets, true while the pin is asserted
  core_pin: boolean;
  fabric_pin: boolean;

  -- reset synchronizers, true once released
  core_sync1: boolean;
  core_sync2: boolean;
  fabric_sync1: boolean;
  fabric_sync2: boolean;
  core_to_fabric1: boolean;
  core_to_fabric2: boolean;
  fabric_to_core1: boolean;
  fabric_to_core2: boolean;

  -- fifo, fabric side, fresh while the other side has not sampled a change
  fifo: array [slot_t] of command_t;
  write_pointer: pointer_t;
  write_gray_old: pointer_t;
  write_fresh: boolean;
  read_sync1: pointer_t;
  read_sync2: pointer_t;

  -- fifo, core side
  read_pointer: pointer_t;
  read_gray_old: pointer_t;
  read_fresh: boolean;
  write_sync1: pointer_t;
  write_sync2: pointer_t;

  -- hash and broadcast stages
  hash_stage: command_t;
  broadcast_stage: command_t;
  top_ready: array [lane_t] of boolean;
  clock_enable: array [lane_t] of boolean;

  lane: array [lane_t] of lane_status_t;

  -- checker state, no doorbell or reset assertion once draining
  in_flight: array [lane_t] of tag_t;
  draining: boolean;

function bit(x: pointer_t; i: bit_t): 0..1;
var v: pointer_t;
begin
  v := x;
  for j: bit_t do
    if j < i then
      v := v / 2;
    endif;
  endfor;
  return v % 2;
end;

function weight(i: bit_t): pointer_t;
var v: pointer_t;
begin
  v := 1;
  for j: bit_t do
    if j < i then
      v := v * 2;
    endif;
  endfor;
  return v;
end;

function gray(b: pointer_t): pointer_t;
var g: pointer_t;
begin
  g := 0;
  for i: bit_t do
    if i = POINTER_BITS - 1 then
      g := g + bit(b, i) * weight(i);
    elsif bit(b, i) != bit(b, i + 1) then
      g := g + weight(i);
    endif;
  endfor;
  return g;
end;

function binary(g: pointer_t): pointer_t;
var b: pointer_t;
    parity: 0..1;
begin
  b := 0;
  parity := 0;
  for k: bit_t do
    parity := (parity + bit(g, POINTER_BITS - 1 - k)) % 2;
    b := b + parity * weight(POINTER_BITS - 1 - k);
  endfor;
  return b;
end;

-- a synchronizer flop sampling a changing bus takes each changing bit old or new
function sample(old_value: pointer_t; new_value: pointer_t; pick: pick_t): pointer_t;
var result: pointer_t;
begin
  result := 0;
  for i: bit_t do
    if bit(pick, i) = 1 then
      result := result + bit(new_value, i) * weight(i);
    else
      result := result + bit(old_value, i) * weight(i);
    endif;
  endfor;
  return result;
end;

function fifo_level(): pointer_t;
begin
  return (write_pointer + 2*FIFO_ENTRIES - read_pointer) % (2*FIFO_ENTRIES);
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_fifo();
begin
  for s: slot_t do
    undefine fifo[s];
  endfor;
  write_pointer := 0;
  write_gray_old := 0;
  write_fresh := false;
  read_sync1 := 0;
  read_sync2 := 0;
  read_pointer := 0;
  read_gray_old := 0;
  read_fresh := false;
  write_sync1 := 0;
  write_sync2 := 0;
end;

procedure reset_core();
begin
  clear_command(hash_stage);
  clear_command(broadcast_stage);
  for l: lane_t do
    top_ready[l] := false;
    clock_enable[l] := true;
    lane[l].state := CLEARING;
    lane[l].pending := 0;
    lane[l].ready := false;
    in_flight[l] := 0;
  endfor;
end;

-- a lane took the oldest command on its way to it
procedure advance_tags(l: lane_t);
begin
  in_flight[l] := in_flight[l] - 1;
  for s: slot_t do
    if !isundefined(fifo[s].valid) & fifo[s].target[l] then
      fifo[s].tag[l] := fifo[s].tag[l] - 1;
    endif;
  endfor;
  if hash_stage.valid & hash_stage.target[l] then
    hash_stage.tag[l] := hash_stage.tag[l] - 1;
  endif;
  if broadcast_stage.valid & broadcast_stage.target[l] then
    broadcast_stage.tag[l] := broadcast_stage.tag[l] - 1;
  endif;
end;

startstate
begin
  core_pin := true;
  fabric_pin := true;
  core_sync1 := false;
  core_sync2 := false;
  fabric_sync1 := false;
  fabric_sync2 := false;
  core_to_fabric1 := false;
  core_to_fabric2 := false;
  fabric_to_core1 := false;
  fabric_to_core2 := false;
  clear_fifo();
  reset_core();
  draining := false;
end;

-- resets at any time. an assertion clears its flops at once, which is safe
-- because the synchronous resets win at the next edge before anything moves

rule "core reset asserted"
  !core_pin & !draining
==>
begin
  core_pin := true;
  core_sync1 := false;
  core_sync2 := false;
  core_to_fabric1 := false;
  core_to_fabric2 := false;
  clear_fifo();
  reset_core();
end;

rule "core reset released"
  core_pin
==>
begin
  core_pin := false;
end;

-- commands still in the fifo are lost, those read by the core side go on
rule "fabric reset asserted"
  !fabric_pin & !draining
==>
var p: pointer_t;
begin
  fabric_pin := true;
  fabric_sync1 := false;
  fabric_sync2 := false;
  fabric_to_core1 := false;
  fabric_to_core2 := false;
  p := read_pointer;
  while p != write_pointer do
    for l: lane_t do
      if fifo[p % FIFO_ENTRIES].target[l] then
        in_flight[l] := in_flight[l] - 1;
      endif;
    endfor;
    p := (p + 1) % (2*FIFO_ENTRIES);
  endwhile;
  clear_fifo();
end;

rule "fabric reset released"
  fabric_pin
==>
begin
  fabric_pin := false;
end;

rule "stop sending"
  !draining
==>
begin
  draining := true;
end;

-- fabric_clk edge, doorbell is the lane mask of a doorbell write or 0
ruleset doorbell: 0..3; pick: pick_t do
rule "fabric edge"
  doorbell = 0 | !draining
==>
var fabric_reset: boolean;
    fifo_reset: boolean;
    core_side_seen: boolean;
    read_seen: pointer_t;
    command: command_t;
begin
  fabric_reset := !fabric_sync2;
  fifo_reset := !fabric_sync2 | !core_to_fabric2;
  core_side_seen := core_sync2;
  read_seen := binary(read_sync2);

  fabric_sync2 := fabric_sync1;
  fabric_sync1 := !fabric_pin;
  if core_side_seen then
    core_to_fabric2 := core_to_fabric1;
    core_to_fabric1 := true;
  else
    core_to_fabric2 := false;
    core_to_fabric1 := false;
  endif;

  if !fifo_reset then
    read_sync2 := read_sync1;
    if read_fresh then
      read_sync1 := sample(read_gray_old, gray(read_pointer), pick);
    else
      read_sync1 := gray(read_pointer);
    endif;
  endif;
  read_fresh := false;

  -- a doorbell while the core side is in reset answers error, one on a full fifo waits
  if doorbell != 0 & !fabric_reset & !fifo_reset then
    if (write_pointer + 2*FIFO_ENTRIES - read_seen) % (2*FIFO_ENTRIES) < FIFO_ENTRIES then
      undefine command;
      command.valid := true;
      for l: lane_t do
        command.target[l] := (l = 0 & doorbell != 2) | (l = 1 & doorbell != 1);
        if command.target[l] then
          command.tag[l] := in_flight[l];
          in_flight[l] := in_flight[l] + 1;
        endif;
      endfor;
      fifo[write_pointer % FIFO_ENTRIES] := command;
      write_gray_old := gray(write_pointer);
      write_pointer := (write_pointer + 1) % (2*FIFO_ENTRIES);
      write_fresh := true;
    endif;
  endif;
end;
endruleset;

-- core_clk edge, each lane may retire an entry or end its clear if its clock runs
ruleset pick: pick_t; step0: boolean; step1: boolean do
rule "core edge"
  true
==>
var core_reset: boolean;
    fifo_reset: boolean;
    fabric_side_seen: boolean;
    write_seen: pointer_t;
    issue: boolean;
    take: boolean;
    step: boolean;
    was_enabled: array [lane_t] of boolean;
    was_ready: array [lane_t] of boolean;
    was_top_ready: array [lane_t] of boolean;
    busy: array [lane_t] of boolean;
    request: array [lane_t] of boolean;
    delivered: command_t;
begin
  core_reset := !core_sync2;
  fifo_reset := !core_sync2 | !fabric_to_core2;
  fabric_side_seen := fabric_sync2;
  write_seen := binary(write_sync2);

  core_sync2 := core_sync1;
  core_sync1 := !core_pin;
  if fabric_side_seen then
    fabric_to_core2 := fabric_to_core1;
    fabric_to_core1 := true;
  else
    fabric_to_core2 := false;
    fabric_to_core1 := false;
  endif;

  if !fifo_reset then
    write_sync2 := write_sync1;
    if write_fresh then
      write_sync1 := sample(write_gray_old, gray(write_pointer), pick);
    else
      write_sync1 := gray(write_pointer);
    endif;
  endif;
  write_fresh := false;

  if !core_reset then
    for l: lane_t do
      was_enabled[l] := clock_enable[l];
      was_ready[l] := lane[l].ready;
      was_top_ready[l] := top_ready[l];
      busy[l] := lane[l].state != UP | lane[l].pending > 0;
      request[l] := (hash_stage.valid & hash_stage.target[l]) | (broadcast_stage.valid & broadcast_stage.target[l]);
    endfor;
    delivered := broadcast_stage;

    -- gate enables and credit
    for l: lane_t do
      clock_enable[l] := busy[l] | request[l];
      top_ready[l] := was_ready[l];
    endfor;

    -- issue once every addressed lane has credit and a running clock
    issue := hash_stage.valid;
    for l: lane_t do
      if hash_stage.valid & hash_stage.target[l] & !(was_top_ready[l] & was_enabled[l]) then
        issue := false;
      endif;
    endfor;
    if issue then
      broadcast_stage := hash_stage;
      clear_command(hash_stage);
    else
      clear_command(broadcast_stage);
    endif;

    -- fifo read into the hash stage
    if !hash_stage.valid & !fifo_reset & write_seen != read_pointer then
      if isundefined(fifo[read_pointer % FIFO_ENTRIES].valid) then
        error "stale fifo entry read";
      endif;
      hash_stage := fifo[read_pointer % FIFO_ENTRIES];
      undefine fifo[read_pointer % FIFO_ENTRIES];
      read_gray_old := gray(read_pointer);
      read_pointer := (read_pointer + 1) % (2*FIFO_ENTRIES);
      read_fresh := true;
    endif;

    -- lanes
    for l: lane_t do
      take := delivered.valid & delivered.target[l];
      if l = 0 then step := step0; else step := step1; endif;
      if !was_enabled[l] then
        if take then
          error "command to a lane whose clock is stopped";
        endif;
      else
        if take then
          if lane[l].state != UP then
            error "command during the memory clear";
          endif;
          if lane[l].pending = PENDING_ENTRIES then
            error "command with no free entry";
          endif;
          if delivered.tag[l] != 0 then
            error "command out of order, repeated or stale";
          endif;
        endif;
        if lane[l].state = CLEARING then
          if step then
            lane[l].state := UP;
          endif;
        elsif lane[l].pending > 0 & step then
          lane[l].pending := lane[l].pending - 1;
        endif;
        if take then
          lane[l].pending := lane[l].pending + 1;
          advance_tags(l);
        endif;
        lane[l].ready := lane[l].state = UP & PENDING_ENTRIES - lane[l].pending >= CMD_WINDOW;
      endif;
    endfor;
  endif;
end;
endruleset;

invariant "fifo never overfills"
  fifo_level() <= FIFO_ENTRIES;

-- every command sent and not yet taken is on its way, once and in doorbell order
function in_order(l: lane_t): boolean;
var next: 0..TAGS;
    p: pointer_t;
begin
  next := 0;
  if broadcast_stage.valid & broadcast_stage.target[l] then
    if broadcast_stage.tag[l] != next then return false; endif;
    next := next + 1;
  endif;
  if hash_stage.valid & hash_stage.target[l] then
    if hash_stage.tag[l] != next then return false; endif;
    next := next + 1;
  endif;
  p := read_pointer;
  while p != write_pointer do
    if fifo[p % FIFO_ENTRIES].target[l] then
      if fifo[p % FIFO_ENTRIES].tag[l] != next then return false; endif;
      next := next + 1;
    endif;
    p := (p + 1) % (2*FIFO_ENTRIES);
  endwhile;
  return next = in_flight[l];
end;

invariant "commands on their way in order"
  forall l: lane_t do
    in_order(l)
  endforall;

cover "a lane fills its pending buffer"
  exists l: lane_t do lane[l].pending = PENDING_ENTRIES endexists;

cover "fifo full"
  fifo_level() = FIFO_ENTRIES;

cover "a command waits for a stopped lane clock"
  exists l: lane_t do hash_stage.valid & hash_stage.target[l] & !clock_enable[l] endexists;

cover "a command read by the core side outlives a fabric reset"
  hash_stage.valid & fabric_pin;

liveness "every command reaches its lanes"
  !draining |
  forall l: lane_t do
    in_flight[l] = 0 & lane[l].pending = 0 & lane[l].state = UP
  endforall;
