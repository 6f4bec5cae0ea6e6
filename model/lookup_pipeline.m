-- Dunstable-DPE directory lookup pipeline, cycle level
--
-- Only the directory and its requesters are clocked. Fills, drains, unpins and write
-- completions land between two cycles, so the next lookup sees them and none is bypassed, but
-- their own timing, the bank traffic and the task SRAM are left out. Two tasks are modelled
-- (the line protocol model has three), and the host read engine looks up its next sector only
-- after the current one has streamed.
--
-- The promise cap reads a pinned count registered a cycle late. That is safe only because the
-- prefetcher makes at most one lookup in any five cycles, which the model assumes.
--
-- HIT_UNDER_FILL selects the second stepping's hit rule, under which a lookup hits on a valid
-- sector in FILLING too. Its line reads then land one sector at a time, while the base's land
-- whole, because no base lookup tells a partly landed line from one that has not landed.

const
  ENTRY_COUNT : 2;
  LINE_COUNT : 3;
  SECTOR_COUNT : 2;
  TASK_COUNT : 2;
  MAX_TASK_BLOCKS : 2;
  MAX_TASK_LINES : 2;
  MAX_DEPTH : 1;
  QUEUE_SLOTS : 1;
  PROMISE_LIMIT : ENTRY_COUNT - 1;
  PREFETCH_SPACING : 5;
  HIT_UNDER_FILL : false;
  STALE : 0;
  CURRENT : 1;

type
  entry_id : scalarset(ENTRY_COUNT);
  task_id : scalarset(TASK_COUNT);
  line_id : scalarset(LINE_COUNT);
  sector_id : 0 .. SECTOR_COUNT - 1;
  copy : STALE .. CURRENT;
  block_count : 0 .. MAX_TASK_BLOCKS;
  line_index : 0 .. MAX_TASK_LINES - 1;
  line_count : 0 .. MAX_TASK_LINES;
  entry_count : 0 .. ENTRY_COUNT;
  age_rank : 0 .. ENTRY_COUNT - 1;
  pin_count : 0 .. TASK_COUNT;
  sector_mask : array [sector_id] of boolean;
  sector_data : array [sector_id] of copy;

  line_state : enum { FREE, FILLING, CLEAN, STAGED, DRAINING };

  entry_record : record
    state : line_state;
    tag : line_id;
    valid : sector_mask;
    wanted : sector_mask;
    dirty : sector_mask;
    write_busy : boolean;
    pins : pin_count;
    age : age_rank;
    data : sector_data;
    program_sent : boolean;
  end;

  request_kind : enum { LINE_READ, PROGRAM };

  request_record : record
    kind : request_kind;
    line : line_id;
    entry : entry_id;
    mask : sector_mask;
  end;

  task_status : enum { IDLE, QUEUED, EXECUTING };

  task_record : record
    status : task_status;
    is_write : boolean;
    lines : array [line_index] of line_id;
    first_sector : sector_id;
    count : block_count;
    lines_fetched : line_count;
    ready : boolean;
  end;

  read_phase : enum { READ_IDLE, READ_LOOKUP, READ_STREAM };
  write_phase : enum { WRITE_IDLE, WRITE_LOOKUP, WRITE_DATA };
  requester : enum { NOBODY, HOST_READ, HOST_WRITE, PREFETCH };

var
  entries : array [entry_id] of entry_record;
  victim_valid : boolean;
  victim_entry : entry_id;
  pin_cap : boolean;
  tasks : array [task_id] of task_record;
  flash : array [line_id] of sector_data;
  request_queue : array [0 .. QUEUE_SLOTS - 1] of request_record;
  request_used : 0 .. QUEUE_SLOTS;
  die_busy : boolean;
  die_request : request_record;
  depth : 0 .. MAX_DEPTH;
  executing : boolean;
  exec_task : task_id;
  position : block_count;
  read_state : read_phase;
  read_entry : entry_id;
  read_missed : boolean;
  write_state : write_phase;
  write_entry : entry_id;
  prefetch_pending : boolean;
  prefetch_task : task_id;
  prefetch_line : line_id;
  prefetch_pin : boolean;
  prefetch_promise : boolean;
  prefetch_quiet : 0 .. PREFETCH_SPACING - 1;

-- Task addresses

function index_at (t : task_id; p : block_count) : line_index;
begin
  return (tasks[t].first_sector + p) / SECTOR_COUNT;
end;

