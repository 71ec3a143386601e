  // random traffic
  task automatic poll_registers();
    logic [11:0] choices [8];
    choices = '{ACCEPTED, ISSUED, BUCKETS, BASE, STATUS, FREE, CONFIG, ID};
    poller_busy = 1;
    while (poller_on) begin
      logic [31:0] value;
      bit          error;
      bit          aborted;
      apb_transfer(0, choices[$urandom_range(7)], 32'h0, value, error, aborted);
      if (!aborted && error && rst_n)
        fail("APB read ends with pslverr in mid-traffic");
      repeat ($urandom_range(6)) @(posedge pclk);
    end
    poller_busy = 0;
  endtask

  task automatic start_poller();
    poller_on = 1;
    fork
      poll_registers();
    join_none
  endtask

  task automatic stop_poller();
    poller_on = 0;
    wait (!poller_busy);
  endtask

  function automatic void shuffle_patterns();
    for (int p = 0; p < 4; p++) begin
      int choice;
      choice = $urandom_range(9);
      egress_hold[p] = choice == 0;
      ready_percent[p] = choice <= 2 ? 100 : choice <= 5 ? 70 : choice <= 7 ? 40 : 15;
      gap_percent[p] = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
    end
    span = $urandom_range(8, 1);
  endfunction

  // every vertex is offered its least distance again, which must be
  // dropped; a stored distance above it would file and issue the vertex
  task automatic probe_stored_distances();
    int          issued_before;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int          probes;
    read_register(DROPPED, dropped_before);
    issued_before = model.issued_count;
    probes = 0;
    for (int v = 0; v < VERTICES; v++) begin
      void'(send(v % 4, v, model.best[v]));
      probes++;
    end
    wait_quiet();
    read_register(DROPPED, dropped_after);
    if (dropped_after - dropped_before != probes || model.issued_count != issued_before)
      fail($sformatf("%0d updates at the least distance of every vertex: DROPPED rose by %0d and %0d vertices were issued",
                     probes, dropped_after - dropped_before, model.issued_count - issued_before));
  endtask

  task automatic random_phase(input int cycles, input int unsigned phase_width, input bit config_probe);
    start_case($sformatf("random traffic, width 2**%0d", phase_width), 256, phase_width);
    upper_bits_random = 1;
    wild_percent = 4;
    hot_percent = 8;
    for (int i = 0; i < 8; i++)
      hot_vertices[i] = $urandom_range(VERTICES - 1);
    shuffle_patterns();
    generator_mode = 1;
    start_poller();
    for (int elapsed = 0; elapsed < cycles; elapsed += 128) begin
      wait_cycles(128);
      shuffle_patterns();
      if (config_probe && elapsed == 1024) begin
        stop_poller();
        write_config(phase_width == 1 ? 2 : 1, 1);
        expect_register(CONFIG, phase_width, "CONFIG write in mid-traffic");
        start_poller();
      end
    end
    generator_mode = 0;
    stop_poller();
    set_egress(100);
    set_gaps(0);
    wait_quiet();
    probe_stored_distances();
    $display("%s: %0d accepted, %0d issued, %0d pulses", case_name,
             model.accepted_count, model.issued_count, model.pulse_count);
  endtask

  task automatic run_random();
    int unsigned widths [5];
    widths = '{1, 2, 4, 7, 12};
    random_phase(5000, widths[$urandom_range(4)], 1);
    random_phase(5000, widths[$urandom_range(4)], 0);
    random_phase(5000, widths[$urandom_range(4)], 0);
  endtask

  // full pool: stale entries above a held base, then released
  task automatic fill_pool(input int rounds, input int first_bucket);
    logic [31:0] value;
    longint      accepted;
    int          low_cycles;
    hold_egress(1);
    hold_base_at_zero();
    for (int round = 0; round < rounds; round++)
      for (int v = 0; v < VERTICES; v++)
        if (v != ANCHOR)
          void'(send((v + round) % 4, v, at_bucket(first_bucket - round, v % (1 << width))));
    low_cycles = 0;
    for (int waited = 0; low_cycles < 64; waited++) begin
      tick();
      low_cycles = ingress_ready == 0 ? low_cycles + 1 : 0;
      if (waited > 20000)
        fail("ingress ready does not fall with the pool filling");
    end
    read_register(STATUS, value);
    if (!value[3])
      fail($sformatf("STATUS reads 0x%02x with the pool full, pool hold not set", value));
    read_register(FREE, value);
    $display("%s: %0d free chunks with the pool full, %0d updates waiting", case_name, value,
             ingress_queue[0].size() + ingress_queue[1].size() + ingress_queue[2].size() + ingress_queue[3].size());
    if (value > bucket_count + 32)
      fail($sformatf("FREE reads %0d with every ingress ready low, the reserve is %0d", value, bucket_count + 32));
    accepted = model.accepted_count;
    wait_cycles(300);
    if (model.accepted_count != accepted || ingress_ready != 0)
      fail("updates taken while the pool is at its reserve");
  endtask

  // hand-off burst at the reserve: the pool is filled, with the base held,
  // to a free count a few chunks above the reserve, with nine buckets one
  // entry short of a chunk; eight updates in two cycles then complete eight
  // chunks while every port keeps offering updates that are dropped. With
  // the banks free a survivor is written five cycles after its handshake and
  // lands two later; three more cycles let two lanes take eight survivors,
  // and ready is one cycle late and registered, so no update is taken more
  // than twelve cycles after the last completing one
  localparam int BURST_BUCKETS = 9;
  localparam int READY_FALL = 12;

  function automatic int burst_vertex(int which);
    return vertex_at(which % 8, 250 + which / 8);
  endfunction

  task automatic fill_to_reserve(input int above);
    int chunks;
    int spare [$];
    int next;
    chunks = 1024 - bucket_count - (bucket_count + 32 + above);
    for (int v = 0; v < VERTICES; v++)
      if (v != ANCHOR && v < burst_vertex(0))
        spare.push_back(v);

    // each vertex takes its buckets from the top down on its own port, so
    // every update improves it and files an entry
    next = 0;
    for (longint bucket = bucket_count - 1; bucket >= 1; bucket--) begin
      int entries;
      entries = 6 * (chunks / (bucket_count - 1) + (bucket - 1 < chunks % (bucket_count - 1)));
      if (bucket <= BURST_BUCKETS)
        entries += 5;
      for (int i = 0; i < entries; i++) begin
        int vertex;
        vertex = spare[next];
        next = (next + 1) % spare.size();
        void'(send(vertex % 4, vertex, at_bucket(bucket, i % 16)));
      end
    end
    wait_sent();
    wait_cycles(100);
  endtask

  task automatic handoff_burst(input int above);
    logic [31:0] value;
    int          tags [$];
    longint      start;
    longint      last_taken;
    int          burst_size;
    start_case($sformatf("hand-off burst %0d chunks above the reserve", above), 64);
    hold_base_at_zero();
    fill_to_reserve(above);
    expect_register(FREE, bucket_count + 32 + above, "free chunks before the burst");
    expect_register(STATUS, 32'h1, "STATUS before the burst");

    // eight completing updates in two cycles, then dropped updates behind
    // them on every port
    burst_size = 8;
    start = bench_cycle + 4;
    for (int i = 0; i < burst_size; i++)
      tags.push_back(send(i % 4, burst_vertex(i), at_bucket(1 + i, 15), start + i / 4));
    for (int round = 0; round < 100; round++)
      for (int p = 0; p < 4; p++)
        void'(send(p, 16 + round * 4 + p, 32'hFFFF_FFFE));
    wait_cycles(400);
    for (int i = 0; i < burst_size; i++)
      if (!accept_cycle.exists(tags[i]) || accept_cycle[tags[i]] != accept_cycle[tags[0]] + i / 4)
        fail("the completing updates are not taken four in each of two cycles");
    last_taken = 0;
    foreach (accept_cycle[tag])
      if (accept_cycle[tag] > last_taken)
        last_taken = accept_cycle[tag];

    if (above <= burst_size) begin
      // the count after the burst is at or below the reserve
      if (ingress_empty())
        fail("every dropped update is taken with the pool at its reserve");
      if (last_taken > accept_cycle[tags[burst_size - 1]] + READY_FALL)
        fail($sformatf("an update is taken %0d cycles after the burst that brings the pool to its reserve",
                       last_taken - accept_cycle[tags[burst_size - 1]]));
      expect_register(FREE, bucket_count + 32 + above - burst_size, "free chunks after the burst");
      read_register(STATUS, value);
      if (!value[3])
        fail($sformatf("STATUS reads 0x%02x with the pool at its reserve, pool hold not set", value));
      if (ingress_ready != 0)
        fail("ingress ready high with the pool at its reserve");
    end
    else begin
      // one chunk above the reserve: ready stays up until one more completes
      if (!ingress_empty())
        fail($sformatf("ingress ready falls with the pool %0d chunks above its reserve", above - burst_size));
      expect_register(FREE, bucket_count + 32 + above - burst_size, "free chunks after the burst");
      expect_register(STATUS, 32'h1, "STATUS one chunk above the reserve");
      tags.push_back(send(0, burst_vertex(burst_size), at_bucket(BURST_BUCKETS, 15)));
      for (int round = 0; round < 100; round++)
        for (int p = 0; p < 4; p++)
          void'(send(p, 16 + round * 4 + p, 32'hFFFF_FFFE));
      wait_cycles(400);
      last_taken = 0;
      foreach (accept_cycle[tag])
        if (accept_cycle[tag] > last_taken)
          last_taken = accept_cycle[tag];
      if (ingress_empty() || last_taken > accept_cycle[tags[burst_size]] + READY_FALL)
        fail($sformatf("an update is taken %0d cycles after the chunk that brings the pool to its reserve",
                       last_taken - accept_cycle[tags[burst_size]]));
      expect_register(FREE, bucket_count + 32, "free chunks at the reserve");
    end
    $display("%s: last update taken %0d cycles after the last completing one", case_name,
             last_taken - accept_cycle[tags[tags.size() - 1]]);

    // released, everything drains and every vertex is issued with its last
    // distance
    hold_egress(0);
    wait_quiet();
  endtask

  task automatic run_pool_full();
    start_case("pool full", 128);
    fill_pool(4, bucket_count - 2);
    hold_egress(0);
    wait_quiet();
    start_case("pool full, released under back-pressure", 128, 2);
    fill_pool(4, bucket_count - 1);
    hold_egress(0);
    set_egress(35);
    wait_quiet();
    handoff_burst(1);
    handoff_burst(4);
    handoff_burst(8);
    handoff_burst(9);
  endtask

  // one egress port held across a bucket boundary
  task automatic run_egress_hold();
    int          held_vertices [4];
    int          other_vertices [$];
    int          next_vertices [$];
    logic [31:0] value;
    int unsigned seen [$];
    start_case("egress held across a bucket boundary");
    held_vertices[0] = 12'h010;
    held_vertices[1] = vertex_at(1, 3);
    held_vertices[2] = vertex_at(0, 5);
    held_vertices[3] = vertex_at(1, 7);
    egress_hold[0] = 1;
    void'(send(0, held_vertices[0], 100));
    for (int i = 1; i < 4; i++)
      void'(send(i, held_vertices[i], at_bucket(6, i)));
    for (int i = 0; i < 6; i++) begin
      other_vertices.push_back(vertex_at(2 + i, 20 + i));
      void'(send(i % 4, other_vertices[i], at_bucket(6, 8 + i)));
    end
    for (int i = 0; i < 8; i++) begin
      next_vertices.push_back(vertex_at(i, 40 + i));
      void'(send(i % 4, next_vertices[i], at_bucket(7, i)));
    end
    wait_offer(held_vertices[0]);
    wait_cycles(150);
    foreach (other_vertices[i])
      expect_issues(other_vertices[i], '{at_bucket(6, 8 + i)}, "bucket 6 on the ports that are ready");
    for (int i = 0; i < 8; i++)
      if (i / 2 != 0)
        expect_issues(next_vertices[i], '{}, "bucket 7 while bucket 6 waits");
    expect_register(BASE, 6, "base while egress0 is held");
    read_register(STATUS, value);
    if (value[2])
      fail("STATUS reads idle while an entry waits at egress0");

    // improve the offered vertex and two waiting behind it
    void'(send(1, held_vertices[0], 98));
    void'(send(2, held_vertices[2], at_bucket(6, 0)));
    void'(send(3, held_vertices[3], at_bucket(3, 1)));
    wait_cycles(700);
    if (model.pulse_log.size() != 0)
      fail($sformatf("pulses%s while an entry of the base bucket waits at egress0", pulse_text()));
    if (!(egress_valid[0] && egress_data[0] == {32'd100, 16'(held_vertices[0])}))
      fail("egress0 no longer offers its first entry unchanged");
    for (int i = 0; i < 8; i++)
      if (i / 2 != 0)
        expect_issues(next_vertices[i], '{}, "bucket 7 while bucket 6 waits");
    egress_hold[0] = 0;
    wait_quiet();
    expect_issues(held_vertices[0], '{100, 98}, case_name);
    void'(model.issues_of(held_vertices[2], seen));
    if (seen.size() == 0 || seen[seen.size() - 1] != at_bucket(6, 0))
      fail("the vertex improved behind the held offer is not issued last with its new distance");
    void'(model.issues_of(held_vertices[3], seen));
    if (seen.size() == 0 || seen[seen.size() - 1] != at_bucket(3, 1))
      fail("the vertex improved below the base behind the held offer is not issued last with its new distance");
    expect_pulses('{6, 7}, case_name);
    foreach (next_vertices[i])
      if (issue_cycle(next_vertices[i], 0) < pulse_cycle(6))
        fail("an entry of bucket 7 is issued before bucket 6 is reported");

    // random traffic with one port held at a time
    start_case("random traffic, one egress port held at a time", 256, 3);
    upper_bits_random = 1;
    span = 3;
    generator_mode = 1;
    for (int stretch = 0; stretch < 8; stretch++) begin
      set_egress(100);
      egress_hold[stretch % 4] = 1;
      wait_cycles(300);
    end
    generator_mode = 0;
    set_egress(100);
    wait_quiet();
  endtask

  // configuration and registers
  task automatic run_config();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [14];
    logic [31:0] value;
    logic [31:0] rejected [9];
    bit          error;
    case_name = "registers";
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    read_only = '{ID, STATUS, BASE, FREE, ACCEPTED, DROPPED, FILED, MERGED, ISSUED, STALE, CANCELLED, CLAMPED, BUCKETS, REPLACED};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, error);
      if (!error || value != 0)
        fail($sformatf("read of unmapped 0x%03x ends with pslverr %0d, prdata 0x%08x", unmapped[i], error, value));
      apb_write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of unmapped 0x%03x ends without pslverr", unmapped[i]));
    end
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of read-only 0x%03x ends without pslverr", read_only[i]));
    end
    check_reset_values("after writes to unmapped and read-only addresses");
    expect_register(12'h005, 4, "CONFIG at 0x005");
    expect_register(12'h007, 4, "CONFIG at 0x007");
    expect_register(12'h002, 32'h4453_0100 | bucket_count, "ID at 0x002");
    apb_write(12'h006, 5, error);
    if (error)
      fail("CONFIG write of 5 at 0x006 ends with pslverr");
    width = 5;
    expect_register(CONFIG, 5, "CONFIG written at 0x006");

    case_name = "width writes before traffic";
    rejected = '{0, 32, 33, 64, 32'hFFFF_FFFF, 32'h8000_0003, 32'h0000_0025, 32'h0001_0003, 32'h4000_001F};
    foreach (rejected[i]) begin
      write_config(rejected[i], 1);
      expect_register(CONFIG, 5, $sformatf("CONFIG after a write of 0x%08x", rejected[i]));
    end
    write_config(1, 0);
    expect_register(CONFIG, 1, case_name);
    write_config(31, 0);
    expect_register(CONFIG, 31, case_name);
    write_config(6, 0);
    expect_register(CONFIG, 6, case_name);
    expect_register(STATUS, 32'h7, case_name);

    case_name = "width writes after the first update";
    void'(send(0, vertex_at(1, 1), 300));
    wait_quiet();
    expect_register(STATUS, 32'h5, case_name);
    write_config(3, 1);
    write_config(6, 1);
    expect_register(CONFIG, 6, case_name);
    expect_pulses('{300 >> 6}, case_name);

    case_name = "width write in mid-traffic";
    model.set_latency(256);
    generator_mode = 1;
    span = 4;
    set_gaps(30);
    set_egress(60);
    wait_cycles(600);
    write_config(2, 1);
    expect_register(CONFIG, 6, case_name);
    wait_cycles(600);
    generator_mode = 0;
    set_egress(100);
    set_gaps(0);
    wait_quiet();

    // the width write and the first update meet in one core cycle
    for (int offset = -24; offset <= 132; offset += 6) begin
      int          vertex;
      longint      start;
      bit          write_done;
      bit          write_error;
      int unsigned final_width;
      start_case($sformatf("width write and first update, offset %0d", offset));
      check_reset_values(case_name);
      hold_egress(1);
      vertex = vertex_at(3, 33);
      write_done = 0;
      start = bench_cycle;
      fork
        begin
          bit aborted;
          logic [31:0] unused;
          apb_transfer(1, CONFIG, 2, unused, write_error, aborted);
          write_done = 1;
        end
      join_none
      void'(send(2, vertex, 100, start + 24 + offset));
      wait (write_done);
      final_width = write_error ? 4 : 2;
      width = final_width;
      expect_register(CONFIG, final_width, case_name);
      hold_egress(0);
      wait_quiet();
      expect_pulses('{(100 >> final_width) < bucket_count ? 100 >> final_width : bucket_count - 1}, case_name);
      if (offset == -24 && !write_error)
        fail("a width write started after the first update ends without pslverr");
      if (offset == 132 && write_error)
        fail("a width write that ended before the first update ends with pslverr");
    end
  endtask

  // resets
  task automatic traffic(input int cycles, input int percent);
    generator_mode = 1;
    span = 4;
    set_gaps(20);
    set_egress(percent);
    wait_cycles(cycles);
    generator_mode = 0;
  endtask

  task automatic finish_traffic();
    generator_mode = 0;
    set_egress(100);
    set_gaps(0);
    wait_quiet();
  endtask

  task automatic assert_core_reset_midcycle(input real low_time);
    #(clk_period * ($urandom_range(80, 20) / 100.0));
    rst_n = 0;
    generator_mode = 0;
    forget_traffic();
    #(low_time);
    rst_n = 1;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] config_before;
    int unsigned earlier [9];
    int unsigned after [9];
    real         length;
    int          vertex;
    int          tag;
    bit          error;
    bit          aborted;

    case_name = "core reset in mid-traffic";
    start_case(case_name, 256, 3);
    traffic(1200, 50);
    length = reset_minimum * (1.0 + $urandom_range(200) / 100.0);
    @(posedge clk);
    assert_core_reset_midcycle(length);
    wait_core_ready();
    check_reset_values(case_name);
    model.set_latency(256);
    traffic(800, 70);
    finish_traffic();

    case_name = "APB reset in mid-traffic";
    start_case(case_name, 256, 5);
    generator_mode = 1;
    set_gaps(20);
    set_egress(50);
    start_poller();
    wait_cycles(700 + $urandom_range(300));
    #(clk_period * 0.37);
    presetn = 0;
    #(reset_minimum * (1.0 + $urandom_range(150) / 100.0));
    presetn = 1;
    wait_cycles(600);
    stop_poller();
    expect_register(CONFIG, 5, case_name);
    finish_traffic();

    case_name = "both resets from a random state";
    start_case(case_name, 256, 2);
    generator_mode = 1;
    set_gaps(10);
    set_egress(40);
    start_poller();
    wait_cycles(500 + $urandom_range(800));
    poller_on = 0;
    #(clk_period * ($urandom_range(80, 20) / 100.0));
    rst_n = 0;
    presetn = 0;
    generator_mode = 0;
    forget_traffic();
    #(reset_minimum * (1.0 + $urandom_range(100) / 100.0));
    presetn = 1;
    rst_n = 1;
    wait (!poller_busy);
    wait_core_ready();
    check_reset_values(case_name);
    model.set_latency(256);
    traffic(600, 80);
    finish_traffic();

    // each reset at its minimum length
    case_name = "core reset at its minimum length";
    start_case(case_name, 256, 7);
    traffic(500, 60);
    @(posedge clk);
    assert_core_reset_midcycle(reset_minimum);
    wait_core_ready();
    check_reset_values(case_name);
    model.set_latency(256);
    traffic(400, 100);
    finish_traffic();

    case_name = "APB reset at its minimum length";
    read_counters(earlier);
    read_register(CONFIG, config_before);
    apb_reset(reset_minimum);
    expect_register(ID, 32'h4453_0100 | bucket_count, case_name);
    expect_register(CONFIG, config_before, case_name);
    read_counters(after);
    if (after[C_ACCEPTED] != earlier[C_ACCEPTED] || after[C_ISSUED] != earlier[C_ISSUED] || after[C_BUCKETS] != earlier[C_BUCKETS])
      fail("counters change over an APB reset of an idle core");
    traffic(400, 100);
    finish_traffic();

    case_name = "both resets at their minimum length";
    traffic(300, 50);
    both_reset(reset_minimum);
    check_reset_values(case_name);
    model.set_latency(256);
    traffic(300, 100);
    finish_traffic();

    // an access in the first cycle after each reset ends
    case_name = "access right after the core reset";
    vertex = vertex_at(6, 99);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 0;
    forget_traffic();
    #(reset_minimum);
    @(posedge pclk);
    #1;
    rst_n = 1;
    tag = send(1, vertex, 77);
    apb_transfer(0, ACCEPTED, 0, value, error, aborted, 1);
    if (!error || value != 0)
      fail($sformatf("a read started as the core reset ends, during the initialization, ends with pslverr %0d, prdata 0x%08x", error, value));
    apb_transfer(0, ID, 0, value, error, aborted);
    if (error || value != (32'h4453_0100 | bucket_count))
      fail("ID is not served during the core initialization");
    wait_core_ready();
    model.set_latency(256);
    wait_quiet();
    expect_issues(vertex, '{77}, case_name);

    case_name = "access right after the APB reset";
    @(posedge pclk);
    #1;
    presetn = 0;
    #(reset_minimum);
    @(posedge pclk);
    #1;
    presetn = 1;
    apb_transfer(0, ACCEPTED, 0, value, error, aborted, 1);
    if (aborted || error || value != 1)
      fail($sformatf("a read started as the APB reset ends gives pslverr %0d, prdata %0d, expected 1", error, value));

    case_name = "access right after both resets";
    vertex = vertex_at(2, 98);
    @(posedge pclk);
    #1;
    rst_n = 0;
    presetn = 0;
    forget_traffic();
    #(reset_minimum);
    @(posedge pclk);
    #1;
    rst_n = 1;
    presetn = 1;
    tag = send(3, vertex, 55);
    apb_transfer(0, BASE, 0, value, error, aborted, 1);
    if (aborted || !error || value != 0)
      fail($sformatf("a read started as both resets end gives pslverr %0d, prdata 0x%08x, expected pslverr", error, value));
    wait_core_ready();
    wait_quiet();
    expect_issues(vertex, '{55}, case_name);
    expect_register(ACCEPTED, 1, case_name);
  endtask

  // a reset in each cycle of a transfer between the clocks
  task automatic measure_transfer(input bit write, output int clk_cycles, output int pclk_cycles);
    longint      start_clk;
    longint      start_pclk;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    @(posedge pclk);
    #2;
    start_clk = bench_cycle;
    start_pclk = pclk_cycle;
    apb_transfer(write, write ? CONFIG : ACCEPTED, 6, value, error, aborted, 1);
    clk_cycles = int'(bench_cycle - start_clk);
    pclk_cycles = int'(pclk_cycle - start_pclk);
    if (write)
      width = 6;
  endtask

  task automatic prepare_transfer(input bit write);
    if (!write) begin
      for (int i = 0; i < 5; i++)
        void'(send(i % 4, vertex_at(i, 7), 100 + i));
      wait_quiet(0);
    end
  endtask

  task automatic sweep_transfer(input bit write, input int which_reset, input int steps, input real step_time);
    string names [3];
    names = '{"core reset", "APB reset", "both resets"};
    case_name = $sformatf("%s in a %s", names[which_reset], write ? "CONFIG write" : "counter read");
    start_case(case_name, 32);
    prepare_transfer(write);
    for (int step = 0; step < steps; step++) begin
      logic [31:0] value;
      bit          error;
      bit          aborted;
      real         delay;
      case_name = $sformatf("%s at step %0d of a %s", names[which_reset], step, write ? "CONFIG write" : "counter read");
      @(posedge pclk);
      #2;
      delay = step * step_time + 0.3;
      reset_done = 0;
      fork
        begin
          #(delay);
          if (which_reset != 1)
            rst_n = 0;
          if (which_reset != 0)
            presetn = 0;
          #(reset_minimum);
          rst_n = 1;
          presetn = 1;
          reset_done = 1;
        end
      join_none
      apb_transfer(write, write ? CONFIG : ACCEPTED, 6, value, error, aborted, 1);
      if (!aborted) begin
        if (error && value != 0)
          fail($sformatf("pslverr with prdata 0x%08x", value));
        if (!error && !write && value != 5)
          fail($sformatf("the interrupted read returns %0d without pslverr, expected 5", value));
      end
      wait (reset_done);
      if (which_reset != 1) begin
        forget_traffic();
        wait_core_ready();
        expect_register(CONFIG, 4, "CONFIG after a core reset");
        expect_register(ACCEPTED, 0, "ACCEPTED after a core reset");
        prepare_transfer(write);
      end
      else if (write) begin
        read_register(CONFIG, value);
        if (value != 4 && value != 6 && value != 7)
          fail($sformatf("CONFIG reads %0d after an APB reset in its write", value));
      end
      else
        expect_register(ACCEPTED, 5, "core counters after an APB reset");
      if (write) begin
        write_config(7, 0);
        expect_register(CONFIG, 7, "CONFIG written after the interrupted transfer");
      end
    end
  endtask

  task automatic run_reset_sweep();
    int read_clk;
    int read_pclk;
    int write_clk;
    int write_pclk;
    case_name = "transfer lengths";
    measure_transfer(0, read_clk, read_pclk);
    measure_transfer(1, write_clk, write_pclk);
    $display("a counter read takes %0d clk and %0d pclk cycles, a CONFIG write %0d clk and %0d pclk cycles",
             read_clk, read_pclk, write_clk, write_pclk);
    sweep_transfer(0, 0, read_clk + 4, clk_period);
    sweep_transfer(1, 0, write_clk + 4, clk_period);
    sweep_transfer(0, 1, read_pclk + 2, PCLK_PERIOD);
    sweep_transfer(1, 1, write_pclk + 2, PCLK_PERIOD);
    sweep_transfer(0, 2, read_pclk + 2, PCLK_PERIOD);
    sweep_transfer(1, 2, write_pclk + 2, PCLK_PERIOD);
  endtask

  // sustained workload
  task automatic run_workload();
    longint window_cycles;
    longint start_cycle;
    longint accepted_start;
    longint issued_start;
    real    window_start_ns;
    int     backlog;
    int     least_backlog;
    real    accepted_rate;
    real    issued_rate;
    start_case("sustained workload", 256);
    hold_egress(1);
    for (int v = 0; v < VERTICES; v++)
      void'(send(v % 4, v, at_bucket(1 + (v >> 3) % 4, (v * 7) % 16)));
    wait_sent();
    wait_cycles(300);
    span = 2;
    generator_mode = 2;
    hold_egress(0);
    wait_cycles(50);
    backlog = model.live_count();
    start_cycle = bench_cycle;
    accepted_start = model.accepted_count;
    issued_start = model.issued_count;
    window_start_ns = $realtime;

    // the generator adds almost no live entries, so the fill is the supply;
    // end the window before a drain of 8/3 a cycle could empty it, or the
    // figures measure the supply and not the slice
    window_cycles = backlog * 3 / 8;
    least_backlog = backlog;
    open_window("workload");
    repeat (int'(window_cycles)) begin
      tick();
      if (model.live_count() < least_backlog)
        least_backlog = model.live_count();
    end
    close_window();
    accepted_rate = real'(model.accepted_count - accepted_start) / real'(bench_cycle - start_cycle);
    issued_rate = real'(model.issued_count - issued_start) / real'(bench_cycle - start_cycle);
    $display("FIGURE accepted_per_cycle %.3f", accepted_rate);
    $display("FIGURE issued_per_cycle %.3f", issued_rate);
    $display("FIGURE workload_backlog %0d", backlog);
    $display("FIGURE window_start_ns %.1f", window_start_ns);
    $display("FIGURE window_end_ns %.1f", $realtime);
    $display("FIGURE workload_backlog_end %0d", model.live_count());
    if (backlog < 1500)
      fail($sformatf("the backlog at the start of the window is %0d live entries, the workload needs 1,500", backlog));
    if (least_backlog == 0)
      fail($sformatf("the backlog runs out inside the %0d-cycle window, so the figures measure the supply", window_cycles));
    generator_mode = 0;
    wait_quiet();
    $display("FIGURE cycles %0d", bench_cycle);
  endtask

  // offered load from 1.0 to 2.5 updates a cycle
  task automatic run_load_sweep();
    for (int step = 0; step < 7; step++) begin
      longint start_cycle;
      longint accepted_start;
      longint issued_start;
      int     least_live;
      real    accepted_rate;
      real    issued_rate;

      // each step starts from a core reset, since the generator floors its
      // improvements above the drain base and a supply carried over from the
      // step before is spent by the time the load reaches 1.7 a cycle
      start_case($sformatf("load sweep step %0d", step), 256, 3);
      span = 3;
      load_percent = 25 + step * 25 / 4;
      generator_mode = 3;
      wait_cycles(100);
      start_cycle = bench_cycle;
      accepted_start = model.accepted_count;
      issued_start = model.issued_count;
      least_live = model.live_count();
      open_window($sformatf("load %.2f", 4.0 * load_percent / 100.0));
      repeat (400) begin
        tick();
        if (model.live_count() < least_live)
          least_live = model.live_count();
      end
      close_window();
      accepted_rate = real'(model.accepted_count - accepted_start) / real'(bench_cycle - start_cycle);
      issued_rate = real'(model.issued_count - issued_start) / real'(bench_cycle - start_cycle);
      $display("offered %.2f a cycle: accepted %.3f, issued %.3f, fewest live entries %0d",
               4.0 * load_percent / 100.0, accepted_rate, issued_rate, least_live);
      if (least_live == 0)
        fail("the live entries run out inside the 400-cycle window, so the figures measure the supply");
      generator_mode = 0;
      wait_quiet();
    end
  endtask

  // the sustained workload with a quarter of the improvements in the base
  // bucket; its figures are measured as the workload's and named apart
  task automatic run_base_refill();
    longint window_cycles;
    longint start_cycle;
    longint accepted_start;
    longint issued_start;
    longint improving_start;
    longint base_start;
    int     backlog;
    int     least_backlog;
    start_case("base refill workload", 256);
    hold_egress(1);
    for (int v = 0; v < VERTICES; v++)
      void'(send(v % 4, v, at_bucket(1 + (v >> 3) % 4, (v * 7) % 16)));
    wait_sent();
    wait_cycles(300);
    generator_mode = 4;
    hold_egress(0);
    wait_cycles(50);
    backlog = model.live_count();
    start_cycle = bench_cycle;
    accepted_start = model.accepted_count;
    issued_start = model.issued_count;
    improving_start = model.improving_count;
    base_start = model.base_improving_count;
    window_cycles = backlog * 3 / 8;
    least_backlog = backlog;
    open_window("base refill");
    for (int quarter = 0; quarter < 4; quarter++) begin
      longint issued_before;
      issued_before = model.issued_count;
      repeat (int'(window_cycles / 4)) begin
        tick();
        if (model.live_count() < least_backlog)
          least_backlog = model.live_count();
      end
      $display("base refill, quarter %0d of the window: issued %.3f a cycle, BASE at least %0d", quarter + 1,
               real'(model.issued_count - issued_before) / real'(window_cycles / 4), model.base_low);
    end
    close_window();
    $display("FIGURE refill_accepted_per_cycle %.3f", real'(model.accepted_count - accepted_start) / real'(bench_cycle - start_cycle));
    $display("FIGURE refill_issued_per_cycle %.3f", real'(model.issued_count - issued_start) / real'(bench_cycle - start_cycle));
    $display("FIGURE refill_base_share %.3f", real'(model.base_improving_count - base_start) / real'(model.improving_count - improving_start));
    $display("FIGURE refill_backlog %0d", backlog);
    $display("FIGURE refill_backlog_end %0d", model.live_count());
    if (backlog < 1500)
      fail($sformatf("the backlog at the start of the window is %0d live entries, the workload needs 1,500", backlog));
    if (least_backlog == 0)
      fail($sformatf("the backlog runs out inside the %0d-cycle window, so the figures measure the supply", window_cycles));
    generator_mode = 0;
    wait_quiet();
  endtask

  // the sustained workload over small bases: the backlog and the
  // improvements are spread over the whole window, so that each base holds
  // tens of entries and the base advances often
  task automatic run_small_base();
    longint window_cycles;
    longint start_cycle;
    longint accepted_start;
    longint issued_start;
    longint pulses_start;
    longint advances;
    int     backlog;
    int     least_backlog;
    real    issued_per_base;
    start_case("small base workload", 256);
    hold_egress(1);
    for (int v = 0; v < VERTICES; v++)
      void'(send(v % 4, v, at_bucket(1 + (v >> 3) % (bucket_count - 1), (v * 7) % 16)));
    wait_sent();
    wait_cycles(300);
    span = 2;
    generator_mode = 5;
    hold_egress(0);
    wait_cycles(50);
    backlog = model.live_count();
    start_cycle = bench_cycle;
    accepted_start = model.accepted_count;
    issued_start = model.issued_count;
    pulses_start = model.pulse_count;
    window_cycles = backlog * 3 / 8;
    least_backlog = backlog;
    open_window("small base");
    repeat (int'(window_cycles)) begin
      tick();
      if (model.live_count() < least_backlog)
        least_backlog = model.live_count();
    end
    close_window();

    // every pulse in the window ends a base that another occupied bucket
    // follows, so the pulses count the base advances; with none, every issue
    // of the window came from one base
    advances = model.pulse_count - pulses_start;
    issued_per_base = real'(model.issued_count - issued_start) / real'(advances > 0 ? advances : 1);
    $display("small base: %0d live entries at the start of the %0d-cycle window, %0d base advances in it, ending at bucket %0d or above",
             backlog, window_cycles, advances, model.base_low);
    $display("FIGURE small_base_accepted_per_cycle %.3f", real'(model.accepted_count - accepted_start) / real'(bench_cycle - start_cycle));
    $display("FIGURE small_base_issued_per_cycle %.3f", real'(model.issued_count - issued_start) / real'(bench_cycle - start_cycle));
    $display("FIGURE small_base_issued_per_base %.1f", issued_per_base);
    $display("FIGURE small_base_backlog_end %0d", model.live_count());
    if (least_backlog == 0)
      fail($sformatf("the backlog runs out inside the %0d-cycle window, so the figures measure the supply", window_cycles));
    generator_mode = 0;
    wait_quiet();
  endtask
