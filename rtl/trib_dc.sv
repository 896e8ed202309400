// DC removal of one tributary against a running mean, stage 6.
module trib_dc
  import rxfe_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic [3:0][FIR_BITS-1:0] in_data,
  input  logic [FIR_BITS-1:0]      in_word_mean,
  input  logic                     dc_enable,
  input  logic [3:0]               dc_shift,
  output logic                     out_valid,
  output logic                     out_start,
  output logic [3:0][FIR_BITS-1:0] out_data,
  output logic [FIR_BITS-1:0]      dc_mean
);

  localparam int ACC_BITS = 24;
  localparam int FRACTION = 10;

  function automatic logic [FIR_BITS-1:0] saturate(input logic signed [FIR_BITS:0] value);
    if (value > (FIR_BITS + 1)'(2 ** (FIR_BITS - 1) - 1))
      return {1'b0, {(FIR_BITS - 1){1'b1}}};
    else if (value < -(FIR_BITS + 1)'(2 ** (FIR_BITS - 1)))
      return {1'b1, {(FIR_BITS - 1){1'b0}}};
    else
      return value[FIR_BITS-1:0];
  endfunction

  // RUNNING MEAN
  // DC_SHIFT is copied next to the loop, because its fanout into the shifter
  // would otherwise start the loop's path from the register file.
  logic [3:0]                   shift;
  logic signed [ACC_BITS-1:0]   dc_acc;
  logic signed [ACC_BITS:0]     difference;
  logic signed [ACC_BITS-1:0]   step;
  logic signed [ACC_BITS-1:0]   acc_next;

  assign dc_mean = dc_acc[ACC_BITS-1:FRACTION];

  assign difference = (ACC_BITS + 1)'($signed({in_word_mean, {FRACTION{1'b0}}})) - (ACC_BITS + 1)'(dc_acc);
  assign step = ACC_BITS'(difference >>> shift);
  assign acc_next = dc_acc + step;

  always_ff @(posedge clk) begin
    if (reset)
      shift <= 4'd8;
    else
      shift <= dc_shift;
  end

  // one-cycle loop, closed on valid words only
  always_ff @(posedge clk) begin
    if (reset)
      dc_acc <= '0;
    else if (in_valid)
      dc_acc <= dc_enable ? acc_next : '0;
  end

  // SUBTRACT
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      out_data[s] <= saturate((FIR_BITS + 1)'($signed(in_data[s])) - (FIR_BITS + 1)'($signed(dc_mean)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_valid & in_start;
    end
  end

endmodule
