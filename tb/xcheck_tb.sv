`timescale 1ns/1ps

module xcheck_tb;
  import rxfe_pkg::*;

  localparam real CLK_HALF_NS = 0.470588;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 0.37;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_RESET_SETTLE = 2;   // pclk edges for the synchronous resets behind the synchronizer
  localparam int RUN_CYCLES = 50;
  localparam int WORD_START = 8;
  localparam int WORD_COUNT = 16;
  localparam int APB_TIMEOUT = 256;
  localparam logic [31:0] ID_VALUE = 32'h5258_0000 + TAPS;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_block_start = 1'b0;
  logic [159:0] out_data;
  logic         out_valid;
  logic [15:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  rxfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_block_start (in_block_start),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pprot          (pprot),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // RESULTS
  int errors = 0;
  int reports = 0;

  initial
    $timeformat(-9, 3, " ns", 0);

  task automatic report(input string message);
    errors++;
    if (reports < 20)
      $display("ERROR %t: %s", $realtime, message);
    reports++;
  endtask

  // CORE SIDE CHECKS
  logic core_armed = 1'b0;
  int   valid_words = 0;

  always @(negedge clk) begin
    if (core_armed) begin
      if ($isunknown(out_valid))
        report($sformatf("out_valid is %b", out_valid));
      else if (!rst_n && out_valid)
        report("out_valid high while rst_n is low");
      else if (out_valid) begin
        valid_words++;
        if ($isunknown(out_data))
          report($sformatf("out_data is %h with out_valid", out_data));
        else if (out_data !== '0)
          report($sformatf("out_data is %h for zero input", out_data));
      end
    end
  end

  // APB SIDE CHECKS
  logic apb_armed = 1'b0;

  always @(negedge pclk) begin
    if (apb_armed) begin
      if ($isunknown(pready))
        report($sformatf("pready is %b", pready));
      if ($isunknown(pslverr))
        report($sformatf("pslverr is %b", pslverr));
      if (pready === 1'b1 && psel && penable && !pwrite && $isunknown(prdata))
        report($sformatf("prdata is %h with pready", prdata));
    end
  end

  // APB READ
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int cycles;

    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    pstrb = '0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;

    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (pready !== 1'b1)
      report($sformatf("read of %h not ended after %0d pclk cycles", address, APB_TIMEOUT));
    data = prdata;
    error = pslverr;

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // RESET
  // The checks are armed from this schedule rather than from the reset pins, so
  // a reset that is never driven still leaves them armed. out_valid falls with
  // rst_n, and the APB outputs follow the synchronous resets behind the
  // synchronizer of presetn.
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_armed = 1'b1;

    repeat (APB_RESET_SETTLE)
      @(posedge pclk);
    apb_armed = 1'b1;

    repeat (APB_RESET_CYCLES - APB_RESET_SETTLE)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  end

  // STIMULUS
  // Zero words with in_valid pass the data path once the reset has ended, so
  // out_data is seen with out_valid high.
  logic [31:0] id_read;
  logic        id_error;

  initial begin
    #1;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      in_valid = (cycle >= WORD_START && cycle < WORD_START + WORD_COUNT);
      @(negedge clk);
    end
    in_valid = 1'b0;

    // The APB side learns the end of the core reset through a two-flop synchronizer.
    repeat (4)
      @(posedge pclk);
    apb_read(16'h0000, id_read, id_error);
    if (id_error !== 1'b0)
      report($sformatf("ID read ended with pslverr %b", id_error));
    else if (id_read !== ID_VALUE)
      report($sformatf("ID reads %h, expected %h", id_read, ID_VALUE));
    else
      $display("ID %h", id_read);

    repeat (4)
      @(posedge pclk);

    if (valid_words != WORD_COUNT)
      report($sformatf("%0d words left with out_valid, expected %0d", valid_words, WORD_COUNT));
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
