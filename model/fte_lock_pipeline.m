-- ============================================================================
-- fte_lock_pipeline.m: slice bucket lock pipeline, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  BUFFER_DEPTH      : 2;
  RESULT_CREDITS    : 2;
  PIPE_DEPTH        : 4;

  -- Longest wait of a lookup, counted in cycles in which its lane holds a
  -- credit. Eleven is the largest wait that the issue rule below reaches
  -- at these sizes. An update read never waits.
  LOOKUP_WAIT_LIMIT : 11;
  UPDATE_WAIT_LIMIT : 0;

  -- Issue rules. The oldest unlocked request holds the stage until its
  -- lane has a credit, or any unlocked request with a credit may go, or a
  -- request may take its lane's last credit only as the oldest request of
  -- its lane.
  ISSUE_IN_ORDER      : 0;
  ISSUE_ANY_CREDIT    : 1;
  ISSUE_OLDEST_CREDIT : 2;

  -- Rule choices, each named in the protocol models document
  ISSUE_RULE      : ISSUE_OLDEST_CREDIT;
  UPDATE_PRIORITY : true;

-- ---------------------------------------------------------------- types
type
  lane_t     : scalarset(2);
  key_t      : scalarset(2);
  way_t      : 0..1;
  slot_t     : 0..BUFFER_DEPTH-1;
  occupancy_t : 0..BUFFER_DEPTH;
  stage_t    : 1..PIPE_DEPTH;
  credit_t   : 0..RESULT_CREDITS;
  wait_t     : 0..LOOKUP_WAIT_LIMIT;

  -- Bucket A holds data and takes updates. Bucket B only lets lookups pass.
  bucket_t : enum { BUCKET_A, BUCKET_B };
  result_t : enum { RESULT_MISS, RESULT_HIT };
  kind_t   : enum { KIND_LOOKUP, KIND_UPDATE };
  up_op_t  : enum { UP_INSERT, UP_DELETE };
  access_t : enum { ACCESS_NONE, ACCESS_WRITE, ACCESS_UPDATE_READ, ACCESS_LOOKUP };

  word_t : record
    valid : boolean;
    key   : key_t;
  end;

  -- Each way is two macros, one code word each
  way_store_t : record
    low  : word_t;
    high : word_t;
  end;

  request_t : record
    valid  : boolean;
    lane   : lane_t;
    bucket : bucket_t;
    key    : key_t;
    marked : boolean;
  end;

  stage_entry_t : record
    valid  : boolean;
    kind   : kind_t;
    lane   : lane_t;
    marked : boolean;
  end;

  up_t : record
    valid : boolean;
    op    : up_op_t;
    key   : key_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- crossbar side: request flop, request credits, result queues
  crossbar_request : request_t;
  request_credits  : occupancy_t;
  result_queue     : array [lane_t] of credit_t;
  credit_pulse     : array [lane_t] of boolean;

  -- front-end side: operation flop and its wait for the status
  front_up      : up_t;
  front_waiting : boolean;

  -- slice registers
  request_in    : request_t;
  buffer        : array [slot_t] of request_t;
  request_freed : boolean;
  result_credit : array [lane_t] of credit_t;
  up_in         : up_t;
  pipe          : array [stage_t] of stage_entry_t;
  lock_valid    : boolean;
  status_out    : boolean;

  -- operation in the pipeline, decided at its read
  update : record
    active : boolean;
    op     : up_op_t;
    key    : key_t;
    write  : boolean;
    way    : way_t;
  end;

  sram : array [way_t] of way_store_t;

  -- Bucket contents after the last completed write-back, the results that
  -- the marked lookup may return, and its wait. None of these has hardware.
  committed     : array [way_t] of word_t;
  marked_live   : boolean;
  allowed       : array [result_t] of boolean;
  marked_wait   : wait_t;
  update_wait   : 0..UPDATE_WAIT_LIMIT;

-- ---------------------------------------------------------------- helpers
procedure clear_request (var r : request_t);
begin
  r.valid := false;
  undefine r.lane;
  undefine r.bucket;
  undefine r.key;
  undefine r.marked;
end;

