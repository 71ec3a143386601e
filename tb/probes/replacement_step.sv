// measurement top, not a test: one update far beyond the window sent to an idle slice, timed from its
// acceptance to its issue, with the slice's own count of the entries filed again (REPLACED)
`timescale 1ns/1ps
module replacement_step_probe;
  parameter int BUCKET_COUNT = 32;
  parameter int WIDTH_LOG2 = 16;
  parameter logic [31:0] DISTANCE = 32'hFFFF_FFFE;
  parameter logic [15:0] VERTEX = 16'd5;

  logic clk = 0, pclk = 0, rst_n = 0, presetn = 0;
  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  logic [3:0] ingress_valid = 0, ingress_ready, egress_valid, egress_ready = 4'hF;
  logic [47:0] ingress_data = '0;
  logic [47:0] egress_data [4];
  logic bucket_empty_valid;
  logic [30:0] bucket_empty_index;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0, apb_pready, apb_pslverr;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0, apb_prdata;
  logic [7:0] scan_out;

  delta_scheduler #(.BUCKET_COUNT(BUCKET_COUNT)) dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .ingress0_valid(ingress_valid[0]), .ingress0_ready(ingress_ready[0]), .ingress0_data(ingress_data),
    .ingress1_valid(ingress_valid[1]), .ingress1_ready(ingress_ready[1]), .ingress1_data(48'h0),
    .ingress2_valid(ingress_valid[2]), .ingress2_ready(ingress_ready[2]), .ingress2_data(48'h0),
    .ingress3_valid(ingress_valid[3]), .ingress3_ready(ingress_ready[3]), .ingress3_data(48'h0),
    .egress0_valid(egress_valid[0]), .egress0_ready(egress_ready[0]), .egress0_data(egress_data[0]),
    .egress1_valid(egress_valid[1]), .egress1_ready(egress_ready[1]), .egress1_data(egress_data[1]),
    .egress2_valid(egress_valid[2]), .egress2_ready(egress_ready[2]), .egress2_data(egress_data[2]),
    .egress3_valid(egress_valid[3]), .egress3_ready(egress_ready[3]), .egress3_data(egress_data[3]),
    .bucket_empty_valid(bucket_empty_valid), .bucket_empty_index(bucket_empty_index),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out));

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // inputs change and outputs are read a tenth of a period after the rising edge, away from it
  task automatic tick();
    @(posedge clk);
    #0.1176;
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    @(posedge pclk); #1;
    apb_psel = 1; apb_penable = 0; apb_pwrite = write; apb_paddr = address; apb_pwdata = wdata;
    @(posedge pclk); #1;
    apb_penable = 1;
    do begin
      @(posedge pclk); #1;
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel = 0; apb_penable = 0;
  endtask

  initial begin
    logic [31:0] value, replaced, clamped, base;
    bit error;
    longint accepted, issued;
    #100 rst_n = 1; presetn = 1;
    wait (ingress_ready[0]);
    // the APB slave sees the end of the initialization through a two-stage synchronizer
    repeat (4) @(posedge pclk);
    apb(1, 12'h004, WIDTH_LOG2, value, error);
    if (error) $fatal(1, "probe: the CONFIG write of %0d ended with an error", WIDTH_LOG2);
    tick();
    ingress_data = {DISTANCE, VERTEX};
    ingress_valid[0] = 1;
    do tick(); while (!ingress_ready[0]);
    accepted = cycle;
    ingress_valid[0] = 0;
    do tick(); while (egress_valid == 0);
    issued = cycle;
    for (int port = 0; port < 4; port++)
      if (egress_valid[port] && egress_data[port] != {DISTANCE, 5'b0, VERTEX[10:0]})
        $fatal(1, "probe: port %0d issued %h", port, egress_data[port]);
    repeat (200) tick();
    apb(0, 12'h044, 0, replaced, error);
    apb(0, 12'h03C, 0, clamped, error);
    apb(0, 12'h00C, 0, base, error);
    $display("replacement step: N %0d, width 2**%0d, distance %h to bucket %0d: %0d cycles from acceptance to issue, REPLACED %0d, CLAMPED %0d, BASE %0d, %.1f cycles a step",
             BUCKET_COUNT, WIDTH_LOG2, DISTANCE, DISTANCE >> WIDTH_LOG2, issued - accepted, replaced, clamped, base,
             real'(issued - accepted) / real'(replaced));
    $finish;
  end

  initial begin
    #200ms $fatal(1, "probe: no issue within 200 ms");
  end
endmodule
