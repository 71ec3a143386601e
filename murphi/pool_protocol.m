const
  BUCKETS: 2;
  CHUNKS: 7;
  CAPACITY: 2;
  MASKS: 4; -- 2 ^ CAPACITY
  RESERVE: 4;
  BUFFER: 1;
  REQUESTS: 1;
  TRACKED: 1;
  DEPTH: 2;
  HELD_MAX: BUFFER + REQUESTS + (BUCKETS + DEPTH + CHUNKS + 2) * CAPACITY;

type
  bucket_t: 0..BUCKETS - 1;
  chunk_t: scalarset(CHUNKS);
  id_t: 0..TRACKED - 1;
  id_choice_t: 0..TRACKED;
  entry_t: 0..TRACKED + BUCKETS - 1;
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

  entries_t: array [0..CAPACITY - 1] of entry_t;

  survivor_t: record
    entry: entry_t;
    bucket: bucket_t;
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

var
  -- ingress and the lanes
  buffer: array [0..BUFFER - 1] of survivor_t;
  buffer_count: buffer_count_t;

  -- re-placement requests on their way back through the filters
  requests: array [0..REQUESTS - 1] of survivor_t;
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
  reads: prefetch_t;
  held: array [0..1] of held_chunk_t;
  held_count: prefetch_t;
  flush_pending: boolean;

  -- channels, each in order
  to_manager: array [0..DEPTH - 1] of enqueue_message_t;
  to_manager_count: depth_t;
  drain_to_manager: array [0..DEPTH - 1] of drain_message_t;
  drain_to_manager_count: depth_t;
  to_drain: array [0..DEPTH - 1] of manager_message_t;
  to_drain_count: depth_t;
  flush_request: boolean;
  flush_request_bucket: bucket_t;

  -- ghost state for the checks
  status: array [id_t] of status_t;
  bucket_of: array [id_t] of bucket_t;
  outstanding: array [bucket_t] of held_count_t;
  base_issued: boolean;
  base_refiled: boolean;

procedure send_to_manager(message: enqueue_message_t);
begin
  assert to_manager_count < DEPTH "enqueue to manager channel overflow";
  to_manager[to_manager_count] := message;
  to_manager_count := to_manager_count + 1;
end;

procedure pop_to_manager();
begin
  for i: 0..DEPTH - 2 do
    to_manager[i] := to_manager[i + 1];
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
  for i: 0..DEPTH - 2 do
    drain_to_manager[i] := drain_to_manager[i + 1];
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
  for i: 0..DEPTH - 2 do
    to_drain[i] := to_drain[i + 1];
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

function reads_queued(): depth_t;
var queued: depth_t;
begin
  queued := 0;
  for i: 0..DEPTH - 1 do
    if i < drain_to_manager_count then
      if drain_to_manager[i].kind = READ then
        queued := queued + 1;
      end;
    end;
  end;
  return queued;
end;

function entry_bucket(entry: entry_t): bucket_t;
begin
  if entry < TRACKED then
    return bucket_of[entry];
  end;
  return entry - TRACKED;
end;

-- copies of one entry, or with whole set, all entries of one bucket
function holders(entry: entry_t; bucket: bucket_t; whole: boolean; ingress: boolean): held_count_t;
var
  found: held_count_t;
  chunk: chunk_t;
  value: entry_t;
