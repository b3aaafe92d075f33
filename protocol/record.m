-- Datagram record protocol

const
  -- sizes
  PORTS: 2;
  SLOTS: 2;
  BLOCKS: 1;
  LINK_DEPTH: 3;
  COMMAND_DEPTH: 2;

  -- fragments offered to port 0 and to port 1
  JOBS: 3;
  OTHER_JOBS: 1;

  -- time in gtime steps; a tracker job and a release command may each see
  -- this many steps, and the margin must cover both
  THRESHOLD: 1;
  MARGIN: 2;
  TRACKER_TICKS: 1;
  CONTEXT_TICKS: 1;

  -- events of one run
  FLUSHES: 1;
  RESETS: 1;

  -- A fault is selected with BROKEN, which must stay 0 in the checked model.
  -- 1  an index entry is free as soon as it times out (no margin)
  -- 2  the margin covers the tracker but not the release context
  -- 3  the sweep writes without the port A check
  -- 4  the sweep counts a time-out even when its write is dropped
  -- 5  the tracker sends DELETE before its last write-back
  -- 6  a port flush bumps the epoch without waiting for the tracker
  -- 7  an aborted tracker does not wait for its outstanding read
  -- 8  a storage reset drops release commands without counting their records
  -- 9  a storage reset counts release records as dropped but keeps their commands
  -- 10 an aborted tracker does not wait for the answer to its index request
  -- 11 a sweep pass with a dropped write still frees the port's retired epoch
  -- 12 a storage reset leaves the release contexts running
  -- 13 DELETE and POISON act on any valid entry of their slot
  -- 14 a port flush bumps the epoch while a write of the pair is outside the queue
  -- 15 a DELETE is granted while a write of the pair is outside the queue
  -- 16 the index grants a new job's request during the storage-reset hold
  -- 17 a storage reset clears the index at once and lets every running job continue
  -- 18 the tracker counts dgram_complete on the DELETE answer, and an aborted one counts nothing
  -- 19 the index is cleared while a write of a pair is outside the queue
  -- 20 the index is cleared before every job that was running at the reset has ended
  -- 21 a port flush moves the epoch onto a value that is still retired
  -- 22 a port flush leaves the epoch where it is although the port has inserted since its last move
  -- 23 the index serves the lookups and inserts of a port whose epoch move is owed
  BROKEN: 0;

  FREE_AGE: (BROKEN = 1) ? THRESHOLD : ((BROKEN = 2) ? THRESHOLD + TRACKER_TICKS : THRESHOLD + MARGIN);
  AGE_LIMIT: THRESHOLD + MARGIN;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Block: 0..BLOCKS-1;
  Generation: 1..JOBS;
  Count: 0..JOBS;
  Age: 0..AGE_LIMIT;
  Epoch: 0..1;
  Fragment: 0..1;
  Requester: 0..2*PORTS-1;
  LinkIndex: 0..LINK_DEPTH-1;
  LinkCount: 0..LINK_DEPTH;
  CommandIndex: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;
  TrackerTicks: 0..TRACKER_TICKS;
  ContextTicks: 0..CONTEXT_TICKS;
  Reads: 0..2;
  ResponseIndex: 0..1;

  Walk: enum { WALK_NONE, WALK_PAUSED, WALK_DONE };

  Descriptor: record
    have: array [Fragment] of boolean;
    walk: Walk;
    held: boolean;
    block: Block;
  end;

  Entry: record
    valid: boolean;
    port: Port;
    epoch: Epoch;
    poison: boolean;
    age: Age;
    generation: Generation;
    stale: boolean;
  end;

  Operation: enum { OP_LOOKUP, OP_INSERT, OP_DELETE, OP_POISON };
  Outcome: enum { RESULT_MISS, RESULT_MATCH, RESULT_POISONED, RESULT_SLOT,
                  RESULT_FULL, RESULT_DONE, RESULT_IGNORED };

  IndexMessage: record
    active: boolean;
    operation: Operation;
    outcome: Outcome;
    slot: Slot;
    generation: Generation;
  end;

  Access: enum { DESCRIPTOR_READ, DESCRIPTOR_WRITE, DESCRIPTOR_CREATE,
                 RECORD_WRITE, RECORD_READ, RELEASE_READ };

  Request: record
    source: Requester;
    access: Access;
    slot: Slot;
    block: Block;
    generation: Generation;
    descriptor: Descriptor;
  end;

  Response: record
    active: boolean;
    owner_port: Port;
    owner: Count;
    descriptor: Descriptor;
  end;

  Stored: record
    owner_port: Port;
    owner: Count;
    descriptor: Descriptor;
  end;

  DatagramState: enum { DATAGRAM_NONE, DATAGRAM_LIVE, DATAGRAM_COUNTED };

  Witness: enum { SEEN_CLAIM, SEEN_EXPIRE, SEEN_FLUSH, SEEN_DROPPED_WRITE,
                  SEEN_LATE_WRITE_BACK, SEEN_RESUME, SEEN_RELEASE, SEEN_RING_REFUSED,
                  SEEN_DRAIN, SEEN_RESET_COMMAND, SEEN_BUMP, SEEN_OVERLAP_HELD,
                  SEEN_COMPLETE, SEEN_DELETE_HELD, SEEN_ACK_WITH_WRITE, SEEN_RESET_WRITE,
                  SEEN_HOLD_INSERT, SEEN_FOREIGN_SLOT, SEEN_DRAIN_INDEX, SEEN_SKIP,
                  SEEN_OWED, SEEN_OWED_REFUSED };

  RecordState: enum { RECORD_NONE, RECORD_HELD, RECORD_RELEASING, RECORD_DONE, RECORD_DEAD };

  Phase: enum { IDLE, LOOKUP, INSERT, READ_DESCRIPTOR, READ_RECORD,
                DELETE, WRITE_BACK, POISON, DRAIN };

  Tracker: record
    phase: Phase;
    fragment: Fragment;
    first_walk: Walk;
    slot: Slot;
    generation: Generation;
    created: boolean;
    next: Descriptor;
    reads: Reads;
    waiting_index: boolean;
    timed: boolean;
    ticks: TrackerTicks;
  end;

  Command: record
    generation: Generation;
    block: Block;
    served: boolean;
    ticks: ContextTicks;
  end;

  ContextPhase: enum { CONTEXT_IDLE, CONTEXT_READ };

  Sweep: record
    position: Slot;
    pending: boolean;
    slot: Slot;
    port: Port;
    generation: Generation;
    flushed: boolean;
    port_a_wrote: boolean;
  end;

