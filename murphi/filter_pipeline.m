const
  VERTICES: 2;
  SLOTS: 3;
  WIDTH: 2;
  BUCKETS: 6;
  CHOICES: 7;
  INFINITY: 12;
  UPDATES: 4;
  FLIGHT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REPLACE_DEPTH: 2;

type
  vertex_t: 0..VERTICES - 1;
  vertex_choice_t: 0..VERTICES;
  distance_t: 0..INFINITY;
  bucket_t: 0..BUCKETS - 1;
  slot_t: 0..SLOTS - 1;
  epoch_t: 0..1;
  copies_t: 0..UPDATES;
  budget_t: 0..UPDATES;
  flight_count_t: 0..FLIGHT_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  replace_count_t: 0..REPLACE_DEPTH;
  phase_t: enum { DRAINING, WAITING };

  vertex_record_t: record
    distance: distance_t;
    bucket: bucket_t;
    pending: boolean;
  end;

  compare_stage_t: record
    valid: boolean;
    vertex: vertex_t;
    distance: distance_t;
    replace: boolean;
  end;

  write_stage_t: record
    valid: boolean;
    vertex: vertex_t;
    value: vertex_record_t;
    file: boolean;
    epoch: epoch_t;
    replace: boolean;
  end;

  survivor_t: record
    vertex: vertex_t;
    bucket: bucket_t;
    epoch: epoch_t;
  end;

  slot_store_t: record
    copies: array [vertex_t] of copies_t;
    bucket: bucket_t;
  end;

  check_stage_t: record
    valid: boolean;
    vertex: vertex_t;
  end;

  egress_entry_t: record
    vertex: vertex_t;
    distance: distance_t;
  end;

  offer_t: record
    valid: boolean;
    vertex: vertex_t;
    distance: distance_t;
  end;

var
  memory: array [vertex_t] of vertex_record_t;
  compare: compare_stage_t;
  write: write_stage_t;
  flight: array [0..FLIGHT_DEPTH - 1] of survivor_t;
  flight_count: flight_count_t;
  store: array [slot_t] of slot_store_t;
  check: check_stage_t;
  queue: array [0..QUEUE_DEPTH - 1] of egress_entry_t;
  queue_count: queue_count_t;
  replace_queue: array [0..REPLACE_DEPTH - 1] of egress_entry_t;
  replace_count: replace_count_t;
  offer: offer_t;
  drain_base: bucket_t;
  filter_base: bucket_t;
  epoch: epoch_t;
  phase: phase_t;
  reported: boolean;
  budget: budget_t;

  -- ghost state for the checks
  least: array [vertex_t] of distance_t;
  issued: array [vertex_t] of boolean;
  last_pulse: bucket_t;
  pulse_owed: boolean;
  replaced: array [vertex_t] of boolean;
  base_issued: boolean;
  base_replaced: boolean;

-- two distances in buckets 0 and 2, one in bucket 1 and two beyond
-- the first window
function offered(choice: 0..CHOICES - 1): distance_t;
begin
  switch choice
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 4;
  case 4: return 5;
  case 5: return 8;
  else return 10;
  end;
end;

function slot_of(bucket: bucket_t): slot_t;
begin
  return bucket % SLOTS;
end;

function slot_total(slot: slot_t): 0..UPDATES * VERTICES;
var total: 0..UPDATES * VERTICES;
begin
  total := 0;
  for v: vertex_t do
    total := total + store[slot].copies[v];
  end;
  return total;
end;

function placement(distance: distance_t): bucket_t;
var bucket: 0..INFINITY;
begin
  bucket := distance / WIDTH;
  if bucket < filter_base then
    bucket := filter_base;
  end;
  if bucket > drain_base + SLOTS - 1 then
    bucket := drain_base + SLOTS - 1;
  end;
  return bucket;
end;

function filter_room(): boolean;
var held: 0..FLIGHT_DEPTH + 3;
begin
  held := flight_count + 1;
  if compare.valid then
    held := held + 1;
  end;
  if write.valid & write.file then
    held := held + 1;
  end;
  return held <= FLIGHT_DEPTH;
end;

function replace_reads(): boolean;
begin
  return replace_count > 0 & !write.valid & filter_room();
end;

function filter_reads(update: vertex_choice_t): boolean;
begin
  return update < VERTICES & budget > 0 & !write.valid & !replace_reads() & filter_room();
end;

function drain_wants(): boolean;
var held: 0..QUEUE_DEPTH + 3;
begin
  if phase != DRAINING | slot_total(slot_of(drain_base)) = 0 then
    return false;
  end;
  held := queue_count + 1;
  if check.valid then
    held := held + 1;
  end;
  if offer.valid then
    held := held + 1;
  end;
  if held > QUEUE_DEPTH + 1 then
    return false;
  end;
  held := replace_count + 1;
  if check.valid then
    held := held + 1;
  end;
  return held <= REPLACE_DEPTH;
