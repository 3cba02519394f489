const
  UPDATES : 4;                -- updates in one run
  DRAINS : 2;                 -- drains in one run
  VALUES : 4;                 -- word values wrap at this, as the 32-bit words do
  MAX_WEIGHT : 2;
  FORWARD_PATHS : 2;          -- 1 keeps wr1 only, 0 forwards nothing
  YOUNGER_WINS : true;        -- false lets wr2 win when both match
  COMPARE_BANK : true;        -- false compares the row alone
  PAIR_SELECT : true;         -- false lets a pair's forwarding follow the ops of both pairs

type
  Pair : scalarset(2);        -- word bit 1
  Bank : scalarset(2);        -- word bit 0, the bank within its pair
  Row : scalarset(2);
  Value : 0 .. VALUES - 1;
  Weight : 1 .. MAX_WEIGHT;
  UpdateCount : 0 .. UPDATES;
  DrainCount : 0 .. DRAINS;
  DrainTag : 0 .. DRAINS - 1;
  Kind : enum { BUBBLE, UPDATE, DRAIN };

  Op : record
    kind : Kind;
    pair : Pair;
    bank : Bank;
    row : Row;
    weight : Weight;          -- updates only
    tag : DrainTag;           -- drains only, in order of their bank reads
    expected : Value;         -- drains only, shadow sum at the bank read
    data : Value;             -- port A output, then the captured read data
  end;

  Write : record
    valid : boolean;
    bank : Bank;
    row : Row;
    data : Value;
  end;

  Words : array [Pair] of array [Bank] of array [Row] of Value;
  PairWrites : array [Pair] of Write;

var
  banks : Words;
  shadow : Words;             -- updates read since the last drain read
  ledger : Words;             -- updates read less the words drained
  read_stage : Op;            -- index stage op, read address sampled at the last edge
  capture : array [Pair] of Op;   -- read data captured at the last edge
  wr1 : PairWrites;           -- port B write of the last edge, each pair
  wr2 : PairWrites;           -- port B write of the edge before
  updates_sent : UpdateCount;
  drains_sent : DrainCount;
  drains_returned : DrainCount;