var
  -- index
  entry: array [Slot] of Entry;
  epoch: array [Port] of Epoch;
  -- One epoch bit gives one value that can be retired. The port has inserted
  -- since its last move (used), its move waits for the retired value (owed),
  -- and the sweep frees the retired value of a pass that started after the
  -- move (pass_retired) if no write of the port's old entries was dropped.
  epoch_used: array [Port] of boolean;
  epoch_owed: array [Port] of boolean;
  retired: array [Port] of 0..1;
  pass_retired: array [Port] of 0..1;
  pass_clean: array [Port] of boolean;
  sweep: Sweep;
  index_request: array [Port] of IndexMessage;
  index_response: array [Port] of IndexMessage;
  storage_hold: boolean;
  running_at_reset: array [Port] of boolean;

  -- trackers and ports
  tracker: array [Port] of Tracker;
  jobs_left: array [Port] of Count;
  flush_request: array [Port] of boolean;
  flush_ack: array [Port] of boolean;
  flushes_left: 0..FLUSHES;
  resets_left: 0..RESETS;

  -- SRAM links and the data they reach
  link: array [Port] of array [LinkIndex] of Request;
  link_count: array [Port] of LinkCount;
  response: array [Requester] of array [ResponseIndex] of Response;
  response_count: array [Requester] of Reads;
  stored: array [Slot] of Stored;
  ring_data: array [Port] of array [Block] of Count;
  ring_age: array [Port] of array [Block] of Age;
  ring_head: array [Port] of Block;

  -- release contexts
  command: array [Port] of array [CommandIndex] of Command;
  command_count: array [Port] of CommandCount;
  context_phase: array [Port] of ContextPhase;
  context_drain: array [Port] of Reads;

  -- accounting
  inserted: array [Port] of Count;
  datagram_state: array [Port] of array [Generation] of DatagramState;
  record_state: array [Port] of array [Generation] of RecordState;

-- Functions

-- Every witness must be hit, so a passing run is not vacuous
procedure Saw(event: Witness);
begin
  switch event
  case SEEN_CLAIM:            cover "an insert claims a timed-out entry" true;
  case SEEN_EXPIRE:           cover "the sweep removes a timed-out entry" true;
  case SEEN_FLUSH:            cover "the sweep removes a flushed entry" true;
  case SEEN_DROPPED_WRITE:    cover "a sweep write is dropped after a port A write" true;
  case SEEN_LATE_WRITE_BACK:  cover "a write-back lands after its datagram timed out" true;
  case SEEN_RESUME:           cover "a walk resumes through a held record" true;
  case SEEN_RELEASE:          cover "a held record is released" true;
  case SEEN_RING_REFUSED:     cover "the ring refuses a young block" true;
  case SEEN_DRAIN:            cover "an aborted tracker discards a read response" true;
  case SEEN_RESET_COMMAND:    cover "a storage reset drops a release command" true;
  case SEEN_BUMP:             cover "a port epoch moves" true;
  case SEEN_SKIP:             cover "a port flush finds no entry of the current epoch" true;
  case SEEN_OWED:             cover "a port epoch move is owed" true;
  case SEEN_OWED_REFUSED:     cover "a request of a port whose move is owed is refused" true;
  case SEEN_OVERLAP_HELD:     cover "an overlap poisons a datagram with a held record" true;
  case SEEN_COMPLETE:         cover "a datagram completes" true;
  case SEEN_DELETE_HELD:      cover "an insert is granted while the other port's DELETE waits for its link" true;
  case SEEN_ACK_WITH_WRITE:   cover "a tracker acknowledges a flush while its write is outside the queue" true;
  case SEEN_RESET_WRITE:      cover "a storage reset finds a write outside the queue" true;
  case SEEN_HOLD_INSERT:      cover "an aborted job's insert is granted before the storage clear" true;
  case SEEN_FOREIGN_SLOT:     cover "a DELETE or POISON finds its slot held by the other port" true;
  case SEEN_DRAIN_INDEX:      cover "an aborted tracker takes the answer to its index request" true;
  endswitch;
end;

