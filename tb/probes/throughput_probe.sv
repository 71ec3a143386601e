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
  input wire [7:0]  check_urgent,
  input wire [7:0]  replace_read,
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
  input wire        commit,
  input wire        turn,
  input wire        move,
  input wire        committed,
  input wire        parity_waiting,
  input wire        chunk_read,
  input wire        direct_flush,
  input wire        written_flush,
  input wire        chunk_valid,
  input wire [2:0]  chunk_count,
  input wire        bucket_empty_valid,
  input wire        walk_starved,
  input wire [7:0]  queue_head_valid,
  input wire [7:0]  check_offer
);

  longint cycles;
  longint update_reads [8];
  longint replace_reads [8];
  longint writes [8];
  longint checks [8];
  longint urgent_checks [8];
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
  longint egress_busy;
  longint hold_cycles;
  longint ready_low;
  longint chunk_reads;
  longint direct_flushes;
  longint written_flushes;
  longint commits;
  longint turns;
  longint moves;
  longint pulses;
  longint committed_cycles;
  longint parity_cycles;
  longint starved;
  longint starved_committed;
  longint issued_checking;
  longint room_waits;
  longint chunk_entries;
  longint chunks;
  longint vertex_enables_start;
  longint pool_enables_start;
  longint commit_cycle;
  longint turn_cycle;
  longint move_cycle;
  longint commit_to_turn;
  longint turn_to_move;
  longint move_to_commit;
  longint timed_turns;
  longint timed_moves;
  longint timed_commits;
  bit     was_measuring;

  function automatic void clear();
    cycles = 0;
    for (int b = 0; b < 8; b++) begin
      update_reads[b] = 0;
      replace_reads[b] = 0;
      writes[b] = 0;
      checks[b] = 0;
      urgent_checks[b] = 0;
      check_waits[b] = 0;
      update_waits[b] = 0;
      enables[b] = 0;
      macro_writes[b] = 0;
    end
    live_results = 0;
    filed_count = 0;
    stale_count = 0;
    cancel_count = 0;
    issued_count = 0;
    accepted_count = 0;
    egress_busy = 0;
    hold_cycles = 0;
    ready_low = 0;
    chunk_reads = 0;
    direct_flushes = 0;
    written_flushes = 0;
    commits = 0;
    turns = 0;
    moves = 0;
    pulses = 0;
    committed_cycles = 0;
    parity_cycles = 0;
    starved = 0;
    starved_committed = 0;
    issued_checking = 0;
    room_waits = 0;
    chunk_entries = 0;
    chunks = 0;
    commit_cycle = -1;
    turn_cycle = -1;
    move_cycle = -1;
    commit_to_turn = 0;
    turn_to_move = 0;
    move_to_commit = 0;
    timed_turns = 0;
    timed_moves = 0;
    timed_commits = 0;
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

  function automatic longint total(longint counts [8]);
    longint sum;
    sum = 0;
    for (int b = 0; b < 8; b++)
      sum += counts[b];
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
    return total(counts) / (8.0 * cycles);
  endfunction

  function automatic real share(longint count, longint over);
    return over > 0 ? count / real'(over) : 0.0;
  endfunction

  function automatic void report(string name);
    real c;
    c = real'(cycles);
    $display("probe %s: %0d cycles; a cycle accepted %.3f, bank writes %.3f, filed %.3f, stale checks %.3f, live results %.3f, stale %.3f, cancelled %.3f, issued %.3f",
             name, cycles, accepted_count / c, total(writes) / c, filed_count / c, total(checks) / c,
             live_results / c, stale_count / c, cancel_count / c, issued_count / c);
    $display("probe %s: bank port mean of 8: update read %.3f, re-placement read %.3f, write %.3f, stale check %.3f, busy %.3f; macro enable %.3f, macro write %.3f",
             name, mean(update_reads), mean(replace_reads), mean(writes), mean(checks),
             mean(update_reads) + mean(replace_reads) + mean(writes) + mean(checks), mean(enables), mean(macro_writes));
    $display("probe %s: waiting on a busy port, mean of 8: update %.3f, check %.3f; checks ahead of a waiting update for a full queue %.3f",
             name, mean(update_waits), mean(check_waits), mean(urgent_checks));
    $display("probe %s: update read by bank%s", name, per_bank(update_reads));
    $display("probe %s: write by bank%s", name, per_bank(writes));
    $display("probe %s: stale check by bank%s", name, per_bank(checks));
    $display("probe %s: macro enable by bank%s", name, per_bank(enables));
    $display("probe %s: update waiting on a busy port by bank%s", name, per_bank(update_waits));
    $display("probe %s: check waiting on a busy port by bank%s", name, per_bank(check_waits));
    $display("probe %s: drain: checking %.3f, walk starved %.3f (%.3f with a next base committed), next base committed %.3f, old parity held at egress %.3f; issued while checking %.2f",
             name, 1.0 - starved / c, starved / c, starved_committed / c, committed_cycles / c, parity_cycles / c,
             share(issued_checking, cycles - starved));
    $display("probe %s: chunk reads %.3f a cycle, direct flushes %.3f, written flushes %.3f, %.2f entries a chunk; checks held for egress room %.3f a bank; every egress FIFO empty %.3f",
             name, chunk_reads / c, direct_flushes / c, written_flushes / c, share(chunk_entries, chunks),
             room_waits / (8.0 * c), 1.0 - egress_busy / c);
    $display("probe %s: macro models: vertex enables %.3f, pool enables %.3f a cycle; ingress held for the pool %.3f, some ingress ready low %.3f",
             name, (macro_enables(64) - vertex_enables_start) / (8.0 * c), (macro_enables(128) - pool_enables_start) / (4.0 * c),
             hold_cycles / c, ready_low / c);
    $display("probe %s: %0d commits, %0d turns, %0d moves, %0d pulses", name, commits, turns, moves, pulses);
    if (moves > 0)
      $display("probe %s: a base: %.1f cycles, %.1f chunk reads, %.1f direct flushes, %.1f written flushes, %.1f checks, %.1f issues, walk starved %.1f",
               name, c / moves, chunk_reads / real'(moves), direct_flushes / real'(moves), written_flushes / real'(moves),
               total(checks) / real'(moves), issued_count / real'(moves), starved / real'(moves));
    if (timed_commits > 0 && timed_turns > 0 && timed_moves > 0)
      $display("probe %s: a base: move to commit %.1f cycles (%0d), commit to turn %.1f (%0d), turn to move %.1f (%0d)",
               name, move_to_commit / real'(timed_commits), timed_commits, commit_to_turn / real'(timed_turns), timed_turns,
               turn_to_move / real'(timed_moves), timed_moves);
  endfunction

  initial begin
    clear();
    was_measuring = 0;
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
        replace_reads[b] += replace_read[b];
        writes[b] += write_valid[b];
        checks[b] += check_valid[b] && check_ready[b];
        urgent_checks[b] += check_valid[b] && check_ready[b] && check_urgent[b] && bank_valid[b];
        check_waits[b] += check_valid[b] && !check_ready[b];
        enables[b] += store_enable[b];
        macro_writes[b] += store_enable[b] && store_write[b];
        live_results += check_result_valid[b] && check_result_live[b];
        room_waits += queue_head_valid[b] && !check_offer[b];
      end
      filed_count += filed[0] + filed[1];
      for (int p = 0; p < 4; p++) begin
        stale_count += stale[2 * p +: 2];
        cancel_count += cancelled[4 * p +: 4];
        issued_count += issued[p];
        accepted_count += accepted[p];
        if (!walk_starved)
          issued_checking += issued[p];
      end
      egress_busy += egress_empty != 4'hF;
      hold_cycles += pool_hold;
      ready_low += ingress_ready != 4'hF;
      chunk_reads += chunk_read;
      direct_flushes += direct_flush;
      written_flushes += written_flush;
      committed_cycles += committed;
      parity_cycles += parity_waiting;
      starved += walk_starved;
      starved_committed += walk_starved && committed;
      chunks += chunk_valid;
      chunk_entries += chunk_valid ? chunk_count : 0;
      pulses += bucket_empty_valid;

      // step times, each counted once both of its ends lie in the window
      if (commit) begin
        commits++;
        if (move_cycle >= 0) begin
          move_to_commit += cycles - move_cycle;
          timed_commits++;
        end
        commit_cycle = cycles;
      end
      if (turn) begin
        turns++;
        if (commit_cycle >= 0) begin
          commit_to_turn += cycles - commit_cycle;
          timed_turns++;
        end
        turn_cycle = cycles;
      end
      if (move) begin
        moves++;
        if (turn_cycle >= 0) begin
          turn_to_move += cycles - turn_cycle;
          timed_moves++;
        end
        move_cycle = cycles;
      end
    end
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
  .check_urgent       (check_urgent),
  .replace_read       ({u_filter[7].u_bank.replace_read, u_filter[6].u_bank.replace_read,
                        u_filter[5].u_bank.replace_read, u_filter[4].u_bank.replace_read,
                        u_filter[3].u_bank.replace_read, u_filter[2].u_bank.replace_read,
                        u_filter[1].u_bank.replace_read, u_filter[0].u_bank.replace_read}),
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
  .commit             (u_drain.commit),
  .turn               (u_drain.turn),
  .move               (u_drain.move),
  .committed          (u_drain.committed),
  .parity_waiting     (u_drain.offer_parity != u_drain.base_parity),
  .chunk_read         (u_chunk_manager.read_issued),
  .direct_flush       (u_chunk_manager.direct_go),
  .written_flush      (u_chunk_manager.handoff_write_go && u_chunk_manager.head_flush),
  .chunk_valid        (chunk_valid),
  .chunk_count        (chunk_count),
  .bucket_empty_valid (bucket_empty_valid),
  .walk_starved       (u_drain.pending_a == 6'd0 && u_drain.pending_b == 6'd0 && u_drain.queue_head_valid == 8'd0),
  .queue_head_valid   (u_drain.queue_head_valid),
  .check_offer        (u_drain.offer)
);
