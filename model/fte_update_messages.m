-- ============================================================================
-- fte_update_messages.m: update message protocol model
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  WAY_COUNT      : 2;
  KEY_COUNT      : 3;
  OWNER_COUNT    : 2;
  SLICE_COUNT    : 2;
  SEQUENCE_MAX   : 2;
  RESET_BUDGET   : 2;

  -- Rule choices, each named in the protocol models document
  REFUSAL_TAKES_SEQUENCE   : true;
  WAITING_BEAT_INTERRUPTED : true;

-- ---------------------------------------------------------------- types
type
  owner_t    : scalarset(OWNER_COUNT);
  key_t      : scalarset(KEY_COUNT);
  way_t      : 0..WAY_COUNT-1;
  slice_t    : 0..SLICE_COUNT-1;
  sequence_t : 0..SEQUENCE_MAX;
  action_t   : 0..1;
  index_t    : 0..1;
  count_t    : 0..6;

  opcode_t : enum { OP_NULL, OP_OWNER_SET, OP_INSERT, OP_DELETE, OP_RESERVED };

  -- What the sender puts on the mailbox, including its framing faults
  kind_t : enum { SEND_NULL, SEND_NULL_UNENDED, SEND_RESERVED, SEND_OWNER_SET,
                  SEND_INSERT, SEND_INSERT_SHORT, SEND_INSERT_LONG, SEND_DELETE };

  outcome_t : enum { UPD_COMMITTED, UPD_BAD_TAG, UPD_STALE_SEQ, UPD_UNCONFIGURED,
                     UPD_FULL, UPD_NOT_FOUND, UPD_CONFLICT, UPD_BAD_MESSAGE };

  up_op_t     : enum { UP_INSERT, UP_DELETE, UP_GRANT };
  us_status_t : enum { US_DONE, US_FULL, US_NOT_FOUND, US_CONFLICT };

  front_state_t : enum { FE_SWEEP, FE_DISCARD, FE_HEADER, FE_BODY,
                         FE_READY, FE_SLICE, FE_GRANT };

  -- The tag is good or bad under the owner's key at the time of the check.
  -- Checked is set when the sequence check is reached with a tag that
  -- verifies, and has no hardware.
  message_t : record
    opcode   : opcode_t;
    owner    : owner_t;
    sequence : sequence_t;
    key      : key_t;
    action   : action_t;
    grant    : boolean;
    tag_good : boolean;
    checked  : boolean;
  end;

  -- Only a header carries an opcode. Expect (the sender waits for an
  -- outcome) and index (mailbox order) have no hardware.
  beat_t : record
    header : boolean;
    last   : boolean;
    opcode : opcode_t;
    expect : boolean;
    index  : index_t;
  end;

  way_entry_t : record
    valid  : boolean;
    key    : key_t;
    owner  : owner_t;
    action : action_t;
  end;

  owner_row_t : record
    configured : boolean;
    grant      : boolean;
    sequence   : sequence_t;
  end;

  up_t : record
    valid     : boolean;
    op        : up_op_t;
    owner     : owner_t;
    key       : key_t;
    action    : action_t;
    grant     : boolean;
    authentic : boolean;
  end;

  us_t : record
    valid  : boolean;
    status : us_status_t;
  end;

  flow_t : record
    present : boolean;
    owner   : owner_t;
    action  : action_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- security processor
  sender : record
    active     : boolean;
    waiting    : boolean;
    sent       : count_t;
    beats      : count_t;
    opcode     : opcode_t;
    expect     : boolean;
    index      : index_t;
    lost       : boolean;
    resync     : boolean;
    next_index : index_t;
  end;

  -- mailbox path between the port and the sequencer
  mailbox : record
    full : boolean;
    beat : beat_t;
  end;

  -- front-end sequencer and owner table
  front : record
    state      : front_state_t;
    count      : count_t;
    message    : message_t;
    pending    : array [slice_t] of boolean;
    last_index : index_t;
    gap        : boolean;
  end;

  owners : array [owner_t] of owner_row_t;

  -- update channel and slices
  up          : array [slice_t] of up_t;
  us          : array [slice_t] of us_t;
  slice_grant : array [slice_t] of array [owner_t] of boolean;
  bucket      : array [way_t] of way_entry_t;

  -- table of committed updates
  reference   : array [key_t] of flow_t;

  resets_left : 0..RESET_BUDGET;

