`timescale 1ns/1ps

module delta_scheduler_tb;

  localparam int VERTICES = 2048;
  localparam int unsigned INFINITY = 32'hFFFF_FFFF;
  localparam real PCLK_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 1000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BASE = 12'h00C;
  localparam logic [11:0] FREE = 12'h010;
  localparam logic [11:0] ACCEPTED = 12'h020;
  localparam logic [11:0] DROPPED = 12'h024;
  localparam logic [11:0] FILED = 12'h028;
  localparam logic [11:0] MERGED = 12'h02C;
  localparam logic [11:0] ISSUED = 12'h030;
  localparam logic [11:0] STALE = 12'h034;
  localparam logic [11:0] CANCELLED = 12'h038;
  localparam logic [11:0] CLAMPED = 12'h03C;
  localparam logic [11:0] BUCKETS = 12'h040;
  localparam logic [11:0] REPLACED = 12'h044;

  localparam int C_ACCEPTED = 0;
  localparam int C_ISSUED = 4;
  localparam int C_CANCELLED = 6;
  localparam int C_BUCKETS = 8;

  typedef struct {
    logic [15:0] vertex;
    int unsigned distance;
    longint      not_before;
    int          tag;
  } update_t;

  // clocks and resets
  real  clk_period;
  real  pclk_phase;
  real  reset_minimum;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // ports
  logic [3:0]       ingress_valid;
  logic [3:0]       ingress_ready;
  logic [3:0][47:0] ingress_data;
  logic [3:0]       egress_valid;
  logic [3:0]       egress_ready;
  logic [3:0][47:0] egress_data;
  logic             bucket_empty_valid;
  logic [30:0]      bucket_empty_index;
  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [11:0]      apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             scan_en;
  logic [7:0]       scan_in;
  logic [7:0]       scan_out;

  delta_scheduler dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .ingress0_valid     (ingress_valid[0]),
    .ingress0_ready     (ingress_ready[0]),
    .ingress0_data      (ingress_data[0]),
    .ingress1_valid     (ingress_valid[1]),
    .ingress1_ready     (ingress_ready[1]),
    .ingress1_data      (ingress_data[1]),
    .ingress2_valid     (ingress_valid[2]),
    .ingress2_ready     (ingress_ready[2]),
    .ingress2_data      (ingress_data[2]),
    .ingress3_valid     (ingress_valid[3]),
    .ingress3_ready     (ingress_ready[3]),
    .ingress3_data      (ingress_data[3]),
    .egress0_valid      (egress_valid[0]),
    .egress0_ready      (egress_ready[0]),
    .egress0_data       (egress_data[0]),
    .egress1_valid      (egress_valid[1]),
    .egress1_ready      (egress_ready[1]),
    .egress1_data       (egress_data[1]),
    .egress2_valid      (egress_valid[2]),
    .egress2_ready      (egress_ready[2]),
    .egress2_data       (egress_data[2]),
    .egress3_valid      (egress_valid[3]),
    .egress3_ready      (egress_ready[3]),
    .egress3_data       (egress_data[3]),
    .bucket_empty_valid (bucket_empty_valid),
    .bucket_empty_index (bucket_empty_index),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  scheduler_model model (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .ingress_valid      (ingress_valid),
    .ingress_ready      (ingress_ready),
    .ingress_data       (ingress_data),
    .egress_valid       (egress_valid),
    .egress_ready       (egress_ready),
    .egress_data        (egress_data),
    .bucket_empty_valid (bucket_empty_valid),
    .bucket_empty_index (bucket_empty_index),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  // run state
  string       test;
  string       group;
  string       only_case;
  int          seed;
  string       case_name;
  bit          failed;
  int          bucket_count;
  int unsigned width;
  int unsigned free_after_reset;
  bit          clocks_running;
  longint      bench_cycle;
  longint      pclk_cycle;

  // ingress sources
  update_t     ingress_queue [4][$];
  bit          offering [4];
  int          gap_percent [4];
  int          gap_left [4];
  longint      accept_cycle [int];
  int          next_tag;
  bit          upper_bits_random;

  // egress sinks
  bit          egress_hold [4];
  int          ready_percent [4];

  // generated traffic
  int          generator_mode;
  int unsigned sent_best [VERTICES];
  int          span;
  int          wild_percent;
  int          hot_percent;
  int          hot_vertices [8];
  int          load_percent;

  // measurement windows; a probe bound into the design in the measurement
  // build reads measuring and window_name
  bit          measuring;
  string       window_name;
  longint      window_start;
  longint      window_offered;
  longint      window_accepted;
  longint      window_improving;
  longint      window_issued;
  longint      window_live;
  longint      window_base_improving;

  // apb sampling
  bit          apb_seen_ready;
  logic [31:0] apb_seen_rdata;
  bit          apb_seen_error;
  bit          apb_seen_reset;
  bit          poller_on;
  bit          poller_busy;
  bit          reset_done;

  initial begin
    string period_text;
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    ingress_valid = '0;
    ingress_data = '0;
    egress_ready = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_in = '0;
    clocks_running = 0;
    failed = 0;
    bench_cycle = 0;
    pclk_cycle = 0;
    next_tag = 0;
    upper_bits_random = 0;
    generator_mode = 0;
    span = 4;
    wild_percent = 0;
    hot_percent = 0;
    load_percent = 100;
    poller_on = 0;
    poller_busy = 0;
    measuring = 0;
    window_name = "";
    apb_seen_ready = 0;
    apb_seen_rdata = '0;
    apb_seen_error = 0;
    apb_seen_reset = 1;
    width = 4;
    bucket_count = 32;
    free_after_reset = 0;
    for (int p = 0; p < 4; p++) begin
      offering[p] = 0;
      gap_percent[p] = 0;
      gap_left[p] = 0;
      egress_hold[p] = 0;
      ready_percent[p] = 100;
    end
    for (int v = 0; v < VERTICES; v++)
      sent_best[v] = INFINITY;
    for (int i = 0; i < 8; i++)
      hot_vertices[i] = i * 9;
    clk_period = 1.176;
    if ($value$plusargs("period_ns=%s", period_text))
      clk_period = period_text.atoreal();
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    if (!$value$plusargs("group=%s", group))
      group = "filter";
    if (!$value$plusargs("case=%s", only_case))
      only_case = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    pclk_phase = 2.37;
    reset_minimum = 8 * clk_period > 4 * PCLK_PERIOD ? 8 * clk_period : 4 * PCLK_PERIOD;
  end

  // clocks
  initial begin
    #1;
    clocks_running = 1;
    forever begin
      #(clk_period / 2) clk = ~clk;
    end
  end

  initial begin
    #(1 + pclk_phase);
    forever begin
      #(PCLK_PERIOD / 2) pclk = ~pclk;
    end
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    apb_seen_ready = apb_psel && apb_penable && apb_pready;
    apb_seen_rdata = apb_prdata;
    apb_seen_error = apb_pslverr;
    apb_seen_reset = !presetn;
  end

  // apb master; one process drives the bus and callers queue for it, which
  // keeps each call small where the simulator inlines tasks
  bit          apb_owned;
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_request_immediate;
  logic [31:0] apb_reply_rdata;
  bit          apb_reply_error;
  bit          apb_reply_aborted;

  // failure
  string failure_reason;

  function automatic void fail(string reason);
    if (failed || model.failed)
      return;
    failed = 1;
    failure_reason = {case_name, ": ", reason};
  endfunction

  // one process prints the first failure of the bench or of the model
  always @(posedge failed or posedge model.failed) begin
    if (model.failed)
      $display("BENCH FAIL %s: model: %s", case_name, model.failure_reason);
    else
      $display("BENCH FAIL %s", failure_reason);
    $display("  cycle %0d, time %.1f ns, test %s, seed %0d, width %0d", bench_cycle, $realtime, test, seed, width);
    $display("  ingress ready %04b valid %04b, egress valid %04b ready %04b", ingress_ready, ingress_valid, egress_valid, egress_ready);
    model.print_recent();
    $finish;
  end

  task automatic tick();
    @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_until_cycle(longint when);
    while (bench_cycle < when)
      tick();
  endtask

  function automatic void drive_inputs();
    for (int p = 0; p < 4; p++) begin
      if (!offering[p]) begin
        if (generator_mode == 4 && ingress_queue[p].size() == 0)
          generate_refill_update(p);
        else if (generator_mode != 0 && ingress_queue[p].size() == 0)
          generate_update(p);
        if (gap_left[p] > 0)
          gap_left[p]--;
        else if (ingress_queue[p].size() > 0 && ingress_queue[p][0].not_before <= bench_cycle + 1)
          offering[p] = 1;
      end
      ingress_valid[p] = offering[p];
      if (offering[p]) begin
        logic [15:0] field;
        field = ingress_queue[p][0].vertex;
        if (upper_bits_random)
          field[15:11] = $urandom_range(31);
        ingress_data[p] = {ingress_queue[p][0].distance, field};
      end
      else
        ingress_data[p] = {$urandom, 16'($urandom)};
      egress_ready[p] = !egress_hold[p] && $urandom_range(99) < ready_percent[p];
    end
  endfunction

  function automatic int send(int port, int vertex, int unsigned distance, longint not_before = 0);
    update_t update;
    update.vertex = 16'(vertex);
    update.distance = distance;
    update.not_before = not_before;
    update.tag = next_tag++;
    ingress_queue[port].push_back(update);
    if (distance < sent_best[vertex])
      sent_best[vertex] = distance;
    return update.tag;
  endfunction

  function automatic void flush_ingress();
    for (int p = 0; p < 4; p++) begin
      ingress_queue[p].delete();
      offering[p] = 0;
      gap_left[p] = 0;
    end
    ingress_valid = '0;
  endfunction

  function automatic bit ingress_empty();
    for (int p = 0; p < 4; p++)
      if (ingress_queue[p].size() > 0 || offering[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit = 60000);
    int waited;
    waited = 0;
    while (!ingress_empty()) begin
      tick();
      waited++;
      if (waited > limit)
        fail($sformatf("ingress does not take the queued updates within %0d cycles", limit));
    end
  endtask

  function automatic void set_egress(int percent);
    for (int p = 0; p < 4; p++) begin
      ready_percent[p] = percent;
      egress_hold[p] = 0;
    end
  endfunction

  function automatic void hold_egress(bit hold);
    for (int p = 0; p < 4; p++)
      egress_hold[p] = hold;
  endfunction

  function automatic void set_gaps(int percent);
    for (int p = 0; p < 4; p++)
      gap_percent[p] = percent;
  endfunction

  function automatic int vertex_at(int bank, int row);
    return (row << 3) | bank;
  endfunction

  function automatic int port_of(int vertex);
    return (vertex >> 1) & 3;
  endfunction

  function automatic int unsigned at_bucket(longint bucket, int offset);
    return int'((bucket << width) + offset);
  endfunction

  // generated traffic
  function automatic int unsigned improving_distance(int vertex, longint low);
    longint unsigned floor;
    floor = longint'(low) << width;
    if (sent_best[vertex] == INFINITY)
      return int'(floor + $urandom_range(span * (1 << width) - 1));
    if (longint'(sent_best[vertex]) > floor + 1)
      return int'(floor + longint'($urandom) % (longint'(sent_best[vertex]) - floor));
    if (sent_best[vertex] > 0)
      return sent_best[vertex] - 1;
    return 0;
  endfunction

  // a quarter of the improvements land in the base bucket, as light edges
  // refill it in delta-stepping, and the rest lie above it as in the workload
  function automatic void generate_refill_update(int port);
    int          vertex;
    int unsigned distance;
    bit          improve;
    bit          in_base;
    longint      low;
    longint      top;
    longint      floor;
    improve = $urandom_range(1);
    in_base = improve && $urandom_range(3) == 0;
    low = in_base ? model.base_low : model.base_low + 1;
    top = model.base_low + bucket_count - 2;
    floor = low << width;
    vertex = $urandom_range(VERTICES - 1);
    for (int retry = 0; retry < 8 && longint'(sent_best[vertex]) <= floor + 1; retry++)
      vertex = $urandom_range(VERTICES - 1);
    if (improve && longint'(sent_best[vertex]) > floor + 1) begin
      if (in_base) begin
        longint limit;
        limit = longint'(sent_best[vertex]) < floor + (1 << width) ? longint'(sent_best[vertex]) : floor + (1 << width);
        distance = int'(floor + longint'($urandom) % (limit - floor));
      end
      else begin
        distance = improving_distance(vertex, low);
        if (longint'(distance >> width) > top)
          distance = int'((top << width) + $urandom_range((1 << width) - 1));
      end
    end
    else begin
      longint unsigned raised;
      raised = longint'(sent_best[vertex]) + $urandom_range(3 * (1 << width));
      distance = raised > 64'hFFFF_FFFE ? 32'hFFFF_FFFE : int'(raised);
    end
    void'(send(port, vertex, distance));
  endfunction

  function automatic void generate_update(int port);
    int          vertex;
    int unsigned distance;
    longint      low;
    longint      top;
    longint      floor;
    bit          at_floor;
    if (generator_mode == 3 && $urandom_range(99) >= load_percent) begin
      gap_left[port] = 1;
      return;
    end
    low = model.bucket_of(model.ceiling_now());
    top = model.base_low + bucket_count - 2;
    if (low > top)
      top = low;
    if (hot_percent > 0 && $urandom_range(99) < hot_percent)
      vertex = hot_vertices[$urandom_range(7)];
    else
      vertex = $urandom_range(VERTICES - 1);

    // the sustained workload and the load sweep relax edges of at least one
    // bucket width, as delta-stepping does, so their improvements land above
    // the drain base and the base can finish; a vertex at or below that floor
    // is passed over, and if it is drawn anyway it gets a non-improving update
    at_floor = 0;
    if (generator_mode >= 2) begin
      low = model.base_low + 1;
      floor = low << width;
      for (int retry = 0; retry < 8 && longint'(sent_best[vertex]) <= floor + 1; retry++)
        vertex = $urandom_range(VERTICES - 1);
      at_floor = longint'(sent_best[vertex]) <= floor + 1;
    end
    if (generator_mode == 1 && wild_percent > 0 && $urandom_range(99) < wild_percent) begin
      longint bucket;
      bucket = model.base_low - 3 + $urandom_range(bucket_count + 6);
      if (bucket < 0)
        bucket = 0;
      distance = int'((bucket << width) + $urandom_range((1 << width) - 1));
    end
    else if (!at_floor && $urandom_range(1)) begin
      // the small-base workload relaxes short edges, less than span buckets
      // below the vertex's own, so that the improvements keep the buckets
      // as evenly filled as the backlog
      if (generator_mode == 5 && longint'(sent_best[vertex] >> width) - span + 1 > low)
        low = longint'(sent_best[vertex] >> width) - span + 1;
      distance = improving_distance(vertex, low);
      if (longint'(distance >> width) > top)
        distance = int'((top << width) + $urandom_range((1 << width) - 1));
    end
    else if (sent_best[vertex] != INFINITY) begin
      longint unsigned raised;
      raised = longint'(sent_best[vertex]) + $urandom_range(3 * (1 << width));
      distance = raised > 64'hFFFF_FFFE ? 32'hFFFF_FFFE : int'(raised);
    end
    else begin
      longint bucket;
      bucket = low + $urandom_range(span - 1);
      if (bucket > top)
        bucket = top;
      distance = int'((bucket << width) + $urandom_range((1 << width) - 1));
    end
    void'(send(port, vertex, distance));
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted,
                              input bit immediate = 0);
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_immediate = immediate;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_reply_rdata;
    error = apb_reply_error;
    aborted = apb_reply_aborted;
    apb_owned = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit error);
    bit aborted;
    apb_transfer(0, address, 32'h0, value, error, aborted);
    if (aborted)
      fail($sformatf("APB read of 0x%03x aborted by presetn", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    bit aborted;
    logic [31:0] unused;
    apb_transfer(1, address, value, unused, error, aborted);
    if (aborted)
      fail($sformatf("APB write of 0x%03x aborted by presetn", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_read(address, value, error);
    if (error)
      fail($sformatf("APB read of 0x%03x ends with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  task automatic write_config(input int unsigned value, input bit expect_error);
    bit error;
    apb_write(CONFIG, value, error);
    if (error != expect_error)
      fail($sformatf("CONFIG write of %0d ends %s", value, error ? "with pslverr" : "without pslverr"));
    if (!error)
      width = value;
  endtask

  task automatic read_counters(output int unsigned values [9]);
    logic [31:0] value;
    for (int i = 0; i < 9; i++) begin
      read_register(ACCEPTED + 12'(4 * i), value);
      values[i] = value;
    end
  endtask

  // REPLACED is read apart from the other counters; at idle the model
  // bounds it too
  task automatic expect_replaced(input int expected, input string what, input bit at_idle = 1);
    logic [31:0] value;
    read_register(REPLACED, value);
    if (expected >= 0 && value != expected)
      fail($sformatf("%s: REPLACED reads %0d, expected %0d", what, value, expected));
    if (at_idle)
      model.check_replaced(value);
  endtask

  task automatic expect_counters(input int expected [9], input string what);
    int unsigned values [9];
    string names [9];
    names = '{"ACCEPTED", "DROPPED", "FILED", "MERGED", "ISSUED", "STALE", "CANCELLED", "CLAMPED", "BUCKETS"};
    read_counters(values);
    for (int i = 0; i < 9; i++)
      if (expected[i] >= 0 && values[i] != expected[i])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], values[i], expected[i]));
  endtask

  // resets; edges are placed in mid-cycle, away from the clk edges
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!model.initialized) begin
      tick();
      waited++;
      if (waited > 400)
        fail("ingress ready does not rise after the core reset");
    end
  endtask

  function automatic void forget_traffic();
    flush_ingress();
    for (int v = 0; v < VERTICES; v++)
      sent_best[v] = INFINITY;
    width = 4;
  endfunction

  task automatic core_reset(real low_time);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 0;
    forget_traffic();
    #(low_time);
    rst_n = 1;
    wait_core_ready();
  endtask

  task automatic apb_reset(real low_time);
    @(posedge clk);
    #(clk_period * 0.5);
    presetn = 0;
    #(low_time);
    presetn = 1;
  endtask

  task automatic both_reset(real low_time);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 0;
    presetn = 0;
    forget_traffic();
    #(low_time);
    rst_n = 1;
    presetn = 1;
    wait_core_ready();
  endtask

  // register values right after a core reset
  task automatic check_reset_values(input string what);
    logic [11:0] addresses [14];
    logic [31:0] expected [14];
    logic [31:0] value;
    addresses = '{ID, CONFIG, STATUS, BASE, FREE, ACCEPTED, DROPPED, FILED, MERGED, ISSUED, STALE, CANCELLED, CLAMPED, BUCKETS};
    expected = '{32'h4453_0100 | bucket_count, 4, 7, 0, free_after_reset, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 14; i++) begin
      read_register(addresses[i], value);
      if (value != expected[i])
        fail($sformatf("%s: register 0x%03x reads 0x%08x after the reset, expected 0x%08x", what, addresses[i], value, expected[i]));
    end
  endtask

  // idle: nothing queued, nothing offered, STATUS idle, then every check of
  // the model and every counter against it; one process does the work so
  // that the many callers stay small
  bit quiet_request;
  bit quiet_full;
  int quiet_limit;

  task automatic wait_quiet(input bit full = 1, input int limit = 40000);
    quiet_full = full;
    quiet_limit = limit;
    quiet_request = 1;
    wait (!quiet_request);
  endtask

  initial begin
    quiet_request = 0;
    forever begin
      wait (quiet_request);
      quiet_procedure(quiet_full, quiet_limit);
      quiet_request = 0;
    end
  end

  task automatic quiet_procedure(input bit full, input int limit);
    int waited;
    logic [31:0] status;
    wait_sent(limit);
    waited = 0;
    forever begin
      wait_cycles(16);
      waited += 16;
      if (waited > limit)
        fail($sformatf("the slice does not become idle within %0d cycles, %0d vertices not yet issued with their distance",
                       limit, model.live_count()));
      if (model.idle_cycles() <= model.latency + 8 || model.offers_pending() || egress_valid != 0)
        continue;
      read_register(STATUS, status);
      if (status[2])
        break;
      waited += 100;
    end
    mark_idle_macros();
    wait_cycles(64);
    if (status[3] || status[4])
      fail($sformatf("STATUS reads 0x%02x at idle", status));
    if (status[1] != (model.accepted_count == 0))
      fail($sformatf("STATUS writable bit is %0d at idle after %0d updates", status[1], model.accepted_count));
    if (full) begin
      int unsigned values [9];
      logic [31:0] value;
      read_counters(values);
      model.idle_values = values;
      model.idle_full = 1;
      model.idle_request = 1;
      wait (!model.idle_request);
      expect_register(BASE, 32'(model.expected_base()), "idle");
      read_register(FREE, value);
      if (value != free_after_reset)
        fail($sformatf("FREE reads %0d at idle, %0d after the reset", value, free_after_reset));
      read_register(REPLACED, value);
      expect_vertex_accesses(values, value);
      expect_pool_accesses(values, value);
    end
    else begin
      model.idle_full = 0;
      model.idle_request = 1;
      wait (!model.idle_request);
    end
    expect_idle_macros();
  endtask

  bit          case_request;
  string       case_request_name;
  int          case_request_latency;
  int unsigned case_request_width;

  task automatic start_case(input string name, input int latency = 32, input int unsigned config_width = 4);
    case_request_name = name;
    case_request_latency = latency;
    case_request_width = config_width;
    case_request = 1;
    wait (!case_request);
  endtask

  initial begin
    case_request = 0;
    forever begin
      wait (case_request);
      case_name = case_request_name;
      generator_mode = 0;
      upper_bits_random = 0;
      set_egress(100);
      set_gaps(0);
      core_reset(reset_minimum * 1.5);
      model.set_latency(case_request_latency);
      if (case_request_width != 4)
        write_config(case_request_width, 0);
      model.clear_logs();
      case_request = 0;
    end
  end

  // directed-case checks against the logs of the model
  task automatic expect_issues(input int vertex, input int unsigned expected [$], input string what);
    int unsigned seen [$];
    string text;
    void'(model.issues_of(vertex, seen));
    text = "";
    foreach (seen[i])
      text = {text, $sformatf(" %0d", seen[i])};
    if (seen.size() != expected.size())
      fail($sformatf("%s: vertex 0x%03x issued%s, expected %0d issues", what, vertex, text, expected.size()));
    foreach (expected[i])
      if (seen[i] != expected[i])
        fail($sformatf("%s: vertex 0x%03x issued%s, issue %0d expected %0d", what, vertex, text, i, expected[i]));
  endtask

  function automatic string pulse_text();
    string text;
    text = "";
    foreach (model.pulse_log[i])
      text = {text, $sformatf(" %0d", model.pulse_log[i].index)};
    return text;
  endfunction

  task automatic expect_pulses(input longint expected [$], input string what);
    bit same;
    same = model.pulse_log.size() == expected.size();
    foreach (expected[i])
      if (same && model.pulse_log[i].index != expected[i])
        same = 0;
    if (!same) begin
      string text;
      text = "";
      foreach (expected[i])
        text = {text, $sformatf(" %0d", expected[i])};
      fail($sformatf("%s: pulses%s, expected%s", what, pulse_text(), text));
    end
  endtask

  function automatic longint issue_cycle(int vertex, int which);
    int count;
    count = 0;
    foreach (model.issue_log[i])
      if (model.issue_log[i].vertex == vertex) begin
        if (count == which)
          return model.issue_log[i].cycle;
        count++;
      end
    return -1;
  endfunction

  function automatic longint pulse_cycle(longint index);
    foreach (model.pulse_log[i])
      if (model.pulse_log[i].index == index)
        return model.pulse_log[i].cycle;
    return -1;
  endfunction

  // an egress port offering a given vertex
  task automatic wait_offer(input int vertex, input int limit = 400);
    int waited;
    waited = 0;
    while (!(egress_valid[port_of(vertex)] && egress_data[port_of(vertex)][10:0] == vertex)) begin
      tick();
      waited++;
      if (waited > limit)
        fail($sformatf("vertex 0x%03x is not offered within %0d cycles", vertex, limit));
    end
  endtask

  `include "delta_scheduler_tb_cases.svh"
  `include "delta_scheduler_tb_runs.svh"
  `include "delta_scheduler_tb_macros.svh"

  // each run and each directed case is its own process, started by name;
  // this keeps the generated code in pieces of moderate size
  string step_name;
  bit    step_done;

  task automatic run_step(input string name);
    step_done = 0;
    step_name = name;
    wait (step_done);
    step_name = "";
  endtask

  task automatic wait_step(input string name);
    wait (step_name == name);
  endtask

  initial begin wait_step("random"); run_random(); step_done = 1; end
  initial begin wait_step("pool_full"); run_pool_full(); step_done = 1; end
  initial begin wait_step("egress_hold"); run_egress_hold(); step_done = 1; end
  initial begin wait_step("config"); run_config(); step_done = 1; end
  initial begin wait_step("resets"); run_resets(); step_done = 1; end
  initial begin wait_step("reset_sweep"); run_reset_sweep(); step_done = 1; end
  initial begin wait_step("workload"); run_workload(); step_done = 1; end
  initial begin wait_step("load_sweep"); run_load_sweep(); step_done = 1; end
  initial begin wait_step("base_refill"); run_base_refill(); step_done = 1; end
  initial begin wait_step("small_base"); run_small_base(); step_done = 1; end
  initial begin wait_step("throughput"); run_load_sweep(); run_base_refill(); run_small_base(); step_done = 1; end
  initial begin wait_step("infinity"); case_infinity(); step_done = 1; end
  initial begin wait_step("dropped"); case_dropped(); step_done = 1; end
  initial begin wait_step("same_cycle"); case_same_cycle(); step_done = 1; end
  initial begin wait_step("consecutive"); case_consecutive(); step_done = 1; end
  initial begin wait_step("two_survivors"); case_two_survivors(); step_done = 1; end
  initial begin wait_step("distance_bits"); case_distance_bits(); step_done = 1; end
  initial begin wait_step("merged"); case_merged(); step_done = 1; end
  initial begin wait_step("chunk_reuse"); case_chunk_reuse(); step_done = 1; end
  initial begin wait_step("clamp_order"); case_clamp_order(); step_done = 1; end
  initial begin wait_step("largest_distance"); case_largest_distance(); step_done = 1; end
  initial begin wait_step("largest_distance_far"); case_largest_distance_far(); step_done = 1; end
  initial begin wait_step("beyond_last_bucket"); case_beyond_last_bucket(); step_done = 1; end
  initial begin wait_step("far_then_near"); case_far_then_near(); step_done = 1; end
  initial begin wait_step("replacement_chain"); case_replacement_chain(); step_done = 1; end
  initial begin wait_step("replaced_register"); case_replaced_register(); step_done = 1; end
  initial begin wait_step("last_bucket"); case_last_bucket(); step_done = 1; end
  initial begin wait_step("base_advance"); case_base_advance(); step_done = 1; end
  initial begin wait_step("offer_improved"); case_offer_improved(); step_done = 1; end
  initial begin wait_step("cancel_sweep"); case_cancel_sweep(); step_done = 1; end
  initial begin wait_step("loaded_pairs"); case_loaded_pairs(); step_done = 1; end
  initial begin wait_step("survivor_at_finish"); case_survivor_at_finish(); step_done = 1; end
  initial begin wait_step("partial_completion"); case_partial_completion(); step_done = 1; end
  initial begin wait_step("emptied_flush"); case_emptied_flush(); step_done = 1; end
  initial begin wait_step("macro_accesses"); case_macro_accesses(); step_done = 1; end
  initial begin wait_step("egress_nine"); case_egress_nine(); step_done = 1; end
  initial begin wait_step("egress_turn"); case_egress_turn(); step_done = 1; end
  initial begin wait_step("egress_pair"); case_egress_pair(); step_done = 1; end
  initial begin wait_step("report_alone"); case_report_alone(); step_done = 1; end
  initial begin wait_step("report_next"); case_report_next(); step_done = 1; end
  initial begin wait_step("report_busy"); case_report_busy(); step_done = 1; end
  initial begin wait_step("report_improvement"); case_report_improvement(); step_done = 1; end
  initial begin wait_step("base_return"); case_base_return(); step_done = 1; end
  initial begin wait_step("advance_return"); case_advance_return(); step_done = 1; end
  initial begin wait_step("held_after_commit"); case_held_after_commit(); step_done = 1; end
  initial begin wait_step("advance_wrap"); case_advance_wrap(); step_done = 1; end
  initial begin wait_step("replacement_at_move"); case_replacement_at_move(); step_done = 1; end
  initial begin wait_step("replacement_below_next"); case_replacement_below_next(); step_done = 1; end
  initial begin wait_step("replacement_queue_full"); case_replacement_queue_full(); step_done = 1; end
  initial begin wait_step("report_parked"); case_report_parked(); step_done = 1; end
  initial begin wait_step("next_base_walked"); case_next_base_walked(); step_done = 1; end
  initial begin wait_step("next_base_full_port"); case_next_base_full_port(); step_done = 1; end
  initial begin wait_step("replacement_second_chunk"); case_replacement_second_chunk(); step_done = 1; end

  task automatic open_window(input string name);
    window_name = name;
    window_start = bench_cycle;
    window_offered = 0;
    window_accepted = 0;
    window_issued = 0;
    window_live = 0;
    window_improving = model.improving_count;
    window_base_improving = model.base_improving_count;
    measuring = 1;
  endtask

  task automatic close_window();
    real cycles;
    measuring = 0;
    cycles = real'(bench_cycle - window_start);
    $display("window %s: %0d cycles; a cycle offered %.3f, accepted %.3f, improving %.3f (%.3f into the base), issued %.3f, live entries %.1f",
             window_name, bench_cycle - window_start, window_offered / cycles, window_accepted / cycles,
             (model.improving_count - window_improving) / cycles, (model.base_improving_count - window_base_improving) / cycles,
             window_issued / cycles, window_live / cycles);
  endtask

  // ingress handshakes
  always @(posedge clk) begin
    bench_cycle++;
    if (measuring) begin
      for (int p = 0; p < 4; p++) begin
        window_offered += ingress_valid[p];
        window_accepted += ingress_valid[p] && ingress_ready[p];
        window_issued += egress_valid[p] && egress_ready[p];
      end
      window_live += model.live_count();
    end
    for (int p = 0; p < 4; p++)
      if (ingress_valid[p] && ingress_ready[p] && offering[p]) begin
        accept_cycle[ingress_queue[p][0].tag] = bench_cycle;
        void'(ingress_queue[p].pop_front());
        offering[p] = 0;
        if (gap_percent[p] > 0 && $urandom_range(99) < gap_percent[p])
          gap_left[p] = $urandom_range(4, 1);
      end
  end

  initial begin
    wait (clocks_running);
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      drive_inputs();
    end
  end

  // the bus
  initial begin
    apb_owned = 0;
    apb_request = 0;
    forever begin
      int waits;
      wait (apb_request);
      apb_reply_aborted = 0;
      apb_reply_rdata = '0;
      apb_reply_error = 0;
      if (!apb_request_immediate) begin
        @(posedge pclk);
        #2;
      end
      if (!presetn)
        apb_reply_aborted = 1;
      else begin
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_wdata;
        @(posedge pclk);
        #2;
        if (apb_seen_reset)
          apb_reply_aborted = 1;
        else begin
          apb_penable = 1;
          waits = 0;
          forever begin
            @(posedge pclk);
            #2;
            if (apb_seen_reset) begin
              apb_reply_aborted = 1;
              break;
            end
            if (apb_seen_ready)
              break;
            waits++;
            if (waits > APB_TIMEOUT)
              fail($sformatf("APB %s of 0x%03x gets no pready within %0d pclk cycles",
                             apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT));
          end
          apb_reply_rdata = apb_seen_rdata;
          apb_reply_error = apb_seen_error;
        end
        apb_psel = 0;
        apb_penable = 0;
      end
      apb_request = 0;
    end
  end

  // watchdog
  initial begin
    longint limit;
    limit = 1000000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (clocks_running);
    repeat (limit) @(posedge clk);
    case_name = "watchdog";
    fail($sformatf("run still going after %0d cycles", limit));
  end

  initial begin
    logic [31:0] value;
    wait (clocks_running);
    case_name = "power-up";
    #(reset_minimum * 2);
    @(posedge clk);
    #(clk_period * 0.5);
    rst_n = 1;
    presetn = 1;
    wait_core_ready();
    read_register(ID, value);
    bucket_count = int'(value[7:0]);
    free_after_reset = 1024 - bucket_count;
    model.set_bucket_count(bucket_count);
    if (value[31:8] != 24'h44_5301 || bucket_count < 24 || bucket_count > 40)
      fail($sformatf("ID reads 0x%08x", value));
    check_reset_values("after power-up");
    $display("test %s, clk %.3f ns, %0d buckets, %0d free chunks after reset", test, clk_period, bucket_count, free_after_reset);
    if (test == "directed")
      run_directed();
    else
      run_step(test);
    $display("cycles %0d, accepted %0d, issued %0d", bench_cycle, model.accepted_count, model.issued_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
