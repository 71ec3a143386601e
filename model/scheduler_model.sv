`timescale 1ns/1ps

module scheduler_model (
  input logic              clk,
  input logic              rst_n,
  input logic              pclk,
  input logic              presetn,
  input logic [3:0]        ingress_valid,
  input logic [3:0]        ingress_ready,
  input logic [3:0][47:0]  ingress_data,
  input logic [3:0]        egress_valid,
  input logic [3:0]        egress_ready,
  input logic [3:0][47:0]  egress_data,
  input logic              bucket_empty_valid,
  input logic [30:0]       bucket_empty_index,
  input logic              apb_psel,
  input logic              apb_penable,
  input logic              apb_pwrite,
  input logic [11:0]       apb_paddr,
  input logic [31:0]       apb_pwdata,
  input logic [31:0]       apb_prdata,
  input logic              apb_pready,
  input logic              apb_pslverr
);

  localparam int VERTICES = 2048;
  localparam int unsigned INFINITY = 32'hFFFF_FFFF;
  localparam longint UNBOUNDED = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int READY_BOUND = 324;
  localparam int RESET_BOUND = 3;

  typedef struct {
    int          vertex;
    longint      accepted;
    int unsigned distance;
    longint      base_low;
    bit          sure;
    int          port;
    longint      superseded;
  } improvement_t;

  typedef struct {
    int          vertex;
    longint      accepted;
    int unsigned distance;
  } aging_t;

  typedef struct {
    longint      cycle;
    int          kind;
    int          port;
    int          vertex;
    longint      value;
  } event_t;

  typedef struct {
    longint      cycle;
    longint      start;
    int          port;
    int          vertex;
    int unsigned distance;
  } issue_t;

  typedef struct {
    longint      cycle;
    longint      index;
  } pulse_t;

  bit          failed;

  // configuration seen at the ports; latency bounds the cycles from an
  // ingress handshake to the record write and to the entry's landing
  int          bucket_count;
  int          latency;
  int unsigned width;
  bit          width_known;
  int unsigned width_choice [$];

  // time and resets
  longint      cycle;
  bit          armed;
  bit          core_in_reset;
  bit          initialized;
  int          edges_since_fall;
  int          edges_since_rise;
  longint      epoch_start;
  longint      last_accept;
  longint      ready_cycle;

  // stored distance view; best is the least distance accepted, which every
  // order of comparison stores once all are compared
  int unsigned  best [VERTICES];
  longint       best_time [VERTICES];
  bit           issued_best [VERTICES];
  int           issue_count [VERTICES];
  int           improve_bound [VERTICES];
  int unsigned  least_offered [VERTICES];
  improvement_t history [VERTICES][$];

  // a vertex issued with its least distance from its own bucket has no other
  // live entry once the base has passed that bucket, since the entries left
  // in higher buckets were superseded when it moved below them, so the next
  // improvement taken then is issued once; one taken while that bucket is
  // still the base may be filed there twice and is not judged
  longint       settled_bucket [VERTICES];
  int unsigned  settled_distance [VERTICES];
  int           return_state [VERTICES];
  int unsigned  return_distance [VERTICES];
  longint       return_base [VERTICES];
  longint       return_cycle [VERTICES];
  bit           single_valid [VERTICES];
  int unsigned  single_distance [VERTICES];
  longint       single_bucket [VERTICES];
  longint       single_base [VERTICES];
  longint       single_cycle [VERTICES];
  longint       single_issue [VERTICES];

  // comparison order: one port's updates of a vertex are compared in the
  // order taken, updates taken on different ports in any order, with no
  // bound on how far apart; only an update below every earlier one of its
  // own port can improve in some order, so each port keeps its strictly
  // falling sequence of such updates since the last idle point
  int unsigned  port_low [VERTICES][4];
  int unsigned  port_records [VERTICES][4][$];
  int           port_logs [VERTICES][4][$];
  int           last_record [VERTICES][4];
  int           distinct_records [VERTICES];
  longint       last_idle;

  // placement bounds; the placement base F lies at or below the ceiling,
  // which is the lowest bucket of a live entry that has landed, or else the
  // highest bucket that any update could have been placed in, so an
  // improvement at or above the ceiling through its decision window sits in
  // its own bucket and its order is checked exactly
  bit           pending_in [VERTICES];
  int unsigned  pending_key [VERTICES];
  int           pending_count [int unsigned];
  aging_t       aging [$];
  int unsigned  ceiling_history [$];
  int unsigned  highest_placed;
  longint       base_low;
  string        base_low_source;
  improvement_t improvement_log [$];
  int           idle_mark;

  // egress offers
  bit           offer_active [4];
  logic [47:0]  offer_data [4];
  longint       offer_start [4];
  bit           offer_normal [4];
  longint       offer_bucket [4];

  // offers judged against the base once the pulses that could bound it
  // have had time to show
  issue_t       base_checks [$];

  // sideband
  longint       pulse_time [longint];
  longint       last_pulse_index;
  longint       last_pulse_cycle;
  logic [30:0]  index_seen;

  // counts since the core reset
  longint       accepted_count;
  longint       improve_low;
  longint       improve_high;
  longint       improving_count;
  longint       base_improving_count;
  longint       issued_count;
  longint       pulse_count;
  longint       accepted_ring [16];
  longint       issued_ring [16];
  longint       pulse_ring [16];

  // logs for directed cases
  issue_t       issue_log [$];
  pulse_t       pulse_log [$];
  event_t       recent [8];
  int           recent_next;

  // apb transfer in progress
  bit           apb_open;
  bit           apb_write_open;
  logic [11:0]  apb_addr_open;
  logic [31:0]  apb_wdata_open;
  bit           apb_core_reset_seen;
  bit           apb_started_in_reset;
  bit           apb_started_initialized;
  longint       apb_accepted_low;
  longint       apb_issued_low;
  longint       apb_pulses_low;
  longint       apb_base_low;
  string        apb_base_source;
  bit           apb_no_update_at_start;

  function automatic void note(int kind, int port, int vertex, longint value);
    recent[recent_next] = '{cycle: cycle, kind: kind, port: port, vertex: vertex, value: value};
    recent_next = (recent_next + 1) % 8;
  endfunction

  // the bench prints a failure, with the events below
  string failure_reason;

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1;
    failure_reason = reason;
  endfunction

  function automatic void print_recent();
    $display("  model: cycle %0d, width %0d, base at least %0d, accepted %0d, issued %0d, pulses %0d",
             cycle, width, base_low, accepted_count, issued_count, pulse_count);
    for (int i = 0; i < 8; i++) begin
      event_t e;
      e = recent[(recent_next + i) % 8];
      if (e.cycle >= 0)
        case (e.kind)
          1: $display("  cycle %0d accept port %0d vertex 0x%03x distance %0d", e.cycle, e.port, e.vertex, e.value);
          2: $display("  cycle %0d offer port %0d vertex 0x%03x distance %0d", e.cycle, e.port, e.vertex, e.value);
          3: $display("  cycle %0d issue port %0d vertex 0x%03x distance %0d", e.cycle, e.port, e.vertex, e.value);
          4: $display("  cycle %0d pulse index %0d", e.cycle, e.value);
          default: $display("  cycle %0d event %0d", e.cycle, e.kind);
        endcase
    end
  endfunction

  function automatic void clear_state();
    for (int v = 0; v < VERTICES; v++) begin
      best[v] = INFINITY;
      best_time[v] = 0;
      issued_best[v] = 1;
      issue_count[v] = 0;
      improve_bound[v] = 0;
      least_offered[v] = INFINITY;
      history[v].delete();
      settled_bucket[v] = -1;
      settled_distance[v] = INFINITY;
      return_state[v] = 0;
      single_valid[v] = 0;
      distinct_records[v] = 0;
      for (int p = 0; p < 4; p++) begin
        port_low[v][p] = INFINITY;
        port_records[v][p].delete();
        port_logs[v][p].delete();
        last_record[v][p] = -1;
      end
      pending_in[v] = 0;
      pending_key[v] = 0;
    end
    pending_count.delete();
    aging.delete();
    ceiling_history.delete();
    highest_placed = 0;
    base_low = 0;
    base_low_source = "the core reset";
    apb_base_source = "the core reset";
    base_checks.delete();
    improvement_log.delete();
    idle_mark = 0;
    for (int p = 0; p < 4; p++) begin
      offer_active[p] = 0;
      offer_data[p] = '0;
      offer_start[p] = 0;
      offer_normal[p] = 0;
      offer_bucket[p] = 0;
    end
    pulse_time.delete();
    last_pulse_index = -1;
    last_pulse_cycle = -1;
    index_seen = '0;
    accepted_count = 0;
    improve_low = 0;
    improve_high = 0;
    improving_count = 0;
    base_improving_count = 0;
    last_idle = cycle;
    issued_count = 0;
    pulse_count = 0;
    for (int i = 0; i < 16; i++) begin
      accepted_ring[i] = 0;
      issued_ring[i] = 0;
      pulse_ring[i] = 0;
    end
    issue_log.delete();
    pulse_log.delete();
    epoch_start = cycle;
    last_accept = cycle;
    ready_cycle = -1;
    width = 4;
    width_known = 1;
    width_choice.delete();
  endfunction

  // bench controls
  function automatic void set_bucket_count(int count);
    bucket_count = count;
  endfunction

  function automatic void set_latency(int cycles);
    latency = cycles;
  endfunction

  function automatic void clear_logs();
    issue_log.delete();
    pulse_log.delete();
  endfunction

  // bucket arithmetic
  function automatic longint bucket_of(int unsigned distance);
    return longint'(distance >> width);
  endfunction

  function automatic longint window_top(longint base);
    return base + bucket_count - 1;
  endfunction

  function automatic int unsigned pending_minimum();
    int unsigned key;
    if (pending_count.first(key))
      return key;
    return INFINITY;
  endfunction

  function automatic int unsigned ceiling_now();
    int unsigned pending;
    pending = pending_minimum();
    return pending < highest_placed ? pending : highest_placed;
  endfunction

  function automatic int unsigned ceiling_at(longint when);
    longint index;
    index = when - epoch_start;
    if (index < 0)
      return 0;
    if (index >= ceiling_history.size())
      return ceiling_now();
    return ceiling_history[index];
  endfunction

  // largest placement base over the decision window of an improvement
  function automatic longint window_ceiling(longint accepted, longint horizon, output bit complete);
    longint last;
    int unsigned highest;
    last = accepted + latency;
    complete = last <= horizon;
    if (horizon < last)
      last = horizon;
    highest = 0;
    for (longint t = accepted; t <= last; t++) begin
      int unsigned value;
      value = ceiling_at(t);
      if (value > highest)
        highest = value;
    end
    return bucket_of(highest);
  endfunction

  function automatic void pending_remove(int vertex);
    if (pending_in[vertex]) begin
      int unsigned key;
      key = pending_key[vertex];
      pending_count[key]--;
      if (pending_count[key] == 0)
        pending_count.delete(key);
      pending_in[vertex] = 0;
    end
  endfunction

  function automatic void pending_add(int vertex, int unsigned distance);
    pending_remove(vertex);
    pending_in[vertex] = 1;
    pending_key[vertex] = distance;
    if (pending_count.exists(distance))
      pending_count[distance]++;
    else
      pending_count[distance] = 1;
  endfunction

  // an improvement is unraised when the placement base stayed at or below
  // its bucket through its decision window; it is then placed in its own
  // bucket or, clamped, below it, and every later filing of it is too, so the
  // drain base cannot pass its bucket while it is live
  function automatic bit is_unraised(improvement_t record, longint horizon);
    bit complete;
    return bucket_of(record.distance) >= window_ceiling(record.accepted, horizon, complete);
  endfunction

  // normal: unraised, and the window top could not clamp it
  function automatic bit is_normal(improvement_t record, longint horizon);
    return is_unraised(record, horizon) && bucket_of(record.distance) <= window_top(record.base_low);
  endfunction

  function automatic bit find_record(int vertex, int unsigned distance, longint earliest, output improvement_t record);
    for (int i = history[vertex].size() - 1; i >= 0; i--)
      if (history[vertex][i].distance == distance && history[vertex][i].accepted < earliest) begin
        record = history[vertex][i];
        return 1;
      end
    return 0;
  endfunction

  // ingress
  function automatic void accept_update(int port, int vertex, int unsigned distance);
    improvement_t record;
    bit           known;
    note(1, port, vertex, distance);

    // lower distances taken since the issue: none, one or several
    if (settled_bucket[vertex] >= 0 && distance < settled_distance[vertex]) begin
      if (return_state[vertex] == 0) begin
        return_state[vertex] = 1;
        return_distance[vertex] = distance;
        return_base[vertex] = base_low;
        return_cycle[vertex] = cycle;
      end
      else if (distance != return_distance[vertex])
        return_state[vertex] = 2;
    end

    if (distance >= port_low[vertex][port])
      return;
    port_low[vertex][port] = distance;
    record = '{vertex: vertex, accepted: cycle, distance: distance, base_low: base_low, sure: 0, port: port, superseded: UNBOUNDED};
    if (last_record[vertex][port] >= 0)
      history[vertex][last_record[vertex][port]].superseded = cycle;
    last_record[vertex][port] = history[vertex].size();
    history[vertex].push_back(record);
    port_records[vertex][port].push_back(distance);
    port_logs[vertex][port].push_back(improvement_log.size());
    improvement_log.push_back(record);
    if (distance > highest_placed)
      highest_placed = distance;

    // an equal distance on another port improves in at most one order
    known = 0;
    for (int q = 0; q < 4; q++)
      if (q != port)
        foreach (port_records[vertex][q][k])
          if (port_records[vertex][q][k] == distance)
            known = 1;
    if (!known) begin
      improve_bound[vertex]++;
      distinct_records[vertex]++;
    end

    if (distance < best[vertex]) begin
      improving_count++;
      if (bucket_of(distance) <= base_low)
        base_improving_count++;
      pending_remove(vertex);
      best[vertex] = distance;
      best_time[vertex] = cycle;
      issued_best[vertex] = 0;
      aging.push_back('{vertex: vertex, accepted: cycle, distance: distance});
    end
  endfunction

  function automatic void accept_updates();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      if (ingress_valid[p] && ingress_ready[p]) begin
        accept_update(p, int'(ingress_data[p][10:0]), ingress_data[p][47:16]);
        count++;
      end
    if (count == 0)
      return;
    accepted_count += count;
    last_accept = cycle;
  endfunction

  // at an idle point every update taken so far has been compared; the
  // improvements of each vertex since the last one range from the fewest
  // that any order gives to the number of distinct distances
  function automatic int fewest_improvements(int vertex);
    int          position [4];
    int unsigned lowest;
    int          count;
    lowest = INFINITY;
    count = 0;
    for (int p = 0; p < 4; p++)
      position[p] = 0;

    // drop what the current least covers, then take the least next update
    forever begin
      int          pick;
      int unsigned value;
      pick = -1;
      value = INFINITY;
      for (int p = 0; p < 4; p++) begin
        while (position[p] < port_records[vertex][p].size() && port_records[vertex][p][position[p]] >= lowest)
          position[p]++;
        if (position[p] < port_records[vertex][p].size() && port_records[vertex][p][position[p]] < value) begin
          pick = p;
          value = port_records[vertex][p][position[p]];
        end
      end
      if (pick < 0)
        break;
      position[pick]++;
      lowest = value;
      count++;
    end
    return count;
  endfunction

  // an update improves in every order when it lies below everything taken
  // on the other ports since the last idle point
  function automatic void mark_sure(int vertex);
    for (int p = 0; p < 4; p++) begin
      int unsigned others;
      others = INFINITY;
      for (int q = 0; q < 4; q++)
        if (q != p && port_low[vertex][q] < others)
          others = port_low[vertex][q];
      foreach (port_logs[vertex][p][k])
        improvement_log[port_logs[vertex][p][k]].sure = port_records[vertex][p][k] < others;
    end
  endfunction

  function automatic void close_orders();
    for (int v = 0; v < VERTICES; v++) begin
      if (distinct_records[v] == 0)
        continue;
      mark_sure(v);
      improve_low += fewest_improvements(v);
      improve_high += distinct_records[v];
      distinct_records[v] = 0;
      for (int p = 0; p < 4; p++) begin
        port_low[v][p] = best[v];
        port_records[v][p].delete();
        port_logs[v][p].delete();
        last_record[v][p] = -1;
      end
    end
    last_idle = cycle;
  endfunction

  // egress offers and their checks
  function automatic int unsigned lowest_live_other(int vertex);
    int unsigned key;
    if (!pending_count.first(key))
      return INFINITY;
    if (pending_in[vertex] && pending_key[vertex] == key && pending_count[key] == 1)
      if (!pending_count.next(key))
        return INFINITY;
    return key;
  endfunction

  function automatic int live_holder(int unsigned distance, int vertex);
    for (int v = 0; v < VERTICES; v++)
      if (v != vertex && pending_in[v] && pending_key[v] == distance)
        return v;
    return -1;
  endfunction

  function automatic void check_new_offer(int port, logic [47:0] data);
    int           vertex;
    int unsigned  distance;
    int unsigned  lowest;
    improvement_t record;
    longint       bucket;
    bit           normal;
    longint       latest;
    int           found;
    int           superseded;
    vertex = int'(data[10:0]);
    distance = data[47:16];
    note(2, port, vertex, distance);
    if (data[15:11] != 0)
      fail($sformatf("egress%0d offers vertex field 0x%04x with bits 15:11 set", port, data[15:0]));
    if (data[2:1] != port[1:0])
      fail($sformatf("egress%0d offers vertex 0x%03x of bank %0d", port, vertex, data[2:0]));
    if (!width_known)
      fail("an offer while the bucket width is undetermined");
    bucket = bucket_of(distance);

    // the stored distance at the start of the offer comes from an update
    // taken since the last idle point, and a better update that followed it
    // on its own port was taken less than the latency ago; an equal distance
    // taken on another port may stand for it, so each conclusion below must
    // hold for every such update
    found = 0;
    superseded = 0;
    normal = 1;
    latest = -1;
    for (int i = history[vertex].size() - 1; i >= 0; i--) begin
      improvement_t candidate;
      candidate = history[vertex][i];
      if (candidate.accepted <= last_idle)
        break;
      if (candidate.distance != distance || candidate.accepted >= cycle - 1)
        continue;
      if (candidate.superseded <= cycle - latency) begin
        superseded++;
        record = candidate;
        continue;
      end
      if (found == 0 || candidate.accepted > latest)
        latest = candidate.accepted;
      found++;
      if (!is_normal(candidate, cycle))
        normal = 0;
    end
    if (found == 0) begin
      if (superseded > 0)
        fail($sformatf("egress%0d offers vertex 0x%03x with distance %0d, but a better update on port %0d followed it at cycle %0d, %0d or more cycles before",
                       port, vertex, distance, record.port, record.superseded, latency));
      else
        fail($sformatf("egress%0d offers vertex 0x%03x with distance %0d, which no order of comparison stores",
                       port, vertex, distance));
      return;
    end
    if (distance > least_offered[vertex])
      fail($sformatf("egress%0d offers vertex 0x%03x with distance %0d after an offer with %0d",
                     port, vertex, distance, least_offered[vertex]));
    least_offered[vertex] = distance;

    // buckets by distance: a live vertex filed unraised holds the drain base
    // at or below its own bucket, so it outranks any offer from above it
    lowest = lowest_live_other(vertex);
    if (lowest != INFINITY && bucket > bucket_of(lowest)) begin
      int holder;
      holder = live_holder(lowest, vertex);
      fail($sformatf("egress%0d offers vertex 0x%03x from bucket %0d while vertex 0x%03x, improved to %0d at cycle %0d, is live in bucket %0d",
                     port, vertex, bucket, holder, lowest, holder >= 0 ? best_time[holder] : -1, bucket_of(lowest)));
    end
    base_checks.push_back('{cycle: cycle, start: cycle, port: port, vertex: vertex, distance: distance});
    if (normal) begin
      if (bucket < base_low)
        fail($sformatf("egress%0d offers vertex 0x%03x from bucket %0d, although %s put the base at bucket %0d or above",
                       port, vertex, bucket, base_low_source, base_low));
      if (pulse_time.exists(bucket) && latest < pulse_time[bucket] - latency)
        fail($sformatf("egress%0d offers vertex 0x%03x from bucket %0d, reported empty at cycle %0d, for an update accepted at cycle %0d",
                       port, vertex, bucket, pulse_time[bucket], latest));
    end

    // an issued distance lies in the base bucket or below it
    if (bucket > base_low) begin
      base_low = bucket;
      base_low_source = $sformatf("the offer of vertex 0x%03x with distance %0d at cycle %0d", vertex, distance, cycle);
    end
    offer_active[port] = 1;
    offer_data[port] = data;
    offer_start[port] = cycle;
    offer_normal[port] = normal;
    offer_bucket[port] = bucket;
  endfunction

  // the base moves at most once between bucket-empty pulses, and only to a
  // bucket filed while the old base stood, so it never lies more than N - 1
  // above the last pulse's index, or above bucket N - 1 before the first
  localparam int PULSE_SLACK = 16;

  function automatic void check_offer_bases(longint newest, longint reported);
    while (base_checks.size() > 0 && base_checks[0].cycle <= newest) begin
      issue_t offer;
      offer = base_checks.pop_front();
      if (bucket_of(offer.distance) > reported + bucket_count - 1)
        fail($sformatf("egress%0d offered vertex 0x%03x at cycle %0d from bucket %0d, above the base, which lies at or below bucket %0d with pulses up to bucket %0d",
                       offer.port, offer.vertex, offer.cycle, bucket_of(offer.distance), reported + bucket_count - 1, reported));
    end
  endfunction

  function automatic void observe_offers();
    for (int p = 0; p < 4; p++) begin
      if (egress_valid[p]) begin
        if (offer_active[p]) begin
          if (egress_data[p] !== offer_data[p])
            fail($sformatf("egress%0d changes its offer from vertex 0x%03x distance %0d to vertex 0x%03x distance %0d before the handshake",
                           p, offer_data[p][10:0], offer_data[p][47:16], egress_data[p][10:0], egress_data[p][47:16]));
        end
        else
          check_new_offer(p, egress_data[p]);
      end
      else if (offer_active[p])
        fail($sformatf("egress%0d withdraws its offer of vertex 0x%03x distance %0d", p, offer_data[p][10:0], offer_data[p][47:16]));
    end
  endfunction

  function automatic void check_single_issue(int port, int vertex, int unsigned distance);
    if (single_valid[vertex] && single_distance[vertex] == distance)
      fail($sformatf("vertex 0x%03x issued again with distance %0d at egress%0d (first at cycle %0d); it took that distance at cycle %0d with the base at bucket %0d or above, after its issue from bucket %0d, so only one entry of it can be live",
                     vertex, distance, port, single_issue[vertex], single_cycle[vertex], single_base[vertex], single_bucket[vertex]));
    else if (return_state[vertex] == 1 && return_distance[vertex] == distance && return_base[vertex] > settled_bucket[vertex]) begin
      single_valid[vertex] = 1;
      single_distance[vertex] = distance;
      single_bucket[vertex] = settled_bucket[vertex];
      single_base[vertex] = return_base[vertex];
      single_cycle[vertex] = return_cycle[vertex];
      single_issue[vertex] = cycle;
    end
    if (distance == best[vertex]) begin
      settled_bucket[vertex] = offer_normal[port] ? bucket_of(distance) : -1;
      settled_distance[vertex] = distance;
      return_state[vertex] = 0;
    end
  endfunction

  function automatic void take_handshakes();
    for (int p = 0; p < 4; p++)
      if (egress_valid[p] && egress_ready[p]) begin
        int          vertex;
        int unsigned distance;
        vertex = int'(egress_data[p][10:0]);
        distance = egress_data[p][47:16];
        note(3, p, vertex, distance);
        issued_count++;
        issue_count[vertex]++;
        issue_log.push_back('{cycle: cycle, start: offer_start[p], port: p, vertex: vertex, distance: distance});
        if (issue_count[vertex] > improve_bound[vertex])
          fail($sformatf("vertex 0x%03x issued %0d times after only %0d improvements", vertex, issue_count[vertex], improve_bound[vertex]));
        check_single_issue(p, vertex, distance);
        if (distance == best[vertex]) begin
          issued_best[vertex] = 1;
          pending_remove(vertex);
        end
        offer_active[p] = 0;
      end
  endfunction

  // sideband
  function automatic bit could_place(improvement_t record, longint index);
    longint bucket;
    longint highest;
    bit complete;
    bucket = bucket_of(record.distance);
    if (bucket == index)
      return 1;
    highest = window_ceiling(record.accepted, cycle, complete);
    if (!complete)
      highest = UNBOUNDED;
    if (bucket < index && index <= highest)
      return 1;
    if (bucket > window_top(record.base_low) && window_top(record.base_low) <= index && index < bucket)
      return 1;
    return 0;
  endfunction

  function automatic void observe_pulse();
    longint index;
    longint since;
    bit     found;
    if (!bucket_empty_valid) begin
      if (bucket_empty_index !== index_seen)
        fail($sformatf("bucket_empty_index changes from %0d to %0d without a pulse", index_seen, bucket_empty_index));
      return;
    end
    index = longint'(bucket_empty_index);
    index_seen = bucket_empty_index;

    // a later pulse only loosens the bound, so every offer so far is judged
    // before this pulse is
    check_offer_bases(cycle, index > last_pulse_index ? index : last_pulse_index);
    note(4, 0, 0, index);
    pulse_log.push_back('{cycle: cycle, index: index});
    if (index < base_low)
      fail($sformatf("pulse for bucket %0d, although %s put the base at bucket %0d or above", index, base_low_source, base_low));
    if (bucket_of(pending_minimum()) <= index && pending_minimum() != INFINITY)
      fail($sformatf("pulse for bucket %0d while an entry of bucket %0d is held", index, bucket_of(pending_minimum())));
    for (int p = 0; p < 4; p++)
      if (offer_active[p] && offer_normal[p] && offer_bucket[p] <= index)
        fail($sformatf("pulse for bucket %0d while egress%0d offers vertex 0x%03x of bucket %0d",
                       index, p, offer_data[p][10:0], offer_bucket[p]));
    since = pulse_time.exists(index) ? pulse_time[index] - latency : epoch_start;
    found = 0;
    for (int i = improvement_log.size() - 1; i >= 0 && !found; i--) begin
      if (improvement_log[i].accepted < since)
        break;
      if (bucket_of(improvement_log[i].distance) == index)
        found = 1;
    end
    for (int i = improvement_log.size() - 1; i >= 0 && !found; i--) begin
      if (improvement_log[i].accepted < since)
        break;
      if (could_place(improvement_log[i], index))
        found = 1;
    end
    if (!found)
      fail($sformatf("pulse for bucket %0d, which holds no entry placed since cycle %0d", index, since));
    pulse_time[index] = cycle;
    last_pulse_index = index;
    last_pulse_cycle = cycle;
    if (index > base_low) begin
      base_low = index;
      base_low_source = $sformatf("the pulse at cycle %0d", cycle);
    end
    pulse_count++;
  endfunction

  // landed entries that bound the placement base
  function automatic void age_improvements();
    while (aging.size() > 0 && aging[0].accepted <= cycle - latency) begin
      aging_t entry;
      entry = aging.pop_front();
      if (best[entry.vertex] == entry.distance && best_time[entry.vertex] == entry.accepted && !issued_best[entry.vertex]) begin
        improvement_t record;
        if (find_record(entry.vertex, entry.distance, cycle + 1, record) && is_unraised(record, cycle))
          pending_add(entry.vertex, entry.distance);
      end
    end
  endfunction

  initial begin
    failed = 0;
    bucket_count = 0;
    latency = 32;
    width = 4;
    width_known = 1;
    cycle = 0;
    armed = 0;
    core_in_reset = 1;
    initialized = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    apb_open = 0;
    recent_next = 0;
    for (int i = 0; i < 8; i++)
      recent[i] = '{cycle: -1, kind: 0, port: 0, vertex: 0, value: 0};
    clear_state();
  end

  function automatic void core_reset_fall();
    core_in_reset = 1;
    edges_since_fall = 0;
    initialized = 0;
    if (apb_open)
      apb_core_reset_seen = 1;
    clear_state();
  endfunction

  function automatic void clock_edge();
    if (failed)
      return;
    cycle++;
    if (!rst_n) begin
      edges_since_fall++;
      if (armed && edges_since_fall > RESET_BOUND) begin
        if (ingress_ready != 0)
          fail($sformatf("ingress ready %04b still high %0d cycles into the core reset", ingress_ready, edges_since_fall));
        if (egress_valid != 0)
          fail($sformatf("egress valid %04b still high %0d cycles into the core reset", egress_valid, edges_since_fall));
        if (bucket_empty_valid)
          fail("bucket-empty pulse during the core reset");
      end
      ceiling_history.push_back(0);
    end
    else begin
      if (core_in_reset) begin
        core_in_reset = 0;
        armed = 1;
        edges_since_rise = 0;
        clear_state();
      end
      if (!initialized) begin
        edges_since_rise++;
        if (ingress_ready == 4'hF) begin
          initialized = 1;
          ready_cycle = cycle;
        end
        else if (edges_since_rise > READY_BOUND)
          fail($sformatf("ingress ready %04b still low %0d cycles after the core reset", ingress_ready, edges_since_rise));
        if (egress_valid != 0)
          fail("egress valid during the initialization");
        if (bucket_empty_valid)
          fail("bucket-empty pulse during the initialization");
      end
      observe_offers();
      observe_pulse();
      check_offer_bases(cycle - PULSE_SLACK, last_pulse_index < 0 ? 0 : last_pulse_index);
      take_handshakes();
      accept_updates();
      age_improvements();
      ceiling_history.push_back(ceiling_now());
    end
    accepted_ring[cycle % 16] = accepted_count;
    issued_ring[cycle % 16] = issued_count;
    pulse_ring[cycle % 16] = pulse_count;
  endfunction

  // apb, seen at the slave's ports
  function automatic bit is_core_register(logic [11:0] address);
    case (address)
      12'h004, 12'h008, 12'h00C, 12'h010,
      12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit in_range(logic [31:0] value, longint low, longint high);
    longint unsigned span;
    longint unsigned offset;
    span = longint'(high - low);
    offset = longint'(longint'(value) - (low & 64'hFFFF_FFFF)) & 64'hFFFF_FFFF;
    return offset <= span;
  endfunction

  function automatic longint lagged(longint ring [16]);
    return ring[(cycle + 8) % 16];
  endfunction

  function automatic void complete_transfer();
    logic [11:0] address;
    bit          error;
    logic [31:0] value;
    address = {apb_addr_open[11:2], 2'b00};
    error = apb_pslverr;
    value = apb_prdata;
    if (error && value != 0)
      fail($sformatf("APB transfer at 0x%03x ends with pslverr and prdata 0x%08x", address, value));
    if (address == 12'h000) begin
      if (apb_write_open) begin
        if (!error)
          fail("APB write of ID ends without pslverr");
      end
      else begin
        if (error)
          fail("APB read of ID ends with pslverr");
        if (bucket_count == 0)
          bucket_count = int'(value[7:0]);
        if (value != (32'h4453_0100 | bucket_count))
          fail($sformatf("ID reads 0x%08x, expected 0x%08x", value, 32'h4453_0100 | bucket_count));
      end
      return;
    end
    if (!is_core_register(address)) begin
      if (!error)
        fail($sformatf("APB %s of unmapped address 0x%03x ends without pslverr", apb_write_open ? "write" : "read", address));
      return;
    end
    if (apb_write_open && address != 12'h004) begin
      if (!error)
        fail($sformatf("APB write of read-only register 0x%03x ends without pslverr", address));
      return;
    end
    if (apb_started_in_reset && !error)
      fail($sformatf("APB %s of 0x%03x started during the core reset ends without pslverr",
                     apb_write_open ? "write" : "read", address));
    if (apb_core_reset_seen || core_in_reset)
      return;
    if (apb_write_open) begin
      if (!error) begin
        if (apb_wdata_open < 1 || apb_wdata_open > 31)
          fail($sformatf("CONFIG write of %0d ends without pslverr", apb_wdata_open));
        if (!apb_no_update_at_start)
          fail("CONFIG write after the first update ends without pslverr");
        width = apb_wdata_open[4:0];
        width_known = 1;
      end
      else if (apb_started_initialized && apb_wdata_open >= 1 && apb_wdata_open <= 31 && accepted_count == 0)
        fail($sformatf("CONFIG write of %0d ends with pslverr while the width is writable", apb_wdata_open));
      return;
    end
    if (error) begin
      if (apb_started_initialized)
        fail($sformatf("APB read of 0x%03x ends with pslverr after the initialization", address));
      return;
    end
    case (address)
      12'h004: begin
        if (width_known) begin
          if (value != width)
            fail($sformatf("CONFIG reads %0d, expected %0d", value, width));
        end
        else begin
          bit matched;
          matched = 0;
          foreach (width_choice[i])
            if (value == width_choice[i])
              matched = 1;
          if (!matched)
            fail($sformatf("CONFIG reads %0d after an interrupted write, neither value expected", value));
          width = value[4:0];
          width_known = 1;
        end
      end
      12'h008: begin
        if (value[31:5] != 0)
          fail($sformatf("STATUS reads 0x%08x with unlisted bits set", value));
        if (!value[0])
          fail("STATUS reads not initialized in a served read");
        if (apb_no_update_at_start && accepted_count == 0 && !value[1])
          fail("STATUS reads not writable before the first update");
        if (apb_accepted_low > 0 && value[1])
          fail("STATUS reads writable after an update was taken");
      end
      12'h00C: begin
        if (value[31] != 0)
          fail($sformatf("BASE reads 0x%08x with bit 31 set", value));
        if (longint'(value) < apb_base_low)
          fail($sformatf("BASE reads %0d, although %s put the base at bucket %0d or above", value, apb_base_source, apb_base_low));
      end
      12'h010: begin
        if (value > 1024)
          fail($sformatf("FREE reads %0d", value));
      end
      12'h020: begin
        if (!in_range(value, apb_accepted_low, accepted_count))
          fail($sformatf("ACCEPTED reads %0d, expected %0d to %0d", value, apb_accepted_low, accepted_count));
      end
      12'h030: begin
        if (!in_range(value, apb_issued_low, issued_count))
          fail($sformatf("ISSUED reads %0d, expected %0d to %0d", value, apb_issued_low, issued_count));
      end
      12'h040: begin
        if (!in_range(value, apb_pulses_low, pulse_count))
          fail($sformatf("BUCKETS reads %0d, expected %0d to %0d", value, apb_pulses_low, pulse_count));
      end
      default: ;
    endcase
  endfunction

  function automatic void presetn_fall();
    if (apb_open && apb_write_open && {apb_addr_open[11:2], 2'b00} == 12'h004 && !core_in_reset) begin
      width_choice.delete();
      width_choice.push_back(width);
      if (apb_wdata_open >= 1 && apb_wdata_open <= 31 && accepted_count == 0)
        width_choice.push_back(apb_wdata_open);
      width_known = 0;
    end
    apb_open = 0;
  endfunction

  function automatic void pclk_edge();
    if (!presetn)
      apb_open = 0;
    else if (apb_psel && !apb_penable) begin
      apb_open = 1;
      apb_write_open = apb_pwrite;
      apb_addr_open = apb_paddr;
      apb_wdata_open = apb_pwdata;
      apb_core_reset_seen = 0;
      apb_started_in_reset = core_in_reset;
      apb_started_initialized = initialized && ready_cycle >= 0 && cycle > ready_cycle + 40;
      apb_accepted_low = lagged(accepted_ring);
      apb_issued_low = lagged(issued_ring);
      apb_pulses_low = lagged(pulse_ring);
      apb_base_low = base_low;
      apb_base_source = base_low_source;
      apb_no_update_at_start = accepted_count == 0;
    end
    else if (apb_open && apb_psel && apb_penable && apb_pready) begin
      complete_transfer();
      apb_open = 0;
    end
  endfunction

  // queries for the bench
  function automatic longint idle_cycles();
    return cycle - last_accept;
  endfunction

  function automatic bit offers_pending();
    for (int p = 0; p < 4; p++)
      if (offer_active[p])
        return 1;
    return 0;
  endfunction

  function automatic int live_count();
    int count;
    count = 0;
    for (int v = 0; v < VERTICES; v++)
      if (best[v] != INFINITY && !issued_best[v])
        count++;
    return count;
  endfunction

  function automatic int issues_of(int vertex, ref int unsigned distances [$]);
    distances.delete();
    foreach (issue_log[i])
      if (issue_log[i].vertex == vertex)
        distances.push_back(issue_log[i].distance);
    return distances.size();
  endfunction

  function automatic longint expected_base();
    return last_pulse_index < 0 ? 0 : last_pulse_index;
  endfunction

  // every vertex with a finite least distance has been issued with it, and
  // every bucket that took an entry has been reported
  function automatic void check_idle();
    close_orders();
    for (int p = 0; p < 4; p++)
      if (offer_active[p])
        fail($sformatf("idle while egress%0d still offers vertex 0x%03x", p, offer_data[p][10:0]));
    for (int v = 0; v < VERTICES; v++)
      if (best[v] != INFINITY && !issued_best[v])
        fail($sformatf("idle, but vertex 0x%03x, improved to %0d at cycle %0d, was never issued with it (issued %0d times)",
                       v, best[v], best_time[v], issue_count[v]));
    for (int i = idle_mark; i < improvement_log.size(); i++) begin
      improvement_t record;
      longint bucket;
      record = improvement_log[i];
      if (!record.sure)
        continue;
      bucket = bucket_of(record.distance);
      if (is_normal(record, cycle)) begin
        if (!pulse_time.exists(bucket) || pulse_time[bucket] <= record.accepted)
          fail($sformatf("idle, but bucket %0d, which took distance %0d at cycle %0d, was never reported",
                         bucket, record.distance, record.accepted));
      end
      else if (last_pulse_cycle <= record.accepted)
        fail($sformatf("idle, but no bucket was reported after distance %0d was taken at cycle %0d", record.distance, record.accepted));
    end
    idle_mark = improvement_log.size();
  endfunction

  // register values at idle against the view at the ports
  function automatic void check_counters(int unsigned values [9]);
    longint clamp_low;
    longint clamp_high;
    int     improved;
    longint accepted;
    longint dropped;
    longint filed;
    longint merged;
    longint issued;
    longint stale;
    longint cancelled;
    longint clamped;
    longint buckets;
    accepted = values[0];
    dropped = values[1];
    filed = values[2];
    merged = values[3];
    issued = values[4];
    stale = values[5];
    cancelled = values[6];
    clamped = values[7];
    buckets = values[8];
    clamp_low = 0;
    clamp_high = 0;
    for (int i = 0; i < improvement_log.size(); i++) begin
      improvement_t record;
      longint bucket;
      longint highest;
      longint top;
      bit complete;
      record = improvement_log[i];
      bucket = bucket_of(record.distance);
      highest = window_ceiling(record.accepted, cycle, complete);
      top = window_top(record.base_low);
      if (bucket > top)
        clamp_high = clamp_high + 1;
      top = window_top(highest);
      if (record.sure && bucket > top)
        clamp_low = clamp_low + 1;
    end
    improved = 0;
    for (int v = 0; v < VERTICES; v++)
      if (best[v] != INFINITY)
        improved++;
    if (accepted != (accepted_count & 64'hFFFF_FFFF))
      fail($sformatf("ACCEPTED reads %0d at idle, %0d were taken", accepted, accepted_count));
    if (issued != (issued_count & 64'hFFFF_FFFF))
      fail($sformatf("ISSUED reads %0d at idle, %0d were taken", issued, issued_count));
    if (buckets != (pulse_count & 64'hFFFF_FFFF))
      fail($sformatf("BUCKETS reads %0d at idle, %0d pulses were seen", buckets, pulse_count));
    if (((dropped + filed + merged) & 64'hFFFF_FFFF) != accepted)
      fail($sformatf("at idle ACCEPTED %0d differs from DROPPED %0d + FILED %0d + MERGED %0d", accepted, dropped, filed, merged));
    if (((issued + stale + cancelled) & 64'hFFFF_FFFF) != filed)
      fail($sformatf("at idle FILED %0d differs from ISSUED %0d + STALE %0d + CANCELLED %0d", filed, issued, stale, cancelled));
    if (filed + merged < improve_low || filed + merged > improve_high)
      fail($sformatf("FILED + MERGED is %0d, the orders of comparison give %0d to %0d improvements", filed + merged, improve_low, improve_high));
    if (filed < improved)
      fail($sformatf("FILED is %0d, but %0d vertices were improved", filed, improved));
    if (clamped < clamp_low || clamped > clamp_high)
      fail($sformatf("CLAMPED reads %0d, expected %0d to %0d", clamped, clamp_low, clamp_high));
  endfunction

  // REPLACED at idle: an entry clamped to a top t is filed again at t, t + N - 1
  // and so on until its own bucket; the first top lies between the window
  // tops of the lower and upper bounds on the base as it was decided, and the
  // final least distance of a vertex was filed again all the way
  function automatic longint refilings(longint bucket, longint top);
    return bucket > top ? (bucket - top + bucket_count - 2) / (bucket_count - 1) : 0;
  endfunction

  function automatic void check_replaced(int unsigned replaced);
    longint low;
    longint high;
    low = 0;
    high = 0;
    foreach (improvement_log[i]) begin
      improvement_t record;
      longint bucket;
      longint highest;
      bit complete;
      int copies;
      record = improvement_log[i];
      bucket = bucket_of(record.distance);
      high += refilings(bucket, window_top(record.base_low));
      if (!record.sure || record.distance != best[record.vertex])
        continue;
      copies = 0;
      foreach (history[record.vertex][k])
        if (history[record.vertex][k].distance == record.distance)
          copies++;
      highest = window_ceiling(record.accepted, cycle, complete);
      if (copies == 1)
        low += refilings(bucket, window_top(highest));
    end
    if (replaced < low || replaced > high)
      fail($sformatf("REPLACED reads %0d at idle, expected %0d to %0d", replaced, low, high));
  endfunction

  // a re-placement read finds the record written again only when its vertex
  // improved after an improvement that could have been clamped, so the
  // vertex macro reads at idle exceed their count by at most the number of
  // such improvements
  function automatic int replacement_slack();
    int count;
    count = 0;
    foreach (improvement_log[i])
      if (bucket_of(improvement_log[i].distance) > window_top(improvement_log[i].base_low)
          && improvement_log[i].distance != best[improvement_log[i].vertex])
        count++;
    return count;
  endfunction

  // the idle check runs here, in one place, at the bench's request
  bit          idle_request;
  bit          idle_full;
  int unsigned idle_values [9];

  initial
    idle_request = 0;

  always @(posedge idle_request) begin
    check_idle();
    if (idle_full)
      check_counters(idle_values);
    idle_request = 0;
  end

  always @(negedge rst_n)
    core_reset_fall();

  always @(posedge clk)
    clock_edge();

  always @(negedge presetn)
    presetn_fall();

  always @(posedge pclk)
    pclk_edge();

endmodule
