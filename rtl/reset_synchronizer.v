module reset_synchronizer (
  input  wire clk,
  input  wire rst_n,
  output reg  reset
);

  reg first_stage;

  // both edges of the raw reset pass two stages, so the clock must run
  // for assertion as well as for release
  always @(posedge clk) begin
    first_stage <= ~rst_n;
    reset       <= first_stage;
  end

endmodule