begin
  found := 0;
  if ingress then
    for i: 0..REQUESTS - 1 do
      if i < request_count then
        if (whole & requests[i].bucket = bucket) | (!whole & requests[i].entry = entry) then
          found := found + 1;
        end;
      end;
    end;
    for i: 0..BUFFER - 1 do
      if i < buffer_count then
        if (whole & buffer[i].bucket = bucket) | (!whole & buffer[i].entry = entry) then
          found := found + 1;
        end;
      end;
    end;
  end;
  for b: bucket_t do
    for k: 0..CAPACITY - 1 do
      if k < partial[b].count then
        value := partial[b].entries[k];
        if (whole & b = bucket) | (!whole & value = entry) then
          found := found + 1;
        end;
      end;
    end;
  end;
  for i: 0..DEPTH - 1 do
    if i < to_manager_count then
      for k: 0..CAPACITY - 1 do
        if k < to_manager[i].count then
          value := to_manager[i].entries[k];
          if (whole & to_manager[i].bucket = bucket) | (!whole & value = entry) then
            found := found + 1;
          end;
        end;
      end;
    end;
    if i < to_drain_count then
      if to_drain[i].kind = DATA then
        for k: 0..CAPACITY - 1 do
          if k < to_drain[i].count then
            value := to_drain[i].entries[k];
            if (whole & to_drain[i].bucket = bucket) | (!whole & value = entry) then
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
            value := pool[chunk].entries[k];
            if (whole & b = bucket) | (!whole & value = entry) then
              found := found + 1;
            end;
          end;
        end;
        chunk := pool[chunk].link;
      end;
    end;
  end;
  for i: 0..1 do
    if i < held_count then
      for k: 0..CAPACITY - 1 do
        if k < held[i].count then
          value := held[i].entries[k];
          if (whole & base = bucket) | (!whole & value = entry) then
            found := found + 1;
          end;
        end;
      end;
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
        if entry_bucket(partial[b].entries[k]) != b then
          return false;
        end;
      end;
    end;
    chunk := head[b];
    for n: 1..CHUNKS do
      if n <= occupancy[b] then
        for k: 0..CAPACITY - 1 do
          if k < pool[chunk].count then
            if entry_bucket(pool[chunk].entries[k]) != b then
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
          if entry_bucket(to_manager[i].entries[k]) != to_manager[i].bucket then
            return false;
          end;
        end;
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

function quiet(): boolean;
begin
  if buffer_count > 0 | request_count > 0 | draining | to_manager_count > 0 | drain_to_manager_count > 0 | to_drain_count > 0 | flush_request then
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
  placed: 0..CHUNKS;
begin
  undefine buffer;
  buffer_count := 0;
  undefine requests;
  request_count := 0;
  base_issued := false;
  base_refiled := false;
  for b: bucket_t do
    partial[b].count := 0;
    undefine partial[b].entries;
    occupancy[b] := 0;
  end;
  undefine pool;
  undefine free_head;
  free_count := 0;
  placed := 0;
  for c: chunk_t do
    if placed < BUCKETS then
      head[placed] := c;
      tail[placed] := c;
    else
      push_free(c);
    end;
    placed := placed + 1;
  end;
  draining := false;
  undefine base;
  reads := 0;
  undefine held;
  held_count := 0;
  flush_pending := false;
  undefine to_manager;
  to_manager_count := 0;
  undefine drain_to_manager;
  drain_to_manager_count := 0;
  undefine to_drain;
  to_drain_count := 0;
  flush_request := false;
  undefine flush_request_bucket;
  for id: id_t do
    status[id] := WAITING;
    undefine bucket_of[id];
  end;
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

-- ingress: ready falls when the free chunks fall to the reserve, which
-- also covers the requests that the drain sends back without asking ready
ruleset b: bucket_t do
ruleset id: id_choice_t do
rule "accept"
  free_count > RESERVE + pops_pending() & buffer_count < BUFFER
  & (id < TRACKED -> status[id] = WAITING | status[id] = ISSUED)
==>
begin
  buffer[buffer_count].bucket := b;
  if id < TRACKED then
    buffer[buffer_count].entry := id;
    status[id] := BUFFERED;
    bucket_of[id] := b;
  else
    buffer[buffer_count].entry := TRACKED + b;
  end;
  buffer_count := buffer_count + 1;
  outstanding[b] := outstanding[b] + 1;
end;
end;
end;

-- filter: a request goes back to the lanes as a survivor
rule "request re-filed"
  request_count > 0 & buffer_count < BUFFER
==>
begin
  buffer[buffer_count] := requests[0];
  buffer_count := buffer_count + 1;
  if requests[0].entry < TRACKED then
    status[requests[0].entry] := BUFFERED;
  end;
  for i: 0..REQUESTS - 1 do
    if i + 1 < REQUESTS then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;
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
  if survivor.entry < TRACKED then
    status[survivor.entry] := LANDED;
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

