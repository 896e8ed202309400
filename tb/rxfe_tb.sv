module rxfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rxfe_pkg::*;

  // BENCH SETTINGS
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.719;  // keeps pclk edges off the clk grid
  localparam real APB_DRIVE_NS = 1.0;
  localparam int LATENCY_LIMIT = 20;
  localparam int APB_TIMEOUT = 256;  // pclk cycles in the access phase
  localparam int PAUSE_IDLE = 400;
  localparam int GROUP_IDLE = 32;
  localparam int TAIL_IDLE = 1000;
  localparam int MAX_REPORTS = 40;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0008;
  localparam logic [15:0] EMA_SHIFT = 16'h000C;
  localparam logic [15:0] GS_SCALE = 16'h0010;
  localparam logic [15:0] POWER_FLOOR = 16'h0014;
  localparam logic [15:0] COEF = 16'h0140;
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] AGC_TARGET = 16'h000C;
  localparam logic [15:0] AGC_GAIN = 16'h0014;
  localparam logic [15:0] PRESET_LOAD = 16'h0020;
  localparam logic [15:0] TAP0 = 16'h0040;
  localparam logic [15:0] TARGET0 = 16'h0080;
  localparam logic [15:0] PRESET_TABLE = 16'h0400;

  function automatic logic [15:0] lane(input int t, input logic [15:0] offset);
    return 16'h4000 + 16'(t) * 16'h1000 + offset;
  endfunction

  // DUT
  logic clk = 0;
  logic rst_n = 1;
  logic [127:0] in_data = '0;
  logic in_valid = 0;
  logic in_block_start = 0;
  logic [159:0] out_data;
  logic out_valid;
  logic pclk = 0;
  logic presetn = 1;
  logic [15:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  rxfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_block_start(in_block_start),
    .out_data(out_data),
    .out_valid(out_valid),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The clock period comes from a plusarg, so every delay below is a run-time value.
  /* verilator lint_off ZERODLY */
  real period_ns = 0.941176;
  real drive_ns = 0.094;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // VERDICT
  string test_name = "";
  int errors = 0;
  string first_error = "";

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  function automatic void report(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= MAX_REPORTS)
      $display("[%0t] ERROR %s", $time, message);
    else if (errors == MAX_REPORTS + 1)
      $display("[%0t] ERROR further errors are counted but not printed", $time);
  endfunction

  event never;

  task automatic fatal(input string message);
    report(message);
    finish_run();
    @(never);
  endtask

  task automatic start_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fatal($sformatf("watchdog expired after %0.0f ns", limit_ns));
      end
    join_none
  endtask

  // CASE FILES
  typedef logic [159:0] line_t;

  string case_dir = "tests/cases";
  line_t stim[$];
  line_t apb[$];
  line_t expected[$];
  int group_count;
  bit poll_listed[logic [47:0]];
  bit poll_seen[logic [47:0]];
  int poll_count[logic [15:0]];
  logic [15:0] poll_addrs[$];

  function automatic bit is_hex(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Every line must hold exactly the given number of hex digits, so a truncated
  // or reformatted file fails here rather than feeding zeros to the DUT.
  task automatic read_hex(input string ext, input int digits, output line_t lines[$]);
    string path = {case_dir, "/", test_name, ".", ext};
    string text;
    int fd;
    int number = 0;
    line_t value;
    lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    while ($fgets(text, fd) > 0) begin
      number++;
      while (text.len() > 0 && (text[text.len()-1] == "\n" || text[text.len()-1] == "\r" || text[text.len()-1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0)
        continue;
      if (text.len() != digits)
        fatal($sformatf("%s line %0d has %0d characters, %0d hex digits expected", path, number, text.len(), digits));
      for (int i = 0; i < text.len(); i++)
        if (!is_hex(text[i]))
          fatal($sformatf("%s line %0d is not hexadecimal", path, number));
      if ($sscanf(text, "%h", value) != 1)
        fatal($sformatf("%s line %0d does not parse", path, number));
      lines.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    line_t lengths[$];
    line_t vals[$];
    int length_lines = (test_name == "bus") ? 5 : 4;

    read_hex("len", 8, lengths);
    if (lengths.size() != length_lines)
      fatal($sformatf("%s.len has %0d lines, %0d expected", test_name, lengths.size(), length_lines));
    read_hex("stim", 33, stim);
    read_hex("apb", 13, apb);
    read_hex("exp", 40, expected);
    group_count = int'(lengths[3]);
    if (stim.size() != int'(lengths[0]) || apb.size() != int'(lengths[1]) || expected.size() != int'(lengths[2]))
      fatal($sformatf("%s.len gives %0d/%0d/%0d lines, the files have %0d/%0d/%0d", test_name,
                      lengths[0], lengths[1], lengths[2], stim.size(), apb.size(), expected.size()));
    if (group_count < 1)
      fatal($sformatf("%s.len gives no APB group", test_name));

    if (test_name == "bus") begin
      read_hex("vals", 13, vals);
      if (vals.size() != int'(lengths[4]) || vals.size() == 0)
        fatal($sformatf("bus.vals has %0d lines, bus.len gives %0d", vals.size(), lengths[4]));
      foreach (vals[i]) begin
        if (vals[i][51:48] != 4'h0)
          fatal($sformatf("bus.vals line %0d has a non-zero operation field", i + 1));
        if (!poll_count.exists(vals[i][47:32]))
          poll_addrs.push_back(vals[i][47:32]);
        poll_count[vals[i][47:32]] = 0;
        poll_listed[vals[i][47:0]] = 1;
      end
    end

    $display("case %s: %0d cycles, %0d APB lines in %0d groups, %0d output words",
             test_name, stim.size(), apb.size(), group_count, expected.size());
  endtask

  // OUTPUT MONITOR
  longint cycle = 0;
  bit checking = 0;  // set once reset has acted, so no output is judged before
  bit comparing = 0;
  bit in_reset = 0;
  int since_release = 5;
  longint input_cycles[$];
  int seg_base = 0;
  int seg_words = 0;
  int seg_seen = 0;
  longint out_words = 0;
  longint compared_words = 0;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  int first_latency = -1;
  int max_latency = 0;
  int core_resets = 0;
  int release_watch = 0;  // rst_core: 1 waits for edge 5, 2 waits for its output
  int releases_checked = 0;
  longint edge5_out_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if (!rst_n) begin
        if (!in_reset) begin
          core_resets++;
          seg_base += seg_words;
          seg_words = 0;
          seg_seen = 0;
          input_cycles.delete();
        end
        in_reset = 1;
        since_release = 0;
        if (out_valid !== 1'b0)
          report($sformatf("cycle %0d: out_valid is %b while rst_n is low", cycle, out_valid));
      end else begin
        if (in_reset && comparing && test_name == "rst_core")
          release_watch = 1;
        in_reset = 0;
        if (since_release < 5)
          since_release++;
        if (since_release == 5 && in_valid)
          input_cycles.push_back(cycle);
        if (since_release == 5 && in_valid && comparing)
          seg_words++;
        if (since_release == 5 && release_watch == 1) begin
          if (!in_valid || !in_block_start)
            report($sformatf("cycle %0d: the case has no valid block start at edge 5 after the reset", cycle));
          if (first_latency < 0)
            report("no word came out before the reset, so edge 5 has no reference latency");
          edge5_out_cycle = cycle + longint'(first_latency);
          release_watch = 2;
        end
        if ($isunknown(out_valid))
          report($sformatf("cycle %0d: out_valid is unknown", cycle));
        else if (out_valid)
          take_output();
        if (release_watch == 2 && cycle == edge5_out_cycle) begin
          if (!out_valid)
            report($sformatf("cycle %0d: the word sampled at edge 5 after the reset did not come out %0d cycles later",
                             cycle, first_latency));
          else
            releases_checked++;
          release_watch = 0;
        end
      end
    end
  end

  function automatic void take_output();
    int latency;
    int index;

    if (input_cycles.size() == 0) begin
      report($sformatf("cycle %0d: output word without an input word", cycle));
    end else begin
      latency = int'(cycle - input_cycles.pop_front());
      if (first_latency < 0)
        first_latency = latency;
      if (latency > max_latency)
        max_latency = latency;
      if (latency > LATENCY_LIMIT)
        report($sformatf("cycle %0d: latency %0d exceeds %0d", cycle, latency, LATENCY_LIMIT));
      if (latency != first_latency)
        report($sformatf("cycle %0d: latency %0d, earlier words took %0d", cycle, latency, first_latency));
    end
    if (release_watch == 1 || (release_watch == 2 && cycle < edge5_out_cycle))
      report($sformatf("cycle %0d: output from a word sampled at edges 1 to 4 after the reset", cycle));

    if (comparing) begin
      index = seg_base + seg_seen;
      if (seg_seen >= seg_words)
        report($sformatf("cycle %0d word %0d: more output words than accepted input words", cycle, index));
      else if (index >= expected.size())
        report($sformatf("cycle %0d word %0d: beyond the %0d lines of .exp", cycle, index, expected.size()));
      else if (out_data !== expected[index])
        report($sformatf("cycle %0d word %0d: expected %h got %h", cycle, index, expected[index], out_data));
      seg_seen++;
      compared_words++;
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
    end
    out_words++;
  endfunction

  // CORE DRIVER
  task automatic drive_cycle(input logic [131:0] line);
    @(posedge clk);
    #(drive_ns);
    in_data = line[127:0];
    in_valid = line[128];
    in_block_start = line[129];
    rst_n = !line[130];
  endtask

  // Idle cycles carry junk data and block starts, which the DUT must ignore without in_valid.
  task automatic idle_cycles(input int count);
    repeat (count)
      drive_cycle({2'b00, 1'($urandom), 1'b0, {$urandom, $urandom, $urandom, $urandom}});
  endtask

  task automatic send_word(input bit block_start);
    drive_cycle({2'b00, block_start, 1'b1, {$urandom, $urandom, $urandom, $urandom}});
  endtask

  bit traffic_on = 0;

  task automatic free_traffic();
    int words = 0;
    while (traffic_on) begin
      drive_cycle({2'b00, words % BLOCK_WORDS == 0, 1'b1, {$urandom, $urandom, $urandom, $urandom}});
      words++;
    end
    drive_cycle('0);
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      free_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    repeat (2) @(posedge clk);
    idle_cycles(64);
  endtask

  // APB MASTER
  int apb_waits_max = 0;
  int apb_transfers = 0;

  task automatic apb_align();
    @(posedge pclk);
    #(APB_DRIVE_NS);
  endtask

  // Called at a drive point, returns at one. When presetn falls before PREADY
  // the access is abandoned and dropped is set.
  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output logic dropped,
                              input logic [3:0] strobe = 4'hF);
    int waits = 0;
    rdata = '0;
    error = 0;
    dropped = 0;
    if (!presetn)
      fatal("APB access started while presetn is low");

    paddr = addr;
    pwrite = write;
    pwdata = write ? wdata : '0;
    pstrb = write ? strobe : 4'h0;
    psel = 1;
    penable = 0;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #(APB_DRIVE_NS);
      penable = 1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn)
          break;
        if (pready === 1'b1) begin
          if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
            report($sformatf("APB %h: unknown PSLVERR or PRDATA with PREADY", addr));
          rdata = prdata;
          error = pslverr;
          if (!write && pslverr === 1'b1 && prdata !== '0)
            report($sformatf("APB %h: read ended with PSLVERR and returned %h", addr, prdata));
          break;
        end
        if ($isunknown(pready))
          report($sformatf("APB %h: PREADY is unknown", addr));
        waits++;
        if (waits > APB_TIMEOUT)
          fatal($sformatf("APB access to %h (write %b): no PREADY within %0d cycles", addr, write, APB_TIMEOUT));
      end
    end

    if (!presetn) begin
      dropped = 1;
      psel = 0;
      penable = 0;
      return;
    end
    apb_transfers++;
    if (waits > apb_waits_max)
      apb_waits_max = waits;
    #(APB_DRIVE_NS);
    psel = 0;
    penable = 0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_error, input string where);
    logic [31:0] unused;
    logic error;
    logic dropped;
    apb_align();
    apb_transfer(1, addr, data, unused, error, dropped);
    if (error !== expect_error)
      report($sformatf("%s: write %h to %h gave PSLVERR %b", where, data, addr, error));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, input bit expect_error, input string where);
    logic error;
    logic dropped;
    apb_align();
    apb_transfer(0, addr, '0, data, error, dropped);
    if (error !== expect_error)
      report($sformatf("%s: read of %h gave PSLVERR %b", where, addr, error));
  endtask

  task automatic apb_check(input logic [15:0] addr, input logic [31:0] want, input string where);
    logic [31:0] data;
    apb_read(addr, data, 0, where);
    if (data !== want)
      report($sformatf("%s: read of %h expected %h got %h", where, addr, want, data));
  endtask

  // APB PROTOCOL
  // A setup phase or wait state must be followed by an access phase with the same request.
  bit apb_hold = 0;
  logic [52:0] apb_request;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_hold <= 0;
    end else begin
      if (psel && penable && !apb_hold)
        report($sformatf("APB %h: access phase without a setup phase", paddr));
      if (apb_hold && !(psel && penable && {paddr, pwrite, pwdata, pstrb} == apb_request))
        report($sformatf("APB %h: request changed before PREADY", apb_request[52:37]));
      apb_hold <= psel && !(penable && pready === 1'b1);
      apb_request <= {paddr, pwrite, pwdata, pstrb};
    end
  end

  // CASE RUNNER
  int apb_next = 0;
  int groups_run = 0;

  task automatic run_group();
    logic [3:0] op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] got;
    string where;
    forever begin
      if (apb_next >= apb.size())
        fatal($sformatf("APB group %0d has no end line", groups_run));
      op = apb[apb_next][51:48];
      addr = apb[apb_next][47:32];
      data = apb[apb_next][31:0];
      where = $sformatf("group %0d line %0d", groups_run, apb_next + 1);
      apb_next++;
      case (op)
        4'd1: apb_write(addr, data, 0, where);
        4'd2: begin
          apb_read(addr, got, 0, where);
          if (got !== data)
            report($sformatf("%s: read of %h expected %h got %h", where, addr, data, got));
        end
        4'd3: apb_read(addr, got, 1, where);
        4'd4: apb_write(addr, data, 1, where);
        4'd15: break;
        default: fatal($sformatf("%s: unknown APB operation %0d", where, op));
      endcase
    end
    groups_run++;
  endtask

  task automatic run_case();
    int edge_after_reset = 5;
    logic [131:0] line;

    comparing = 1;
    run_group();
    start_polling();
    foreach (stim[i]) begin
      line = stim[i][131:0];
      if (line[131]) begin
        polling = 0;
        idle_cycles(PAUSE_IDLE);
        stop_polling();
        if (groups_run >= group_count)
          fatal($sformatf("stimulus line %0d pauses, but all %0d groups have run", i + 1, group_count));
        run_group();
        idle_cycles(GROUP_IDLE);
        start_polling();
      end

      // Words at edges 1 to 4 after a reset are ignored, so in rst_core they are
      // made valid to give the check something to ignore.
      edge_after_reset = line[130] ? 0 : edge_after_reset + 1;
      if (test_name == "rst_core" && edge_after_reset >= 1 && edge_after_reset <= 4)
        line[128] = 1;
      drive_cycle(line);
    end
    polling = 0;
    idle_cycles(TAIL_IDLE);
    stop_polling();
    while (groups_run < group_count)
      run_group();
    if (apb_next != apb.size())
      report($sformatf("%0d APB lines follow the last group", apb.size() - apb_next));

    if (seg_seen != seg_words)
      report($sformatf("%0d of the last %0d words never came out", seg_words - seg_seen, seg_words));
    if (seg_base + seg_words != expected.size())
      report($sformatf("the stimulus gives %0d words for the expected stream, .exp has %0d",
                       seg_base + seg_words, expected.size()));
    comparing = 0;
    $display("case %s: %0d output words compared, %0d APB transfers, at most %0d wait states",
             test_name, compared_words, apb_transfers, apb_waits_max);
  endtask

  // REGISTER POLLING
  // Polls run only while the stream runs. The pause code clears polling, keeps
  // driving idle cycles, then waits for the read in flight to end.
  bit polling = 0;
  bit poll_busy = 0;
  bit poll_started = 0;

  task automatic poll_registers();
    int k = 0;
    int resets_before;
    logic [15:0] addr;
    logic [31:0] data;
    logic error;
    logic dropped;
    bit chained = 0;
    forever begin
      if (!polling) begin
        chained = 0;
        wait (polling);
      end
      poll_busy = 1;
      addr = poll_addrs[k];
      k = (k + 1) % poll_addrs.size();
      resets_before = core_resets;

      // Polls run back to back, the next setup phase in the cycle after PREADY.
      if (!chained)
        apb_align();
      apb_transfer(0, addr, '0, data, error, dropped);
      chained = 1;
      if (rst_n && core_resets == resets_before) begin
        if (error !== 1'b0)
          report($sformatf("poll of %h gave PSLVERR %b", addr, error));
        else if (!poll_listed.exists({addr, data}))
          report($sformatf("poll of %h read %h, which bus.vals does not list", addr, data));
        poll_count[addr]++;
        poll_seen[{addr, data}] = 1;
      end
      poll_busy = 0;
    end
  endtask

  task automatic start_polling();
    if (test_name != "bus")
      return;
    if (!poll_started) begin
      poll_started = 1;
      fork
        poll_registers();
      join_none
    end
    polling = 1;
  endtask

  task automatic stop_polling();
    polling = 0;
    wait (!poll_busy);
  endtask

  task automatic check_polls();
    int values[logic [15:0]];
    foreach (poll_seen[key])
      values[key[47:32]]++;
    foreach (poll_addrs[i]) begin
      if (poll_count[poll_addrs[i]] == 0)
        report($sformatf("register %h was never polled", poll_addrs[i]));
      else
        $display("register %h polled %0d times, %0d values seen", poll_addrs[i], poll_count[poll_addrs[i]],
                 values.exists(poll_addrs[i]) ? values[poll_addrs[i]] : 0);
    end
  endtask

  // CORE RESET CHECKS
  // An APB access while rst_n is low must end with PSLVERR and change nothing,
  // including the preset table, whose contents survive the reset.
  task automatic check_core_reset();
    logic [15:0] word = lane(1, PRESET_TABLE + 16'h0F8);
    logic [31:0] data;

    apb_write(word, 32'h0A5C_3E71, 0, "before core reset");
    apb_check(word, 32'h0A5C_3E71, "before core reset");

    @(posedge clk);
    #(drive_ns);
    rst_n = 0;
    repeat (4) apb_align();
    apb_write(word, 32'h05A3_C18E, 1, "core in reset");
    apb_write(lane(0, AGC_TARGET), 32'h0000_0123, 1, "core in reset");
    apb_read(word, data, 1, "core in reset");

    @(posedge clk);
    #(drive_ns);
    rst_n = 1;
    idle_cycles(64);
    repeat (4) apb_align();
    apb_check(word, 32'h0A5C_3E71, "after core reset");
    apb_check(ID, 32'h5258_0000 + TAPS, "after core reset");
    apb_check(POWER_FLOOR, 32'd1024, "after core reset");
    apb_check(lane(0, AGC_TARGET), 32'd256, "after core reset");
    apb_check(lane(2, TAP0 + 16'(4 * CENTRE)), 32'(UNITY_TAP), "after core reset");
  endtask

  // The core keeps its reset state for 32 cycles after reset ends, so an access
  // that starts before then must end with PSLVERR and change nothing.
  task automatic check_access_after_core_reset();
    logic [15:0] word = lane(2, PRESET_TABLE + 16'h0E8);
    logic [31:0] data;
    logic error;
    logic dropped;
    realtime released;
    realtime started;
    int refused = 0;

    for (int gap = 0; gap < 8; gap++) begin
      apb_write(word, 32'h0000_0000 + 32'(gap), 0, "access after core reset setup");
      @(posedge clk);
      #(drive_ns);
      rst_n = 0;
      repeat (8) @(posedge clk);
      #(drive_ns);
      rst_n = 1;
      released = $realtime;
      repeat (gap) apb_align();
      apb_align();
      started = $realtime;
      apb_transfer(1, word, 32'h0F00_0000 + 32'(gap), data, error, dropped);
      idle_cycles(64);
      repeat (4) apb_align();
      apb_read(word, data, 0, "after the access after core reset");

      if (error) begin
        refused++;
        if (data !== 32'(gap))
          report($sformatf("write %0.1f ns after core reset refused, yet the word reads %h", started - released, data));
      end else begin
        if (started - released < 32 * period_ns)
          report($sformatf("write %0.1f ns after core reset was served", started - released));
        if (data !== 32'h0F00_0000 + 32'(gap))
          report($sformatf("write %0.1f ns after core reset served, yet the word reads %h", started - released, data));
      end
    end
    $display("writes in the 8 pclk cycles after core reset: %0d refused", refused);
    if (refused == 0)
      report("no access after core reset was refused");
  endtask

  // The same for reads. Each starts after a read that returned a non-zero word,
  // so a refused read that repeats the previous data is seen.
  task automatic check_read_after_core_reset();
    logic [15:0] word = lane(1, PRESET_TABLE + 16'h0EC);
    logic [31:0] data;
    logic error;
    logic dropped;
    realtime released;
    realtime started;
    int refused = 0;

    for (int gap = 0; gap < 8; gap++) begin
      apb_write(word, 32'h0B00_0000 + 32'(gap), 0, "read after core reset setup");
      apb_check(word, 32'h0B00_0000 + 32'(gap), "read after core reset setup");
      @(posedge clk);
      #(drive_ns);
      rst_n = 0;
      repeat (8) @(posedge clk);
      #(drive_ns);
      rst_n = 1;
      released = $realtime;
      repeat (gap) apb_align();
      apb_align();
      started = $realtime;
      apb_transfer(0, word, '0, data, error, dropped);

      if (error) begin
        refused++;
        if (data !== '0)
          report($sformatf("read %0.1f ns after core reset refused, yet returned %h", started - released, data));
      end else begin
        if (started - released < 32 * period_ns)
          report($sformatf("read %0.1f ns after core reset was served", started - released));
        if (data !== 32'h0B00_0000 + 32'(gap))
          report($sformatf("read %0.1f ns after core reset served %h", started - released, data));
      end
      idle_cycles(64);
      repeat (4) apb_align();
    end
    $display("reads in the 8 pclk cycles after core reset: %0d refused", refused);
    if (refused == 0)
      report("no read after core reset was refused");
  endtask

  // ACCESS AT CORE RESET
  bit core_pulse_done = 1;

  // Pulls rst_n low after the given delay, anywhere in the clk cycle, and
  // releases it at a clk drive point after the given number of cycles.
  task automatic schedule_rst_n_pulse(input real delay_ns, input int cycles);
    core_pulse_done = 0;
    fork
      begin
        #(delay_ns);
        rst_n = 0;
        repeat (cycles) @(posedge clk);
        #(drive_ns);
        rst_n = 1;
        core_pulse_done = 1;
      end
    join_none
  endtask

  // Sweeps an rst_n pulse across an access. An access that the core has not
  // acknowledged must end with PSLVERR, and a refused read returns 0. A
  // preset-table word survives the reset, so a refused write to it may have
  // committed only whole. A register always reads its reset value afterwards,
  // because the core serves nothing after reset until the request has fallen.
  task automatic check_access_at_core_reset(input logic write, input logic [15:0] addr,
                                            input logic [31:0] old_value, input logic [31:0] new_value,
                                            input bit register);
    logic [31:0] data;
    logic [31:0] after;
    logic error;
    logic dropped;
    int refused = 0;
    int served = 0;
    int step = 0;
    real span_ns = (apb_waits_max + 4) * PCLK_NS;
    string kind = write ? "write" : "read";

    for (real delay = 0.4; delay < span_ns; delay += 2.3) begin
      apb_write(addr, old_value, 0, "access at core reset setup");
      apb_align();
      schedule_rst_n_pulse(delay, 1 + 7 * (step % 4));
      apb_transfer(write, addr, new_value, data, error, dropped);
      wait (core_pulse_done);
      idle_cycles(64);
      repeat (4) apb_align();
      apb_read(addr, after, 0, "after the access at core reset");

      if (error) begin
        refused++;
        if (!write && data !== '0)
          report($sformatf("read of %h refused at core reset returned %h", addr, data));
        if (after !== old_value && !(write && !register && after === new_value))
          report($sformatf("%s of %h refused at core reset left %h (old %h, new %h)", kind, addr, after,
                           old_value, new_value));
      end else begin
        served++;
        if (!write && data !== old_value)
          report($sformatf("read of %h served across core reset returned %h, expected %h", addr, data, old_value));
        if (after !== (write && !register ? new_value : old_value))
          report($sformatf("%s of %h served across core reset left %h", kind, addr, after));
      end
      step++;
    end
    $display("%ss of %h with rst_n falling in flight: %0d refused, %0d served", kind, addr, refused, served);
    if (refused == 0)
      report($sformatf("no %s of %h was in flight when rst_n fell", kind, addr));
  endtask

  // HOLD DURING A PASS
  // A hold that acts at a block start while the pass begun at the previous block
  // start still runs must leave HELD at 0 until the pass ends. The block start
  // that would begin the pass is moved across the HOLD write, so some trials
  // hold before the pass and some during it.
  task automatic check_hold_during_pass();
    localparam logic [31:0] ADAPT = 32'h0000_0001;
    localparam logic [31:0] ADAPT_HOLD = 32'h0000_0009;
    logic [31:0] first;
    logic [31:0] later;
    bit written;
    int during;
    int early;

    for (int t = 0; t < 4; t++) begin
      during = 0;
      early = 0;
      for (int lead = 0; lead <= 80; lead += 20) begin
        apb_write(lane(t, CTRL), ADAPT, 0, "hold during a pass");
        send_word(1);
        repeat (BLOCK_WORDS - 1)
          send_word(0);

        written = 0;
        fork
          begin
            logic [31:0] unused;
            logic error;
            logic dropped;
            apb_align();
            apb_transfer(1, lane(t, CTRL), ADAPT_HOLD, unused, error, dropped);
            if (error || dropped)
              report($sformatf("lane %0d: HOLD write failed", t));
            written = 1;
          end
        join_none
        idle_cycles(lead);
        send_word(1);
        while (!written)
          idle_cycles(1);
        send_word(1);
        idle_cycles(1);

        apb_read(lane(t, STATUS), first, 0, "hold during a pass");
        idle_cycles(300);
        apb_read(lane(t, STATUS), later, 0, "hold during a pass");
        if (first[1] && first[5])
          report($sformatf("lane %0d: HELD reads 1 while LMS_BUSY is 1 (STATUS %h)", t, first));
        if (!later[1] || later[5])
          report($sformatf("lane %0d: STATUS %h once the pass is over, HELD expected", t, later));
        if (first[5])
          during++;
        else if (first[1])
          early++;
      end
      $display("lane %0d: hold during a pass in %0d trials, before it in %0d", t, during, early);
      if (during == 0)
        report($sformatf("lane %0d: no trial held while a pass ran", t));
      apb_write(lane(t, CTRL), ADAPT, 0, "hold during a pass");
    end
  endtask

  // PARTIAL WRITES
  // A memory word takes whole writes only, so a write without all four strobes
  // ends with PSLVERR and changes nothing. A register takes the strobed bytes,
  // and a W1C bit clears only with byte 0 strobed.
  task automatic partial_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input bit expect_error);
    logic [31:0] unused;
    logic error;
    logic dropped;
    apb_align();
    apb_transfer(1, addr, data, unused, error, dropped, strobe);
    if (error !== expect_error)
      report($sformatf("write %h to %h with strobes %b gave PSLVERR %b", data, addr, strobe, error));
  endtask

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        old_value[8 * b +: 8] = new_value[8 * b +: 8];
    return old_value;
  endfunction

  function automatic logic [15:0] tap_or_target(input int t, input int r);
    return lane(t, (r < TAPS ? TAP0 : TARGET0) + 16'(4 * (r % TAPS)));
  endfunction

  // TAP and TARGET of every lane take partial writes back to back, all lanes at
  // one offset in turn, so every write follows one to another client. Each write
  // carries the complement of the value held, and the order of the low strobes
  // holds each of the two bytes once at each polarity.
  task automatic check_partial_taps();
    localparam int REGISTERS = 2 * TAPS;
    localparam logic [1:0] LOW_STROBES[6] = '{2'b10, 2'b01, 2'b10, 2'b01, 2'b00, 2'b11};
    logic [15:0] value[4][REGISTERS];
    logic [31:0] data;
    logic [31:0] merged;
    logic [31:0] got;
    logic [3:0] strobe;
    logic error;
    logic dropped;

    for (int t = 0; t < 4; t++)
      for (int r = 0; r < REGISTERS; r++) begin
        value[t][r] = 16'($urandom);
        apb_write(tap_or_target(t, r), {16'($urandom), value[t][r]}, 0, "TAP and TARGET setup");
      end

    foreach (LOW_STROBES[step]) begin
      apb_align();
      for (int r = 0; r < REGISTERS; r++)
        for (int t = 0; t < 4; t++) begin
          strobe = {2'($urandom), LOW_STROBES[step]};
          data = {16'($urandom), ~value[t][r]};
          apb_transfer(1, tap_or_target(t, r), data, got, error, dropped, strobe);
          if (error !== 1'b0)
            report($sformatf("write %h to %h with strobes %b gave PSLVERR %b", data, tap_or_target(t, r), strobe, error));
          merged = merge_bytes({16'h0, value[t][r]}, data, strobe);
          value[t][r] = merged[15:0];
        end
      for (int r = 0; r < REGISTERS; r++)
        for (int t = 0; t < 4; t++) begin
          apb_transfer(0, tap_or_target(t, r), '0, got, error, dropped);
          if (error !== 1'b0 || got !== {{16{value[t][r][15]}}, value[t][r]})
            report($sformatf("read of %h after writes with low strobes %b: PSLVERR %b, expected %h got %h",
                             tap_or_target(t, r), LOW_STROBES[step], error,
                             {{16{value[t][r][15]}}, value[t][r]}, got));
        end
    end
  endtask

  task automatic check_partial_writes();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] word;

    for (int t = 0; t < 4; t++) begin
      word = lane(t, PRESET_TABLE + 16'(4 * (21 + 9 * t)));
      old_value = {4'h0, 28'($urandom)};
      new_value = ~old_value & 32'h0FFF_FFFF;
      apb_write(word, old_value, 0, "partial write setup");
      for (int strobe = 0; strobe < 15; strobe++) begin
        partial_write(word, new_value, 4'(strobe), 1);
        apb_check(word, old_value, $sformatf("preset word after a write with strobes %b", 4'(strobe)));
      end

      for (int strobe = 0; strobe < 16; strobe++) begin
        old_value = {16'h0, 16'($urandom)};
        new_value = {16'h0, ~old_value[15:0]};
        apb_write(lane(t, AGC_GAIN), old_value, 0, "partial write setup");
        partial_write(lane(t, AGC_GAIN), new_value, 4'(strobe), 0);
        apb_check(lane(t, AGC_GAIN), merge_bytes(old_value, new_value, 4'(strobe)) & 32'h0000_FFFF,
                  $sformatf("AGC_GAIN after a write with strobes %b", 4'(strobe)));
      end
    end

    for (int strobe = 0; strobe < 16; strobe++) begin
      old_value = {8'h0, 24'($urandom)};
      new_value = {8'h0, ~old_value[23:0]};
      apb_write(POWER_FLOOR, old_value, 0, "partial write setup");
      partial_write(POWER_FLOOR, new_value, 4'(strobe), 0);
      apb_check(POWER_FLOOR, merge_bytes(old_value, new_value, 4'(strobe)) & 32'h00FF_FFFF,
                $sformatf("POWER_FLOOR after a write with strobes %b", 4'(strobe)));
    end

    // Two block starts one word apart set FRAMING everywhere.
    for (int strobe = 0; strobe < 16; strobe++) begin
      send_word(1);
      send_word(1);
      idle_cycles(16);
      for (int t = 0; t <= 4; t++) begin
        logic [15:0] addr = t < 4 ? lane(t, STATUS) : TOP_STATUS;
        logic [31:0] status;
        partial_write(addr, 32'h0000_0001, 4'(strobe), 0);
        apb_read(addr, status, 0, "partial write");
        if (status[0] !== !strobe[0])
          report($sformatf("FRAMING at %h reads %b after a W1C write with strobes %b", addr, status[0], 4'(strobe)));
      end
    end
  endtask

  // SCALE CHANGE DURING AN ESTIMATE
  // An estimate uses the GS_SCALE latched at its start. Blocks of one repeated
  // pattern give the same averages every time, so each estimate returns the set
  // of one scale or the other, whole, never a mix of the two.
  logic [127:0] pattern[BLOCK_WORDS];

  task automatic send_pattern(input int first, input int last);
    for (int j = first; j <= last; j++)
      drive_cycle({2'b00, j == 0, 1'b1, pattern[j]});
  endtask

  task automatic estimate_with(input logic [31:0] scale, output logic [31:0] coefficients[6]);
    apb_write(GS_SCALE, scale, 0, "scale setup");
    repeat (3)
      send_pattern(0, BLOCK_WORDS - 1);
    send_pattern(0, 1);
    idle_cycles(16);
    for (int i = 0; i < 6; i++)
      apb_read(COEF + 16'(4 * i), coefficients[i], 0, "scale setup");
  endtask

  task automatic check_scale_during_estimate();
    localparam logic [31:0] FIRST = 32'd100;
    localparam logic [31:0] SECOND = 32'd200;
    logic [31:0] first_set[6];
    logic [31:0] second_set[6];
    logic [31:0] got[6];
    bit written;
    int firsts = 0;
    int seconds = 0;

    for (int j = 0; j < BLOCK_WORDS; j++)
      for (int s = 0; s < 8; s++) begin
        logic signed [7:0] i_sample = 8'(signed'(8'($urandom)) >>> 1);
        logic signed [7:0] q_sample = (i_sample >>> 1) + 8'(signed'(8'($urandom)) >>> 1);
        pattern[j][32 * (s / 4 * 2) + 8 * (s % 4) +: 8] = i_sample;
        pattern[j][32 * (s / 4 * 2 + 1) + 8 * (s % 4) +: 8] = q_sample;
      end
    for (int t = 0; t < 4; t++)
      apb_write(lane(t, CTRL), 32'h0, 0, "scale setup");
    apb_write(TOP_CTRL, 32'h1, 0, "scale setup");
    apb_write(EMA_SHIFT, 32'h0, 0, "scale setup");
    estimate_with(FIRST, first_set);
    estimate_with(SECOND, second_set);
    for (int i = 0; i < 6; i++)
      if (first_set[i] === second_set[i])
        report($sformatf("GS_SCALE %0d and %0d give the same coefficient %0d", FIRST, SECOND, i));

    // The first block only fills the FIR history, and the second ends at the
    // block start that begins the estimate, which the third block start applies.
    // The write is launched from 100 words before that estimate starts.
    for (int delay = 0; delay < 200; delay += 20) begin
      apb_write(GS_SCALE, FIRST, 0, "scale change");
      send_pattern(0, BLOCK_WORDS - 1);
      send_pattern(0, BLOCK_WORDS - 101);
      written = 0;
      fork
        begin
          logic [31:0] unused;
          logic error;
          logic dropped;
          repeat (delay) @(posedge clk);
          apb_align();
          apb_transfer(1, GS_SCALE, SECOND, unused, error, dropped);
          written = 1;
        end
      join_none
      send_pattern(BLOCK_WORDS - 100, BLOCK_WORDS - 1);
      send_pattern(0, BLOCK_WORDS - 1);
      send_pattern(0, 1);
      idle_cycles(16);
      wait (written);
      for (int i = 0; i < 6; i++)
        apb_read(COEF + 16'(4 * i), got[i], 0, "scale change");
      if (got == first_set)
        firsts++;
      else if (got == second_set)
        seconds++;
      else
        report($sformatf("GS_SCALE write launched %0d cycles from the estimate's block start: coefficients %p, not the set of %0d %p or of %0d %p",
                         delay - 100, got, FIRST, first_set, SECOND, second_set));
    end
    $display("GS_SCALE changed during a block: %0d estimates with the old scale, %0d with the new", firsts, seconds);
    if (firsts == 0 || seconds == 0)
      report("the GS_SCALE write did not fall on both sides of an estimate start");
  endtask

  // APB RESET CHECKS
  bit pulse_done = 1;

  // Pulls presetn low after the given delay, holds it for two and a half pclk
  // periods and releases it at an APB drive point.
  task automatic schedule_presetn_pulse(input real delay_ns);
    pulse_done = 0;
    fork
      begin
        #(delay_ns);
        presetn = 0;
        #(2.5 * PCLK_NS);
        apb_align();
        presetn = 1;
        pulse_done = 1;
      end
    join_none
  endtask

  function automatic logic [111:0] identity_preset();
    logic [111:0] bits = '0;
    for (int k = 0; k < TAPS; k++)
      if (k == CENTRE)
        bits[PRESET_BITS * k +: PRESET_BITS] = UNITY_TAP[15 -: PRESET_BITS];
    return bits;
  endfunction

  // A read held behind a preset load is caught by presetn, and a register write
  // starting in the first pclk cycle after presetn rises must take effect.
  task automatic check_held_read();
    logic [111:0] preset = identity_preset();
    logic [31:0] data;
    logic error;
    logic dropped;

    for (int m = 0; m < 4; m++)
      apb_write(lane(0, PRESET_TABLE + 16'(4 * (4 * 15 + m))), {4'h0, preset[28 * m +: 28]}, 0, "preset 15");
    apb_write(lane(0, AGC_TARGET), 32'h0000_0A48, 0, "before presetn");

    apb_align();
    apb_transfer(1, lane(0, PRESET_LOAD), 32'd15, data, error, dropped);
    if (error || dropped)
      report("PRESET_LOAD write before presetn failed");
    schedule_presetn_pulse(2.0 * PCLK_NS + 2.3);
    apb_transfer(0, lane(0, PRESET_TABLE + 16'(4 * 60)), '0, data, error, dropped);
    if (!dropped)
      report("the held preset-table read was acknowledged before presetn fell");
    wait (pulse_done);

    apb_transfer(1, lane(0, AGC_TARGET), 32'h0000_05B7, data, error, dropped);
    if (error || dropped)
      report($sformatf("write in the first cycle after presetn: PSLVERR %b, dropped %b", error, dropped));
    apb_check(lane(0, AGC_TARGET), 32'h0000_05B7, "write in the first cycle after presetn");
  endtask

  // Sweeps the presetn pulse across a write whose old and new values differ in
  // every byte, and requires each outcome to be the old or the new value.
  task automatic check_withdrawn_write(input logic [15:0] addr, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    logic error;
    logic withdrawn;
    logic read_dropped;
    int kept = 0;
    int taken = 0;
    int acknowledged = 0;
    real span_ns;

    apb_write(addr, old_value, 0, "withdrawn write setup");
    span_ns = (apb_waits_max + 4) * PCLK_NS;
    for (real delay = 0.4; delay < span_ns; delay += 2.3) begin
      apb_write(addr, old_value, 0, "withdrawn write setup");
      apb_align();
      schedule_presetn_pulse(delay);
      apb_transfer(1, addr, new_value, data, error, withdrawn);
      if (!withdrawn && error)
        report($sformatf("write to %h before presetn: PSLVERR", addr));
      wait (pulse_done);
      apb_transfer(0, addr, '0, data, error, read_dropped);
      if (error || read_dropped)
        report($sformatf("read after withdrawn write to %h: PSLVERR %b, dropped %b", addr, error, read_dropped));
      else if (!withdrawn && data === new_value)
        acknowledged++;
      else if (withdrawn && data === new_value)
        taken++;
      else if (withdrawn && data === old_value)
        kept++;
      else
        report($sformatf("write to %h with presetn %0.1f ns after setup left %h (old %h, new %h)",
                         addr, delay, data, old_value, new_value));
    end
    $display("withdrawn writes to %h: %0d committed whole, %0d not at all, %0d acknowledged before presetn",
             addr, taken, kept, acknowledged);
    if (kept + taken == 0)
      report($sformatf("no write to %h was withdrawn by presetn", addr));
  endtask

  // RUNS
  task automatic report_rate();
    longint samples = 16 * compared_words;
    longint window = last_out_cycle - first_out_cycle + 1;
    if (compared_words == 0) begin
      report("no output words");
      return;
    end
    $display("FIGURE samples_per_cycle %0d", samples / window);
    if (samples / window != 16)
      report($sformatf("%0d samples in %0d cycles is not full rate", samples, window));
  endtask

  function automatic bit known_test(input string name);
    string names[11] = '{"workload", "basic", "lms_level", "dc_offset", "dispersed", "memories",
                         "rst_core", "rst_apb", "framing", "history", "bus"};
    foreach (names[i])
      if (names[i] == name)
        return 1;
    return 0;
  endfunction

  task automatic reset_both();
    #1;
    rst_n = 0;
    presetn = 0;
    checking = 1;
    repeat (3) apb_align();
    presetn = 1;
    repeat (20) @(posedge clk);
    #(drive_ns);
    rst_n = 1;
    idle_cycles(16);
    repeat (8) apb_align();
  endtask

  initial begin
    real limit_ns;

    if (!$value$plusargs("test=%s", test_name))
      fatal("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_dir));
    if (!known_test(test_name))
      fatal($sformatf("unknown test %s", test_name));
    load_case();

    limit_ns = 50_000.0 + 1.5 * period_ns * (stim.size() + group_count * (PAUSE_IDLE + GROUP_IDLE) + TAIL_IDLE)
               + 2_000.0 * apb.size();
    if (test_name == "rst_core" || test_name == "rst_apb")
      limit_ns += 200_000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    start_watchdog(limit_ns);
    $display("watchdog at %0.0f ns", limit_ns);

    reset_both();
    run_case();

    case (test_name)
      "workload": report_rate();
      "rst_core": begin
        if (releases_checked == 0)
          report("no reset in the case was followed by the edge 5 check");
        else
          $display("%0d resets: no output from edges 1 to 4, the edge 5 word out after %0d cycles",
                   releases_checked, first_latency);
        check_core_reset();
        check_access_at_core_reset(1, lane(3, PRESET_TABLE + 16'h0C4), 32'h0C3A_5F10, 32'h03C5_A0EF, 0);
        check_access_at_core_reset(0, lane(1, PRESET_TABLE + 16'h010), 32'h0965_1E2D, 32'h0, 0);
        check_access_at_core_reset(1, lane(0, AGC_TARGET), 32'd256, 32'h0000_0A5C, 1);
        check_access_at_core_reset(1, POWER_FLOOR, 32'd1024, 32'h00C3_5A96, 1);
        check_access_after_core_reset();
        check_read_after_core_reset();
      end
      "memories": check_hold_during_pass();
      "rst_apb": begin
        start_traffic();
        check_held_read();
        check_withdrawn_write(lane(0, PRESET_TABLE + 16'h0F4), 32'h0123_4567, 32'h0EDC_BA98);
        check_withdrawn_write(POWER_FLOOR, 32'h0012_3456, 32'h00ED_CBA9);
        stop_traffic();
      end
      "framing": check_scale_during_estimate();
      "bus": begin
        check_polls();
        check_partial_writes();
        check_partial_taps();
      end
      default: ;
    endcase

    if (out_words > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    finish_run();
  end

endmodule
