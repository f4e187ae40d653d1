-- slice_pipe cycle by cycle on the plan's slot schedule: frames of a read slot
-- and a write slot, the bypass from the operation ahead, the write-back queue
-- with its sent shadow and credits, the drain turn, and a channel controller
-- that forwards from its write queue. One set of two ways with three lines.
-- Left out are the registered completion port and holding queue of the RTL,
-- its search one cycle after the read slot and its late dequeue of an accepted
-- write, the pseudo-LRU tree, decay, parity, the sampling buffer and
-- power-down. A field is held as its age, the number of updates it is behind
-- the newest.

const
  LINE_COUNT: 3;
  AGE_LIMIT: 1;                   -- newest or older, all the properties need
  WAYS: 2;                        -- 1 or 2
  WBQ_DEPTH: 2;
  SHADOW_DEPTH: 1;
  CONTROLLER_DEPTH: 2;
  RESPONSE_DELAY: 2;              -- cycles from a lookup's read slot to its answer
  LATE_RESPONSE_DELAY: 9;
  DRAIN_TURN_AFTER: 2;            -- N, 56 in the design
  LOOKUP_WAIT_LIMIT: 2;           -- read slots a lookup lets pass, and one more for a drain turn

  -- rule dropped by VARIANT
  AS_PLANNED: 0;
  NO_CREDIT_RESERVATION: 1;
  NO_SET_BYPASS: 2;
  NO_VICTIM_BYPASS: 3;
  NO_SHADOW: 4;
  LOOKUP_WITHOUT_BYPASS: 5;
  WALKER_WITHOUT_BYPASS: 6;
  WALKER_BEFORE_COMPLETION: 7;
  LATE_RESPONSE: 8;
  NO_DRAIN_TURN: 9;
  DRAIN_TURN_BEFORE_COMPLETION: 10;
  TURN_BLOCKS_LOOKUPS: 11;
  VARIANT: AS_PLANNED;

type
  line_t: scalarset(LINE_COUNT);
  age_t: 0..AGE_LIMIT;
  way_index_t: 0..WAYS-1;

  way_t: record
    valid: boolean;
    line: line_t;
    age: age_t;
    dirty: boolean;
  end;

  set_t: record
    ways: array[way_index_t] of way_t;
    lru: way_index_t;             -- way replaced when all are valid
  end;

  field_t: record
    line: line_t;
    age: age_t;
  end;

  victim_t: record
    valid: boolean;
    line: line_t;
    age: age_t;
    live: boolean;                -- not made stale by a later completion of the line
  end;

  queue_entry_t: record
    line: line_t;
    age: age_t;
    live: boolean;
  end;

  slot_t: enum { READ_SLOT, WRITE_SLOT };

  op_kind_t: enum { NONE, COMPLETION, WALKER };

  frame_t: enum { IDLE_FRAME, LOOKUP_FRAME, COMPLETION_FRAME, WALKER_FRAME };

  -- an operation after its read slot, holding what its write slot will store
  op_t: record
    kind: op_kind_t;
    set: set_t;
    victims: array[way_index_t] of victim_t;   -- dirty entries for the write-back queue
    credits: 0..WAYS;
  end;

  write_kind_t: enum { METADATA, HOST_HIT, HOST_MISS };

  controller_entry_t: record
    kind: write_kind_t;
    line: line_t;
    age: age_t;                   -- undefined for HOST_MISS
  end;

  shadow_t: record
    line: line_t;
    age: age_t;
    waiting: 0..2;                -- completions still to pass their read slot
  end;

