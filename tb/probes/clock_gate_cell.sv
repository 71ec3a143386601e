// behavioural clock gate for builds outside sign-off, which supplies the kit's
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic open_gate;

  always_latch
    if (!CLK)
      open_gate = ENA | SE;

  assign GCLK = CLK & open_gate;

endmodule
