-- ============================================================================
-- rmw_pipeline.m
-- Receive context read-modify-write pipeline, cycle by cycle
-- ============================================================================
--
-- One flow, three slots, a window of four and sequence numbers modulo 16, as
-- in the message model. One rule is one core_clk edge, and stage k holds the
-- access issued k cycles earlier, as stage_valid[k] does in vxp_reorder. An
-- access is in the SRAM input registers in stage 1, on rdata in stage 3,
-- where its row is selected, and modified in stage 4. If it changed the row,
-- it writes it back in stage 5 (write_back), and the row lands in the array
-- at the edge after. The head link may be held in any open cycle for its
-- words in the buffer write queue, and a pick waits in its register while the
-- access queue is full.
--
-- Around the pipeline: the ordered access queue (links, picks, then
-- configuration when they arrive in one cycle), head notifications reaching
-- the due entry two edges after the modify stage, the pick register, the
-- release queue and the flush hold.
--
-- Left out: other flows, so the flow compares of the forwarding select always
-- match and the second newest result is never selected. Also left out are
-- release times (a due entry may be picked at any edge), the 500 ns wait
-- (checked in the message model), the context clear after reset,
-- configuration reads, counters, words and the buffer. The results of an
-- access act at the end of stage 4, one edge before the stage 5 registers of
-- the RTL. Arriving packets carry one of five gaps from the expected number,
-- which reach every outcome of the link rules. Configuration is one flush or
-- one expected-number write at a time.
--
-- REFUSE_THIRD selects the issue rule. False is the frozen rule of release
-- 1.0, and true adds the hold of release 1.1 in the third cycle after an
-- issue. Set HOLD_AFTER_ISSUE or FLUSH_HOLD to false to see the
-- counterexamples that led to each rule, and CHECK_SPACING to true under the
-- frozen rule to see two accesses issued 3 cycles apart.

-- Sizes
const
  SLOTS:         3;
  WINDOW:        4;
  SEQUENCE:      16;
  HALF:          8;
  QUEUE_DEPTH:   3;
  RELEASE_DEPTH: 2;
  NOTIFY_DELAY:  2;
  STAGES:        4;

  -- Issue rule
  REFUSE_THIRD:  false;
  CHECK_SPACING: REFUSE_THIRD;

  -- Rules under test
  HOLD_AFTER_ISSUE: true;
  FLUSH_HOLD:       true;

type
  slot_t:     scalarset(SLOTS);
  seq_t:      0..SEQUENCE-1;
  gap_t:      -HALF..HALF-1;
  position_t: 0..WINDOW-1;
  stage_t:    1..STAGES;
  kind_t:     enum { LINK, RELEASE, FLUSH, WRITE };

  row_t: record
    synced:   boolean;
    expected: seq_t;
    present:  array[position_t] of boolean;
    pointer:  array[position_t] of slot_t;
  end;

  access_t: record
    kind: kind_t;
    slot: slot_t;
    seq:  seq_t;
  end;

  register_t: record
    valid:  boolean;
    access: access_t;
    data:   row_t;
  end;

  result_t: record
    valid: boolean;
    data:  row_t;
  end;

  notify_t: record
    valid:   boolean;
    present: boolean;
    slot:    slot_t;
    seq:     seq_t;
  end;

  entry_t: record
    slot: slot_t;
    seq:  seq_t;
  end;

