const
  -- 10 runs the release 1.0 rules, 11 the release 1.1 rules
  RELEASE: 11;
  -- 0 is the model as specified; any other value selects one bad rule
  VARIANT: 0;
  NEXT_REQUESTS_WAIT: true;
  -- a re-placement takes the top of the window of the bucket it leaves
  REPLACE_TOP_OWN: false;

  BUCKETS: 2;
  CHUNKS: 7;
  CAPACITY: 2;
  MASKS: 4; -- 2 ^ CAPACITY
  RESERVE: 4;
  BUFFER: 1;
  REQUESTS: 1;
  DEPTH: 2;
  -- traffic of the run, and whether it proves liveness
  TRACKED: false;
  OTHER_UPDATES: true;
  WATCHED_UPDATES: 0;
  PROVE_LIVENESS: true;
  HELD_MAX: BUFFER + REQUESTS + (BUCKETS + DEPTH + CHUNKS + 2) * CAPACITY;

type
  bucket_t: scalarset(BUCKETS);
  chunk_t: scalarset(CHUNKS);
  relation_t: enum { BELOW, INSIDE, ABOVE };
  kind_t: enum { TRACKED_ENTRY, OTHER_ENTRY, WATCHED_ENTRY };
  held_count_t: 0..HELD_MAX;
  fill_t: 0..CAPACITY;
  free_count_t: 0..CHUNKS;
  occupancy_t: 0..CHUNKS;
  depth_t: 0..DEPTH;
  buffer_count_t: 0..BUFFER;
  request_count_t: 0..REQUESTS;
  mask_t: 0..MASKS - 1;
  prefetch_t: 0..2;
  status_t: enum { WAITING, REQUESTED, BUFFERED, LANDED, ISSUED };
  budget_t: 0..WATCHED_UPDATES;
  -- distance of the watched vertex against the base: below it, in it, in the
  -- bucket above it, or beyond the window
  level_t: enum { LOW, BASE, NEXT, HIGH };
  -- bucket of the watched vertex's record against the base
  offset_t: enum { DEAD, AT_BASE, AT_TOP };

  -- the tracked entry, another vertex's entry, or an entry of the watched
  -- vertex with its relation, each with the bucket it was placed in
  entry_t: record
    kind: kind_t;
    bucket: bucket_t;
    relation: relation_t;
  end;

  entries_t: array [0..CAPACITY - 1] of entry_t;

  survivor_t: record
    entry: entry_t;
    bucket: bucket_t;
  end;

  request_t: record
    entry: entry_t;
    source: bucket_t;
    version: budget_t;
  end;

  enqueue_message_t: record
    kind: enum { APPEND, FLUSH };
    bucket: bucket_t;
    count: fill_t;
    entries: entries_t;
  end;

  drain_message_t: record
    kind: enum { READ, FREE };
    bucket: bucket_t;
    chunk: chunk_t;
  end;

  manager_message_t: record
    kind: enum { DATA, FLUSHED };
    bucket: bucket_t;
    chunk: chunk_t;
    count: fill_t;
    entries: entries_t;
  end;

  chunk_word_t: record
    count: fill_t;
    entries: entries_t;
    link: chunk_t;
  end;

  held_chunk_t: record
    count: fill_t;
    entries: entries_t;
  end;

  drain_chunk_t: record
    count: fill_t;
    entries: entries_t;
    bucket: bucket_t;
  end;

  watched_record_t: record
    pending: boolean;
    offset: offset_t;
    level: level_t;
    bucket: bucket_t;
  end;

var
  -- ingress and the lanes
  buffer: array [0..BUFFER - 1] of survivor_t;
  buffer_count: buffer_count_t;

  -- re-placement requests on their way back through the filters
  requests: array [0..REQUESTS - 1] of request_t;
  request_count: request_count_t;

  -- enqueue unit
  partial: array [bucket_t] of held_chunk_t;

  -- chunk manager and the pool
  pool: array [chunk_t] of chunk_word_t;
  head: array [bucket_t] of chunk_t;
  tail: array [bucket_t] of chunk_t;
  occupancy: array [bucket_t] of occupancy_t;
  free_head: chunk_t;
  free_count: free_count_t;

  -- drain unit
  draining: boolean;
  base: bucket_t;
  committed: boolean;
  reads: prefetch_t;
  held: array [0..1] of drain_chunk_t;
  held_count: prefetch_t;
  flush_pending: boolean;
  flush_bucket: bucket_t;

  -- channels, each in order
  to_manager: array [0..DEPTH - 1] of enqueue_message_t;
  to_manager_count: depth_t;
  drain_to_manager: array [0..DEPTH - 1] of drain_message_t;
  drain_to_manager_count: depth_t;
  to_drain: array [0..DEPTH - 1] of manager_message_t;
  to_drain_count: depth_t;
  flush_request: boolean;
  flush_request_bucket: bucket_t;

  -- record of the watched vertex, with the updates it has left
  watched: watched_record_t;
  watched_budget: budget_t;

  -- ghost state for the checks
  status: status_t;
  outstanding: array [bucket_t] of held_count_t;
  watched_issued: boolean;
  issued_from: array [bucket_t] of boolean;
  refiled_from: array [bucket_t] of boolean;

