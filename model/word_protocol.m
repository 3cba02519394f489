const
  UPDATES : 4;
  DRAINS : 3;
  RESETS : 2;
  SELF_TESTS : 2;
  PIPE_DEPTH : 3;             -- ops between bank read and write, the new read included
  WAIT_FOR_IDLE : true;       -- false enters the self-test with traffic in flight
  OPEN_AFTER_CLEAR : true;    -- false opens the ports once the clear write is sent

type
  UpdateId : 0 .. UPDATES - 1;
  DrainTag : 0 .. DRAINS - 1;
  UpdateCount : 0 .. UPDATES;
  DrainCount : 0 .. DRAINS;
  IdSet : array [UpdateId] of boolean;

  -- word contents as the set of updates summed into it
  Word : record
    junk : boolean;           -- not cleared since reset or self-test
    has : IdSet;
  end;

  Fate : enum { FREE, ACCEPTED, ISSUED, READ, CLAIMED, RETURNED, LOST, DISCARDED };
  OpKind : enum { UPDATE, DRAIN };

  Op : record
    kind : OpKind;
    id : UpdateId;            -- updates only
    tag : DrainTag;           -- drains only
  end;

  ReadData : record
    op : Op;
    data : Word;
    pending : 0 .. PIPE_DEPTH - 1;  -- writes ahead not yet landed at the read
  end;

  Returned : record
    tag : DrainTag;
    data : Word;
  end;

  Forward : record
    valid : boolean;
    data : Word;
  end;

  PortMode : enum { FUNCTIONAL, ZEROING, DISABLED, TEST };
  Phase : enum { CLEARING, READY, CLOSING, ENABLES_LOW, TESTING };

  -- CHANNELS
  DrainQueue : record count : 0 .. 1; slot : array [0 .. 0] of DrainTag; end;
  IssueQueue : record count : 0 .. 1; slot : array [0 .. 0] of Op; end;
  DataQueue : record count : 0 .. PIPE_DEPTH; slot : array [0 .. PIPE_DEPTH - 1] of ReadData; end;
  WriteQueue : record count : 0 .. PIPE_DEPTH; slot : array [0 .. PIPE_DEPTH - 1] of Word; end;
  ReturnQueue : record count : 0 .. DRAINS; slot : array [0 .. DRAINS - 1] of Returned; end;

var
  -- bank word and port ownership
  word : Word;
  port_a : PortMode;
  port_b : PortMode;
  in_pipe : 0 .. PIPE_DEPTH;  -- read by port A, not yet written by port B

  -- control: clear after reset and self-test
  phase : Phase;
  clear_sent : boolean;
  clear_pending : boolean;    -- clear write on its way to port B
  clear_done : boolean;
  resets_left : 0 .. RESETS;
  tests_left : 0 .. SELF_TESTS;

  -- step issuer and drain front end
  spikes_open : boolean;
  drains_open : boolean;
  next_update : UpdateCount;
  next_drain : DrainCount;
  oldest_drain : DrainCount;
  outstanding : DrainCount;

  drain_requests : DrainQueue;
  issue : IssueQueue;
  read_data : DataQueue;
  writes : WriteQueue;
  returns : ReturnQueue;

  ahead : Forward;            -- result of the op ahead, for forwarding

  -- bookkeeping
  fate : array [UpdateId] of Fate;
  expected : array [DrainTag] of IdSet;

-- WORD VALUES
procedure make_zero(var w : Word);
begin
  w.junk := false;
  for i : UpdateId do w.has[i] := false; end;
end;

procedure make_junk(var w : Word);
begin
  undefine w;
  w.junk := true;
end;

procedure clear_forward(var f : Forward);
begin
  undefine f;
  f.valid := false;
end;

-- CHANNEL HELPERS
procedure flush_channels();
begin
  undefine drain_requests;
  drain_requests.count := 0;
  undefine issue;
  issue.count := 0;
  undefine read_data;
  read_data.count := 0;
  undefine writes;
  writes.count := 0;
  undefine returns;
  returns.count := 0;
end;

procedure push_read_data(op : Op; data : Word; pending : 0 .. PIPE_DEPTH - 1);
begin
  read_data.slot[read_data.count].op := op;
  read_data.slot[read_data.count].data := data;
  read_data.slot[read_data.count].pending := pending;
  read_data.count := read_data.count + 1;
end;