-- IDLE FIELDS
procedure clear_op(var op : Op);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure clear_write(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

function busy() : boolean;
begin
  return read_stage.kind != BUBBLE | exists p : Pair do capture[p].kind != BUBBLE end;
end;

-- FORWARDING
function matches(w : Write; op : Op) : boolean;
begin
  return w.valid & (w.bank = op.bank | !COMPARE_BANK) & w.row = op.row;
end;

-- Without the pair select both pairs' registers hold the write of the lane's
-- op of that edge, whichever pair it belonged to.
function seen(writes : PairWrites; p : Pair) : Write;
var
  result : Write;
begin
  if PAIR_SELECT then
    return writes[p];
  end;
  clear_write(result);
  for q : Pair do
    if writes[q].valid then result := writes[q]; end;
  end;
  return result;
end;

function add_base(p : Pair; op : Op) : Value;
var
  newer : Write;
  older : Write;
begin
  newer := seen(wr1, p);
  older := seen(wr2, p);
  if FORWARD_PATHS = 0 then
    return op.data;
  end;

  if FORWARD_PATHS = 1 then
    if matches(newer, op) then return newer.data; end;
    return op.data;
  end;

  if YOUNGER_WINS then
    if matches(newer, op) then return newer.data; end;
    if matches(older, op) then return older.data; end;
  else
    if matches(older, op) then return older.data; end;
    if matches(newer, op) then return newer.data; end;
  end;
  return op.data;
end;

-- port B of the word's pair writes it at the coming edge
function collides(p : Pair; b : Bank; r : Row) : boolean;
begin
  return capture[p].kind != BUBBLE & capture[p].bank = b & capture[p].row = r;
end;

-- DRAIN RESULT
procedure return_word(op : Op; data : Value);
begin
  if drains_returned >= drains_sent then
    error "drained word without a drain";
  end;
  if op.tag != drains_returned then
    error "drained words out of order";
  end;
  if data != op.expected then
    error "drain returned a word other than the updates read before it";
  end;
  ledger[op.pair][op.bank][op.row] := (ledger[op.pair][op.bank][op.row] + VALUES - data) % VALUES;
  drains_returned := drains_returned + 1;
end;

-- ONE CORE_CLK EDGE
procedure edge(op : Op; new_on_collision : boolean);
var
  base : Value;
  write : PairWrites;
  returned : boolean;
  next : Op;
begin
  -- add and port B write, each pair
  returned := false;
  for p : Pair do
    clear_write(write[p]);
    if capture[p].kind != BUBBLE then
      base := add_base(p, capture[p]);
      write[p].valid := true;
      write[p].bank := capture[p].bank;
      write[p].row := capture[p].row;
      if capture[p].kind = UPDATE then
        write[p].data := (base + capture[p].weight) % VALUES;
      else
        -- The lane has one drain result port, so two drains finishing on one edge lose one.
        if returned then
          error "both pairs return a drained word on one edge";
        end;
        returned := true;
        return_word(capture[p], base);
        write[p].data := 0;
      end;
    end;
  end;

  -- index stage and port A read
  next := op;
  if op.kind != BUBBLE then
    -- A read and a write of one word on one edge give an undefined word.
    if new_on_collision then
      next.data := write[op.pair].data;
    else
      next.data := banks[op.pair][op.bank][op.row];
    end;

    if op.kind = UPDATE then
      shadow[op.pair][op.bank][op.row] := (shadow[op.pair][op.bank][op.row] + op.weight) % VALUES;
      ledger[op.pair][op.bank][op.row] := (ledger[op.pair][op.bank][op.row] + op.weight) % VALUES;
      updates_sent := updates_sent + 1;
    else
      next.tag := drains_sent;
      next.expected := shadow[op.pair][op.bank][op.row];
      shadow[op.pair][op.bank][op.row] := 0;
      drains_sent := drains_sent + 1;
    end;
  end;

  -- pipeline registers
  for p : Pair do
    if read_stage.kind != BUBBLE & read_stage.pair = p then
      capture[p] := read_stage;
    else
      clear_op(capture[p]);
    end;
    if write[p].valid then
      banks[p][write[p].bank][write[p].row] := write[p].data;
    end;
  end;
  read_stage := next;
  wr2 := wr1;
  wr1 := write;
end;

startstate "banks cleared"
begin
  for p : Pair do
    for b : Bank do
      for r : Row do
        banks[p][b][r] := 0;
        shadow[p][b][r] := 0;
        ledger[p][b][r] := 0;
      end;
    end;
    clear_op(capture[p]);
    clear_write(wr1[p]);
    clear_write(wr2[p]);
  end;
  clear_op(read_stage);
  updates_sent := 0;
  drains_sent := 0;
  drains_returned := 0;
end;

-- OPS
rule "bubble"
  busy() | updates_sent < UPDATES | drains_sent < DRAINS
==>
var
  op : Op;
begin
  clear_op(op);
  edge(op, false);
end;

ruleset p : Pair; b : Bank; r : Row; new_on_collision : boolean do
  ruleset w : Weight do
    rule "update"
      updates_sent < UPDATES & (!new_on_collision | collides(p, b, r))
    ==>
    var
      op : Op;
    begin
      clear_op(op);
      op.kind := UPDATE;
      op.pair := p;
      op.bank := b;
      op.row := r;
      op.weight := w;
      edge(op, new_on_collision);
    end;
  end;

  rule "drain"
    drains_sent < DRAINS & (!new_on_collision | collides(p, b, r))
  ==>
  var
    op : Op;
  begin
    clear_op(op);
    op.kind := DRAIN;
    op.pair := p;
    op.bank := b;
    op.row := r;
    edge(op, new_on_collision);
  end;
end;

-- LEGAL END
rule "rest"
  !busy() & updates_sent = UPDATES & drains_sent = DRAINS
==>
begin
end;

-- CHECKS
invariant "idle banks hold the shadow sums"
  !busy() -> forall p : Pair do forall b : Bank do forall r : Row do
    banks[p][b][r] = shadow[p][b][r]
  end end end;

invariant "idle banks hold every update not drained"
  !busy() -> forall p : Pair do forall b : Bank do forall r : Row do
    banks[p][b][r] = ledger[p][b][r]
  end end end;

invariant "idle pipeline has returned every drain"
  !busy() -> drains_returned = drains_sent;
