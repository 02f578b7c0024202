-- ============================================================================
-- reorder_messages.m
-- Reorder window messages for one flow
-- ============================================================================
--
-- Scale. One flow, four fabric planes of one packet each, three slots, a
-- window of four positions and sequence numbers modulo 16, so the signed gap
-- runs from -8 to 7 and every outcome of the link rules is reachable. The
-- window thresholds scale with it (8 becomes 4).
--
-- Each receive context access is one atomic step here, taken from one queue
-- in the order of arrival. The pipeline model checks the cycles inside an
-- access. Time is abstract: a due entry may be picked at any moment, except
-- that a head which is not the expected packet waits until every packet sent
-- before it has reached its last word (the 500 ns wait, taken as longer than
-- the reordering of the fabric).
--
-- Left out: counters and the lost count, release times and pacing, the
-- release context, words and the buffer, the fab_ready reserve of four slots
-- (a packet that finds no slot is dropped at once), flow enable, register
-- accesses and packets of other flows. A packet's first and last word are one
-- step. Losses and failed checks are unlimited, but each run holds at most
-- one of the rarer events: a sender restart (taken while the planes are
-- empty, by one of three jumps), one copy of a packet in the planes, a flush
-- or an expected-number write. The sender stays less than four numbers
-- ahead of every packet of its run still in the port, because a real flow
-- is far slower than the window.
--
-- Set AGE_ORDER or FLUSH_HOLD to false to see the counterexamples that led
-- to each rule.

-- Sizes
const
  SLOTS:         3;
  PLANES:        4;
  WINDOW:        4;
  SEQUENCE:      16;
  HALF:          8;
  RESTARTS:      1;
  EVENTS:        1;
  NOTIFY_DEPTH:  2;
  ACCESS_DEPTH:  3;
  RELEASE_DEPTH: 2;

  -- Rules under test
  AGE_ORDER:     true;
  FLUSH_HOLD:    true;

type
  slot_t:     scalarset(SLOTS);
  plane_t:    scalarset(PLANES);
  seq_t:      0..SEQUENCE-1;
  gap_t:      -HALF..HALF-1;
  position_t: 0..WINDOW-1;
  epoch_t:    0..RESTARTS;
  kind_t:     enum { LINK, RELEASE, FLUSH, WRITE };

  -- Packet with its checking marks
  packet_t: record
    seq:   seq_t;
    ok:    boolean;
    epoch: epoch_t;
    copy:  boolean;
  end;

  access_t: record
    kind:   kind_t;
    slot:   slot_t;
    packet: packet_t;
    value:  seq_t;
  end;

  notify_t: record
    present: boolean;
    slot:    slot_t;
    waiting: boolean;
    head:    packet_t;
  end;

var
  -- Sender and fabric
  next_seq:     seq_t;
  epoch:        epoch_t;
  events:       0..EVENTS;
  plane:        array[plane_t] of record valid: boolean; packet: packet_t; end;

  -- Accesses waiting for the receive context
  access:       array[0..ACCESS_DEPTH-1] of access_t;
  access_count: 0..ACCESS_DEPTH;

  -- Free list, slots held back after a flush, slot descriptors
  free:         array[slot_t] of boolean;
  held:         array[slot_t] of boolean;
  hold_notify:  0..NOTIFY_DEPTH;
  hold_picks:   0..RELEASE_DEPTH;
  descriptor:   array[slot_t] of packet_t;

  -- Receive context row
  synced:       boolean;
  expected:     seq_t;
  present:      array[position_t] of boolean;
  pointer:      array[position_t] of slot_t;

  -- Head notifications to release_time
  notify_queue: array[0..NOTIFY_DEPTH-1] of notify_t;
  notify_count: 0..NOTIFY_DEPTH;

  -- Due entry
  due:          record valid: boolean; slot: slot_t; waiting: boolean; head: packet_t; end;

  -- Picks not yet through the receive context
  picks:        0..RELEASE_DEPTH;

  -- Release queue, up to the read of the last word
  release_queue: array[0..RELEASE_DEPTH-1] of slot_t;
  release_count: 0..RELEASE_DEPTH;

  -- Last packet confirmed since the row last synchronized
  last_out:     record valid: boolean; seq: seq_t; end;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function signed_gap(a: seq_t; b: seq_t): gap_t;
