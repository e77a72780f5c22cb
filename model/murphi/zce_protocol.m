-- ZCE message protocol

const
  ZONES : 2;
  SLOTS : 3;
  LINKS : 2;
  CREDITS : 2;
  DRAINS : 2;
  BEATS : 2;
  REQUESTS : 3;
  MAX_LENGTH : 2;
  CAPACITY : 2;
  BLOCKS : ZONES * CAPACITY;

  -- Set FAULT to 1 to 6 to break one rule of the design. The make target
  -- runs every value and expects the error that belongs to it.
  FAULT : 0;

type
  Zone : scalarset(ZONES);
  Slot : scalarset(SLOTS);
  Link : scalarset(LINKS);
  Drain : scalarset(DRAINS);
  BeatIndex : 0..BEATS-1;
  BeatCount : 0..BEATS;
  BlockId : 0..BLOCKS-1;
  BlockCount : 0..BLOCKS;
  Position : 0..CAPACITY-1;
  Fill : 0..CAPACITY;
  Length : 1..MAX_LENGTH;
  CreditCount : 0..CREDITS;
  QueueIndex : 0..CREDITS-1;

  Kind : enum { COPY, APPEND };

  BlockState : enum { UNUSED, NO_SLOT, SLOTTED, STARTED, DONE, DROPPED };

  Block : record
    state : BlockState;
    zone : Zone;
    kind : Kind;
    position : Position;
  end;

  SlotState : enum { FREE, WAITING, COMPLETE, DRAINING };

  SlotEntry : record
    state : SlotState;
    zone : Zone;
    position : Position;
    age : BlockId;
    read_issued : boolean;
    data : array [BeatIndex] of BlockId;
  end;

  BeatMessage : record
    slot : Slot;
    index : BeatIndex;
    data : BlockId;
  end;

  Queue : record
    count : CreditCount;
    entry : array [QueueIndex] of BeatMessage;
  end;

  Read : record
    pending : boolean;
    data : BlockId;
    sent : array [BeatIndex] of boolean;
  end;

  DrainPort : record
    busy : boolean;
    slot : Slot;
    sent : BeatCount;
    received : BlockId;
  end;

  Intake : record
    busy : boolean;
    block : BlockId;
    last : BlockId;
    written : BeatCount;
  end;

var
  -- reference and sequencer queue
  block : array [BlockId] of Block;
  next_block : BlockCount;
  requests_left : 0..REQUESTS;
  write_pointer : array [Zone] of Fill;

  -- engine
  in_reset : boolean;
  rdreq_active : boolean;
  resets_left : 0..1;
  slot : array [Slot] of SlotEntry;
  fifo : array [Link] of Queue;
  credit_due : array [Link] of CreditCount;
  drain : array [Drain] of DrainPort;
  intake : Intake;

  -- wires between engine and back end
  wire : array [Link] of Queue;
  credit_wire : array [Link] of CreditCount;

  -- back end
  backend_active : boolean;
  backend_credit : array [Link] of CreditCount;
  backend_read : array [Slot] of Read;

-- Queue operations

procedure Push(var queue : Queue; message : BeatMessage);
begin
  if queue.count = CREDITS then
    error "link queue overflow";
  end;
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue : Queue);
begin
  for i : QueueIndex do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure ClearQueue(var queue : Queue);
begin
  queue.count := 0;
  undefine queue.entry;
end;

-- Slot table operations

procedure FreeSlot(s : Slot);
begin
  undefine slot[s];
  slot[s].state := FREE;
end;

procedure TakeSlot(s : Slot; b : BlockId);
begin
  slot[s].state := WAITING;
  slot[s].zone := block[b].zone;
  slot[s].position := block[b].position;
  slot[s].age := b;
  slot[s].read_issued := false;
  undefine slot[s].data;
  block[b].state := SLOTTED;
end;

procedure IdleDrain(d : Drain);
begin
  undefine drain[d];
  drain[d].busy := false;
end;

procedure IdleIntake();
begin
  undefine intake;
  intake.busy := false;
end;

procedure RetireBlock(b : BlockId; state : BlockState);
begin
  undefine block[b];
  block[b].state := state;
end;

-- Sequencer rules

function OlderWithoutSlot(b : BlockId) : boolean;
begin
  return FAULT != 6 & exists c : BlockId do
    c < b & block[c].state = NO_SLOT & block[c].zone = block[b].zone
  endexists;
end;

function OldestCopyWithoutSlot(b : BlockId) : boolean;
begin
  return block[b].state = NO_SLOT & block[b].kind = COPY
    & !exists c : BlockId do
      c < b & block[c].state = NO_SLOT & block[c].kind = COPY
    endexists;
