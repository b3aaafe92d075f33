-- Datagram index pipeline

const
  -- sizes, one bucket per bank
  TRACKERS: 2;
  BANKS: 2;
  WAYS: 2;
  KEYS: 2;

  -- time in gtime steps; a tracker may see HOLD_TICKS steps between its
  -- index answer and its last write
  THRESHOLD: 1;
  MARGIN: 1;
  HOLD_TICKS: 1;

  -- port 0 flushes of one run
  FLUSHES: 1;

  -- A fault is selected with BROKEN, which must stay 0 in the checked model.
  -- 1  the next operation reads before the previous one has written
  -- 2  the port A check covers only the sweep's read and write cycles
  -- 3  the sweep write is not dropped when port A reads the bucket in that cycle
  -- 4  the port A check starts after the sweep's read cycle
  -- 5  port A uses fixed priority instead of round robin
  -- 6  an entry is free as soon as it times out (no margin)
  -- 7  the index key leaves out the port
  -- 8  a port flush bumps the epoch without waiting for the tracker

  -- SWEEP_CHECK false leaves out the sweep's own check, so that variant 2 is
  -- caught by the lookups that follow it.
  BROKEN: 0;
  SWEEP_CHECK: true;

  FREE_AGE: (BROKEN = 6) ? THRESHOLD : THRESHOLD + MARGIN;
  AGE_LIMIT: THRESHOLD + MARGIN;
  ALL_KEYS: TRACKERS * KEYS;

type
  Tracker: 0..TRACKERS-1;
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Key: 0..ALL_KEYS-1;
  KeyChoice: 0..KEYS-1;
  Age: 0..AGE_LIMIT;
  Epoch: 0..1;
  Wait: 0..TRACKERS;
  HoldTicks: 0..HOLD_TICKS;

  Slot: record
    bank: Bank;
    way: Way;
  end;

  Entry: record
    valid: boolean;
    port: Tracker;
    key: Key;
    epoch: Epoch;
    age: Age;
    stale: boolean;
  end;

  Snapshot: record
    entry: Entry;
    unknown: boolean;
  end;

  Operation: enum { OP_LOOKUP, OP_INSERT, OP_DELETE };

  Command: record
    active: boolean;
    tracker: Tracker;
    operation: Operation;
    key: Key;
    slot: Slot;
  end;

  Decide: record
    active: boolean;
    command: Command;
    data: array [Bank] of array [Way] of Snapshot;
  end;

  Write: record
    active: boolean;
    slot: Slot;
    entry: Entry;
    operation: Operation;
    tracker: Tracker;
    key: Key;
  end;

  SweepDecide: record
    active: boolean;
    bank: Bank;
    touched: boolean;
    data: array [Way] of Snapshot;
  end;

  SweepWrite: record
    active: boolean;
    bank: Bank;
    touched: boolean;
    erase: array [Way] of boolean;
    unknown: array [Way] of boolean;
  end;

  Present: record
    present: boolean;
    age: Age;
  end;

  Phase: enum { IDLE, REQUEST, WAIT, HOLD, ABORTED_REQUEST, ABORTED };

  TrackerState: record
    phase: Phase;
    key: Key;
    operation: Operation;
    slot: Slot;
    ticks: HoldTicks;
    waited: Wait;
  end;

  Witness: enum { SEEN_DROP_AFTER_WRITE, SEEN_DROP_AFTER_READ, SEEN_EXPIRE, SEEN_CLAIM,
                  SEEN_FULL, SEEN_WAIT, SEEN_MATCH, SEEN_HOLD_TICK, SEEN_ABORTED,
                  SEEN_ABORTED_REQUEST };

  -- Choice of each tracker in one cycle
  Action: enum { ACT_NONE, ACT_LOOKUP_FIRST, ACT_LOOKUP_SECOND, ACT_FINISH, ACT_DELETE };

