`timescale 1ns/1ps

module scan_shift_tb;

  localparam chains = 8;
  localparam spare_bits = 128;
  localparam history_size = 65536;
  localparam seed_value = 32'h5ca7_0001;

  reg          tester_clock = 1'b0;
  reg          scan_en = 1'b1;
  reg  [7:0]   scan_in = 8'b0;
  wire [7:0]   scan_out;

  wire [3:0]   ingress_ready;
  wire [3:0]   egress_valid;
  wire [191:0] egress_data;
  wire         bucket_empty_valid;
  wire [30:0]  bucket_empty_index;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // one tester clock on both clocks, resets inactive, data and ready inputs at 0
  delta_scheduler dut (
    .clk(tester_clock), .rst_n(1'b1), .pclk(tester_clock), .presetn(1'b1),
    .ingress0_valid(1'b0), .ingress0_ready(ingress_ready[0]), .ingress0_data(48'b0),
    .ingress1_valid(1'b0), .ingress1_ready(ingress_ready[1]), .ingress1_data(48'b0),
    .ingress2_valid(1'b0), .ingress2_ready(ingress_ready[2]), .ingress2_data(48'b0),
    .ingress3_valid(1'b0), .ingress3_ready(ingress_ready[3]), .ingress3_data(48'b0),
    .egress0_valid(egress_valid[0]), .egress0_ready(1'b0), .egress0_data(egress_data[47:0]),
    .egress1_valid(egress_valid[1]), .egress1_ready(1'b0), .egress1_data(egress_data[95:48]),
    .egress2_valid(egress_valid[2]), .egress2_ready(1'b0), .egress2_data(egress_data[143:96]),
    .egress3_valid(egress_valid[3]), .egress3_ready(1'b0), .egress3_data(egress_data[191:144]),
    .bucket_empty_valid(bucket_empty_valid), .bucket_empty_index(bucket_empty_index),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0),
    .apb_pwdata(32'b0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  reg [31:0] lengths [0:chains-1];
  reg [7:0]  history [0:history_size-1];
  integer    mismatches [0:chains-1];
  integer    unknowns [0:chains-1];
  integer    first_mismatch [0:chains-1];

  integer seed;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  reg     expected;
  reg     observed;
  reg [31:0] random_word;
  reg [4095:0] lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL shift: no +lengths= file");
      $finish;
    end
    $readmemh(lengths_file, lengths);

    cycles = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      if (lengths[chain] === 32'bx)
        lengths[chain] = 0;
      if (lengths[chain] + spare_bits > cycles)
        cycles = lengths[chain] + spare_bits;
    end
    if (cycles > history_size) begin
      $display("FAIL shift: %0d cycles exceed the pattern store of %0d", cycles, history_size);
      $finish;
    end
    $display("shift: %0d cycles, seed %h", cycles, seed_value);

    // tester cycle: inputs change early in the low phase, outputs are strobed
    // just before the rising edge
    seed = seed_value;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1;
      random_word = $random(seed);
      history[cycle] = random_word[23:16];
      scan_in = history[cycle];
      #3;
      for (chain = 0; chain < chains; chain = chain + 1) begin
        if (lengths[chain] > 0 && cycle >= lengths[chain]) begin
          expected = history[cycle - lengths[chain]][chain] ^ lengths[chain][0];
          observed = scan_out[chain];
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
          if (observed === 1'bx || observed === 1'bz)
            unknowns[chain] = unknowns[chain] + 1;
        end
      end
      #1 tester_clock = 1'b1;
      #5 tester_clock = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      if (lengths[chain] == 0) begin
        $display("chain %0d length unknown, not shifted", chain);
        $display("FAIL shift chain %0d: no length from the scan file", chain);
        failed = failed + 1;
      end
      else begin
        $display("chain %0d length %0d bits %0d mismatches %0d unknown %0d",
                 chain, lengths[chain], cycles - lengths[chain], mismatches[chain], unknowns[chain]);
        if (mismatches[chain] > 0) begin
          $display("FAIL shift chain %0d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                   chain, mismatches[chain], cycles - lengths[chain], unknowns[chain], first_mismatch[chain]);
          failed = failed + 1;
        end
      end
    end
    $display("shift %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