end;

-- Drain rules

-- Eligibility looks at the slot table alone. That is enough only because a
-- block gets a slot after every older block of its zone has one.
function Eligible(s : Slot) : boolean;
begin
  return slot[s].state = COMPLETE
    & (FAULT = 5 | !exists t : Slot do
      (slot[t].state = WAITING | slot[t].state = COMPLETE)
      & slot[t].zone = slot[s].zone & slot[t].age < slot[s].age
    endexists);
end;

function OldestEligible(s : Slot) : boolean;
begin
  return Eligible(s)
    & !exists t : Slot do
      Eligible(t) & slot[t].age < slot[s].age
    endexists;
end;

function OlderTlastPending(d : Drain) : boolean;
begin
  return FAULT != 4 & exists e : Drain do
    e != d & drain[e].busy
    & slot[drain[e].slot].zone = slot[drain[d].slot].zone
    & slot[drain[e].slot].age < slot[drain[d].slot].age
  endexists;
end;

-- Power-on reset

-- Choose at power-on whether the run may reset once. A reset that is
-- always enabled would hide every deadlock from the deadlock check.
ruleset budget : 0..1 do
  startstate "power on"
  begin
    for b : BlockId do
      RetireBlock(b, UNUSED);
    end;
    next_block := 0;
    requests_left := REQUESTS;
    for z : Zone do
      write_pointer[z] := 0;
    end;

    in_reset := true;
    rdreq_active := false;
    resets_left := budget;
    for s : Slot do
      FreeSlot(s);
    end;
    for l : Link do
      ClearQueue(fifo[l]);
      ClearQueue(wire[l]);
      credit_due[l] := 0;
      credit_wire[l] := 0;
      backend_credit[l] := 0;
    end;
    for d : Drain do
      IdleDrain(d);
    end;
    IdleIntake();

    backend_active := false;
    for s : Slot do
      undefine backend_read[s];
      backend_read[s].pending := false;
    end;
  end;
endruleset;

-- Reservations

ruleset z : Zone; kind : Kind; length : Length do
  rule "reserve"
    requests_left > 0 & !in_reset & (kind = COPY | !intake.busy)
  ==>
  begin
    requests_left := requests_left - 1;

    -- reject past the zone capacity
    if write_pointer[z] + length <= CAPACITY then
      for i : 0..MAX_LENGTH-1 do
        if i < length then
          block[next_block + i].state := NO_SLOT;
          block[next_block + i].zone := z;
          block[next_block + i].kind := kind;
          block[next_block + i].position := write_pointer[z] + i;
        end;
      end;

      if kind = APPEND then
        intake.busy := true;
        intake.block := next_block;
        intake.last := next_block + length - 1;
        intake.written := 0;
      end;

      write_pointer[z] := write_pointer[z] + length;
      next_block := next_block + length;
    end;
  end;
endruleset;

-- Copy slots and read requests

ruleset b : BlockId; s : Slot do
  rule "copy slot"
    !in_reset & slot[s].state = FREE
    & OldestCopyWithoutSlot(b) & !OlderWithoutSlot(b)
  ==>
  begin
    TakeSlot(s, b);
  end;
endruleset;

ruleset s : Slot do
  rule "read request"
    rdreq_active & backend_active & slot[s].state = WAITING
    & !slot[s].read_issued & block[slot[s].age].kind = COPY
    & !exists t : Slot do
      slot[t].state = WAITING & !slot[t].read_issued
      & block[slot[t].age].kind = COPY & slot[t].age < slot[s].age
    endexists
  ==>
  begin
    if backend_read[s].pending then
      error "second read for one slot";
    end;
    -- Let the source data name its block, so the receiver can tell whose
    -- beats a drained block carries.
    slot[s].read_issued := true;
    backend_read[s].pending := true;
    backend_read[s].data := slot[s].age;
    for i : BeatIndex do
      backend_read[s].sent[i] := false;
    end;
  end;
endruleset;

-- Append intake

ruleset s : Slot do
  rule "append first beat"
    !in_reset & intake.busy & intake.written = 0 & slot[s].state = FREE
    & !OlderWithoutSlot(intake.block)
  ==>
  begin
    TakeSlot(s, intake.block);
    slot[s].data[0] := intake.block;
    intake.written := 1;
  end;
endruleset;

rule "append beat"
  !in_reset & intake.busy & intake.written > 0
==>
var
  target : Slot;
