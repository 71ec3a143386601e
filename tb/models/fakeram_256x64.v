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

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  int index;

  initial
    index = macro_activity::enroll($sformatf("%m"), 64);

  // a write replaces the word and returns the old one
  always @(posedge clk) begin
    if (ce_in) begin
      macro_activity::enables[index]++;
      macro_activity::rows[index] = addr_in;
      if (we_in) begin
        macro_activity::writes[index]++;
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
