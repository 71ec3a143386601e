`timescale 1ns/1ps

`define scan_cells(vt, base) \
  SDFHx1_ASAP7_75t_``vt flop_x1_``vt (.QN(flop_qn[base + 0]), .D(data), .SE(enable), .SI(scan), .CLK(clock)); \
  SDFHx2_ASAP7_75t_``vt flop_x2_``vt (.QN(flop_qn[base + 1]), .D(data), .SE(enable), .SI(scan), .CLK(clock)); \
  SDFHx3_ASAP7_75t_``vt flop_x3_``vt (.QN(flop_qn[base + 2]), .D(data), .SE(enable), .SI(scan), .CLK(clock)); \
  SDFHx4_ASAP7_75t_``vt flop_x4_``vt (.QN(flop_qn[base + 3]), .D(data), .SE(enable), .SI(scan), .CLK(clock)); \
  DLLx1_ASAP7_75t_``vt latch_``vt (.Q(latch_q[base / 4]), .D(scan), .CLK(clock)); \
  ICGx1_ASAP7_75t_``vt gate_``vt (.GCLK(gated[base / 4]), .ENA(data), .SE(enable), .CLK(clock)); \
  BUFx2_ASAP7_75t_``vt buffer_``vt (.Y(buffered[base / 4]), .A(scan));

module cell_check_tb;

  reg clock = 1'b0;
  reg data = 1'b0;
  reg enable = 1'b1;
  reg scan = 1'b0;

  wire [11:0] flop_qn;
  wire [2:0]  latch_q;
  wire [2:0]  gated;
  wire [2:0]  buffered;

  `scan_cells(L, 0)
  `scan_cells(SL, 4)
  `scan_cells(R, 8)

  // a two-flop chain whose second clock runs through eight zero-delay buffers, as behind a clock tree
  localparam tree_depth = 8;
  wire [tree_depth:0] tree;
  wire late_clock = tree[tree_depth];
  wire launch_qn;
  wire capture_qn;
  assign tree[0] = clock;
  genvar level;
  generate
    for (level = 0; level < tree_depth; level = level + 1) begin : g_tree
      BUFx2_ASAP7_75t_L tree_buffer (.Y(tree[level + 1]), .A(tree[level]));
    end
  endgenerate
  SDFHx1_ASAP7_75t_L launch (.QN(launch_qn), .D(1'b0), .SE(1'b1), .SI(scan), .CLK(clock));
  SDFHx1_ASAP7_75t_L capture (.QN(capture_qn), .D(1'b0), .SE(1'b1), .SI(launch_qn), .CLK(late_clock));

  integer errors = 0;
  integer step;
  reg [11:0] previous;
  reg        launched;

  task check(input [80*8-1:0] what, input [31:0] observed, input [31:0] wanted);
    if (observed !== wanted) begin
      $display("FAIL cells: %0s is %b, expected %b at %t", what, observed, wanted, $time);
      errors = errors + 1;
    end
  endtask

  initial begin
    for (step = 0; step < 16; step = step + 1) begin
      data = step[1];
      scan = step[0] ^ step[2];
      enable = step < 8;

      // latch and clock gate in the low phase
      #2;
      check("DLLx1 Q while its clock is low", latch_q, {3{scan}});
      check("BUFx2 Y", buffered, {3{scan}});
      check("ICGx1 GCLK while CLK is low", gated, 3'b000);

      // the flop output must keep its old value at the edge and take the new one after the delay
      #3;
      previous = flop_qn;
      launched = launch_qn;
      clock = 1'b1;
      #0.001;
      if (step > 0)
        check("SDFH QN just after the edge", flop_qn, previous);
      #0.1;
      check("SDFH QN after the edge", flop_qn, {12{~(enable ? scan : data)}});
      check("ICGx1 GCLK while CLK is high", gated, {3{enable | data}});
      if (step > 0)
        check("SDFH QN behind a delayed clock", capture_qn, {~launched});
      scan = ~scan;
      #1;
      check("DLLx1 Q while its clock is high", latch_q, {3{~scan}});
      #3.9;
      clock = 1'b0;
    end
    $display("cells %s: %0d errors", errors ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
