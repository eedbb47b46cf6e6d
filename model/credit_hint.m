-- Queue credits of one host endpoint, returned by credit words and by framing-word hints.

-- SIZES
const
  PLANT      : 0;    -- planted fault, 0 for none
  POOL       : 3;    -- queue credits, 8 in the design
  COUNT_MOD  : 8;    -- cumulative counts, 2^16 in the design
  HINT_MOD   : 2;    -- hint bits, 4 values in the design
  WIRE_MAX   : 3;    -- frames on the wire to the host
  LOSSES     : 2;    -- frames lost or damaged in one run
  RESETS     : 1;    -- core resets in one run

type
  count_t : 0..COUNT_MOD-1;
  hint_t  : 0..HINT_MOD-1;
  fill_t  : 0..WIRE_MAX;
  held_t  : 0..POOL;

  frame_kind_t : enum { CTRL, DATA };

  frame_t : record
    kind  : frame_kind_t;
    count : count_t;   -- CTRL: the credit word's count
    hint  : hint_t;    -- DATA: low bits of the count
  end;

var
  -- engine: the credit unit's count, and the transmitter's table entry, which
  -- follows it through the credit FIFO and may hold a count from before a reset
  count    : count_t;
  table    : count_t;
  reported : boolean;  -- the table has been written since the last reset
  view     : count_t;  -- the host's count as the transmitter expects it
  held     : held_t;   -- operations taken and not yet returned

  -- host bridge
  granted : count_t;
  sent    : count_t;

  wire   : array [0..WIRE_MAX-1] of frame_t;
  fill   : fill_t;
  losses : 0..LOSSES;
  lost   : boolean;    -- a frame was lost since the last reset
  resets : 0..RESETS;

-- FUNCTIONS
function credits(a : count_t; b : count_t) : count_t;
begin
  return (b + COUNT_MOD - a) % COUNT_MOD;
end;

procedure push(f : frame_t);
begin
  wire[fill] := f;
  fill := fill + 1;
end;

procedure pop();
begin
  for i : 0..WIRE_MAX-2 do
    wire[i] := wire[i + 1];
  end;
  undefine wire[WIRE_MAX - 1];
  fill := fill - 1;
end;

-- A reset or flush clears the wire and restarts both counts at the pool size.
-- The transmitter's table is not reset and keeps its old entry.
procedure flush();
begin
  count    := POOL;
  reported := false;
  view     := POOL;
  held     := 0;
  granted  := POOL;
  sent     := 0;
  undefine wire;
  fill     := 0;
  lost     := false;
end;

-- START
ruleset stale : count_t do startstate
begin
  flush();
  table  := stale;
  losses := 0;
  resets := 0;
end; end;

-- HOST BRIDGE
rule "host sends a post"
  credits(sent, granted) > 0 & held < POOL
==>
begin
  sent := (sent + 1) % COUNT_MOD;
  held := held + 1;
end;

rule "host takes a frame"
  fill > 0
==>
var
  f : frame_t;
begin
  f := wire[0];
  pop();
  if f.kind = CTRL then
    granted := f.count;
  else
    granted := (granted + (f.hint + HINT_MOD - granted % HINT_MOD) % HINT_MOD) % COUNT_MOD;
  end;
end;

-- ENGINE
rule "engine returns a credit"
  held > 0
==>
begin
  held := held - 1;
  count := (count + 1) % COUNT_MOD;
end;

rule "credit word reaches the transmitter"
  table != count | !reported
==>
begin
  table := count;
  reported := true;
end;

rule "engine sends a credit word"
  fill < WIRE_MAX & reported
==>
var
  f : frame_t;
begin
  undefine f;
  f.kind := CTRL;
  f.count := table;
  view := table;
  push(f);
end;

-- A data frame, new or replayed, takes its hint when it starts. The hint moves
-- the expected host count toward the table by at most the largest step that
-- the hint bits show.
rule "engine sends a data frame"
  fill < WIRE_MAX
==>
var
  f    : frame_t;
  step : count_t;
begin
  undefine f;
  f.kind := DATA;
  step := 0;
  if reported | PLANT = 2 then
    step := credits(view, table);
    if step > HINT_MOD - 1 & PLANT != 3 then
      step := HINT_MOD - 1;
    end;
  end;
  view := (view + step) % COUNT_MOD;
  f.hint := view % HINT_MOD;
  if PLANT = 1 then
    f.hint := (f.hint + 1) % HINT_MOD;
  end;
  push(f);
end;

rule "a frame is lost"
  fill > 0 & losses < LOSSES
==>
begin
  pop();
  losses := losses + 1;
  lost := true;
end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  flush();
end;

-- CHECKS
-- Every post is held by the engine at once here, so the host may hold exactly
-- the credits of the operations that are not held.
invariant "the host holds no credit that the engine has not returned"
  credits(sent, granted) <= POOL - held;

-- Without a lost frame the host's count is the one that the transmitter
-- expects, so a hint never hides part of a step.
invariant "the host follows the transmitter while no frame is lost"
  fill != 0 | lost | granted = view;

liveness "the host can always catch up with the engine"
  granted = count;