var
  raw: 0..SEQUENCE-1;
begin
  raw := (a - b + SEQUENCE) % SEQUENCE;
  if raw >= HALF then
    return raw - SEQUENCE;
  end;
  return raw;
end;

function window_empty(): boolean;
begin
  return forall p: position_t do !present[p] end;
end;

-- Gap of the head, or WINDOW when the window is empty
function head_gap(): 0..WINDOW;
begin
  for k: 0..WINDOW-1 do
    if present[(expected + k) % WINDOW] then
      return k;
    end;
  end;
  return WINDOW;
end;

function owners(s: slot_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  if free[s] then
    count := count + 1;
  end;
  if held[s] then
    count := count + 1;
  end;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].kind = LINK & access[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for p: position_t do
    if present[p] then
      if pointer[p] = s then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if release_queue[i] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- r was sent before q in the same run of numbers
function sent_before(q: packet_t; r: packet_t): boolean;
begin
  return r.epoch = q.epoch & !r.copy & signed_gap(q.seq, r.seq) > 0;
end;

-- A packet sent before q that has not reached its last word
function predecessor_in_flight(q: packet_t): boolean;
begin
  if exists p: plane_t do
       plane[p].valid & sent_before(q, plane[p].packet)
     end then
    return true;
  end;
  return false;
end;

-- A good packet, not yet linked, that belongs ahead of a head at gap k
function ahead_of_head(r: packet_t; q: packet_t; k: 0..WINDOW): boolean;
begin
  return r.epoch = q.epoch
       & !r.copy
       & signed_gap(r.seq, expected) >= 0
       & signed_gap(r.seq, expected) < k;
end;

function overtaken(q: packet_t; k: 0..WINDOW): boolean;
begin
  if exists p: plane_t do
       plane[p].valid & ahead_of_head(plane[p].packet, q, k)
     end then
    return true;
  end;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].kind = LINK then
        if ahead_of_head(access[i].packet, q, k) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure notify_present(slot: slot_t; waiting: boolean);
begin
  assert notify_count < NOTIFY_DEPTH "notification queue overflow";
  notify_queue[notify_count].present := true;
  notify_queue[notify_count].slot := slot;
  notify_queue[notify_count].waiting := waiting;
  notify_queue[notify_count].head := descriptor[slot];
  notify_count := notify_count + 1;
end;

procedure notify_empty();
begin
  assert notify_count < NOTIFY_DEPTH "notification queue overflow";
  notify_queue[notify_count].present := false;
  undefine notify_queue[notify_count].slot;
  notify_queue[notify_count].waiting := false;
  undefine notify_queue[notify_count].head;
  notify_count := notify_count + 1;
end;

procedure notify_head();
var
  k: 0..WINDOW;
begin
  k := head_gap();
  if k = WINDOW then
    notify_empty();
  else
    notify_present(pointer[(expected + k) % WINDOW], k > 0);
  end;
end;

procedure free_slot(s: slot_t);
begin
  assert !free[s] & !held[s] "slot freed twice";
  free[s] := true;
  undefine descriptor[s];
end;

-- Order is checked at confirmation, because the release queue and egress
-- keep it from there on
procedure synchronized();
begin
  last_out.valid := false;
  undefine last_out.seq;
end;

procedure enqueue(entry: access_t);
begin
  assert access_count < ACCESS_DEPTH "access queue overflow";
  access[access_count] := entry;
  access_count := access_count + 1;
end;

