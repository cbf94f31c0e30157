const
  PHASES : 3;            -- phase p comes from neighbour p (-x, -y, -z)
  FLITS : 3;             -- flits of each phase
  SLOTS : 2;             -- inbound slots
  FOLDS : 3;             -- folds run in sequence, epoch = fold mod 2
  PIPE_DEPTH : 2;        -- accumulates between slot read and write-back
  RESETS : 1;            -- core resets of the receiver
  VARIANT : 0;           -- 0 as specified, 1 credits dropped while idle or of another epoch,
                         -- 2 slots read in arrival order, 3 no barrier hold,
                         -- 4 restart before the network has drained

  CHANNEL_DEPTH : 2 * SLOTS;   -- room for stale messages after a reset
  CREDITS : PHASES * FLITS;

type
  phase_t : 0..PHASES - 1;
  phase_count_t : 0..PHASES;
  index_t : 0..FLITS - 1;
  index_count_t : 0..FLITS;
  credit_t : 0..CREDITS - 1;
  credit_count_t : 0..CREDITS;
  slot_t : 0..SLOTS - 1;
  slot_count_t : 0..SLOTS;
  epoch_t : 0..1;
  fold_t : 0..FOLDS - 1;
  fold_count_t : 0..FOLDS;
  pipe_count_t : 0..PIPE_DEPTH;

  flit_t : record
    epoch : epoch_t;
    phase : phase_t;
    index : index_t;
    fold : fold_t;         -- ghost
  end;

  credit_message_t : record
    epoch : epoch_t;
    fold : fold_t;         -- ghost
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_RESERVED, SLOT_FULL };

  slot_record_t : record
    state : slot_state_t;
    credit : credit_t;
    flit : flit_t;
  end;

  channel_index_t : 0..CHANNEL_DEPTH - 1;
  channel_count_t : 0..CHANNEL_DEPTH;

  flit_channel_t : record
    count : channel_count_t;
    entry : array [channel_index_t] of flit_t;
  end;

  credit_channel_t : record
    count : channel_count_t;
    entry : array [channel_index_t] of credit_message_t;
  end;

  receiver_state_t : enum { RECEIVER_IDLE, RECEIVER_BUSY, RECEIVER_RESET };

  accumulate_t : record
    phase : phase_t;
    index : index_t;
    fold : fold_t;
  end;

  receiver_t : record
    state : receiver_state_t;
    fold : fold_count_t;
    epoch : epoch_t;
    granted : credit_count_t;
    received : array [phase_t] of index_count_t;
    read : credit_count_t;
    phase : phase_count_t;
    written : array [phase_t] of index_count_t;
    slots : array [slot_t] of slot_record_t;
    pipe_count : pipe_count_t;
    pipe : array [0..PIPE_DEPTH - 1] of accumulate_t;
    arrival_count : slot_count_t;                   -- variant 2 only
    arrival : array [slot_t] of slot_t;
    flushed : boolean;
  end;

  sender_state_t : enum { SENDER_IDLE, SENDER_WAIT, SENDER_SEND, SENDER_FINISH, SENDER_RESET };

  sender_t : record
    state : sender_state_t;
    fold : fold_count_t;
    epoch : epoch_t;
    credits : array [epoch_t] of index_count_t;   -- top counters
    sent : index_count_t;
    flushed : boolean;
  end;

var
  receiver : receiver_t;
  sender : array [phase_t] of sender_t;
  flits : array [phase_t] of flit_channel_t;
  credits : array [phase_t] of credit_channel_t;
  aborting : boolean;
  abort_fold : fold_t;
  resets_left : 0..RESETS;

-- HELPERS

function credit_phase(n : credit_t) : phase_t;
begin
  return n / FLITS;
end;

function credit_index(n : credit_t) : index_t;
begin
  return n % FLITS;
end;

function channels_empty() : boolean;
begin
  for p : phase_t do
    if flits[p].count != 0 | credits[p].count != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_receiver();
begin
  undefine receiver.epoch;
  undefine receiver.granted;
  undefine receiver.received;
  undefine receiver.read;
  undefine receiver.phase;
  undefine receiver.written;
  undefine receiver.pipe;
  receiver.pipe_count := 0;
  undefine receiver.arrival;
  receiver.arrival_count := 0;
  for s : slot_t do
    receiver.slots[s].state := SLOT_FREE;
    undefine receiver.slots[s].credit;
    undefine receiver.slots[s].flit;
  end;
