--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -22,6 +22,8 @@
   localparam logic [15:0] EMA_SHIFT = 16'h000C;
   localparam logic [15:0] GS_SCALE = 16'h0010;
   localparam logic [15:0] POWER_FLOOR = 16'h0014;
+  localparam logic [15:0] HIST_PTR = 16'h0018;
+  localparam logic [15:0] HISTORY = 16'h1000;
   localparam logic [15:0] COEF = 16'h0140;
   localparam logic [15:0] CTRL = 16'h0000;
   localparam logic [15:0] STATUS = 16'h0004;
@@ -1097,6 +1099,388 @@
       report("the GS_SCALE write did not fall on both sides of an estimate start");
   endtask
 
+  // HISTORY HOLD
+  // The lanes keep their reset settings (identity taps, no DC removal, unity
+  // gain), so the statistics see the input sample of each lane's previous word
+  // shifted right by 2. The four samples of a word are equal, which keeps that
+  // true at 5, 7 and 9 taps.
+  localparam int HIGH_LEVEL = 96;  // sum of I8^2 near 49000 a block
+  localparam int LOW_LEVEL = 8;  // near 380
+  localparam longint FLOOR_LEVEL = 1024;  // POWER_FLOOR at reset
+  localparam logic [31:0] EST_AND_HIST = 32'h0000_0003;
+  localparam logic [31:0] CLEAR_FRAMING = 32'h0000_0001;
+  localparam logic [31:0] CLEAR_X = 32'h0000_0004;
+  localparam logic [31:0] CLEAR_Y = 32'h0000_0008;
+
+  logic signed [7:0] previous_word[4] = '{default: 0};
+  longint statistic[6];
+  int block_words = 0;
+  bit block_open = 0;
+  logic [63:0] ended_record[2];
+  logic [63:0] history[2][256];
+  bit history_known[256];
+  int history_pointer = 0;
+  bit floor_flag[2] = '{0, 0};
+  bit framing_flag = 0;
+  bit recording = 0;
+
+  function automatic logic [63:0] history_record(input longint ii, input longint qq, input longint iq);
+    logic [23:0] sum_ii = 24'(ii);
+    logic [23:0] sum_qq = 24'(qq);
+    logic [23:0] sum_iq = 24'(iq);
+    return {1'b0, sum_iq[23:3], sum_qq[22:2], sum_ii[22:2]};
+  endfunction
+
+  // EMA_SHIFT is 0, so the estimate takes the sums of the block just ended.
+  function automatic bit under_floor(input longint ii, input longint qq, input longint iq);
+    longint k;
+    if (ii < FLOOR_LEVEL)
+      return 1;
+    k = (iq * 16384) / ii;
+    k = k > 32767 ? 32767 : k < -32767 ? -32767 : k;
+    return qq - ((k * iq) >>> 14) < FLOOR_LEVEL;
+  endfunction
+
+  function automatic void take_record();
+    for (int p = 0; p < 2; p++)
+      history[p][history_pointer] = ended_record[p];
+    history_known[history_pointer] = 1;
+    history_pointer = (history_pointer + 1) % 256;
+  endfunction
+
+  function automatic void close_block();
+    for (int p = 0; p < 2; p++)
+      ended_record[p] = history_record(statistic[3 * p], statistic[3 * p + 1], statistic[3 * p + 2]);
+    if (recording && !floor_flag[0] && !floor_flag[1])
+      take_record();
+    for (int p = 0; p < 2; p++)
+      floor_flag[p] |= under_floor(statistic[3 * p], statistic[3 * p + 1], statistic[3 * p + 2]);
+  endfunction
+
+  task automatic hold_word(input bit block_start, input int x_level, input int y_level);
+    logic [127:0] data;
+    logic signed [7:0] value[4];
+    longint sample[4];
+
+    for (int t = 0; t < 4; t++) begin
+      int level = t < 2 ? x_level : y_level;
+      value[t] = 8'($urandom_range(2 * level - 1) - level);
+      data[32 * t +: 32] = {4{value[t]}};
+      sample[t] = longint'(previous_word[t] >>> 2);
+    end
+
+    if (block_start) begin
+      if (block_open && block_words == BLOCK_WORDS)
+        close_block();
+      block_open = 1;
+      block_words = 0;
+      statistic = '{default: 0};
+    end
+    if (block_open) begin
+      for (int p = 0; p < 2; p++) begin
+        statistic[3 * p] += sample[2 * p] * sample[2 * p];
+        statistic[3 * p + 1] += sample[2 * p + 1] * sample[2 * p + 1];
+        statistic[3 * p + 2] += sample[2 * p] * sample[2 * p + 1];
+      end
+      block_words++;
+    end
+
+    drive_cycle({2'b00, block_start, 1'b1, data});
+    previous_word = value;
+  endtask
+
+  task automatic send_block(input int x_level, input int y_level);
+    hold_word(1, x_level, y_level);
+    repeat (BLOCK_WORDS - 1)
+      hold_word(0, x_level, y_level);
+    idle_cycles(1);
+  endtask
+
+  task automatic check_record(input int slot, input string where);
+    for (int p = 0; p < 2; p++) begin
+      logic [15:0] addr = HISTORY + 16'(p * 16'h0800 + 8 * slot);
+      string name = $sformatf("%s, %s record %0d", where, p == 0 ? "X" : "Y", slot);
+      apb_check(addr, history[p][slot][31:0], name);
+      apb_check(addr + 16'h4, history[p][slot][63:32], name);
+    end
+  endtask
+
+  // Records are read from behind the pointer to ahead of it, where known
+  task automatic check_history(input string where, input int behind = 1, input int ahead = 2);
+    apb_check(TOP_STATUS, {28'b0, floor_flag[1], floor_flag[0], 1'b0, framing_flag}, where);
+    apb_check(HIST_PTR, 32'(history_pointer), where);
+    for (int slot = history_pointer - behind; slot < history_pointer + ahead; slot++)
+      if (slot >= 0 && history_known[slot % 256])
+        check_record(slot % 256, where);
+  endtask
+
+  task automatic clear_status(input logic [31:0] flags, input string where);
+    apb_write(TOP_STATUS, flags, 0, where);
+    framing_flag &= !flags[0];
+    floor_flag[0] &= !flags[2];
+    floor_flag[1] &= !flags[3];
+  endtask
+
+  task automatic set_control(input logic [31:0] value, input string where);
+    apb_write(TOP_CTRL, value, 0, where);
+    recording = value[1];
+  endtask
+
+  task automatic hold_setup();
+    set_control(EST_AND_HIST, "hold setup");
+    apb_write(EMA_SHIFT, 32'h0, 0, "hold setup");
+  endtask
+
+  task automatic pulse_core_reset();
+    @(posedge clk);
+    #(drive_ns);
+    rst_n = 0;
+    repeat (8) @(posedge clk);
+    #(drive_ns);
+    rst_n = 1;
+    idle_cycles(64);
+    repeat (4) apb_align();
+    block_open = 0;
+    previous_word = '{default: 0};
+    history_pointer = 0;
+    floor_flag = '{0, 0};
+    framing_flag = 0;
+    recording = 0;
+  endtask
+
+  task automatic check_history_hold();
+    hold_setup();
+
+    // Records 0 to 5 stay in the SRAMs across the core reset.
+    repeat (7)
+      send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("records before the hold", 6, 0);
+    pulse_core_reset();
+    check_history("after core reset");
+    hold_setup();
+
+    // BOTH POLARIZATIONS UNDER THE FLOOR
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    send_block(LOW_LEVEL, LOW_LEVEL);
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    if (!floor_flag[0] || !floor_flag[1])
+      fatal("the low block is not under POWER_FLOOR on both polarizations");
+    check_history("record of the block under the floor", 2, 1);
+    send_block(LOW_LEVEL, LOW_LEVEL);
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("three blocks held by FLOOR_X and FLOOR_Y", 1, 3);
+
+    clear_status(CLEAR_X, "FLOOR_X cleared");
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("held by FLOOR_Y after FLOOR_X was cleared");
+    clear_status(CLEAR_Y, "FLOOR_Y cleared");
+    send_block(HIGH_LEVEL, LOW_LEVEL);
+    check_history("first block after both flags were cleared");
+
+    // Y ALONE UNDER THE FLOOR
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    if (floor_flag[0] || !floor_flag[1])
+      fatal("the low block does not set FLOOR_Y alone");
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("two blocks held by FLOOR_Y alone", 2, 2);
+
+    // HIST_EN CLEARED WHILE HELD
+    set_control(32'h1, "HIST_EN cleared while held");
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    clear_status(CLEAR_Y, "FLOOR_Y cleared with HIST_EN clear");
+    send_block(LOW_LEVEL, LOW_LEVEL);
+    check_history("flags and HIST_EN clear");
+    set_control(EST_AND_HIST, "HIST_EN set after the hold");
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("HIST_EN set again", 2, 1);
+
+    // RESETS WHILE HELD
+    apb_align();
+    presetn = 0;
+    #(2.5 * PCLK_NS);
+    apb_align();
+    presetn = 1;
+    repeat (4) apb_align();
+    check_history("after presetn", 1, 0);
+    apb_check(TOP_CTRL, EST_AND_HIST, "after presetn");
+    pulse_core_reset();
+    check_history("after core reset with both flags set", 0, 0);
+    hold_setup();
+
+    check_clear_at_record();
+    clear_status(CLEAR_FRAMING, "FRAMING cleared");
+    check_clear_at_floor();
+  endtask
+
+  // SWEEP PHASE
+  // Every trial of a sweep starts at one phase of pclk against clk, with the
+  // pclk edge half a clk period from the nearest clk edge. An APB write then
+  // takes the same number of clk cycles to cross in every trial, and the drift
+  // between the two clocks cannot change that within a sweep.
+  realtime clk_rise = 0;
+  realtime sweep_phase;
+
+  always @(posedge clk)
+    clk_rise = $realtime;
+
+  function automatic realtime phase_error(input realtime offset);
+    realtime target = APB_DRIVE_NS + period_ns / 2.0;
+    while (target >= period_ns)
+      target -= period_ns;
+    return offset > target ? offset - target : target - offset;
+  endfunction
+
+  task automatic choose_phase();
+    sweep_phase = -1.0;
+    repeat (8) begin
+      apb_align();
+      if (sweep_phase < 0.0 || phase_error($realtime - clk_rise) < phase_error(sweep_phase))
+        sweep_phase = $realtime - clk_rise;
+    end
+  endtask
+
+  task automatic align_phase();
+    realtime error;
+    for (int tries = 0; tries < 16; tries++) begin
+      apb_align();
+      error = $realtime - clk_rise - sweep_phase;
+      if (error < period_ns / 16.0 && error > -period_ns / 16.0)
+        return;
+    end
+    fatal("no pclk edge came back to the phase of the sweep");
+  endtask
+
+  bit clear_done = 1;
+
+  task automatic launch_clear(input logic [31:0] flags, input int delay, input string where);
+    clear_done = 0;
+    fork
+      begin
+        logic [31:0] unused;
+        logic error;
+        logic dropped;
+        repeat (delay)
+          apb_align();
+        apb_transfer(1, TOP_STATUS, flags, unused, error, dropped);
+        if (error || dropped)
+          report($sformatf("%s: W1C write failed", where));
+        clear_done = 1;
+      end
+    join_none
+  endtask
+
+  // CLEAR AT A RECORD WRITE
+  // One W1C write clears FRAMING and FLOOR_X while a complete block ends, with
+  // its record due in cycle t. A second block start one word later ends a
+  // one-word block, and rxfe_stats raises that framing event in cycle t + 1
+  // from the same register as the record write. FRAMING survives a clear up to
+  // cycle t + 1, since the event wins, and the record is written only if the
+  // clear came by cycle t - 1. The block starts move by one cycle a step, so
+  // exactly two steps must keep FRAMING without a record: the clear in cycle t
+  // and in cycle t + 1.
+  task automatic check_clear_at_record();
+    localparam int FIRST_GAP = 4;
+    localparam int LAST_GAP = 13;
+    bit survived[int];
+    bit written[int];
+    int first_survivor = -1;
+    int first_record = -1;
+
+    choose_phase();
+    send_block(LOW_LEVEL, HIGH_LEVEL);
+    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
+      string where = $sformatf("clear at a record write, %0d idle cycles", gap);
+      logic [31:0] status;
+      logic [31:0] pointer;
+
+      send_block(HIGH_LEVEL, HIGH_LEVEL);
+      idle_cycles(GROUP_IDLE);
+      align_phase();
+      launch_clear(CLEAR_FRAMING | CLEAR_X, 0, where);
+      idle_cycles(gap);
+      hold_word(1, LOW_LEVEL, HIGH_LEVEL);
+      hold_word(1, LOW_LEVEL, HIGH_LEVEL);
+      repeat (BLOCK_WORDS - 1)
+        hold_word(0, LOW_LEVEL, HIGH_LEVEL);
+      idle_cycles(1);
+      wait (clear_done);
+
+      apb_read(TOP_STATUS, status, 0, where);
+      apb_read(HIST_PTR, pointer, 0, where);
+      survived[gap] = status[0];
+      written[gap] = pointer === 32'((history_pointer + 1) % 256);
+      if (written[gap])
+        take_record();
+      framing_flag = status[0];
+      floor_flag[0] = 0;
+      check_history(where, 2, 0);
+    end
+
+    for (int gap = LAST_GAP; gap >= FIRST_GAP; gap--) begin
+      if (survived[gap])
+        first_survivor = gap;
+      if (written[gap])
+        first_record = gap;
+    end
+    $display("clear swept across a record write: FRAMING kept from %0d idle cycles, records from %0d",
+             first_survivor, first_record);
+    if (first_survivor <= FIRST_GAP || first_record < 0 || first_record - first_survivor != 2)
+      report($sformatf("clear at a record write: FRAMING kept from %0d and records from %0d idle cycles of %0d to %0d, two apart within the sweep expected",
+                       first_survivor, first_record, FIRST_GAP, LAST_GAP));
+    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++)
+      if (survived[gap] != (gap >= first_survivor) || written[gap] != (gap >= first_record))
+        report($sformatf("clear at a record write, %0d idle cycles: FRAMING %b and record %b out of order", gap,
+                         survived[gap], written[gap]));
+  endtask
+
+  // CLEAR AT A FLOOR EVENT
+  // The W1C write of FLOOR_X moves by one cycle a step across the cycle in
+  // which the estimate of a low block sets the flag again. The step that meets
+  // the event cannot be told at the ports, so the sweep requires FLOOR_X clear
+  // after early block starts and set after late ones, and a record at the next
+  // block end exactly when it reads clear.
+  task automatic check_clear_at_floor();
+    localparam int FIRST_GAP = 6;
+    localparam int LAST_GAP = 15;
+    localparam int WRITE_DELAY = 2;  // pclk cycles
+    bit kept[int];
+    int first_kept = -1;
+
+    choose_phase();
+    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
+      string where = $sformatf("clear at a floor event, %0d idle cycles", gap);
+      logic [31:0] status;
+
+      idle_cycles(GROUP_IDLE);
+      align_phase();
+      launch_clear(CLEAR_X, WRITE_DELAY, where);
+      idle_cycles(gap);
+      send_block(LOW_LEVEL, HIGH_LEVEL);
+      wait (clear_done);
+
+      apb_read(TOP_STATUS, status, 0, where);
+      kept[gap] = status[2];
+      floor_flag[0] = status[2];
+      check_history(where, 1, 0);
+    end
+    send_block(HIGH_LEVEL, HIGH_LEVEL);
+    check_history("clear at a floor event, after the sweep", 1, 0);
+
+    for (int gap = LAST_GAP; gap >= FIRST_GAP; gap--)
+      if (kept[gap])
+        first_kept = gap;
+    $display("clear swept across a floor event: FLOOR_X kept from %0d idle cycles", first_kept);
+    if (first_kept <= FIRST_GAP)
+      report($sformatf("clear at a floor event: FLOOR_X kept from %0d idle cycles of %0d to %0d, a change within the sweep expected",
+                       first_kept, FIRST_GAP, LAST_GAP));
+    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++)
+      if (kept[gap] != (gap >= first_kept))
+        report($sformatf("clear at a floor event, %0d idle cycles: FLOOR_X %b out of order", gap, kept[gap]));
+  endtask
+
   // APB RESET CHECKS
   bit pulse_done = 1;
 
@@ -1207,8 +1591,8 @@
   endtask
 
   function automatic bit known_test(input string name);
-    string names[11] = '{"workload", "basic", "lms_level", "dc_offset", "dispersed", "memories",
-                         "rst_core", "rst_apb", "framing", "history", "bus"};
+    string names[12] = '{"workload", "basic", "lms_level", "dc_offset", "dispersed", "memories",
+                         "rst_core", "rst_apb", "framing", "history", "bus", "history_hold"};
     foreach (names[i])
       if (names[i] == name)
         return 1;