procedure dequeue(i: 0..ACCESS_DEPTH-1);
begin
  for j: 0..ACCESS_DEPTH-2 do
    if j >= i then
      if j + 1 < access_count then
        access[j] := access[j + 1];
      else
        undefine access[j];
      end;
    end;
  end;
  undefine access[ACCESS_DEPTH-1];
  access_count := access_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Receive context accesses
-- ----------------------------------------------------------------------------

procedure link(slot: slot_t; packet: packet_t);
var
  gap:      gap_t;
  old_head: 0..WINDOW;
  position: position_t;
  accept:   boolean;
begin
  assert !free[slot] & !held[slot] "link of a slot that is not taken";
  old_head := head_gap();
  position := packet.seq % WINDOW;
  accept := false;

  if !synced then
    synced := true;
    expected := packet.seq;
    synchronized();
    accept := true;
  else
    gap := signed_gap(packet.seq, expected);
    if gap >= 0 & gap < WINDOW then
      if present[position] then
        cover "duplicate dropped" true;
        free_slot(slot);
      else
        accept := true;
      end;
    elsif gap >= WINDOW then
      if window_empty() then
        cover "resynchronized ahead" true;
        expected := packet.seq;
        synchronized();
        accept := true;
      else
        cover "beyond the window dropped" true;
        free_slot(slot);
      end;
    else
      if window_empty() & gap <= -WINDOW then
        cover "resynchronized behind" true;
        expected := packet.seq;
        synchronized();
        accept := true;
      else
        cover "late dropped" true;
        free_slot(slot);
      end;
    end;
  end;

  if accept then
    present[position] := true;
    pointer[position] := slot;
    if old_head = WINDOW | head_gap() != old_head then
      notify_head();
    end;
  end;
end;

procedure release(slot: slot_t; picked: packet_t);
var
  k:        0..WINDOW;
  position: position_t;
  packet:   packet_t;
begin
  assert picks > 0 "release access without a pick";
  picks := picks - 1;
  if hold_notify = 0 & hold_picks > 0 then
    hold_picks := hold_picks - 1;
  end;

  -- Confirm against the head
  k := head_gap();
  if k = WINDOW then
    cover "pick discarded, empty window" true;
    return;
  end;
  position := (expected + k) % WINDOW;
  if pointer[position] != slot then
    cover "pick discarded, another head" true;
    return;
  end;

  packet := descriptor[slot];
  assert packet.seq = (expected + k) % SEQUENCE "released slot holds another packet";
  assert packet = picked "pick confirmed for another packet than its due entry";
  cover "head released after a gap" k > 0;
  cover "packet sent before a restart released" packet.epoch != epoch;
  assert !overtaken(packet, k) "head released ahead of a packet still arriving";
  assert release_count < RELEASE_DEPTH "release queue overflow";

  present[position] := false;
  undefine pointer[position];
  if last_out.valid then
    assert signed_gap(packet.seq, last_out.seq) > 0 "packets leave out of order";
  end;
  last_out.valid := true;
  last_out.seq := packet.seq;
  expected := (packet.seq + 1) % SEQUENCE;
  release_queue[release_count] := slot;
  release_count := release_count + 1;
  notify_head();
end;

procedure flush();
begin
  for p: position_t do
    if present[p] then
      if FLUSH_HOLD then
        held[pointer[p]] := true;
        free[pointer[p]] := false;
        undefine descriptor[pointer[p]];
      else
        free_slot(pointer[p]);
      end;
    end;
    present[p] := false;
    undefine pointer[p];
  end;
  synced := false;
  expected := 0;
  synchronized();
  notify_empty();
  if FLUSH_HOLD then
    hold_notify := notify_count;
    hold_picks := 0;
  end;
end;

procedure write_expected(value: seq_t);
begin
  if window_empty() then
    synced := true;
    expected := value;
    synchronized();
  end;
end;

