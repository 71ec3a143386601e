const
  -- 10 runs the release 1.0 rules, 11 the release 1.1 rules
  RELEASE: 11;
  -- 0 is the model as specified; any other value selects one bad rule
  VARIANT: 0;
  -- readings and repairs of the release 1.1 rules, false gives the text as written
  REPORT_ONCE: true;
  COMMIT_AFTER_REPORT: true;
  NEXT_REQUESTS_WAIT: true;
  NEXT_CHECKS_WAIT: true;
  CREDIT_BY_PARITY: true;
  -- a port may offer an entry of the offer parity from behind one of the other
  OFFER_PAST_OTHER_PARITY: false;
  -- a re-placement takes the top of the window of the bucket it leaves
  REPLACE_TOP_OWN: false;
  -- no commit while an entry of the base with the relation above is on its way
  -- to re-placement, as in the RTL after run B6
  ABOVE_COMMIT_WAITS: true;

  VERTICES: 2;
  SLOTS: 3;
  WIDTH: 2;
  BUCKETS: 6;
  CHOICES: 6;
  INFINITY: 12;
  UPDATES: 4;
  FLIGHT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REPLACE_DEPTH: 2;

type
  vertex_t: scalarset(VERTICES);
  distance_t: 0..INFINITY;
  bucket_t: 0..BUCKETS - 1;
  slot_t: 0..SLOTS - 1;
  epoch_t: 0..1;
  parity_t: 0..1;
  copies_t: 0..UPDATES;
  budget_t: 0..UPDATES;
  flight_count_t: 0..FLIGHT_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  replace_count_t: 0..REPLACE_DEPTH;
  phase_t: enum { DRAINING, WAITING };
  relation_t: enum { BELOW, INSIDE, ABOVE };
  action_t: enum { IDLE, WALK, PARK, CHECK };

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
    parity: parity_t;
    bucket: bucket_t;
  end;

  write_stage_t: record
    valid: boolean;
    vertex: vertex_t;
    value: vertex_record_t;
    file: boolean;
    epoch: epoch_t;
    relation: relation_t;
    replace: boolean;
    parity: parity_t;
  end;

  survivor_t: record
    vertex: vertex_t;
    bucket: bucket_t;
    epoch: epoch_t;
    relation: relation_t;
  end;

  slot_store_t: record
    copies: array [vertex_t] of array [relation_t] of copies_t;
    bucket: bucket_t;
  end;

  check_stage_t: record
    valid: boolean;
    vertex: vertex_t;
    relation: relation_t;
    parity: parity_t;
    bucket: bucket_t;
  end;

  egress_entry_t: record
    vertex: vertex_t;
    distance: distance_t;
    parity: parity_t;
    bucket: bucket_t;
  end;

  offer_t: record
    valid: boolean;
    vertex: vertex_t;
    distance: distance_t;
    parity: parity_t;
    bucket: bucket_t;
  end;

var
  memory: array [vertex_t] of vertex_record_t;
  compare: compare_stage_t;
  write: write_stage_t;
  flight: array [0..FLIGHT_DEPTH - 1] of survivor_t;
  flight_count: flight_count_t;
  store: array [slot_t] of slot_store_t;
  walk: check_stage_t;
  check: check_stage_t;
  queue: array [0..QUEUE_DEPTH - 1] of egress_entry_t;
  queue_count: queue_count_t;
  replace_queue: array [0..REPLACE_DEPTH - 1] of egress_entry_t;
  replace_count: replace_count_t;
  offer: offer_t;
  drain_base: bucket_t;
  floor: bucket_t;
  reported: boolean;
  budget: budget_t;

  -- release 1.0 advance
  epoch: epoch_t;
  phase: phase_t;

  -- release 1.1 advance
  proposal_valid: boolean;
  proposal: bucket_t;
  committed: boolean;
  next_base: bucket_t;
  base_parity: parity_t;
  offer_parity: parity_t;
  old_base: bucket_t;
  old_reported: boolean;

  -- ghost state for the checks
  least: array [vertex_t] of distance_t;
  issued: array [vertex_t] of boolean;
  last_pulse: bucket_t;
  pulse_owed: boolean;
  old_owed: boolean;
  replaced: array [vertex_t] of boolean;
  base_issued: boolean;
  base_replaced: boolean;