-- Events that the configuration cannot reach are marked at the start
function Reachable(event: Witness): boolean;
begin
  switch event
  case SEEN_FLUSH, SEEN_BUMP, SEEN_ACK_WITH_WRITE, SEEN_SKIP:
    return FLUSHES > 0;
  case SEEN_OWED:
    return FLUSHES >= 2 & JOBS >= 2;
  case SEEN_OWED_REFUSED:
    return FLUSHES >= 2 & JOBS >= 3;
  case SEEN_DRAIN:
    return (FLUSHES > 0 | RESETS > 0) & JOBS >= 2;
  case SEEN_DRAIN_INDEX:
    return FLUSHES > 0 | RESETS > 0;
  case SEEN_RESET_COMMAND:
    return RESETS > 0 & JOBS >= 2;
  case SEEN_RESET_WRITE, SEEN_HOLD_INSERT:
    return RESETS > 0;
  case SEEN_FOREIGN_SLOT:
    return (FLUSHES > 0 | RESETS > 0) & JOBS >= 2 & OTHER_JOBS > 0;
  case SEEN_DELETE_HELD:
    return JOBS >= 2 & OTHER_JOBS > 0;
  case SEEN_LATE_WRITE_BACK, SEEN_RESUME, SEEN_RELEASE, SEEN_RING_REFUSED,
       SEEN_OVERLAP_HELD, SEEN_COMPLETE:
    return JOBS >= 2;
  else
    return OTHER_JOBS > 0;
  endswitch;
end;

function ContextOf(p: Port): Requester;
begin
  return PORTS + p;
end;

function Live(s: Slot): boolean;
begin
  return entry[s].valid & entry[s].epoch = epoch[entry[s].port] & entry[s].age < THRESHOLD;
end;

function FreeForInsert(s: Slot): boolean;
begin
  return !entry[s].valid
       | (entry[s].epoch = epoch[entry[s].port] & entry[s].age >= FREE_AGE);
end;

function InIndex(p: Port; g: Generation): boolean;
begin
  return exists s: Slot do entry[s].valid & entry[s].port = p & entry[s].generation = g endexists;
end;

function IsWrite(access: Access): boolean;
begin
  return access = DESCRIPTOR_WRITE | access = DESCRIPTOR_CREATE | access = RECORD_WRITE;
end;

-- The pair knows from its link credits how many of its writes are outside the queue
function LinkHasWrite(p: Port): boolean;
begin
  for i: LinkIndex do
    if i < link_count[p] then
      if IsWrite(link[p][i].access) then return true; endif;
    endif;
  endfor;
  return false;
end;

function WritesOutside(): boolean;
begin
  return exists p: Port do LinkHasWrite(p) endexists;
end;

-- Port A grant through the tracker's receive register
function IndexOpen(p: Port): boolean;
begin
  if storage_hold & !running_at_reset[p] & BROKEN != 16 then
    return false;
  endif;
  if index_request[p].operation = OP_DELETE & LinkHasWrite(p) & BROKEN != 15 then
    return false;
  endif;
  return true;
end;

procedure ClearEntry(s: Slot);
begin
  undefine entry[s];
  entry[s].valid := false;
end;

procedure ClearIndexMessage(var message: IndexMessage);
begin
  undefine message;
  message.active := false;
end;

procedure NoteIndexWrite();
begin
  if sweep.pending then sweep.port_a_wrote := true; endif;
end;

-- Remove a datagram that timed out or was flushed, with its held record
procedure Retire(p: Port; g: Generation);
begin
  if record_state[p][g] = RECORD_HELD then
    record_state[p][g] := RECORD_DEAD;
  endif;
end;

-- Count a removed datagram as complete, timed out or flushed (a poisoned
-- datagram that times out counts nothing more)
procedure CountDatagram(p: Port; g: Generation);
begin
  assert datagram_state[p][g] = DATAGRAM_LIVE "datagram counted twice";
  datagram_state[p][g] := DATAGRAM_COUNTED;
end;

procedure CountRemoval(s: Slot);
begin
  alias e: entry[s] do
    CountDatagram(e.port, e.generation);
    Retire(e.port, e.generation);
  endalias;
end;

procedure LinkPush(p: Port; request: Request);
begin
  assert link_count[p] < LINK_DEPTH "SRAM link overrun";
  link[p][link_count[p]] := request;
  link_count[p] := link_count[p] + 1;
end;

function LinkRoom(p: Port): boolean;
begin
  return link_count[p] < LINK_DEPTH;
end;

-- A decision puts at most a record write and a write-back into the link
function DecisionRoom(p: Port): boolean;
begin
  return link_count[p] + 2 <= LINK_DEPTH & command_count[p] < COMMAND_DEPTH;
end;

procedure Respond(target: Requester; message: Response);
begin
  assert response_count[target] < 2 "SRAM response overrun";
  response[target][response_count[target]] := message;
  response_count[target] := response_count[target] + 1;
end;

procedure PopResponse(target: Requester);
begin
  response[target][0] := response[target][1];
  undefine response[target][1];
  response[target][1].active := false;
  response_count[target] := response_count[target] - 1;
  if response_count[target] = 0 then
    undefine response[target][0];
    response[target][0].active := false;
  endif;
end;

procedure PopCommand(p: Port);
begin
  for i: CommandIndex do
    if i < COMMAND_DEPTH - 1 then
      command[p][i] := command[p][i + 1];
    endif;
  endfor;
  undefine command[p][COMMAND_DEPTH - 1];
  command_count[p] := command_count[p] - 1;
end;

procedure SendIndex(p: Port; operation: Operation);
begin
  assert !index_request[p].active "second index request in flight";
  index_request[p].active := true;
  index_request[p].operation := operation;
  if operation = OP_DELETE | operation = OP_POISON then
    index_request[p].slot := tracker[p].slot;
    index_request[p].generation := tracker[p].generation;
  endif;
  tracker[p].waiting_index := true;
end;

procedure ReadRequest(p: Port; access: Access; block: Block);
var request: Request;
begin
  undefine request;
  request.source := p;
  request.access := access;
  request.generation := tracker[p].generation;
  if access = DESCRIPTOR_READ then
    request.slot := tracker[p].slot;
  else
    request.block := block;
  endif;
  LinkPush(p, request);
  tracker[p].reads := tracker[p].reads + 1;