function is_watched(entry: entry_t): boolean;
begin
  return entry.kind = WATCHED_ENTRY;
end;

-- the tracked entry matches wherever it was placed
function matches(entry: entry_t; kind: kind_t; bucket: bucket_t; relation: relation_t): boolean;
begin
  return entry.kind = kind & (kind = TRACKED_ENTRY | entry.bucket = bucket
    & (kind = OTHER_ENTRY | entry.relation = relation));
end;

function other(bucket: bucket_t): bucket_t;
begin
  for b: bucket_t do
    if b != bucket then
      return b;
    end;
  end;
  return bucket;
end;

-- the drain walks the base, and the next base from its commit on
function walk_bucket(): bucket_t;
begin
  if RELEASE = 11 & (committed | VARIANT = 4 & occupancy[base] = 0 & partial[base].count = 0) then
    return other(base);
  end;
  return base;
end;

function walked(bucket: bucket_t): boolean;
begin
  if RELEASE = 10 then
    return draining & base = bucket;
  end;
  return bucket = base | committed;
end;

function relation_of(level: level_t; offset: offset_t): relation_t;
begin
  if RELEASE = 10 then
    return INSIDE;
  end;
  if offset = AT_BASE then
    if level = LOW then
      return BELOW;
    elsif level = BASE then
      return INSIDE;
    end;
    return ABOVE;
  end;
  if level = LOW | level = BASE then
    return BELOW;
  elsif level = NEXT then
    return INSIDE;
  end;
  return ABOVE;
end;

-- the watched vertex's record is pending in the bucket, and an entry of that
-- relation is live there
function watched_live(bucket: bucket_t; relation: relation_t): boolean;
begin
  return watched.pending & watched.offset != DEAD & watched.bucket = bucket
    & (relation_of(watched.level, watched.offset) = relation | VARIANT = 1);
end;

function rank(level: level_t): 0..3;
begin
  switch level
  case LOW: return 0;
  case BASE: return 1;
  case NEXT: return 2;
  else return 3;
  end;
end;

procedure send_to_manager(message: enqueue_message_t);
begin
  assert to_manager_count < DEPTH "enqueue to manager channel overflow";
  to_manager[to_manager_count] := message;
  to_manager_count := to_manager_count + 1;
end;

procedure pop_to_manager();
begin
  for i: 0..DEPTH - 1 do
    if i + 1 < DEPTH then
      to_manager[i] := to_manager[i + 1];
    end;
  end;
  undefine to_manager[DEPTH - 1];
  to_manager_count := to_manager_count - 1;
end;

procedure send_drain_to_manager(message: drain_message_t);
begin
  assert drain_to_manager_count < DEPTH "drain to manager channel overflow";
  drain_to_manager[drain_to_manager_count] := message;
  drain_to_manager_count := drain_to_manager_count + 1;
end;

procedure pop_drain_to_manager();
begin
  for i: 0..DEPTH - 1 do
    if i + 1 < DEPTH then
      drain_to_manager[i] := drain_to_manager[i + 1];
    end;
  end;
  undefine drain_to_manager[DEPTH - 1];
  drain_to_manager_count := drain_to_manager_count - 1;
end;

procedure send_to_drain(message: manager_message_t);
begin
  assert to_drain_count < DEPTH "manager to drain channel overflow";
  to_drain[to_drain_count] := message;
  to_drain_count := to_drain_count + 1;
end;

procedure pop_to_drain();
begin
  for i: 0..DEPTH - 1 do
    if i + 1 < DEPTH then
      to_drain[i] := to_drain[i + 1];
    end;
  end;
  undefine to_drain[DEPTH - 1];
  to_drain_count := to_drain_count - 1;
end;

function pop_free(): chunk_t;
var chunk: chunk_t;
begin
  assert free_count > 0 "free list empty at a pop";
  chunk := free_head;
  if free_count > 1 then
    free_head := pool[chunk].link;
  else
    undefine free_head;
  end;
  free_count := free_count - 1;
  undefine pool[chunk];
  return chunk;
end;

procedure push_free(chunk: chunk_t);
begin
  undefine pool[chunk];
  if free_count > 0 then
    pool[chunk].link := free_head;
  end;
  free_head := chunk;
  free_count := free_count + 1;