procedure pop_read_data();
begin
  for i := 0 to PIPE_DEPTH - 2 do
    read_data.slot[i] := read_data.slot[i + 1];
  end;
  undefine read_data.slot[PIPE_DEPTH - 1];
  read_data.count := read_data.count - 1;
end;

procedure push_write(data : Word);
begin
  writes.slot[writes.count] := data;
  writes.count := writes.count + 1;
end;

procedure pop_write();
begin
  for i := 0 to PIPE_DEPTH - 2 do
    writes.slot[i] := writes.slot[i + 1];
  end;
  undefine writes.slot[PIPE_DEPTH - 1];
  writes.count := writes.count - 1;
end;

procedure push_return(tag : DrainTag; data : Word);
begin
  returns.slot[returns.count].tag := tag;
  returns.slot[returns.count].data := data;
  returns.count := returns.count + 1;
end;

procedure pop_return();
begin
  for i := 0 to DRAINS - 2 do
    returns.slot[i] := returns.slot[i + 1];
  end;
  undefine returns.slot[DRAINS - 1];
  returns.count := returns.count - 1;
end;

-- IDLE AND CONSERVATION
function pipeline_idle() : boolean;
begin
  return drain_requests.count = 0 & issue.count = 0 & read_data.count = 0
       & writes.count = 0 & returns.count = 0 & outstanding = 0 & in_pipe = 0
       & forall i : UpdateId do fate[i] != ACCEPTED end;
end;

function word_holds_read_updates() : boolean;
begin
  return !word.junk & forall i : UpdateId do word.has[i] = (fate[i] = READ) end;
end;

-- START AND CORE RESET
procedure core_reset();
begin
  flush_channels();
  clear_forward(ahead);
  undefine expected;
  for i : UpdateId do
    if fate[i] != FREE & fate[i] != RETURNED & fate[i] != DISCARDED then
      fate[i] := LOST;
    end;
  end;

  -- A reset near a bank access can disturb the word.
  make_junk(word);
  port_a := FUNCTIONAL;
  port_b := ZEROING;
  in_pipe := 0;
  phase := CLEARING;
  clear_sent := false;
  clear_pending := false;
  clear_done := false;
  spikes_open := false;
  drains_open := false;
  oldest_drain := next_drain;
  outstanding := 0;
end;

startstate "power up"
begin
  resets_left := RESETS;
  tests_left := SELF_TESTS;
  next_update := 0;
  next_drain := 0;
  for i : UpdateId do fate[i] := FREE; end;
  core_reset();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

-- ACCUMULATOR CLEAR
rule "clear sends the zero write"
  phase = CLEARING & !clear_sent
==>
begin
  clear_sent := true;
  clear_pending := true;
end;

rule "port B takes the clear write"
  clear_pending
==>
begin
  if port_b != ZEROING then
    error "clear write reached port B outside the clear";
  end;
  make_zero(word);
  clear_pending := false;
  clear_done := true;
end;

rule "clear ends and the ports open"
  phase = CLEARING & clear_sent & (clear_done | !OPEN_AFTER_CLEAR)
==>
begin
  port_b := FUNCTIONAL;
  spikes_open := true;
  drains_open := true;
  phase := READY;
end;

-- SELF-TEST ENTRY AND EXIT
rule "bist_start closes the ports"
  phase = READY & tests_left > 0
==>
begin
  tests_left := tests_left - 1;
  spikes_open := false;
  drains_open := false;
  phase := CLOSING;
end;

rule "idle, every memory enable held low"
  phase = CLOSING & (pipeline_idle() | !WAIT_FOR_IDLE)
==>
begin
  if WAIT_FOR_IDLE & !word_holds_read_updates() then
    error "word at self-test entry differs from the updates read";
  end;
  for i : UpdateId do
    if fate[i] = READ then fate[i] := DISCARDED; end;
  end;
  port_a := DISABLED;
  port_b := DISABLED;
  phase := ENABLES_LOW;
end;

rule "test enables raised"
  phase = ENABLES_LOW
==>
begin
  port_a := TEST;
  port_b := TEST;
  phase := TESTING;
end;

rule "march ends and the clear reruns"
  phase = TESTING
==>
begin
  make_junk(word);
  port_a := FUNCTIONAL;
  port_b := ZEROING;
  phase := CLEARING;
  clear_sent := false;
  clear_done := false;
end;

-- DRAIN FRONT END
rule "drain accepted"
  drains_open & next_drain < DRAINS & drain_requests.count = 0
==>
begin
  drain_requests.slot[0] := next_drain;
  drain_requests.count := 1;
  next_drain := next_drain + 1;
  outstanding := outstanding + 1;