var
  -- Context SRAM row and the reference row, updated at each modify stage
  array_row:     row_t;
  golden:        row_t;

  -- Pipeline, write-back and forwarding registers
  stage:         array[stage_t] of register_t;
  final:         record valid: boolean; write: boolean; end;
  port_write:    result_t;
  newest:        result_t;
  forward:       boolean;

  -- Ordered access queue
  queue:         array[0..QUEUE_DEPTH-1] of access_t;
  queue_count:   0..QUEUE_DEPTH;

  -- Slots
  free:          array[slot_t] of boolean;
  held:          array[slot_t] of boolean;
  hold_timer:    0..NOTIFY_DELAY+1;
  hold_count:    0..RELEASE_DEPTH+1;
  hold_counting: boolean;
  descriptor:    array[slot_t] of seq_t;

  -- release_time and release_sched
  notify_pipe:   array[1..NOTIFY_DELAY] of notify_t;
  due:           record valid: boolean; slot: slot_t; seq: seq_t; end;
  pick:          record valid: boolean; slot: slot_t; seq: seq_t; end;
  release_queue: array[0..RELEASE_DEPTH-1] of entry_t;
  release_count: 0..RELEASE_DEPTH;

  -- Order check
  last_out:      record valid: boolean; seq: seq_t; end;

-- ----------------------------------------------------------------------------
-- Row functions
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

function empty(row: row_t): boolean;
begin
  return forall p: position_t do !row.present[p] end;
end;

function head_gap(row: row_t): 0..WINDOW;
begin
  for k: 0..WINDOW-1 do
    if row.present[(row.expected + k) % WINDOW] then
      return k;
    end;
  end;
  return WINDOW;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  return a.synced = b.synced
       & a.expected = b.expected
       & forall p: position_t do
           a.present[p] = b.present[p] & (a.present[p] -> a.pointer[p] = b.pointer[p])
         end;
end;

procedure idle_row(var row: row_t);
begin
  row.synced := false;
  row.expected := 0;
  for p: position_t do
    row.present[p] := false;
    undefine row.pointer[p];
  end;
end;

procedure shift_row(var row: row_t; shift: seq_t);
var
  old: row_t;
  target: position_t;
begin
  old := row;
  if !old.synced & empty(old) then
    return;
  end;
  row.expected := (old.expected - shift + SEQUENCE) % SEQUENCE;
  for p: position_t do
    target := (p - shift % WINDOW + WINDOW) % WINDOW;
    row.present[target] := old.present[p];
    if old.present[p] then
      row.pointer[target] := old.pointer[p];
    else
      undefine row.pointer[target];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pipeline functions
-- ----------------------------------------------------------------------------

function write_back(): boolean;
begin
  return final.valid & final.write;
end;

function port_open(): boolean;
begin
  return !write_back()
       & !(HOLD_AFTER_ISSUE & stage[1].valid)
       & !(REFUSE_THIRD & stage[3].valid);
end;

-- Stage 3 takes the newest result when stage 2 sees one in stage 4 or in
-- the result register
function forwarded(fourth: register_t; result: result_t): boolean;
begin
  return fourth.valid | result.valid;
end;

function in_stage(k: stage_t; kind: kind_t): boolean;
begin
  return stage[k].valid & stage[k].access.kind = kind;
end;

function releases_in_flight(): 0..QUEUE_DEPTH+STAGES+1;
var
  count: 0..QUEUE_DEPTH+STAGES+1;
begin
  count := 0;
  if pick.valid then
    count := count + 1;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = RELEASE then
        count := count + 1;
      end;
    end;
  end;
  for k: stage_t do
    if in_stage(k, RELEASE) then
      count := count + 1;
    end;
  end;
  return count;
end;

function configuration_pending(): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do
            i < queue_count & (queue[i].kind = FLUSH | queue[i].kind = WRITE) end)
       | (exists k: stage_t do in_stage(k, FLUSH) | in_stage(k, WRITE) end);
end;

