// ============================================================================
// withdrawn_netlist.v : bank tile netlist on the withdrawn memory
// ============================================================================

module withdrawn_bank (clk, address, write_data, write, read_data);
  input clk;
  input [7:0] address;
  input [63:0] write_data;
  input write;
  output [63:0] read_data;

  fakeram_256x64 window_ram (
    .clk(clk),
    .addr_in(address),
    .wd_in(write_data),
    .w_mask_in({64{1'b1}}),
    .we_in(write),
    .ce_in(1'b1),
    .rd_out(read_data)
  );
endmodule