begin
  -- find the slot of the current block
  for s : Slot do
    if slot[s].state = WAITING & slot[s].age = intake.block then
      target := s;
    end;
  end;

  slot[target].data[intake.written] := intake.block;
  if intake.written = BEATS - 1 then
    slot[target].state := COMPLETE;
    if intake.block = intake.last then
      IdleIntake();
    else
      intake.block := intake.block + 1;
      intake.written := 0;
    end;
  else
    intake.written := intake.written + 1;
  end;
end;

-- Back end

ruleset s : Slot; i : BeatIndex; l : Link do
  rule "backend send"
    backend_active & backend_read[s].pending & !backend_read[s].sent[i]
    & backend_credit[l] > 0
  ==>
  var
    message : BeatMessage;
  begin
    backend_credit[l] := backend_credit[l] - 1;
    message.slot := s;
    message.index := i;
    message.data := backend_read[s].data;
    Push(wire[l], message);

    backend_read[s].sent[i] := true;
    if forall j : BeatIndex do backend_read[s].sent[j] endforall then
      undefine backend_read[s];
      backend_read[s].pending := false;
    end;
  end;
endruleset;

ruleset l : Link do
  rule "credit arrives"
    credit_wire[l] > 0
  ==>
  begin
    credit_wire[l] := credit_wire[l] - 1;

    -- drop credits while the back end sees rdreq_active low
    if backend_active then
      if backend_credit[l] = CREDITS then
        error "back end holds more credits than the link has";
      end;
      backend_credit[l] := backend_credit[l] + 1;
    end;
  end;
endruleset;

rule "backend sees rdreq_active low"
  backend_active & !rdreq_active
==>
begin
  backend_active := false;
  for l : Link do
    backend_credit[l] := 0;
  end;
  for s : Slot do
    undefine backend_read[s];
    backend_read[s].pending := false;
  end;
end;

rule "backend sees rdreq_active high"
  !backend_active & rdreq_active
==>
begin
  backend_active := true;
end;

-- Link ingress

ruleset l : Link do
  rule "beat arrives"
    wire[l].count > 0
  ==>
  begin
    -- drop beats that arrive during reset
    if !in_reset then
      Push(fifo[l], wire[l].entry[0]);
    end;
    Pop(wire[l]);
  end;

  rule "bank write"
    !in_reset & fifo[l].count > 0
  ==>
  var
    message : BeatMessage;
  begin
    message := fifo[l].entry[0];
    Pop(fifo[l]);

    -- check the beat against its slot
    if slot[message.slot].state != WAITING then
      error "beat for a slot that is not waiting";
    end;
    if !isundefined(slot[message.slot].data[message.index]) then
      error "duplicate beat";
    end;

    slot[message.slot].data[message.index] := message.data;
    if forall i : BeatIndex do
      !isundefined(slot[message.slot].data[i])
    endforall then
      slot[message.slot].state := COMPLETE;
    end;

    credit_wire[l] := credit_wire[l] + 1;
  end;

  -- Return the first credits only once the back end sees rdreq_active
  -- high. A credit that overtakes the rising edge is dropped and the link
  -- stays short of a credit for good.
  rule "return credit after reset"
    rdreq_active & (backend_active | FAULT = 1) & credit_due[l] > 0
  ==>
  begin
    credit_due[l] := credit_due[l] - 1;
    credit_wire[l] := credit_wire[l] + 1;
  end;
endruleset;

-- Drains

ruleset d : Drain; s : Slot do
  rule "drain takes block"
    !in_reset & !drain[d].busy & OldestEligible(s)
  ==>
  var
    b : BlockId;
  begin
    b := slot[s].age;
    if exists c : BlockId do
      c < b & (block[c].state = NO_SLOT | block[c].state = SLOTTED)
      & block[c].zone = block[b].zone
    endexists then
      error "block starts before an older block of its zone";
    end;

    block[b].state := STARTED;
    slot[s].state := DRAINING;
    drain[d].busy := true;
    drain[d].slot := s;
    drain[d].sent := 0;
  end;
endruleset;