var
  table: array [Bank] of array [Way] of Entry;
  epoch: array [Tracker] of Epoch;
  flush_request: array [Tracker] of boolean;
  flushes_left: 0..FLUSHES;

  read_stage: Command;
  decide_stage: Decide;
  write_stage: Write;
  last_grant: Tracker;

  sweep_read: boolean;
  sweep_read_bank: Bank;
  sweep_decide: SweepDecide;
  sweep_write: SweepWrite;
  sweep_next: Bank;

  tracker: array [Tracker] of TrackerState;

  -- ghost: an inserted key and the age its entry must have
  inserted: array [Tracker] of array [KeyChoice] of Present;

-- Functions

-- Every witness must be hit, so a passing run is not vacuous
procedure Saw(event: Witness);
begin
  switch event
  case SEEN_DROP_AFTER_WRITE: cover "a sweep write is dropped after a port A write" true;
  case SEEN_DROP_AFTER_READ:  cover "a sweep write is dropped for a port A read in its cycle" true;
  case SEEN_EXPIRE:           cover "the sweep clears an expired entry" true;
  case SEEN_CLAIM:            cover "an insert claims an expired entry" true;
  case SEEN_FULL:             cover "an insert finds no free candidate" true;
  case SEEN_WAIT:             cover "a tracker waits behind the other one" true;
  case SEEN_MATCH:            cover "a lookup matches" true;
  case SEEN_HOLD_TICK:        cover "gtime advances while a tracker holds a slot" true;
  case SEEN_ABORTED:          cover "a port flush meets an operation in the pipeline" true;
  case SEEN_ABORTED_REQUEST:  cover "a port flush meets a request in the receive register" true;
  endswitch;
end;

function KeyOf(t: Tracker; choice: KeyChoice): Key;
begin
  return (BROKEN = 7) ? choice : t * KEYS + choice;
end;

function ChoiceOf(k: Key): KeyChoice;
begin
  return k % KEYS;
end;

function SameKey(e: Entry; t: Tracker; k: Key): boolean;
begin
  return e.valid & e.key = k & (e.port = t | BROKEN = 7);
end;

function Live(e: Entry): boolean;
begin
  return e.valid & e.epoch = epoch[e.port] & e.age < THRESHOLD;
end;

function Free(e: Entry): boolean;
begin
  return !e.valid | (e.epoch = epoch[e.port] & e.age >= FREE_AGE);
end;

function Expired(e: Entry): boolean;
begin
  return e.valid & (e.epoch != epoch[e.port] | e.age >= FREE_AGE);
end;

-- A tracker inside its descriptor read-modify-write, or with the DELETE that
-- ends it still on the way, is bound by the time budget. A DELETE left in the
-- receive register by a flush is granted within tens of cycles, so it keeps
-- the budget too.
function Timed(t: Tracker): boolean;
begin
  return tracker[t].phase = HOLD
       | ((tracker[t].phase = REQUEST | tracker[t].phase = WAIT
           | tracker[t].phase = ABORTED_REQUEST)
          & tracker[t].operation = OP_DELETE);
end;

function Holds(t: Tracker; b: Bank; w: Way): boolean;
begin
  return Timed(t) & tracker[t].slot.bank = b & tracker[t].slot.way = w;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearCommand(var c: Command);
begin
  undefine c;
  c.active := false;
end;

procedure AgeEntry(var e: Entry);
begin
  if e.valid & e.age < AGE_LIMIT then
    e.age := e.age + 1;
  endif;
end;

procedure EndJob(t: Tracker);
begin
  undefine tracker[t];
  tracker[t].phase := IDLE;
  tracker[t].waited := 0;
end;

-- Forget an inserted key whose entry leaves the table
procedure Forget(e: Entry);
begin
  if e.valid then
    inserted[e.port][ChoiceOf(e.key)].present := false;
    undefine inserted[e.port][ChoiceOf(e.key)].age;
  endif;
end;

