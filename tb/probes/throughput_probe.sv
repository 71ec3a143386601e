// counts bank-port, filing and drain activity inside the slice while the
// bench holds a measurement window open; compiled only into the measurement
// build, never into the bench that sign-off runs
module throughput_probe (
  input wire        clk,
  input wire [3:0]  accepted,
  input wire [7:0]  bank_valid,
  input wire [7:0]  bank_ready,
  input wire [7:0]  write_valid,
  input wire [7:0]  check_valid,
  input wire [7:0]  check_ready,
  input wire [7:0]  check_result_valid,
  input wire [7:0]  check_result_live,
  input wire [7:0]  store_enable,
  input wire [7:0]  store_write,
  input wire [1:0]  filed,
  input wire [7:0]  stale,
  input wire [15:0] cancelled,
  input wire [3:0]  issued,
  input wire [3:0]  egress_empty,
  input wire [3:0]  ingress_ready,
  input wire        pool_hold,
  input wire [1:0]  drain_phase,
  input wire        drain_finished,
  input wire        read_request,
  input wire        chunk_valid,
  input wire [30:0] base_bucket,
  input wire        bucket_empty_valid,
  input wire        walk_starved,
  input wire [7:0]  queue_head_valid,
  input wire [7:0]  check_offer,
  input wire [2:0]  chunk_count
);

  longint cycles;
  longint update_reads [8];
  longint writes [8];
  longint checks [8];
  longint check_waits [8];
  longint update_waits [8];
  longint enables [8];
  longint macro_writes [8];
  longint live_results;
  longint filed_count;
  longint stale_count;
  longint cancel_count;
  longint issued_count;
  longint accepted_count;
  longint phase_cycles [4];
  longint finished_cycles;
  longint egress_busy;
  longint hold_cycles;
  longint ready_low;
  longint chunk_reads;
  longint advances;
  longint pulses;
  longint starved;
  longint room_waits;
  longint chunk_entries;
  longint chunks;
  longint vertex_enables_start;
  longint pool_enables_start;
  logic [30:0] last_base;
  bit     was_measuring;

  function automatic void clear();
    cycles = 0;
    for (int b = 0; b < 8; b++) begin
      update_reads[b] = 0;
      writes[b] = 0;
      checks[b] = 0;
      check_waits[b] = 0;
      update_waits[b] = 0;
      enables[b] = 0;
      macro_writes[b] = 0;
    end
    for (int i = 0; i < 4; i++)
      phase_cycles[i] = 0;
    live_results = 0;
    filed_count = 0;
    stale_count = 0;
    cancel_count = 0;
    issued_count = 0;
    accepted_count = 0;
    finished_cycles = 0;
    egress_busy = 0;
    hold_cycles = 0;
    ready_low = 0;
    chunk_reads = 0;
    advances = 0;
    pulses = 0;
    starved = 0;
    room_waits = 0;
    chunk_entries = 0;
    chunks = 0;
    vertex_enables_start = macro_enables(64);
    pool_enables_start = macro_enables(128);
  endfunction

  // enables seen by the macro models themselves, by word width
  function automatic longint macro_enables(int width);
    longint sum;
    sum = 0;
    foreach (macro_activity::widths[i])
      if (macro_activity::widths[i] == width)
        sum += macro_activity::enables[i];
    return sum;
  endfunction

  function automatic string per_bank(longint counts [8]);
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      text = {text, $sformatf(" %.3f", counts[b] / real'(cycles))};
    return text;
  endfunction

  function automatic real mean(longint counts [8]);
    longint sum;
    sum = 0;
    for (int b = 0; b < 8; b++)
      sum += counts[b];
    return sum / (8.0 * cycles);
  endfunction

  function automatic void report(string name);
    real c;
    c = real'(cycles);
    $display("probe %s: %0d cycles; a cycle accepted %.3f, bank writes %.3f, filed %.3f, stale checks %.3f, live results %.3f, stale %.3f, cancelled %.3f, issued %.3f",
             name, cycles, accepted_count / c, (writes[0] + writes[1] + writes[2] + writes[3] + writes[4] + writes[5] + writes[6] + writes[7]) / c,
             filed_count / c, (checks[0] + checks[1] + checks[2] + checks[3] + checks[4] + checks[5] + checks[6] + checks[7]) / c,
             live_results / c, stale_count / c, cancel_count / c, issued_count / c);
    $display("probe %s: bank port mean of 8: update read %.3f, write %.3f, stale check %.3f, busy %.3f; macro enable %.3f, macro write %.3f",
             name, mean(update_reads), mean(writes), mean(checks), mean(update_reads) + mean(writes) + mean(checks), mean(enables), mean(macro_writes));
    $display("probe %s: waiting on a busy port, mean of 8: update %.3f, check %.3f",
             name, mean(update_waits), mean(check_waits));
    $display("probe %s: update read by bank%s", name, per_bank(update_reads));
    $display("probe %s: write by bank%s", name, per_bank(writes));
    $display("probe %s: stale check by bank%s", name, per_bank(checks));
    $display("probe %s: macro enable by bank%s", name, per_bank(enables));
    $display("probe %s: update waiting on a busy port by bank%s", name, per_bank(update_waits));
    $display("probe %s: check waiting on a busy port by bank%s", name, per_bank(check_waits));
    $display("probe %s: drain phase share: drain %.3f (finished %.3f), wait %.3f, settle %.3f; chunk reads %.3f a cycle; every egress FIFO empty %.3f",
             name, phase_cycles[0] / c, finished_cycles / c, phase_cycles[1] / c, phase_cycles[2] / c, chunk_reads / c, 1.0 - egress_busy / c);
    $display("probe %s: drain with nothing to check %.3f; checks held for egress room %.3f a bank; %.2f entries a chunk read; macro models: vertex enables %.3f, pool enables %.3f a cycle",
             name, starved / c, room_waits / (8.0 * c), chunks > 0 ? chunk_entries / real'(chunks) : 0.0,
             (macro_enables(64) - vertex_enables_start) / (8.0 * c), (macro_enables(128) - pool_enables_start) / (4.0 * c));
    $display("probe %s: base advances %0d, pulses %0d, %.1f cycles and %.1f issues a base; ingress held for the pool %.3f, some ingress ready low %.3f",
             name, advances, pulses, advances > 0 ? c / advances : 0.0, advances > 0 ? issued_count / real'(advances) : 0.0,
             hold_cycles / c, ready_low / c);
    if (advances > 0)
      $display("probe %s: cycles a base: deciding %.1f, waiting for the old epoch %.1f, settling %.1f, walk starved %.1f",
               name, finished_cycles / real'(advances), phase_cycles[1] / real'(advances), phase_cycles[2] / real'(advances),
               starved / real'(advances));
  endfunction

  initial begin
    clear();
    was_measuring = 0;
    last_base = 0;
  end

  always @(posedge clk) begin
    bit measuring;
    measuring = $root.delta_scheduler_tb.measuring;
    if (measuring && !was_measuring)
      clear();
    if (!measuring && was_measuring)
      report($root.delta_scheduler_tb.window_name);
    was_measuring = measuring;
    if (measuring) begin
      cycles++;
      for (int b = 0; b < 8; b++) begin
        update_reads[b] += bank_valid[b] && bank_ready[b];
        update_waits[b] += bank_valid[b] && !bank_ready[b];
        writes[b] += write_valid[b];
        checks[b] += check_valid[b] && check_ready[b];
        check_waits[b] += check_valid[b] && !check_ready[b];
        enables[b] += store_enable[b];
        macro_writes[b] += store_enable[b] && store_write[b];
        live_results += check_result_valid[b] && check_result_live[b];
      end
      filed_count += filed[0] + filed[1];
      for (int p = 0; p < 4; p++) begin
        stale_count += stale[2 * p +: 2];
        cancel_count += cancelled[4 * p +: 4];
        issued_count += issued[p];
        accepted_count += accepted[p];
      end
      phase_cycles[drain_phase]++;
      finished_cycles += drain_phase == 0 && drain_finished;
      egress_busy += egress_empty != 4'hF;
      hold_cycles += pool_hold;
      ready_low += ingress_ready != 4'hF;
      chunk_reads += read_request;
      advances += base_bucket != last_base;
      starved += drain_phase == 0 && walk_starved;
      for (int b = 0; b < 8; b++)
        room_waits += queue_head_valid[b] && !check_offer[b];
      chunks += chunk_valid;
      chunk_entries += chunk_valid ? chunk_count : 0;
      pulses += bucket_empty_valid;
    end
    last_base = base_bucket;
  end

endmodule

bind delta_scheduler throughput_probe u_throughput_probe (
  .clk                (clk),
  .accepted           (accepted),
  .bank_valid         (bank_valid),
  .bank_ready         (bank_ready),
  .write_valid        (write_valid),
  .check_valid        (check_valid),
  .check_ready        (check_ready),
  .check_result_valid (check_result_valid),
  .check_result_live  (check_result_live),
  .store_enable       ({u_filter[7].u_bank.store_enable, u_filter[6].u_bank.store_enable,
                        u_filter[5].u_bank.store_enable, u_filter[4].u_bank.store_enable,
                        u_filter[3].u_bank.store_enable, u_filter[2].u_bank.store_enable,
                        u_filter[1].u_bank.store_enable, u_filter[0].u_bank.store_enable}),
  .store_write        ({u_filter[7].u_bank.store_write, u_filter[6].u_bank.store_write,
                        u_filter[5].u_bank.store_write, u_filter[4].u_bank.store_write,
                        u_filter[3].u_bank.store_write, u_filter[2].u_bank.store_write,
                        u_filter[1].u_bank.store_write, u_filter[0].u_bank.store_write}),
  .filed              (filed),
  .stale              (stale),
  .cancelled          (cancelled),
  .issued             (issued),
  .egress_empty       (egress_empty),
  .ingress_ready      (ingress_ready),
  .pool_hold          (pool_hold),
  .drain_phase        (u_drain.phase),
  .drain_finished     (u_drain.finished),
  .read_request       (read_request),
  .chunk_valid        (chunk_valid),
  .base_bucket        (base_bucket),
  .bucket_empty_valid (bucket_empty_valid),
  .walk_starved       (u_drain.pending_a == 6'd0 && u_drain.pending_b == 6'd0 && u_drain.queue_head_valid == 8'd0),
  .queue_head_valid   (u_drain.queue_head_valid),
  .check_offer        (u_drain.offer),
  .chunk_count        (chunk_count)
);