-- one distance in each bucket and a second in bucket 0, which six choices
-- leave out
function offered(choice: 0..CHOICES - 1): distance_t;
var index: 0..6;
begin
  index := choice;
  if CHOICES = 6 & choice > 0 then
    index := choice + 1;
  end;
  switch index
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 4;
  case 4: return 6;
  case 5: return 8;
  else return 10;
  end;
end;

function slot_of(bucket: bucket_t): slot_t;
begin
  return bucket % SLOTS;
end;

function slot_total(slot: slot_t): 0..UPDATES * VERTICES * 3;
var total: 0..UPDATES * VERTICES * 3;
begin
  total := 0;
  for v: vertex_t do
    for r: relation_t do
      total := total + store[slot].copies[v][r];
    end;
  end;
  return total;
end;

function occupied(bucket: bucket_t): boolean;
begin
  return slot_total(slot_of(bucket)) > 0;
end;

function placement_below(distance: distance_t; top: 0..INFINITY): bucket_t;
var bucket: 0..INFINITY;
begin
  bucket := distance / WIDTH;
  if bucket < floor then
    bucket := floor;
  end;
  if bucket > top then
    bucket := top;
  end;
  return bucket;
end;

function placement(distance: distance_t): bucket_t;
begin
  return placement_below(distance, drain_base + SLOTS - 1);
end;

function relation_of(distance: distance_t; bucket: bucket_t): relation_t;
begin
  if RELEASE = 10 then
    return INSIDE;
  end;
  if distance / WIDTH < bucket then
    return BELOW;
  elsif distance / WIDTH = bucket then
    return INSIDE;
  end;
  return ABOVE;
end;

function walked(bucket: bucket_t): boolean;
begin
  return bucket = drain_base | (RELEASE = 11 & committed & bucket = next_base);
end;

function walk_bucket(): bucket_t;
begin
  if committed then
    return next_base;
  end;
  return drain_base;
end;

function walk_parity(): parity_t;
begin
  if committed then
    return 1 - base_parity;
  end;
  return base_parity;
end;

-- the bucket a check of this parity compares with
function parity_bucket(parity: parity_t): bucket_t;
begin
  if RELEASE = 10 | parity = base_parity then
    return drain_base;
  end;
  return next_base;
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

-- a request of the next base waits at the head of its queue for the move
function request_waits(): boolean;
begin
  return NEXT_REQUESTS_WAIT & RELEASE = 11 & committed & replace_queue[0].parity != base_parity;
end;

function replace_reads(): boolean;
begin
  return replace_count > 0 & !write.valid & filter_room() & !request_waits();
end;

function filter_reads(has_update: boolean): boolean;
begin
  return has_update & budget > 0 & !write.valid & !replace_reads() & filter_room();
end;

-- the offer register is a place only for results it may take, those of the
-- offer parity
function drain_credit(): boolean;
var
  held: 0..QUEUE_DEPTH + 3;
  places: 0..QUEUE_DEPTH + 1;
begin
  held := queue_count + 1;
  if check.valid then
    held := held + 1;
  end;
  if offer.valid then
    held := held + 1;
  end;
  places := QUEUE_DEPTH + 1;
  if RELEASE = 11 & CREDIT_BY_PARITY & !offer.valid & offer_parity != walk_parity() then
    places := QUEUE_DEPTH;
  end;
  if held > places then
    return false;
  end;
  held := replace_count + 1;
  if check.valid then
    held := held + 1;
  end;
  return held <= REPLACE_DEPTH;
