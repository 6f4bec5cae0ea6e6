-- Dunstable-DPE hit-under-fill: one bank, cycle by cycle
--
-- The host read engine streams a task of two sectors from a line that is still filling, and the
-- two fill engines write that line's sectors, or words of the bank's other entry, into the same
-- bank. The engines, the bank arbiter, the read latency and the directory's valid bits follow the
-- RTL register by register, with sectors of four words and the host always ready.

const
  WORDS : 4;
  SECTORS : 2;
  FILL_FIRST : 0;
  EVERY_GRANT : 1;
  CONTESTED : 2;
  AFTER_REFUSAL : 3;
  TURN_RULE : AFTER_REFUSAL;

type
  word_id : 0 .. WORDS - 1;
  sector_id : 0 .. SECTORS - 1;
  target_id : 0 .. SECTORS;
  block_id : 0 .. SECTORS;
  fill_id : 0 .. 1;
  count_2 : 0 .. 2;

  fill_record : record
    req : boolean;
    target : target_id;
    word : word_id;
    streaming : boolean;
    stream_target : target_id;
    stream_word : word_id;
  end;

  return_record : record
    last : boolean;
    task_end : boolean;
  end;

var
  -- directory
  valid : array [sector_id] of boolean;
  landed_valid : boolean;
  landed_sector : sector_id;
  assigned : array [sector_id] of boolean;
  written : array [sector_id] of array [word_id] of boolean;

  -- fill engines, target SECTORS being the bank's other entry
  fills : array [fill_id] of fill_record;

  -- bank
  host_turn : boolean;
  host_wait : boolean;

  -- host read engine
  active : boolean;
  look_req : boolean;
  look_block : block_id;
  look_more : boolean;
  res_valid : boolean;
  res_hit : boolean;
  cur_valid : boolean;
  cur_sector : sector_id;
  cur_word : word_id;
  cur_task_end : boolean;
  next_valid : boolean;
  next_sector : sector_id;
  next_task_end : boolean;
  flight1 : boolean;
  flight1_data : return_record;
  flight2 : boolean;
  flight2_data : return_record;
  queue : array [0 .. 1] of return_record;
  queue_count : count_2;
  queue_head : 0 .. 1;
  queue_tail : 0 .. 1;
  high_valid : boolean;
  high_data : return_record;
  host_rd_valid : boolean;
  host_rd_last : boolean;
  out_task_end : boolean;

  -- host port, for the properties
  in_sector : boolean;

function host_request () : boolean;
var
  head_valid : boolean;
begin
  head_valid := cur_valid | (res_valid & res_hit);
  return head_valid & queue_count + (flight1 ? 1 : 0) + (flight2 ? 1 : 0) < 2;
end;

-- The rule of the stepping holds the fills from the two flops alone, whether or not the host asks
function fills_held () : boolean;
begin
  if TURN_RULE = AFTER_REFUSAL then
    return host_turn & host_wait;
  endif;
  return TURN_RULE != FILL_FIRST & host_request() & host_turn;
end;

function request_free (f : fill_id) : boolean;
begin
  if !fills[f].req then
    return true;
  endif;
  return !fills_held() & (f = 0 | !fills[0].req);
end;

-- A stream that is free may offer its next beat, and one that starts a sector names it
function offer_allowed (f : fill_id; offer : boolean; choice : target_id) : boolean;
begin
  if !offer then
    return choice = 0;
  endif;
  if !request_free(f) then
    return false;
  endif;
  if fills[f].streaming then
    return choice = 0;
  endif;
  return choice = SECTORS | !assigned[choice];
end;

-- One clock cycle. Each fill stream offers a beat or not, and a stream that starts a sector
-- chooses it: a sector of the line that no stream has taken yet, or the other entry.
ruleset offer0 : boolean; offer1 : boolean; choice0 : target_id; choice1 : target_id do
rule "cycle"
  offer_allowed(0, offer0, choice0) & offer_allowed(1, offer1, choice1)
  & !(offer0 & offer1 & !fills[0].streaming & !fills[1].streaming
      & choice0 = choice1 & choice0 != SECTORS)