-- Every number is kept relative to the expected one (to the sender's next
-- one while the row is unsynchronized), with the window rotated to match.
-- The rules compare numbers only by difference, so this merges states that
-- differ by a constant.
procedure normalize();
var
  shift:       seq_t;
  old_present: array[position_t] of boolean;
  old_pointer: array[position_t] of slot_t;
  target:      position_t;
begin
  if synced then
    shift := expected;
  else
    shift := next_seq;
  end;
  expected := 0;
  if shift = 0 then
    return;
  end;

  next_seq := (next_seq - shift + SEQUENCE) % SEQUENCE;
  for p: plane_t do
    if plane[p].valid then
      plane[p].packet.seq := (plane[p].packet.seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].kind = LINK | access[i].kind = RELEASE then
        access[i].packet.seq := (access[i].packet.seq - shift + SEQUENCE) % SEQUENCE;
      end;
      if access[i].kind = WRITE then
        access[i].value := (access[i].value - shift + SEQUENCE) % SEQUENCE;
      end;
    end;
  end;
  for s: slot_t do
    if !free[s] & !held[s] then
      descriptor[s].seq := (descriptor[s].seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  if last_out.valid then
    last_out.seq := (last_out.seq - shift + SEQUENCE) % SEQUENCE;
  end;
  for i: 0..NOTIFY_DEPTH-1 do
    if i < notify_count then
      if notify_queue[i].present then
        notify_queue[i].head.seq := (notify_queue[i].head.seq - shift + SEQUENCE) % SEQUENCE;
      end;
    end;
  end;
  if due.valid then
    due.head.seq := (due.head.seq - shift + SEQUENCE) % SEQUENCE;
  end;

  undefine old_pointer;
  for p: position_t do
    old_present[p] := present[p];
    if present[p] then
      old_pointer[p] := pointer[p];
    end;
  end;
  for p: position_t do
    target := (p - shift % WINDOW + WINDOW) % WINDOW;
    present[target] := old_present[p];
    if old_present[p] then
      pointer[target] := old_pointer[p];
    else
      undefine pointer[target];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  next_seq := 0;
  epoch := 0;
  events := 0;
  for p: plane_t do
    plane[p].valid := false;
    undefine plane[p].packet;
  end;
  undefine access;
  access_count := 0;
  for s: slot_t do
    free[s] := true;
    held[s] := false;
  end;
  hold_notify := 0;
  hold_picks := 0;
  undefine descriptor;
  synced := false;
  expected := 0;
  for p: position_t do
    present[p] := false;
    undefine pointer[p];
  end;
  undefine notify_queue;
  notify_count := 0;
  due.valid := false;
  undefine due.slot;
  due.waiting := false;
  undefine due.head;
  picks := 0;
  undefine release_queue;
  release_count := 0;
  last_out.valid := false;
  undefine last_out.seq;
end;

-- ----------------------------------------------------------------------------
-- Sender and fabric
-- ----------------------------------------------------------------------------

-- The sender stays within half the number space of every packet of its
-- run that the port has not yet released
function near(r: packet_t): boolean;
begin
  return r.epoch != epoch
       | r.copy
       | (signed_gap(next_seq, r.seq) >= 0 & signed_gap(next_seq, r.seq) < WINDOW);
end;

function sender_may_advance(): boolean;
begin
  if exists p: plane_t do plane[p].valid & !near(plane[p].packet) end then
    return false;
  end;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].kind = LINK then
        if !near(access[i].packet) then
          return false;
        end;
      end;
    end;
  end;
  for p: position_t do
    if present[p] then
      if !near(descriptor[pointer[p]]) then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset p: plane_t do
  rule "send"
    !plane[p].valid & sender_may_advance()
  ==>
  begin
    plane[p].valid := true;
    plane[p].packet.seq := next_seq;
    plane[p].packet.ok := true;
    plane[p].packet.epoch := epoch;
    plane[p].packet.copy := false;
    next_seq := (next_seq + 1) % SEQUENCE;
    normalize();
  end;