end;

-- write the tail chunk with its link to a new tail from the free list
procedure write_tail(bucket: bucket_t; count: fill_t; entries: entries_t);
var
  written: chunk_t;
  fresh: chunk_t;
begin
  written := tail[bucket];
  fresh := pop_free();
  pool[written].count := count;
  pool[written].entries := entries;
  pool[written].link := fresh;
  tail[bucket] := fresh;
  occupancy[bucket] := occupancy[bucket] + 1;
end;

function reads_queued(bucket: bucket_t): depth_t;
var queued: depth_t;
begin
  queued := 0;
  for i: 0..DEPTH - 1 do
    if i < drain_to_manager_count then
      if drain_to_manager[i].kind = READ & drain_to_manager[i].bucket = bucket then
        queued := queued + 1;
      end;
    end;
  end;
  return queued;
end;

-- entries held in the pool and its channels that match: one entry, or all
-- of one bucket; the drain's chunks only when asked
function pool_holds(kind: kind_t; bucket: bucket_t; relation: relation_t; whole: boolean; drain: boolean): held_count_t;
var
  found: held_count_t;
  chunk: chunk_t;
begin
  found := 0;
  for b: bucket_t do
    for k: 0..CAPACITY - 1 do
      if k < partial[b].count then
        if whole & b = bucket | !whole & matches(partial[b].entries[k], kind, bucket, relation) then
          found := found + 1;
        end;
      end;
    end;
  end;
  for i: 0..DEPTH - 1 do
    if i < to_manager_count then
      for k: 0..CAPACITY - 1 do
        if k < to_manager[i].count then
          if whole & to_manager[i].bucket = bucket | !whole & matches(to_manager[i].entries[k], kind, bucket, relation) then
            found := found + 1;
          end;
        end;
      end;
    end;
    if drain & i < to_drain_count then
      if to_drain[i].kind = DATA then
        for k: 0..CAPACITY - 1 do
          if k < to_drain[i].count then
            if whole & to_drain[i].bucket = bucket | !whole & matches(to_drain[i].entries[k], kind, bucket, relation) then
              found := found + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  for b: bucket_t do
    chunk := head[b];
    for n: 1..CHUNKS do
      if n <= occupancy[b] then
        for k: 0..CAPACITY - 1 do
          if k < pool[chunk].count then
            if whole & b = bucket | !whole & matches(pool[chunk].entries[k], kind, bucket, relation) then
              found := found + 1;
            end;
          end;
        end;
        chunk := pool[chunk].link;
      end;
    end;
  end;
  if drain then
    for i: 0..1 do
      if i < held_count then
        for k: 0..CAPACITY - 1 do
          if k < held[i].count then
            if whole & held[i].bucket = bucket | !whole & matches(held[i].entries[k], kind, bucket, relation) then
              found := found + 1;
            end;
          end;
        end;
      end;
    end;
  end;
  return found;
end;

function buffer_holds(kind: kind_t; bucket: bucket_t; relation: relation_t): buffer_count_t;
var found: buffer_count_t;
begin
  found := 0;
  for i: 0..BUFFER - 1 do
    if i < buffer_count & matches(buffer[i].entry, kind, bucket, relation) then
      found := found + 1;
    end;
  end;
  return found;
end;

-- copies of one entry anywhere
function copies(kind: kind_t; bucket: bucket_t; relation: relation_t): held_count_t;
var found: held_count_t;
begin
  found := pool_holds(kind, bucket, relation, false, true) + buffer_holds(kind, bucket, relation);
  for i: 0..REQUESTS - 1 do
    if i < request_count & matches(requests[i].entry, kind, bucket, relation) then
      found := found + 1;
    end;
  end;
  return found;
end;

-- entries placed in a bucket anywhere
function bucket_holds(bucket: bucket_t): held_count_t;
var found: held_count_t;
begin
  found := pool_holds(OTHER_ENTRY, bucket, INSIDE, true, true);
  for i: 0..BUFFER - 1 do
    if i < buffer_count & buffer[i].bucket = bucket then
      found := found + 1;
    end;
  end;
  return found;
end;

-- every entry sits with the bucket it was placed in
function placed_right(): boolean;
var chunk: chunk_t;
begin
  for b: bucket_t do
    for k: 0..CAPACITY - 1 do
      if k < partial[b].count then
        if partial[b].entries[k].bucket != b then
          return false;
        end;
      end;
    end;
    chunk := head[b];
    for n: 1..CHUNKS do
      if n <= occupancy[b] then
        for k: 0..CAPACITY - 1 do
          if k < pool[chunk].count then
            if pool[chunk].entries[k].bucket != b then
              return false;
            end;
          end;
        end;
        chunk := pool[chunk].link;
      end;
    end;
  end;
  for i: 0..DEPTH - 1 do
    if i < to_manager_count then
      for k: 0..CAPACITY - 1 do
        if k < to_manager[i].count then
          if to_manager[i].entries[k].bucket != to_manager[i].bucket then
            return false;
          end;
        end;
      end;
    end;
  end;
  for i: 0..BUFFER - 1 do
    if i < buffer_count then
      if buffer[i].entry.bucket != buffer[i].bucket then
        return false;
      end;
    end;
  end;
  return true;