end;

function drain_reads(update: vertex_choice_t): boolean;
begin
  return !filter_reads(update) & !replace_reads() & !write.valid & drain_wants();
end;

function replacing(): boolean;
begin
  return replace_count > 0 | (compare.valid & compare.replace) | (write.valid & write.replace);
end;

function base_finished(): boolean;
begin
  return slot_total(slot_of(drain_base)) = 0 & !check.valid & queue_count = 0 & !offer.valid
    & !replacing();
end;

function true_bucket(distance: distance_t): 0..INFINITY;
begin
  if distance / WIDTH < drain_base then
    return drain_base;
  end;
  return distance / WIDTH;
end;

-- distance of the decided record, the write register ahead of the macro
function decided_distance(v: vertex_t): distance_t;
begin
  if write.valid & write.vertex = v then
    return write.value.distance;
  end;
  return memory[v].distance;
end;

function live(v: vertex_t): boolean;
begin
  return (write.valid & write.vertex = v) | (memory[v].pending & !issued[v]);
end;

function occupied(bucket: bucket_t): boolean;
begin
  return slot_total(slot_of(bucket)) > 0;
end;

function in_flight(e: epoch_t): boolean;
begin
  if write.valid & write.file & write.epoch = e then
    return true;
  end;
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count & flight[i].epoch = e then
      return true;
    end;
  end;
  return false;
end;

-- true when some entry of bucket limit or below is held anywhere
function held_at_or_below(limit: bucket_t): boolean;
begin
  if write.valid & write.file & write.value.bucket <= limit then
    return true;
  end;
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count & flight[i].bucket <= limit then
      return true;
    end;
  end;
  for s: slot_t do
    if slot_total(s) > 0 & store[s].bucket <= limit then
      return true;
    end;
  end;
  if drain_base <= limit & (check.valid | queue_count > 0 | offer.valid | replace_count > 0) then
    return true;
  end;
  if drain_base <= limit & compare.valid & compare.replace then
    return true;
  end;
  return false;
end;

function quiet(): boolean;
begin
  if compare.valid | write.valid | flight_count > 0 | check.valid | queue_count > 0 | offer.valid
    | replace_count > 0 then
    return false;
  end;
  for s: slot_t do
    if slot_total(s) > 0 then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for v: vertex_t do
    memory[v].distance := INFINITY;
    memory[v].pending := false;
    undefine memory[v].bucket;
    least[v] := INFINITY;
    issued[v] := true;
    replaced[v] := false;
  end;
  compare.valid := false;
  undefine compare.vertex;
  undefine compare.distance;
  undefine compare.replace;
  write.valid := false;
  undefine write.vertex;
  undefine write.value;
  undefine write.file;
  undefine write.epoch;
  undefine write.replace;
  undefine flight;
  flight_count := 0;
  for s: slot_t do
    for v: vertex_t do
      store[s].copies[v] := 0;
    end;
    undefine store[s].bucket;
  end;
  check.valid := false;
  undefine check.vertex;
  undefine queue;
  queue_count := 0;
  undefine replace_queue;
  replace_count := 0;
  offer.valid := false;
  undefine offer.vertex;
  undefine offer.distance;
  drain_base := 0;
  filter_base := 0;
  epoch := 0;
  phase := DRAINING;
  reported := true;
  budget := UPDATES;
  last_pulse := 0;
  pulse_owed := false;
  base_issued := false;
  base_replaced := false;
end;

-- one clock cycle
-- the environment chooses the update offered, egress ready, whether a
-- survivor lands and which entry of the base the drain reads
ruleset update: vertex_choice_t do
ruleset choice: 0..CHOICES - 1 do
ruleset ready: boolean do
ruleset land: boolean do
ruleset pick: vertex_t do
rule "cycle"
  (update = VERTICES -> choice = 0)
  & (update < VERTICES -> filter_reads(update))
  & (land -> flight_count > 0)
  & (!offer.valid -> !ready)
  & (drain_reads(update) -> store[slot_of(drain_base)].copies[pick] > 0)
  & (!drain_reads(update) -> pick = 0)
==>
var
  old_memory: array [vertex_t] of vertex_record_t;
  old_compare: compare_stage_t;
  old_write: write_stage_t;
  old_check: check_stage_t;
  old_offer: offer_t;
  port_replace: boolean;
  port_filter: boolean;
  port_drain: boolean;
  stored: vertex_record_t;
  bucket: bucket_t;
  landed: survivor_t;
  cancelled: boolean;
  kept: queue_count_t;
  target: bucket_t;
  found: boolean;
  pulse: boolean;
  pulse_index: bucket_t;
  old_epoch: epoch_t;
  next_drain_base: bucket_t;
  next_filter_base: bucket_t;
  next_epoch: epoch_t;
  next_phase: phase_t;
  next_reported: boolean;
  refilled: boolean;
