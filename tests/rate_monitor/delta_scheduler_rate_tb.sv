`timescale 1ns/1ps

// The top-level testbench with a monitor of the specification's sustained
// rate: two updates accepted and two vertices issued a cycle, with uniformly
// spread IDs. The testbench measures its sustained workload (+test=workload)
// and its small-base workload (the last window of +test=throughput) over a
// window and prints the rates, and judges only the window's supply. The
// monitor judges the rates of those two windows from the testbench's own
// window counts, as the testbench's window line prints them, and ends the run
// with BENCH FAIL below 2.0 accepted or 2.0 issued a cycle. Both tests must
// reach their window. Every other test runs unchanged.
module delta_scheduler_rate_tb;

  localparam real SUSTAINED_RATE = 2.0;

  delta_scheduler_tb u_tb ();

  int judged = 0;

  function automatic bit judged_window(string name);
    return name == "workload" || name == "small base";
  endfunction

  function automatic bit needs_window(string test);
    return test == "workload" || test == "throughput";
  endfunction

  // the testbench lowers measuring as it closes a window, with its counts final
  always @(negedge u_tb.measuring) begin
    if (judged_window(u_tb.window_name)) begin
      real cycles;
      real accepted;
      real issued;
      cycles = real'(u_tb.bench_cycle - u_tb.window_start);
      accepted = cycles > 0 ? real'(u_tb.window_accepted) / cycles : 0.0;
      issued = cycles > 0 ? real'(u_tb.window_issued) / cycles : 0.0;
      judged++;
      if (accepted < SUSTAINED_RATE || issued < SUSTAINED_RATE) begin
        $display("BENCH FAIL rate monitor, window %s: %.3f accepted and %.3f issued a cycle over %0d cycles, below the sustained rate of %.1f each",
                 u_tb.window_name, accepted, issued, u_tb.bench_cycle - u_tb.window_start, SUSTAINED_RATE);
        $finish;
      end else begin
        $display("rate monitor, window %s: %.3f accepted and %.3f issued a cycle over %0d cycles, at least %.1f each",
                 u_tb.window_name, accepted, issued, u_tb.bench_cycle - u_tb.window_start, SUSTAINED_RATE);
      end
    end
  end

  final begin
    if (needs_window(u_tb.test) && judged == 0)
      $display("BENCH FAIL rate monitor: test=%s ended without its measurement window", u_tb.test);
  end

endmodule