==>
var
  offer : array [fill_id] of boolean;
  choice : array [fill_id] of target_id;
  fills_ask : boolean;
  held : boolean;
  host_first : boolean;
  fill_gnt : array [fill_id] of boolean;
  host_gnt : boolean;
  res_found : boolean;
  found_task_end : boolean;
  head_valid : boolean;
  head_sector : sector_id;
  head_word : word_id;
  head_task_end : boolean;
  credit : boolean;
  bank_req : boolean;
  issue : boolean;
  head_done : boolean;
  look_more_next : boolean;
  next_valid_next : boolean;
  cur_valid_next : boolean;
  queue_empty : boolean;
  queue_pop : boolean;
  from_input : boolean;
  queue_push : boolean;
  word : return_record;
  task_done : boolean;
begin
  offer[0] := offer0;
  offer[1] := offer1;
  choice[0] := choice0;
  choice[1] := choice1;

  -- host read head and bank request
  res_found := res_valid & res_hit;
  found_task_end := look_block = SECTORS - 1;
  if cur_valid then
    head_valid := true;
    head_sector := cur_sector;
    head_word := cur_word;
    head_task_end := cur_task_end;
  else
    head_valid := res_found;
    if res_found then
      head_sector := look_block;
    else
      head_sector := 0;
    endif;
    head_word := 0;
    head_task_end := found_task_end;
  endif;
  credit := queue_count + (flight1 ? 1 : 0) + (flight2 ? 1 : 0) < 2;
  bank_req := head_valid & credit;

  -- bank arbiter
  fills_ask := fills[0].req | fills[1].req;
  held := fills_held();
  host_first := held & bank_req;
  fill_gnt[0] := fills[0].req & !held;
  fill_gnt[1] := fills[1].req & !fills[0].req & !held;
  host_gnt := bank_req & (!fills_ask | host_first);
  -- A fill held while no host read asks wastes the cycle, and in the block the grant copy would
  -- then pass a host read of another bank without its bank's grant.
  assert !held | bank_req "fills held with no host read asking";
  if TURN_RULE = EVERY_GRANT | TURN_RULE = AFTER_REFUSAL then
    if fill_gnt[0] | fill_gnt[1] then
      host_turn := true;
    elsif host_gnt then
      host_turn := false;
    endif;
  elsif TURN_RULE = CONTESTED then
    if fills_ask & bank_req then
      host_turn := !host_turn;
    endif;
  endif;
  if TURN_RULE = AFTER_REFUSAL then
    host_wait := bank_req & !host_gnt;
  endif;

  issue := host_gnt;
  head_done := issue & head_word = WORDS - 1;
  if issue then
    assert written[head_sector][head_word] "host read of a word that has not been written";
  endif;

  -- output queue, host always ready
  queue_empty := queue_count = 0;
  queue_pop := !high_valid & !queue_empty;
  from_input := !high_valid & queue_empty & flight2;
  queue_push := flight2 & !from_input;
  if queue_empty then
    word := flight2_data;
  else
    word := queue[queue_head];
  endif;
  task_done := host_rd_valid & out_task_end;

  -- host port properties
  if host_rd_valid then
    if host_rd_last then
      in_sector := false;
    else
      in_sector := true;
    endif;
  endif;

  -- output registers
  if queue_push then
    queue[queue_tail] := flight2_data;
    queue_tail := 1 - queue_tail;
  endif;
  if queue_pop then
    queue_head := 1 - queue_head;
  endif;
  queue_count := queue_count + (queue_push ? 1 : 0) - (queue_pop ? 1 : 0);
  if high_valid then
    high_valid := false;
    host_rd_valid := true;
    host_rd_last := high_data.last;
    out_task_end := high_data.task_end;
  else
    high_valid := !queue_empty | flight2;
    host_rd_valid := !queue_empty | flight2;
    host_rd_last := false;
    out_task_end := false;
    if !queue_empty | flight2 then
      high_data := word;
    endif;
  endif;
  if !(!queue_empty | flight2) & !high_valid then
    undefine high_data;
  endif;

  -- reads in flight
  flight2 := flight1;
  flight2_data := flight1_data;
  flight1 := issue;
  flight1_data.last := head_word = WORDS - 1;
  flight1_data.task_end := head_task_end & head_word = WORDS - 1;

  -- lookup pointer and sectors
  look_more_next := look_more;
  if res_found then
    look_more_next := look_block + 1 < SECTORS;
  endif;
  next_valid_next := next_valid;
  if cur_valid & head_done then
    next_valid_next := false;
  elsif cur_valid & res_found then
    next_valid_next := true;
  endif;
  if cur_valid then
    if head_done then
      cur_valid_next := next_valid | res_found;
    else
      cur_valid_next := true;
    endif;
  else
    cur_valid_next := res_found;
  endif;

  if cur_valid & !head_done then
    if issue then
      cur_word := cur_word + 1;
    endif;
    if res_found then
      next_sector := look_block;
      next_task_end := found_task_end;
    endif;
  elsif cur_valid & next_valid then
    cur_sector := next_sector;
    cur_word := 0;
    cur_task_end := next_task_end;
  elsif res_found then
    cur_sector := look_block;
    cur_word := (issue & !cur_valid) ? 1 : 0;
    cur_task_end := found_task_end;
  endif;

  -- lookup, decided on the registered valid bits
  res_valid := look_req;
  res_hit := look_req & valid[look_block];
  if res_found then
    look_block := look_block + 1;
  endif;
  active := active & !task_done;
  look_req := active & look_more_next & !next_valid_next & !look_req;
  look_more := look_more_next;
  next_valid := next_valid_next;
  cur_valid := cur_valid_next;
  if !cur_valid then
    undefine cur_sector;
    undefine cur_word;
    undefine cur_task_end;
  endif;
  if !next_valid then
    undefine next_sector;
    undefine next_task_end;
  endif;

  -- fills landed, seen by lookups from the next cycle on
  if landed_valid then
    valid[landed_sector] := true;
  endif;
  landed_valid := false;
  undefine landed_sector;

  -- fill engines
  for f : fill_id do
    alias fill : fills[f] do
      if fill.req & fill_gnt[f] & fill.target != SECTORS then
        written[fill.target][fill.word] := true;
        if fill.word = WORDS - 1 then
          landed_valid := true;
          landed_sector := fill.target;
        endif;
      endif;
      if !fill.req | fill_gnt[f] then
        if offer[f] & !fill.streaming then
          if choice[f] != SECTORS then
            assigned[choice[f]] := true;
          endif;
          fill.streaming := true;
          fill.stream_target := choice[f];
          fill.stream_word := 0;
        endif;
        fill.req := offer[f];
        if offer[f] then
          fill.target := fill.stream_target;
          fill.word := fill.stream_word;
          if fill.stream_word = WORDS - 1 then
            fill.streaming := false;
            undefine fill.stream_target;
            undefine fill.stream_word;
          else
            fill.stream_word := fill.stream_word + 1;
          endif;
        else
          undefine fill.target;
          undefine fill.word;
        endif;
      endif;
    end;
  end;