procedure clear_stage (var s : stage_entry_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.lane;
  undefine s.marked;
end;

procedure clear_up (var u : up_t);
begin
  u.valid := false;
  undefine u.op;
  undefine u.key;
end;

procedure clear_word (var w : word_t);
begin
  w.valid := false;
  undefine w.key;
end;

procedure clear_update ();
begin
  update.active := false;
  undefine update.op;
  undefine update.key;
  undefine update.write;
  undefine update.way;
end;

function same_word (a : word_t; b : word_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  elsif !a.valid then
    return true;
  else
    return a.key = b.key;
  endif;
end;

-- A way matches when both of its words hold the key
function sram_result (k : key_t) : result_t;
var result : result_t;
begin
  result := RESULT_MISS;
  for w : way_t do
    if sram[w].low.valid & sram[w].high.valid then
      if sram[w].low.key = k & sram[w].high.key = k then
        result := RESULT_HIT;
      endif;
    endif;
  endfor;
  return result;
end;

function committed_result (k : key_t) : result_t;
var result : result_t;
begin
  result := RESULT_MISS;
  for w : way_t do
    if committed[w].valid then
      if committed[w].key = k then
        result := RESULT_HIT;
      endif;
    endif;
  endfor;
  return result;
end;

function unlocked (r : request_t) : boolean;
begin
  return !(lock_valid & r.bucket = BUCKET_A);
end;

function lane_in_pipe (l : lane_t) : 0..PIPE_DEPTH;
var count : 0..PIPE_DEPTH;
begin
  count := 0;
  for s : stage_t do
    if pipe[s].valid then
      if pipe[s].kind = KIND_LOOKUP then
        if pipe[s].lane = l then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

function buffer_count () : occupancy_t;
var count : occupancy_t;
begin
  count := 0;
  for i : slot_t do
    if buffer[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function marked_count () : 0..8;
var count : 0..8;
begin
  count := 0;
  if crossbar_request.valid then
    if crossbar_request.marked then count := count + 1; endif;
  endif;
  if request_in.valid then
    if request_in.marked then count := count + 1; endif;
  endif;
  for i : slot_t do
    if buffer[i].valid then
      if buffer[i].marked then count := count + 1; endif;
    endif;
  endfor;
  for s : stage_t do
    if pipe[s].valid then
      if pipe[s].kind = KIND_LOOKUP then
        if pipe[s].marked then count := count + 1; endif;
      endif;
    endif;
  endfor;
  return count;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  clear_request(crossbar_request);
  request_credits := BUFFER_DEPTH;
  for l : lane_t do
    result_queue[l] := 0;
    credit_pulse[l] := false;
    result_credit[l] := RESULT_CREDITS;
  endfor;
  clear_up(front_up);
  front_waiting := false;

  clear_request(request_in);
  for i : slot_t do
    clear_request(buffer[i]);
  endfor;
  request_freed := false;
  clear_up(up_in);
  for s : stage_t do
    clear_stage(pipe[s]);
  endfor;
  lock_valid := false;
  status_out := false;
  clear_update();

  -- The sweep leaves every way empty
  for w : way_t do
    clear_word(sram[w].low);
    clear_word(sram[w].high);
    clear_word(committed[w]);
  endfor;

  marked_live := false;
  for r : result_t do
    allowed[r] := false;
  endfor;
  marked_wait := 0;
  update_wait := 0;
end;

-- ---------------------------------------------------------------- crossbar
ruleset l : lane_t; k : key_t; mark : boolean do
  rule "crossbar sends a lookup of bucket A"
    !crossbar_request.valid & request_credits > 0 & (!mark | !marked_live)
  ==>
  begin
    crossbar_request.valid := true;
    crossbar_request.lane := l;
    crossbar_request.bucket := BUCKET_A;
    crossbar_request.key := k;
    crossbar_request.marked := mark;
    request_credits := request_credits - 1;
    if mark then
      marked_live := true;
    endif;
  end;
end;

ruleset l : lane_t; mark : boolean do
  rule "crossbar sends a lookup of bucket B"
    !crossbar_request.valid & request_credits > 0 & (!mark | !marked_live)
  ==>
  begin
    crossbar_request.valid := true;
    crossbar_request.lane := l;
    crossbar_request.bucket := BUCKET_B;
    undefine crossbar_request.key;
    crossbar_request.marked := mark;
    request_credits := request_credits - 1;
    if mark then
      marked_live := true;
    endif;
  end;
end;

-- The gather may take any lane's result at any time, or never
ruleset l : lane_t do
  rule "crossbar frees a result slot"
    result_queue[l] > 0 & !credit_pulse[l]
  ==>
  begin
    result_queue[l] := result_queue[l] - 1;
    credit_pulse[l] := true;
  end;
end;

-- ---------------------------------------------------------------- front end
ruleset op : up_op_t; k : key_t do
  rule "front end sends an operation"
    !front_waiting
  ==>
  begin
    front_up.valid := true;
    front_up.op := op;
    front_up.key := k;
    front_waiting := true;
  end;
end;

-- ---------------------------------------------------------------- slice, one cycle
procedure decide_update ();
var match : boolean;
var found : way_t;
var free : boolean;
var chosen : way_t;
begin
  update.active := true;
  update.op := up_in.op;
  update.key := up_in.key;
  update.write := false;
  undefine update.way;

  match := false;
  for w : way_t do
    assert same_word(sram[w].low, sram[w].high) "update read a way that is half written";
    if sram[w].low.valid then
      if sram[w].low.key = up_in.key then
        match := true;
        found := w;
      endif;
    endif;
  endfor;

  if match then
    update.write := true;
    update.way := found;
  elsif up_in.op = UP_INSERT then
    free := false;
    for w : way_t do
      if !free & !sram[w].low.valid then
        free := true;
        chosen := w;
      endif;
    endfor;
    if free then
      update.write := true;
      update.way := chosen;
    endif;
  endif;
end;

function update_word () : word_t;
var word : word_t;
begin
  if update.op = UP_INSERT then
    word.valid := true;
    word.key := update.key;
  else
    clear_word(word);
  endif;
  return word;
end;

-- Both macros of the way are written at the same edge
procedure write_back ();
begin
  sram[update.way].low := update_word();
  sram[update.way].high := update_word();
end;

rule "clock edge"
  true
==>
var access : access_t;
var chosen : slot_t;
var found : boolean;
var stalled : boolean;
var needed : 1..2;
var issued : request_t;
var result : result_t;
var leaving : stage_entry_t;
var released : boolean;
var marked_waiting : boolean;
var marked_credit : boolean;
begin
  -- Issue stage: one SRAM access a cycle
  access := ACCESS_NONE;
  found := false;
  stalled := false;
  for i : slot_t do
    if !found & !stalled & buffer[i].valid then
      if unlocked(buffer[i]) then
        needed := 1;
        if ISSUE_RULE = ISSUE_OLDEST_CREDIT then
          for j : slot_t do
            if j < i & buffer[j].valid then
              if buffer[j].lane = buffer[i].lane then
                needed := 2;
              endif;
            endif;
          endfor;
        endif;
        if result_credit[buffer[i].lane] >= needed then
          found := true;
          chosen := i;
        elsif ISSUE_RULE = ISSUE_IN_ORDER then
          stalled := true;
        endif;
      endif;
    endif;
  endfor;

  if pipe[PIPE_DEPTH].valid & pipe[PIPE_DEPTH].kind = KIND_UPDATE & update.write then
    access := ACCESS_WRITE;
  elsif up_in.valid & (UPDATE_PRIORITY | !found) then
    assert !update.active "second operation before the status of the first";
    access := ACCESS_UPDATE_READ;
  elsif found then
    access := ACCESS_LOOKUP;
  endif;

  -- Marked lookup waiting in the buffer while its lane holds a credit
  marked_waiting := false;
  marked_credit := false;
  for i : slot_t do
    if buffer[i].valid then
      if buffer[i].marked then
        marked_waiting := !(access = ACCESS_LOOKUP & chosen = i);
        marked_credit := result_credit[buffer[i].lane] > 0;
      endif;
    endif;
  endfor;
  if marked_waiting & marked_credit then
    assert marked_wait < LOOKUP_WAIT_LIMIT "lookup starved while its lane holds a credit";
    marked_wait := marked_wait + 1;
  elsif !marked_waiting then
    marked_wait := 0;
  endif;

  if up_in.valid & access != ACCESS_UPDATE_READ then
    assert update_wait < UPDATE_WAIT_LIMIT "update waited for the SRAM port";
    update_wait := update_wait + 1;
  else
    update_wait := 0;
  endif;

  -- Pipeline end: result to the crossbar, or the operation's outcome
  leaving := pipe[PIPE_DEPTH];
  released := false;
  if leaving.valid then
    if leaving.kind = KIND_LOOKUP then
      assert result_queue[leaving.lane] < RESULT_CREDITS "result queue overflow";
      result_queue[leaving.lane] := result_queue[leaving.lane] + 1;
      if leaving.marked then
        marked_live := false;
        for r : result_t do
          allowed[r] := false;
        endfor;
      endif;
    else
      released := true;
    endif;
  endif;

  for s := PIPE_DEPTH to 2 by -1 do
    pipe[s] := pipe[s - 1];
  endfor;
  clear_stage(pipe[1]);

  -- SRAM access at the edge. A freed request slot reaches the crossbar's
  -- counter one edge later.
  if request_freed then
    request_credits := request_credits + 1;
  endif;
  request_freed := false;
  switch access
  case ACCESS_LOOKUP:
    issued := buffer[chosen];
    if issued.bucket = BUCKET_A then
      for w : way_t do
        assert same_word(sram[w].low, sram[w].high) "lookup read a way that is half written";
      endfor;
      result := sram_result(issued.key);
      if issued.marked then
        assert allowed[result] "lookup saw the bucket neither wholly before nor wholly after an update";
      endif;
    endif;
    result_credit[issued.lane] := result_credit[issued.lane] - 1;
    pipe[1].valid := true;
    pipe[1].kind := KIND_LOOKUP;
    pipe[1].lane := issued.lane;
    pipe[1].marked := issued.marked;
    for i : slot_t do
      if i >= chosen & i < BUFFER_DEPTH - 1 then
        buffer[i] := buffer[i + 1];
      endif;
    endfor;
    clear_request(buffer[BUFFER_DEPTH - 1]);
    request_freed := true;

  case ACCESS_UPDATE_READ:
    decide_update();
    lock_valid := true;
    pipe[1].valid := true;
    pipe[1].kind := KIND_UPDATE;
    undefine pipe[1].lane;
    undefine pipe[1].marked;
    clear_up(up_in);

  case ACCESS_WRITE:
    write_back();
  endswitch;

  -- The lock is released on every outcome, at the write-back or at once
  if released then
    if update.write then
      committed[update.way] := update_word();
      if marked_live then
        for i : slot_t do
          if buffer[i].valid then
            if buffer[i].marked & buffer[i].bucket = BUCKET_A then
              allowed[committed_result(buffer[i].key)] := true;
            endif;
          endif;
        endfor;
        if request_in.valid then
          if request_in.marked & request_in.bucket = BUCKET_A then
            allowed[committed_result(request_in.key)] := true;
          endif;
        endif;
      endif;
    endif;
    lock_valid := false;
    clear_update();
  endif;

  -- Status to the front end, registered
  if status_out then
    assert front_waiting "status that no operation waits for";
    front_waiting := false;
  endif;
  status_out := released;

  -- Credits returned by the crossbar
  for l : lane_t do
    if credit_pulse[l] then
      result_credit[l] := result_credit[l] + 1;
      credit_pulse[l] := false;
    endif;
  endfor;

  -- Input registers
  if request_in.valid then
    assert buffer_count() < BUFFER_DEPTH "request buffer overflow";
    buffer[buffer_count()] := request_in;
  endif;
  request_in := crossbar_request;
  if request_in.valid then
    if request_in.marked & request_in.bucket = BUCKET_A then
      allowed[committed_result(request_in.key)] := true;
    endif;
  endif;
  clear_request(crossbar_request);

  if front_up.valid then
    up_in := front_up;
  endif;
  clear_up(front_up);
end;

-- ---------------------------------------------------------------- properties
invariant "lock held exactly while an update is in the pipeline"
  lock_valid = update.active
  & (update.active
     -> exists s : stage_t do pipe[s].valid & pipe[s].kind = KIND_UPDATE endexists);

invariant "request credits balance"
  request_credits + (crossbar_request.valid ? 1 : 0) + (request_in.valid ? 1 : 0)
    + buffer_count() + (request_freed ? 1 : 0) = BUFFER_DEPTH;

invariant "result credits balance"
  forall l : lane_t do
    result_credit[l] + lane_in_pipe(l) + result_queue[l] + (credit_pulse[l] ? 1 : 0)
      = RESULT_CREDITS
  endforall;

invariant "marked lookup is held in exactly one place"
  marked_count() = (marked_live ? 1 : 0);

invariant "committed bucket equals the SRAM outside a write-back"
  !update.active -> forall w : way_t do same_word(committed[w], sram[w].low) endforall;