function sector_at (t : task_id; p : block_count) : sector_id;
begin
  return (tasks[t].first_sector + p) % SECTOR_COUNT;
end;

function task_lines (t : task_id) : line_count;
begin
  return index_at(t, tasks[t].count - 1) + 1;
end;

function current_index (t : task_id) : line_index;
begin
  return index_at(t, position);
end;

function current_line (t : task_id) : line_id;
begin
  return tasks[t].lines[index_at(t, position)];
end;

function current_sector (t : task_id) : sector_id;
begin
  return sector_at(t, position);
end;

-- Directory queries, all on the registered state

function holds (e : entry_id; line : line_id) : boolean;
begin
  return entries[e].state != FREE & entries[e].tag = line;
end;

function present (line : line_id) : boolean;
begin
  return exists e : entry_id do holds(e, line) end;
end;

function any_set (mask : sector_mask) : boolean;
begin
  return exists s : sector_id do mask[s] end;
end;

function has_holes (e : entry_id) : boolean;
begin
  return exists s : sector_id do !entries[e].valid[s] end;
end;

function pinned_entries () : entry_count;
var
  count : entry_count;
begin
  count := 0;
  for e : entry_id do
    if entries[e].pins > 0 then
      count := count + 1;
    endif;
  end;
  return count;
end;

function evictable (e : entry_id) : boolean;
begin
  return (entries[e].state = FREE | entries[e].state = CLEAN)
       & entries[e].pins = 0
       & !entries[e].write_busy;
end;

function is_oldest_victim (e : entry_id) : boolean;
begin
  if !evictable(e) then
    return false;
  endif;
  for f : entry_id do
    if f != e & evictable(f) then
      if entries[f].state = FREE & entries[e].state != FREE then
        return false;
      endif;
      if (entries[f].state = FREE) = (entries[e].state = FREE)
         & entries[f].age < entries[e].age then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- The registered victim can be a cycle old, so a lookup re-checks it
function victim_usable () : boolean;
begin
  return victim_valid & evictable(victim_entry);
end;

function queue_space () : boolean;
begin
  return request_used < QUEUE_SLOTS;
end;

-- Updates

procedure clear_entry (e : entry_id);
begin
  entries[e].state := FREE;
  undefine entries[e].tag;
  for s : sector_id do
    entries[e].valid[s] := false;
    entries[e].wanted[s] := false;
    entries[e].dirty[s] := false;
    undefine entries[e].data[s];
  end;
  entries[e].write_busy := false;
  entries[e].pins := 0;
  entries[e].program_sent := false;
end;

procedure allocate (e : entry_id; line : line_id; state : line_state);
var
  age : age_rank;
begin
  assert evictable(e) "allocation of an entry that is not evictable";
  assert !present(line) "allocation of a line that is present";
  age := entries[e].age;
  clear_entry(e);
  for f : entry_id do
    if f != e & entries[f].age > age then
      entries[f].age := entries[f].age - 1;
    endif;
  end;
  entries[e].age := ENTRY_COUNT - 1;
  entries[e].state := state;
  entries[e].tag := line;
end;

procedure push_request (kind : request_kind; e : entry_id; line : line_id; mask : sector_mask);
begin
  if request_used = QUEUE_SLOTS then
    error "push into a full die queue";
  endif;
  request_queue[request_used].kind := kind;
  request_queue[request_used].line := line;
  request_queue[request_used].entry := e;
  request_queue[request_used].mask := mask;
  request_used := request_used + 1;
end;

procedure start_fill (e : entry_id);
begin
  for s : sector_id do
    entries[e].wanted[s] := !entries[e].valid[s];
  end;
  entries[e].state := FILLING;
  push_request(LINE_READ, e, entries[e].tag, entries[e].wanted);
end;

procedure unpin (e : entry_id);
begin
  if entries[e].pins = 0 then
    error "unpin of an entry with no pins";
  endif;
  entries[e].pins := entries[e].pins - 1;
end;

-- Tasks

function is_read_task (t : task_id) : boolean;
begin
  return tasks[t].status != IDLE & !tasks[t].is_write;
end;

procedure clear_task (t : task_id);
begin
  tasks[t].status := IDLE;
  tasks[t].ready := false;
  undefine tasks[t].is_write;
  undefine tasks[t].lines;
  undefine tasks[t].first_sector;
  undefine tasks[t].count;
  undefine tasks[t].lines_fetched;
end;

procedure finish_task ();
begin
  clear_task(exec_task);
  executing := false;
  undefine exec_task;
  undefine position;