ruleset d : Drain do
  rule "drain data beat"
    !in_reset & drain[d].busy & drain[d].sent < BEATS - 1
  ==>
  begin
    drain[d].received := slot[drain[d].slot].data[drain[d].sent];
    drain[d].sent := drain[d].sent + 1;
  end;

  rule "drain tlast"
    !in_reset & drain[d].busy & drain[d].sent = BEATS - 1
    & !OlderTlastPending(d)
  ==>
  var
    s : Slot;
    b : BlockId;
  begin
    s := drain[d].slot;
    b := drain[d].received;

    -- check data, destination and order at the receiver
    if slot[s].data[BEATS - 1] != b then
      error "beats of two blocks in one drained block";
    end;
    if block[b].state != STARTED then
      error "drained block is not in flight";
    end;
    if block[b].zone != slot[s].zone | block[b].position != slot[s].position then
      error "block leaves with another block's destination";
    end;
    if exists c : BlockId do
      c < b
      & (block[c].state = NO_SLOT | block[c].state = SLOTTED
         | block[c].state = STARTED)
      & block[c].zone = slot[s].zone
    endexists then
      error "tlast out of write-pointer order";
    end;

    RetireBlock(b, DONE);
    FreeSlot(s);
    IdleDrain(d);
  end;
endruleset;

-- Core reset

rule "core reset asserts"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  rdreq_active := false;

  for b : BlockId do
    if block[b].state = NO_SLOT | block[b].state = SLOTTED
       | block[b].state = STARTED then
      RetireBlock(b, DROPPED);
    end;
  end;
  for s : Slot do
    FreeSlot(s);
  end;
  for l : Link do
    ClearQueue(fifo[l]);
    credit_due[l] := 0;
  end;
  for d : Drain do
    IdleDrain(d);
  end;
  IdleIntake();
end;

-- Hold rdreq_active low until the back end has seen it low and every beat
-- and credit launched before the reset has landed. A shorter reset lets
-- an old beat or credit arrive after the links restart.
function Quiet() : boolean;
begin
  return (!backend_active | FAULT = 2)
    & (FAULT = 3 | forall l : Link do
      wire[l].count = 0 & credit_wire[l] = 0
    endforall);
end;

rule "core reset releases"
  in_reset & Quiet()
==>
begin
  in_reset := false;
  rdreq_active := true;
  for l : Link do
    credit_due[l] := CREDITS;
  end;
end;

-- Work finished

-- Keep a finished run alive, so that the deadlock check flags only states
-- that still hold work.
function Finished() : boolean;
begin
  return requests_left = 0
    & forall b : BlockId do
      block[b].state = UNUSED | block[b].state = DONE | block[b].state = DROPPED
    endforall;
end;

rule "idle"
  Finished() & !in_reset
==>
begin
end;

-- Properties

invariant "a slot has at most one owner"
  forall s : Slot do
    slot[s].state != FREE ->
      (block[slot[s].age].state = SLOTTED | block[slot[s].age].state = STARTED)
      & !exists t : Slot do
        t != s & slot[t].state != FREE & slot[t].age = slot[s].age
      endexists
      & !exists d : Drain do
        exists e : Drain do
          d != e & drain[d].busy & drain[e].busy
          & drain[d].slot = s & drain[e].slot = s
        endexists
      endexists
  endforall;

invariant "credits are conserved"
  (rdreq_active & backend_active) ->
    forall l : Link do
      backend_credit[l] + credit_wire[l] + wire[l].count + fifo[l].count
        + credit_due[l] = CREDITS
    endforall;

-- Situations the run must reach

cover "tlast waits for the other drain"
  exists d : Drain do
    drain[d].busy & drain[d].sent = BEATS - 1 & OlderTlastPending(d)
  endexists;

cover "complete block waits for an older block of its zone"
  exists s : Slot do
    slot[s].state = COMPLETE & !Eligible(s)
  endexists;

cover "append waits for an older copy block of its zone"
  intake.busy & intake.written = 0 & OlderWithoutSlot(intake.block);

cover "copy block waits for an older append block of its zone"
  exists b : BlockId do
    OldestCopyWithoutSlot(b)
    & exists c : BlockId do
      c < b & block[c].state = NO_SLOT & block[c].kind = APPEND
      & block[c].zone = block[b].zone
    endexists
  endexists;

cover "every slot in use"
  forall s : Slot do slot[s].state != FREE endforall;

cover "link entries all taken"
  exists l : Link do fifo[l].count = CREDITS endexists;

cover "beats of two blocks in one link"
  exists l : Link do
    fifo[l].count = CREDITS & fifo[l].entry[0].slot != fifo[l].entry[1].slot
  endexists;

cover "zone full with requests left"
  requests_left > 0 & exists z : Zone do write_pointer[z] = CAPACITY endexists;

cover "beat in flight during reset"
  in_reset & exists l : Link do wire[l].count > 0 endexists;

cover "work finished after a reset"
  Finished() & resets_left = 0 & !in_reset
  & exists b : BlockId do block[b].state = DONE endexists
  & exists b : BlockId do block[b].state = DROPPED endexists;