end;

-- a check of the next base waits while an entry of the base has not had its check
function next_check_waits(parity: parity_t): boolean;
begin
  return NEXT_CHECKS_WAIT & parity != base_parity & walk.valid & walk.parity = base_parity;
end;

-- a vertex's entries of one bucket are taken below, inside, then above
function first_relation(bucket: bucket_t; v: vertex_t): relation_t;
begin
  for r: relation_t do
    if store[slot_of(bucket)].copies[v][r] > 0 then
      return r;
    end;
  end;
  return INSIDE;
end;

function drain_port(has_update: boolean): boolean;
begin
  return !write.valid & !replace_reads() & !filter_reads(has_update) & drain_credit();
end;

-- drain actions: an entry of one vertex checked, the last entry of the
-- base parked in the walk register, the walk register checked, or none
function drain_checks(has_update: boolean; pick: vertex_t): boolean;
var bucket: bucket_t;
begin
  bucket := walk_bucket();
  return store[slot_of(bucket)].copies[pick][first_relation(bucket, pick)] > 0
    & (RELEASE = 11 | phase = DRAINING)
    & !next_check_waits(walk_parity()) & drain_port(has_update);
end;

function drain_parks(pick: vertex_t): boolean;
var bucket: bucket_t;
begin
  bucket := walk_bucket();
  return RELEASE = 11 & !committed & !walk.valid & slot_total(slot_of(bucket)) = 1
    & store[slot_of(bucket)].copies[pick][first_relation(bucket, pick)] > 0;
end;

function drain_walks(has_update: boolean): boolean;
begin
  return walk.valid & drain_port(has_update);
end;

function drain_idles(has_update: boolean): boolean;
begin
  return !(walk.valid
    | slot_total(slot_of(walk_bucket())) > 0 & (RELEASE = 11 | phase = DRAINING)
      & !next_check_waits(walk_parity()))
    | !drain_port(has_update);
end;

function cycle_may(has_update: boolean; ready: boolean; land: boolean): boolean;
begin
  return (land -> flight_count > 0) & (ready -> offer.valid) & (has_update -> filter_reads(true));
end;

function replacing(): boolean;
begin
  return replace_count > 0 | (compare.valid & compare.replace) | (write.valid & write.replace);
end;

function base_requests(): boolean;
begin
  if !NEXT_REQUESTS_WAIT | RELEASE = 10 | VARIANT = 9 then
    return replacing();
  end;
  for i: 0..REPLACE_DEPTH - 1 do
    if i < replace_count & replace_queue[i].parity = base_parity then
      return true;
    end;
  end;
  return (compare.valid & compare.replace & compare.parity = base_parity)
    | (write.valid & write.replace & write.parity = base_parity);
end;

function base_above_held(): boolean;
begin
  for i: 0..REPLACE_DEPTH - 1 do
    if i < replace_count & replace_queue[i].parity = base_parity then
      return true;
    end;
  end;
  return (walk.valid & walk.parity = base_parity & walk.relation = ABOVE)
    | (check.valid & check.parity = base_parity & check.relation = ABOVE)
    | (compare.valid & compare.replace & compare.parity = base_parity)
    | (write.valid & write.replace & write.parity = base_parity);
end;

function base_finished(): boolean;
begin
  return slot_total(slot_of(drain_base)) = 0 & !walk.valid & !check.valid & queue_count = 0
    & !offer.valid & !replacing();
end;

function port_holds(parity: parity_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].parity = parity then
      return true;
    end;
  end;
  return offer.valid & offer.parity = parity;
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

function any_in_flight(): boolean;
begin
  return write.valid & write.file | flight_count > 0;
end;

-- a survivor in flight, or an update or request in the compare stage, below the bucket
function flight_below(bucket: bucket_t): boolean;
begin
  if write.valid & write.file & write.value.bucket < bucket then
    return true;
  end;
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count & flight[i].bucket < bucket then
      return true;
    end;
  end;
  return false;
