// icarus cannot elaborate the package, so its four-state checks leave the
// activity out with NO_MACRO_ACTIVITY
`ifndef NO_MACRO_ACTIVITY
`ifndef MACRO_ACTIVITY
`define MACRO_ACTIVITY
// chip-enable and write cycles of every macro model, and the row of its
// last access, for the bench to read; each instance enrolls under its own
// hierarchical name and word width
package macro_activity;
  string  names [$];
  int     widths [$];
  longint enables [$];
  longint writes [$];
  int     rows [$];

  function automatic int enroll(string name, int width);
    names.push_back(name);
    widths.push_back(width);
    enables.push_back(0);
    writes.push_back(0);
    rows.push_back(-1);
    return names.size() - 1;
  endfunction
endpackage
`endif
`endif

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

`ifndef NO_MACRO_ACTIVITY
  int index;

  initial
    index = macro_activity::enroll($sformatf("%m"), 128);
`endif

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
`ifndef NO_MACRO_ACTIVITY
      macro_activity::enables[index] = macro_activity::enables[index] + 1;
      macro_activity::rows[index] = addr_in;
`endif
      if (we_in) begin
`ifndef NO_MACRO_ACTIVITY
        macro_activity::writes[index] = macro_activity::writes[index] + 1;
`endif
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
