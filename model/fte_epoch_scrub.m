-- ============================================================================
-- fte_epoch_scrub.m: slice epoch change and scrubber, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  BUCKETS      : 2;
  BUFFER_DEPTH : 2;
  PIPE_DEPTH   : 4;

  -- A scrub request takes an idle slot, or the next slot once it has
  -- waited this many cycles. The design waits 8 cycles.
  SCRUB_SLOT_WAIT : 2;

  -- Longest wait of a lookup in the request buffer, in cycles
  LOOKUP_WAIT_LIMIT : 24;

  -- Rule choices, each named in the protocol models document
  STALE_GATE          : true;
  SCRUB_LOCKS         : true;
  SCRUB_LAST_BUCKET   : BUCKETS - 1;
  HOST_LOOKUP_IN_PASS : true;
  ACK_MARKED          : true;

-- ---------------------------------------------------------------- types
type
  key_t       : scalarset(2);
  owner_t     : scalarset(2);
  bucket_t    : 0..BUCKETS-1;
  way_t       : 0..1;
  epoch_t     : 0..1;
  slot_t      : 0..BUFFER_DEPTH-1;
  occupancy_t : 0..BUFFER_DEPTH;
  stage_t     : 1..PIPE_DEPTH;

  kind_t    : enum { KIND_LOOKUP, KIND_UPDATE, KIND_SCRUB };
  up_op_t   : enum { UP_INSERT, UP_DELETE, UP_LOOKUP, UP_EPOCH };
  access_t  : enum { ACCESS_NONE, ACCESS_WRITE, ACCESS_UPDATE_READ,
                     ACCESS_SCRUB_READ, ACCESS_SCRUB_WRITE, ACCESS_LOOKUP };
  status_t  : enum { STATUS_NONE, STATUS_OPERATION, STATUS_ACK };

  -- Scrubber: request for a read, read in the pipeline, request for the
  -- write-back, or the cycle in which a bucket without stale ways is freed
  phase_t : enum { SCRUB_IDLE, SCRUB_READ, SCRUB_PIPE, SCRUB_WRITE, SCRUB_RELEASE };

  -- A way is one word here, because both macros are written at one edge.
  -- The revoked bit has no hardware: it is set on every valid way of an
  -- owner when that owner's epoch changes.
  entry_t : record
    valid   : boolean;
    key     : key_t;
    owner   : owner_t;
    epoch   : epoch_t;
    revoked : boolean;
  end;

  row_t : array [way_t] of entry_t;

  request_t : record
    valid  : boolean;
    bucket : bucket_t;
    marked : boolean;
  end;

  -- Of the lookups, only the marked one is followed through the pipeline
  stage_entry_t : record
    valid : boolean;
    kind  : kind_t;
  end;

  up_t : record
    valid  : boolean;
    op     : up_op_t;
    bucket : bucket_t;
    key    : key_t;
    owner  : owner_t;
    epoch  : epoch_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- front end: operation flop, an operation waiting for its status, an
  -- epoch command waiting for its acknowledgement
  front_up      : up_t;
  front_waiting : boolean;
  epoch_pending : boolean;

  -- slice registers
  buffer        : array [slot_t] of request_t;
  up_in         : up_t;
  pipe          : array [stage_t] of stage_entry_t;
  status_out    : status_t;
  epoch         : array [owner_t] of epoch_t;

  -- operation in the pipeline, decided at its read
  update : record
    active : boolean;
    op     : up_op_t;
    bucket : bucket_t;
    key    : key_t;
    owner  : owner_t;
    write  : boolean;
    way    : way_t;
  end;

  scrub : record
    phase  : phase_t;
    bucket : bucket_t;
    wait   : 0..SCRUB_SLOT_WAIT;
    stale  : array [way_t] of boolean;
  end;

  sram : array [bucket_t] of row_t;

  -- The marked lookup's key and bucket, whether it has read the bucket and
  -- not yet compared, buckets scrubbed since
  -- the last epoch change, and the waits. None of these has hardware.
  marked_live   : boolean;
  marked_key    : key_t;
  marked_bucket : bucket_t;
  marked_read   : boolean;
  scrubbed      : array [bucket_t] of boolean;
  marked_wait   : 0..LOOKUP_WAIT_LIMIT;

-- ---------------------------------------------------------------- helpers
procedure clear_request (var r : request_t);
begin
  r.valid := false;
  undefine r.bucket;
  undefine r.marked;