end;

rule "drained word returned"
  returns.count > 0
==>
var
  tag : DrainTag;
begin
  tag := returns.slot[0].tag;
  if outstanding = 0 then
    error "drained word without a drain request";
  end;
  if tag != oldest_drain then
    error "drained words out of order";
  end;
  if returns.slot[0].data.junk then
    error "drain returned an uncleared word";
  end;
  for i : UpdateId do
    if returns.slot[0].data.has[i] != expected[tag][i] then
      error "drain returned a set other than the updates read before it";
    end;
    if expected[tag][i] then fate[i] := RETURNED; end;
  end;
  undefine expected[tag];
  pop_return();
  outstanding := outstanding - 1;
  oldest_drain := oldest_drain + 1;
end;

-- STEP ISSUER
rule "spike accepted"
  spikes_open & next_update < UPDATES
==>
begin
  fate[next_update] := ACCEPTED;
  next_update := next_update + 1;
end;

-- The drain takes the issue slot ahead of a pending step.
rule "drain issued"
  drain_requests.count > 0 & issue.count = 0
==>
begin
  issue.slot[0].kind := DRAIN;
  issue.slot[0].tag := drain_requests.slot[0];
  issue.count := 1;
  undefine drain_requests;
  drain_requests.count := 0;
end;

ruleset i : UpdateId do
  rule "update issued"
    fate[i] = ACCEPTED & issue.count = 0 & drain_requests.count = 0
    & forall j : UpdateId do j >= i | fate[j] != ACCEPTED end
  ==>
  begin
    issue.slot[0].kind := UPDATE;
    issue.slot[0].id := i;
    issue.count := 1;
    fate[i] := ISSUED;
  end;
end;

-- PORT A
-- Fixed latency puts the write of the op three ahead before every read,
-- so the model lets port A read only while two ops at most await their writes.
rule "port A reads"
  issue.count > 0 & (in_pipe < PIPE_DEPTH | port_a != FUNCTIONAL)
==>
var
  op : Op;
begin
  op := issue.slot[0];
  if port_a != FUNCTIONAL then
    error "read reached port A outside functional mode";
  end;

  if op.kind = UPDATE then
    if fate[op.id] != ISSUED then
      error "update read twice";
    end;
    fate[op.id] := READ;
  else
    for i : UpdateId do
      expected[op.tag][i] := fate[i] = READ;
      if fate[i] = READ then fate[i] := CLAIMED; end;
    end;
  end;

  push_read_data(op, word, in_pipe);
  in_pipe := in_pipe + 1;
  undefine issue;
  issue.count := 0;
end;

-- ADD STAGE
rule "add and forward"
  read_data.count > 0 & writes.count < PIPE_DEPTH & returns.count < DRAINS
==>
var
  op : Op;
  base : Word;
  result : Word;
begin
  op := read_data.slot[0].op;

  -- Writes land in order, so a pending write ahead means the op ahead is pending.
  if read_data.slot[0].pending > 0 then
    if !ahead.valid then
      error "forwarding register empty while a write ahead is pending";
    end;
    base := ahead.data;
  else
    base := read_data.slot[0].data;
  end;

  if op.kind = UPDATE then
    if base.junk then
      error "update added into an uncleared word";
    end;
    if base.has[op.id] then
      error "update counted twice";
    end;
    result := base;
    result.has[op.id] := true;
  else
    push_return(op.tag, base);
    make_zero(result);
  end;

  push_write(result);
  ahead.valid := true;
  ahead.data := result;
  pop_read_data();
end;

-- PORT B
rule "port B writes"
  writes.count > 0
==>
begin
  if port_b != FUNCTIONAL then
    error "update write reached port B outside functional mode";
  end;
  word := writes.slot[0];
  pop_write();
  in_pipe := in_pipe - 1;
  if in_pipe = 0 then
    clear_forward(ahead);
  end;
end;

-- LEGAL END
rule "rest"
  phase = READY & pipeline_idle() & next_update = UPDATES & next_drain = DRAINS
  & tests_left = 0 & resets_left = 0
==>
begin
end;

-- CHECKS
invariant "idle word holds exactly the updates read and not drained"
  (phase = READY & pipeline_idle()) -> word_holds_read_updates();

invariant "no update is left unaccounted at rest"
  (phase = READY & pipeline_idle())
  -> forall i : UpdateId do fate[i] != ISSUED & fate[i] != CLAIMED end;
