-- ZCE zone serializer pipeline

const
  ZONES : 2;
  CAPACITY : 3;
  MAX_LENGTH : 2;
  REQUESTS : 5;
  SETTINGS : 3;
  MAX_WAIT : 3;

  -- Set FAULT to 1 to 6 to break one rule of the design. The make target
  -- runs every value and expects the error that belongs to it.
  FAULT : 0;

type
  Zone : scalarset(ZONES);
  Pointer : 0..CAPACITY;
  Length : 1..MAX_LENGTH;
  -- Stand for ZSLBA[59:20] with one bit, enough to tell two settings apart
  Start : 0..1;
  Setting : 0..SETTINGS-1;
  ZoneState : enum { OPEN, FULL, CLOSED };
  Operation : enum { FIRMWARE, APPEND, EXTENT };

  Entry : record
    start : Start;
    capacity : Pointer;
    pointer : Pointer;
    state : ZoneState;
  end;

  Result : record
    granted : boolean;
    start : Start;
    pointer : Pointer;
  end;

  Request : record
    operation : Operation;
    zone : Zone;
    length : Length;
    first : boolean;
    entry : Entry;
    expected : Result;
  end;

  Stage : record
    busy : boolean;
    request : Request;
    data : Entry;
    waited : 0..MAX_WAIT;
  end;

  WriteStage : record
    busy : boolean;
    operation : Operation;
    zone : Zone;
    entry : Entry;
    writes : boolean;
    abort : boolean;
  end;

  LastWrite : record
    busy : boolean;
    zone : Zone;
    entry : Entry;
  end;

var
  -- design
  table : array [Zone] of Entry;
  valid : array [Zone] of boolean;
  r0 : Stage;
  r1 : Stage;
  r2 : Stage;
  w : WriteStage;
  last_write : LastWrite;
  command_abort : boolean;

  -- request source
  requests_left : 0..REQUESTS;
  command_open : boolean;
  resets_left : 0..1;

  -- sequential reference
  reference : array [Zone] of Entry;
  reference_valid : array [Zone] of boolean;
  reference_abort : boolean;

  -- grant checks in R2 order
  granted : array [Zone] of array [0..CAPACITY-1] of boolean;
  written_capacity : array [Zone] of Pointer;
  command_rejected : boolean;

-- Firmware settings

function SettingEntry(setting : Setting) : Entry;
var
  entry : Entry;
begin
  switch setting
  case 0:
    entry.start := 0; entry.capacity := 3; entry.pointer := 0; entry.state := OPEN;
  case 1:
    entry.start := 1; entry.capacity := 2; entry.pointer := 1; entry.state := OPEN;
  else
    entry.start := 1; entry.capacity := 3; entry.pointer := 0; entry.state := CLOSED;
  end;
  return entry;
end;

-- Reservation arithmetic for the pipeline and the reference

function Fits(entry : Entry; length : Length) : boolean;
begin
  return entry.state = OPEN & entry.pointer + length <= entry.capacity;
end;

function Advance(entry : Entry; length : Length) : Entry;
var
  next : Entry;
begin
  next := entry;
  next.pointer := entry.pointer + length;
  if next.pointer = entry.capacity then
    next.state := FULL;
  end;
  return next;
end;

-- Sequential reference, one request at a time in R0 order

procedure Reference(var request : Request);
var
  z : Zone;
  aborted : boolean;
begin
  z := request.zone;
  undefine request.expected;

  if request.operation = FIRMWARE then
    reference[z] := request.entry;
    reference_valid[z] := true;
    return;
  end;

  -- restart the abort flag at each command
  if request.operation = EXTENT & request.first then
    reference_abort := false;
  end;
  aborted := request.operation = EXTENT & reference_abort;

  request.expected.granted := reference_valid[z] & !aborted
    & Fits(reference[z], request.length);
  if request.expected.granted then
    request.expected.start := reference[z].start;
    request.expected.pointer := reference[z].pointer;
    reference[z] := Advance(reference[z], request.length);
  elsif request.operation = EXTENT then
    reference_abort := true;
  end;
end;

-- Grant checks

procedure CheckResult(request : Request; result : Result);
var
  z : Zone;