end;

procedure EndJob(p: Port);
begin
  undefine tracker[p];
  tracker[p].phase := IDLE;
  tracker[p].reads := 0;
  tracker[p].waiting_index := false;
  tracker[p].timed := false;
  running_at_reset[p] := false;
end;

-- An index request that has left the tracker is always granted and
-- answered, so the aborted tracker waits for that answer as for its reads
procedure Abort(p: Port);
var reads: Reads; waiting: boolean; running: boolean;
begin
  reads := tracker[p].reads;
  waiting := tracker[p].waiting_index;
  running := running_at_reset[p];
  undefine tracker[p];
  tracker[p].phase := DRAIN;
  tracker[p].reads := reads;
  tracker[p].waiting_index := waiting;
  tracker[p].timed := false;
  if (BROKEN = 7 & !waiting) | (BROKEN = 10 & reads = 0) then
    EndJob(p);
  endif;
  running_at_reset[p] := running & tracker[p].phase != IDLE;
end;

-- Put the record write, release command and write-back of one fragment
-- into the link together, then delete a complete datagram
procedure Emit(p: Port; d: Descriptor; hold: boolean; release: boolean; release_block: Block; complete: boolean);
var request: Request; g: Generation; b: Block;
begin
  g := tracker[p].generation;

  -- hold
  if hold then
    b := ring_head[p];
    assert record_state[p][g] = RECORD_NONE "record held twice";
    record_state[p][g] := RECORD_HELD;
    ring_age[p][b] := 0;
    ring_head[p] := (b + 1) % BLOCKS;
    undefine request;
    request.source := p;
    request.access := RECORD_WRITE;
    request.block := b;
    request.generation := g;
    LinkPush(p, request);
  endif;

  -- release
  if release then
    assert record_state[p][g] = RECORD_HELD "a release command names a record that is no longer held";
    record_state[p][g] := RECORD_RELEASING;
    command[p][command_count[p]].generation := g;
    command[p][command_count[p]].block := release_block;
    command[p][command_count[p]].served := false;
    command[p][command_count[p]].ticks := 0;
    command_count[p] := command_count[p] + 1;
  endif;

  -- write back
  undefine request;
  request.source := p;
  request.access := tracker[p].created ? DESCRIPTOR_CREATE : DESCRIPTOR_WRITE;
  request.slot := tracker[p].slot;
  request.generation := g;
  request.descriptor := d;
  if BROKEN = 5 & complete then
    tracker[p].next := d;
  else
    LinkPush(p, request);
  endif;

  -- delete
  if complete then
    tracker[p].phase := DELETE;
    SendIndex(p, OP_DELETE);
  else
    EndJob(p);
  endif;
end;

-- Apply one fragment to a descriptor (holes, walk, hold, release)
procedure Decide(p: Port; old: Descriptor);
var d: Descriptor; f: Fragment; done_before: boolean; hold: boolean; release: boolean; release_block: Block;
begin
  alias t: tracker[p] do
    f := t.fragment;
    d := old;
    done_before := old.walk = WALK_DONE;
    hold := false;
    release := false;
    undefine release_block;

    -- fragment 0 takes its own walk result, fragment 1 resumes a paused walk
    d.have[f] := true;
    if f = 0 then
      d.walk := t.first_walk;
    elsif d.walk = WALK_PAUSED then
      d.walk := WALK_DONE;
    endif;

    -- resume through a held fragment 1 when fragment 0 pauses
    if f = 0 & d.walk = WALK_PAUSED & old.have[1] & old.held & t.phase != READ_RECORD then
      t.next := d;
      t.phase := READ_RECORD;
      ReadRequest(p, RECORD_READ, old.block);
      return;
    endif;
    if t.phase = READ_RECORD then
      Saw(SEEN_RESUME);
      d.walk := WALK_DONE;
    endif;

    if d.walk = WALK_DONE then
      if !done_before & old.held then
        release := true;
        release_block := old.block;
        undefine d.block;
        d.held := false;
      endif;
    elsif ring_age[p][ring_head[p]] >= FREE_AGE then
      assert !old.held "second record held for one datagram";
      hold := true;
      d.held := true;
      d.block := ring_head[p];
    else
      Saw(SEEN_RING_REFUSED);
    endif;

    Emit(p, d, hold, release, release_block, d.have[0] & d.have[1] & d.walk = WALK_DONE);
  endalias;
end;

procedure Overlap(p: Port; old: Descriptor);
begin
  if old.held then
    Saw(SEEN_OVERLAP_HELD);
    assert record_state[p][tracker[p].generation] = RECORD_HELD "poisoned record not held";
    record_state[p][tracker[p].generation] := RECORD_DONE;
  endif;
  tracker[p].phase := POISON;
  SendIndex(p, OP_POISON);
end;

procedure ClearIndex();
begin
  for s: Slot do
    if entry[s].valid then
      CountRemoval(s);
      ClearEntry(s);
    endif;
  endfor;
  for p: Port do
    epoch_used[p] := false;
    epoch_owed[p] := false;
    retired[p] := 0;
    pass_retired[p] := 0;
  endfor;
  undefine sweep.slot;
  undefine sweep.port;
  undefine sweep.generation;
  undefine sweep.flushed;
  undefine sweep.port_a_wrote;
  sweep.pending := false;
end;