end;

procedure clear_sender(p : phase_t);
begin
  undefine sender[p].epoch;
  undefine sender[p].sent;
end;

procedure pop_flit(p : phase_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    flits[p].entry[i] := flits[p].entry[i + 1];
  end;
  undefine flits[p].entry[CHANNEL_DEPTH - 1];
  flits[p].count := flits[p].count - 1;
end;

procedure pop_credit(p : phase_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    credits[p].entry[i] := credits[p].entry[i + 1];
  end;
  undefine credits[p].entry[CHANNEL_DEPTH - 1];
  credits[p].count := credits[p].count - 1;
end;

-- START STATE

startstate "all idle"
begin
  receiver.state := RECEIVER_IDLE;
  receiver.fold := 0;
  receiver.flushed := false;
  clear_receiver();
  for p : phase_t do
    sender[p].state := SENDER_IDLE;
    sender[p].fold := 0;
    sender[p].flushed := false;
    for e : epoch_t do
      sender[p].credits[e] := 0;
    end;
    clear_sender(p);
    flits[p].count := 0;
    undefine flits[p].entry;
    credits[p].count := 0;
    undefine credits[p].entry;
  end;
  aborting := false;
  undefine abort_fold;
  resets_left := RESETS;
end;

-- RECEIVER START AND GRANTS

rule "receiver start"
  receiver.state = RECEIVER_IDLE & receiver.fold < FOLDS & !aborting
==>
begin
  receiver.state := RECEIVER_BUSY;
  receiver.epoch := receiver.fold % 2;
  receiver.granted := 0;
  receiver.read := 0;
  receiver.phase := 0;
  for p : phase_t do
    receiver.received[p] := 0;
    receiver.written[p] := 0;
  end;
end;

rule "receiver grants a credit"
  receiver.state = RECEIVER_BUSY & receiver.granted < CREDITS
  & receiver.slots[receiver.granted % SLOTS].state = SLOT_FREE
==>
var
  n : credit_t;
  p : phase_t;
begin
  n := receiver.granted;
  p := credit_phase(n);
  assert credits[p].count < CHANNEL_DEPTH "credit channel overflow";
  credits[p].entry[credits[p].count].epoch := receiver.epoch;
  credits[p].entry[credits[p].count].fold := receiver.fold;
  credits[p].count := credits[p].count + 1;
  receiver.slots[n % SLOTS].state := SLOT_RESERVED;
  receiver.slots[n % SLOTS].credit := n;
  receiver.granted := n + 1;
end;

-- INBOUND FLITS

ruleset p : phase_t do
  rule "flit reaches the receiver"
    flits[p].count > 0
  ==>
  var
    f : flit_t;
    k : credit_count_t;
    s : slot_t;
  begin
    f := flits[p].entry[0];
    pop_flit(p);

    -- dropped in reset, idle or of the other epoch
    if receiver.state != RECEIVER_BUSY then
      return;
    end;
    if f.epoch != receiver.epoch then
      return;
    end;

    assert f.phase = p "flit on the wrong link";
    assert f.fold = receiver.fold "flit of an old fold accepted";
    if receiver.received[p] != f.index then
      error "flit out of walk order";
    end;

    -- k-th flit of phase p into the slot of the k-th credit of phase p
    k := p * FLITS + f.index;
    if k >= receiver.granted then
      error "flit without a credit";
    end;
    s := k % SLOTS;
    if receiver.slots[s].state != SLOT_RESERVED then
      error "flit written into an occupied or unreserved slot";
    end;
    if receiver.slots[s].credit != k then
      error "flit in a slot that its credit did not reserve";
    end;
    receiver.slots[s].state := SLOT_FULL;
    receiver.slots[s].flit := f;
    receiver.received[p] := receiver.received[p] + 1;

    if VARIANT = 2 then
      receiver.arrival[receiver.arrival_count] := s;
      receiver.arrival_count := receiver.arrival_count + 1;
    end;
  end;
endruleset;

-- SLOT READS

-- Slots are read in credit order. Accumulates of a later phase stay in their
-- slots until the barrier of the current phase has passed.
function next_slot() : slot_t;
begin
  if VARIANT = 2 then
    return receiver.arrival[0];
  end;
  return receiver.read % SLOTS;
end;

function read_ready() : boolean;
var
  s : slot_t;
begin
  if VARIANT = 2 then
    if receiver.arrival_count = 0 then
      return false;
    end;
    return receiver.slots[receiver.arrival[0]].flit.phase = receiver.phase;
  end;
  s := receiver.read % SLOTS;
  if receiver.slots[s].state != SLOT_FULL then
    return false;
  end;
  return VARIANT = 3 | credit_phase(receiver.read) = receiver.phase;
end;

rule "receiver reads a slot"
  receiver.state = RECEIVER_BUSY & receiver.read < CREDITS
  & receiver.pipe_count < PIPE_DEPTH & read_ready()
==>
var
  s : slot_t;
  f : flit_t;
begin
  s := next_slot();
  if VARIANT = 2 then
    for i := 0 to SLOTS - 2 do
      if isundefined(receiver.arrival[i + 1]) then
        undefine receiver.arrival[i];
      else
        receiver.arrival[i] := receiver.arrival[i + 1];
      end;
    end;
    undefine receiver.arrival[SLOTS - 1];
    receiver.arrival_count := receiver.arrival_count - 1;
  elsif receiver.slots[s].credit != receiver.read then
    error "slot read out of credit order";
  end;

  f := receiver.slots[s].flit;
  receiver.pipe[receiver.pipe_count].phase := f.phase;
  receiver.pipe[receiver.pipe_count].index := f.index;
  receiver.pipe[receiver.pipe_count].fold := f.fold;
  receiver.pipe_count := receiver.pipe_count + 1;
  receiver.slots[s].state := SLOT_FREE;
  undefine receiver.slots[s].credit;
  undefine receiver.slots[s].flit;
  receiver.read := receiver.read + 1;
end;

-- ACCUMULATE WRITE-BACK

rule "accumulate written into the bank"
  receiver.state = RECEIVER_BUSY & receiver.pipe_count > 0
==>
var
  a : accumulate_t;
begin
  a := receiver.pipe[0];
  for i := 0 to PIPE_DEPTH - 2 do
    receiver.pipe[i] := receiver.pipe[i + 1];
  end;
  undefine receiver.pipe[PIPE_DEPTH - 1];
  receiver.pipe_count := receiver.pipe_count - 1;

  -- every value once, in phase order and walk order
  assert a.fold = receiver.fold "accumulate of another fold";
  for q : phase_t do
    if q < a.phase & receiver.written[q] != FLITS then
      error "accumulate ahead of an earlier phase";
    end;
  end;
  if a.index != receiver.written[a.phase] then
    error "accumulate out of walk order or repeated";
  end;
  receiver.written[a.phase] := receiver.written[a.phase] + 1;
end;

-- BARRIER

rule "barrier passes"
  receiver.state = RECEIVER_BUSY & receiver.phase < PHASES
  & receiver.received[receiver.phase] = FLITS
  & receiver.read >= (receiver.phase + 1) * FLITS
  & receiver.pipe_count = 0
==>
begin
  assert receiver.written[receiver.phase] = FLITS "barrier before write-back";
  receiver.phase := receiver.phase + 1;
  if receiver.phase = PHASES then
    for s : slot_t do
      assert receiver.slots[s].state = SLOT_FREE "slot held after the fold";
    end;
    receiver.state := RECEIVER_IDLE;
    receiver.fold := receiver.fold + 1;
    clear_receiver();
  end;
end;

-- CORE RESET AND FLUSH

-- A core reset of the receiver aborts the fold on every node. Each node is
-- then reset, and no node starts again until the network holds nothing.
rule "receiver core reset in mid-fold"
  receiver.state = RECEIVER_BUSY & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  aborting := true;
  abort_fold := receiver.fold;
  receiver.state := RECEIVER_RESET;
  receiver.flushed := true;
  clear_receiver();
end;

rule "receiver leaves reset"
  receiver.state = RECEIVER_RESET
==>
begin
  receiver.state := RECEIVER_IDLE;
  receiver.fold := abort_fold + 1;
end;

ruleset p : phase_t do
  rule "sender flushed by a core reset"
    aborting & !sender[p].flushed
  ==>
  begin
    sender[p].state := SENDER_RESET;
    sender[p].flushed := true;
    for e : epoch_t do
      sender[p].credits[e] := 0;
    end;
    clear_sender(p);
  end;

  rule "sender leaves reset"
    sender[p].state = SENDER_RESET
  ==>
  begin
    sender[p].state := SENDER_IDLE;
    sender[p].fold := abort_fold + 1;
  end;
endruleset;

rule "flush complete"
  aborting & receiver.flushed & receiver.state = RECEIVER_IDLE
  & forall p : phase_t do sender[p].flushed & sender[p].state = SENDER_IDLE endforall
  & (VARIANT = 4 | channels_empty())
==>
begin
  aborting := false;
  undefine abort_fold;
  receiver.flushed := false;
  for p : phase_t do
    sender[p].flushed := false;
  end;
end;

-- NEIGHBOURS

ruleset p : phase_t do
  rule "credit reaches the neighbour"
    credits[p].count > 0
  ==>
  var
    c : credit_message_t;
  begin
    c := credits[p].entry[0];
    pop_credit(p);

    if sender[p].state = SENDER_RESET then
      return;
    end;
    if VARIANT = 1 & (sender[p].state = SENDER_IDLE | sender[p].epoch != c.epoch) then
      return;
    end;

    if sender[p].credits[c.epoch] = FLITS then
      error "more credits than flits in the phase";
    end;
    if (sender[p].state = SENDER_WAIT | sender[p].state = SENDER_SEND
        | sender[p].state = SENDER_FINISH)
       & sender[p].epoch = c.epoch then
      assert c.fold = sender[p].fold "credit of an old fold used";
      if sender[p].sent + sender[p].credits[c.epoch] = FLITS then
        error "credit beyond the flits still to send";
      end;
    end;
    sender[p].credits[c.epoch] := sender[p].credits[c.epoch] + 1;
  end;

  -- The neighbour may start before, with or after the receiver, and the
  -- next fold before the receiver has finished this one.
  rule "neighbour starts"
    sender[p].state = SENDER_IDLE & sender[p].fold < FOLDS & !aborting
  ==>
  begin
    sender[p].epoch := sender[p].fold % 2;
    sender[p].credits[1 - sender[p].epoch] := 0;
    sender[p].sent := 0;
    if p = 0 then
      sender[p].state := SENDER_SEND;
    else
      sender[p].state := SENDER_WAIT;
    end;
  end;

  rule "neighbour passes its own barrier"
    sender[p].state = SENDER_WAIT
  ==>
  begin
    sender[p].state := SENDER_SEND;
  end;

  rule "neighbour sends a flit"
    sender[p].state = SENDER_SEND & sender[p].sent < FLITS
    & sender[p].credits[sender[p].epoch] > 0
  ==>
  var
    e : epoch_t;
  begin
    e := sender[p].epoch;
    assert flits[p].count < CHANNEL_DEPTH "flit channel overflow";
    flits[p].entry[flits[p].count].epoch := e;
    flits[p].entry[flits[p].count].phase := p;
    flits[p].entry[flits[p].count].index := sender[p].sent;
    flits[p].entry[flits[p].count].fold := sender[p].fold;
    flits[p].count := flits[p].count + 1;
    sender[p].credits[e] := sender[p].credits[e] - 1;
    sender[p].sent := sender[p].sent + 1;
    if sender[p].sent = FLITS then
      sender[p].state := SENDER_FINISH;
    end;
  end;

  rule "neighbour finishes its fold"
    sender[p].state = SENDER_FINISH
  ==>
  begin
    sender[p].state := SENDER_IDLE;
    sender[p].fold := sender[p].fold + 1;
    clear_sender(p);
  end;
endruleset;

-- PROPERTIES

liveness "every fold completes"
  receiver.state = RECEIVER_IDLE & receiver.fold = FOLDS & !aborting
  & forall p : phase_t do sender[p].state = SENDER_IDLE & sender[p].fold = FOLDS endforall
  & channels_empty();