end;

-- every chunk is in exactly one place
function ownership_ok(): boolean;
var
  owners: array [chunk_t] of 0..CHUNKS * 2;
  chunk: chunk_t;
begin
  for c: chunk_t do
    owners[c] := 0;
  end;
  if free_count > 0 then
    chunk := free_head;
    for n: 1..CHUNKS do
      if n <= free_count then
        owners[chunk] := owners[chunk] + 1;
        if n < free_count then
          chunk := pool[chunk].link;
        end;
      end;
    end;
  end;
  for b: bucket_t do
    chunk := head[b];
    for n: 1..CHUNKS do
      if n <= occupancy[b] then
        owners[chunk] := owners[chunk] + 1;
        chunk := pool[chunk].link;
      end;
    end;
    if chunk != tail[b] then
      return false;
    end;
    owners[chunk] := owners[chunk] + 1;
  end;
  for i: 0..DEPTH - 1 do
    if i < drain_to_manager_count then
      if drain_to_manager[i].kind = FREE then
        owners[drain_to_manager[i].chunk] := owners[drain_to_manager[i].chunk] + 1;
      end;
    end;
    if i < to_drain_count then
      if to_drain[i].kind = DATA then
        owners[to_drain[i].chunk] := owners[to_drain[i].chunk] + 1;
      end;
    end;
  end;
  for c: chunk_t do
    if owners[c] != 1 then
      return false;
    end;
  end;
  return true;
end;

function handed_off(bucket: bucket_t): boolean;
begin
  for i: 0..DEPTH - 1 do
    if i < to_manager_count then
      if to_manager[i].bucket = bucket then
        return true;
      end;
    end;
  end;
  return false;
end;

-- entries of the watched vertex filed in a bucket outside the drain, which
-- its record makes live there
function watched_copies(bucket: bucket_t): held_count_t;
var count: held_count_t;
begin
  count := 0;
  for r: relation_t do
    if watched_live(bucket, r) then
      count := count + pool_holds(WATCHED_ENTRY, bucket, r, false, false)
        + buffer_holds(WATCHED_ENTRY, bucket, r);
    end;
  end;
  return count;
end;

function watched_held(bucket: bucket_t; relation: relation_t): boolean;
begin
  return pool_holds(WATCHED_ENTRY, bucket, relation, false, true) + buffer_holds(WATCHED_ENTRY, bucket, relation) > 0;
end;

function quiet(): boolean;
begin
  if buffer_count > 0 | request_count > 0 | draining | to_manager_count > 0 | drain_to_manager_count > 0
    | to_drain_count > 0 | flush_request | held_count > 0 | flush_pending then
    return false;
  end;
  for b: bucket_t do
    if partial[b].count > 0 | occupancy[b] > 0 then
      return false;
    end;
  end;
  return true;
end;

startstate
var
  tailed: array [bucket_t] of boolean;
  done: boolean;
begin
  undefine buffer;
  buffer_count := 0;
  undefine requests;
  request_count := 0;
  for b: bucket_t do
    issued_from[b] := false;
    refiled_from[b] := false;
    partial[b].count := 0;
    undefine partial[b].entries;
    occupancy[b] := 0;
  end;
  undefine pool;
  undefine free_head;
  free_count := 0;
  for b: bucket_t do
    tailed[b] := false;
  end;
  for c: chunk_t do
    done := false;
    for b: bucket_t do
      if !done & !tailed[b] then
        head[b] := c;
        tail[b] := c;
        tailed[b] := true;
        done := true;
      end;
    end;
    if !done then
      push_free(c);
    end;
  end;
  draining := false;
  undefine base;
  if RELEASE = 11 then
    for b: bucket_t do
      if isundefined(base) then
        base := b;
      end;
    end;
  end;
  committed := false;
  reads := 0;
  undefine held;
  held_count := 0;
  flush_pending := false;
  undefine flush_bucket;
  undefine to_manager;
  to_manager_count := 0;
  undefine drain_to_manager;
  drain_to_manager_count := 0;
  undefine to_drain;
  to_drain_count := 0;
  flush_request := false;
  undefine flush_request_bucket;
  watched.pending := false;
  watched.offset := DEAD;
  watched.level := HIGH;
  undefine watched.bucket;
  watched_budget := WATCHED_UPDATES;
  watched_issued := true;
  status := WAITING;
  for b: bucket_t do
    outstanding[b] := 0;
  end;