end;

function compare_below(bucket: bucket_t): boolean;
begin
  return compare.valid & compare.distance / WIDTH < bucket;
end;

-- true when some entry of bucket limit or below is held anywhere, the ports
-- included only when asked
function held_at_or_below(limit: bucket_t; ports: boolean): boolean;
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
  if walk.valid & walk.bucket <= limit | check.valid & check.bucket <= limit then
    return true;
  end;
  for i: 0..REPLACE_DEPTH - 1 do
    if i < replace_count & replace_queue[i].bucket <= limit then
      return true;
    end;
  end;
  if compare.valid & compare.replace & compare.bucket <= limit then
    return true;
  end;
  if ports then
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue_count & queue[i].bucket <= limit then
        return true;
      end;
    end;
    if offer.valid & offer.bucket <= limit then
      return true;
    end;
  end;
  return false;
end;

-- entries of the vertex filed in the bucket, landed or in flight, that its
-- record makes live there
function live_entries(v: vertex_t; bucket: bucket_t): 0..UPDATES * 2;
var
  count: 0..UPDATES * 2;
  relation: relation_t;
begin
  if !(memory[v].pending & memory[v].bucket = bucket) then
    return 0;
  end;
  relation := relation_of(memory[v].distance, bucket);
  count := 0;
  if slot_total(slot_of(bucket)) > 0 & store[slot_of(bucket)].bucket = bucket then
    for r: relation_t do
      if r = relation | VARIANT = 1 then
        count := count + store[slot_of(bucket)].copies[v][r];
      end;
    end;
  end;
  for i: 0..FLIGHT_DEPTH - 1 do
    if i < flight_count & flight[i].vertex = v & flight[i].bucket = bucket
      & (flight[i].relation = relation | VARIANT = 1) then
      count := count + 1;
    end;
  end;
  return count;
end;

function quiet(): boolean;
begin
  if compare.valid | write.valid | flight_count > 0 | walk.valid | check.valid | queue_count > 0
    | offer.valid | replace_count > 0 then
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
  undefine compare;
  compare.valid := false;
  undefine write;
  write.valid := false;
  undefine flight;
  flight_count := 0;
  for s: slot_t do
    for v: vertex_t do
      for r: relation_t do
        store[s].copies[v][r] := 0;
      end;
    end;
    undefine store[s].bucket;
  end;
  undefine walk;
  walk.valid := false;
  undefine check;
  check.valid := false;
  undefine queue;
  queue_count := 0;
  undefine replace_queue;
  replace_count := 0;
  undefine offer;
  offer.valid := false;
  drain_base := 0;
  floor := 0;
  reported := true;
  budget := UPDATES;
  epoch := 0;
  phase := DRAINING;
  proposal_valid := false;
  proposal := 0;
  committed := false;
  next_base := 0;
  base_parity := 0;
  offer_parity := 0;
  old_base := 0;
  old_reported := true;
  last_pulse := 0;
  pulse_owed := false;
  old_owed := false;
  base_issued := false;
  base_replaced := false;
end;

-- one clock cycle
procedure cycle(has_update: boolean; var update: vertex_t; choice: 0..CHOICES - 1; ready: boolean;
  land: boolean; action: action_t; var pick: vertex_t);
var
  pick_relation: relation_t;
  old_memory: array [vertex_t] of vertex_record_t;
  old_compare: compare_stage_t;
  old_write: write_stage_t;
  old_check: check_stage_t;
  old_offer: offer_t;
  port_replace: boolean;
  port_filter: boolean;
  stored: vertex_record_t;
  bucket: bucket_t;
  relation: relation_t;
  landed: survivor_t;
  cancelled: boolean;
  kept: queue_count_t;
  position: 0..QUEUE_DEPTH;
  target: bucket_t;
  found: boolean;
  pulse: boolean;
  pulse_index: bucket_t;
  old_epoch: epoch_t;
  next_drain_base: bucket_t;
  next_floor: bucket_t;
  next_epoch: epoch_t;
  next_phase: phase_t;
  next_reported: boolean;
  next_committed: boolean;
  next_next_base: bucket_t;
  next_base_parity: parity_t;
  next_offer_parity: parity_t;
  next_old_base: bucket_t;
  next_old_reported: boolean;
  refilled: boolean;
  moved: boolean;
  read_bucket: bucket_t;