-- A storage reset flushes every port at once. The running jobs are aborted
-- and their index requests still meet the old table, so the clear waits for
-- them and for every write outside the queue, as an epoch bump does.
procedure StorageReset();
begin
  if WritesOutside() then
    Saw(SEEN_RESET_WRITE);
  endif;
  if BROKEN = 17 then
    ClearIndex();
  endif;

  -- abort the trackers and empty the rings
  for p: Port do
    running_at_reset[p] := tracker[p].phase != IDLE;
    if running_at_reset[p] & tracker[p].phase != DRAIN & BROKEN != 17 then
      Abort(p);
    endif;
    ring_head[p] := 0;
    for b: Block do
      ring_age[p][b] := AGE_LIMIT;
    endfor;
  endfor;
  storage_hold := true;

  -- abort the release contexts, counting their records as dropped
  for p: Port do
    if command_count[p] > 0 then
      Saw(SEEN_RESET_COMMAND);
    endif;
    if BROKEN != 12 then
      for i: CommandIndex do
        if i < command_count[p] then
          if BROKEN != 8 then
            record_state[p][command[p][i].generation] := RECORD_DONE;
          endif;
          if BROKEN != 9 then
            undefine command[p][i];
          endif;
        endif;
      endfor;
      if BROKEN != 9 then
        command_count[p] := 0;
        if context_phase[p] = CONTEXT_READ then
          context_drain[p] := context_drain[p] + 1;
        endif;
        context_phase[p] := CONTEXT_IDLE;
      endif;
    endif;
  endfor;
end;

function PassesCount(): boolean;
begin
  return exists p: Port do retired[p] != 0 endexists;
end;

procedure MoveEpoch(p: Port);
begin
  Saw(SEEN_BUMP);
  epoch[p] := 1 - epoch[p];
  retired[p] := 1;
  epoch_used[p] := false;
  epoch_owed[p] := false;
end;

-- A request crosses its link in tens of cycles, far less than a gtime step,
-- so gtime waits while a write is outside the queue. A job with the crossing
-- of its writes still sees at most TRACKER_TICKS steps.
function TickAllowed(): boolean;
begin
  if WritesOutside() then return false; endif;
  for p: Port do
    if tracker[p].timed & tracker[p].ticks = TRACKER_TICKS then return false; endif;
    for i: CommandIndex do
      if i < command_count[p] then
        if !command[p][i].served & command[p][i].ticks = CONTEXT_TICKS then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

startstate "empty"
begin
  for s: Slot do
    ClearEntry(s);
    undefine stored[s];
    stored[s].owner := 0;
  endfor;
  for p: Port do
    epoch[p] := 0;
    epoch_used[p] := false;
    epoch_owed[p] := false;
    retired[p] := 0;
    pass_retired[p] := 0;
    pass_clean[p] := true;
    ClearIndexMessage(index_request[p]);
    ClearIndexMessage(index_response[p]);
    EndJob(p);
    jobs_left[p] := (p = 0) ? JOBS : OTHER_JOBS;
    flush_request[p] := false;
    flush_ack[p] := false;
    undefine link[p];
    link_count[p] := 0;
    ring_head[p] := 0;
    for b: Block do
      ring_data[p][b] := 0;
      ring_age[p][b] := AGE_LIMIT;
    endfor;
    undefine command[p];
    command_count[p] := 0;
    context_phase[p] := CONTEXT_IDLE;
    context_drain[p] := 0;
    inserted[p] := 0;
    for g: Generation do
      datagram_state[p][g] := DATAGRAM_NONE;
      record_state[p][g] := RECORD_NONE;
    endfor;
  endfor;
  for r: Requester do
    for i: ResponseIndex do
      undefine response[r][i];
      response[r][i].active := false;
    endfor;
    response_count[r] := 0;
  endfor;
  storage_hold := false;
  undefine sweep;
  sweep.position := 0;
  sweep.pending := false;
  flushes_left := FLUSHES;
  resets_left := RESETS;
  for event: Witness do
    if !Reachable(event) then
      Saw(event);
    endif;
  endfor;
end;

-- Environment

ruleset p: Port; f: Fragment; w: Walk do
  rule "fragment arrives"
    tracker[p].phase = IDLE & jobs_left[p] > 0 & !flush_request[p]
    & (f = 0 ? w != WALK_NONE : w = WALK_NONE)
  ==>
  begin
    jobs_left[p] := jobs_left[p] - 1;
    tracker[p].fragment := f;
    tracker[p].first_walk := w;
    tracker[p].phase := LOOKUP;
    SendIndex(p, OP_LOOKUP);
  end;
end;

ruleset p: Port do
  rule "port flush requested"
    flushes_left > 0 & !flush_request[p]
  ==>
  begin
    flushes_left := flushes_left - 1;
    flush_request[p] := true;
  end;
end;

rule "storage reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  StorageReset();
end;

-- Clear the index once the jobs that were running at the reset have ended
-- and no write is outside the queue
rule "index cleared after storage reset"
  storage_hold
  & (!WritesOutside() | BROKEN = 19)
  & (forall p: Port do !running_at_reset[p] endforall | BROKEN = 20)
==>
begin
  if BROKEN != 17 then
    ClearIndex();
  endif;
  storage_hold := false;
end;

rule "gtime advances"
  TickAllowed()
==>
begin
  for s: Slot do
    if entry[s].valid & entry[s].age < AGE_LIMIT then
      entry[s].age := entry[s].age + 1;
    endif;
  endfor;
  for p: Port do
    for b: Block do
      if ring_age[p][b] < AGE_LIMIT then
        ring_age[p][b] := ring_age[p][b] + 1;
      endif;
    endfor;
    if tracker[p].timed then
      tracker[p].ticks := tracker[p].ticks + 1;
    endif;
    for i: CommandIndex do
      if i < command_count[p] then
        if !command[p][i].served then
          command[p][i].ticks := command[p][i].ticks + 1;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Index port A, one operation at a time