end;

function fetch_limit (t : task_id) : line_count;
var
  limit : 0 .. MAX_TASK_LINES + MAX_DEPTH + 1;
begin
  if tasks[t].status = EXECUTING then
    limit := current_index(t) + 1 + depth;
  else
    limit := depth + 1;
  endif;
  if limit > task_lines(t) then
    limit := task_lines(t);
  endif;
  return limit;
end;

function needs_recheck (t : task_id) : boolean;
begin
  return is_read_task(t) & tasks[t].status = QUEUED
       & !tasks[t].ready & tasks[t].lines_fetched > 0;
end;

function needs_fetch (t : task_id) : boolean;
begin
  return is_read_task(t) & !needs_recheck(t)
       & tasks[t].lines_fetched < fetch_limit(t);
end;

function executing_has_work () : boolean;
begin
  return executing & is_read_task(exec_task) & needs_fetch(exec_task);
end;

function prefetch_granted () : boolean;
begin
  return prefetch_pending & prefetch_quiet = PREFETCH_SPACING - 1;
end;

function read_requesting () : boolean;
begin
  return read_state = READ_LOOKUP
       & tasks[exec_task].lines_fetched > current_index(exec_task);
end;

-- Lookups, on the registered state

function served (e : entry_id) : boolean;
begin
  return HIT_UNDER_FILL
       | entries[e].state = CLEAN | entries[e].state = STAGED | entries[e].state = DRAINING;
end;

procedure read_lookup ();
var
  line : line_id;
  s : sector_id;
  hit : boolean;
begin
  line := current_line(exec_task);
  s := current_sector(exec_task);
  hit := false;
  for e : entry_id do
    if holds(e, line) & served(e) & entries[e].valid[s] then
      assert entries[e].data[s] = CURRENT "host read returned stale data";
      read_state := READ_STREAM;
      read_entry := e;
      hit := true;
    endif;
  end;
  read_missed := !hit;
end;

procedure write_lookup ();
var
  line : line_id;
  found : boolean;
begin
  line := current_line(exec_task);
  found := false;
  for e : entry_id do
    if holds(e, line) then
      found := true;
      if (entries[e].state = CLEAN | entries[e].state = STAGED) & !entries[e].write_busy then
        entries[e].state := STAGED;
        entries[e].write_busy := true;
        write_state := WRITE_DATA;
        write_entry := e;
      endif;
    endif;
  end;
  if !found & victim_usable() then
    allocate(victim_entry, line, STAGED);
    entries[victim_entry].write_busy := true;
    write_state := WRITE_DATA;
    write_entry := victim_entry;
  endif;
end;

procedure prefetch_lookup ();
var
  t : task_id;
  line : line_id;
  found : boolean;
  hit : entry_id;
  seen : line_state;
  taken : boolean;
begin
  t := prefetch_task;
  line := prefetch_line;
  assert tasks[t].status != IDLE "prefetch result for a task that has ended";
  found := false;
  taken := false;
  for e : entry_id do
    if holds(e, line) then
      found := true;
      hit := e;
    endif;
  end;
  prefetch_pending := false;

  if found then
    seen := entries[hit].state;
    if prefetch_promise & pin_cap then
      return;
    endif;
    if seen = CLEAN & has_holes(hit) then
      if !queue_space() then
        return;
      endif;
      start_fill(hit);
    endif;
    if prefetch_pin then
      entries[hit].pins := entries[hit].pins + 1;
      taken := true;
    endif;
  else
    if prefetch_promise & pin_cap then
      return;
    endif;
    if !victim_usable() | !queue_space() then
      return;
    endif;
    allocate(victim_entry, line, FILLING);
    for s : sector_id do
      entries[victim_entry].wanted[s] := true;
    end;
    push_request(LINE_READ, victim_entry, line, entries[victim_entry].wanted);
    entries[victim_entry].pins := prefetch_pin ? 1 : 0;
    taken := true;
  endif;

  if prefetch_pin & taken then
    tasks[t].lines_fetched := tasks[t].lines_fetched + 1;
  endif;
  if found & line = tasks[t].lines[0] & tasks[t].status = QUEUED then
    if (HIT_UNDER_FILL | seen = CLEAN | seen = STAGED | seen = DRAINING)
       & entries[hit].valid[tasks[t].first_sector] then
      tasks[t].ready := true;
    endif;
  endif;
end;

-- Property functions