end;

rule "lose in the fabric"
  sender_may_advance()
==>
begin
  next_seq := (next_seq + 1) % SEQUENCE;
  normalize();
end;

ruleset p: plane_t; q: plane_t do
  rule "duplicate"
    events < EVENTS
  & plane[p].valid
  & !plane[q].valid
  & !(exists r: plane_t do plane[r].valid & plane[r].packet.copy end)
  ==>
  begin
    plane[q] := plane[p];
    plane[q].packet.copy := true;
    events := events + 1;
  end;
end;

-- Back beyond the window, back into the late range, or ahead
function restart_jump(j: 0..2): seq_t;
begin
  switch j
  case 0: return SEQUENCE - 6;
  case 1: return SEQUENCE - 2;
  else    return 6;
  end;
end;

ruleset j: 0..2 do
  rule "sender restart"
    events < EVENTS
  & epoch < RESTARTS
  & (forall p: plane_t do !plane[p].valid end)
  ==>
  begin
    next_seq := (next_seq + restart_jump(j)) % SEQUENCE;
    epoch := epoch + 1;
    events := events + 1;
    normalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------

-- A packet takes a slot at its first payload word and asks to link at its
-- last. Words are left out, so both happen in one step, and a failed check
-- frees the slot at once.
ruleset p: plane_t; s: slot_t; good: boolean do
  rule "arrival"
    plane[p].valid & free[s] & access_count < ACCESS_DEPTH
  ==>
  var
    entry: access_t;
  begin
    if good then
      free[s] := false;
      descriptor[s].seq := plane[p].packet.seq;
      descriptor[s].epoch := plane[p].packet.epoch;
      descriptor[s].ok := true;
      descriptor[s].copy := false;
      undefine entry;
      entry.kind := LINK;
      entry.slot := s;
      entry.packet := plane[p].packet;
      enqueue(entry);
    end;
    plane[p].valid := false;
    undefine plane[p].packet;
  end;
end;

ruleset p: plane_t do
  rule "no slot"
    plane[p].valid & (forall s: slot_t do !free[s] end)
  ==>
  begin
    cover "no slot" true;
    plane[p].valid := false;
    undefine plane[p].packet;
  end;
end;

-- ----------------------------------------------------------------------------
-- Configuration, one request at a time
-- ----------------------------------------------------------------------------

function kind_class(kind: kind_t): 0..2;
begin
  switch kind
  case LINK:    return 0;
  case RELEASE: return 1;
  else          return 2;
  end;
end;


function configuration_queued(): boolean;
begin
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if kind_class(access[i].kind) = 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "flush request"
  events < EVENTS
& access_count < ACCESS_DEPTH
& !configuration_queued()
& !(exists s: slot_t do held[s] end)
==>
var
  entry: access_t;
begin
  undefine entry;
  entry.kind := FLUSH;
  enqueue(entry);
  events := events + 1;
end;

-- Two below the sender's next number, so that the write both leaves a gap
-- and makes older packets late
rule "expected write request"
  events < EVENTS
& access_count < ACCESS_DEPTH
& !configuration_queued()
==>
var
  entry: access_t;
begin
  undefine entry;
  entry.kind := WRITE;
  entry.value := (next_seq + SEQUENCE - 2) % SEQUENCE;
  enqueue(entry);
  events := events + 1;
end;

-- ----------------------------------------------------------------------------
-- Receive context, one access a step
-- ----------------------------------------------------------------------------

-- With AGE_ORDER the oldest access goes first. Without it, links, releases
-- and configuration accesses each keep their own order but pass each other.
function first_of(class: 0..2): 0..ACCESS_DEPTH;
begin
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if kind_class(access[i].kind) = class then
        return i;
      end;
    end;
  end;
  return ACCESS_DEPTH;
end;