end;

-- chunks that the hand-off to the chunk manager will take from the free list
function pops_pending(): depth_t;
var pending: depth_t;
begin
  pending := 0;
  for i: 0..DEPTH - 1 do
    if i < to_manager_count then
      if to_manager[i].count > 0 then
        pending := pending + 1;
      end;
    end;
  end;
  return pending;
end;

function ready(): boolean;
begin
  return free_count > RESERVE + pops_pending() & buffer_count < BUFFER;
end;

-- the floor is the next base once it is committed
function may_place(bucket: bucket_t): boolean;
begin
  return RELEASE = 10 | !committed | bucket = other(base);
end;

procedure file_survivor(kind: kind_t; bucket: bucket_t; relation: relation_t);
begin
  buffer[buffer_count].entry.kind := kind;
  buffer[buffer_count].entry.bucket := bucket;
  if kind = WATCHED_ENTRY then
    buffer[buffer_count].entry.relation := relation;
  else
    undefine buffer[buffer_count].entry.relation;
  end;
  buffer[buffer_count].bucket := bucket;
  buffer_count := buffer_count + 1;
  outstanding[bucket] := outstanding[bucket] + 1;
end;

-- ingress: ready falls when the free chunks fall to the reserve, which
-- also covers the requests that the drain sends back without asking ready
ruleset b: bucket_t do
ruleset tracked: boolean do
rule "accept"
  ready() & may_place(b)
  & (tracked -> TRACKED & (status = WAITING | status = ISSUED))
  & (!tracked -> OTHER_UPDATES)
==>
begin
  if tracked then
    file_survivor(TRACKED_ENTRY, b, INSIDE);
    status := BUFFERED;
  else
    file_survivor(OTHER_ENTRY, b, INSIDE);
  end;
end;
end;
end;

-- filter: an update of the watched vertex, release 1.0, for any bucket
ruleset b: bucket_t do
rule "watched vertex improves"
  RELEASE = 10 & ready() & watched_budget > 0
==>
begin
  watched_budget := watched_budget - 1;
  if !(watched.pending & watched.bucket = b & !walked(b)) then
    file_survivor(WATCHED_ENTRY, b, INSIDE);
  end;
  watched.pending := true;
  watched.offset := AT_BASE;
  watched.bucket := b;
  watched_issued := false;
end;
end;

-- filter: an update of the watched vertex, release 1.1, for a distance no
-- higher than the last one, placed by the floor and the top of the window
ruleset level: level_t do
rule "watched vertex improves at a level"
  RELEASE = 11 & ready() & watched_budget > 0 & (watched.pending -> rank(level) <= rank(watched.level))
==>
var
  offset: offset_t;
  bucket: bucket_t;
  relation: relation_t;
begin
  watched_budget := watched_budget - 1;
  if committed | level = NEXT | level = HIGH then
    offset := AT_TOP;
    bucket := other(base);
  else
    offset := AT_BASE;
    bucket := base;
  end;
  relation := relation_of(level, offset);
  if !(watched.pending & watched.offset = offset & !walked(bucket)
    & (relation_of(watched.level, offset) = relation | VARIANT = 2)) then
    file_survivor(WATCHED_ENTRY, bucket, relation);
  end;
  watched.pending := true;
  watched.offset := offset;
  watched.level := level;
  watched.bucket := bucket;
  watched_issued := false;
end;
end;

-- filter: a request goes back to the lanes as a survivor, placed in the top
-- of the window
rule "request re-filed"
  request_count > 0 & buffer_count < BUFFER
  & !(RELEASE = 11 & NEXT_REQUESTS_WAIT & committed & requests[0].source != base)
==>
var
  request: request_t;
  target: bucket_t;
  relation: relation_t;
begin
  request := requests[0];
  for i: 0..REQUESTS - 1 do
    if i + 1 < REQUESTS then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;

  target := other(request.source);
  if RELEASE = 11 & !REPLACE_TOP_OWN then
    target := other(base);
    assert target != request.source "re-filed entry returns to the bucket it was read from";
  end;
  -- a request of the watched vertex acts only if no update came after its check
  if is_watched(request.entry) then
    if watched_live(request.source, request.entry.relation) & watched_budget = request.version then
      relation := relation_of(watched.level, AT_TOP);
      file_survivor(WATCHED_ENTRY, target, relation);
      watched.offset := AT_TOP;
      watched.bucket := target;
    end;
  else
    file_survivor(request.entry.kind, target, INSIDE);
    if VARIANT = 7 then
      buffer[buffer_count - 1].entry.bucket := request.source;
    end;
    if request.entry.kind = TRACKED_ENTRY then
      status := BUFFERED;
    end;
  end;