ruleset p: Port do
  rule "index serves port A"
    index_request[p].active & !index_response[p].active & IndexOpen(p)
  ==>
  var found: boolean; chosen: Slot; outcome: Outcome; request: IndexMessage;
  begin
    request := index_request[p];
    ClearIndexMessage(index_request[p]);
    found := false;
    undefine chosen;
    if epoch_owed[p] & (request.operation = OP_LOOKUP | request.operation = OP_INSERT) & BROKEN != 23 then
      -- refused while the port's move is owed
      Saw(SEEN_OWED_REFUSED);
      outcome := (request.operation = OP_LOOKUP) ? RESULT_MISS : RESULT_FULL;
    else
      switch request.operation
      case OP_LOOKUP:
        for s: Slot do
          if Live(s) & entry[s].port = p then
            assert !found "key held in two live slots";
            found := true;
            chosen := s;
          endif;
        endfor;
        if found then
          assert !entry[chosen].stale "a flushed datagram never matches again";
        endif;
        if !found then
          outcome := RESULT_MISS;
        elsif entry[chosen].poison then
          outcome := RESULT_POISONED;
        else
          outcome := RESULT_MATCH;
          if tracker[p].phase != DRAIN then
            tracker[p].timed := true;
            tracker[p].ticks := 0;
          endif;
        endif;
      case OP_INSERT:
        for s: Slot do
          if !found & FreeForInsert(s) then
            found := true;
            chosen := s;
          endif;
        endfor;
        if !found then
          outcome := RESULT_FULL;
        else
          if entry[chosen].valid then
            Saw(SEEN_CLAIM);
            CountRemoval(chosen);
          endif;
          if storage_hold & tracker[p].phase = DRAIN then
            Saw(SEEN_HOLD_INSERT);
          endif;
          for q: Port do
            if q != p & tracker[q].phase = DELETE & index_request[q].active & LinkHasWrite(q) then
              Saw(SEEN_DELETE_HELD);
            endif;
          endfor;
          inserted[p] := inserted[p] + 1;
          epoch_used[p] := true;
          datagram_state[p][inserted[p]] := DATAGRAM_LIVE;
          entry[chosen].valid := true;
          entry[chosen].port := p;
          entry[chosen].epoch := epoch[p];
          entry[chosen].poison := false;
          entry[chosen].age := 0;
          entry[chosen].generation := inserted[p];
          entry[chosen].stale := false;
          NoteIndexWrite();
          outcome := RESULT_SLOT;
          if tracker[p].phase != DRAIN then
            tracker[p].timed := true;
            tracker[p].ticks := 0;
          endif;
        endif;
      case OP_DELETE, OP_POISON:
        -- by slot, acting only on a valid entry of the requester's own port
        chosen := request.slot;
        found := true;
        if entry[chosen].valid & (entry[chosen].port = p | BROKEN = 13) then
          assert entry[chosen].port = p & entry[chosen].generation = request.generation
                 "DELETE or POISON reached a slot that was reused";
          if request.operation = OP_DELETE then
            assert record_state[p][request.generation] != RECORD_HELD "held record lost at DELETE";
            Saw(SEEN_COMPLETE);
            ClearEntry(chosen);
          else
            entry[chosen].poison := true;
          endif;
          NoteIndexWrite();
          outcome := RESULT_DONE;
        else
          if entry[chosen].valid then
            Saw(SEEN_FOREIGN_SLOT);
          endif;
          outcome := RESULT_IGNORED;
        endif;
      endswitch;
    endif;
    index_response[p].active := true;
    index_response[p].operation := request.operation;
    index_response[p].outcome := outcome;
    if found then
      index_response[p].slot := chosen;
      if outcome = RESULT_MATCH | outcome = RESULT_SLOT then
        index_response[p].generation := entry[chosen].generation;
      elsif outcome = RESULT_DONE | outcome = RESULT_IGNORED then
        index_response[p].generation := request.generation;
      endif;
    endif;
  end;
end;

-- A port flush is answered once the tracker has acknowledged it and every
-- write of the pair has entered the queue. Every entry of the port then
-- present must never match again. The epoch moves only if the port has
-- inserted since its last move, and a move onto the retired value is owed.

ruleset p: Port do
  rule "index answers port flush"
    flush_request[p] & (flush_ack[p] | BROKEN = 6) & (!LinkHasWrite(p) | BROKEN = 14)
  ==>
  begin
    for s: Slot do
      if entry[s].valid & entry[s].port = p then
        entry[s].stale := true;
      endif;
    endfor;
    if !epoch_used[p] | BROKEN = 22 then
      Saw(SEEN_SKIP);
    elsif retired[p] = 0 | BROKEN = 21 then
      MoveEpoch(p);
    else
      Saw(SEEN_OWED);
      epoch_owed[p] := true;
    endif;
    flush_request[p] := false;
    flush_ack[p] := false;
  end;

  rule "index takes owed epoch move"
    epoch_owed[p] & retired[p] = 0
  ==>
  begin
    MoveEpoch(p);
  end;
end;

-- Sweep on port B, read then write