-- ---------------------------------------------------------------- helpers
function beats_of (opcode : opcode_t) : count_t;
begin
  switch opcode
  case OP_NULL:      return 1;
  case OP_OWNER_SET: return 4;
  case OP_INSERT:    return 5;
  case OP_DELETE:    return 5;
  else               return 0;
  endswitch;
end;

function flows_present () : 0..KEY_COUNT;
var count : 0..KEY_COUNT;
begin
  count := 0;
  for k : key_t do
    if reference[k].present then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Status that the committed table predicts for an insert or delete
function predicted (m : message_t) : us_status_t;
begin
  if reference[m.key].present then
    if reference[m.key].owner = m.owner then
      return US_DONE;
    else
      return US_CONFLICT;
    endif;
  elsif m.opcode = OP_DELETE then
    return US_NOT_FOUND;
  elsif flows_present() < WAY_COUNT then
    return US_DONE;
  else
    return US_FULL;
  endif;
end;

function channel_free () : boolean;
begin
  return front.state != FE_SLICE & front.state != FE_GRANT
       & (forall s : slice_t do !up[s].valid & !us[s].valid endforall);
end;

procedure clear_up (s : slice_t);
begin
  up[s].valid := false;
  undefine up[s].op;
  undefine up[s].owner;
  undefine up[s].key;
  undefine up[s].action;
  undefine up[s].grant;
  undefine up[s].authentic;
end;

procedure clear_us (s : slice_t);
begin
  us[s].valid := false;
  undefine us[s].status;
end;

procedure clear_way (w : way_t);
begin
  bucket[w].valid := false;
  undefine bucket[w].key;
  undefine bucket[w].owner;
  undefine bucket[w].action;
end;

-- A copy of a message whose tag verified can commit later unless the
-- message leaves the commit sequence at or above its own number.
procedure end_message (outcome : outcome_t);
begin
  if front.message.opcode != OP_NULL & front.message.opcode != OP_RESERVED then
    if front.message.checked then
      assert owners[front.message.owner].sequence >= front.message.sequence
        "message leaves its sequence number open to a copy";
    endif;
  endif;
  front.state := FE_HEADER;
  front.count := 0;
  undefine front.message;
end;

-- Checks at the tag beat. An unconfigured owner is found before the tag
-- is checked, because it has no key to check against.
procedure check_message ();
var m : message_t;
begin
  m := front.message;
  switch m.opcode
  case OP_NULL:
    end_message(UPD_COMMITTED);
  case OP_OWNER_SET:
    if !owners[m.owner].configured then
      front.message.checked := true;
      front.state := FE_READY;
    elsif !m.tag_good then
      end_message(UPD_BAD_TAG);
    else
      front.message.checked := true;
      if m.sequence <= owners[m.owner].sequence then
        end_message(UPD_STALE_SEQ);
      else
        front.state := FE_READY;
      endif;
    endif;
  case OP_INSERT, OP_DELETE:
    if !owners[m.owner].configured then
      end_message(UPD_UNCONFIGURED);
    elsif !m.tag_good then
      end_message(UPD_BAD_TAG);
    else
      front.message.checked := true;
      if m.sequence <= owners[m.owner].sequence then
        end_message(UPD_STALE_SEQ);
      else
        front.state := FE_READY;
      endif;
    endif;
  else
    error "reserved opcode reached the checks";
  endswitch;
end;

-- ---------------------------------------------------------------- reset
procedure core_reset ();
begin
  front.state := FE_SWEEP;
  front.count := 0;
  undefine front.message;
  front.gap := true;
  undefine front.last_index;
  for s : slice_t do
    front.pending[s] := false;
    clear_up(s);
    clear_us(s);
    for o : owner_t do
      slice_grant[s][o] := false;
    endfor;
  endfor;

  for o : owner_t do
    owners[o].configured := false;
    owners[o].grant := false;
    owners[o].sequence := 0;
  endfor;

  for w : way_t do
    clear_way(w);
  endfor;

  for k : key_t do
    reference[k].present := false;
    undefine reference[k].owner;
    undefine reference[k].action;
  endfor;

  mailbox.full := false;
  undefine mailbox.beat;
end;

procedure clear_sender ();
begin
  sender.active := false;
  sender.waiting := false;
  sender.sent := 0;
  undefine sender.beats;
  undefine sender.opcode;
  undefine sender.expect;
  undefine sender.index;
  sender.lost := false;
