// ============================================================================
// ore_sram_256x128.sv    Single-port 256x128 SRAM wrapper
// ============================================================================

module ore_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro idle during scan shift
  logic macro_enable;

  assign macro_enable = enable & ~scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