ruleset class: 0..2 do
  rule "access"
    first_of(class) < ACCESS_DEPTH
  & (!AGE_ORDER | first_of(class) = 0)
  & notify_count < NOTIFY_DEPTH
  ==>
  var
    entry: access_t;
  begin
    entry := access[first_of(class)];
    dequeue(first_of(class));
    switch entry.kind
    case LINK:    link(entry.slot, entry.packet);
    case RELEASE: release(entry.slot, entry.packet);
    case FLUSH:
      cover "flush of a full window" !window_empty();
      flush();
    case WRITE:   write_expected(entry.value);
    end;
    normalize();
  end;
end;

-- Slots of a flush return once the flush has reached the due entry and
-- every pick made before that has been through the receive context
rule "flush hold ends"
  (exists s: slot_t do held[s] end) & hold_notify = 0 & hold_picks = 0
==>
begin
  for s: slot_t do
    if held[s] then
      held[s] := false;
      free_slot(s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- release_time and release_sched
-- ----------------------------------------------------------------------------

rule "head notification"
  notify_count > 0
==>
var
  message: notify_t;
begin
  message := notify_queue[0];
  for i: 0..NOTIFY_DEPTH-2 do
    if i + 1 < notify_count then
      notify_queue[i] := notify_queue[i + 1];
    else
      undefine notify_queue[i];
    end;
  end;
  undefine notify_queue[NOTIFY_DEPTH-1];
  notify_count := notify_count - 1;

  if hold_notify > 0 then
    hold_notify := hold_notify - 1;
    if hold_notify = 0 then
      hold_picks := picks;
    end;
  end;

  if message.present then
    due.valid := true;
    due.slot := message.slot;
    due.waiting := message.waiting;
    due.head := message.head;
  else
    due.valid := false;
    undefine due.slot;
    due.waiting := false;
    undefine due.head;
  end;
end;

-- A waiting head becomes due once the packets sent before it have arrived
rule "pick"
  due.valid
& picks + release_count < RELEASE_DEPTH
& access_count < ACCESS_DEPTH
& (!due.waiting | free[due.slot] | held[due.slot] | !predecessor_in_flight(descriptor[due.slot]))
==>
var
  entry: access_t;
begin
  undefine entry;
  entry.kind := RELEASE;
  entry.slot := due.slot;
  entry.packet := due.head;
  enqueue(entry);
  picks := picks + 1;
  due.valid := false;
  undefine due.slot;
  due.waiting := false;
  undefine due.head;
end;

-- ----------------------------------------------------------------------------
-- Egress
-- ----------------------------------------------------------------------------

-- The slot is freed when egress has issued the read of its last word
rule "release decision"
  release_count > 0
==>
var
  slot: slot_t;
begin
  slot := release_queue[0];
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i + 1];
    else
      undefine release_queue[i];
    end;
  end;
  undefine release_queue[RELEASE_DEPTH-1];
  release_count := release_count - 1;
  free_slot(slot);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "window holds the packets its positions name"
  forall p: position_t do
    present[p] ->
      (  descriptor[pointer[p]].seq % WINDOW = p
       & signed_gap(descriptor[pointer[p]].seq, expected) >= 0
       & signed_gap(descriptor[pointer[p]].seq, expected) < WINDOW)
  end;

invariant "unsynchronized row is empty"
  !synced -> window_empty();

invariant "a non-empty window has a release on its way"
  !window_empty() -> (due.valid | notify_count > 0 | picks > 0);

-- Deadlock: with every slot taken, one of them is on its way back. Every
-- step named here stays enabled until taken, and a waiting head's wait ends
-- once the planes deliver.
invariant "a full buffer can drain"
  (forall s: slot_t do !free[s] end) ->
    (  release_count > 0
     | first_of(0) < ACCESS_DEPTH
     | (exists s: slot_t do held[s] end)
     | (!window_empty() & (due.valid | notify_count > 0 | picks > 0)));
