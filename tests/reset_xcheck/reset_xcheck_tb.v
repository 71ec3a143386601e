`timescale 1ns/1ps

module reset_xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // inputs idle, data left unknown on purpose
  reg  [3:0]   ingress_valid = 4'b0;
  reg  [191:0] ingress_data;
  reg  [3:0]   egress_ready = 4'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in;

  wire [3:0]   ingress_ready;
  wire [3:0]   egress_valid;
  wire [191:0] egress_data;
  wire         bucket_empty_valid;
  wire [30:0]  bucket_empty_index;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  delta_scheduler dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .ingress0_valid(ingress_valid[0]), .ingress0_ready(ingress_ready[0]), .ingress0_data(ingress_data[47:0]),
    .ingress1_valid(ingress_valid[1]), .ingress1_ready(ingress_ready[1]), .ingress1_data(ingress_data[95:48]),
    .ingress2_valid(ingress_valid[2]), .ingress2_ready(ingress_ready[2]), .ingress2_data(ingress_data[143:96]),
    .ingress3_valid(ingress_valid[3]), .ingress3_ready(ingress_ready[3]), .ingress3_data(ingress_data[191:144]),
    .egress0_valid(egress_valid[0]), .egress0_ready(egress_ready[0]), .egress0_data(egress_data[47:0]),
    .egress1_valid(egress_valid[1]), .egress1_ready(egress_ready[1]), .egress1_data(egress_data[95:48]),
    .egress2_valid(egress_valid[2]), .egress2_ready(egress_ready[2]), .egress2_data(egress_data[143:96]),
    .egress3_valid(egress_valid[3]), .egress3_ready(egress_ready[3]), .egress3_data(egress_data[191:144]),
    .bucket_empty_valid(bucket_empty_valid), .bucket_empty_index(bucket_empty_index),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  wire [15:0] control = {ingress_ready, egress_valid, bucket_empty_valid, apb_pready, apb_pslverr, scan_out[0], 4'b0};

  integer cycle;
  integer unknown_cycles;

  // reset at the specified minimum length, 40 ns
  initial begin
    unknown_cycles = 0;
    #40.5;
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // control outputs are judged from the first clk edge after the
  // synchronizers have passed the reset, and on to the end of initialization
  initial begin
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (cycle >= 4 && ^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("unknown control output at cycle %0d: ingress_ready=%b egress_valid=%b bucket_empty_valid=%b pready=%b pslverr=%b scan_out=%b",
                   cycle, ingress_ready, egress_valid, bucket_empty_valid, apb_pready, apb_pslverr, scan_out);
      end
    end
    if (unknown_cycles == 0)
      $display("RESET XCHECK PASS: no control output unknown in %0d cycles after reset", cycle - 4);
    else
      $display("RESET XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