-- Port A decision on the data read one cycle earlier
procedure DecidePortA(var response_slot: Slot; var found: boolean; var next_write: Write);
var c: Command; e: Entry; chosen: boolean; seen: Present;
begin
  c := decide_stage.command;
  found := false;
  chosen := false;
  undefine response_slot;
  undefine next_write;
  next_write.active := false;

  for b: Bank do
    for w: Way do
      assert !decide_stage.data[b][w].unknown
             "port A decided on an entry that port B wrote in its read cycle";
    endfor;
  endfor;

  switch c.operation
  case OP_LOOKUP:
    for b: Bank do
      for w: Way do
        e := decide_stage.data[b][w].entry;
        if SameKey(e, c.tracker, c.key) & Live(e) then
          assert !found "lookup matched two live slots";
          Saw(SEEN_MATCH);
          found := true;
          response_slot.bank := b;
          response_slot.way := w;
        endif;
      endfor;
    endfor;
    seen := inserted[c.tracker][ChoiceOf(c.key)];
    if seen.present & BROKEN != 7 then
      assert found | seen.age >= THRESHOLD "a lookup missed a completed insert";
    endif;

  case OP_INSERT:
    for b: Bank do
      for w: Way do
        e := decide_stage.data[b][w].entry;
        if !chosen & Free(e) then
          chosen := true;
          response_slot.bank := b;
          response_slot.way := w;
        endif;
      endfor;
    endfor;
    if !chosen then
      Saw(SEEN_FULL);
    endif;
    if chosen then
      found := true;
      next_write.active := true;
      next_write.slot := response_slot;
      next_write.entry.valid := true;
      next_write.entry.port := c.tracker;
      next_write.entry.key := c.key;
      next_write.entry.epoch := epoch[c.tracker];
      next_write.entry.age := 0;
      next_write.entry.stale := false;
    endif;

  case OP_DELETE:
    found := true;
    response_slot := c.slot;
    next_write.active := true;
    next_write.slot := c.slot;
    ClearEntry(next_write.entry);
  endswitch;

  if next_write.active then
    next_write.operation := c.operation;
    next_write.tracker := c.tracker;
    next_write.key := c.key;
  endif;
end;

-- Check a port A write against the entry it replaces, then make it
procedure PortAWrite();
var b: Bank; w: Way; old: Entry;
begin
  b := write_stage.slot.bank;
  w := write_stage.slot.way;
  old := table[b][w];
  if write_stage.operation = OP_INSERT then
    assert !Live(old) "insert overwrote a live entry";
    for t: Tracker do
      assert t = write_stage.tracker | !Holds(t, b, w)
             "insert claimed a slot that another tracker still holds";
    endfor;
    if old.valid then
      Saw(SEEN_CLAIM);
    endif;
    Forget(old);
    if write_stage.entry.epoch = epoch[write_stage.tracker] then
      inserted[write_stage.tracker][ChoiceOf(write_stage.key)].present := true;
      inserted[write_stage.tracker][ChoiceOf(write_stage.key)].age := 0;
    endif;
  else
    assert SameKey(old, write_stage.tracker, write_stage.key)
           & (old.port = write_stage.tracker | BROKEN = 7)
           "DELETE reached a slot that another key owns";
    Forget(old);
  endif;
  table[b][w] := write_stage.entry;
end;

startstate "empty"
begin
  for b: Bank do
    for w: Way do
      ClearEntry(table[b][w]);
    endfor;
  endfor;
  for t: Tracker do
    epoch[t] := 0;
    flush_request[t] := false;
    EndJob(t);
    for c: KeyChoice do
      undefine inserted[t][c];
      inserted[t][c].present := false;
    endfor;
  endfor;
  flushes_left := FLUSHES;
  ClearCommand(read_stage);
  undefine decide_stage;
  decide_stage.active := false;
  undefine write_stage;
  write_stage.active := false;
  last_grant := TRACKERS - 1;
  sweep_read := true;
  sweep_read_bank := 0;
  undefine sweep_decide;
  sweep_decide.active := false;
  undefine sweep_write;
  sweep_write.active := false;
  sweep_next := 1 % BANKS;
  if FLUSHES = 0 then
    Saw(SEEN_ABORTED);
    Saw(SEEN_ABORTED_REQUEST);
  endif;

  -- with one key per tracker the inserting tracker holds at most one entry
  -- that is not free, so the table cannot fill
  if KEYS = 1 then
    Saw(SEEN_FULL);
  endif;