function line_held (t : task_id; j : line_index) : boolean;
begin
  if !is_read_task(t) | j >= tasks[t].lines_fetched then
    return false;
  endif;
  if tasks[t].status = EXECUTING then
    return j >= current_index(t);
  endif;
  return true;
end;

function pins_held (e : entry_id) : 0 .. TASK_COUNT * MAX_TASK_LINES;
var
  count : 0 .. TASK_COUNT * MAX_TASK_LINES;
begin
  count := 0;
  for t : task_id do
    for j : line_index do
      if line_held(t, j) then
        if holds(e, tasks[t].lines[j]) then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

function held_lines_present (t : task_id) : boolean;
begin
  for j : line_index do
    if line_held(t, j) then
      if !present(tasks[t].lines[j]) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function promised_entries () : entry_count;
var
  count : entry_count;
begin
  count := 0;
  for e : entry_id do
    if exists t : task_id do
         tasks[t].status = QUEUED
         & exists j : line_index do line_held(t, j) & holds(e, tasks[t].lines[j]) end
       end then
      count := count + 1;
    endif;
  end;
  return count;
end;

function write_kept (line : line_id; s : sector_id) : boolean;
begin
  for e : entry_id do
    if holds(e, line) then
      if entries[e].valid[s] then
        return entries[e].data[s] = CURRENT;
      endif;
    endif;
  end;
  return flash[line][s] = CURRENT;
end;

function program_pending (line : line_id) : boolean;
begin
  for i : 0 .. QUEUE_SLOTS - 1 do
    if i < request_used then
      if request_queue[i].kind = PROGRAM & request_queue[i].line = line then
        return true;
      endif;
    endif;
  end;
  return die_busy & die_request.kind = PROGRAM & die_request.line = line;
end;

-- Reset

ruleset configured_depth : 0 .. MAX_DEPTH do
  startstate "reset"
  var
    rank : age_rank;
  begin
    rank := 0;
    for e : entry_id do
      clear_entry(e);
      entries[e].age := rank;
      if rank < ENTRY_COUNT - 1 then
        rank := rank + 1;
      endif;
    end;
    victim_valid := false;
    undefine victim_entry;
    pin_cap := false;
    for t : task_id do
      clear_task(t);
    end;
    for l : line_id do
      for s : sector_id do
        flash[l][s] := CURRENT;
      end;
    end;
    undefine request_queue;
    request_used := 0;
    die_busy := false;
    undefine die_request;
    depth := configured_depth;
    executing := false;
    undefine exec_task;
    undefine position;
    read_state := READ_IDLE;
    undefine read_entry;
    read_missed := false;
    write_state := WRITE_IDLE;
    undefine write_entry;
    prefetch_pending := false;
    undefine prefetch_task;
    undefine prefetch_line;
    undefine prefetch_pin;
    undefine prefetch_promise;
    prefetch_quiet := PREFETCH_SPACING - 1;
  end;
end;

-- One directory cycle: arbitration, one lookup or a drain or refill start, all decided on the
-- registered state, and the victim and pin cap registers loaded for the next cycle. Which entry
-- a drain or refill start takes is left open.

ruleset start_entry : entry_id do
rule "cycle"
  true
==>
var
  winner : requester;
  drain_go : boolean;
  refill_go : boolean;
  next_victim_valid : boolean;
  next_victim : entry_id;
  next_pin_cap : boolean;