begin
  if action = CHECK | action = PARK then
    pick_relation := first_relation(walk_bucket(), pick);
  end;
  old_memory := memory;
  old_compare := compare;
  old_write := write;
  old_check := check;
  old_offer := offer;
  port_replace := replace_reads();
  port_filter := filter_reads(has_update);

  next_drain_base := drain_base;
  next_floor := floor;
  next_epoch := epoch;
  next_phase := phase;
  next_reported := reported;
  next_committed := committed;
  next_next_base := next_base;
  next_base_parity := base_parity;
  next_offer_parity := offer_parity;
  next_old_base := old_base;
  next_old_reported := old_reported;
  pulse := false;
  moved := false;

  -- release 1.0 base advance
  if RELEASE = 10 then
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
          next_floor := target;
          next_epoch := 1 - epoch;
          next_phase := WAITING;
        elsif !reported & !in_flight(0) & !in_flight(1) then
          assert !held_at_or_below(drain_base, true) "pulse while an entry of the base is held";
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
          next_floor := drain_base;
        else
          if !reported then
            assert !held_at_or_below(drain_base, true) "pulse while an entry of the old base is held";
            pulse := true;
            pulse_index := drain_base;
          else
            assert !pulse_owed "base left without its pulse";
          end;
          next_drain_base := target;
          next_floor := target;
          next_reported := false;
        end;
        next_phase := DRAINING;
      end;
    end;
  end;

  -- release 1.1 base advance
  if RELEASE = 11 then
    found := false;
    for k: 1..SLOTS - 1 do
      if !found & drain_base + k < BUCKETS then
        if occupied(drain_base + k) then
          found := true;
          target := drain_base + k;
        end;
      end;
    end;

    -- offer parity follows, and the old base is reported
    if offer_parity != base_parity & (!port_holds(offer_parity) | VARIANT = 7) then
      next_offer_parity := base_parity;
      next_old_base := 0;
      next_old_reported := true;
      if !old_reported | !REPORT_ONCE then
        assert !held_at_or_below(old_base, true) "pulse while an entry of the old base is held";
        pulse := true;
        pulse_index := old_base;
      else
        assert !old_owed "base left without its pulse";
      end;
    end;

    -- commit
    if !committed & found & proposal_valid & proposal = target & slot_total(slot_of(drain_base)) = 0
      & (!flight_below(target) | VARIANT = 2) & !compare_below(target)
      & (offer_parity = base_parity | !COMMIT_AFTER_REPORT)
      & (!base_above_held() | !ABOVE_COMMIT_WAITS) then
      -- a live vertex between the base and the next base would be filed in the
      -- next base and issued with its entries, out of order
      assert forall v: vertex_t do
          live(v) -> !(decided_distance(v) / WIDTH > drain_base & decided_distance(v) / WIDTH < target)
        end "next base committed above a live vertex";
      cover "commit with an entry of the base still to be checked" walk.valid | check.valid;
      cover "commit with an entry of the base still to be offered" queue_count > 0 | offer.valid;
      next_committed := true;
      next_next_base := target;
      if VARIANT != 6 then
        next_floor := target;
      end;
    end;

    -- move
    if committed & !base_requests()
      & (!(walk.valid & walk.parity = base_parity) & !(check.valid & check.parity = base_parity) | VARIANT = 5) then
      assert next_offer_parity = base_parity "base moves while the report of the base before it is due";
      moved := true;
      next_drain_base := next_base;
      next_floor := next_base;
      next_base_parity := 1 - base_parity;
      next_committed := false;
      next_next_base := 0;
      next_old_base := drain_base;
      next_old_reported := reported;
      next_reported := false;
    end;

    -- report with no occupied bucket above the base
    if !committed & !found & offer_parity = base_parity & base_finished() & !reported
      & !any_in_flight() then
      assert !held_at_or_below(drain_base, true) "pulse while an entry of the base is held";
      next_reported := true;
      pulse := true;
      pulse_index := drain_base;
    end;

    proposal_valid := found;
    proposal := 0;
    if found then
      proposal := target;
    end;
  end;

  -- sideband checks
  if RELEASE = 10 & pulse | moved then
    -- a base that moves is reported once its last offer is taken
    cover "base reported with all its entries re-placed"
      base_replaced & !base_issued & !(moved & port_holds(base_parity));
  end;
  if pulse then
    assert pulse_index >= last_pulse "pulse index decreases";
    if RELEASE = 11 & pulse_index != drain_base then
      assert old_owed "pulse of a bucket already reported";
      old_owed := false;
    else
      assert pulse_owed "pulse of a bucket already reported";
      pulse_owed := false;
    end;
    last_pulse := pulse_index;
    base_issued := false;
    base_replaced := false;
  end;
  if RELEASE = 10 & next_drain_base != drain_base then
    pulse_owed := true;
    base_issued := false;
    base_replaced := false;
  end;
  if moved then
    old_owed := pulse_owed;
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
    if old_offer.parity = base_parity then
      base_issued := true;
    end;
    undefine offer;
    offer.valid := false;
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
    store[slot_of(landed.bucket)].copies[landed.vertex][landed.relation]
      := store[slot_of(landed.bucket)].copies[landed.vertex][landed.relation] + 1;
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
      flight[flight_count].relation := old_write.relation;
      flight_count := flight_count + 1;
    end;
  end;

  -- egress queue with cancellation, an entry of the offer parity to the offer register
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
  if !offer.valid then
    position := QUEUE_DEPTH;
    for i: 0..QUEUE_DEPTH - 1 do
      if position = QUEUE_DEPTH & i < queue_count
        & (i = 0 | OFFER_PAST_OTHER_PARITY) then
        if RELEASE = 10 | VARIANT = 3 | queue[i].parity = offer_parity then
          position := i;
        end;
      end;
    end;
    if position < QUEUE_DEPTH then
      offer.valid := true;
      offer.vertex := queue[position].vertex;
      offer.distance := queue[position].distance;
      offer.parity := queue[position].parity;
      offer.bucket := queue[position].bucket;
      for i: 0..QUEUE_DEPTH - 1 do
        if i >= position & i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      assert offer.distance = memory[offer.vertex].distance "offer does not carry the stored distance";
    end;
  end;

  -- stale-check result, read data of the previous cycle
  undefine check;
  check.valid := false;
  if old_check.valid then
    cancelled := old_write.valid & old_write.vertex = old_check.vertex;
    stored := old_memory[old_check.vertex];
    bucket := parity_bucket(old_check.parity);
    if !cancelled & stored.pending & stored.bucket = bucket
      & (relation_of(stored.distance, bucket) = old_check.relation | VARIANT = 1) then
      if stored.distance / WIDTH > bucket then
        -- clamped from an earlier window, so it goes back to the filter
        cover "entry of the next base sent for re-placement" old_check.parity != base_parity;
        assert replace_count < REPLACE_DEPTH "re-placement queue overflow";
        replace_queue[replace_count].vertex := old_check.vertex;
        replace_queue[replace_count].distance := stored.distance;
        replace_queue[replace_count].parity := old_check.parity;
        replace_queue[replace_count].bucket := bucket;
        replace_count := replace_count + 1;
      else
        cover "entry of the next base checked live" old_check.parity != base_parity;
        assert queue_count < QUEUE_DEPTH "egress FIFO overflow";
        queue[queue_count].vertex := old_check.vertex;
        queue[queue_count].distance := stored.distance;
        queue[queue_count].parity := old_check.parity;
        queue[queue_count].bucket := bucket;
        queue_count := queue_count + 1;
      end;
    end;
  end;

  -- compare stage, forwarding from the write register
  undefine write;
  write.valid := false;
  if old_compare.valid then
    if old_write.valid & old_write.vertex = old_compare.vertex then
      stored := old_write.value;
    else
      stored := old_memory[old_compare.vertex];
    end;
    if old_compare.replace then
      read_bucket := parity_bucket(old_compare.parity);
      if stored.pending & stored.bucket = read_bucket & stored.distance = old_compare.distance then
        if REPLACE_TOP_OWN then
          bucket := placement_below(old_compare.distance, read_bucket + SLOTS - 1);
        else
          bucket := placement(old_compare.distance);
        end;
        assert bucket > read_bucket "re-placed entry returns to the bucket it was checked in";
        assert bucket <= drain_base + SLOTS - 1 "re-placed entry placed above the window";
        cover "entry re-placed" true;
        cover "entry re-placed a second time" replaced[old_compare.vertex];
        if old_compare.parity = base_parity then
          base_replaced := true;
        end;
        write.valid := true;
        write.vertex := old_compare.vertex;
        write.value := stored;
        write.value.bucket := bucket;
        write.file := true;
        write.epoch := epoch;
        write.relation := relation_of(old_compare.distance, bucket);
        write.replace := true;
        write.parity := old_compare.parity;
      else
        cover "re-placement ends as stale" true;
      end;
    else
      if old_compare.distance < least[old_compare.vertex] then
        least[old_compare.vertex] := old_compare.distance;
      end;
      if old_compare.distance < stored.distance then
        bucket := placement(old_compare.distance);
        relation := relation_of(old_compare.distance, bucket);
        if old_compare.distance / WIDTH > bucket then
          cover "update clamped" true;
        elsif relation = BELOW then
          cover "update placed at the floor below its bucket" true;
        end;
        write.valid := true;
        write.vertex := old_compare.vertex;
        write.value.distance := old_compare.distance;
        write.value.bucket := bucket;
        write.value.pending := true;
        write.file := true;
        if stored.pending & stored.bucket = bucket & !walked(bucket) then
          if relation_of(stored.distance, bucket) = relation | VARIANT = 4 then
            write.file := false;
          else
            cover "entry filed beside one of another relation" true;
          end;
        end;
        write.epoch := epoch;
        write.relation := relation;
        write.replace := false;
      end;
    end;
  end;

  -- read stage
  undefine compare;
  compare.valid := false;
  if port_replace then
    compare.valid := true;
    compare.vertex := replace_queue[0].vertex;
    compare.distance := replace_queue[0].distance;
    compare.replace := true;
    compare.parity := replace_queue[0].parity;
    compare.bucket := replace_queue[0].bucket;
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
  end;

  -- drain
  if action = CHECK | action = PARK then
    bucket := walk_bucket();
    store[slot_of(bucket)].copies[pick][pick_relation] := store[slot_of(bucket)].copies[pick][pick_relation] - 1;
    if slot_total(slot_of(bucket)) = 0 then
      undefine store[slot_of(bucket)].bucket;
    end;
    if action = CHECK then
      check.valid := true;
      check.vertex := pick;
      check.relation := pick_relation;
      check.parity := walk_parity();
      check.bucket := bucket;
    else
      walk.valid := true;
      walk.vertex := pick;
      walk.relation := pick_relation;
      walk.parity := walk_parity();
      walk.bucket := bucket;
    end;
  elsif action = WALK then
    check := walk;
    undefine walk;
    walk.valid := false;
  end;

  drain_base := next_drain_base;
  floor := next_floor;
  epoch := next_epoch;
  phase := next_phase;
  reported := next_reported & (!refilled | VARIANT = 8);
  committed := next_committed;
  next_base := next_next_base;
  base_parity := next_base_parity;
  offer_parity := next_offer_parity;
  old_base := next_old_base;
  old_reported := next_old_reported;