end;

procedure clear_stage (var s : stage_entry_t);
begin
  s.valid := false;
  undefine s.kind;
end;

procedure clear_up (var u : up_t);
begin
  u.valid := false;
  undefine u.op;
  undefine u.bucket;
  undefine u.key;
  undefine u.owner;
  undefine u.epoch;
end;

procedure clear_entry (var e : entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.owner;
  undefine e.epoch;
  undefine e.revoked;
end;

procedure clear_update ();
begin
  update.active := false;
  undefine update.op;
  undefine update.bucket;
  undefine update.key;
  undefine update.owner;
  undefine update.write;
  undefine update.way;
end;

procedure clear_scrub ();
begin
  scrub.phase := SCRUB_IDLE;
  undefine scrub.bucket;
  undefine scrub.wait;
  for w : way_t do
    undefine scrub.stale[w];
  endfor;
end;

-- The marked lookup compares the SRAM as it is at the compare, which
-- equals the word that it read while no write reaches the bucket between.
procedure check_write (b : bucket_t);
begin
  if marked_read then
    assert marked_bucket != b "bucket written between a lookup's read and its compare";
  endif;
end;

-- Stale check of the compare stage, with the epochs of this cycle
function stale (e : entry_t) : boolean;
begin
  if !STALE_GATE then
    return false;
  elsif !e.valid then
    return false;
  else
    return e.epoch != epoch[e.owner];
  endif;
end;

function live (e : entry_t) : boolean;
begin
  return e.valid & !stale(e);
end;

function scrub_holds (b : bucket_t) : boolean;
begin
  if scrub.phase = SCRUB_PIPE | scrub.phase = SCRUB_WRITE | scrub.phase = SCRUB_RELEASE then
    return scrub.bucket = b;
  else
    return false;
  endif;
end;

function update_holds (b : bucket_t) : boolean;
begin
  if update.active then
    return update.bucket = b;
  else
    return false;
  endif;
end;

function unlocked (r : request_t) : boolean;
begin
  return !update_holds(r.bucket) & !(SCRUB_LOCKS & scrub_holds(r.bucket));
end;

function scrub_busy () : boolean;
begin
  return scrub.phase = SCRUB_PIPE | scrub.phase = SCRUB_WRITE | scrub.phase = SCRUB_RELEASE;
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

function marked_count () : 0..BUFFER_DEPTH+PIPE_DEPTH;
var count : 0..BUFFER_DEPTH+PIPE_DEPTH;
begin
  count := 0;
  for i : slot_t do
    if buffer[i].valid then
      if buffer[i].marked then count := count + 1; endif;
    endif;
  endfor;
  for s : stage_t do
    if pipe[s].valid then
      if pipe[s].kind = KIND_LOOKUP then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  clear_up(front_up);
  front_waiting := false;
  epoch_pending := false;

  for i : slot_t do
    clear_request(buffer[i]);
  endfor;
  clear_up(up_in);
  for s : stage_t do
    clear_stage(pipe[s]);
  endfor;
  status_out := STATUS_NONE;
  for o : owner_t do
    epoch[o] := 0;
  endfor;
  clear_update();
  clear_scrub();

  -- The sweep leaves every way empty
  for b : bucket_t do
    for w : way_t do
      clear_entry(sram[b][w]);
    endfor;
    undefine scrubbed[b];
  endfor;

  marked_live := false;
  undefine marked_key;
  undefine marked_bucket;
  marked_read := false;
  marked_wait := 0;
end;

-- ---------------------------------------------------------------- lookups
-- Lookups reach the request buffer whenever it has room, so every slot can
-- be wanted. Only the marked lookup carries a key, because no other result
-- is checked.
ruleset b : bucket_t do
  rule "lookup arrives"
    buffer_count() < BUFFER_DEPTH
  ==>
  var tail : slot_t;
  begin
    tail := buffer_count();
    buffer[tail].valid := true;
    buffer[tail].bucket := b;
    buffer[tail].marked := false;
  end;
end;

ruleset b : bucket_t; k : key_t do
  rule "marked lookup arrives"
    buffer_count() < BUFFER_DEPTH & !marked_live
  ==>
  var tail : slot_t;
  begin
    tail := buffer_count();
    buffer[tail].valid := true;
    buffer[tail].bucket := b;
    buffer[tail].marked := true;
    marked_live := true;
    marked_key := k;
  end;
end;

-- ---------------------------------------------------------------- front end
ruleset op : up_op_t; b : bucket_t; k : key_t; o : owner_t do
  rule "front end sends an insert or delete"
    (op = UP_INSERT | op = UP_DELETE) & !front_up.valid & !front_waiting & !epoch_pending
  ==>
  begin
    front_up.valid := true;
    front_up.op := op;
    front_up.bucket := b;
    front_up.key := k;
    front_up.owner := o;
    undefine front_up.epoch;
    front_waiting := true;
  end;
end;

ruleset b : bucket_t; k : key_t do
  rule "front end sends a host lookup"
    !front_up.valid & !front_waiting & (HOST_LOOKUP_IN_PASS | !epoch_pending)
  ==>
  begin
    front_up.valid := true;
    front_up.op := UP_LOOKUP;
    front_up.bucket := b;
    front_up.key := k;
    undefine front_up.owner;
    undefine front_up.epoch;
    front_waiting := true;
  end;
end;

-- The epoch sent is the owner's current one plus one
ruleset o : owner_t do
  rule "front end sends an epoch change"
    !front_up.valid & !front_waiting & !epoch_pending
  ==>
  begin
    front_up.valid := true;
    front_up.op := UP_EPOCH;
    undefine front_up.bucket;
    undefine front_up.key;
    front_up.owner := o;
    front_up.epoch := 1 - epoch[o];
    epoch_pending := true;
  end;
end;

-- ---------------------------------------------------------------- slice, one cycle
procedure decide_update ();
var match : boolean;
var found : way_t;
var free : boolean;
var chosen : way_t;
var row : row_t;
begin
  update.active := true;
  update.op := up_in.op;
  update.bucket := up_in.bucket;
  update.key := up_in.key;
  if up_in.op = UP_LOOKUP then
    undefine update.owner;
  else
    update.owner := up_in.owner;
  endif;
  update.write := false;
  undefine update.way;
  row := sram[up_in.bucket];

  match := false;
  for w : way_t do
    if live(row[w]) then
      if row[w].key = up_in.key then
        assert !match "two live ways hold one key";
        match := true;
        found := w;
      endif;
    endif;
  endfor;

  switch up_in.op
  case UP_LOOKUP:
    if match then
      assert !row[found].revoked "revoked flow matched a host lookup";
    endif;

  case UP_INSERT:
    if match then
      if row[found].owner = up_in.owner then
        update.write := true;
        update.way := found;
      endif;
    else
      free := false;
      for w : way_t do
        if !free & !live(row[w]) then
          free := true;
          chosen := w;
        endif;
      endfor;
      if free then
        update.write := true;
        update.way := chosen;
      endif;
    endif;

  case UP_DELETE:
    if match then
      if row[found].owner = up_in.owner then
        update.write := true;
        update.way := found;
      endif;
    endif;
  endswitch;
end;

procedure write_back ();
var word : entry_t;
begin
  if update.op = UP_INSERT then
    word.valid := true;
    word.key := update.key;
    word.owner := update.owner;
    word.epoch := epoch[update.owner];
    word.revoked := false;
  else
    clear_entry(word);
  endif;
  check_write(update.bucket);
  sram[update.bucket][update.way] := word;
end;

-- Empty code word into the ways found stale at the compare
procedure scrub_write ();
begin
  check_write(scrub.bucket);
  for w : way_t do
    if scrub.stale[w] then
      assert stale(sram[scrub.bucket][w]) "scrubber cleared a way that is not stale";
      assert sram[scrub.bucket][w].revoked "scrubber erased a live flow";
      clear_entry(sram[scrub.bucket][w]);
    endif;
  endfor;
end;

-- The epoch is written at the edge at which the slice takes the command,
-- and a pass starts at bucket 0.
procedure take_epoch (u : up_t);
begin
  assert !update.active & !up_in.valid "epoch change while an operation is in the slice";
  assert scrub.phase = SCRUB_IDLE "epoch change during a pass";
  if u.epoch != epoch[u.owner] then
    for b : bucket_t do
      for w : way_t do
        if sram[b][w].valid then
          if sram[b][w].owner = u.owner then
            sram[b][w].revoked := true;
          endif;
        endif;
      endfor;
    endfor;
  endif;
  epoch[u.owner] := u.epoch;

  scrub.phase := SCRUB_READ;
  scrub.bucket := 0;
  scrub.wait := 0;
  for b : bucket_t do
    scrubbed[b] := false;
  endfor;
end;

rule "clock edge"
  true
==>
var access : access_t;
var chosen : slot_t;
var found : boolean;
var issued : request_t;
var leaving : stage_entry_t;
var released : boolean;
var scrub_done : boolean;
var acknowledged : boolean;
var taken : status_t;
var deciding : boolean;
begin
  deciding := scrub.phase = SCRUB_RELEASE;

  -- Issue stage: the oldest unlocked lookup
  found := false;
  for i : slot_t do
    if !found & buffer[i].valid then
      if unlocked(buffer[i]) then
        found := true;
        chosen := i;
      endif;
    endif;
  endfor;

  -- One SRAM access a cycle. Scrub and update operations never overlap,
  -- so an update waits only for a bucket that the scrubber has read.
  assert !(update.active & scrub_busy()) "scrub and update operations overlap";
  access := ACCESS_NONE;
  if pipe[PIPE_DEPTH].valid & pipe[PIPE_DEPTH].kind = KIND_UPDATE & update.write then
    access := ACCESS_WRITE;
  elsif up_in.valid & !scrub_busy() then
    assert !update.active "second operation before the status of the first";
    access := ACCESS_UPDATE_READ;
  elsif scrub.phase = SCRUB_WRITE & (!found | scrub.wait >= SCRUB_SLOT_WAIT) then
    access := ACCESS_SCRUB_WRITE;
  elsif scrub.phase = SCRUB_READ & !update.active & !up_in.valid
        & (!found | scrub.wait >= SCRUB_SLOT_WAIT) then
    access := ACCESS_SCRUB_READ;
  elsif found then
    access := ACCESS_LOOKUP;
  endif;

  -- Waits. A scrub request counts up to its forced slot.
  if marked_live & !marked_read & !(access = ACCESS_LOOKUP & buffer[chosen].marked) then
    if exists i : slot_t do buffer[i].valid & buffer[i].marked endexists then
      assert marked_wait < LOOKUP_WAIT_LIMIT "lookup starved";
      marked_wait := marked_wait + 1;
    endif;
  else
    marked_wait := 0;
  endif;

  if (scrub.phase = SCRUB_READ & access != ACCESS_SCRUB_READ)
     | (scrub.phase = SCRUB_WRITE & access != ACCESS_SCRUB_WRITE) then
    if scrub.wait < SCRUB_SLOT_WAIT then
      scrub.wait := scrub.wait + 1;
    endif;
  endif;

  -- Compare stage, with this cycle's epochs
  if pipe[3].valid then
    if pipe[3].kind = KIND_LOOKUP then
      for w : way_t do
        if sram[marked_bucket][w].valid then
          if sram[marked_bucket][w].key = marked_key & !stale(sram[marked_bucket][w]) then
            assert sram[marked_bucket][w].epoch = epoch[sram[marked_bucket][w].owner] "stale way matched a lookup";
            assert !sram[marked_bucket][w].revoked "revoked flow matched a lookup";
          endif;
        endif;
      endfor;
      marked_read := false;
    elsif pipe[3].kind = KIND_SCRUB then
      scrub.phase := SCRUB_RELEASE;
      for w : way_t do
        scrub.stale[w] := stale(sram[scrub.bucket][w]);
        if scrub.stale[w] then
          scrub.phase := SCRUB_WRITE;
          scrub.wait := 0;
        endif;
      endfor;
    endif;
  endif;

  -- Pipeline end
  leaving := pipe[PIPE_DEPTH];
  released := false;
  if leaving.valid then
    if leaving.kind = KIND_LOOKUP then
      marked_live := false;
      undefine marked_key;
      undefine marked_bucket;
    elsif leaving.kind = KIND_UPDATE then
      released := true;
    endif;
  endif;

  for s := PIPE_DEPTH to 2 by -1 do
    pipe[s] := pipe[s - 1];
  endfor;
  clear_stage(pipe[1]);
  if pipe[PIPE_DEPTH].valid then
    if pipe[PIPE_DEPTH].kind = KIND_SCRUB then
      clear_stage(pipe[PIPE_DEPTH]);
    endif;
  endif;

  -- SRAM access at the edge
  scrub_done := false;
  switch access
  case ACCESS_LOOKUP:
    issued := buffer[chosen];
    assert !update_holds(issued.bucket) "lookup read a bucket that an update holds";
    if scrub_holds(issued.bucket) then
      assert scrub.phase = SCRUB_RELEASE "lookup read a bucket that the scrubber will write";
    endif;
    if issued.marked then
      marked_bucket := issued.bucket;
      marked_read := true;
      pipe[1].valid := true;
      pipe[1].kind := KIND_LOOKUP;
    endif;
    for i : slot_t do
      if i >= chosen & i < BUFFER_DEPTH - 1 then
        buffer[i] := buffer[i + 1];
      endif;
    endfor;
    clear_request(buffer[BUFFER_DEPTH - 1]);

  case ACCESS_UPDATE_READ:
    decide_update();
    pipe[1].valid := true;
    pipe[1].kind := KIND_UPDATE;
    clear_up(up_in);

  case ACCESS_WRITE:
    write_back();

  case ACCESS_SCRUB_READ:
    scrub.phase := SCRUB_PIPE;
    undefine scrub.wait;
    pipe[1].valid := true;
    pipe[1].kind := KIND_SCRUB;

  case ACCESS_SCRUB_WRITE:
    scrub_write();
    scrub_done := true;
  endswitch;

  -- Locks released at the write-back, or at once when nothing is written
  if released then
    clear_update();
  endif;

  -- A bucket without stale ways is freed at the edge that ends its
  -- decision cycle
  if deciding then
    scrub_done := true;
  endif;

  acknowledged := false;
  if scrub_done then
    scrubbed[scrub.bucket] := true;
    if scrub.bucket = SCRUB_LAST_BUCKET then
      clear_scrub();
      acknowledged := true;
    else
      scrub.phase := SCRUB_READ;
      scrub.bucket := scrub.bucket + 1;
      scrub.wait := 0;
      for w : way_t do
        undefine scrub.stale[w];
      endfor;
    endif;
  endif;

  -- Acknowledgement: a whole pass since the change, and no way of any
  -- owner left from an earlier epoch
  if acknowledged then
    for b : bucket_t do
      assert scrubbed[b] "acknowledged before a whole pass";
      for w : way_t do
        if sram[b][w].valid then
          assert sram[b][w].epoch = epoch[sram[b][w].owner] "acknowledged with a stale way";
          assert !sram[b][w].revoked "acknowledged with a revoked flow";
        endif;
      endfor;
      undefine scrubbed[b];
    endfor;
  endif;

  -- Status to the front end, registered
  if status_out != STATUS_NONE then
    if ACK_MARKED then
      taken := status_out;
    elsif front_waiting then
      taken := STATUS_OPERATION;
    else
      taken := STATUS_ACK;
    endif;
    assert taken = status_out "status taken as the answer of another operation";
    if taken = STATUS_OPERATION then
      assert front_waiting "status that no operation waits for";
      front_waiting := false;
    else
      assert epoch_pending "acknowledgement that no command waits for";
      epoch_pending := false;
    endif;
  endif;
  assert !(released & acknowledged) "two statuses in one cycle";
  if released then
    status_out := STATUS_OPERATION;
  elsif acknowledged then
    status_out := STATUS_ACK;
  else
    status_out := STATUS_NONE;
  endif;

  -- Operation register
  if front_up.valid then
    if front_up.op = UP_EPOCH then
      take_epoch(front_up);
    else
      assert !up_in.valid "operation register overwritten";
      up_in := front_up;
    endif;
  endif;
  clear_up(front_up);
end;

-- ---------------------------------------------------------------- properties
invariant "marked lookup is held in exactly one place"
  marked_count() = (marked_live ? 1 : 0);

invariant "live ways hold distinct keys"
  forall b : bucket_t do
    forall v : way_t do
      forall w : way_t do
        (v < w & live(sram[b][v]) & live(sram[b][w])) -> sram[b][v].key != sram[b][w].key
      endforall
    endforall
  endforall;

invariant "stale way that is not revoked"
  forall b : bucket_t do
    forall w : way_t do
      stale(sram[b][w]) -> sram[b][w].revoked
    endforall
  endforall;

invariant "revoked way outside a pass"
  !epoch_pending ->
    forall b : bucket_t do
      forall w : way_t do
        sram[b][w].valid -> !sram[b][w].revoked
      endforall
    endforall;