end;

-- One clock cycle

-- An entry read in the cycle that the other port writes it is taken as
-- undefined, because the ECP5 block RAM does not specify a collision between
-- its ports. Two writes to one entry in one cycle leave it undefined as well.
ruleset first: Action; second: Action; tick: boolean; flush: boolean do
  rule "cycle"
    (forall t: Tracker do
       (t = 0 ? first : second) = ACT_NONE
       | (tracker[t].phase = IDLE & !flush_request[t]
          & ((t = 0 ? first : second) = ACT_LOOKUP_FIRST
             | ((t = 0 ? first : second) = ACT_LOOKUP_SECOND & KEYS > 1)))
       | (tracker[t].phase = HOLD
          & ((t = 0 ? first : second) = ACT_FINISH | (t = 0 ? first : second) = ACT_DELETE))
     endforall)
    & (!tick | forall t: Tracker do !Timed(t) | tracker[t].ticks < HOLD_TICKS endforall)
    & (!flush | (flushes_left > 0 & !flush_request[0]))
  ==>
  var
    action: Action;
    grant: boolean;
    granted: Tracker;
    response_slot: Slot;
    found: boolean;
    next_write: Write;
    next_decide: Decide;
    next_sweep_decide: SweepDecide;
    next_sweep_write: SweepWrite;
    port_b_writes: array [Way] of boolean;
    port_a_writes: boolean;
    port_a_bank: Bank;
    port_a_way: Way;
    dropped: boolean;
    t: Tracker;
    e: Entry;
  begin
    -- Port A decision, answered to the tracker in the same cycle
    if decide_stage.active then
      DecidePortA(response_slot, found, next_write);
      t := decide_stage.command.tracker;
      if tracker[t].phase = ABORTED then
        EndJob(t);
      elsif decide_stage.command.operation = OP_LOOKUP | decide_stage.command.operation = OP_INSERT then
        if found then
          tracker[t].phase := HOLD;
          tracker[t].slot := response_slot;
          tracker[t].ticks := 0;
        elsif decide_stage.command.operation = OP_LOOKUP then
          tracker[t].phase := REQUEST;
          tracker[t].operation := OP_INSERT;
        else
          EndJob(t);
        endif;
      else
        EndJob(t);
      endif;
    else
      undefine next_write;
      next_write.active := false;
    endif;

    -- Port B decision
    undefine next_sweep_write;
    next_sweep_write.active := false;
    if sweep_decide.active then
      next_sweep_write.active := true;
      next_sweep_write.bank := sweep_decide.bank;
      next_sweep_write.touched := sweep_decide.touched;
      for w: Way do
        next_sweep_write.unknown[w] := sweep_decide.data[w].unknown;
        next_sweep_write.erase[w] := sweep_decide.data[w].unknown
                                     | Expired(sweep_decide.data[w].entry);
      endfor;
    endif;

    -- Port B write, dropped after a port A access to the same bucket
    port_a_writes := write_stage.active;
    if port_a_writes then
      port_a_bank := write_stage.slot.bank;
      port_a_way := write_stage.slot.way;
    endif;
    dropped := true;
    for w: Way do
      port_b_writes[w] := false;
    endfor;
    if sweep_write.active then
      dropped := sweep_write.touched
                 | (port_a_writes & port_a_bank = sweep_write.bank)
                 | (read_stage.active & BROKEN != 3);
      if exists w: Way do sweep_write.erase[w] endexists then
        if sweep_write.touched | (port_a_writes & port_a_bank = sweep_write.bank) then
          Saw(SEEN_DROP_AFTER_WRITE);
        elsif read_stage.active then
          Saw(SEEN_DROP_AFTER_READ);
        endif;
      endif;
      if !dropped then
        for w: Way do
          if sweep_write.erase[w] then
            e := table[sweep_write.bank][w];
            assert !sweep_write.unknown[w] "sweep acted on an entry that port A wrote in its read cycle";
            assert !e.valid | Expired(e) | !SWEEP_CHECK "sweep cleared a live entry";
            assert !(port_a_writes & port_a_bank = sweep_write.bank & port_a_way = w)
                   "both ports wrote one entry in the same cycle";
            port_b_writes[w] := true;
          endif;
        endfor;
      endif;
    endif;

    -- Block RAM reads see the contents before this cycle's writes
    undefine next_decide;
    next_decide.active := false;
    if read_stage.active then
      next_decide.active := true;
      next_decide.command := read_stage;
      for b: Bank do
        for w: Way do
          next_decide.data[b][w].entry := table[b][w];
          next_decide.data[b][w].unknown := sweep_write.active & sweep_write.bank = b & port_b_writes[w];
        endfor;
      endfor;
    endif;
    undefine next_sweep_decide;
    next_sweep_decide.active := false;
    if sweep_read then
      next_sweep_decide.active := true;
      next_sweep_decide.bank := sweep_read_bank;
      next_sweep_decide.touched := port_a_writes & port_a_bank = sweep_read_bank & BROKEN != 4;
      for w: Way do
        next_sweep_decide.data[w].entry := table[sweep_read_bank][w];
        next_sweep_decide.data[w].unknown := port_a_writes & port_a_bank = sweep_read_bank & port_a_way = w;
      endfor;
    endif;

    -- Writes
    if port_a_writes then
      PortAWrite();
      if sweep_decide.active & sweep_decide.bank = port_a_bank & BROKEN != 2 then
        next_sweep_write.touched := true;
      endif;
    endif;
    for w: Way do
      if port_b_writes[w] then
        if Expired(table[sweep_write.bank][w]) then
          Saw(SEEN_EXPIRE);
          Forget(table[sweep_write.bank][w]);
        endif;
        ClearEntry(table[sweep_write.bank][w]);
      endif;
    endfor;

    -- Tracker actions; the descriptor write-back lands when the hold ends
    for u: Tracker do
      action := (u = 0) ? first : second;
      switch action
      case ACT_LOOKUP_FIRST, ACT_LOOKUP_SECOND:
        tracker[u].phase := REQUEST;
        tracker[u].operation := OP_LOOKUP;
        tracker[u].key := KeyOf(u, (action = ACT_LOOKUP_FIRST) ? 0 : KEYS - 1);
        tracker[u].waited := 0;
      case ACT_FINISH, ACT_DELETE:
        e := table[tracker[u].slot.bank][tracker[u].slot.way];
        assert (SameKey(e, u, tracker[u].key) & (e.port = u | BROKEN = 7))
               | (write_stage.active & write_stage.slot.bank = tracker[u].slot.bank
                  & write_stage.slot.way = tracker[u].slot.way)
               "descriptor write-back reached a slot that another key owns";
        if action = ACT_FINISH then
          EndJob(u);
        else
          tracker[u].phase := REQUEST;
          tracker[u].operation := OP_DELETE;
          tracker[u].waited := 0;
        endif;
      else
      endswitch;
    endfor;

    -- Port flush of port 0: the tracker gives up its work, then the epoch
    -- moves on. A request in the receive register is still granted.
    if flush then
      flushes_left := flushes_left - 1;
      flush_request[0] := true;
    endif;
    for u: Tracker do
      if flush_request[u] then
        if BROKEN != 8 then
          if tracker[u].phase = HOLD then
            EndJob(u);
          elsif tracker[u].phase = REQUEST then
            Saw(SEEN_ABORTED_REQUEST);
            tracker[u].phase := ABORTED_REQUEST;
          elsif tracker[u].phase = WAIT then
            Saw(SEEN_ABORTED);
            tracker[u].phase := ABORTED;
          endif;
        endif;
        if tracker[u].phase = IDLE | BROKEN = 8 then
          for b: Bank do
            for w: Way do
              if table[b][w].valid & table[b][w].port = u then
                table[b][w].stale := true;
              endif;
            endfor;
          endfor;
          for c: KeyChoice do
            undefine inserted[u][c];
            inserted[u][c].present := false;
          endfor;
          epoch[u] := 1 - epoch[u];
          flush_request[u] := false;
        endif;
      endif;
    endfor;

    -- Port A arbiter: a new operation reads only after the last one has written
    grant := false;
    undefine granted;
    if (!read_stage.active | BROKEN = 1) & !decide_stage.active then
      for step: 1..TRACKERS do
        if !grant then
          t := (BROKEN = 5) ? step - 1 : (last_grant + step) % TRACKERS;
          if tracker[t].phase = REQUEST | tracker[t].phase = ABORTED_REQUEST then
            grant := true;
            granted := t;
          endif;
        endif;
      endfor;
    endif;
    if grant then
      for u: Tracker do
        if (tracker[u].phase = REQUEST | tracker[u].phase = ABORTED_REQUEST) & u != granted then
          Saw(SEEN_WAIT);
          tracker[u].waited := tracker[u].waited + 1;
        endif;
      endfor;
    endif;

    -- Advance the pipelines
    write_stage := next_write;
    decide_stage := next_decide;
    ClearCommand(read_stage);
    if grant then
      last_grant := granted;
      read_stage.active := true;
      read_stage.tracker := granted;
      read_stage.operation := tracker[granted].operation;
      read_stage.key := tracker[granted].key;
      if tracker[granted].operation = OP_DELETE then
        read_stage.slot := tracker[granted].slot;
      endif;
      tracker[granted].phase := (tracker[granted].phase = ABORTED_REQUEST) ? ABORTED : WAIT;
      tracker[granted].waited := 0;
    endif;

    -- the sweep reads the next bucket in the cycle after its write
    sweep_read := sweep_write.active;
    if sweep_read then
      sweep_read_bank := sweep_next;
      sweep_next := (sweep_next + 1) % BANKS;
    else
      undefine sweep_read_bank;
    endif;
    sweep_write := next_sweep_write;
    sweep_decide := next_sweep_decide;

    -- gtime
    if tick then
      for b: Bank do
        for w: Way do
          AgeEntry(table[b][w]);
        endfor;
      endfor;
      if decide_stage.active then
        for b: Bank do
          for w: Way do
            AgeEntry(decide_stage.data[b][w].entry);
          endfor;
        endfor;
      endif;
      if sweep_decide.active then
        for w: Way do
          AgeEntry(sweep_decide.data[w].entry);
        endfor;
      endif;
      for u: Tracker do
        if tracker[u].phase = HOLD then
          Saw(SEEN_HOLD_TICK);
        endif;
        if Timed(u) then
          tracker[u].ticks := tracker[u].ticks + 1;
        endif;
        for c: KeyChoice do
          if inserted[u][c].present & inserted[u][c].age < AGE_LIMIT then
            inserted[u][c].age := inserted[u][c].age + 1;
          endif;
        endfor;
      endfor;
    endif;
  end;
end;

-- Properties

invariant "a key never sits in two live slots"
  forall b1: Bank do forall w1: Way do forall b2: Bank do forall w2: Way do
    (b1 != b2 | w1 != w2) & Live(table[b1][w1]) & Live(table[b2][w2])
    -> table[b1][w1].key != table[b2][w2].key
       | (table[b1][w1].port != table[b2][w2].port & BROKEN != 7)
  endforall endforall endforall endforall;

invariant "a held slot keeps its key"
  forall t: Tracker do
    tracker[t].phase = HOLD ->
      (SameKey(table[tracker[t].slot.bank][tracker[t].slot.way], t, tracker[t].key)
       | (write_stage.active & write_stage.operation = OP_INSERT & write_stage.tracker = t))
  endforall;

invariant "a flushed entry never matches again"
  forall b: Bank do forall w: Way do
    table[b][w].valid & table[b][w].stale -> table[b][w].epoch != epoch[table[b][w].port]
  endforall endforall;

invariant "no tracker waits behind more than one other operation"
  forall t: Tracker do tracker[t].waited <= TRACKERS - 1 endforall;