end;

-- Power-up is a core reset, so the sender starts with a null message
startstate
begin
  clear_sender();
  sender.resync := true;
  sender.next_index := 0;
  core_reset();
  resets_left := RESET_BUDGET;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();

  -- A message with beats already sent is lost, and so is one whose first
  -- beat waits at the port, because valid cannot be withdrawn.
  if sender.active then
    if sender.sent > 0 | (WAITING_BEAT_INTERRUPTED & sender.waiting) then
      sender.lost := true;
      sender.expect := false;
    endif;
  endif;
  sender.resync := true;
end;

rule "table sweep ends"
  front.state = FE_SWEEP
==>
begin
  front.state := FE_DISCARD;
end;

-- ---------------------------------------------------------------- sender
procedure start_message (opcode : opcode_t; beats : count_t; expect : boolean);
begin
  sender.active := true;
  sender.waiting := true;
  sender.sent := 0;
  sender.beats := beats;
  sender.opcode := opcode;
  sender.expect := expect;
  sender.index := sender.next_index;
  sender.next_index := 1 - sender.next_index;
  sender.lost := false;
end;

-- After a core reset the sender's next message is a null that nobody
-- expects to end, because the sequencer may discard it.
ruleset kind : kind_t do
  rule "sender starts a message"
    !sender.active & (!sender.resync | kind = SEND_NULL)
  ==>
  begin
    switch kind
    case SEND_NULL:         start_message(OP_NULL, 1, !sender.resync);
    case SEND_NULL_UNENDED: start_message(OP_NULL, 2, true);
    case SEND_RESERVED:     start_message(OP_RESERVED, 1, true);
    case SEND_OWNER_SET:    start_message(OP_OWNER_SET, beats_of(OP_OWNER_SET), true);
    case SEND_INSERT:       start_message(OP_INSERT, beats_of(OP_INSERT), true);
    case SEND_INSERT_SHORT: start_message(OP_INSERT, beats_of(OP_INSERT) - 1, true);
    case SEND_INSERT_LONG:  start_message(OP_INSERT, beats_of(OP_INSERT) + 1, true);
    case SEND_DELETE:       start_message(OP_DELETE, beats_of(OP_DELETE), true);
    endswitch;
  end;
end;

rule "sender presents the next beat"
  sender.active & !sender.waiting
==>
begin
  sender.waiting := true;
end;

rule "sender abandons an interrupted message"
  sender.active & !sender.waiting & sender.lost
==>
begin
  clear_sender();
end;

rule "mailbox transfer"
  sender.waiting & !mailbox.full & front.state != FE_SWEEP
==>
begin
  mailbox.full := true;
  mailbox.beat.header := sender.sent = 0;
  mailbox.beat.last := sender.sent + 1 = sender.beats;
  if sender.sent = 0 then
    mailbox.beat.opcode := sender.opcode;
    mailbox.beat.expect := sender.expect;
    mailbox.beat.index := sender.index;
  else
    undefine mailbox.beat.opcode;
    undefine mailbox.beat.expect;
    undefine mailbox.beat.index;
  endif;
  sender.sent := sender.sent + 1;
  sender.waiting := false;
  if sender.sent = sender.beats then
    -- The last beat of an interrupted message or of a null ends the
    -- discard that follows a core reset.
    if sender.lost | sender.opcode = OP_NULL then
      sender.resync := false;
    endif;
    clear_sender();
  endif;
end;

-- ---------------------------------------------------------------- sequencer
procedure take_beat (beat : beat_t);
var expected : count_t;
var framed : boolean;
begin
  framed := front.state != FE_DISCARD;
  switch front.state
  case FE_DISCARD:
    if beat.header then
      assert !beat.expect "message discarded although its sender expected an outcome";
      front.last_index := beat.index;
      front.gap := false;
    endif;
    if beat.last then
      front.state := FE_HEADER;
    endif;

  case FE_HEADER:
    assert beat.header "body beat taken as a header";
    if !front.gap then
      assert beat.index != front.last_index "header out of mailbox order";
    endif;
    front.last_index := beat.index;
    front.gap := false;
    undefine front.message;
    front.message.opcode := beat.opcode;
    front.message.checked := false;
    front.count := 1;

  case FE_BODY:
    assert !beat.header "header taken as a body beat";
    front.count := front.count + 1;

  else
    error "beat taken in a state that reads no beats";
  endswitch;

  if framed then
    expected := beats_of(front.message.opcode);
    if expected = 0 then
      end_message(UPD_BAD_MESSAGE);
      if !beat.last then
        front.state := FE_DISCARD;
      endif;
    elsif beat.last & front.count < expected then
      end_message(UPD_BAD_MESSAGE);
    elsif !beat.last & front.count = expected then
      end_message(UPD_BAD_MESSAGE);
      front.state := FE_DISCARD;
    elsif beat.last & front.count = expected then
      check_message();
    elsif front.count = 1 then
      front.state := FE_BODY;
    endif;
  endif;