end;
end;

startstate "host command accepted"
begin
  for s : sector_id do
    valid[s] := false;
    assigned[s] := false;
    for w : word_id do
      written[s][w] := false;
    end;
  end;
  landed_valid := false;
  undefine landed_sector;
  for f : fill_id do
    fills[f].req := false;
    undefine fills[f].target;
    undefine fills[f].word;
    fills[f].streaming := false;
    undefine fills[f].stream_target;
    undefine fills[f].stream_word;
  end;
  host_turn := false;
  host_wait := false;
  active := true;
  look_req := true;
  look_block := 0;
  look_more := true;
  res_valid := false;
  res_hit := false;
  cur_valid := false;
  undefine cur_sector;
  undefine cur_word;
  undefine cur_task_end;
  next_valid := false;
  undefine next_sector;
  undefine next_task_end;
  flight1 := false;
  undefine flight1_data;
  flight2 := false;
  undefine flight2_data;
  undefine queue;
  queue_count := 0;
  queue_head := 0;
  queue_tail := 0;
  high_valid := false;
  undefine high_data;
  host_rd_valid := false;
  host_rd_last := false;
  out_task_end := false;
  in_sector := false;
end;

-- Data
invariant "a sector is valid only once every word is written"
  forall s : sector_id do valid[s] -> forall w : word_id do written[s][w] end end;

-- Throughput: a started sector leaves one beat a cycle, 2 * WORDS beats in 2 * WORDS cycles
invariant "no gap inside a sector"
  in_sector -> host_rd_valid;

-- Progress
liveness "the read task completes"
  !active;

liveness "every sector of the line lands"
  forall s : sector_id do valid[s] end;
