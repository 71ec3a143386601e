module chunk_pool_ram (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // chip enable off during scan shift
  wire chip_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
