-- ============================================================================
-- rmw_pipeline.m
-- Receive context read-modify-write pipeline, cycle by cycle
-- ============================================================================
--
-- One flow, three slots, a window of four and sequence numbers modulo 16, as
-- in the message model. One rule is one core_clk edge. The context SRAM has
-- one port and the wrapper's timing: an access registered into the input
-- registers (stage I) is sampled by the macro at the next edge (S), is in
-- the read register after the one after (D), is modified in that cycle and
-- registered for the write (W), and lands in the array at the following
-- edge. A read may not be sampled at the edge where a write lands, so an
-- access issues only while D is empty. The modify stage takes the newest row
-- from W, else from the write that landed at the last edge (L), else from
-- the read register.
--
-- Around the pipeline: the ordered access queue (links, picks, then
-- configuration when they arrive in one cycle), head notifications reaching
-- the due entry two edges after the modify stage, the pick register, the
-- release queue and the flush hold.
--
-- Left out: other flows (the forwarding compare on the flow number is
-- always true here), release times (a due entry may be picked at any edge),
-- the 500 ns wait (checked in the message model), counters, words and the
-- buffer. Arriving packets carry one of five gaps from the expected number,
-- which reach every outcome of the link rules. Configuration is one flush or
-- one expected-number write at a time.
--
-- Set FORWARD_LANDED or FLUSH_HOLD to false to see the counterexamples that
-- led to each rule.

-- Sizes
const
  SLOTS:         3;
  WINDOW:        4;
  SEQUENCE:      16;
  HALF:          8;
  QUEUE_DEPTH:   3;
  RELEASE_DEPTH: 2;
  NOTIFY_DELAY:  2;

  -- Rules under test
  FORWARD_LANDED: true;
  FLUSH_HOLD:     true;

type
  slot_t:     0..SLOTS-1;
  seq_t:      0..SEQUENCE-1;
  gap_t:      -HALF..HALF-1;
  position_t: 0..WINDOW-1;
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

  stage_t: record
    valid:  boolean;
    access: access_t;
    data:   row_t;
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
  array_row:    row_t;
  golden:       row_t;

  -- Pipeline
  issue:        stage_t;
  sample:       stage_t;
  read:         stage_t;
  write:        record valid: boolean; data: row_t; end;
  landed:       record valid: boolean; data: row_t; end;

  -- Ordered access queue
  queue:        array[0..QUEUE_DEPTH-1] of access_t;
  queue_count:  0..QUEUE_DEPTH;

  -- Slots
  free:         array[slot_t] of boolean;
  held:         array[slot_t] of boolean;
  hold_timer:   0..NOTIFY_DELAY+1;
  hold_count:   0..RELEASE_DEPTH+1;
  hold_counting: boolean;
  descriptor:   array[slot_t] of seq_t;

  -- release_time and release_sched
  notify_pipe:  array[1..NOTIFY_DELAY] of notify_t;
  due:          record valid: boolean; slot: slot_t; seq: seq_t; end;
  pick:         record valid: boolean; slot: slot_t; seq: seq_t; end;
  release_queue: array[0..RELEASE_DEPTH-1] of entry_t;
  release_count: 0..RELEASE_DEPTH;

  -- Order check
  last_out:     record valid: boolean; seq: seq_t; end;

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

function releases_in_flight(): 0..QUEUE_DEPTH+4;
var
  count: 0..QUEUE_DEPTH+4;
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
  if issue.valid & issue.access.kind = RELEASE then
    count := count + 1;
  end;
  if sample.valid & sample.access.kind = RELEASE then
    count := count + 1;
  end;
  if read.valid & read.access.kind = RELEASE then
    count := count + 1;
  end;
  return count;
end;

function configuration_pending(): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do
            i < queue_count & (queue[i].kind = FLUSH | queue[i].kind = WRITE) end)
       | (issue.valid & (issue.access.kind = FLUSH | issue.access.kind = WRITE))
       | (sample.valid & (sample.access.kind = FLUSH | sample.access.kind = WRITE))
       | (read.valid & (read.access.kind = FLUSH | read.access.kind = WRITE));
end;

