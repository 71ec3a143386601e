  // filing outcomes of updates of one vertex over the orders of comparison:
  // one port's updates in the order taken, the ports in any order; the base
  // stays at base_bucket with no next base committed, and prior is a
  // distance already stored and pending
  typedef struct packed {
    int filed;
    int merged;
    int dropped;
  } outcome_t;

  function automatic longint placed_bucket(int unsigned distance, longint base_bucket);
    longint bucket;
    bucket = longint'(distance >> width);
    if (bucket < base_bucket)
      return base_bucket;
    if (bucket > base_bucket + bucket_count - 1)
      return base_bucket + bucket_count - 1;
    return bucket;
  endfunction

  // below the bucket, in it, or above it
  function automatic int relation_of(int unsigned distance, longint bucket);
    longint own;
    own = longint'(distance >> width);
    return own < bucket ? 0 : own == bucket ? 1 : 2;
  endfunction

  function automatic bit keeps_port_order(int pick [$], int ports [$]);
    foreach (pick[a])
      for (int b = a + 1; b < pick.size(); b++)
        if (ports[pick[a]] == ports[pick[b]] && pick[a] > pick[b])
          return 0;
    return 1;
  endfunction

  function automatic void filing_outcomes(input int unsigned distances [$], input int ports [$], input longint base_bucket,
                                          input int unsigned prior, ref outcome_t outcomes [$]);
    int order [$];
    int count;
    int orders;
    outcomes.delete();
    count = distances.size();
    orders = 1;
    for (int i = 0; i < count; i++) begin
      order.push_back(i);
      orders *= i + 1;
    end
    for (int permutation = 0; permutation < orders; permutation++) begin
      int          pick [$];
      int          rest [$];
      int          index;
      int unsigned stored;
      longint      bucket;
      bit          pending;
      outcome_t    result;
      bit          known;
      rest = order;
      index = permutation;
      for (int k = count; k > 0; k--) begin
        pick.push_back(rest[index % k]);
        rest.delete(index % k);
        index = index / k;
      end
      if (!keeps_port_order(pick, ports))
        continue;
      stored = prior;
      pending = prior != INFINITY;
      bucket = placed_bucket(prior, base_bucket);
      result = '{filed: 0, merged: 0, dropped: 0};
      foreach (pick[k]) begin
        int unsigned distance;
        longint      placed;
        distance = distances[pick[k]];
        placed = placed_bucket(distance, base_bucket);
        if (distance < stored) begin
          if (pending && bucket == placed && placed != base_bucket && relation_of(stored, placed) == relation_of(distance, placed))
            result.merged++;
          else
            result.filed++;
          stored = distance;
          bucket = placed;
          pending = 1;
        end
        else
          result.dropped++;
      end
      known = 0;
      foreach (outcomes[k])
        if (outcomes[k] == result)
          known = 1;
      if (!known)
        outcomes.push_back(result);
    end
  endfunction

  task automatic read_filing(output outcome_t counts);
    logic [31:0] value;
    read_register(FILED, value);
    counts.filed = value;
    read_register(MERGED, value);
    counts.merged = value;
    read_register(DROPPED, value);
    counts.dropped = value;
  endtask

  task automatic expect_filing(input outcome_t earlier, input int unsigned distances [$], input int ports [$],
                               input longint base_bucket, input string what, input int unsigned prior = INFINITY);
    outcome_t after;
    outcome_t delta;
    outcome_t outcomes [$];
    bit       matched;
    string    text;
    read_filing(after);
    delta.filed = after.filed - earlier.filed;
    delta.merged = after.merged - earlier.merged;
    delta.dropped = after.dropped - earlier.dropped;
    filing_outcomes(distances, ports, base_bucket, prior, outcomes);
    matched = 0;
    text = "";
    foreach (outcomes[i]) begin
      if (outcomes[i] == delta)
        matched = 1;
      text = {text, $sformatf(" %0d/%0d/%0d", outcomes[i].filed, outcomes[i].merged, outcomes[i].dropped)};
    end
    if (!matched)
      fail($sformatf("%s: FILED %0d, MERGED %0d, DROPPED %0d, where the orders of comparison give%s",
                     what, delta.filed, delta.merged, delta.dropped, text));
  endtask

  task automatic expect_same_cycle(input int tags [$], input int spacing, input string what);
    foreach (tags[i])
      if (!accept_cycle.exists(tags[i]) || accept_cycle[tags[i]] != accept_cycle[tags[0]] + i * spacing)
        fail($sformatf("%s: the updates were not taken %s", what, spacing == 0 ? "in one cycle" : "in consecutive cycles"));
  endtask

  // an entry of bucket 0 held at egress0 keeps the base at 0
  localparam int ANCHOR = 12'h008;

  task automatic hold_base_at_zero();
    egress_hold[0] = 1;
    void'(send(0, ANCHOR, 3));
    wait_offer(ANCHOR);
  endtask

  task automatic release_base();
    egress_hold[0] = 0;
  endtask

  // filter and filing
  task automatic case_infinity();
    int          vertices [16];
    int unsigned distances [16];
    longint      buckets [$];
    int          bucket_total;
    start_case("improvement over infinity");
    hold_egress(1);
    for (int i = 0; i < 16; i++) begin
      vertices[i] = vertex_at(i % 8, i == 15 ? 255 : i * 17);
      distances[i] = i == 0 ? 0 : at_bucket((i * 5) % 21, i);
      void'(send(i % 4, vertices[i], distances[i], bench_cycle + 2 + i / 4));
    end
    wait_cycles(40);
    hold_egress(0);
    wait_quiet();
    for (int i = 0; i < 16; i++)
      expect_issues(vertices[i], '{distances[i]}, case_name);
    for (longint b = 0; b <= 20; b++)
      for (int i = 0; i < 16; i++)
        if (longint'(distances[i] >> width) == b) begin
          buckets.push_back(b);
          break;
        end
    expect_pulses(buckets, case_name);
    bucket_total = buckets.size();
    expect_counters('{16, 0, 16, 0, 16, 0, 0, 0, bucket_total}, case_name);
  endtask

  task automatic case_dropped();
    int vertex;
    start_case("update no better dropped");
    vertex = vertex_at(5, 77);
    void'(send(1, vertex, 200));
    wait_quiet();
    void'(send(2, vertex, 200));
    void'(send(3, vertex, 250));
    void'(send(0, vertex, 32'hFFFF_FFFF));
    wait_quiet();
    expect_issues(vertex, '{200}, case_name);
    void'(send(0, vertex, 199));
    wait_quiet();
    expect_issues(vertex, '{200, 199}, case_name);
    expect_pulses('{12, 12}, case_name);
    expect_counters('{5, 3, 2, 0, 2, 0, 0, 0, 2}, case_name);
  endtask

  task automatic case_same_cycle();
    outcome_t earlier;
    int       tags [$];
    int       vertex;
    longint   when;
    start_case("two updates of one vertex in one cycle");
    hold_base_at_zero();

    vertex = vertex_at(2, 40);
    read_filing(earlier);
    when = bench_cycle + 3;
    tags.delete();
    tags.push_back(send(0, vertex, 60, when));
    tags.push_back(send(1, vertex, 50, when));
    wait_cycles(30);
    expect_same_cycle(tags, 0, "two ports, one bucket");
    expect_filing(earlier, '{60, 50}, '{0, 1}, 0, "two ports, one bucket");

    vertex = vertex_at(4, 41);
    read_filing(earlier);
    when = bench_cycle + 3;
    tags.delete();
    tags.push_back(send(2, vertex, 40, when));
    tags.push_back(send(3, vertex, 60, when));
    wait_cycles(30);
    expect_same_cycle(tags, 0, "two ports, two buckets");
    expect_filing(earlier, '{40, 60}, '{2, 3}, 0, "two ports, two buckets");

    vertex = vertex_at(6, 42);
    read_filing(earlier);
    when = bench_cycle + 3;
    tags.delete();
    tags.push_back(send(0, vertex, 70, when));
    tags.push_back(send(1, vertex, 60, when));
    tags.push_back(send(2, vertex, 50, when));
    tags.push_back(send(3, vertex, 45, when));
    wait_cycles(30);
    expect_same_cycle(tags, 0, "four ports");
    expect_filing(earlier, '{70, 60, 50, 45}, '{0, 1, 2, 3}, 0, "four ports");

    vertex = vertex_at(1, 43);
    read_filing(earlier);
    when = bench_cycle + 3;
    tags.delete();
    tags.push_back(send(1, vertex, 50, when));
    tags.push_back(send(3, vertex, 50, when));
    wait_cycles(30);
    expect_same_cycle(tags, 0, "equal distances");
    expect_filing(earlier, '{50, 50}, '{1, 3}, 0, "equal distances");

    release_base();
    wait_quiet();
    expect_issues(ANCHOR, '{3}, case_name);
    expect_issues(vertex_at(2, 40), '{50}, case_name);
    expect_issues(vertex_at(4, 41), '{40}, case_name);
    expect_issues(vertex_at(6, 42), '{45}, case_name);
    expect_issues(vertex_at(1, 43), '{50}, case_name);
  endtask

  // consecutive cycles: on two ports in either order, on one port in the
  // order taken
  task automatic consecutive_pair(input int vertex, input int first_port, input int unsigned first,
                                  input int second_port, input int unsigned second, input string what);
    outcome_t earlier;
    int       tags [$];
    longint   when;
    read_filing(earlier);
    when = bench_cycle + 3;
    tags.push_back(send(first_port, vertex, first, when));
    tags.push_back(send(second_port, vertex, second, when + 1));
    wait_cycles(40);
    expect_same_cycle(tags, 1, what);
    expect_filing(earlier, '{first, second}, '{first_port, second_port}, 0, what);
  endtask

  task automatic case_consecutive();
    int unsigned seen [$];
    start_case("two updates of one vertex in consecutive cycles");
    hold_base_at_zero();
    consecutive_pair(vertex_at(2, 50), 0, 60, 2, 50, "improving, one bucket");
    consecutive_pair(vertex_at(3, 51), 1, 50, 3, 60, "worse second");
    consecutive_pair(vertex_at(5, 52), 2, 60, 0, 40, "lower bucket second");
    consecutive_pair(vertex_at(7, 53), 3, 60, 3, 50, "one port");
    consecutive_pair(vertex_at(6, 55), 1, 50, 1, 60, "one port, worse second");
    consecutive_pair(vertex_at(1, 56), 0, 60, 0, 40, "one port, lower bucket second");
    consecutive_pair(vertex_at(2, 54), 1, 10, 2, 5, "base bucket");
    consecutive_pair(vertex_at(4, 57), 2, 10, 2, 5, "one port, base bucket");
    release_base();
    wait_quiet();
    expect_issues(vertex_at(2, 50), '{50}, case_name);
    expect_issues(vertex_at(3, 51), '{50}, case_name);
    expect_issues(vertex_at(5, 52), '{40}, case_name);
    expect_issues(vertex_at(7, 53), '{50}, case_name);
    expect_issues(vertex_at(6, 55), '{50}, case_name);
    expect_issues(vertex_at(1, 56), '{40}, case_name);
    void'(model.issues_of(vertex_at(2, 54), seen));
    if (seen.size() == 0 || seen[seen.size() - 1] != 5 || seen.size() > 2)
      fail("base-bucket vertex improved twice on two ports: expected its last issue at 5, at most two issues");
    void'(model.issues_of(vertex_at(4, 57), seen));
    if (seen.size() == 0 || seen[seen.size() - 1] != 5 || seen.size() > 2)
      fail("base-bucket vertex improved twice on one port: expected its last issue at 5, at most two issues");
  endtask

  task automatic case_two_survivors();
    int vertices [$];
    start_case("two survivors for one bucket in one cycle");
    hold_base_at_zero();
    for (int cycle_index = 0; cycle_index < 8; cycle_index++)
      for (int p = 0; p < 4; p++) begin
        int vertex;
        vertex = vertex_at((p * 2 + cycle_index) % 8, 100 + cycle_index * 4 + p);
        vertices.push_back(vertex);
        void'(send(p, vertex, at_bucket(3, (cycle_index * 4 + p) % 16), bench_cycle + 4 + cycle_index));
      end
    wait_cycles(60);
    expect_counters('{33, 0, 33, 0, 0, 0, 0, 0, 0}, "survivors held");
    release_base();
    wait_quiet();
    foreach (vertices[i])
      expect_issues(vertices[i], '{at_bucket(3, i % 16)}, case_name);
    expect_pulses('{0, 3}, case_name);
    expect_counters('{33, 0, 33, 0, 33, 0, 0, 0, 2}, case_name);
  endtask

  // each bank takes eight updates of a pattern in a row on one port, so that
  // every entry of its queue carries each distance bit and each row bit both
  // high and low
  task automatic case_distance_bits();
    int unsigned patterns [4];
    int          vertices [$];
    int unsigned distances [$];
    patterns = '{32'h7FFF_FFFF, 32'h0000_0001, 32'hFFFF_FFFE, 32'h8000_0000};
    start_case("every distance bit through every bank queue entry", 64, 31);
    hold_egress(1);
    for (int pattern = 0; pattern < 4; pattern++)
      for (int i = 0; i < 8; i++)
        for (int bank = 0; bank < 8; bank++) begin
          int row;
          row = pattern % 2 ? 255 - (pattern * 8 + i) : pattern * 8 + i;
          vertices.push_back(vertex_at(bank, row));
          distances.push_back(patterns[pattern]);
          void'(send(bank % 4, vertex_at(bank, row), patterns[pattern]));
        end
    wait_sent();
    wait_cycles(40);
    hold_egress(0);
    wait_quiet();
    foreach (vertices[i])
      expect_issues(vertices[i], '{distances[i]}, case_name);
    expect_pulses('{0, 1}, case_name);
    expect_counters('{256, 0, 256, 0, 256, 0, 0, 0, 2}, case_name);
  endtask

  task automatic case_merged();
    int          vertex;
    int          other;
    int unsigned steps [$];
    int          ports [$];
    int unsigned last_widths [2];
    outcome_t    earlier;
    last_widths = '{4, 6};
    start_case("several entries of one vertex in one bucket");
    steps = '{95, 93, 90, 85, 80};
    vertex = vertex_at(4, 9);
    other = vertex_at(5, 9);
    hold_base_at_zero();
    foreach (steps[i]) begin
      void'(send(2, vertex, steps[i]));
      wait_cycles(16);
    end
    expect_counters('{6, 0, 2, 4, 0, 0, 0, 0, 0}, "one port");
    read_filing(earlier);
    foreach (steps[i]) begin
      ports.push_back(i % 4);
      void'(send(i % 4, other, steps[i]));
      wait_cycles(16);
    end
    expect_filing(earlier, steps, ports, 0, "four ports");
    release_base();
    wait_quiet();
    expect_issues(vertex, '{80}, case_name);
    expect_issues(other, '{80}, case_name);
    expect_pulses('{0, 5}, case_name);
    expect_counters('{11, -1, 3, -1, 3, 0, 0, 0, 2}, case_name);

    // bucket width 64: 105 then 103 share bucket 1
    start_case("several entries of one vertex in one bucket, width 64", 32, 6);
    hold_base_at_zero();
    void'(send(1, vertex, 105));
    wait_cycles(20);
    void'(send(1, vertex, 103));
    wait_cycles(20);
    expect_counters('{3, 0, 2, 1, 0, 0, 0, 0, 0}, "one port, width 64");
    read_filing(earlier);
    void'(send(1, other, 105));
    wait_cycles(20);
    void'(send(2, other, 103));
    wait_cycles(20);
    expect_filing(earlier, '{105, 103}, '{1, 2}, 0, "two ports, width 64");
    release_base();
    wait_quiet();
    expect_issues(vertex, '{103}, case_name);
    expect_issues(other, '{103}, case_name);
    expect_pulses('{0, 1}, case_name);
    expect_counters('{5, -1, 3, -1, 3, 0, 0, 0, 2}, case_name);

    // the last bucket: two distances beyond the window merge, one in the
    // bucket's range files again beside them, and a lower one in the range
    // merges; the first entry, filed with its distance above the bucket, is
    // stale at its check; one vertex takes the updates far apart, the other
    // takes the last three in consecutive cycles on one port, so that the
    // third is compared with the second's record in the write register
    foreach (last_widths[w]) begin
      start_case($sformatf("entries of one vertex in the last bucket, width %0d", 1 << last_widths[w]), 32, last_widths[w]);
      steps.delete();
      steps.push_back(at_bucket(bucket_count + 13, 3));
      steps.push_back(at_bucket(bucket_count + 8, 9));
      steps.push_back(at_bucket(bucket_count - 1, 12));
      steps.push_back(at_bucket(bucket_count - 1, 5));
      ports = '{3, 3, 3, 3};
      hold_base_at_zero();
      wait_cycles(model.latency);
      read_filing(earlier);
      foreach (steps[i]) begin
        void'(send(3, vertex, steps[i]));
        wait_cycles(16);
      end
      expect_filing(earlier, steps, ports, 0, "far apart in the last bucket");
      read_filing(earlier);
      void'(send(2, other, steps[0]));
      wait_cycles(16);
      for (int i = 1; i < 4; i++)
        void'(send(2, other, steps[i], bench_cycle + 2 + i));
      wait_cycles(40);
      expect_filing(earlier, steps, '{2, 2, 2, 2}, 0, "consecutive in the last bucket");
      expect_register(CLAMPED, 4, "last bucket");
      release_base();
      wait_quiet();
      expect_issues(vertex, '{at_bucket(bucket_count - 1, 5)}, case_name);
      expect_issues(other, '{at_bucket(bucket_count - 1, 5)}, case_name);
      expect_pulses('{0, bucket_count - 1}, case_name);
      expect_counters('{9, 0, 5, 4, 3, 2, 0, 4, 2}, case_name);
      expect_replaced(0, case_name);
    end
  endtask

  // chunks pass through the free list several times; a chunk read back with
  // another chunk's IDs shows as a vertex that was never improved or a
  // vertex on the wrong port
  task automatic case_chunk_reuse();
    int unsigned bases [4];
    logic [31:0] value;
    longint      high;
    longint      low;
    start_case("chunk reuse", 64);
    high = bucket_count - 2;
    low = bucket_count - 12;
    hold_base_at_zero();
    for (int v = 0; v < VERTICES; v++)
      if (v != ANCHOR)
        void'(send(v % 4, v, at_bucket(high, v % 16)));
    for (int v = 0; v < VERTICES; v++)
      if (v != ANCHOR)
        void'(send((v + 1) % 4, v, at_bucket(low, v % 16)));
    wait_sent();
    wait_cycles(100);
    read_register(FREE, value);
    $display("chunk reuse: %0d free chunks with two rounds held", value);
    release_base();
    wait_quiet();

    // the upper bucket holds entries only of vertices whose upper update was
    // compared first
    if (pulse_text() != $sformatf(" 0 %0d %0d", low, high) && pulse_text() != $sformatf(" 0 %0d", low))
      fail($sformatf("chunk reuse, first rounds: pulses%s, expected 0 %0d and perhaps %0d", pulse_text(), low, high));
    bases = '{100, 50, 20, 0};
    for (int round = 0; round < 3; round++) begin
      hold_egress(1);
      for (int v = 0; v < VERTICES; v++)
        if (v != ANCHOR)
          void'(send((v + round) % 4, v, bases[round] + v % 16));
      wait_sent();
      wait_cycles(40);
      hold_egress(0);
      wait_quiet(round == 2);
    end
  endtask

  // window and base advance
  localparam int LEAVING = 12'h008;
  localparam int LATE = 12'h2A3;
  localparam int FAR = 12'h014;

  // the late survivor lands in bucket 6 (base 6), is placed with bucket 9
  // (base 9), or comes after bucket 9 was reported (base 9 filled again)
  task automatic case_base_advance();
    int outcomes [3];
    outcomes = '{0, 0, 0};
    for (int delta = -10; delta <= 14; delta++) begin
      logic [31:0] base;
      longint      release_cycle;
      int          top [4];
      int          outcome;
      start_case($sformatf("survivor for base+1 as the base empties, delta %0d", delta));
      egress_hold[0] = 1;
      egress_hold[1] = 1;
      void'(send(0, LEAVING, 81));
      void'(send(2, FAR, 147));
      wait_offer(LEAVING);
      wait_cycles(20);
      release_cycle = bench_cycle + 12;
      void'(send(3, LATE, 100, release_cycle + delta));
      wait_until_cycle(release_cycle - 1);
      egress_hold[0] = 0;
      wait_offer(LATE);
      wait_cycles(20);
      read_register(BASE, base);
      if (base == 6 && model.pulse_log.size() == 1 && model.pulse_log[0].index == 5)
        outcome = 0;
      else if (base == 9 && model.pulse_log.size() == 1 && model.pulse_log[0].index == 5)
        outcome = 1;
      else if (base == 9 && model.pulse_log.size() == 2 && model.pulse_log[0].index == 5 && model.pulse_log[1].index == 9)
        outcome = 2;
      else
        fail($sformatf("BASE reads %0d and pulses%s with the late survivor offered", base, pulse_text()));
      outcomes[outcome]++;

      // the top of the window while the base waits on the late survivor
      for (int i = 0; i < 4; i++) begin
        top[i] = vertex_at(i == 0 ? 0 : i + 4, 60 + i);
        void'(send(i, top[i], at_bucket(base + bucket_count - 2 + i, 7)));
      end
      wait_cycles(40);
      expect_register(CLAMPED, 2, "top of the window");
      egress_hold[1] = 0;
      wait_quiet();
      expect_issues(LEAVING, '{81}, case_name);
      expect_issues(LATE, '{100}, case_name);
      expect_issues(FAR, '{147}, case_name);
      for (int i = 0; i < 4; i++)
        expect_issues(top[i], '{at_bucket(base + bucket_count - 2 + i, 7)}, case_name);
      for (int i = 1; i < 4; i++)
        if (issue_cycle(top[i], 0) < issue_cycle(top[i - 1], 0))
          fail($sformatf("the entry of bucket %0d is issued before the one of bucket %0d",
                         base + bucket_count - 2 + i, base + bucket_count - 3 + i));
      case (outcome)
        0: begin
          expect_pulses('{5, 6, 9, 6 + bucket_count - 2, 6 + bucket_count - 1, 6 + bucket_count, 6 + bucket_count + 1}, case_name);
          if (!(issue_cycle(LATE, 0) < pulse_cycle(6) && pulse_cycle(6) < issue_cycle(FAR, 0)))
            fail("the late survivor of bucket 6 is not issued before bucket 6 is reported and bucket 9 is issued");
        end
        1: begin
          expect_pulses('{5, 9, 9 + bucket_count - 2, 9 + bucket_count - 1, 9 + bucket_count, 9 + bucket_count + 1}, case_name);
          if (!(issue_cycle(LATE, 0) < pulse_cycle(9)))
            fail("the survivor placed in bucket 9 is issued after bucket 9 is reported");
        end
        default: begin
          expect_pulses('{5, 9, 9, 9 + bucket_count - 2, 9 + bucket_count - 1, 9 + bucket_count, 9 + bucket_count + 1}, case_name);
          if (!(issue_cycle(FAR, 0) < pulse_cycle(9) && pulse_cycle(9) < issue_cycle(LATE, 0)))
            fail("the late survivor that refilled bucket 9 is issued in the wrong order");
        end
      endcase
      expect_counters('{7, 0, 7, 0, 7, 0, 0, 2, -1}, case_name);
      expect_replaced(2, case_name);
    end
    $display("base advance sweep: %0d cases placed in bucket 6, %0d in bucket 9, %0d after bucket 9 was reported",
             outcomes[0], outcomes[1], outcomes[2]);
    if (outcomes[0] == 0)
      fail("no case of the sweep placed the survivor in bucket 6");
  endtask

  // the base advance across the slot wrap: bucket 26 is reported first and
  // stays the base, then LEAVING holds base 31 (slot 31) at egress0 while
  // FAR waits in bucket 35 (slot 3); the late survivor for bucket 32 (slot 0)
  // or for the base itself is taken around the release together with one
  // for bucket 40 in a bank below or above its own, so that it rides either
  // enqueue lane; decided before the commit it lands in its own bucket,
  // after it it joins bucket 35 at the floor, or refills bucket 35 once that
  // is reported, and it is issued once in every case
  localparam int WRAP_FIRST = 12'h0B6;

  task automatic case_advance_wrap();
    int companions [2];
    int targets [2];
    int own_bucket [2];
    int at_floor [2];
    int refilled [2];
    companions = '{12'h0A1, 12'h0AC};
    targets = '{32, 31};
    foreach (targets[t]) begin
      own_bucket[t] = 0;
      at_floor[t] = 0;
      refilled[t] = 0;
    end
    foreach (targets[t])
      foreach (companions[c])
        for (int delta = -10; delta <= 14; delta++) begin
          longint release_cycle;
          int     late_tag;
          int     companion_tag;
          longint own_pulse;
          start_case($sformatf("survivor for bucket %0d as the base advances across the slot wrap, bank %0d beside it, delta %0d",
                               targets[t], companions[c] % 8, delta));
          void'(send(0, WRAP_FIRST, at_bucket(26, 5)));
          wait_quiet(0);
          expect_pulses('{26}, "base 26 reported");
          egress_hold[0] = 1;
          void'(send(0, LEAVING, at_bucket(31, 1)));
          void'(send(2, FAR, at_bucket(35, 3)));
          wait_offer(LEAVING);
          wait_cycles(20);
          release_cycle = bench_cycle + 12;
          late_tag = send(3, LATE, at_bucket(targets[t], 4), release_cycle + delta);
          companion_tag = send(1, companions[c], at_bucket(40, 6), release_cycle + delta);
          wait_until_cycle(release_cycle - 1);
          egress_hold[0] = 0;
          wait_quiet();
          if (!accept_cycle.exists(late_tag) || !accept_cycle.exists(companion_tag) || accept_cycle[late_tag] != accept_cycle[companion_tag])
            fail("the two survivors are not taken in one cycle");
          expect_issues(LEAVING, '{at_bucket(31, 1)}, case_name);
          expect_issues(FAR, '{at_bucket(35, 3)}, case_name);
          expect_issues(LATE, '{at_bucket(targets[t], 4)}, case_name);
          expect_issues(companions[c], '{at_bucket(40, 6)}, case_name);

          // issued from its own bucket, from bucket 35 or after bucket 35 was reported
          own_pulse = targets[t] == 32 ? pulse_cycle(32) : pulse_cycle(31);
          if (pulse_text() == (targets[t] == 32 ? " 26 31 32 35 40" : " 26 31 35 40") && issue_cycle(LATE, 0) < own_pulse)
            own_bucket[t]++;
          else if (pulse_text() == " 26 31 35 40" && issue_cycle(LATE, 0) > pulse_cycle(31) && issue_cycle(LATE, 0) < pulse_cycle(35))
            at_floor[t]++;
          else if (pulse_text() == " 26 31 35 35 40" && issue_cycle(LATE, 0) > pulse_cycle(35))
            refilled[t]++;
          else
            fail($sformatf("pulses%s, LATE issued at %0d, bucket 31 reported at %0d and bucket 35 first at %0d", pulse_text(),
                           issue_cycle(LATE, 0), pulse_cycle(31), pulse_cycle(35)));
        end
    foreach (targets[t]) begin
      $display("advance across the slot wrap, survivor for bucket %0d: %0d cases issued from that bucket, %0d joined bucket 35, %0d refilled it after its report",
               targets[t], own_bucket[t], at_floor[t], refilled[t]);
      if (own_bucket[t] == 0 || at_floor[t] == 0)
        fail($sformatf("the sweep for bucket %0d does not reach both sides of the commit", targets[t]));
    end
  endtask

  // a clamped entry re-placed as the last work of its base while the next
  // base is committed: bucket 31 holds only PLACED_AGAIN, clamped there from
  // bucket 40 at base 0, and bucket 33 is filed while STANDING holds base 20
  // at egress2; the base leaves 31 only once the re-placement has filed the
  // entry in bucket 40, also when writes in its bank delay the request
  localparam int PLACED_AGAIN = 12'h0C3;
  localparam int STANDING = 12'h0C4;
  localparam int FOLLOWING = 12'h0C6;

  task automatic case_replacement_at_move();
    for (int offset = 0; offset < 4; offset++) begin
      longint release_cycle;
      start_case($sformatf("re-placement as the base moves on, writes in its bank from edge %0d", offset + 4));
      hold_base_at_zero();
      wait_cycles(model.latency);
      void'(send(1, PLACED_AGAIN, at_bucket(40, 6)));
      egress_hold[2] = 1;
      void'(send(2, STANDING, at_bucket(20, 2)));
      wait_cycles(40);
      expect_register(CLAMPED, 1, "clamped from base 0");
      release_base();
      wait_offer(STANDING);
      wait_cycles(20);
      expect_register(BASE, 20, "base held at bucket 20");
      void'(send(3, FOLLOWING, at_bucket(33, 8)));
      wait_cycles(40);

      // improvements in the entry's bank keep its port writing as the
      // request waits in its queue
      release_cycle = bench_cycle + 12;
      for (int i = 0; i < 8; i++)
        void'(send(0, vertex_at(3, 100 + i), at_bucket(45, i), release_cycle + offset + 4 + i));
      wait_until_cycle(release_cycle - 1);
      egress_hold[2] = 0;
      wait_quiet();
      if (issue_cycle(STANDING, 0) != release_cycle)
        fail($sformatf("STANDING taken at edge %0d, expected %0d", issue_cycle(STANDING, 0), release_cycle));
      expect_issues(PLACED_AGAIN, '{at_bucket(40, 6)}, case_name);
      expect_issues(STANDING, '{at_bucket(20, 2)}, case_name);
      expect_issues(FOLLOWING, '{at_bucket(33, 8)}, case_name);
      if (issue_cycle(PLACED_AGAIN, 0) < issue_cycle(FOLLOWING, 0))
        fail("bucket 40 is issued before bucket 33");
      expect_pulses('{0, 20, 31, 33, 40, 45}, case_name);
      expect_counters('{12, 0, 12, 0, 12, 0, 0, 1, 6}, case_name);
      expect_replaced(1, case_name);
    end
  endtask

  // a survivor decided for the base, with every other bucket empty, as the
  // base's last entry is issued: the base is reported before the update is
  // taken, or after its entry is issued, never while it is in flight; the
  // record is written in the fifth cycle after the handshake with the bank
  // free, so a pulse from the sixth cycle on has seen the survivor
  localparam int FINISHING = 12'h010;
  localparam int ARRIVING = 12'h0AD;
  localparam int SURVIVOR_SEEN = 6;

  task automatic case_survivor_at_finish();
    int reported_early;
    int reported_late;
    reported_early = 0;
    reported_late = 0;
    for (int delta = -12; delta <= 8; delta++) begin
      longint release_cycle;
      longint taken;
      longint issued;
      int     tag;
      int     pulses;
      start_case($sformatf("survivor for the base as its last entry is issued, delta %0d", delta));
      egress_hold[0] = 1;
      void'(send(0, FINISHING, at_bucket(3, 1)));
      wait_offer(FINISHING);
      wait_cycles(20);
      release_cycle = bench_cycle + 12;
      tag = send(2, ARRIVING, at_bucket(3, 7), release_cycle + delta);
      wait_until_cycle(release_cycle - 1);
      egress_hold[0] = 0;
      wait_quiet();
      expect_issues(FINISHING, '{at_bucket(3, 1)}, case_name);
      expect_issues(ARRIVING, '{at_bucket(3, 7)}, case_name);
      taken = accept_cycle[tag];
      issued = issue_cycle(ARRIVING, 0);
      foreach (model.pulse_log[i])
        if (model.pulse_log[i].index != 3)
          fail($sformatf("pulses%s, expected only bucket 3", pulse_text()));
        else if (model.pulse_log[i].cycle >= taken + SURVIVOR_SEEN && model.pulse_log[i].cycle < issued)
          fail($sformatf("bucket 3 reported at cycle %0d, %0d cycles after the survivor for it was taken and before its issue at cycle %0d",
                         model.pulse_log[i].cycle, model.pulse_log[i].cycle - taken, issued));
      if (model.pulse_log.size() == 0 || model.pulse_log[model.pulse_log.size() - 1].cycle < issued)
        fail("bucket 3, filled again by the survivor, is not reported after its issue");
      if (model.pulse_log.size() == 2 && model.pulse_log[0].cycle < taken + SURVIVOR_SEEN)
        reported_early++;
      else if (model.pulse_log.size() == 1)
        reported_late++;
      else
        fail($sformatf("pulses%s: bucket 3 reported more than once before its refill", pulse_text()));
      pulses = model.pulse_log.size();
      expect_counters('{2, 0, 2, 0, 2, 0, 0, 0, pulses}, case_name);
    end
    $display("survivor at the finish: %0d cases reported before the update was taken, %0d only after its issue", reported_early, reported_late);
    if (reported_early == 0 || reported_late == 0)
      fail("the sweep does not reach both sides of the finish");
  endtask

  // five entries in the partial chunk of the next base and none elsewhere in
  // it; the sixth, which completes the chunk, lands as the base moves there
  // and the drain first checks it
  task automatic case_partial_completion();
    int completed;
    int flushed;
    int above;
    completed = 0;
    flushed = 0;
    above = 0;
    for (int delta = -8; delta <= 16; delta++) begin
      int     partial [5];
      int     completing;
      int     next;
      longint release_cycle;
      longint finished;
      longint last_partial;
      start_case($sformatf("chunk completed as the drain checks the base, delta %0d", delta));
      hold_base_at_zero();
      for (int i = 0; i < 5; i++) begin
        partial[i] = vertex_at(2 + i, 30 + i);
        void'(send(i % 4, partial[i], at_bucket(2, i)));
      end
      next = vertex_at(3, 40);
      void'(send(1, next, at_bucket(4, 0)));
      wait_cycles(30);
      release_cycle = bench_cycle + 10;
      completing = vertex_at(6, 41);
      void'(send(2, completing, at_bucket(2, 9), release_cycle + delta));
      wait_until_cycle(release_cycle - 1);
      release_base();
      wait_quiet();
      expect_pulses('{0, 2, 4}, case_name);
      finished = pulse_cycle(2);
      last_partial = 0;
      foreach (partial[i]) begin
        if (issue_cycle(partial[i], 0) < 0 || issue_cycle(partial[i], 0) > finished)
          fail($sformatf("entry %0d of the partial chunk is issued at cycle %0d, bucket 2 reported at cycle %0d", i, issue_cycle(partial[i], 0), finished));
        if (issue_cycle(partial[i], 0) > last_partial)
          last_partial = issue_cycle(partial[i], 0);
      end

      // issued within a cycle of the five, the sixth completed their chunk
      if (issue_cycle(completing, 0) > finished)
        above++;
      else if (issue_cycle(completing, 0) <= last_partial + 1)
        completed++;
      else
        flushed++;
      if (issue_cycle(next, 0) < finished)
        fail("the entry of bucket 4 is issued before bucket 2 is reported");
      expect_issues(completing, '{at_bucket(2, 9)}, case_name);
      expect_counters('{8, 0, 8, 0, 8, 0, 0, 0, 3}, case_name);
    end
    $display("partial chunk completion: %0d cases completed the chunk, %0d landed after the five were flushed, %0d were placed above bucket 2",
             completed, flushed, above);
    if (completed == 0 || flushed == 0)
      fail("the sweep does not reach both sides of the flush of the partial chunk");
  endtask

  // the sixth entries of the base's partial chunk and of bucket 4's land on
  // the two lanes as the base's last list chunk arrives, so the flush finds
  // the partial chunk empty and waits in the hand-off queue behind bucket
  // 4's chunk. That chunk's write loses pool macro 0 to the drain's read of
  // the base's new chunk (chunks 4 and 32 after the reset), and the base
  // must still read out and be reported
  localparam int FLUSHED_BASE = 2;
  localparam int FLUSHED_OTHER = 4;

  task automatic case_emptied_flush();
    int completed;
    int flushed;
    completed = 0;
    flushed = 0;
    for (int delta = -4; delta <= 6; delta++) begin
      int     listed [$];
      int     other [$];
      int     completing;
      int     neighbour;
      longint release_cycle;
      longint last_listed;
      start_case($sformatf("base chunk completed as its list ends, delta %0d", delta));
      hold_base_at_zero();

      // a chunk and five entries in the base, four in bucket 4
      for (int i = 0; i < 11; i++) begin
        listed.push_back(vertex_at(1 + i % 7, 20 + i));
        void'(send(i % 4, listed[i], at_bucket(FLUSHED_BASE, i)));
      end
      for (int i = 0; i < 4; i++) begin
        other.push_back(vertex_at(1 + i, 40 + i));
        void'(send(i % 4, other[i], at_bucket(FLUSHED_OTHER, i)));
      end
      wait_cycles(30);

      // bank 7 files last, so the enqueue round robin starts again at bank
      // 0 and the base's entry in bank 2 takes lane 0
      other.push_back(vertex_at(7, 50));
      void'(send(3, other[4], at_bucket(FLUSHED_OTHER, 9)));
      wait_cycles(20);
      completing = vertex_at(2, 60);
      neighbour = vertex_at(3, 61);
      release_cycle = bench_cycle + 12;
      void'(send(1, completing, at_bucket(FLUSHED_BASE, 12), release_cycle + delta));
      void'(send(2, neighbour, at_bucket(FLUSHED_OTHER, 12), release_cycle + delta));
      wait_until_cycle(release_cycle - 1);
      release_base();
      wait_quiet(1, 4000);
      foreach (listed[i])
        expect_issues(listed[i], '{at_bucket(FLUSHED_BASE, i)}, case_name);
      for (int i = 0; i < 4; i++)
        expect_issues(other[i], '{at_bucket(FLUSHED_OTHER, i)}, case_name);
      expect_issues(other[4], '{at_bucket(FLUSHED_OTHER, 9)}, case_name);
      expect_issues(completing, '{at_bucket(FLUSHED_BASE, 12)}, case_name);
      expect_issues(neighbour, '{at_bucket(FLUSHED_OTHER, 12)}, case_name);
      expect_pulses('{0, FLUSHED_BASE, FLUSHED_OTHER}, case_name);

      // issued within a cycle of the others, the sixth completed their chunk
      last_listed = 0;
      foreach (listed[i])
        if (issue_cycle(listed[i], 0) > last_listed)
          last_listed = issue_cycle(listed[i], 0);
      if (issue_cycle(completing, 0) <= last_listed + 1)
        completed++;
      else if (issue_cycle(completing, 0) < pulse_cycle(FLUSHED_BASE))
        flushed++;
    end
    $display("base chunk completed as its list ends: %0d cases completed the chunk, %0d landed after the flush", completed, flushed);
    if (completed == 0 || flushed == 0)
      fail("the sweep does not reach both sides of the flush of the base's partial chunk");
  endtask

  // buckets an entry clamped to top passes through on its way to its own
  function automatic void replacement_chain(input longint bucket, input longint top, ref longint chain [$]);
    chain.delete();
    for (longint at = top; at < bucket; at += bucket_count - 1)
      chain.push_back(at);
    chain.push_back(bucket);
  endfunction

  task automatic case_clamp_order();
    int     first;
    int     middle;
    int     second;
    longint chain [$];
    longint pulses [$];
    start_case("update beyond the window");
    first = vertex_at(4, 30);
    middle = vertex_at(2, 31);
    second = vertex_at(6, 32);
    egress_hold[1] = 1;
    hold_base_at_zero();
    void'(send(2, first, 5000));
    void'(send(1, middle, 321));
    wait_cycles(30);
    expect_register(CLAMPED, 1, "beyond the window");
    release_base();
    wait_offer(middle);
    wait_cycles(10);
    expect_register(BASE, 20, "base held at bucket 20");
    void'(send(3, second, at_bucket(bucket_count, 8)));
    wait_cycles(30);
    egress_hold[1] = 0;
    wait_quiet();
    expect_issues(first, '{5000}, case_name);
    expect_issues(second, '{at_bucket(bucket_count, 8)}, case_name);

    // the clamped entry stops at every top of the window until bucket 312
    replacement_chain(5000 >> width, bucket_count - 1, chain);
    pulses = '{0, 20};
    foreach (chain[i]) begin
      pulses.push_back(chain[i]);
      if (chain[i] < bucket_count && (i + 1 == chain.size() || chain[i + 1] > bucket_count))
        pulses.push_back(bucket_count);
    end
    expect_pulses(pulses, case_name);
    if (issue_cycle(first, 0) < issue_cycle(second, 0))
      fail("the update clamped into the last bucket is issued before the bucket above it");
    expect_counters('{4, 0, 4, 0, 4, 0, 0, 1, pulses.size()}, case_name);
    expect_replaced(chain.size() - 1, case_name);
  endtask

  task automatic case_largest_distance();
    int vertices [4];
    vertices[0] = vertex_at(0, 200);
    vertices[1] = vertex_at(3, 201);
    vertices[2] = vertex_at(5, 202);
    vertices[3] = vertex_at(6, 203);
    start_case("largest distance at width 2**31", 32, 31);
    hold_egress(1);
    void'(send(0, vertices[0], 32'hFFFF_FFFE));
    void'(send(1, vertices[1], 32'h7FFF_FFFF));
    void'(send(2, vertices[2], 32'h8000_0000));
    void'(send(3, vertices[3], 5));
    wait_cycles(40);
    hold_egress(0);
    wait_quiet();
    expect_issues(vertices[0], '{32'hFFFF_FFFE}, case_name);
    expect_issues(vertices[1], '{32'h7FFF_FFFF}, case_name);
    expect_pulses('{0, 1}, case_name);
    expect_counters('{4, 0, 4, 0, 4, 0, 0, 0, 2}, case_name);
  endtask

  // at width 2 the largest distances lie about 2**31 buckets out, so they are
  // filed again at every top of the window for longer than any run; the case
  // follows the first tops, then ends with a core reset
  task automatic case_largest_distance_far();
    int          vertices [3];
    int unsigned seen [$];
    int          pulses_before;
    int          pulses_after;
    logic [31:0] value;
    longint      expected [$];
    int          waited;
    vertices[0] = vertex_at(0, 200);
    vertices[1] = vertex_at(3, 201);
    vertices[2] = vertex_at(5, 202);
    start_case("largest distance at width 2", 32, 1);
    expect_register(CONFIG, 1, case_name);
    void'(send(0, vertices[0], 32'hFFFF_FFFE));
    waited = 0;
    while (model.pulse_log.size() < 4) begin
      tick();
      waited++;
      if (waited > 4000)
        fail($sformatf("pulses%s within %0d cycles of a distance beyond the window, expected four", pulse_text(), waited));
    end
    for (int i = 1; i <= 4; i++)
      expected.push_back(i * (bucket_count - 1));
    expect_pulses(expected, "tops of the window");
    pulses_before = model.pulse_log.size();
    read_register(REPLACED, value);
    pulses_after = model.pulse_log.size();
    if (value < pulses_before || value > pulses_after + 1)
      fail($sformatf("REPLACED reads %0d with %0d to %0d tops reported", value, pulses_before, pulses_after));
    void'(send(1, vertices[1], 32'h8000_0005));
    wait_cycles(40);
    expect_register(CLAMPED, 2, case_name);
    void'(send(2, vertices[2], 3));
    wait_offer(vertices[2]);
    wait_cycles(200);
    expect_issues(vertices[2], '{3}, case_name);
    for (int i = 0; i < 2; i++)
      if (model.issues_of(vertices[i], seen) != 0)
        fail($sformatf("vertex 0x%03x, far beyond the window, is issued with %0d", vertices[i], seen[0]));
    read_register(BASE, value);
    if (value < 4 * (bucket_count - 1) || value > model.base_low + bucket_count)
      fail($sformatf("BASE reads %0d after the tops up to bucket %0d", value, model.base_low));
  endtask

  task automatic case_last_bucket();
    start_case("last occupied bucket reported");
    void'(send(0, vertex_at(1, 10), at_bucket(7, 3)));
    wait_quiet();
    expect_pulses('{7}, "last occupied bucket");
    wait_cycles(300);
    expect_pulses('{7}, "last occupied bucket, later");
    void'(send(1, vertex_at(2, 11), at_bucket(7, 9)));
    wait_quiet();
    expect_pulses('{7, 7}, "refilled base");
    void'(send(2, vertex_at(3, 12), at_bucket(3, 1)));
    wait_quiet();
    expect_pulses('{7, 7, 7}, "update below the base");
    expect_issues(vertex_at(3, 12), '{at_bucket(3, 1)}, case_name);
    expect_counters('{3, 0, 3, 0, 3, 0, 0, 0, 3}, case_name);

    start_case("base moves from bucket 7 to 12");
    void'(send(0, vertex_at(0, 20), at_bucket(7, 1), bench_cycle + 3));
    void'(send(2, vertex_at(5, 21), at_bucket(12, 2), bench_cycle + 3));
    wait_quiet();
    expect_pulses('{7, 12}, case_name);
    expect_counters('{2, 0, 2, 0, 2, 0, 0, 0, 2}, case_name);
  endtask

  // cancellation
  task automatic case_offer_improved();
    int          vertex;
    int unsigned seen [$];
    outcome_t    earlier;
    start_case("offered entry improved");
    vertex = vertex_at(4, 70);
    egress_hold[2] = 1;
    void'(send(0, vertex, 200));
    wait_offer(vertex);
    wait_cycles(40);
    read_filing(earlier);
    void'(send(1, vertex, 195));
    wait_cycles(40);
    void'(send(3, vertex, 100));
    wait_cycles(40);
    expect_filing(earlier, '{195, 100}, '{1, 3}, 12, "improved while offered", 200);
    if (!(egress_valid[2] && egress_data[2] == {32'd200, 16'(vertex)}))
      fail("the held offer no longer shows distance 200");
    egress_hold[2] = 0;
    wait_quiet();
    void'(model.issues_of(vertex, seen));
    if (seen.size() < 2 || seen.size() > 3 || seen[0] != 200)
      fail($sformatf("vertex improved while offered: %0d issues, expected 200 first and then 100", seen.size()));
    for (int i = 1; i < seen.size(); i++)
      if (seen[i] != 100)
        fail($sformatf("vertex improved while offered: issue %0d carries %0d, expected 100", i, seen[i]));
    expect_pulses('{12}, case_name);
    expect_counters('{3, -1, -1, 0, -1, 0, -1, 0, 1}, case_name);
  endtask

  localparam int CHECKED = 12'h0A2;

  task automatic case_cancel_sweep();
    int cancelled_cases;
    int twice_cases;
    int once_cases;
    cancelled_cases = 0;
    twice_cases = 0;
    once_cases = 0;
    for (int delta = 0; delta <= 45; delta++) begin
      longint start;
      int     fillers [3];
      int unsigned seen [$];
      int unsigned values [9];
      start_case($sformatf("write after the stale check, delta %0d", delta), 12);
      egress_hold[1] = 1;
      start = bench_cycle + 4;
      for (int i = 0; i < 3; i++) begin
        fillers[i] = vertex_at(3, 90 + i);
        void'(send(i, fillers[i], at_bucket(5, i), start));
      end
      void'(send(3, CHECKED, at_bucket(5, 5), start + 2));
      void'(send(3, CHECKED, at_bucket(5, 4), start + 2 + delta));
      wait_until_cycle(start + 30);
      egress_hold[1] = 0;
      wait_quiet(0);
      read_counters(values);
      model.check_counters(values);
      void'(model.issues_of(CHECKED, seen));
      if (seen.size() == 0 || seen[seen.size() - 1] != at_bucket(5, 4))
        fail("the improved vertex is not issued last with its new distance");
      if (values[C_CANCELLED] > 0)
        cancelled_cases++;
      if (seen.size() == 2 && seen[0] == at_bucket(5, 5))
        twice_cases++;
      if (seen.size() == 1)
        once_cases++;
    end
    $display("cancellation sweep: %0d cases cancelled, %0d issued old then new, %0d issued once", cancelled_cases, twice_cases, once_cases);
    if (cancelled_cases == 0)
      fail("no write in the sweep cancelled an entry that had passed its stale check");
  endtask

  // pairs of one vertex, the better first, taken while every port is
  // offered in every cycle; a pair on two ports is compared in either order,
  // so its second update is dropped or files an entry, and a pair on one
  // port drops its second; in the first round the second updates go to
  // buckets of their own, so one compared first leaves an entry there that
  // the later improvement makes stale
  task automatic loaded_pairs(input int round);
    int          pair_vertices [$];
    int          filler;
    int          fillers;
    int          same_port;
    int unsigned earlier [9];
    int unsigned after [9];
    int          dropped;
    filler = 1400;
    fillers = 0;
    same_port = 0;
    read_counters(earlier);
    for (int i = 0; i < 1280; i++) begin
      void'(send(i % 4, i, at_bucket(2 + i % 5, i % 16)));
      fillers++;
      if (i % 20 == 10) begin
        int vertex;
        int first_port;
        int second_port;
        vertex = 1280 + pair_vertices.size();
        first_port = (i + 1) % 4;
        second_port = (first_port + 1 + pair_vertices.size() % 3) % 4;
        if (round == 1 && pair_vertices.size() % 4 == 3) begin
          second_port = first_port;
          same_port++;
        end
        pair_vertices.push_back(vertex);
        void'(send(first_port, vertex, at_bucket(3, 2)));
        if (round == 1)
          for (int k = 0; k < pair_vertices.size() % 3; k++) begin
            void'(send(second_port, filler++, at_bucket(9, 15)));
            fillers++;
          end
        void'(send(second_port, vertex, at_bucket(round == 0 ? 8 + (pair_vertices.size() - 1) % (bucket_count - 9) : 3, 9)));
      end
    end
    wait_quiet();
    read_counters(after);
    dropped = after[1] - earlier[1];
    if (dropped < same_port || dropped > pair_vertices.size())
      fail($sformatf("%0d pairs, %0d on one port: DROPPED rose by %0d", pair_vertices.size(), same_port, dropped));
    if (round == 0) begin
      int expected [9];
      string names [9];
      names = '{"ACCEPTED", "DROPPED", "FILED", "MERGED", "ISSUED", "STALE", "CANCELLED", "CLAMPED", "BUCKETS"};
      expected[0] = fillers + 2 * pair_vertices.size();
      expected[1] = dropped;
      expected[2] = fillers + 2 * pair_vertices.size() - dropped;
      expected[3] = 0;
      expected[4] = fillers + pair_vertices.size();
      expected[5] = pair_vertices.size() - dropped;
      expected[6] = 0;
      expected[7] = 0;
      expected[8] = after[8] - earlier[8];
      for (int i = 0; i < 9; i++)
        if (after[i] - earlier[i] != expected[i])
          fail($sformatf("%0d pairs on two ports, %0d second updates dropped: %s rose by %0d, expected %0d",
                         pair_vertices.size(), dropped, names[i], after[i] - earlier[i], expected[i]));
    end
    foreach (pair_vertices[i]) begin
      int unsigned seen [$];
      void'(model.issues_of(pair_vertices[i], seen));
      if (seen.size() == 0 || seen[seen.size() - 1] != at_bucket(3, 2))
        fail($sformatf("pair vertex 0x%03x is not issued last with its better distance", pair_vertices[i]));
    end
    $display("%s: %0d of %0d second updates dropped, %0d pairs on one port", case_name, dropped, pair_vertices.size(), same_port);
  endtask

  task automatic case_loaded_pairs();
    start_case("two updates of one vertex in consecutive cycles under load", 64);
    loaded_pairs(0);
    start_case("two updates of one vertex a few cycles apart under load", 64);
    loaded_pairs(1);
  endtask

  // exact order by true bucket: one update just beyond the window at base
  // 0 and one in its last bucket, the far one taken first so that it leads
  // the last bucket's chunk
  task automatic case_beyond_last_bucket();
    int far;
    int near;
    start_case("beyond the window and in its last bucket");
    far = vertex_at(2, 40);
    near = vertex_at(4, 41);
    hold_base_at_zero();
    wait_cycles(model.latency);
    void'(send(1, far, at_bucket(bucket_count, 14)));
    wait_cycles(20);
    void'(send(2, near, at_bucket(bucket_count - 1, 4)));
    wait_cycles(40);
    expect_register(CLAMPED, 1, case_name);
    release_base();
    wait_quiet();
    expect_issues(far, '{at_bucket(bucket_count, 14)}, case_name);
    expect_issues(near, '{at_bucket(bucket_count - 1, 4)}, case_name);
    if (issue_cycle(far, 0) < issue_cycle(near, 0))
      fail($sformatf("bucket %0d is issued before bucket %0d", bucket_count, bucket_count - 1));
    expect_pulses('{0, bucket_count - 1, bucket_count}, case_name);
    expect_counters('{3, 0, 3, 0, 3, 0, 0, 1, 3}, case_name);
    expect_replaced(1, case_name);
  endtask

  // an idle slice at base 0 takes bucket 68 and, a cycle later, bucket 62;
  // both are clamped to bucket 31 and filed again from there
  task automatic case_far_then_near();
    int     far;
    int     near;
    longint far_bucket;
    longint near_bucket;
    start_case("idle slice takes a far bucket, then a nearer one");
    far = vertex_at(1, 50);
    near = vertex_at(3, 51);
    far_bucket = 2 * bucket_count + 4;
    near_bucket = 2 * bucket_count - 2;
    void'(send(0, far, at_bucket(far_bucket, 3), bench_cycle + 2));
    void'(send(1, near, at_bucket(near_bucket, 5), bench_cycle + 3));
    wait_quiet();
    expect_issues(far, '{at_bucket(far_bucket, 3)}, case_name);
    expect_issues(near, '{at_bucket(near_bucket, 5)}, case_name);
    if (issue_cycle(far, 0) < issue_cycle(near, 0))
      fail($sformatf("bucket %0d is issued before bucket %0d", far_bucket, near_bucket));
    expect_pulses('{bucket_count - 1, near_bucket, far_bucket}, case_name);
    expect_counters('{2, 0, 2, 0, 2, 0, 0, 2, 3}, case_name);
    expect_replaced(3, case_name);
  endtask

  // bucket 68 from base 0 is clamped to 31, filed again in 62 and then in
  // 68; entries of 31, 45, 62 and 65 (clamped to 62 from base 31) lie on the
  // way and must all be issued first
  task automatic case_replacement_chain();
    int     far;
    int     start;
    int     between [3];
    longint buckets [3];
    longint far_bucket;
    start_case("entry filed again twice on its way to its bucket");
    far = vertex_at(2, 60);
    start = vertex_at(6, 61);
    // one call a statement; Verilator evaluates only the first function call
    // of an assignment pattern and leaves the other elements at 0
    between[0] = vertex_at(0, 62);
    between[1] = vertex_at(5, 63);
    between[2] = vertex_at(7, 64);
    buckets = '{bucket_count + 13, 2 * bucket_count - 2, 2 * bucket_count + 1};
    far_bucket = 2 * bucket_count + 4;
    hold_base_at_zero();
    wait_cycles(model.latency);
    void'(send(1, far, at_bucket(far_bucket, 6)));
    void'(send(3, start, at_bucket(bucket_count - 1, 2)));
    wait_cycles(40);
    expect_register(CLAMPED, 1, "clamped from base 0");

    // base 31 held by its own entry while the later updates are placed
    egress_hold[3] = 1;
    release_base();
    wait_offer(start);
    wait_cycles(30);
    expect_register(BASE, bucket_count - 1, "base held at the first top");
    expect_replaced(1, "first top", 0);
    foreach (between[i])
      void'(send(i, between[i], at_bucket(buckets[i], 9 + i)));
    wait_cycles(40);
    expect_register(CLAMPED, 2, "clamped from the first top");
    egress_hold[3] = 0;
    wait_quiet();

    expect_issues(far, '{at_bucket(far_bucket, 6)}, case_name);
    expect_issues(start, '{at_bucket(bucket_count - 1, 2)}, case_name);
    foreach (between[i])
      expect_issues(between[i], '{at_bucket(buckets[i], 9 + i)}, case_name);
    if (issue_cycle(between[0], 0) < issue_cycle(start, 0))
      fail($sformatf("bucket %0d is issued before bucket %0d", buckets[0], bucket_count - 1));
    for (int i = 1; i < 3; i++)
      if (issue_cycle(between[i], 0) < issue_cycle(between[i - 1], 0))
        fail($sformatf("bucket %0d is issued before bucket %0d", buckets[i], buckets[i - 1]));
    if (issue_cycle(far, 0) < issue_cycle(between[2], 0))
      fail($sformatf("bucket %0d is issued before bucket %0d", far_bucket, buckets[2]));
    expect_pulses('{0, bucket_count - 1, buckets[0], buckets[1], buckets[2], far_bucket}, case_name);
    expect_counters('{6, 0, 6, 0, 6, 0, 0, 2, 6}, case_name);
    expect_replaced(3, case_name);
  endtask

  // entries clamped into bucket 31 from bucket 33 at base 0 are filed again
  // from base 31 while bucket 35, filed with the base held at 5, is proposed
  // above it, and 35 may be committed only once they are back in 33. The last
  // clamped entry lies alone in 31's partial chunk, with an empty list or
  // behind two chunks of 31's own entries, or it closes a second chunk of
  // clamped entries and is in its check as the list ends
  localparam int HOLDING = 12'h0E2;
  localparam int ABOVE = 12'h0E6;

  task automatic case_replacement_below_next();
    int own_counts [3];
    int clamped_counts [3];
    own_counts = '{0, 12, 0};
    clamped_counts = '{1, 1, 12};
    foreach (own_counts[k]) begin
      int own [$];
      int clamped [$];
      start_case($sformatf("bucket 33 filed again from base 31 below bucket 35, %0d entries of 31 and %0d clamped",
                           own_counts[k], clamped_counts[k]));
      hold_base_at_zero();
      for (int i = 0; i < own_counts[k]; i++) begin
        own.push_back(vertex_at(i % 8, 100 + i));
        void'(send(i % 4, own[i], at_bucket(31, i % 16)));
        wait_cycles(4);
      end
      for (int i = 0; i < clamped_counts[k]; i++) begin
        clamped.push_back(vertex_at(i % 8, 70 + i));
        void'(send(i % 4, clamped[i], at_bucket(33, i % 16)));
        wait_cycles(4);
      end
      egress_hold[1] = 1;
      void'(send(1, HOLDING, at_bucket(5, 3)));
      wait_cycles(30);
      release_base();
      wait_offer(HOLDING);
      wait_cycles(10);
      expect_register(BASE, 5, "base held at bucket 5");
      void'(send(3, ABOVE, at_bucket(35, 7)));
      wait_cycles(40);
      expect_register(CLAMPED, clamped_counts[k], "clamped from base 0");
      egress_hold[1] = 0;
      wait_quiet();
      foreach (own[i])
        expect_issues(own[i], '{at_bucket(31, i % 16)}, case_name);
      foreach (clamped[i]) begin
        expect_issues(clamped[i], '{at_bucket(33, i % 16)}, case_name);
        if (issue_cycle(clamped[i], 0) > issue_cycle(ABOVE, 0))
          fail($sformatf("vertex 0x%03x of bucket 33 is issued after bucket 35", clamped[i]));
      end
      expect_issues(HOLDING, '{at_bucket(5, 3)}, case_name);
      expect_issues(ABOVE, '{at_bucket(35, 7)}, case_name);
      expect_pulses('{0, 5, 31, 33, 35}, case_name);
      expect_replaced(clamped_counts[k], case_name);
    end
  endtask

  // the same filing, with the clamped entry third in the last chunk of 31's
  // list and its bank's check queue full: egress2 is held while 31 is walked,
  // so nine checks of banks 4 and 5 take every place of its FIFO and the rest
  // back up in their queues. A chunk of the other ports lets the last chunk
  // in only after that, and egress2 is ready again while the entry waits
  localparam int QUEUED_ABOVE = 12'h5A4;

  task automatic case_replacement_queue_full();
    int banks [$];
    int own [$];
    int buckets [$];
    start_case("bucket 33 filed again from base 31 below bucket 35, its entry held at a full check queue");
    hold_base_at_zero();

    // list of bucket 31
    banks = '{4, 5, 4, 5, 4, 5, 4, 5, 4, 5, 4, 5, 4, 5, 4, 0, 1, 2, 3, 6, 7, 0, 1, 2, 3, 6, 4, 4, 4, 7};
    foreach (banks[i]) begin
      own.push_back(i == 26 ? QUEUED_ABOVE : vertex_at(banks[i], 100 + i));
      buckets.push_back(i == 26 ? 33 : 31);
      void'(send(i % 4, own[i], at_bucket(buckets[i], i % 16)));
      wait_cycles(4);
    end

    // base 5, with bucket 35 above
    egress_hold[1] = 1;
    void'(send(1, HOLDING, at_bucket(5, 3)));
    wait_cycles(30);
    expect_register(CLAMPED, 1, "clamped from base 0");
    release_base();
    wait_offer(HOLDING);
    wait_cycles(10);
    expect_register(BASE, 5, "base held at bucket 5");
    void'(send(3, ABOVE, at_bucket(35, 7)));
    wait_cycles(40);

    // walk of 31 with egress2 held
    egress_hold[2] = 1;
    egress_hold[1] = 0;
    wait_cycles(60);
    expect_register(BASE, 31, "base held at bucket 31 by egress2");
    egress_hold[2] = 0;
    wait_quiet();

    foreach (own[i])
      expect_issues(own[i], '{at_bucket(buckets[i], i % 16)}, case_name);
    if (issue_cycle(QUEUED_ABOVE, 0) > issue_cycle(ABOVE, 0))
      fail($sformatf("vertex 0x%03x of bucket 33 is issued after bucket 35", QUEUED_ABOVE));
    expect_issues(HOLDING, '{at_bucket(5, 3)}, case_name);
    expect_issues(ABOVE, '{at_bucket(35, 7)}, case_name);
    expect_pulses('{0, 5, 31, 33, 35}, case_name);
    expect_counters('{33, 0, 33, 0, 33, 0, 0, 1, 5}, case_name);
    expect_replaced(1, case_name);
  endtask

  task automatic case_replaced_register();
    logic [31:0] value;
    bit          error;
    start_case("REPLACED register");
    expect_register(REPLACED, 0, "after the core reset");
    apb_write(REPLACED, 32'hFFFF_FFFF, error);
    if (!error)
      fail("write of read-only REPLACED ends without pslverr");
    expect_register(REPLACED, 0, "after a write");
    expect_register(12'h047, 0, "REPLACED at 0x047");
  endtask

  // vertex macro accesses by bank: an improvement reads and writes the
  // record and its entry is read again by the stale check, a worse update
  // is read alone, and a merged improvement writes without a check
  task automatic case_macro_accesses();
    int reads [8];
    int writes [8];
    start_case("vertex macro accesses of improvements");
    mark_banks();
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i <= b; i++)
        void'(send((b + i) % 4, vertex_at(b, 20 + i), at_bucket(2 + i, b)));
      reads[b] = 2 * (b + 1);
      writes[b] = b + 1;
    end
    wait_quiet();
    expect_bank_accesses(reads, writes, "improvements");

    mark_banks();
    for (int b = 0; b < 8; b++) begin
      void'(send(b % 4, vertex_at(b, 20), at_bucket(2, b) + 1));
      reads[b] = 1;
      writes[b] = 0;
    end
    wait_quiet();
    expect_bank_accesses(reads, writes, "worse updates");

    start_case("vertex macro accesses of merged improvements");
    mark_banks();
    hold_base_at_zero();
    for (int b = 0; b < 8; b++)
      void'(send(b % 4, vertex_at(b, 40), at_bucket(5, 9)));
    wait_cycles(30);
    for (int b = 0; b < 8; b++) begin
      void'(send((b + 1) % 4, vertex_at(b, 40), at_bucket(5, 3)));
      reads[b] = 3;
      writes[b] = 2;
    end
    wait_cycles(30);
    reads[0] += 2;
    writes[0] += 1;
    release_base();
    wait_quiet();
    expect_bank_accesses(reads, writes, "merged improvements");
    expect_counters('{17, 0, 9, 8, 9, 0, 0, 0, 2}, "counters");

    // twenty entries for bucket 5 behind the held base complete three
    // chunks, each written at once; released, the drain reads the three,
    // none from the free list while unused chunks remain, and each chunk it
    // frees may be pushed onto the list; the flush of the other two finds
    // the list read out and goes to the drain without a pool access
    start_case("pool macro accesses of appends and the drain");
    hold_base_at_zero();
    wait_cycles(20);
    mark_pool();
    for (int i = 0; i < 20; i++)
      void'(send(i % 4, vertex_at(i % 8, 60 + i), at_bucket(5, i % 16)));
    wait_cycles(60);
    expect_pool_counts(0, 3, 3, "appends behind the held base");
    mark_pool();
    release_base();
    wait_quiet();
    expect_pool_counts(3, 0, 3, "drain of bucket 5");
  endtask

  // egress order
  function automatic void port_issues(input int port, ref int vertices [$]);
    vertices.delete();
    foreach (model.issue_log[i])
      if (model.issue_log[i].port == port)
        vertices.push_back(model.issue_log[i].vertex);
  endfunction

  function automatic string vertex_list(int vertices [$]);
    string text;
    text = "";
    foreach (vertices[i])
      text = {text, $sformatf(" 0x%03x", vertices[i])};
    return text;
  endfunction

  task automatic expect_port_order(input int port, input int expected [$], input int later [$], input string what);
    int seen [$];
    int rest [$];
    port_issues(port, seen);
    if (seen.size() != expected.size() + later.size()) begin
      fail($sformatf("%s: egress%0d issued%s, expected%s and then%s", what, port, vertex_list(seen),
                     vertex_list(expected), vertex_list(later)));
      return;
    end
    foreach (expected[i])
      if (seen[i] != expected[i])
        fail($sformatf("%s: egress%0d issued%s, expected%s first", what, port, vertex_list(seen), vertex_list(expected)));
    for (int i = expected.size(); i < seen.size(); i++)
      rest.push_back(seen[i]);
    foreach (later[i]) begin
      int found [$];
      found = rest.find_index(x) with (x == later[i]);
      if (found.size() != 1)
        fail($sformatf("%s: egress%0d issued%s after the first %0d, expected%s in any order", what, port,
                       vertex_list(rest), expected.size(), vertex_list(later)));
    end
  endtask

  function automatic int port_issue_count(int port);
    int count;
    count = 0;
    foreach (model.issue_log[i])
      if (model.issue_log[i].port == port)
        count++;
    return count;
  endfunction

  // one handshake with ready high for a single cycle
  task automatic take_one(input int port);
    int issued_before;
    int waited;
    issued_before = port_issue_count(port);
    waited = 0;
    egress_hold[port] = 0;
    while (port_issue_count(port) == issued_before) begin
      tick();
      waited++;
      if (waited > 100)
        fail($sformatf("egress%0d issues nothing within 100 cycles of ready", port));
    end
    egress_hold[port] = 1;
  endtask

  // entries of the base bucket that reach a held port one at a time fill
  // the offer and then places 0 to 7 of the FIFO; the first pick after the
  // offer goes to place 1, so the entry in place 0 waits for seven offers,
  // and the two entries beyond nine follow the nine
  task automatic case_egress_nine();
    for (int p = 0; p < 4; p++) begin
      int entries [$];
      int expected [$];
      int later [$];
      start_case($sformatf("nine entries held at egress%0d", p));
      egress_hold[p] = 1;
      for (int i = 0; i < 11; i++) begin
        entries.push_back(vertex_at(2 * p + i % 2, 30 + i));
        void'(send(i % 4, entries[i], at_bucket(0, i)));
        wait_cycles(40);
      end
      expected.push_back(entries[0]);
      for (int i = 2; i < 9; i++)
        expected.push_back(entries[i]);
      expected.push_back(entries[1]);
      later.push_back(entries[9]);
      later.push_back(entries[10]);
      ready_percent[p] = 40;
      egress_hold[p] = 0;
      wait_quiet();
      expect_port_order(p, expected, later, "issue order");
    end
  endtask

  // a single handshake moves the pick to place 1; the next single result
  // takes place 1 again, the lowest free one, and waits for a full turn
  task automatic case_egress_turn();
    for (int p = 0; p < 4; p++) begin
      int entries [$];
      int expected [$];
      int later [$];
      start_case($sformatf("round robin at egress%0d after one handshake", p));
      egress_hold[p] = 1;
      for (int i = 0; i < 4; i++) begin
        entries.push_back(vertex_at(2 * p + (i + p) % 2, 50 + i));
        void'(send((i + 1) % 4, entries[i], at_bucket(0, i)));
        wait_cycles(40);
      end
      take_one(p);
      wait_cycles(20);
      entries.push_back(vertex_at(2 * p + 1, 60));
      void'(send(2, entries[4], at_bucket(0, 9)));
      wait_cycles(40);
      expected = '{entries[0], entries[2], entries[3], entries[1], entries[4]};
      ready_percent[p] = 60;
      egress_hold[p] = 0;
      wait_quiet();
      expect_port_order(p, expected, later, "issue order");
    end
  endtask

  // after one issue from an empty port the pick stands at place 1, where a
  // pair of results of one cycle puts the entry of bank 2P+1
  task automatic case_egress_pair();
    for (int p = 0; p < 4; p++)
      for (int variant = 0; variant < 6; variant++) begin
        int     first;
        int     low;
        int     high;
        int     later [$];
        longint when;
        start_case($sformatf("bank pair at egress%0d after one issue, variant %0d", p, variant));
        first = vertex_at(2 * p + variant % 2, 10);
        low = vertex_at(2 * p, 11);
        high = vertex_at(2 * p + 1, 12);
        void'(send(variant % 4, first, at_bucket(1, 5)));
        wait_quiet(0);
        when = bench_cycle + 4;
        void'(send((p + 1) % 4, low, at_bucket(4, 2), when + (variant / 2 == 1 ? 3 : 0)));
        void'(send((p + 2) % 4, high, at_bucket(4, 7), when + (variant / 2 == 2 ? 3 : 0)));
        wait_quiet();
        expect_port_order(p, '{first, high, low}, later, "issue order");
      end
  endtask

  // sideband report timing; the last entry of the base is offered on
  // egress1 and taken at edge h, its offer having begun at edge s; alone,
  // the base is reported at R = max(h + 3, s + 4); with a next bucket that
  // an update first filled at edge u, the commit comes at c = max(u + 8, h)
  // when egress1 is not ready before h, and the pulse at max(c + 5, h + 2)
  localparam int REPORTED = 12'h0D2;

  function automatic longint report_edge(longint start, longint taken);
    return taken + 3 > start + 4 ? taken + 3 : start + 4;
  endfunction

  function automatic longint commit_edge(longint filled, longint taken);
    return filled + 8 > taken ? filled + 8 : taken;
  endfunction

  function automatic longint moved_report_edge(longint commit, longint taken);
    return commit + 5 > taken + 2 ? commit + 5 : taken + 2;
  endfunction

  function automatic longint first_taken(int tags [$]);
    longint first;
    first = -1;
    foreach (tags[i])
      if (accept_cycle.exists(tags[i]) && (first < 0 || accept_cycle[tags[i]] < first))
        first = accept_cycle[tags[i]];
    return first;
  endfunction

  task automatic held_entry(input longint bucket, input bit hold);
    egress_hold[1] = hold;
    void'(send(0, REPORTED, at_bucket(bucket, 3)));
    wait_offer(REPORTED);
  endtask

  task automatic taken_at(output longint start, output longint taken);
    start = -1;
    taken = issue_cycle(REPORTED, 0);
    foreach (model.issue_log[i])
      if (model.issue_log[i].vertex == REPORTED)
        start = model.issue_log[i].start;
  endtask

  task automatic expect_pulse_at(input longint index, input longint expected, input string what);
    longint seen;
    seen = pulse_cycle(index);
    if (seen != expected)
      fail($sformatf("%s: pulse for bucket %0d at edge %0d, expected edge %0d (pulses%s)", what, index, seen, expected, pulse_text()));
  endtask

  function automatic longint first_offer_from(longint bucket);
    longint first;
    first = -1;
    foreach (model.issue_log[i])
      if (model.bucket_of(model.issue_log[i].distance) == bucket && (first < 0 || model.issue_log[i].start < first))
        first = model.issue_log[i].start;
    for (int p = 0; p < 4; p++)
      if (model.offer_active[p] && model.offer_bucket[p] == bucket && (first < 0 || model.offer_start[p] < first))
        first = model.offer_start[p];
    return first;
  endfunction

  // no other bucket occupied: the pulse comes at R, for a handshake at the
  // first edge of the offer or some edges later
  task automatic case_report_alone();
    int holds [5];
    holds = '{0, 1, 2, 3, 6};
    foreach (holds[k]) begin
      longint start;
      longint taken;
      start_case($sformatf("report of a lone base, ready after %0d edges", holds[k]));
      held_entry(5, holds[k] > 0);
      if (holds[k] > 0) begin
        wait_cycles(holds[k]);
        egress_hold[1] = 0;
      end
      wait_quiet();
      taken_at(start, taken);
      if (taken - start != holds[k])
        fail($sformatf("offer taken %0d edges after it began", taken - start));
      expect_pulse_at(5, report_edge(start, taken), "report");
    end
  endtask

  // another bucket occupied, its entries held on egress3; the commit waits
  // for egress1, BASE reads the new base after the pulse, and the first
  // offer from the new base begins 10 edges after the commit from a full
  // chunk, 13 from a partial one
  task automatic case_report_next();
    int counts [6];
    longint olds [2];
    counts = '{1, 2, 5, 6, 7, 12};
    olds = '{0, 5};
    foreach (olds[o])
      foreach (counts[k]) begin
        longint start;
        longint taken;
        longint filled;
        longint commit;
        longint offered;
        int     tags [$];
        int     waited;
        start_case($sformatf("report before the base moves from %0d over %0d entries", olds[o], counts[k]));
        egress_hold[3] = 1;
        held_entry(olds[o], 1);
        for (int i = 0; i < counts[k]; i++)
          tags.push_back(send(i % 4, vertex_at(6 + i % 2, 80 + i), at_bucket(olds[o] + 4, i)));
        wait_cycles(60);
        egress_hold[1] = 0;
        waited = 0;
        while (pulse_cycle(olds[o]) < 0 && waited < 200) begin
          tick();
          waited++;
        end
        expect_register(BASE, olds[o] + 4, "base after the pulse");
        taken_at(start, taken);
        filled = first_taken(tags);
        commit = commit_edge(filled, taken);
        expect_pulse_at(olds[o], moved_report_edge(commit, taken), "report");
        offered = first_offer_from(olds[o] + 4);
        if (offered != commit + (counts[k] >= 6 ? 10 : 13))
          fail($sformatf("first offer from bucket %0d at edge %0d, %0d edges after the commit at %0d, expected %0d",
                         olds[o] + 4, offered, offered - commit, commit, counts[k] >= 6 ? 10 : 13));
        egress_hold[3] = 0;
        wait_quiet();
      end
  endtask

  // another bucket occupied, and one update a cycle for the new base or a
  // bucket above it taken from nine edges before the commit to nine after
  // it, each bank in turn, in every phase of the banks; only the update that
  // first filled the new base bears on the commit
  task automatic case_report_busy();
    for (int phase = 0; phase < 16; phase++) begin
      longint start;
      longint taken;
      longint opening;
      longint commit;
      int     tags [$];
      int     next_tag;
      longint old;
      old = phase < 8 ? 0 : 5;
      start_case($sformatf("report before the base moves from %0d under updates, bank phase %0d", old, phase % 8));
      held_entry(old, 1);
      next_tag = send(1, vertex_at(7, 90), at_bucket(old + 4, 1));
      wait_cycles(60);
      opening = bench_cycle + 20;
      commit = opening + 1;
      for (int step = -9; step <= 9; step++) begin
        int bank;
        bank = (step + 9 + phase) % 8;
        tags.push_back(send(3, vertex_at(bank, 112 + step), at_bucket((step + 9) % 3 == 0 ? old + 4 : old + 9 + (step + 9) % 3, step + 9),
                            commit + step));
      end
      wait_until_cycle(opening);
      egress_hold[1] = 0;
      wait_quiet();
      taken_at(start, taken);
      if (taken != opening + 1)
        fail($sformatf("base entry taken at edge %0d, expected %0d", taken, opening + 1));
      if (commit_edge(accept_cycle[next_tag], taken) != commit)
        fail($sformatf("bucket %0d filled at edge %0d and the base entry taken at %0d give the commit at %0d, expected %0d",
                       old + 4, accept_cycle[next_tag], taken, commit_edge(accept_cycle[next_tag], taken), commit));
      foreach (tags[i])
        if (!accept_cycle.exists(tags[i]) || accept_cycle[tags[i]] != commit - 9 + i)
          fail($sformatf("update %0d not taken at edge %0d", i, commit - 9 + i));
      expect_pulse_at(old, moved_report_edge(commit, taken), "report");
    end
  endtask

  // no other bucket occupied, one improvement for bucket 8 taken at edge u:
  // from R - 5 on the pulse stays at R; before that bucket 8 is committed at
  // c = max(u + 8, h), the pulse comes at max(c + 5, h + 2), and the entry
  // of bucket 8, alone in its partial chunk, is offered at c + 13
  task automatic case_report_improvement();
    for (int delta = -13; delta <= -4; delta++) begin
      longint start;
      longint taken;
      longint opening;
      longint report;
      longint commit;
      longint expected;
      longint offered;
      int     tag;
      int     vertex;
      start_case($sformatf("report of a lone base with an improvement at R%0d", delta));
      held_entry(5, 1);
      wait_cycles(20);
      opening = bench_cycle + 20;
      report = opening + 4;
      vertex = vertex_at(5, 110);
      tag = send(3, vertex, at_bucket(8, 4), report + delta);
      wait_until_cycle(opening);
      egress_hold[1] = 0;
      wait_quiet();
      taken_at(start, taken);
      if (taken != opening + 1 || !accept_cycle.exists(tag) || accept_cycle[tag] != report + delta)
        fail($sformatf("base entry taken at edge %0d, improvement at %0d, expected %0d and %0d",
                       taken, accept_cycle.exists(tag) ? accept_cycle[tag] : -1, opening + 1, report + delta));
      report = report_edge(start, taken);
      commit = commit_edge(report + delta, taken);
      expected = delta >= -5 ? report : moved_report_edge(commit, taken);
      expect_pulse_at(5, expected, "report");
      expect_pulses('{5, 8}, "pulses");
      if (delta <= -6) begin
        offered = issue_log_start(vertex);
        if (offered != commit + 13)
          fail($sformatf("bucket 8 offered at edge %0d, %0d edges after the commit at %0d, expected 13", offered, offered - commit, commit));
      end
    end
  endtask

  function automatic longint issue_log_start(int vertex);
    foreach (model.issue_log[i])
      if (model.issue_log[i].vertex == vertex)
        return model.issue_log[i].start;
    return -1;
  endfunction

  // bucket 2 fills the FIFO of egressP and queues three more checks in bank
  // 2P+1, bucket 4 queues its checks in bank 2P behind them, and the port
  // then takes one entry at a time; the first handshake lets bucket 4 be
  // committed, each place that frees goes to a check of bucket 2 while one
  // waits, and bucket 4 and bucket 7 are offered only once bucket 2 has left
  // the ports
  task automatic case_held_after_commit();
    int ports [2];
    ports = '{1, 3};
    foreach (ports[k]) begin
      int port;
      int old_entries [$];
      int next_entries [$];
      int later [$];
      int seen [$];
      int last_old;
      int first_next;
      port = ports[k];
      start_case($sformatf("next base checked while egress%0d takes one entry at a time", port));
      egress_hold[port] = 1;
      hold_base_at_zero();
      for (int i = 0; i < 12; i++) begin
        old_entries.push_back(vertex_at(2 * port + 1, 20 + i));
        void'(send(i % 4, old_entries[i], at_bucket(2, i)));
      end
      for (int i = 0; i < 12; i++) begin
        next_entries.push_back(vertex_at(2 * port, 40 + i));
        void'(send((i + 1) % 4, next_entries[i], at_bucket(4, i)));
      end
      for (int i = 0; i < 2; i++) begin
        later.push_back(vertex_at(2 * ((port + 2) % 4), 60 + i));
        void'(send(i, later[i], at_bucket(7, i)));
      end
      wait_sent();
      wait_cycles(60);
      release_base();
      wait_cycles(40);
      for (int i = 0; i < 16; i++) begin
        take_one(port);
        wait_cycles(20);
      end
      egress_hold[port] = 0;
      wait_quiet();
      foreach (old_entries[i])
        expect_issues(old_entries[i], '{at_bucket(2, i)}, case_name);
      foreach (next_entries[i])
        expect_issues(next_entries[i], '{at_bucket(4, i)}, case_name);
      foreach (later[i])
        expect_issues(later[i], '{at_bucket(7, i)}, case_name);
      port_issues(port, seen);
      last_old = -1;
      first_next = seen.size();
      foreach (seen[i]) begin
        int found [$];
        found = old_entries.find_index(x) with (x == seen[i]);
        if (found.size() > 0)
          last_old = i;
        found = next_entries.find_index(x) with (x == seen[i]);
        if (found.size() > 0 && i < first_next)
          first_next = i;
      end
      if (last_old > first_next)
        fail($sformatf("egress%0d issues an entry of bucket 4 as its issue %0d and one of bucket 2 as its issue %0d", port, first_next, last_old));
      expect_pulses('{0, 2, 4, 7}, case_name);
      if (issue_cycle(later[0], 0) < pulse_cycle(4) || issue_cycle(later[1], 0) < pulse_cycle(4))
        fail("an entry of bucket 7 is issued before bucket 4 is reported");
    end
  endtask

  // a vertex filed in bucket 6 moves to bucket 3 and is issued there, while
  // its old entry waits in bucket 6 behind entries of its bank with egress2
  // held, and an improvement below bucket 6 taken once 6 is the base files
  // the vertex there again; the move to bucket 3 superseded the old entry,
  // which must be dropped, so the new distance is issued once
  localparam int RETURNING = 12'h0A4;
  localparam int NEIGHBOUR = 12'h0B0;

  task automatic case_base_return();
    int fillers [$];
    int waited;
    start_case("superseded entry in the base as its vertex returns");
    hold_base_at_zero();

    // the model knows a placement exactly only while a landed entry holds
    // the base, so the anchor lands first and stays until the vertex has
    // landed in bucket 3
    wait_cycles(model.latency);

    // the drain may check the entries of a new chunk ahead of those left in
    // the chunk before it, so four chunks of the bank are filed ahead of the
    // old entry to keep nine checks of egress2 before it
    egress_hold[2] = 1;
    for (int i = 0; i < 24; i++) begin
      fillers.push_back(vertex_at(4, 40 + i));
      void'(send(i % 4, fillers[i], at_bucket(6, i % 16)));
    end
    wait_cycles(60);
    void'(send(1, RETURNING, at_bucket(6, 13)));
    wait_cycles(30);
    void'(send(2, RETURNING, at_bucket(3, 5)));
    wait_cycles(model.latency + 20);
    release_base();
    wait_offer(RETURNING);
    take_one(2);

    // bucket 6 is the base once its entries are offered
    waited = 0;
    while (!(egress_valid[2] && model.bucket_of(egress_data[2][47:16]) == 6)) begin
      tick();
      waited++;
      if (waited > 200)
        fail("bucket 6 is not offered at egress2 within 200 cycles of the issue from bucket 3");
    end
    wait_cycles(20);
    expect_register(BASE, 6, "base while the old entry waits");
    void'(send(3, RETURNING, at_bucket(2, 9)));
    wait_cycles(40);
    egress_hold[2] = 0;
    wait_quiet();
    foreach (fillers[i])
      expect_issues(fillers[i], '{at_bucket(6, i % 16)}, case_name);
    expect_issues(RETURNING, '{at_bucket(3, 5), at_bucket(2, 9)}, case_name);
  endtask

  // the same return while the base advances from bucket 3 to bucket 6: the
  // vertex is the last entry of bucket 3, held on egress2 until its issue
  // at edge h, so bucket 6 is committed at h and its partial chunk first
  // offered at h + 13; the improvement below bucket 6 is taken in each cycle
  // from six before the issue to the last before that offer, and placed in
  // bucket 3 or, at the floor, in bucket 6 beside the old entry, its new
  // distance is issued once
  task automatic case_advance_return();
    int in_lower;
    int in_upper;
    in_lower = 0;
    in_upper = 0;
    for (int delta = -6; delta <= 12; delta++) begin
      longint release_cycle;
      longint first_upper;
      longint commit;
      int     tag;
      int     filling;
      start_case($sformatf("superseded entry as its vertex returns during the advance, delta %0d", delta));
      hold_base_at_zero();
      filling = send(0, NEIGHBOUR, at_bucket(6, 2));
      wait_cycles(20);
      void'(send(1, RETURNING, at_bucket(6, 13)));
      wait_cycles(30);
      void'(send(2, RETURNING, at_bucket(3, 5)));
      wait_cycles(30);
      egress_hold[2] = 1;
      release_base();
      wait_offer(RETURNING);
      wait_cycles(10);
      release_cycle = bench_cycle + 12;
      tag = send(3, RETURNING, at_bucket(2, 9), release_cycle + delta);
      wait_until_cycle(release_cycle - 1);
      egress_hold[2] = 0;
      wait_quiet();
      if (issue_cycle(RETURNING, 0) != release_cycle)
        fail($sformatf("vertex 0x%03x taken from bucket 3 at edge %0d, expected %0d", RETURNING, issue_cycle(RETURNING, 0), release_cycle));
      if (accept_cycle[tag] != release_cycle + delta)
        fail($sformatf("the improvement is taken at edge %0d, expected %0d", accept_cycle[tag], release_cycle + delta));
      first_upper = first_offer_from(6);
      if (accept_cycle[tag] >= first_upper)
        fail($sformatf("the improvement is taken at edge %0d, after the first offer from bucket 6 at edge %0d", accept_cycle[tag], first_upper));
      expect_issues(NEIGHBOUR, '{at_bucket(6, 2)}, case_name);
      expect_issues(RETURNING, '{at_bucket(3, 5), at_bucket(2, 9)}, case_name);

      // taken from the issue on, the improvement leaves bucket 3 finished
      if (delta >= 0) begin
        commit = commit_edge(accept_cycle[filling], release_cycle);
        expect_pulse_at(3, moved_report_edge(commit, release_cycle), "report of bucket 3");
        if (first_upper != commit + 13)
          fail($sformatf("first offer from bucket 6 at edge %0d, %0d edges after the commit at %0d, expected 13",
                         first_upper, first_upper - commit, commit));
      end
      if (issue_cycle(RETURNING, 1) < pulse_cycle(3))
        in_lower++;
      else
        in_upper++;
    end
    $display("return during the advance: %0d cases issued from bucket 3, %0d from bucket 6", in_lower, in_upper);
    if (in_lower == 0 || in_upper == 0)
      fail("the sweep does not reach both placements of the improvement");
  endtask

  // the last entry of bucket 5 is checked while base 0 still holds egress0
  // and waits in the FIFO of egress1; egress0 then empties and the offer
  // parity turns with egress1 not ready, so bucket 9 is committed only at
  // the handshake of egress1, at c = h, and 5 is reported at h + 5
  localparam int PARKED_FIRST = 12'h0F0;
  localparam int PARKED_SECOND = 12'h0F9;

  task automatic case_report_parked();
    longint start;
    longint taken;
    longint commit;
    longint offered;
    int     tag;
    start_case("report of a base whose last entry waited at egress1 as the offer parity turned");
    egress_hold[0] = 1;
    egress_hold[1] = 1;
    void'(send(0, PARKED_FIRST, at_bucket(0, 1)));
    void'(send(1, PARKED_SECOND, at_bucket(0, 2)));
    wait_cycles(model.latency);
    void'(send(2, REPORTED, at_bucket(5, 3)));
    tag = send(3, vertex_at(6, 90), at_bucket(9, 4));
    wait_cycles(60);
    take_one(0);
    wait_cycles(30);
    expect_register(BASE, 5, "base moved on with an entry of bucket 0 at egress0");
    egress_hold[0] = 0;
    wait_cycles(40);
    expect_register(BASE, 5, "base held by the entry at egress1");
    egress_hold[1] = 0;
    wait_quiet();

    taken_at(start, taken);
    commit = commit_edge(accept_cycle[tag], taken);
    expect_pulse_at(5, moved_report_edge(commit, taken), "report");
    offered = first_offer_from(9);
    if (offered != commit + 13)
      fail($sformatf("first offer from bucket 9 at edge %0d, %0d edges after the commit at %0d, expected 13",
                     offered, offered - commit, commit));
    expect_pulses('{0, 5, 9}, case_name);
  endtask

  // twelve entries of bank 1 keep base 0 at a held egress0, nine in the
  // port and three in the check queue; after one handshake there the next
  // base is committed, and the move waits for those queued checks
  task automatic hold_move_at_zero(ref int entries [$]);
    egress_hold[0] = 1;
    for (int i = 0; i < 12; i++) begin
      entries.push_back(vertex_at(1, 20 + i));
      void'(send(i % 4, entries[i], at_bucket(0, i)));
    end
    wait_cycles(model.latency);
  endtask

  task automatic expect_committed(input logic expected, input string what);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[4] != expected)
      fail($sformatf("%s: STATUS reads 0x%02x, next base %s", what, status, expected ? "not committed" : "committed"));
  endtask

  // bucket 31, the top of base 0, is walked as the next base while the move
  // waits: an entry clamped there from bucket 45 is filed again below 31's
  // own top, an improvement within 31 of a checked entry is filed anew and
  // cancels the parked result, and one beyond the window of an entry still
  // unchecked is filed there again rather than merged
  localparam int TOP_REPLACED = 12'h232;
  localparam int TOP_IMPROVED = 12'h23C;
  localparam int TOP_UNCHECKED = 12'h240;

  task automatic case_next_base_walked();
    int base [$];
    start_case("bucket 31 walked as the next base while the move waits");
    hold_move_at_zero(base);
    void'(send(1, TOP_REPLACED, at_bucket(45, 6)));
    void'(send(2, TOP_IMPROVED, at_bucket(31, 9)));
    void'(send(3, TOP_UNCHECKED, at_bucket(45, 5)));
    wait_cycles(40);
    expect_register(CLAMPED, 2, "clamped from base 0");
    take_one(0);
    wait_cycles(20);
    expect_committed(1, "after one handshake at egress0");

    // the improvements come while the entry of bank 0 waits behind the base checks of egress0
    void'(send(0, TOP_IMPROVED, at_bucket(31, 3)));
    void'(send(1, TOP_UNCHECKED, at_bucket(40, 5)));
    wait_cycles(40);
    expect_register(BASE, 0, "base held at 0 by the checks of egress0");
    egress_hold[0] = 0;
    wait_quiet();

    foreach (base[i])
      expect_issues(base[i], '{at_bucket(0, i)}, case_name);
    expect_issues(TOP_REPLACED, '{at_bucket(45, 6)}, case_name);
    expect_issues(TOP_IMPROVED, '{at_bucket(31, 3)}, case_name);
    expect_issues(TOP_UNCHECKED, '{at_bucket(40, 5)}, case_name);
    expect_pulses('{0, 31, 40, 45}, case_name);
    expect_counters('{17, 0, 17, 0, 15, 1, 1, 3, 4}, case_name);
    expect_replaced(2, case_name);
  endtask

  // eighteen entries of bucket 4 in banks 6 and 7 fill the FIFO of egress3
  // and both check queues while the move from base 0 waits, so the last
  // chunk stays in the walk; the move must not wait for it
  task automatic case_next_base_full_port();
    int base [$];
    int next [$];
    start_case("next base beyond the places of egress3 while the move waits");
    hold_move_at_zero(base);
    for (int i = 0; i < 18; i++) begin
      next.push_back(vertex_at(6 + i % 2, 40 + i));
      void'(send(i % 4, next[i], at_bucket(4, i % 16)));
    end
    wait_sent();
    wait_cycles(40);
    take_one(0);
    wait_cycles(60);
    expect_committed(1, "after one handshake at egress0");
    egress_hold[0] = 0;
    wait_quiet();

    foreach (base[i])
      expect_issues(base[i], '{at_bucket(0, i)}, case_name);
    foreach (next[i])
      expect_issues(next[i], '{at_bucket(4, i % 16)}, case_name);
    expect_pulses('{0, 4}, case_name);
    expect_counters('{30, 0, 30, 0, 30, 0, 0, 0, 2}, case_name);
  endtask

  // bucket 31's list holds two chunks: six entries of bank 4, then the
  // entry clamped from bucket 33, also of bank 4, with five of other banks;
  // as the first chunk empties the clamped entry still waits in the second,
  // and bucket 35 may be committed only once it is back in 33
  localparam int SECOND_CHUNK = 12'h1EC;

  task automatic case_replacement_second_chunk();
    int own [$];
    int banks [$];
    start_case("bucket 33 filed again from the second chunk of base 31 below bucket 35");
    hold_base_at_zero();
    banks = '{4, 4, 4, 4, 4, 4, 4, 0, 1, 2, 3, 6};
    foreach (banks[i]) begin
      own.push_back(i == 6 ? SECOND_CHUNK : vertex_at(banks[i], 100 + i));
      void'(send(i % 4, own[i], at_bucket(i == 6 ? 33 : 31, i)));
      wait_cycles(4);
    end
    egress_hold[1] = 1;
    void'(send(1, HOLDING, at_bucket(5, 3)));
    wait_cycles(30);
    expect_register(CLAMPED, 1, "clamped from base 0");
    release_base();
    wait_offer(HOLDING);
    wait_cycles(10);
    expect_register(BASE, 5, "base held at bucket 5");
    void'(send(3, ABOVE, at_bucket(35, 7)));
    wait_cycles(40);
    egress_hold[1] = 0;
    wait_quiet();

    foreach (own[i])
      expect_issues(own[i], '{at_bucket(i == 6 ? 33 : 31, i)}, case_name);
    if (issue_cycle(SECOND_CHUNK, 0) > issue_cycle(ABOVE, 0))
      fail($sformatf("vertex 0x%03x of bucket 33 is issued after bucket 35", SECOND_CHUNK));
    expect_issues(HOLDING, '{at_bucket(5, 3)}, case_name);
    expect_issues(ABOVE, '{at_bucket(35, 7)}, case_name);
    expect_pulses('{0, 5, 31, 33, 35}, case_name);
    expect_counters('{15, 0, 15, 0, 15, 0, 0, 1, 5}, case_name);
    expect_replaced(1, case_name);
  endtask

  task automatic run_directed();
    string names [$];
    case (group)
      "filter": names = '{"infinity", "dropped", "same_cycle", "consecutive", "two_survivors", "distance_bits", "merged", "chunk_reuse",
                          "loaded_pairs", "offer_improved", "cancel_sweep", "macro_accesses"};
      "window": names = '{"largest_distance", "last_bucket", "survivor_at_finish", "partial_completion", "report_alone",
                          "report_next", "report_busy", "report_improvement", "advance_return", "emptied_flush", "report_parked"};
      "cancel": names = '{"offer_improved", "cancel_sweep"};
      "order": names = '{"beyond_last_bucket", "far_then_near", "replacement_chain", "clamp_order", "base_advance",
                         "largest_distance_far", "replaced_register", "egress_nine", "egress_turn", "egress_pair",
                         "base_return", "held_after_commit", "advance_wrap", "replacement_at_move", "replacement_below_next",
                         "replacement_queue_full", "next_base_walked", "next_base_full_port", "replacement_second_chunk"};
      default: fail($sformatf("unknown group %s", group));
    endcase
    if (only_case != "" && names.find_index(x) with (x == only_case).size() == 0)
      fail($sformatf("group %s has no case %s", group, only_case));
    foreach (names[i])
      if (only_case == "" || only_case == names[i])
        run_step(names[i]);
  endtask