begin
  z := request.zone;

  if request.operation = FIRMWARE then
    for i : 0..CAPACITY-1 do
      granted[z][i] := false;
    end;
    written_capacity[z] := request.entry.capacity;
    return;
  end;

  if result.granted != request.expected.granted then
    error "grant differs from the sequential reference";
  end;

  if request.operation = EXTENT & request.first then
    command_rejected := false;
  end;

  if result.granted then
    if result.start != request.expected.start
       | result.pointer != request.expected.pointer then
      error "granted range differs from the sequential reference";
    end;
    if result.pointer + request.length > written_capacity[z] then
      error "grant exceeds the zone capacity";
    end;
    for i : 0..CAPACITY-1 do
      if i >= result.pointer & i < result.pointer + request.length then
        if granted[z][i] then
          error "two grants overlap";
        end;
        granted[z][i] := true;
      end;
    end;
    if request.operation = EXTENT & command_rejected then
      error "extent granted after its command was aborted";
    end;
  elsif request.operation = EXTENT then
    command_rejected := true;
  end;
end;

-- Stage operations

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.busy := false;
end;

procedure ClearPipeline();
begin
  ClearStage(r0);
  ClearStage(r1);
  ClearStage(r2);
  undefine w;
  w.busy := false;
  undefine last_write;
  last_write.busy := false;
end;

-- One clock cycle

procedure Clock(offered : boolean; request : Request);
var
  next_r0 : Stage;
  next_r1 : Stage;
  next_w : WriteStage;
  entry : Entry;
  result : Result;
  aborted : boolean;
  skip : boolean;
  z : Zone;
begin
  undefine next_w;
  next_w.busy := false;

  -- R2: take the youngest older entry of the zone, then reserve
  if r2.busy then
    z := r2.request.zone;

    -- Take the W entry even when W does not write. A request that skipped
    -- its read behind a rejected reservation has no other source.
    if w.busy & w.zone = z & (w.writes | FAULT != 3) then
      entry := w.entry;
    elsif last_write.busy & last_write.zone = z & FAULT != 5 then
      entry := last_write.entry;
    else
      if r2.request.operation != FIRMWARE & valid[z]
         & isundefined(r2.data.state) then
        error "R2 has no table data for a valid zone";
      end;
      entry := r2.data;
    end;
    if FAULT = 6 & !isundefined(r2.data.state) then
      entry.start := r2.data.start;
      entry.capacity := r2.data.capacity;
    end;

    next_w.busy := true;
    next_w.operation := r2.request.operation;
    next_w.zone := z;
    undefine result;

    if r2.request.operation = FIRMWARE then
      next_w.entry := r2.request.entry;
      next_w.writes := true;
      next_w.abort := false;

      -- Set the valid bit as the firmware write leaves R2. Set from W, it
      -- comes a cycle late for a reservation right behind the write.
      if FAULT != 1 then
        valid[z] := true;
      end;
    else
      -- Keep the abort flag in its own register until the next command
      -- starts. A flag that rides only with the R2 result is lost when a
      -- bubble or a firmware write separates two extents.
      if r2.request.operation = EXTENT then
        if r2.request.first then
          aborted := false;
        elsif FAULT = 2 then
          aborted := w.busy & w.operation = EXTENT & w.abort;
        else
          aborted := command_abort;
        end;
      else
        aborted := false;
      end;

      result.granted := valid[z] & !aborted & Fits(entry, r2.request.length);
      if result.granted then
        result.start := entry.start;
        result.pointer := entry.pointer;
        next_w.entry := Advance(entry, r2.request.length);
      else
        next_w.entry := entry;
      end;
      next_w.writes := result.granted;
      next_w.abort := r2.request.operation = EXTENT
        & (aborted | !result.granted);
      if r2.request.operation = EXTENT then
        command_abort := next_w.abort;
      end;
    end;

    CheckResult(r2.request, result);
  end;

  -- R0: read both tables unless R1 holds the same zone
  next_r0 := r0;
  ClearStage(next_r1);
  if r0.busy then
    skip := r1.busy & r1.request.zone = r0.request.zone;
    if r0.request.operation = FIRMWARE | skip then
      next_r1 := r0;
      undefine next_r1.data;
      ClearStage(next_r0);
    elsif w.busy & w.writes & FAULT != 4 then
      if r0.waited = MAX_WAIT then
        error "R0 waits too long";
      end;
      next_r0.waited := r0.waited + 1;
    else
      next_r1 := r0;

      -- A read in the cycle of a write gets no usable data from the
      -- single-port macro.
      if w.busy & w.writes then
        undefine next_r1.data;
      else
        next_r1.data := table[r0.request.zone];
      end;
      ClearStage(next_r0);
    end;
  end;
  undefine next_r1.waited;

  -- W: write table B, and table A for firmware
  if w.busy & w.writes then
    table[w.zone] := w.entry;
    if FAULT = 1 & w.operation = FIRMWARE then
      valid[w.zone] := true;
    end;
    last_write.busy := true;
    last_write.zone := w.zone;
    last_write.entry := w.entry;
  else
    undefine last_write;
    last_write.busy := false;
  end;

  -- advance the stages
  w := next_w;
  r2 := r1;
  r1 := next_r1;
  r0 := next_r0;

  -- accept a new request into a free R0
  if offered then
    if r0.busy then
      error "request offered to a busy R0";
    end;
    r0.busy := true;
    r0.request := request;
    undefine r0.data;
    r0.waited := 0;
    Reference(r0.request);
    requests_left := requests_left - 1;
  end;