begin
  next_victim_valid := false;
  for e : entry_id do
    if is_oldest_victim(e) then
      next_victim_valid := true;
      next_victim := e;
    endif;
  end;
  next_pin_cap := pinned_entries() >= PROMISE_LIMIT;

  -- A drain or refill start takes a cycle of its own, because a host write or prefetch lookup
  -- could change the same entry or push into the die queue too. A host read lookup changes
  -- nothing and shares the cycle.
  drain_go := entries[start_entry].state = STAGED & any_set(entries[start_entry].dirty)
              & !entries[start_entry].write_busy & queue_space();
  refill_go := entries[start_entry].state = CLEAN & entries[start_entry].pins > 0
               & has_holes(start_entry) & queue_space();

  -- Arbitration
  winner := NOBODY;
  if read_missed & prefetch_granted() then
    winner := PREFETCH;
    drain_go := false;
    refill_go := false;
  elsif read_requesting() then
    winner := HOST_READ;
  elsif drain_go | refill_go then
    winner := NOBODY;
  elsif write_state = WRITE_LOOKUP then
    winner := HOST_WRITE;
  elsif prefetch_granted() then
    winner := PREFETCH;
  endif;

  -- Lookup
  read_missed := false;
  switch winner
  case HOST_READ:
    read_lookup();
  case HOST_WRITE:
    write_lookup();
  case PREFETCH:
    prefetch_lookup();
  endswitch;

  -- Drain or refill start
  if drain_go then
    push_request(PROGRAM, start_entry, entries[start_entry].tag, entries[start_entry].dirty);
    entries[start_entry].state := DRAINING;
    entries[start_entry].program_sent := false;
    for s : sector_id do
      entries[start_entry].dirty[s] := false;
    end;
  endif;
  if refill_go then
    start_fill(start_entry);
  endif;

  -- Background registers
  victim_valid := next_victim_valid;
  if next_victim_valid then
    victim_entry := next_victim;
  else
    undefine victim_entry;
  endif;
  pin_cap := next_pin_cap;
  if winner = PREFETCH then
    prefetch_quiet := 0;
  elsif prefetch_quiet < PREFETCH_SPACING - 1 then
    prefetch_quiet := prefetch_quiet + 1;
  endif;
end;
end;

-- Descriptors and host commands

ruleset t : task_id; line : line_id do
  rule "write descriptor accepted"
    tasks[t].status = IDLE
  ==>
  begin
    tasks[t].status := QUEUED;
    tasks[t].is_write := true;
    tasks[t].lines[0] := line;
    tasks[t].first_sector := 0;
    tasks[t].count := 1;
    tasks[t].lines_fetched := 0;
    tasks[t].ready := true;
  end;
end;

ruleset t : task_id; first : line_id; second : line_id do
  rule "read descriptor accepted"
    tasks[t].status = IDLE
  ==>
  begin
    tasks[t].status := QUEUED;
    tasks[t].is_write := false;
    tasks[t].lines[0] := first;
    if first = second then
      tasks[t].first_sector := 0;
    else
      tasks[t].first_sector := 1;
      tasks[t].lines[1] := second;
    endif;
    tasks[t].count := 2;
    tasks[t].lines_fetched := 0;
    tasks[t].ready := false;
  end;
end;

ruleset t : task_id do
  rule "host command accepted"
    !executing & tasks[t].status = QUEUED & tasks[t].ready
  ==>
  begin
    tasks[t].status := EXECUTING;
    tasks[t].ready := false;
    executing := true;
    exec_task := t;
    position := 0;
    if tasks[t].is_write then
      write_state := WRITE_LOOKUP;
    else
      read_state := READ_LOOKUP;
    endif;
  end;
end;

-- Prefetcher request register, loaded for the executing task first

ruleset t : task_id do
  rule "prefetch request"
    !prefetch_pending
    & (needs_fetch(t) | needs_recheck(t))
    & (tasks[t].status = EXECUTING | !executing_has_work())
  ==>
  begin
    prefetch_pending := true;
    prefetch_task := t;
    prefetch_pin := needs_fetch(t);
    prefetch_promise := needs_fetch(t) & tasks[t].status = QUEUED;
    if needs_fetch(t) then
      prefetch_line := tasks[t].lines[tasks[t].lines_fetched];
    else
      prefetch_line := tasks[t].lines[0];
    endif;
  end;
end;

-- Host engines, between cycles

rule "host read sector streamed"
  read_state = READ_STREAM
==>
begin
  if position + 1 = tasks[exec_task].count then
    unpin(read_entry);
    finish_task();
    read_state := READ_IDLE;
  else
    if index_at(exec_task, position + 1) != current_index(exec_task) then
      unpin(read_entry);
    endif;
    position := position + 1;
    read_state := READ_LOOKUP;
  endif;
  undefine read_entry;
end;

rule "host write last word"
  write_state = WRITE_DATA
==>
var
  line : line_id;
  s : sector_id;
begin
  line := current_line(exec_task);
  s := current_sector(exec_task);
  flash[line][s] := STALE;
  alias entry : entries[write_entry] do
    if !(entry.state = STAGED & entry.write_busy & entry.tag = line) then
      error "write done for an entry that is not being written";
    endif;
    entry.data[s] := CURRENT;
    entry.valid[s] := true;
    entry.dirty[s] := true;
    entry.write_busy := false;
  end;
  undefine write_entry;
  write_state := WRITE_IDLE;
  finish_task();
end;

-- Flash side

rule "die request accepted"
  request_used > 0 & !die_busy
