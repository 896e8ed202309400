// Tap preset table of 64 words on the kit's 64x28 SRAM.
module rxfe_preset_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic [27:0] macro_data;

  fakeram7_64x28 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // registered like the snapshot buffers, the macro holds its output between reads
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
