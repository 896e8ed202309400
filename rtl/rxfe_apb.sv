// APB4 slave on the APB clock, ahead of the crossing to the core.
module rxfe_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        apb_rst_n,
  output logic        request_start,
  output logic        request_finish,
  output logic [15:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_in_reset
);

  rxfe_reset_sync u_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // TRANSFER
  // The access phase waits with PREADY low until the core acknowledges. A core
  // in reset ends the transfer after one wait state with PSLVERR.
  logic waiting;
  logic refused;
  logic selected;

  assign selected = psel & penable & ~pready & ~waiting;
  assign request_start = selected & ~core_in_reset & ~acknowledge;
  assign request_finish = waiting & (acknowledge | core_in_reset);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      pready <= 1'b0;
      refused <= 1'b0;
    end else begin
      pready <= (selected & core_in_reset) | request_finish;
      refused <= (selected & core_in_reset) | (waiting & ~acknowledge & core_in_reset);
      if (request_start)
        waiting <= 1'b1;
      else if (request_finish)
        waiting <= 1'b0;
    end
  end

  assign request_address = paddr;
  assign request_write = pwrite;
  assign request_wdata = pwdata;
  assign request_strobe = pstrb;

  // A refused read returns 0. The response register keeps the previous read's
  // data when the core refuses a transfer without starting it.
  assign prdata = (refused | response_error) ? '0 : response_rdata;
  assign pslverr = pready & (refused | response_error);

endmodule
