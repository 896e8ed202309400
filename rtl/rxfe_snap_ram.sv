// Snapshot buffer of 256 input words on the kit's 256x32 SRAM.
module rxfe_snap_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // The macro's clock-to-output is long and it sits at the far end of the
  // partition, so its output is registered here before any logic sees it.
  // The macro holds its output between reads, so the register needs no enable.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
