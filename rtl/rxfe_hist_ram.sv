// Statistics history of 256 records on the kit's 256x64 SRAM.
module rxfe_hist_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // The macro output is registered before any logic sees it because its
  // clock-to-output is long. The macro holds its output between reads, and the
  // register needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