end;

-- The fields of a message are chosen as the sequencer reads its tag beat,
-- because nothing before the checks depends on them.
function tag_beat () : boolean;
begin
  return mailbox.full & front.state = FE_BODY & mailbox.beat.last
       & front.count + 1 = beats_of(front.message.opcode);
end;

procedure pop_beat ();
var beat : beat_t;
begin
  beat := mailbox.beat;
  mailbox.full := false;
  undefine mailbox.beat;
  take_beat(beat);
end;

rule "sequencer takes a beat"
  mailbox.full
  & (front.state = FE_DISCARD | front.state = FE_HEADER | front.state = FE_BODY)
  & !tag_beat()
==>
begin
  pop_beat();
end;

ruleset o : owner_t; sequence : sequence_t; grant : boolean; tag : boolean do
  rule "sequencer takes the tag beat of an owner set"
    tag_beat() & front.message.opcode = OP_OWNER_SET
  ==>
  begin
    front.message.owner := o;
    front.message.sequence := sequence;
    front.message.grant := grant;
    front.message.tag_good := tag;
    pop_beat();
  end;
end;

ruleset o : owner_t; sequence : sequence_t; k : key_t; action : action_t;
        tag : boolean do
  rule "sequencer takes the tag beat of an insert"
    tag_beat() & front.message.opcode = OP_INSERT
  ==>
  begin
    front.message.owner := o;
    front.message.sequence := sequence;
    front.message.key := k;
    front.message.action := action;
    front.message.tag_good := tag;
    pop_beat();
  end;
end;

ruleset o : owner_t; sequence : sequence_t; k : key_t; tag : boolean do
  rule "sequencer takes the tag beat of a delete"
    tag_beat() & front.message.opcode = OP_DELETE
  ==>
  begin
    front.message.owner := o;
    front.message.sequence := sequence;
    front.message.key := k;
    front.message.tag_good := tag;
    pop_beat();
  end;
end;

rule "sequencer sends an update"
  front.state = FE_READY & channel_free()
==>
var m : message_t;
begin
  m := front.message;
  if m.opcode = OP_OWNER_SET then
    for s : slice_t do
      up[s].valid := true;
      up[s].op := UP_GRANT;
      up[s].owner := m.owner;
      up[s].grant := m.grant;
      up[s].authentic := m.tag_good | !owners[m.owner].configured;
      front.pending[s] := true;
    endfor;
    front.state := FE_GRANT;
  else
    up[0].valid := true;
    if m.opcode = OP_INSERT then
      up[0].op := UP_INSERT;
      up[0].action := m.action;
    else
      up[0].op := UP_DELETE;
    endif;
    up[0].owner := m.owner;
    up[0].key := m.key;
    up[0].authentic := m.tag_good;
    front.state := FE_SLICE;
  endif;
end;

procedure commit_owner_set ();
var m : message_t;
begin
  m := front.message;
  if owners[m.owner].configured then
    assert m.sequence >= owners[m.owner].sequence "owner set moved the commit sequence backwards";
  endif;
  owners[m.owner].configured := true;
  owners[m.owner].grant := m.grant;
  owners[m.owner].sequence := m.sequence;
  end_message(UPD_COMMITTED);
end;

procedure finish_update (status : us_status_t);
var m : message_t;
begin
  m := front.message;
  assert status = predicted(m) "slice status differs from the committed table";
  if status = US_DONE then
    if m.opcode = OP_INSERT then
      reference[m.key].present := true;
      reference[m.key].owner := m.owner;
      reference[m.key].action := m.action;
    else
      reference[m.key].present := false;
      undefine reference[m.key].owner;
      undefine reference[m.key].action;
    endif;
    owners[m.owner].sequence := m.sequence;
    end_message(UPD_COMMITTED);
  else
    if REFUSAL_TAKES_SEQUENCE then
      owners[m.owner].sequence := m.sequence;
    endif;
    switch status
    case US_FULL:      end_message(UPD_FULL);
    case US_NOT_FOUND: end_message(UPD_NOT_FOUND);
    else               end_message(UPD_CONFLICT);
    endswitch;
  endif;