end;

-- Power on

startstate "power on"
begin
  for z : Zone do
    undefine table[z];
    valid[z] := false;
    undefine reference[z];
    reference_valid[z] := false;
    for i : 0..CAPACITY-1 do
      granted[z][i] := false;
    end;
    written_capacity[z] := 0;
  end;
  ClearPipeline();
  command_abort := false;
  requests_left := REQUESTS;
  command_open := false;
  resets_left := 1;
  reference_abort := false;
  command_rejected := false;
end;

-- Cycles

-- Mirror the R0 decision in Clock, so that a new request is offered only
-- to an R0 that empties in this cycle.
function R0FreeNext() : boolean;
begin
  return !r0.busy
    | r0.request.operation = FIRMWARE
    | (r1.busy & r1.request.zone = r0.request.zone)
    | !(w.busy & w.writes & FAULT != 4);
end;

rule "cycle"
  true
==>
var
  request : Request;
begin
  undefine request;
  Clock(false, request);
end;

ruleset z : Zone; setting : Setting do
  rule "cycle with firmware write"
    requests_left > 0 & R0FreeNext()
  ==>
  var
    request : Request;
  begin
    undefine request;
    request.operation := FIRMWARE;
    request.zone := z;
    request.length := 1;
    request.first := false;
    request.entry := SettingEntry(setting);
    Clock(true, request);
  end;
endruleset;

ruleset z : Zone; length : Length do
  rule "cycle with append"
    requests_left > 0 & R0FreeNext()
  ==>
  var
    request : Request;
  begin
    undefine request;
    request.operation := APPEND;
    request.zone := z;
    request.length := length;
    request.first := true;
    command_open := false;
    Clock(true, request);
  end;
endruleset;

ruleset z : Zone; length : Length; first : boolean do
  rule "cycle with extent"
    requests_left > 0 & R0FreeNext() & (first | command_open)
  ==>
  var
    request : Request;
  begin
    undefine request;
    request.operation := EXTENT;
    request.zone := z;
    request.length := length;
    request.first := first;
    command_open := true;
    Clock(true, request);
  end;
endruleset;

-- Core reset, between two cycles

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ClearPipeline();
  command_abort := false;
  command_open := false;
  for z : Zone do
    valid[z] := false;
    reference_valid[z] := false;
  end;
end;

-- Properties

liveness "pipeline empties"
  requests_left = 0 & !r0.busy & !r1.busy & !r2.busy & !w.busy;

cover "R2 takes the entry from W"
  r2.busy & w.busy & w.zone = r2.request.zone;

cover "R2 takes the entry from the last-write register"
  r2.busy & last_write.busy & last_write.zone = r2.request.zone
  & !(w.busy & w.zone = r2.request.zone);

cover "R0 skips the read"
  r0.busy & r0.request.operation != FIRMWARE
  & r1.busy & r1.request.zone = r0.request.zone;

cover "R0 waits for a write"
  r0.busy & r0.waited > 0;

cover "R0 waits three cycles"
  r0.busy & r0.waited = MAX_WAIT;

cover "extent rejected by the abort flag"
  r2.busy & r2.request.operation = EXTENT & !r2.request.first
  & command_abort & valid[r2.request.zone];

cover "reservation to a zone invalid after a reset"
  resets_left = 0 & r2.busy & r2.request.operation != FIRMWARE
  & !valid[r2.request.zone];

cover "zone filled"
  exists z : Zone do
    !isundefined(table[z].state) & table[z].state = FULL
  endexists;
