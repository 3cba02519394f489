const
  VALUES : 4;                 -- word values wrap at this, as the 32-bit words do
  MAX_WEIGHT : 2;
  FORWARD_PATHS : 2;          -- 1 keeps wr1 only
  YOUNGER_WINS : true;        -- false lets wr2 win when both match
  COMPARE_BANK : true;        -- false compares the row alone

type
  Bank : scalarset(2);
  Row : scalarset(2);
  Value : 0 .. VALUES - 1;
  Weight : 1 .. MAX_WEIGHT;
  Kind : enum { BUBBLE, UPDATE, DRAIN };

  Op : record
    kind : Kind;
    bank : Bank;
    row : Row;
    weight : Weight;          -- updates only
    expected : Value;         -- drains only, shadow sum at the bank read
    data : Value;             -- macro output, then the captured read data
  end;

  Write : record
    valid : boolean;
    bank : Bank;
    row : Row;
    data : Value;
  end;

var
  banks : array [Bank] of array [Row] of Value;
  shadow : array [Bank] of array [Row] of Value;
  read_stage : Op;            -- read address sampled at the last edge
  add_stage : Op;             -- read data captured at the last edge
  wr1 : Write;                -- port B write of the last edge
  wr2 : Write;                -- port B write of the edge before

function matches(w : Write; op : Op) : boolean;
begin
  return w.valid & (w.bank = op.bank | !COMPARE_BANK) & w.row = op.row;
end;

-- FORWARDING
function add_base(op : Op) : Value;
begin
  if FORWARD_PATHS = 1 then
    if matches(wr1, op) then return wr1.data; end;
    return op.data;
  end;

  if YOUNGER_WINS then
    if matches(wr1, op) then return wr1.data; end;
    if matches(wr2, op) then return wr2.data; end;
  else
    if matches(wr2, op) then return wr2.data; end;
    if matches(wr1, op) then return wr1.data; end;
  end;
  return op.data;
end;

-- port B writes this word at the coming edge
function collides(bank : Bank; row : Row) : boolean;
begin
  return add_stage.kind != BUBBLE & add_stage.bank = bank & add_stage.row = row;
end;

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

-- ONE CORE_CLK EDGE
procedure edge(op : Op; new_on_collision : boolean);
var
  base : Value;
  write : Write;
  next : Op;
begin
  -- add and port B write
  clear_write(write);
  if add_stage.kind != BUBBLE then
    base := add_base(add_stage);
    write.valid := true;
    write.bank := add_stage.bank;
    write.row := add_stage.row;
    if add_stage.kind = UPDATE then
      write.data := (base + add_stage.weight) % VALUES;
    else
      if base != add_stage.expected then
        error "drain returned a word other than the updates read before it";
      end;
      write.data := 0;
    end;
  end;

  -- index stage and port A read
  next := op;
  if op.kind != BUBBLE then
    -- A read and a write of one word on one edge give an undefined word.
    if write.valid & write.bank = op.bank & write.row = op.row & new_on_collision then
      next.data := write.data;
    else
      next.data := banks[op.bank][op.row];
    end;

    if op.kind = UPDATE then
      shadow[op.bank][op.row] := (shadow[op.bank][op.row] + op.weight) % VALUES;
    else
      next.expected := shadow[op.bank][op.row];
      shadow[op.bank][op.row] := 0;
    end;
  end;

  -- pipeline registers
  add_stage := read_stage;
  read_stage := next;
  if write.valid then
    banks[write.bank][write.row] := write.data;
  end;
  wr2 := wr1;
  wr1 := write;
end;

startstate "banks cleared"
begin
  for b : Bank do
    for r : Row do
      banks[b][r] := 0;
      shadow[b][r] := 0;
    end;
  end;
  clear_op(read_stage);
  clear_op(add_stage);
  clear_write(wr1);
  clear_write(wr2);
end;

-- OPS
rule "bubble"
var
  op : Op;
begin
  clear_op(op);
  edge(op, false);
end;

ruleset b : Bank; r : Row; new_on_collision : boolean do
  ruleset w : Weight do
    rule "update"
      !new_on_collision | collides(b, r)
    ==>
    var
      op : Op;
    begin
      clear_op(op);
      op.kind := UPDATE;
      op.bank := b;
      op.row := r;
      op.weight := w;
      edge(op, new_on_collision);
    end;
  end;

  rule "drain"
    !new_on_collision | collides(b, r)
  ==>
  var
    op : Op;
  begin
    clear_op(op);
    op.kind := DRAIN;
    op.bank := b;
    op.row := r;
    edge(op, new_on_collision);
  end;
end;

-- CHECKS
invariant "idle banks hold the shadow sums"
  (read_stage.kind = BUBBLE & add_stage.kind = BUBBLE)
  -> forall b : Bank do forall r : Row do banks[b][r] = shadow[b][r] end end;