end;

ruleset s : slice_t do
  rule "sequencer takes a status"
    us[s].valid
  ==>
  var status : us_status_t;
  begin
    status := us[s].status;
    clear_us(s);

    if front.state = FE_SLICE & s = 0 then
      finish_update(status);
    elsif front.state = FE_GRANT then
      assert front.pending[s] "second status from one slice";
      front.pending[s] := false;
      if forall t : slice_t do !front.pending[t] endforall then
        commit_owner_set();
      endif;
    else
      error "status that no request waits for";
    endif;
  end;
end;

-- ---------------------------------------------------------------- slices
procedure write_way (w : way_t; op : up_t);
begin
  assert op.authentic "unauthenticated update reached the table";
  if bucket[w].valid then
    assert bucket[w].owner = op.owner "update changed another owner's flow";
  endif;
  if op.op = UP_INSERT then
    bucket[w].valid := true;
    bucket[w].key := op.key;
    bucket[w].owner := op.owner;
    bucket[w].action := op.action;
  else
    clear_way(w);
  endif;
end;

ruleset s : slice_t do
  rule "slice serves an operation"
    up[s].valid
  ==>
  var op : up_t;
  var match : boolean;
  var found : way_t;
  var free : boolean;
  var chosen : way_t;
  begin
    assert !us[s].valid "operation while the slice's status is still pending";
    op := up[s];
    clear_up(s);
    us[s].valid := true;
    us[s].status := US_DONE;

    if op.op = UP_GRANT then
      slice_grant[s][op.owner] := op.grant;
    else
      assert s = 0 "bucket operation sent to a slice without the bucket";
      match := false;
      for w : way_t do
        if bucket[w].valid then
          if bucket[w].key = op.key then
            match := true;
            found := w;
          endif;
        endif;
      endfor;

      if op.op = UP_INSERT then
        if match then
          if bucket[found].owner = op.owner then
            write_way(found, op);
          else
            us[s].status := US_CONFLICT;
          endif;
        else
          free := false;
          for w : way_t do
            if !free & !bucket[w].valid then
              free := true;
              chosen := w;
            endif;
          endfor;
          if free then
            write_way(chosen, op);
          else
            us[s].status := US_FULL;
          endif;
        endif;
      else
        if !match then
          us[s].status := US_NOT_FOUND;
        elsif bucket[found].owner = op.owner then
          write_way(found, op);
        else
          us[s].status := US_CONFLICT;
        endif;
      endif;
    endif;
  end;
end;

-- ---------------------------------------------------------------- properties
invariant "table equals the committed updates"
  (front.state != FE_SLICE & !up[0].valid & !us[0].valid)
  ->
  forall k : key_t do
    (reference[k].present
       -> exists w : way_t do
            bucket[w].valid & bucket[w].key = k
            & bucket[w].owner = reference[k].owner
            & bucket[w].action = reference[k].action
          endexists)
    & (!reference[k].present
       -> forall w : way_t do bucket[w].valid -> bucket[w].key != k endforall)
  endforall;

invariant "keys are unique in the bucket"
  forall v : way_t do forall w : way_t do
    (v != w & bucket[v].valid & bucket[w].valid) -> bucket[v].key != bucket[w].key
  endforall endforall;

invariant "slice grants equal the owner table"
  front.state != FE_GRANT
  ->
  forall s : slice_t do forall o : owner_t do
    slice_grant[s][o] = owners[o].grant
  endforall endforall;

-- Every wait of the sequencer has its answer on the way, and no operation
-- or status travels that nobody waits for.
invariant "every wait has an answer on its way"
  (front.state = FE_SLICE -> (up[0].valid | us[0].valid))
  & (front.state = FE_GRANT
     -> forall s : slice_t do front.pending[s] -> (up[s].valid | us[s].valid) endforall)
  & (front.state = FE_READY -> channel_free())
  & forall s : slice_t do
      (up[s].valid | us[s].valid)
      -> ((front.state = FE_SLICE & s = 0) | (front.state = FE_GRANT & front.pending[s]))
    endforall;