end;

-- enqueue unit: a survivor lands in its partial chunk
ruleset i: 0..BUFFER - 1 do
rule "land"
  i < buffer_count
  & (partial[buffer[i].bucket].count = CAPACITY - 1 -> to_manager_count < DEPTH)
==>
var
  survivor: survivor_t;
  message: enqueue_message_t;
begin
  survivor := buffer[i];
  for k: 0..BUFFER - 1 do
    if k >= i & k + 1 < BUFFER then
      buffer[k] := buffer[k + 1];
    end;
  end;
  undefine buffer[BUFFER - 1];
  buffer_count := buffer_count - 1;
  if survivor.entry.kind = TRACKED_ENTRY then
    status := LANDED;
  end;
  if RELEASE = 11 & committed then
    assert survivor.bucket != base "survivor lands in the base after the commit";
  end;

  partial[survivor.bucket].entries[partial[survivor.bucket].count] := survivor.entry;
  partial[survivor.bucket].count := partial[survivor.bucket].count + 1;
  if partial[survivor.bucket].count = CAPACITY then
    message.kind := APPEND;
    message.bucket := survivor.bucket;
    message.count := CAPACITY;
    message.entries := partial[survivor.bucket].entries;
    send_to_manager(message);
    partial[survivor.bucket].count := 0;
    undefine partial[survivor.bucket].entries;
  end;
end;
end;

-- enqueue unit: flush request from the drain
rule "enqueue flushes"
  flush_request & to_manager_count < DEPTH
==>
var message: enqueue_message_t;
begin
  message.kind := FLUSH;
  message.bucket := flush_request_bucket;
  message.count := partial[flush_request_bucket].count;
  if VARIANT = 8 then
    message.count := 0;
  end;
  message.entries := partial[flush_request_bucket].entries;
  send_to_manager(message);
  partial[flush_request_bucket].count := 0;
  undefine partial[flush_request_bucket].entries;
  flush_request := false;
  undefine flush_request_bucket;
end;

-- chunk manager: message from the enqueue unit
rule "manager takes append or flush"
  to_manager_count > 0 & (to_manager[0].kind = FLUSH -> to_drain_count < DEPTH)
==>
var
  message: enqueue_message_t;
  answer: manager_message_t;
begin
  message := to_manager[0];
  pop_to_manager();
  switch message.kind
  case APPEND:
    write_tail(message.bucket, message.count, message.entries);
  case FLUSH:
    if message.count > 0 then
      write_tail(message.bucket, message.count, message.entries);
    end;
    answer.kind := FLUSHED;
    answer.bucket := message.bucket;
    if VARIANT = 6 then
      answer.bucket := other(message.bucket);
    end;
    answer.count := 0;
    undefine answer.entries;
    undefine answer.chunk;
    send_to_drain(answer);
  end;
end;

-- chunk manager: message from the drain
rule "manager takes read or free"
  drain_to_manager_count > 0 & (drain_to_manager[0].kind = READ -> to_drain_count < DEPTH)
==>
var
  message: drain_message_t;
  answer: manager_message_t;
  chunk: chunk_t;
begin
  message := drain_to_manager[0];
  pop_drain_to_manager();
  switch message.kind
  case READ:
    assert occupancy[message.bucket] > 0 "read of an empty bucket";
    chunk := head[message.bucket];
    answer.kind := DATA;
    answer.bucket := message.bucket;
    answer.count := pool[chunk].count;
    answer.entries := pool[chunk].entries;
    head[message.bucket] := pool[chunk].link;
    occupancy[message.bucket] := occupancy[message.bucket] - 1;
    answer.chunk := chunk;
    undefine pool[chunk];
    send_to_drain(answer);
  case FREE:
    push_free(message.chunk);
  end;
end;

function refiled(refile: mask_t; k: 0..CAPACITY - 1): boolean;
var rest: mask_t;
begin
  rest := refile;
  for i: 0..CAPACITY - 1 do
    if i < k then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

-- a live entry of the watched vertex above its bucket is always re-placed,
-- any other entry of it never
function must_refile(entry: entry_t; bucket: bucket_t): boolean;
begin
  if RELEASE = 10 then
    return false;
  end;
  return entry.relation = ABOVE & watched_live(bucket, ABOVE);
end;