-- The sweep takes the slots in any order, which covers every pace of the
-- real one, except while a port has a retired epoch value, when it takes
-- whole passes in order.
ruleset s: Slot do
  rule "sweep reads"
    !sweep.pending
    & (PassesCount() ? s = sweep.position
                     : entry[s].valid & (entry[s].epoch != epoch[entry[s].port] | entry[s].age >= FREE_AGE))
  ==>
  begin
    -- close the previous pass and open a new one
    if PassesCount() & s = 0 then
      for p: Port do
        if pass_clean[p] | BROKEN = 11 then
          retired[p] := retired[p] - pass_retired[p];
        endif;
        pass_retired[p] := retired[p];
        pass_clean[p] := true;
      endfor;
    endif;
    if PassesCount() then
      sweep.position := (s + 1) % SLOTS;
    else
      sweep.position := 0;
      for p: Port do
        pass_clean[p] := true;
      endfor;
    endif;

    if entry[s].valid
       & (entry[s].epoch != epoch[entry[s].port] | entry[s].age >= FREE_AGE) then
      sweep.pending := true;
      sweep.slot := s;
      sweep.port := entry[s].port;
      sweep.generation := entry[s].generation;
      sweep.flushed := entry[s].epoch != epoch[entry[s].port];
      sweep.port_a_wrote := false;
    endif;
  end;
end;

rule "sweep writes"
  sweep.pending
==>
begin
  if sweep.port_a_wrote & BROKEN != 3 then
    if sweep.flushed then
      pass_clean[sweep.port] := false;
    endif;
    if BROKEN = 4 then
      CountRemoval(sweep.slot);
    endif;
    Saw(SEEN_DROPPED_WRITE);
  else
    assert entry[sweep.slot].valid & entry[sweep.slot].port = sweep.port
           & entry[sweep.slot].generation = sweep.generation
           "sweep cleared a slot that was reused";
    Saw(sweep.flushed ? SEEN_FLUSH : SEEN_EXPIRE);
    CountRemoval(sweep.slot);
    ClearEntry(sweep.slot);
  endif;
  undefine sweep.slot;
  undefine sweep.port;
  undefine sweep.generation;
  undefine sweep.flushed;
  undefine sweep.port_a_wrote;
  sweep.pending := false;
end;

-- Tracker

ruleset p: Port do
  rule "tracker takes index response"
    index_response[p].active & DecisionRoom(p)
  ==>
  var message: IndexMessage; fresh: Descriptor;
  begin
    message := index_response[p];
    ClearIndexMessage(index_response[p]);
    alias t: tracker[p] do
      -- count dgram_complete when the DELETE removed the entry, even after an abort
      if message.operation = OP_DELETE & message.outcome = RESULT_DONE
         & (BROKEN != 18 | t.phase = DELETE) then
        CountDatagram(p, message.generation);
      endif;

      if t.phase = DRAIN then
        Saw(SEEN_DRAIN_INDEX);
        t.waiting_index := false;
      elsif t.phase = LOOKUP & message.operation = OP_LOOKUP then
        t.waiting_index := false;
        switch message.outcome
        case RESULT_MISS:
          t.phase := INSERT;
          SendIndex(p, OP_INSERT);
        case RESULT_POISONED:
          EndJob(p);
        case RESULT_MATCH:
          t.slot := message.slot;
          t.generation := message.generation;
          t.created := false;
          t.phase := READ_DESCRIPTOR;
          ReadRequest(p, DESCRIPTOR_READ, 0);
        else
          error "unexpected LOOKUP outcome";
        endswitch;
      elsif t.phase = INSERT & message.operation = OP_INSERT then
        t.waiting_index := false;
        if message.outcome = RESULT_FULL then
          EndJob(p);
        else
          t.slot := message.slot;
          t.generation := message.generation;
          t.created := true;
          undefine fresh;
          fresh.have[0] := false;
          fresh.have[1] := false;
          fresh.walk := WALK_NONE;
          fresh.held := false;
          Decide(p, fresh);
        endif;
      elsif (t.phase = DELETE & message.operation = OP_DELETE)
          | (t.phase = POISON & message.operation = OP_POISON) then
        t.waiting_index := false;
        if t.phase = DELETE & BROKEN = 5 then
          t.phase := WRITE_BACK;
        else
          EndJob(p);
        endif;
      else
        error "index response that the tracker does not expect";
      endif;
    endalias;
  end;

  rule "tracker takes SRAM response"
    response_count[p] > 0 & DecisionRoom(p)
  ==>
  var message: Response;
  begin
    message := response[p][0];
    PopResponse(p);
    alias t: tracker[p] do
      if t.phase = DRAIN then
        Saw(SEEN_DRAIN);
        t.reads := t.reads - 1;
      elsif t.phase = READ_DESCRIPTOR then
        t.reads := t.reads - 1;
        assert message.owner = t.generation & message.owner_port = p
               "descriptor read returned another datagram";
        if message.descriptor.have[t.fragment] then
          Overlap(p, message.descriptor);
        else
          Decide(p, message.descriptor);
        endif;
      elsif t.phase = READ_RECORD then
        t.reads := t.reads - 1;
        assert message.owner = t.generation "resume read a reused ring block";
        Decide(p, t.next);
      else
        error "SRAM response that the tracker does not expect";
      endif;
    endalias;
  end;

  rule "tracker writes descriptor back late"
    tracker[p].phase = WRITE_BACK & LinkRoom(p)
  ==>
  var request: Request;
  begin
    undefine request;
    request.source := p;
    request.access := tracker[p].created ? DESCRIPTOR_CREATE : DESCRIPTOR_WRITE;
    request.slot := tracker[p].slot;
    request.generation := tracker[p].generation;
    request.descriptor := tracker[p].next;
    LinkPush(p, request);
    EndJob(p);
  end;

  rule "tracker aborts for port flush"
    flush_request[p] & BROKEN != 6 & tracker[p].phase != IDLE & tracker[p].phase != DRAIN
  ==>
  begin
    Abort(p);
  end;

  rule "tracker drained"
    tracker[p].phase = DRAIN & tracker[p].reads = 0 & !tracker[p].waiting_index
  ==>
  begin
    EndJob(p);
  end;

  rule "tracker acknowledges flush"
    flush_request[p] & !flush_ack[p] & tracker[p].phase = IDLE
  ==>
  begin
    if LinkHasWrite(p) then
      Saw(SEEN_ACK_WITH_WRITE);
    endif;
    flush_ack[p] := true;
  end;