end;

-- the environment chooses the update offered, egress ready, whether a
-- survivor lands and what the drain does with which entry
ruleset ready: boolean do
ruleset land: boolean do
  ruleset update: vertex_t do
  ruleset choice: 0..CHOICES - 1 do
    ruleset pick: vertex_t do
      rule "cycle with an update and a check"
        cycle_may(true, ready, land) & drain_checks(true, pick)
      ==>
      begin
        cycle(true, update, choice, ready, land, CHECK, pick);
      end;

      rule "cycle with an update, an entry parked"
        cycle_may(true, ready, land) & drain_parks(pick)
      ==>
      begin
        cycle(true, update, choice, ready, land, PARK, pick);
      end;
    end;

    rule "cycle with an update, the walk register checked"
      cycle_may(true, ready, land) & drain_walks(true)
    ==>
    var none: vertex_t;
    begin
      undefine none;
      cycle(true, update, choice, ready, land, WALK, none);
    end;

    rule "cycle with an update, the drain idle"
      cycle_may(true, ready, land) & drain_idles(true)
    ==>
    var none: vertex_t;
    begin
      undefine none;
      cycle(true, update, choice, ready, land, IDLE, none);
    end;
  end;
  end;

  ruleset pick: vertex_t do
    rule "cycle with a check"
      cycle_may(false, ready, land) & drain_checks(false, pick)
    ==>
    var none: vertex_t;
    begin
      undefine none;
      cycle(false, none, 0, ready, land, CHECK, pick);
    end;

    rule "cycle with an entry parked"
      cycle_may(false, ready, land) & drain_parks(pick)
    ==>
    var none: vertex_t;
    begin
      undefine none;
      cycle(false, none, 0, ready, land, PARK, pick);
    end;
  end;

  rule "cycle with the walk register checked"
    cycle_may(false, ready, land) & drain_walks(false)
  ==>
  var none: vertex_t;
  begin
    undefine none;
    cycle(false, none, 0, ready, land, WALK, none);
  end;

  rule "cycle with the drain idle"
    cycle_may(false, ready, land) & drain_idles(false)
  ==>
  var none: vertex_t;
  begin
    undefine none;
    cycle(false, none, 0, ready, land, IDLE, none);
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

