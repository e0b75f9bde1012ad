// ============================================================================
// mrt_window_ram.sv : arrival window memory of one bank
// ============================================================================

module mrt_window_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_low;
  logic        enable_high;
  logic        select_high;
  logic [63:0] data_low;
  logic [63:0] data_high;

  // ---------------------------------------------------------------- depth split
  assign enable_low = enable & ~row[7];
  assign enable_high = enable & row[7];

  fakeram7_128x64 rows_low (
    .rd_out  (data_low),
    .addr_in (row[6:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable_low)
  );

  fakeram7_128x64 rows_high (
    .rd_out  (data_high),
    .addr_in (row[6:0]),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable_high)
  );

  // ---------------------------------------------------------------- depth mux
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      select_high <= row[7];
    end
  end

  assign read_data = select_high ? data_high : data_low;

endmodule