var
  -- CHANNEL CONTROLLER
  memory: array[line_t] of age_t;
  controller_queue: array[0..CONTROLLER_DEPTH-1] of controller_entry_t;
  controller_count: 0..CONTROLLER_DEPTH;
  lookups_out: 0..CONTROLLER_DEPTH;   -- places held for host writes awaiting their answer
  cpl_valid: boolean;
  cpl: field_t;
  wlk_req_valid: boolean;
  wlk_req_line: line_t;
  wlk_req_wait: 0..LOOKUP_WAIT_LIMIT+2;   -- read slots passed since it was presented
  wlk_req_turns: 0..2;

  -- SLICE
  slot: slot_t;
  cpl_in_valid: boolean;          -- accepted completion waiting for a read slot
  cpl_in: field_t;
  wlk_in_valid: boolean;          -- accepted lookup waiting for a read slot
  wlk_in_line: line_t;
  wlk_in_wait: 0..LOOKUP_WAIT_LIMIT+2;
  wlk_in_turns: 0..2;
  lookup_ran_last: boolean;       -- the last frame was a lookup frame
  drain_request: boolean;         -- held until a drain frame is granted
  turn_count: 0..DRAIN_TURN_AFTER;     -- lookup frames in a row under a drain request
  drain_passed: 0..DRAIN_TURN_AFTER+1; -- frames in a row lost by an eligible drain frame
  answer_valid: boolean;          -- lookup response register
  answer_kind: write_kind_t;
  answer: field_t;
  answer_timer: 0..LATE_RESPONSE_DELAY;
  sram: set_t;                    -- set as stored in A, B, S and the valid flops
  current: op_t;                  -- read in this frame's read slot
  ahead: op_t;                    -- read one frame earlier, writes in this frame
  wbq: array[0..WBQ_DEPTH-1] of queue_entry_t;
  wbq_count: 0..WBQ_DEPTH;
  reserved: 0..WBQ_DEPTH+WAYS;    -- range leaves room to report a negative credit
  shadow: array[0..SHADOW_DEPTH-1] of shadow_t;
  shadow_count: 0..SHADOW_DEPTH;

-- SEARCHES

function way_holds(way: way_t; line: line_t): boolean;
begin
  return way.valid & way.line = line;
end;

function set_holds(set: set_t; line: line_t): boolean;
begin
  return exists w: way_index_t do way_holds(set.ways[w], line) end;
end;

function way_of(set: set_t; line: line_t): way_index_t;
var result: way_index_t;
begin
  for w: way_index_t do
    if way_holds(set.ways[w], line) then
      result := w;
    end;
  end;
  return result;
end;

function victim_holds(op: op_t; line: line_t): boolean;
begin
  if op.kind = NONE then
    return false;
  end;
  for w: way_index_t do
    if op.victims[w].valid then
      if op.victims[w].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_age_of(op: op_t; line: line_t): age_t;
var result: age_t;
begin
  for w: way_index_t do
    if op.victims[w].valid then
      if op.victims[w].line = line then
        result := op.victims[w].age;
      end;
    end;
  end;
  return result;
end;

function live_victim(op: op_t; line: line_t): boolean;
begin
  if op.kind = NONE then
    return false;
  end;
  for w: way_index_t do
    if op.victims[w].valid then
      if op.victims[w].line = line & op.victims[w].live then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_count(op: op_t): 0..WAYS;
var count: 0..WAYS;
begin
  count := 0;
  for w: way_index_t do
    if op.victims[w].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_wbq(line: line_t): boolean;
begin
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- youngest entry, live or stale, is what memory will get
function wbq_age_of(line: line_t): age_t;
var result: age_t;
begin
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line then
        result := wbq[i].age;
      end;
    end;
  end;
  return result;
end;

function live_in_wbq(line: line_t): boolean;
begin
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line & wbq[i].live then
        return true;
      end;
    end;
  end;
  return false;
end;

function live_wbq_age_of(line: line_t): age_t;
var result: age_t;
begin
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line & wbq[i].live then
        result := wbq[i].age;
      end;
    end;
  end;
  return result;
end;