-- after a move the old base's last entries may still wait in the ports
invariant "nothing held below the drain base"
  (drain_base = 0 | !held_at_or_below(drain_base - 1, RELEASE = 10))
  & forall i: 0..QUEUE_DEPTH - 1 do
    i < queue_count & queue[i].bucket < drain_base
      -> offer_parity != base_parity & queue[i].parity = offer_parity & queue[i].bucket = old_base
  end
  & (offer.valid & offer.bucket < drain_base
      -> offer_parity != base_parity & offer.parity = offer_parity & offer.bucket = old_base);

invariant "floor within the window"
  drain_base <= floor & floor <= drain_base + SLOTS - 1;

invariant "floor is the base outside an advance"
  (RELEASE = 10 & phase = DRAINING -> floor = drain_base)
  & (RELEASE = 11 & !committed -> floor = drain_base)
  & (RELEASE = 11 & committed -> floor = next_base);

invariant "no vertex has two live entries in a bucket not yet walked"
  forall v: vertex_t do
    forall b: bucket_t do
      !walked(b) -> live_entries(v, b) <= 1
    end
  end;

invariant "no improvement lost"
  quiet() -> forall v: vertex_t do memory[v].distance = INFINITY | issued[v] end;

liveness "every state can become quiet"
  quiet();