==>
begin
  die_request := request_queue[0];
  die_busy := true;
  if request_queue[0].kind = PROGRAM then
    alias entry : entries[request_queue[0].entry] do
      if entry.state != DRAINING | entry.program_sent then
        error "program accepted for an entry that is not draining";
      endif;
      entry.program_sent := true;
    end;
  endif;
  for i : 0 .. QUEUE_SLOTS - 1 do
    if i + 1 < request_used then
      request_queue[i] := request_queue[i + 1];
    endif;
  end;
  request_used := request_used - 1;
  undefine request_queue[request_used];
end;

rule "die fills line"
  !HIT_UNDER_FILL & die_busy & die_request.kind = LINE_READ
==>
begin
  if program_pending(die_request.line) then
    error "line read reached the die before a program of the same line";
  endif;
  alias entry : entries[die_request.entry] do
    for s : sector_id do
      if die_request.mask[s] then
        if !(entry.state = FILLING & entry.tag = die_request.line & entry.wanted[s]) then
          error "fill sector for an entry that does not want it";
        endif;
        entry.valid[s] := true;
        entry.data[s] := flash[die_request.line][s];
        entry.wanted[s] := false;
      endif;
    end;
    if any_set(entry.wanted) then
      error "line left FILLING with sectors still wanted";
    endif;
    entry.state := CLEAN;
  end;
  die_busy := false;
  undefine die_request;
end;

ruleset s : sector_id do
  rule "die fills sector"
    HIT_UNDER_FILL & die_busy & die_request.kind = LINE_READ & die_request.mask[s]
  ==>
  var
    landed : boolean;
  begin
    if program_pending(die_request.line) then
      error "line read reached the die before a program of the same line";
    endif;
    alias entry : entries[die_request.entry] do
      if !(entry.state = FILLING & entry.tag = die_request.line & entry.wanted[s]) then
        error "fill sector for an entry that does not want it";
      endif;
      entry.valid[s] := true;
      entry.data[s] := flash[die_request.line][s];
      entry.wanted[s] := false;
      die_request.mask[s] := false;
      landed := !any_set(die_request.mask);
      if landed then
        if any_set(entry.wanted) then
          error "line left FILLING with sectors still wanted";
        endif;
        entry.state := CLEAN;
      endif;
    end;
    if landed then
      die_busy := false;
      undefine die_request;
    endif;
  end;
end;

ruleset e : entry_id do
  rule "drain done"
    entries[e].state = DRAINING & entries[e].program_sent
  ==>
  begin
    if !(die_busy & die_request.kind = PROGRAM & die_request.entry = e) then
      error "drain data without a program command";
    endif;
    for s : sector_id do
      if die_request.mask[s] then
        flash[entries[e].tag][s] := entries[e].data[s];
      endif;
    end;
    die_busy := false;
    undefine die_request;
    entries[e].program_sent := false;
    if any_set(entries[e].dirty) then
      entries[e].state := STAGED;
    else
      entries[e].state := CLEAN;
    endif;
  end;
end;

-- Ownership

invariant "a line is in at most one entry"
  forall e : entry_id do forall f : entry_id do
    (e != f & entries[e].state != FREE & entries[f].state != FREE)
      -> entries[e].tag != entries[f].tag
  end end;

invariant "a write-busy entry is STAGED"
  forall e : entry_id do entries[e].write_busy -> entries[e].state = STAGED end;

invariant "every pin is held by a task"
  forall e : entry_id do entries[e].pins = pins_held(e) end;

invariant "a pinned line stays in the buffer"
  forall t : task_id do held_lines_present(t) end;

invariant "promises pin at most PROMISE_LIMIT entries"
  promised_entries() <= PROMISE_LIMIT;

invariant "a ready read task has its first sector in the buffer"
  forall t : task_id do
    (is_read_task(t) & tasks[t].ready)
      -> exists e : entry_id do
           holds(e, tasks[t].lines[0]) & entries[e].valid[tasks[t].first_sector]
         end
  end;

invariant "a streaming read holds its line"
  read_state = READ_STREAM
    -> (entries[read_entry].pins > 0 & holds(read_entry, current_line(exec_task)));

-- Data

invariant "no write is lost"
  forall l : line_id do forall s : sector_id do write_kept(l, s) end end;

-- Deadlock

liveness "a host read that misses is served"
  read_state != READ_LOOKUP;

liveness "every task can finish"
  forall t : task_id do tasks[t].status = IDLE end;