function link_in_flight(s: slot_t): 0..QUEUE_DEPTH+3;
var
  count: 0..QUEUE_DEPTH+3;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].kind = LINK & queue[i].slot = s then
        count := count + 1;
      end;
    end;
  end;
  if issue.valid & issue.access.kind = LINK & issue.access.slot = s then
    count := count + 1;
  end;
  if sample.valid & sample.access.kind = LINK & sample.access.slot = s then
    count := count + 1;
  end;
  if read.valid & read.access.kind = LINK & read.access.slot = s then
    count := count + 1;
  end;
  return count;
end;

function owners(s: slot_t): 0..12;
var
  count: 0..12;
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

procedure modify(access: access_t; var row: row_t; var message: notify_t);
var
  gap:      gap_t;
  old_head: 0..WINDOW;
  k:        0..WINDOW;
  position: position_t;
  accept:   boolean;
  was_synced: boolean;
begin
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
  if sample.valid then
    shift_row(sample.data, shift);
  end;
  if read.valid then
    shift_row(read.data, shift);
  end;
  if write.valid then
    shift_row(write.data, shift);
  end;
  if landed.valid then
    shift_row(landed.data, shift);
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].seq := (queue[i].seq - shift + SEQUENCE) % SEQUENCE;
    end;
  end;
  if issue.valid then
    issue.access.seq := (issue.access.seq - shift + SEQUENCE) % SEQUENCE;
  end;
  if sample.valid then
    sample.access.seq := (sample.access.seq - shift + SEQUENCE) % SEQUENCE;
  end;
  if read.valid then
    read.access.seq := (read.access.seq - shift + SEQUENCE) % SEQUENCE;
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
  issue.valid := false;
  undefine issue.access;
  undefine issue.data;
  sample := issue;
  read := issue;
  write.valid := false;
  undefine write.data;
  landed := write;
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

ruleset arrival: 0..5; configuration: 0..2; picking: boolean; draining: boolean do
  rule "edge"
    -- Inputs that the cycle can take, leaving queue room for the pick
      (arrival = 0 | exists s: slot_t do free[s] end)
    & (configuration = 0 | !configuration_pending())
    & (  (arrival = 0 & configuration = 0)
       |   queue_count + (arrival > 0 ? 1 : 0) + (configuration > 0 ? 1 : 0)
         + (pick.valid ? 1 : 0) < QUEUE_DEPTH)
    & (!picking | due.valid)
    & (!draining | release_count > 0)
  ==>
  var
    old_write:  record valid: boolean; data: row_t; end;
    old_landed: record valid: boolean; data: row_t; end;
    old_read:   stage_t;
    old_array:  row_t;
    old_due:    record valid: boolean; slot: slot_t; seq: seq_t; end;
    notified:   boolean;
    row:        row_t;
    message:    notify_t;
    entry:      access_t;
    slot:       slot_t;
    taken:      boolean;
  begin
    old_write := write;
    old_landed := landed;
    old_read := read;
    old_array := array_row;
    old_due := due;
    assert !(issue.valid & write.valid) "read sampled at the edge of a write";

    -- Write lands
    if write.valid then
      array_row := write.data;
      landed := write;
    else
      landed.valid := false;
      undefine landed.data;
    end;
    if !FORWARD_LANDED then
      old_landed.valid := false;
    end;

    -- Modify stage
    message.valid := false;
    undefine message.present;
    undefine message.slot;
    undefine message.seq;
    if old_read.valid then
      if old_write.valid then
        row := old_write.data;
      elsif old_landed.valid then
        row := old_landed.data;
      else
        row := old_read.data;
      end;
      assert same_row(row, golden) "modify stage sees a stale row";
      modify(old_read.access, row, message);
      golden := row;
      write.valid := true;
      write.data := row;
    else
      write.valid := false;
      undefine write.data;
    end;

    -- Read register and sample
    read := sample;
    sample := issue;
    if sample.valid then
      sample.data := old_array;
    end;

    -- Issue while no write is due at the next edge
    if queue_count > 0 & !old_read.valid then
      issue.valid := true;
      issue.access := queue[0];
      undefine issue.data;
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
      issue.valid := false;
      undefine issue.access;
      undefine issue.data;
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

    -- Pick register into the queue, then a new pick
    if pick.valid then
      assert queue_count < QUEUE_DEPTH "access queue overflow";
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
    if picking & releases_in_flight() + release_count < RELEASE_DEPTH then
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
        entry.slot := 0;
        entry.seq := 0;
      else
        entry.kind := WRITE;
        entry.slot := 0;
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
  (!write.valid & !read.valid & !sample.valid & !issue.valid) -> same_row(array_row, golden);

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