function in_shadow(line: line_t): boolean;
begin
  for i := 0 to SHADOW_DEPTH-1 do
    if i < shadow_count then
      if shadow[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function shadow_age_of(line: line_t): age_t;
var result: age_t;
begin
  for i := 0 to SHADOW_DEPTH-1 do
    if i < shadow_count then
      if shadow[i].line = line then
        result := shadow[i].age;
      end;
    end;
  end;
  return result;
end;

-- field that memory holds once the controller's queue is written
function controller_view(line: line_t): age_t;
var result: age_t;
begin
  result := memory[line];
  for i := 0 to CONTROLLER_DEPTH-1 do
    if i < controller_count then
      if controller_queue[i].line = line & controller_queue[i].kind != HOST_MISS then
        result := controller_queue[i].age;
      end;
    end;
  end;
  return result;
end;

-- field carried by a completion delivered now
function forwarded(line: line_t): age_t;
var result: age_t;
begin
  result := memory[line];
  for i := 0 to CONTROLLER_DEPTH-1 do
    if i < controller_count then
      if controller_queue[i].line = line & controller_queue[i].kind = METADATA then
        result := controller_queue[i].age;
      end;
    end;
  end;
  return result;
end;

-- set as the youngest operation in flight will leave it
function buffer_set(): set_t;
begin
  if current.kind != NONE then
    return current.set;
  elsif ahead.kind != NONE then
    return ahead.set;
  end;
  return sram;
end;

-- newest copy below the buffer, pending victims first
function downstream(line: line_t): age_t;
begin
  if victim_holds(current, line) then
    return victim_age_of(current, line);
  elsif victim_holds(ahead, line) then
    return victim_age_of(ahead, line);
  elsif in_wbq(line) then
    return wbq_age_of(line);
  end;
  return controller_view(line);
end;

-- copies of the line below the buffer that a search can still find
function live_copies(line: line_t): 0..WBQ_DEPTH+SHADOW_DEPTH+2;
var count: 0..WBQ_DEPTH+SHADOW_DEPTH+2;
begin
  count := 0;
  if live_victim(current, line) then
    count := count + 1;
  end;
  if live_victim(ahead, line) then
    count := count + 1;
  end;
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line & wbq[i].live then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to SHADOW_DEPTH-1 do
    if i < shadow_count then
      if shadow[i].line = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function dirty_holder(line: line_t): boolean;
var set: set_t;
begin
  set := buffer_set();
  if set_holds(set, line) then
    return set.ways[way_of(set, line)].dirty;
  end;
  return false;
end;

function newest_copy(line: line_t): age_t;
var set: set_t;
begin
  set := buffer_set();
  if set_holds(set, line) then
    return set.ways[way_of(set, line)].age;
  end;
  return downstream(line);
end;

function clean_holder(line: line_t): boolean;
var set: set_t;
begin
  set := buffer_set();
  if set_holds(set, line) then
    return !set.ways[way_of(set, line)].dirty;
  end;
  return false;
end;

function free_credits(): 0..WBQ_DEPTH;
begin
  if wbq_count + reserved >= WBQ_DEPTH then
    return 0;
  end;
  return WBQ_DEPTH - wbq_count - reserved;
end;

-- registered outputs, functions of the state at the start of a cycle
function cpl_ready(): boolean;
begin
  if VARIANT = NO_CREDIT_RESERVATION then
    return !cpl_in_valid & wbq_count < WBQ_DEPTH;
  end;
  return !cpl_in_valid & free_credits() > 0;
end;

function mwr_valid(): boolean;
begin
  return wbq_count > 0 & shadow_count < SHADOW_DEPTH;
end;

function older(age: age_t): age_t;
begin
  return (age = AGE_LIMIT) ? AGE_LIMIT : age + 1;
end;

-- UPDATES

procedure clear_op(var op: op_t);
begin
  op.kind := NONE;
  undefine op.set;
  undefine op.victims;
  undefine op.credits;
end;

procedure wbq_push(victim: victim_t);
begin
  assert wbq_count < WBQ_DEPTH "write-back queue overflow, a dirty field is lost";
  wbq[wbq_count].line := victim.line;
  wbq[wbq_count].age := victim.age;
  wbq[wbq_count].live := victim.live;
  wbq_count := wbq_count + 1;
end;

procedure wbq_pop();
begin
  wbq_count := wbq_count - 1;
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      wbq[i] := wbq[i+1];
    end;
  end;
  undefine wbq[wbq_count];
end;

procedure shadow_remove(index: 0..SHADOW_DEPTH-1);
begin
  shadow_count := shadow_count - 1;
  for i := 0 to SHADOW_DEPTH-1 do
    if i >= index & i < shadow_count then
      shadow[i] := shadow[i+1];
    end;
  end;
  undefine shadow[shadow_count];
end;

-- The line is now installed in the buffer, so no search may find its copies
-- below it. A stale queue entry is still sent, in order.
procedure make_stale(line: line_t);
var index: 0..SHADOW_DEPTH;
begin
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line then
        wbq[i].live := false;
      end;
    end;
  end;
  index := 0;
  while index < shadow_count do
    if shadow[index].line = line then
      shadow_remove(index);
    else
      index := index + 1;
    end;
  end;
  if ahead.kind != NONE then
    for w: way_index_t do
      if ahead.victims[w].valid then
        if ahead.victims[w].line = line then
          ahead.victims[w].live := false;
        end;
      end;
    end;
  end;
end;

-- one completion has passed its read slot
procedure shadow_step();
var index: 0..SHADOW_DEPTH;
begin
  index := 0;
  while index < shadow_count do
    shadow[index].waiting := shadow[index].waiting - 1;
    if shadow[index].waiting = 0 then
      shadow_remove(index);
    else
      index := index + 1;
    end;
  end;
end;

procedure age_set(var set: set_t; line: line_t);
begin
  for w: way_index_t do
    if way_holds(set.ways[w], line) then
      set.ways[w].age := older(set.ways[w].age);
    end;
  end;
end;

procedure age_op(var op: op_t; line: line_t);
begin
  if op.kind != NONE then
    age_set(op.set, line);
    for w: way_index_t do
      if op.victims[w].valid then
        if op.victims[w].line = line then
          op.victims[w].age := older(op.victims[w].age);
        end;
      end;
    end;
  end;
end;

-- a new field for the line: every copy held anywhere falls one update behind
procedure make_older(line: line_t);
begin
  memory[line] := older(memory[line]);
  for i := 0 to CONTROLLER_DEPTH-1 do
    if i < controller_count then
      if controller_queue[i].line = line & controller_queue[i].kind != HOST_MISS then
        controller_queue[i].age := older(controller_queue[i].age);
      end;
    end;
  end;
  if answer_valid & answer_kind = HOST_HIT then
    if answer.line = line then
      answer.age := older(answer.age);
    end;
  end;
  if cpl_valid then
    if cpl.line = line then
      cpl.age := older(cpl.age);
    end;
  end;
  if cpl_in_valid then
    if cpl_in.line = line then
      cpl_in.age := older(cpl_in.age);
    end;
  end;
  for i := 0 to WBQ_DEPTH-1 do
    if i < wbq_count then
      if wbq[i].line = line then
        wbq[i].age := older(wbq[i].age);
      end;
    end;
  end;
  for i := 0 to SHADOW_DEPTH-1 do
    if i < shadow_count then
      if shadow[i].line = line then
        shadow[i].age := older(shadow[i].age);
      end;
    end;
  end;
  age_set(sram, line);
  age_op(ahead, line);
end;

-- READ SLOT

-- Set contents and victims seen by a read slot: the SRAM read, overlaid with
-- the write and the victims of the operation ahead, which land only in the
-- next cycle.
procedure read_set(bypass: boolean; var set: set_t; var victims: op_t);
begin
  set := sram;
  clear_op(victims);
  if bypass & ahead.kind != NONE then
    if VARIANT != NO_SET_BYPASS then
      set := ahead.set;
    end;
    if VARIANT != NO_VICTIM_BYPASS then
      victims := ahead;
    end;
  end;
end;

procedure completion_read();
var set: set_t;
    bypass: op_t;
    line: line_t;
    source: age_t;
    way: way_index_t;
begin
  line := cpl_in.line;
  read_set(true, set, bypass);

  -- field select
  if set_holds(set, line) then
    source := set.ways[way_of(set, line)].age;
  elsif live_victim(bypass, line) then
    source := victim_age_of(bypass, line);
  elsif live_in_wbq(line) then
    source := live_wbq_age_of(line);
  elsif in_shadow(line) then
    source := shadow_age_of(line);
  else
    source := cpl_in.age;
  end;
  assert source = 0 "stale field used";

  cpl_in_valid := false;
  undefine cpl_in;
  shadow_step();
  make_stale(line);
  make_older(line);

  -- way: hit, else the first invalid way, else the LRU way
  if set_holds(set, line) then
    way := way_of(set, line);
  elsif exists w: way_index_t do !set.ways[w].valid end then
    way := WAYS - 1;
    for w := WAYS-1 to 0 by -1 do
      if !set.ways[w].valid then
        way := w;
      end;
    end;
  else
    way := set.lru;
  end;

  current.kind := COMPLETION;
  current.credits := (VARIANT = NO_CREDIT_RESERVATION) ? 0 : 1;
  for w: way_index_t do
    current.victims[w].valid := false;
  end;
  if set.ways[way].valid & set.ways[way].line != line & set.ways[way].dirty then
    current.victims[way].valid := true;
    current.victims[way].line := set.ways[way].line;
    current.victims[way].age := set.ways[way].age;
    current.victims[way].live := true;
  end;
  current.set := set;
  current.set.ways[way].valid := true;
  current.set.ways[way].line := line;
  current.set.ways[way].age := 0;
  current.set.ways[way].dirty := true;
  current.set.lru := (way + 1) % WAYS;
end;

-- A lookup changes nothing, so it leaves no operation behind it.
procedure lookup_read();
var set: set_t;
    bypass: op_t;
    line: line_t;
begin
  line := wlk_in_line;
  read_set(VARIANT != LOOKUP_WITHOUT_BYPASS, set, bypass);
  answer_valid := true;
  answer_kind := HOST_HIT;
  answer.line := line;
  answer_timer := (VARIANT = LATE_RESPONSE) ? LATE_RESPONSE_DELAY : RESPONSE_DELAY;
  if set_holds(set, line) then
    answer.age := set.ways[way_of(set, line)].age;
  elsif live_victim(bypass, line) then
    answer.age := victim_age_of(bypass, line);
  elsif live_in_wbq(line) then
    answer.age := live_wbq_age_of(line);
  else
    answer_kind := HOST_MISS;
    assert controller_view(line) = 0 "lookup missed while the slice holds the newest field";
  end;
  if answer_kind = HOST_HIT then
    assert answer.age = 0 "lookup answered with a stale field";
  end;
  wlk_in_valid := false;
  undefine wlk_in_line;
  undefine wlk_in_wait;
  undefine wlk_in_turns;
end;

-- Writes back every dirty way, as a drain frame does.
procedure walker_read();
var set: set_t;
    bypass: op_t;
begin
  read_set(VARIANT != WALKER_WITHOUT_BYPASS, set, bypass);
  current.kind := WALKER;
  current.credits := WAYS;
  current.set := set;
  for w: way_index_t do
    current.victims[w].valid := set.ways[w].valid & set.ways[w].dirty;
    if current.victims[w].valid then
      current.victims[w].line := set.ways[w].line;
      current.victims[w].age := set.ways[w].age;
      current.victims[w].live := true;
      current.set.ways[w].dirty := false;
    end;
  end;
  reserved := reserved + WAYS;
end;

-- CYCLE

procedure cycle(mwr_ready: boolean);
var ready: boolean;
    send: boolean;
    waiting: 0..2;
    frame: frame_t;
    turn: boolean;
    walker_ready: boolean;
begin
  ready := cpl_ready();

  -- Lookup response: the controller orders the host write here, ahead of a
  -- metadata write it accepts in the same cycle.
  if answer_valid then
    answer_timer := answer_timer - 1;
    if answer_timer = 0 then
      controller_queue[controller_count].kind := answer_kind;
      controller_queue[controller_count].line := answer.line;
      if answer_kind = HOST_HIT then
        controller_queue[controller_count].age := answer.age;
      end;
      controller_count := controller_count + 1;
      lookups_out := lookups_out - 1;
      answer_valid := false;
      undefine answer_kind;
      undefine answer;
      undefine answer_timer;
    end;
  end;
  send := mwr_valid() & mwr_ready & controller_count + lookups_out < CONTROLLER_DEPTH;

  if slot = READ_SLOT then
    -- slot arbiter
    -- A turn keeps the lookup out only of a frame that the walker takes
    turn := turn_count = DRAIN_TURN_AFTER & VARIANT != NO_DRAIN_TURN;
    walker_ready := drain_request & !cpl_in_valid & !cpl_valid & free_credits() >= WAYS;
    frame := IDLE_FRAME;
    if turn & drain_request & free_credits() >= WAYS & VARIANT = DRAIN_TURN_BEFORE_COMPLETION then
      frame := WALKER_FRAME;
    elsif turn & walker_ready then
      frame := WALKER_FRAME;
    elsif wlk_in_valid & !(turn & VARIANT = TURN_BLOCKS_LOOKUPS) & !answer_valid
          & !(cpl_in_valid & lookup_ran_last) then
      frame := LOOKUP_FRAME;
    elsif cpl_in_valid then
      frame := COMPLETION_FRAME;
    elsif drain_request & (!cpl_valid | VARIANT = WALKER_BEFORE_COMPLETION)
          & free_credits() >= WAYS then
      frame := WALKER_FRAME;
    end;
    lookup_ran_last := frame = LOOKUP_FRAME;

    -- drain turn, held until the walker takes a frame
    if frame = WALKER_FRAME | !drain_request then
      turn_count := 0;
    elsif turn then
      turn_count := DRAIN_TURN_AFTER;
    elsif frame = LOOKUP_FRAME then
      if turn_count < DRAIN_TURN_AFTER then
        turn_count := turn_count + 1;
      end;
    else
      turn_count := 0;
    end;

    -- Waits seen by the properties. Each count stops one above its limit, so
    -- that a variant fails the property and not the range.
    if !walker_ready | frame = WALKER_FRAME then
      drain_passed := 0;
    elsif drain_passed <= DRAIN_TURN_AFTER then
      drain_passed := drain_passed + 1;
    end;
    if wlk_in_valid & frame != LOOKUP_FRAME then
      if wlk_in_wait <= LOOKUP_WAIT_LIMIT + 1 then
        wlk_in_wait := wlk_in_wait + 1;
      end;
      if turn & frame = WALKER_FRAME & wlk_in_turns < 2 then
        wlk_in_turns := wlk_in_turns + 1;
      end;
    end;
    if wlk_req_valid then
      if wlk_req_wait <= LOOKUP_WAIT_LIMIT + 1 then
        wlk_req_wait := wlk_req_wait + 1;
      end;
      if turn & frame = WALKER_FRAME & wlk_req_turns < 2 then
        wlk_req_turns := wlk_req_turns + 1;
      end;
    end;
    if frame = WALKER_FRAME then
      drain_request := false;
    end;

    if frame = LOOKUP_FRAME then
      lookup_read();
    elsif frame = COMPLETION_FRAME then
      completion_read();
    elsif frame = WALKER_FRAME then
      walker_read();
      if victim_count(current) = 0 then
        clear_op(current);
        reserved := reserved - WAYS;
      end;
    end;
    slot := WRITE_SLOT;
  else
    -- write slot of the operation ahead
    if ahead.kind != NONE then
      for w: way_index_t do
        if ahead.victims[w].valid then
          wbq_push(ahead.victims[w]);
        end;
      end;
      reserved := reserved - ahead.credits;
      sram := ahead.set;
      clear_op(ahead);
    end;

    -- credit return at the tag compare
    if current.kind != NONE then
      if current.credits > victim_count(current) then
        reserved := reserved - (current.credits - victim_count(current));
        current.credits := victim_count(current);
      end;
    end;
    ahead := current;
    clear_op(current);
    slot := READ_SLOT;
  end;

  -- completion port
  if cpl_valid & ready then
    assert !cpl_in_valid "completion accepted over a waiting one";
    cpl_in_valid := true;
    cpl_in := cpl;
    cpl_valid := false;
    undefine cpl;
    if VARIANT != NO_CREDIT_RESERVATION then
      reserved := reserved + 1;
    end;
  end;

  -- lookup port
  if wlk_req_valid & !wlk_in_valid then
    wlk_in_valid := true;
    wlk_in_line := wlk_req_line;
    wlk_in_wait := wlk_req_wait;
    wlk_in_turns := wlk_req_turns;
    wlk_req_valid := false;
    undefine wlk_req_line;
    undefine wlk_req_wait;
    undefine wlk_req_turns;
  end;

  -- Covered are the completions presented or accepted by now whose read
  -- slot is still to come. One read in this cycle saw the entry in the queue.
  if send then
    waiting := 0;
    if cpl_in_valid then
      waiting := waiting + 1;
    end;
    if cpl_valid then
      waiting := waiting + 1;
    end;
    controller_queue[controller_count].kind := METADATA;
    controller_queue[controller_count].line := wbq[0].line;
    controller_queue[controller_count].age := wbq[0].age;
    controller_count := controller_count + 1;
    if waiting > 0 & wbq[0].live & VARIANT != NO_SHADOW then
      shadow[shadow_count].line := wbq[0].line;
      shadow[shadow_count].age := wbq[0].age;
      shadow[shadow_count].waiting := waiting;
      shadow_count := shadow_count + 1;
    end;
    wbq_pop();
  end;
end;

-- START

startstate
begin
  for line: line_t do
    memory[line] := 0;
  end;
  undefine controller_queue;
  controller_count := 0;
  lookups_out := 0;
  cpl_valid := false;
  undefine cpl;
  wlk_req_valid := false;
  undefine wlk_req_line;
  undefine wlk_req_wait;
  undefine wlk_req_turns;
  slot := READ_SLOT;
  cpl_in_valid := false;
  undefine cpl_in;
  wlk_in_valid := false;
  undefine wlk_in_line;
  undefine wlk_in_wait;
  undefine wlk_in_turns;
  lookup_ran_last := false;
  drain_request := false;
  turn_count := 0;
  drain_passed := 0;
  answer_valid := false;
  undefine answer_kind;
  undefine answer;
  undefine answer_timer;
  for w: way_index_t do
    sram.ways[w].valid := false;
    undefine sram.ways[w].line;
    undefine sram.ways[w].age;
    undefine sram.ways[w].dirty;
  end;
  sram.lru := 0;
  clear_op(current);
  clear_op(ahead);
  undefine wbq;
  wbq_count := 0;
  reserved := 0;
  undefine shadow;
  shadow_count := 0;
end;

-- CONTROLLER

ruleset line: line_t do
  rule "controller presents a completion"
    !cpl_valid
  ==>
  begin
    cpl_valid := true;
    cpl.line := line;
    cpl.age := forwarded(line);
  end;

  rule "controller presents a write lookup"
    !wlk_req_valid & controller_count + lookups_out < CONTROLLER_DEPTH
  ==>
  begin
    wlk_req_valid := true;
    wlk_req_line := line;
    wlk_req_wait := 0;
    wlk_req_turns := 0;
    lookups_out := lookups_out + 1;
  end;
end;

-- WALKER
-- Every request is a drain request. A scrub frame is the case of a request
-- raised just before the frame that grants it, so it needs no rule of its own.

rule "walker requests a drain frame"
  !drain_request
==>
begin
  drain_request := true;
end;

-- in order for each line
ruleset index: 0..CONTROLLER_DEPTH-1 do
  rule "controller writes memory"
    index < controller_count
    & forall earlier: 0..CONTROLLER_DEPTH-1 do
        earlier >= index | controller_queue[earlier].line != controller_queue[index].line
      end
  ==>
  begin
    if controller_queue[index].kind != HOST_MISS then
      memory[controller_queue[index].line] := controller_queue[index].age;
    end;
    controller_count := controller_count - 1;
    for i := 0 to CONTROLLER_DEPTH-1 do
      if i >= index & i < controller_count then
        controller_queue[i] := controller_queue[i+1];
      end;
    end;
    undefine controller_queue[controller_count];
  end;
end;

-- CLOCK

ruleset mwr_ready: boolean do
  rule "clock edge"
    true
  ==>
  begin
    cycle(mwr_ready);
  end;
end;

-- PROPERTIES

invariant "credits never negative"
  VARIANT = NO_CREDIT_RESERVATION | wbq_count + reserved <= WBQ_DEPTH;

invariant "credits held match the operations in flight"
  VARIANT = NO_CREDIT_RESERVATION
  | reserved = (cpl_in_valid ? 1 : 0)
               + (current.kind = NONE ? 0 : current.credits)
               + (ahead.kind = NONE ? 0 : ahead.credits);

invariant "one live copy of a line below the buffer"
  forall line: line_t do
    live_copies(line) <= 1
  end;

invariant "a dirty entry has no live copy below it"
  forall line: line_t do
    dirty_holder(line) -> live_copies(line) = 0
  end;

invariant "no field lost"
  forall line: line_t do
    newest_copy(line) = 0
  end;

invariant "clean entry matches what lies below it"
  forall line: line_t do
    clean_holder(line) -> downstream(line) = 0
  end;

invariant "an eligible drain frame waits at most N lookup frames"
  drain_passed <= DRAIN_TURN_AFTER;

invariant "a lookup meets at most one drain turn"
  (wlk_req_valid -> wlk_req_turns <= 1) & (wlk_in_valid -> wlk_in_turns <= 1);

-- A late answer holds the next lookup back by design.
invariant "a lookup waits within its bound"
  VARIANT = LATE_RESPONSE
  | (wlk_req_valid -> wlk_req_wait <= LOOKUP_WAIT_LIMIT + wlk_req_turns)
    & (wlk_in_valid -> wlk_in_wait <= LOOKUP_WAIT_LIMIT + wlk_in_turns);

-- A drain request falls only when it is granted, so this also shows that the
-- drain frame can always be granted.
liveness "pipeline goes quiet"
  !cpl_valid & !cpl_in_valid & !wlk_req_valid & !wlk_in_valid & !answer_valid & !drain_request
  & current.kind = NONE & ahead.kind = NONE & wbq_count = 0 & controller_count = 0;