-- entries of the held chunk's first taken to send back, none beyond
-- them, or CAPACITY + 1 when the mask breaks a rule
function refiled_count(refile: mask_t; taken: fill_t): 0..CAPACITY + 1;
var count: 0..CAPACITY + 1;
begin
  count := 0;
  for k: 0..CAPACITY - 1 do
    if refiled(refile, k) then
      if k < taken then
        count := count + 1;
      else
        return CAPACITY + 1;
      end;
    end;
    if k < taken then
      if is_watched(held[0].entries[k]) & RELEASE = 11 then
        if refiled(refile, k) != must_refile(held[0].entries[k], held[0].bucket) then
          return CAPACITY + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- drain unit, release 1.0: it takes any occupied bucket as its base
ruleset b: bucket_t do
rule "drain selects a bucket"
  RELEASE = 10 & !draining & (occupancy[b] > 0 | partial[b].count > 0)
==>
begin
  draining := true;
  base := b;
end;
end;

rule "drain reads a chunk"
  (RELEASE = 11 | draining) & !flush_pending
  & occupancy[walk_bucket()] > reads_queued(walk_bucket())
  & reads + held_count < 2
  & drain_to_manager_count < DEPTH
==>
var message: drain_message_t;
begin
  message.kind := READ;
  message.bucket := walk_bucket();
  undefine message.chunk;
  send_drain_to_manager(message);
  reads := reads + 1;
end;

rule "drain asks for a flush"
  (RELEASE = 11 | draining) & !flush_pending & !flush_request
  & occupancy[walk_bucket()] = 0 & reads = 0
  & partial[walk_bucket()].count > 0
==>
begin
  flush_request := true;
  flush_request_bucket := walk_bucket();
  flush_pending := true;
  flush_bucket := walk_bucket();
end;

rule "drain takes a manager message"
  to_drain_count > 0 & (to_drain[0].kind = DATA -> drain_to_manager_count < DEPTH)
==>
var
  message: manager_message_t;
  free: drain_message_t;
begin
  message := to_drain[0];
  pop_to_drain();
  switch message.kind
  case DATA:
    assert (RELEASE = 11 | draining) & reads > 0 "chunk the drain did not ask for";
    assert walked(message.bucket) "chunk of another bucket";
    held[held_count].count := message.count;
    held[held_count].entries := message.entries;
    held[held_count].bucket := message.bucket;
    held_count := held_count + 1;
    reads := reads - 1;
    free.kind := FREE;
    undefine free.bucket;
    free.chunk := message.chunk;
    send_drain_to_manager(free);
  case FLUSHED:
    assert (RELEASE = 11 | draining) & flush_pending "flush answer the drain did not ask for";
    assert message.bucket = flush_bucket "flush answer for another bucket";
    flush_pending := false;
    undefine flush_bucket;
  end;
end;

function watched_in_chunk(): boolean;
begin
  for k: 0..CAPACITY - 1 do
    if k < held[0].count then
      if is_watched(held[0].entries[k]) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- each entry of the chunk is either issued or, with its bit of refile
-- set, sent back to be filed in the other bucket; an entry of the watched
-- vertex that is not live is dropped. A chunk with an entry of the watched
-- vertex may be taken in parts, since its re-placements are not free to
-- wait for a later chunk.
ruleset refile: mask_t do
ruleset taken: 1..CAPACITY do
rule "drain issues a chunk"
  held_count > 0
  & (taken = held[0].count | taken < held[0].count & watched_in_chunk())
  & refiled_count(refile, taken) <= REQUESTS - request_count
==>
var
  entry: entry_t;
  bucket: bucket_t;
begin
  bucket := held[0].bucket;
  for k: 0..CAPACITY - 1 do
    if k < taken then
      entry := held[0].entries[k];
      if entry.kind = TRACKED_ENTRY then
        assert status = LANDED "entry issued twice";
      end;
      assert entry.bucket = bucket "entry issued from another bucket";
      assert outstanding[bucket] > 0 "more entries issued than accepted";
      outstanding[bucket] := outstanding[bucket] - 1;
      if is_watched(entry) & !watched_live(bucket, entry.relation) then
        -- stale, dropped
      elsif refiled(refile, k) then
        requests[request_count].entry := entry;
        requests[request_count].source := bucket;
        if is_watched(entry) then
          requests[request_count].version := watched_budget;
        else
          undefine requests[request_count].version;
        end;
        if entry.kind = TRACKED_ENTRY then
          status := REQUESTED;
        end;
        request_count := request_count + 1;
        refiled_from[bucket] := true;
      else
        if entry.kind = TRACKED_ENTRY then
          status := ISSUED;
        end;
        if is_watched(entry) then
          watched_issued := true;
        end;
        issued_from[bucket] := true;
      end;
    end;
  end;
  if taken < held[0].count then
    for k: 0..CAPACITY - 1 do
      if k + taken < held[0].count then
        held[0].entries[k] := held[0].entries[k + taken];
      else
        undefine held[0].entries[k];
      end;
    end;
    held[0].count := held[0].count - taken;
  else
    held[0] := held[1];
    undefine held[1];
    held_count := held_count - 1;
  end;