function link_in_flight(s: slot_t): 0..QUEUE_DEPTH+STAGES;
var
  count: 0..QUEUE_DEPTH+STAGES;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = LINK & queue[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  for k: stage_t do
    if in_stage(k, LINK) then
      if stage[k].access.slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owners(s: slot_t): 0..QUEUE_DEPTH+STAGES+WINDOW+RELEASE_DEPTH+2;
var
  count: 0..QUEUE_DEPTH+STAGES+WINDOW+RELEASE_DEPTH+2;
begin
  count := link_in_flight(s);
  if free[s] then
    count := count + 1;
  end;
  if held[s] then
    count := count + 1;
  end;
  for p: position_t do
    if golden.present[p] then
      if golden.pointer[p] = s then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      if release_queue[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Modify stage
-- ----------------------------------------------------------------------------

procedure free_slot(s: slot_t);
begin
  assert !free[s] & !held[s] "slot freed twice";
  free[s] := true;
  undefine descriptor[s];
end;

procedure head_notification(row: row_t; var message: notify_t);
var
  k: 0..WINDOW;
begin
  message.valid := true;
  k := head_gap(row);
  if k = WINDOW then
    message.present := false;
    undefine message.slot;
    undefine message.seq;
  else
    message.present := true;
    message.slot := row.pointer[(row.expected + k) % WINDOW];
    message.seq := descriptor[message.slot];
  end;
end;

procedure modify(access: access_t; var row: row_t; var message: notify_t; var write: boolean);
var
  gap:        gap_t;
  old_head:   0..WINDOW;
  k:          0..WINDOW;
  position:   position_t;
  accept:     boolean;
  was_synced: boolean;
begin
  write := false;
  message.valid := false;
  undefine message.present;
  undefine message.slot;
  undefine message.seq;

  switch access.kind
  case LINK:
    old_head := head_gap(row);
    position := access.seq % WINDOW;
    accept := false;
    gap := signed_gap(access.seq, row.expected);
    was_synced := row.synced;
    if !row.synced then
      row.synced := true;
      row.expected := access.seq;
      accept := true;
    elsif gap >= 0 & gap < WINDOW then
      accept := !row.present[position];
    elsif gap >= WINDOW then
      if empty(row) then
        row.expected := access.seq;
        accept := true;
      end;
    elsif empty(row) & gap <= -WINDOW then
      row.expected := access.seq;
      accept := true;
    end;
    if accept & (!was_synced | gap >= WINDOW | gap < 0) then
      last_out.valid := false;
      undefine last_out.seq;
    end;
    write := accept;
    if accept then
      row.present[position] := true;
      row.pointer[position] := access.slot;
      if old_head = WINDOW | head_gap(row) != old_head then
        head_notification(row, message);
      end;
    else
      free_slot(access.slot);
    end;

  case RELEASE:
    k := head_gap(row);
    if k < WINDOW then
      position := (row.expected + k) % WINDOW;
      if row.pointer[position] = access.slot then
        assert descriptor[access.slot] = (row.expected + k) % SEQUENCE "released slot holds another packet";
        assert descriptor[access.slot] = access.seq "pick confirmed for another packet than its due entry";
        if last_out.valid then
          assert signed_gap(access.seq, last_out.seq) > 0 "packets leave out of order";
        end;
        last_out.valid := true;
        last_out.seq := access.seq;
        cover "head released after a gap" k > 0;

        write := true;
        row.present[position] := false;
        undefine row.pointer[position];
        row.expected := (access.seq + 1) % SEQUENCE;
        assert release_count < RELEASE_DEPTH "release queue overflow";
        release_queue[release_count].slot := access.slot;
        release_queue[release_count].seq := access.seq;
        release_count := release_count + 1;
        head_notification(row, message);
      else
        cover "pick discarded, another head" true;
      end;
    else
      cover "pick discarded, empty window" true;
    end;
    if hold_counting & hold_count > 0 then
      hold_count := hold_count - 1;
    end;

  case FLUSH:
    cover "flush of a full window" !empty(row);
    for p: position_t do
      if row.present[p] then
        if FLUSH_HOLD then
          assert !free[row.pointer[p]] "flush of a free slot";
          held[row.pointer[p]] := true;
          undefine descriptor[row.pointer[p]];
        else
          free_slot(row.pointer[p]);
        end;
      end;
    end;
    idle_row(row);
    write := true;
    last_out.valid := false;
    undefine last_out.seq;
    head_notification(row, message);
    if FLUSH_HOLD then
      hold_timer := NOTIFY_DELAY + 1;
      hold_counting := false;
      hold_count := 0;
    end;

  case WRITE:
    if empty(row) then
      write := true;
      row.synced := true;
      row.expected := access.seq;
      last_out.valid := false;
      undefine last_out.seq;
    else
      cover "expected write refused" true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Normalization
-- ----------------------------------------------------------------------------

-- Numbers are kept relative to the reference row's expected number
procedure normalize();
var
  shift: seq_t;
begin
  if !golden.synced then
    return;
  end;
  shift := golden.expected;
  if shift = 0 then
    return;
  end;
  shift_row(golden, shift);
  shift_row(array_row, shift);
  for k: stage_t do
    if stage[k].valid then
      stage[k].access.seq := (stage[k].access.seq - shift + SEQUENCE) % SEQUENCE;
      if !isundefined(stage[k].data.synced) then
        shift_row(stage[k].data, shift);
      end;
    end;
  end;
  if newest.valid then
    shift_row(newest.data, shift);
  end;
  if port_write.valid then
    shift_row(port_write.data, shift);
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].seq := (queue[i].seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  for s: slot_t do
    if !free[s] & !held[s] then
      descriptor[s] := (descriptor[s] - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  for n: 1..NOTIFY_DELAY do
    if notify_pipe[n].valid & notify_pipe[n].present then
      notify_pipe[n].seq := (notify_pipe[n].seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  if due.valid then
    due.seq := (due.seq - shift + SEQUENCE) % SEQUENCE;
  end;
  if pick.valid then
    pick.seq := (pick.seq - shift + SEQUENCE) % SEQUENCE;
  end;
  for i: 0..RELEASE_DEPTH-1 do
    if i < release_count then
      release_queue[i].seq := (release_queue[i].seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  if last_out.valid then
    last_out.seq := (last_out.seq - shift + SEQUENCE) % SEQUENCE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  idle_row(array_row);
  idle_row(golden);
  for k: stage_t do
    stage[k].valid := false;
    undefine stage[k].access;
    undefine stage[k].data;
  end;
  final.valid := false;
  undefine final.write;
  port_write.valid := false;
  undefine port_write.data;
  newest := port_write;
  forward := false;
  undefine queue;
  queue_count := 0;
  for s: slot_t do
    free[s] := true;
    held[s] := false;
  end;
  hold_timer := 0;
  hold_count := 0;
  hold_counting := false;
  undefine descriptor;
  for n: 1..NOTIFY_DELAY do
    notify_pipe[n].valid := false;
    undefine notify_pipe[n].present;
    undefine notify_pipe[n].slot;
    undefine notify_pipe[n].seq;
  end;
  due.valid := false;
  undefine due.slot;
  undefine due.seq;
  pick.valid := false;
  undefine pick.slot;
  undefine pick.seq;
  undefine release_queue;
  release_count := 0;
  last_out.valid := false;
  undefine last_out.seq;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

-- Arriving gap from the expected number: none, -5, -1, 0, 1, 5
function arrival_gap(a: 1..5): gap_t;
begin
  switch a
  case 1: return -5;
  case 2: return -1;
  case 3: return 0;
  case 4: return 1;
  else    return 5;
  end;
end;

-- A waiting link is held for its words in the buffer write queue
ruleset arrival: 0..5; configuration: 0..2; picking: boolean; draining: boolean;
        waiting: boolean do
  rule "edge"
    -- Inputs that the cycle can take, leaving queue room for the pick
      (arrival = 0 | exists s: slot_t do free[s] end)
    & (configuration = 0 | !configuration_pending())
    & (  (arrival = 0 & configuration = 0)
       |   queue_count + (arrival > 0 ? 1 : 0) + (configuration > 0 ? 1 : 0)
         + (pick.valid ? 1 : 0) < QUEUE_DEPTH)
    & (!picking | due.valid)
    & (!draining | release_count > 0)
    & (!waiting | (port_open() & queue_count > 0 & queue[0].kind = LINK))
  ==>
  var
    old_stage:    array[stage_t] of register_t;
    old_newest:   result_t;
    old_forward:  boolean;
    old_array:    row_t;
    old_due:      record valid: boolean; slot: slot_t; seq: seq_t; end;
    issuing:      boolean;
    writing_back: boolean;
    writing:      boolean;
    notified:     boolean;
    row:          row_t;
    message:      notify_t;
    entry:        access_t;
    slot:         slot_t;
    taken:        boolean;
  begin
    old_stage := stage;
    old_newest := newest;
    old_forward := forward;
    old_array := array_row;
    old_due := due;
    issuing := port_open() & queue_count > 0 & !waiting;
    writing_back := write_back();
    assert !(stage[1].valid & port_write.valid) "read sampled at the edge of a write";
    cover "request ready 3 cycles after an issue"
      queue_count > 0 & stage[3].valid & !writing_back & !stage[1].valid;

    -- Write lands
    if port_write.valid then
      array_row := port_write.data;
    end;

    -- Write-back into the input registers
    if writing_back then
      port_write.valid := true;
      port_write.data := old_newest.data;
    else
      port_write.valid := false;
      undefine port_write.data;
    end;

    -- Modify stage
    message.valid := false;
    undefine message.present;
    undefine message.slot;
    undefine message.seq;
    if old_stage[STAGES].valid then
      row := old_stage[STAGES].data;
      assert same_row(row, golden) "modify stage sees a stale row";
      modify(old_stage[STAGES].access, row, message, writing);
      if !writing then
        assert same_row(row, golden) "row changed without a write-back";
      end;
      golden := row;
      newest.valid := true;
      newest.data := row;
      final.valid := true;
      final.write := writing;
    else
      final.valid := false;
      undefine final.write;
    end;

    -- Row select in stage 3
    stage[4] := old_stage[3];
    if old_stage[3].valid & old_forward then
      stage[4].data := old_newest.data;
    end;

    -- Forwarding select for stage 3
    forward := old_stage[2].valid & forwarded(old_stage[4], old_newest);
    stage[3] := old_stage[2];

    -- Macro read, kept only for a stage 3 that will take rdata
    stage[2] := old_stage[1];
    if old_stage[1].valid & !forwarded(stage[4], newest) then
      stage[2].data := old_array;
    end;

    -- Issue
    if issuing then
      stage[1].valid := true;
      stage[1].access := queue[0];
      undefine stage[1].data;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    else
      cover "request held by a write-back" queue_count > 0 & writing_back;
      stage[1].valid := false;
      undefine stage[1].access;
      undefine stage[1].data;
    end;

    -- Head notification reaches the due entry
    notified := notify_pipe[NOTIFY_DELAY].valid;
    if notify_pipe[NOTIFY_DELAY].valid & notify_pipe[NOTIFY_DELAY].present then
      due.valid := true;
      due.slot := notify_pipe[NOTIFY_DELAY].slot;
      due.seq := notify_pipe[NOTIFY_DELAY].seq;
    elsif notify_pipe[NOTIFY_DELAY].valid then
      due.valid := false;
      undefine due.slot;
      undefine due.seq;
    end;
    for n: 2..NOTIFY_DELAY do
      notify_pipe[NOTIFY_DELAY + 2 - n] := notify_pipe[NOTIFY_DELAY + 1 - n];
    end;
    notify_pipe[1] := message;

    -- New link, from the packet's last word
    if arrival > 0 then
      assert queue_count < QUEUE_DEPTH "access queue overflow";
      taken := false;
      for s: slot_t do
        if free[s] & !taken then
          slot := s;
          taken := true;
        end;
      end;
      free[slot] := false;
      descriptor[slot] := (golden.expected + arrival_gap(arrival) + SEQUENCE) % SEQUENCE;
      entry.kind := LINK;
      entry.slot := slot;
      entry.seq := descriptor[slot];
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    end;

    -- Pick register into the queue while it has room, then a new pick
    if pick.valid & queue_count < QUEUE_DEPTH then
      entry.kind := RELEASE;
      entry.slot := pick.slot;
      entry.seq := pick.seq;
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
      pick.valid := false;
      undefine pick.slot;
      undefine pick.seq;
    end;
    -- A notification written at the edge of a pick is newer and stays
    if picking & !pick.valid & releases_in_flight() + release_count < RELEASE_DEPTH then
      pick.valid := true;
      pick.slot := old_due.slot;
      pick.seq := old_due.seq;
      if !notified then
        due.valid := false;
        undefine due.slot;
        undefine due.seq;
      end;
    end;

    -- Configuration request
    if configuration > 0 then
      assert queue_count < QUEUE_DEPTH "access queue overflow";
      undefine entry;
      if configuration = 1 then
        entry.kind := FLUSH;
        entry.seq := 0;
      else
        entry.kind := WRITE;
        entry.seq := (golden.expected + SEQUENCE - 2) % SEQUENCE;
      end;
      queue[queue_count] := entry;
      queue_count := queue_count + 1;
    end;

    -- Egress reads the last word of the oldest release
    if draining then
      free_slot(release_queue[0].slot);
      for i: 0..RELEASE_DEPTH-2 do
        if i + 1 < release_count then
          release_queue[i] := release_queue[i + 1];
        else
          undefine release_queue[i];
        end;
      end;
      undefine release_queue[RELEASE_DEPTH-1];
      release_count := release_count - 1;
    end;

    -- Flush hold: wait for the due entry, then for the picks made until then
    if hold_timer > 0 then
      hold_timer := hold_timer - 1;
      if hold_timer = 0 then
        hold_counting := true;
        hold_count := releases_in_flight();
      end;
    elsif hold_counting & hold_count = 0 then
      for s: slot_t do
        if held[s] then
          held[s] := false;
          free[s] := true;
        end;
      end;
      hold_counting := false;
    end;

    normalize();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every slot has exactly one owner"
  forall s: slot_t do owners(s) = 1 end;

invariant "array matches the reference once writes have landed"
  (!write_back() & !port_write.valid) -> same_row(array_row, golden);

invariant "window holds the packets its positions name"
  forall p: position_t do
    golden.present[p] ->
      (  descriptor[golden.pointer[p]] % WINDOW = p
       & signed_gap(descriptor[golden.pointer[p]], golden.expected) >= 0
       & signed_gap(descriptor[golden.pointer[p]], golden.expected) < WINDOW)
  end;

invariant "a non-empty window has a release on its way"
  !empty(golden) ->
    (  due.valid
     | (exists n: 1..NOTIFY_DELAY do notify_pipe[n].valid end)
     | releases_in_flight() > 0);

invariant "a full buffer can drain"
  (forall s: slot_t do !free[s] end) ->
    (  release_count > 0
     | (exists s: slot_t do held[s] | link_in_flight(s) > 0 end)
     | (!empty(golden) & (due.valid | releases_in_flight() > 0
                          | exists n: 1..NOTIFY_DELAY do notify_pipe[n].valid end)));

-- Access spacing
invariant "accesses are at least 2 cycles apart"
  HOLD_AFTER_ISSUE ->
    (  (forall k: 1..STAGES-1 do !(stage[k].valid & stage[k+1].valid) end)
     & !(stage[STAGES].valid & final.valid));

invariant "no two accesses in flight are 3 cycles apart"
  CHECK_SPACING -> (!(stage[1].valid & stage[4].valid) & !(stage[2].valid & final.valid));

invariant "the port is open 2 cycles after an issue"
  CHECK_SPACING -> (stage[2].valid -> port_open());