@@ -1231,24 +1615,28 @@
 
   initial begin
     real limit_ns;
+    bit own_stimulus;
 
     if (!$value$plusargs("test=%s", test_name))
       fatal("no +test=NAME given");
     void'($value$plusargs("cases=%s", case_dir));
     if (!known_test(test_name))
       fatal($sformatf("unknown test %s", test_name));
-    load_case();
+    own_stimulus = test_name == "history_hold";
+    if (!own_stimulus)
+      load_case();
 
     limit_ns = 50_000.0 + 1.5 * period_ns * (stim.size() + group_count * (PAUSE_IDLE + GROUP_IDLE) + TAIL_IDLE)
                + 2_000.0 * apb.size();
-    if (test_name == "rst_core" || test_name == "rst_apb")
+    if (test_name == "rst_core" || test_name == "rst_apb" || own_stimulus)
       limit_ns += 200_000.0;
     void'($value$plusargs("watchdog_ns=%f", limit_ns));
     start_watchdog(limit_ns);
     $display("watchdog at %0.0f ns", limit_ns);
 
     reset_both();
-    run_case();
+    if (!own_stimulus)
+      run_case();
 
     case (test_name)
       "workload": report_rate();
@@ -1275,6 +1663,7 @@
         stop_traffic();
       end
       "framing": check_scale_during_estimate();
+      "history_hold": check_history_hold();
       "bus": begin
         check_polls();
         check_partial_writes();