-- entries of the held chunk to send back, none beyond its count
function refiled_count(refile: mask_t): 0..CAPACITY + 1;
var count: 0..CAPACITY + 1;
begin
  count := 0;
  for k: 0..CAPACITY - 1 do
    if refiled(refile, k) then
      if k < held[0].count then
        count := count + 1;
      else
        return CAPACITY + 1;
      end;
    end;
  end;
  return count;
end;

-- drain unit
ruleset b: bucket_t do
rule "drain selects a bucket"
  !draining & (occupancy[b] > 0 | partial[b].count > 0)
==>
begin
  draining := true;
  base := b;
  base_issued := false;
  base_refiled := false;
end;
end;

rule "drain reads a chunk"
  draining & !flush_pending
  & occupancy[base] > reads_queued()
  & reads + held_count < 2
  & drain_to_manager_count < DEPTH
==>
var message: drain_message_t;
begin
  message.kind := READ;
  message.bucket := base;
  undefine message.chunk;
  send_drain_to_manager(message);
  reads := reads + 1;
end;

rule "drain asks for a flush"
  draining & !flush_pending & !flush_request
  & occupancy[base] = 0 & reads = 0
  & partial[base].count > 0
==>
begin
  flush_request := true;
  flush_request_bucket := base;
  flush_pending := true;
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
    assert draining & reads > 0 "chunk the drain did not ask for";
    assert message.bucket = base "chunk of another bucket";
    held[held_count].count := message.count;
    held[held_count].entries := message.entries;
    held_count := held_count + 1;
    reads := reads - 1;
    free.kind := FREE;
    free.bucket := base;
    free.chunk := message.chunk;
    send_drain_to_manager(free);
  case FLUSHED:
    assert draining & flush_pending "flush answer the drain did not ask for";
    assert message.bucket = base "flush answer for another bucket";
    flush_pending := false;
  end;
end;

-- each entry of the chunk is either issued or, with its bit of refile
-- set, sent back to be filed in the other bucket
ruleset refile: mask_t do
rule "drain issues a chunk"
  held_count > 0
  & refiled_count(refile) <= REQUESTS - request_count
==>
var entry: entry_t;
begin
  for k: 0..CAPACITY - 1 do
    if k < held[0].count then
      entry := held[0].entries[k];
      if entry < TRACKED then
        assert status[entry] = LANDED "entry issued twice";
      end;
      assert entry_bucket(entry) = base "entry issued from another bucket";
      assert outstanding[base] > 0 "more entries issued than accepted";
      outstanding[base] := outstanding[base] - 1;
      if refiled(refile, k) then
        requests[request_count].bucket := 1 - base;
        if entry < TRACKED then
          requests[request_count].entry := entry;
          status[entry] := REQUESTED;
          bucket_of[entry] := 1 - base;
        else
          requests[request_count].entry := TRACKED + 1 - base;
        end;
        request_count := request_count + 1;
        outstanding[1 - base] := outstanding[1 - base] + 1;
        base_refiled := true;
      else
        if entry < TRACKED then
          status[entry] := ISSUED;
        end;
        base_issued := true;
      end;
    end;
  end;
  held[0] := held[1];
  undefine held[1];
  held_count := held_count - 1;
end;
end;

rule "drain finishes the bucket"
  draining & !flush_pending & reads = 0 & held_count = 0
  & occupancy[base] = 0 & partial[base].count = 0 & !handed_off(base)
==>
begin
  assert holders(0, base, true, false) = 0 "bucket finished while one of its entries is held";
  cover "bucket finished with all its entries filed again" base_refiled & !base_issued;
  draining := false;
  undefine base;
end;

-- keeps a quiet state from counting as a deadlock
rule "quiet"
  quiet()
==>
begin
end;

invariant "every chunk is in exactly one place"
  ownership_ok();

cover "free list empty"
  free_count = 0;

invariant "every tracked entry is held once until issued"
  forall id: id_t do
    (status[id] = REQUESTED | status[id] = BUFFERED | status[id] = LANDED -> holders(id, 0, false, true) = 1)
    & (status[id] = WAITING | status[id] = ISSUED -> holders(id, 0, false, true) = 0)
  end;

invariant "entries of each bucket are conserved"
  forall b: bucket_t do holders(0, b, true, true) = outstanding[b] end;

invariant "entries sit in their own bucket"
  placed_right();

liveness "every state can become quiet"
  quiet();