end;
end;
end;

-- the base is done with: it is finished in release 1.0 and moves in 1.1
procedure base_done();
begin
  assert pool_holds(OTHER_ENTRY, base, INSIDE, true, true) = 0 "bucket finished while one of its entries is held";
  cover "bucket finished with all its entries filed again" refiled_from[base] & !issued_from[base];
  issued_from[base] := false;
  refiled_from[base] := false;
end;

rule "drain finishes the bucket"
  RELEASE = 10 & draining & !flush_pending & reads = 0 & held_count = 0
  & occupancy[base] = 0 & partial[base].count = 0 & !handed_off(base)
==>
begin
  base_done();
  draining := false;
  undefine base;
end;

-- release 1.1: the next base is committed once the base is read out and no
-- survivor for the base is on its way
function survivor_for(bucket: bucket_t): boolean;
begin
  for i: 0..BUFFER - 1 do
    if i < buffer_count & buffer[i].bucket = bucket then
      return true;
    end;
  end;
  return false;
end;

rule "drain commits the next base"
  RELEASE = 11 & !committed
  & occupancy[base] = 0 & partial[base].count = 0 & !handed_off(base)
  & (occupancy[other(base)] > 0 | partial[other(base)].count > 0 | handed_off(other(base)))
  & (!survivor_for(base) | VARIANT = 3)
==>
begin
  cover "commit with a chunk of the base still held" held_count > 0 | to_drain_count > 0;
  committed := true;
end;

function base_chunk_held(): boolean;
begin
  for i: 0..1 do
    if i < held_count & held[i].bucket = base then
      return true;
    end;
  end;
  for i: 0..DEPTH - 1 do
    if i < to_drain_count & to_drain[i].kind = DATA & to_drain[i].bucket = base then
      return true;
    end;
  end;
  return false;
end;

function base_requests(): boolean;
begin
  for i: 0..REQUESTS - 1 do
    if i < request_count & (requests[i].source = base | !NEXT_REQUESTS_WAIT | VARIANT = 9) then
      return true;
    end;
  end;
  return false;
end;

-- the move shifts the watched vertex's distance against the base; one
-- beyond the window may come into its top
ruleset nearer: boolean do
rule "base moves to the next base"
  RELEASE = 11 & committed & (!base_chunk_held() | VARIANT = 5) & !base_requests()
  & (nearer -> watched.level = HIGH)
==>
begin
  base_done();
  switch watched.offset
  case AT_BASE: watched.offset := DEAD;
  case AT_TOP: watched.offset := AT_BASE;
  else
  end;
  switch watched.level
  case BASE: watched.level := LOW;
  case NEXT: watched.level := BASE;
  case HIGH:
    if nearer then
      watched.level := NEXT;
    end;
  else
  end;
  if watched.offset = DEAD then
    undefine watched.bucket;
  end;
  base := other(base);
  committed := false;
end;
end;

-- keeps a quiet state from counting as a deadlock
rule "quiet"
  quiet()
==>
begin
end;

invariant "every chunk is in exactly one place"
  ownership_ok();

-- runs without other vertices' updates cannot fill the pool, nor reach
-- the watched vertex's cases without its updates
cover "free list empty"
  free_count = 0 | !OTHER_UPDATES;

cover "watched vertex placed at the floor below its bucket"
  WATCHED_UPDATES = 0 | exists b: bucket_t do watched_held(b, BELOW) end;

cover "watched vertex with entries of two relations in one bucket"
  WATCHED_UPDATES = 0 | exists b: bucket_t do watched_held(b, INSIDE) & watched_held(b, ABOVE) end;

cover "watched vertex with a re-placement request"
  WATCHED_UPDATES = 0 | exists i: 0..REQUESTS - 1 do i < request_count & is_watched(requests[i].entry) end;

invariant "every tracked entry is held once until issued"
  forall b: bucket_t do
    (status = REQUESTED | status = BUFFERED | status = LANDED -> copies(TRACKED_ENTRY, b, INSIDE) = 1)
    & (status = WAITING | status = ISSUED -> copies(TRACKED_ENTRY, b, INSIDE) = 0)
  end;

invariant "entries of each bucket are conserved"
  forall b: bucket_t do bucket_holds(b) = outstanding[b] end;

invariant "entries sit in their own bucket"
  placed_right();

invariant "no vertex has two live entries in a bucket not yet walked"
  forall b: bucket_t do
    !walked(b) -> watched_copies(b) <= 1
  end;

invariant "no improvement of the watched vertex lost"
  quiet() -> !watched.pending | watched_issued;

liveness "every state can become quiet"
  quiet() | !PROVE_LIVENESS;