end;

-- SRAM arbiter and controller; a request is served as it enters the single
-- ordered queue, which keeps every order between requests

ruleset p: Port do
  rule "SRAM serves the head of a pair's link"
    link_count[p] > 0
  ==>
  var request: Request; message: Response;
  begin
    request := link[p][0];
    for i: LinkIndex do
      if i < LINK_DEPTH - 1 then
        link[p][i] := link[p][i + 1];
      endif;
    endfor;
    undefine link[p][LINK_DEPTH - 1];
    link_count[p] := link_count[p] - 1;

    undefine message;
    message.active := true;
    switch request.access
    case DESCRIPTOR_READ:
      message.owner := stored[request.slot].owner;
      if stored[request.slot].owner != 0 then
        message.owner_port := stored[request.slot].owner_port;
        message.descriptor := stored[request.slot].descriptor;
      endif;
      Respond(request.source, message);
    case DESCRIPTOR_WRITE:
      assert stored[request.slot].owner = request.generation
             & stored[request.slot].owner_port = p
             "late write-back overwrote another datagram's descriptor";
      for s: Slot do
        if entry[s].valid & entry[s].port = p & entry[s].generation = request.generation
           & entry[s].age >= THRESHOLD then
          Saw(SEEN_LATE_WRITE_BACK);
        endif;
      endfor;
      stored[request.slot].descriptor := request.descriptor;
    case DESCRIPTOR_CREATE:
      if stored[request.slot].owner != 0 then
        assert !InIndex(stored[request.slot].owner_port, stored[request.slot].owner)
               "a descriptor create overwrote a live datagram's descriptor";
      endif;
      stored[request.slot].owner := request.generation;
      stored[request.slot].owner_port := p;
      stored[request.slot].descriptor := request.descriptor;
    case RECORD_WRITE:
      ring_data[p][request.block] := request.generation;
    case RECORD_READ:
      message.owner := ring_data[p][request.block];
      Respond(request.source, message);
    case RELEASE_READ:
      assert ring_data[p][request.block] = request.generation
             "release context read a ring block that was reused";
      message.owner := ring_data[p][request.block];
      Respond(request.source, message);
      for i: CommandIndex do
        if i < command_count[p] then
          if command[p][i].generation = request.generation then
            command[p][i].served := true;
          endif;
        endif;
      endfor;
    endswitch;
  end;
end;

-- Release contexts, one per pair, reading through the pair's own link

ruleset p: Port do
  rule "release context reads record"
    context_phase[p] = CONTEXT_IDLE & command_count[p] > 0 & LinkRoom(p) & context_drain[p] = 0
  ==>
  var request: Request;
  begin
    undefine request;
    request.source := ContextOf(p);
    request.access := RELEASE_READ;
    request.block := command[p][0].block;
    request.generation := command[p][0].generation;
    LinkPush(p, request);
    context_phase[p] := CONTEXT_READ;
  end;

  rule "release context takes response"
    response_count[ContextOf(p)] > 0
  ==>
  var message: Response;
  begin
    message := response[ContextOf(p)][0];
    PopResponse(ContextOf(p));
    if context_drain[p] > 0 then
      context_drain[p] := context_drain[p] - 1;
    elsif context_phase[p] = CONTEXT_READ then
      assert record_state[p][message.owner] = RECORD_RELEASING
             "held record released twice";
      record_state[p][message.owner] := RECORD_DONE;
      Saw(SEEN_RELEASE);
      context_phase[p] := CONTEXT_IDLE;
      PopCommand(p);
    else
      error "SRAM response that the release context does not expect";
    endif;
  end;
end;

-- Properties

invariant "every removed datagram is counted once"
  forall p: Port do forall g: Generation do
    (datagram_state[p][g] = DATAGRAM_LIVE) =
      (InIndex(p, g)
       | (index_response[p].active & index_response[p].operation = OP_DELETE
          & index_response[p].outcome = RESULT_DONE & index_response[p].generation = g))
  endforall endforall;

invariant "a held record belongs to a datagram in the index"
  forall p: Port do forall g: Generation do
    record_state[p][g] = RECORD_HELD -> InIndex(p, g)
  endforall endforall;

invariant "a flushed datagram never matches again"
  forall s: Slot do
    entry[s].valid & entry[s].stale -> entry[s].epoch != epoch[entry[s].port] | epoch_owed[entry[s].port]
  endforall;

invariant "a record being released has its command"
  forall p: Port do forall g: Generation do
    record_state[p][g] = RECORD_RELEASING ->
      exists i: CommandIndex do
        i < command_count[p] & command[p][i].generation = g
      endexists
  endforall endforall;

liveness "the protocol can always return to rest"
  (forall p: Port do
     tracker[p].phase = IDLE & !index_request[p].active & !index_response[p].active
     & !flush_request[p] & link_count[p] = 0 & command_count[p] = 0
     & context_phase[p] = CONTEXT_IDLE
     & response_count[p] = 0 & response_count[ContextOf(p)] = 0
   endforall)
  & !storage_hold & !sweep.pending;