begin
  old_memory := memory;
  old_compare := compare;
  old_write := write;
  old_check := check;
  old_offer := offer;
  port_replace := replace_reads();
  port_filter := filter_reads(update);
  port_drain := drain_reads(update);

  next_drain_base := drain_base;
  next_filter_base := filter_base;
  next_epoch := epoch;
  next_phase := phase;
  next_reported := reported;
  pulse := false;
  -- base advance, from the registers of this cycle
  if phase = DRAINING then
    if base_finished() then
      found := false;
      for k: 1..SLOTS - 1 do
        if !found & drain_base + k < BUCKETS then
          if occupied(drain_base + k) then
            found := true;
            target := drain_base + k;
          end;
        end;
      end;
      if found then
        next_filter_base := target;
        next_epoch := 1 - epoch;
        next_phase := WAITING;
      elsif !reported & !in_flight(0) & !in_flight(1) then
        assert !held_at_or_below(drain_base) "pulse while an entry of the base is held";
        next_reported := true;
        pulse := true;
        pulse_index := drain_base;
      end;
    end;
  else
    old_epoch := 1 - epoch;
    if !in_flight(old_epoch) then
      found := false;
      for k: 0..SLOTS - 1 do
        if !found & drain_base + k < BUCKETS then
          if occupied(drain_base + k) then
            found := true;
            target := drain_base + k;
          end;
        end;
      end;
      assert found "second select found no bucket";
      if target = drain_base then
        next_filter_base := drain_base;
      else
        if !reported then
          assert !held_at_or_below(drain_base) "pulse while an entry of the old base is held";
          pulse := true;
          pulse_index := drain_base;
        else
          assert !pulse_owed "base left without its pulse";
        end;
        next_drain_base := target;
        next_filter_base := target;
        next_reported := false;
      end;
      next_phase := DRAINING;
    end;
  end;

  -- sideband checks
  if pulse then
    assert pulse_index >= last_pulse "pulse index decreases";
    assert pulse_owed "pulse of a bucket already reported";
    cover "base reported with all its entries re-placed" base_replaced & !base_issued;
    last_pulse := pulse_index;
    pulse_owed := false;
    base_issued := false;
    base_replaced := false;
  end;
  if next_drain_base != drain_base then
    pulse_owed := true;
    base_issued := false;
    base_replaced := false;
  end;

  refilled := false;

  -- egress handshake
  if old_offer.valid & ready then
    if old_offer.distance = old_memory[old_offer.vertex].distance then
      issued[old_offer.vertex] := true;
    end;
    base_issued := true;
    offer.valid := false;
    undefine offer.vertex;
    undefine offer.distance;
  end;

  -- survivor lands in its slot
  if land then
    landed := flight[0];
    for i: 0..FLIGHT_DEPTH - 2 do
      flight[i] := flight[i + 1];
    end;
    undefine flight[FLIGHT_DEPTH - 1];
    flight_count := flight_count - 1;
    assert landed.bucket >= next_drain_base "survivor lands below the drain base";
    assert landed.bucket <= drain_base + SLOTS - 1 "survivor lands above the window";
    if slot_total(slot_of(landed.bucket)) > 0 then
      assert store[slot_of(landed.bucket)].bucket = landed.bucket "survivor lands in a slot of another bucket";
    end;
    store[slot_of(landed.bucket)].bucket := landed.bucket;
    store[slot_of(landed.bucket)].copies[landed.vertex] := store[slot_of(landed.bucket)].copies[landed.vertex] + 1;
    refilled := landed.bucket = drain_base;
    if landed.bucket = next_drain_base then
      pulse_owed := true;
    end;
  end;

  -- write stage
  if old_write.valid then
    memory[old_write.vertex] := old_write.value;
    issued[old_write.vertex] := false;
    replaced[old_write.vertex] := old_write.replace;
    if old_write.file then
      flight[flight_count].vertex := old_write.vertex;
      flight[flight_count].bucket := old_write.value.bucket;
      flight[flight_count].epoch := old_write.epoch;
      flight_count := flight_count + 1;
    end;
  end;

  -- egress queue with cancellation, head to the offer register
  kept := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count then
      cancelled := old_write.valid & queue[i].vertex = old_write.vertex;
      if !cancelled then
        queue[kept] := queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i >= kept then
      undefine queue[i];
    end;
  end;
  queue_count := kept;
  if !offer.valid & queue_count > 0 then
    offer.valid := true;
    offer.vertex := queue[0].vertex;
    offer.distance := queue[0].distance;
    for i: 0..QUEUE_DEPTH - 2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
    assert offer.distance = memory[offer.vertex].distance "offer does not carry the stored distance";
  end;

  -- stale-check result, read data of the previous cycle
  check.valid := false;
  undefine check.vertex;
  if old_check.valid then
    cancelled := old_write.valid & old_write.vertex = old_check.vertex;
    stored := old_memory[old_check.vertex];
    if !cancelled & stored.pending then
      if stored.bucket = drain_base then
        -- clamped from an earlier window, so it goes back to the filter
        if stored.distance / WIDTH > drain_base then
          assert replace_count < REPLACE_DEPTH "re-placement queue overflow";
          replace_queue[replace_count].vertex := old_check.vertex;
          replace_queue[replace_count].distance := stored.distance;
          replace_count := replace_count + 1;
        else
          queue[queue_count].vertex := old_check.vertex;
          queue[queue_count].distance := stored.distance;
          queue_count := queue_count + 1;
        end;
      end;
    end;
  end;

  -- compare stage, forwarding from the write register
  write.valid := false;
  undefine write.vertex;
  undefine write.value;
  undefine write.file;
  undefine write.epoch;
  undefine write.replace;
  if old_compare.valid then
    if old_write.valid & old_write.vertex = old_compare.vertex then
      stored := old_write.value;
    else
      stored := old_memory[old_compare.vertex];
    end;
    if old_compare.replace then
      if stored.pending & stored.bucket = drain_base & stored.distance = old_compare.distance then
        bucket := placement(old_compare.distance);
        assert bucket > drain_base "re-placed entry stays in the base";
        cover "entry re-placed" true;
        cover "entry re-placed a second time" replaced[old_compare.vertex];
        base_replaced := true;
        write.valid := true;
        write.vertex := old_compare.vertex;
        write.value := stored;
        write.value.bucket := bucket;
        write.file := true;
        write.epoch := epoch;
        write.replace := true;
      else
        cover "re-placement ends as stale" true;
      end;
    else
      if old_compare.distance < least[old_compare.vertex] then
        least[old_compare.vertex] := old_compare.distance;
      end;
      if old_compare.distance < stored.distance then
        bucket := placement(old_compare.distance);
        if old_compare.distance / WIDTH > bucket then
          cover "update clamped" true;
        end;
        write.valid := true;
        write.vertex := old_compare.vertex;
        write.value.distance := old_compare.distance;
        write.value.bucket := bucket;
        write.value.pending := true;
        write.file := true;
        if stored.pending then
          if stored.bucket = bucket & bucket != drain_base then
            write.file := false;
          end;
        end;
        write.epoch := epoch;
        write.replace := false;
      end;
    end;
  end;

  -- read stage
  compare.valid := false;
  undefine compare.vertex;
  undefine compare.distance;
  undefine compare.replace;
  if port_replace then
    compare.valid := true;
    compare.vertex := replace_queue[0].vertex;
    compare.distance := replace_queue[0].distance;
    compare.replace := true;
    for i: 0..REPLACE_DEPTH - 1 do
      if i + 1 < REPLACE_DEPTH then
        replace_queue[i] := replace_queue[i + 1];
      end;
    end;
    undefine replace_queue[REPLACE_DEPTH - 1];
    replace_count := replace_count - 1;
  elsif port_filter then
    compare.valid := true;
    compare.vertex := update;
    compare.distance := offered(choice);
    compare.replace := false;
    budget := budget - 1;
  elsif port_drain then
    check.valid := true;
    check.vertex := pick;
    store[slot_of(drain_base)].copies[pick] := store[slot_of(drain_base)].copies[pick] - 1;
    if slot_total(slot_of(drain_base)) = 0 then
      undefine store[slot_of(drain_base)].bucket;
    end;
  end;

  drain_base := next_drain_base;
  filter_base := next_filter_base;
  epoch := next_epoch;
  phase := next_phase;
  reported := next_reported & !refilled;
end;
end;
end;
end;
end;
end;

invariant "stored distance is the least accepted"
  forall v: vertex_t do
    (write.valid & write.vertex = v -> write.value.distance = least[v])
    & (!(write.valid & write.vertex = v) -> memory[v].distance = least[v])
  end;

invariant "offered vertex lies in the lowest live bucket"
  offer.valid -> forall v: vertex_t do
    (v != offer.vertex & live(v)) -> true_bucket(offer.distance) <= true_bucket(decided_distance(v))
  end;

invariant "nothing held below the drain base"
  drain_base = 0 | !held_at_or_below(drain_base - 1);

invariant "filter base within the window"
  drain_base <= filter_base & filter_base <= drain_base + SLOTS - 1;

invariant "filter base is the drain base outside an advance"
  phase = DRAINING -> filter_base = drain_base;

invariant "no improvement lost"
  quiet() -> forall v: vertex_t do memory[v].distance = INFINITY | issued[v] end;

liveness "every state can become quiet"
  quiet();
