// ============================================================================
// mrt_context_ram.sv : transfer context memory of one bank
// ============================================================================

module mrt_context_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 rows (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
