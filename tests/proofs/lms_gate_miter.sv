module lms_gate_miter
  import rxfe_pkg::*;
(
  input logic                          clk,
  input logic                          reset,
  input logic                          scan_en,
  input logic                          in_valid,
  input logic                          in_start,
  input logic [4*IN_BITS-1:0]          in_data,
  input logic                          adapt_enable,
  input logic                          hold,
  input logic                          reg_enable,
  input logic                          reg_write,
  input logic                          reg_buffer,
  input logic [7:0]                    reg_address,
  input logic [31:0]                   reg_write_data,
  input logic [1:0][31:0]              ram_read_data,
  input logic [TAPS-1:0][TAP_BITS-1:0] working_taps,
  input logic [TAPS-1:0][TAP_BITS-1:0] external_taps,
  input logic                          freeze,
  input logic [4:0]                    mu_shift,
  input logic [TAPS-1:0][TAP_BITS-1:0] targets,
  input logic [4*IN_BITS-1:0]          read_data
);

  localparam int INDEX_BITS = $clog2(TAPS);
  localparam int LAST = LMS_LAST_WORD;
  localparam int FIRST = LMS_FIRST_WORD;
  localparam int PASS_END = LAST + 13 + TAPS;    // pass_cycles while delta_last is set

  // OUTPUTS OF BOTH COPIES
  logic                          read_enable_a, read_enable_b;
  logic [7:0]                    read_address_a, read_address_b;
  logic                          busy_a, busy_b;
  logic                          buffer_a, buffer_b;
  logic                          tap_write_a, tap_write_b;
  logic [INDEX_BITS-1:0]         tap_index_a, tap_index_b;
  logic [TAP_BITS-1:0]           tap_value_a, tap_value_b;
  logic                          stats_valid_a, stats_valid_b;
  logic [15:0]                   level_a, level_b;
  logic [9:0]                    mean_a, mean_b;
  logic [15:0]                   pass_count_a, pass_count_b;
  logic [TAPS-1:0][19:0]         sums_a, sums_b;

  // CAPTURE
  // The pass start comes from the partition's own capture, because only its
  // block framing keeps a new pass from starting while one runs.
  logic                   pass_start;
  logic                   current_buffer;
  logic                   framing_error;
  logic                   held;
  logic [1:0]             full;
  logic [31:0]            lms_data;
  logic [31:0]            capture_read_data;
  logic [1:0]             ram_enable;
  logic [1:0]             ram_write;
  logic [1:0][7:0]        ram_address;
  logic [1:0][31:0]       ram_write_data;

  trib_capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .in_data        (in_data),
    .adapt_enable   (adapt_enable),
    .hold           (hold),
    .lms_busy       (busy_a),
    .lms_buffer     (buffer_a),
    .pass_start     (pass_start),
    .framing_error  (framing_error),
    .held           (held),
    .current_buffer (current_buffer),
    .full           (full),
    .lms_read       (read_enable_a),
    .lms_address    (read_address_a),
    .lms_data       (lms_data),
    .reg_enable     (reg_enable),
    .reg_write      (reg_write),
    .reg_buffer     (reg_buffer),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (capture_read_data),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

  // BOTH COPIES
  trib_lms a (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_buffer   (current_buffer),
    .working_taps  (working_taps),
    .external_taps (external_taps),
    .adapt_enable  (adapt_enable),
    .freeze        (freeze),
    .mu_shift      (mu_shift),
    .targets       (targets),
    .read_enable   (read_enable_a),
    .read_address  (read_address_a),
    .read_data     (read_data),
    .busy          (busy_a),
    .buffer        (buffer_a),
    .tap_write     (tap_write_a),
    .tap_index     (tap_index_a),
    .tap_value     (tap_value_a),
    .stats_valid   (stats_valid_a),
    .level         (level_a),
    .mean          (mean_a),
    .pass_count    (pass_count_a),
    .sums          (sums_a)
  );

  trib_lms_changed b (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_buffer   (current_buffer),
    .working_taps  (working_taps),
    .external_taps (external_taps),
    .adapt_enable  (adapt_enable),
    .freeze        (freeze),
    .mu_shift      (mu_shift),
    .targets       (targets),
    .read_enable   (read_enable_b),
    .read_address  (read_address_b),
    .read_data     (read_data),
    .busy          (busy_b),
    .buffer        (buffer_b),
    .tap_write     (tap_write_b),
    .tap_index     (tap_index_b),
    .tap_value     (tap_value_b),
    .stats_valid   (stats_valid_b),
    .level         (level_b),
    .mean          (mean_b),
    .pass_count    (pass_count_b),
    .sums          (sums_b)
  );

  // INVARIANT
  // Registers that hold while the engine is idle, so the open gate leaves them alike
  logic same_held;

  assign same_held =
      a.reading == b.reading && a.fetch == b.fetch && a.read_address == b.read_address
      && a.buffer == b.buffer && a.position == b.position && a.pass_taps == b.pass_taps
      && a.fetched == b.fetched && a.window == b.window && a.word_raw_sum == b.word_raw_sum
      && a.window_valid == b.window_valid && a.window_last == b.window_last && a.raw_valid == b.raw_valid
      && a.raw_tap_sum == b.raw_tap_sum && a.sign_count == b.sign_count && a.abs_sum == b.abs_sum
      && a.raw_total == b.raw_total && a.sums == b.sums && a.busy == b.busy && a.word_index == b.word_index
      && a.chosen_valid == b.chosen_valid && a.chosen_last == b.chosen_last
      && a.product_valid == b.product_valid && a.product_last == b.product_last
      && a.output_valid == b.output_valid && a.output_last == b.output_last
      && a.sign_valid == b.sign_valid && a.sign_last == b.sign_last
      && a.finishing == b.finishing && a.issue_index == b.issue_index
      && a.selected_valid == b.selected_valid && a.saved_valid == b.saved_valid
      && a.target_valid == b.target_valid && a.sum_valid == b.sum_valid
      && a.delta_valid == b.delta_valid && a.delta_last == b.delta_last
      && a.stats_valid == b.stats_valid && a.level == b.level && a.mean == b.mean
      && a.pass_count == b.pass_count && a.pass_cycles == b.pass_cycles
      && a.correction_end == b.correction_end;

  // Registers that load on every engine clock, so the open gate lets them follow
  // their inputs while idle. A pass start reloads them from registers that
  // match, a stage at a time, so stage s matches from pass cycle s on.
  logic [4:0] stage_same;
  logic       same_following;
  int         cycle;

  assign stage_same[0] = a.chosen == b.chosen && a.correction_factor == b.correction_factor
                         && a.target_selected == b.target_selected && a.selected_index == b.selected_index;
  assign stage_same[1] = a.product_sum == b.product_sum && a.product_carry == b.product_carry
                         && a.product_sample == b.product_sample
                         && a.saved_correction_sum == b.saved_correction_sum
                         && a.saved_correction_carry == b.saved_correction_carry
                         && a.saved_sum == b.saved_sum && a.saved_carry == b.saved_carry
                         && a.saved_index == b.saved_index;
  assign stage_same[2] = a.output_sample == b.output_sample && a.correction == b.correction
                         && a.target_product == b.target_product && a.target_index == b.target_index;
  assign stage_same[3] = a.output_now == b.output_now && a.sign_sample == b.sign_sample
                         && a.sum_now == b.sum_now && a.scaled_target == b.scaled_target
                         && a.sum_index == b.sum_index;
  assign stage_same[4] = a.sign_magnitude == b.sign_magnitude && a.sign_positive == b.sign_positive
                         && a.base_tap == b.base_tap && a.delta == b.delta && a.delta_index == b.delta_index;

  assign cycle = a.busy ? int'(a.pass_cycles) : -1;

  always_comb begin
    same_following = 1'b1;
    for (int s = 0; s < 5; s++)
      if (cycle >= s)
        same_following &= stage_same[s];
  end

  // PASS PHASE
  // A pass runs a fixed sequence, so every control register is a function of
  // pass_cycles; between passes the pipeline is empty.
  logic phase;

  function automatic logic between(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  always_comb begin
    int n;
    n = int'(a.pass_cycles);
    if (!a.busy) begin
      phase = !a.reading && a.fetch == '0 && !a.window_valid && !a.window_last && !a.raw_valid
              && !a.chosen_valid && !a.chosen_last && !a.product_valid && !a.product_last
              && !a.output_valid && !a.output_last && !a.sign_valid && !a.sign_last
              && !a.finishing && !a.selected_valid && !a.saved_valid && !a.target_valid
              && !a.sum_valid && !a.delta_valid && !a.delta_last;
    end else begin
      phase = n <= PASS_END
              && a.reading == (n <= LAST)
              && int'(a.read_address) == (n <= LAST + 1 ? n : LAST + 1)
              && a.fetch[0] == between(n, 1, LAST + 1)
              && a.fetch[1] == between(n, 2, LAST + 2)
              && a.fetch[2] == between(n, 3, LAST + 3)
              && int'(a.word_index) == (n < 3 ? 0 : n <= LAST + 4 ? n - 3 : LAST + 1)
              && a.window_valid == between(n, FIRST + 4, LAST + 4) && a.window_last == (n == LAST + 4)
              && a.raw_valid == between(n, FIRST + 4, LAST + 4)
              && a.chosen_valid == between(n, FIRST + 5, LAST + 5) && a.chosen_last == (n == LAST + 5)
              && a.product_valid == between(n, FIRST + 6, LAST + 6) && a.product_last == (n == LAST + 6)
              && a.output_valid == between(n, FIRST + 7, LAST + 7) && a.output_last == (n == LAST + 7)
              && a.sign_valid == between(n, FIRST + 8, LAST + 8) && a.sign_last == (n == LAST + 8)
              && a.correction_end == (n >= LAST + 9)
              && a.finishing == between(n, LAST + 9, LAST + 8 + TAPS)
              && (!a.finishing || int'(a.issue_index) == n - (LAST + 9))
              && a.selected_valid == between(n, LAST + 10, LAST + 9 + TAPS)
              && (!a.selected_valid || int'(a.selected_index) == n - (LAST + 10))
              && a.saved_valid == between(n, LAST + 11, LAST + 10 + TAPS)
              && (!a.saved_valid || int'(a.saved_index) == n - (LAST + 11))
              && a.target_valid == between(n, LAST + 12, LAST + 11 + TAPS)
              && (!a.target_valid || int'(a.target_index) == n - (LAST + 12))
              && a.sum_valid == between(n, LAST + 13, LAST + 12 + TAPS)
              && (!a.sum_valid || int'(a.sum_index) == n - (LAST + 13))
              && a.delta_valid == between(n, LAST + 14, LAST + 13 + TAPS)
              && (!a.delta_valid || int'(a.delta_index) == n - (LAST + 14))
              && a.delta_last == (n == PASS_END);
    end
  end

  // Each block start resets word_count and each cycle adds at most one, so a
  // pass start, which needs 256 words, cannot come while a pass runs.
  logic capture_behind;

  assign capture_behind = !a.busy || int'(u_capture.word_count) <= int'(a.pass_cycles) + 1;

  logic invariant;

  assign invariant = same_held && same_following && phase && capture_behind;

  // Both copies alike register for register, as at power-up
  logic same_all;

  assign same_all = same_held && &stage_same;

  // PRODUCTS
  // The script cuts the three product trees out of both copies, since the solver
  // cannot match two Booth trees bit by bit. Each tree is left a free output that
  // agrees between the copies whenever its inputs do, as any function would.
  always_comb begin
    assume (!(a.pass_taps == b.pass_taps && a.chosen == b.chosen)
            || (a.dot_sum == b.dot_sum && a.dot_carry == b.dot_carry));
    assume (!(a.correction_factor == b.correction_factor && a.mean == b.mean)
            || (a.correction_sum == b.correction_sum && a.correction_carry == b.correction_carry));
    assume (!(a.level == b.level && a.target_selected == b.target_selected)
            || (a.target_sum == b.target_sum && a.target_carry == b.target_carry));
  end

  // CHECKS
  // The start state either meets the invariant, or has both copies alike and
  // reset held up to the first clock edge.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (invariant || (same_all && reset));
    else
      assert (invariant);
  end

  // tap_index and tap_value are read only with tap_write
  always_comb begin
    assert (read_enable_a == read_enable_b && read_address_a == read_address_b && busy_a == busy_b
            && buffer_a == buffer_b && tap_write_a == tap_write_b
            && (!tap_write_a || (tap_index_a == tap_index_b && tap_value_a == tap_value_b))
            && stats_valid_a == stats_valid_b && level_a == level_b && mean_a == mean_b
            && pass_count_a == pass_count_b && sums_a == sums_b);
  end

endmodule

module lms_tap_miter
  import rxfe_pkg::*;
#(
  parameter bit FREE_ALWAYS = 1'b0    // 1 frees tap_value in the second copy even with tap_write
) (
  input logic                          clk,
  input logic                          reset,
  input logic                          scan_en,
  input logic                          request,
  input logic                          request_write,
  input logic [11:0]                   request_address,
  input logic [7:0]                    request_data,
  input logic                          request_strobe,
  input logic                          request_last,
  input logic                          framing_error,
  input logic                          held,
  input logic                          current_buffer,
  input logic [1:0]                    full,
  input logic                          lms_busy,
  input logic                          stats_valid,
  input logic [15:0]                   gain_now,
  input logic [15:0]                   level,
  input logic [9:0]                    lms_mean,
  input logic [FIR_BITS-1:0]           dc_mean,
  input logic [15:0]                   pass_count,
  input logic [TAPS-1:0][19:0]         sums,
  input logic                          tap_write,
  input logic [$clog2(TAPS)-1:0]       tap_index,
  input logic [TAP_BITS-1:0]           tap_value,
  input logic [$clog2(TAPS)-1:0]       other_index,
  input logic [TAP_BITS-1:0]           other_value,
  input logic [31:0]                   snap_read_data,
  input logic [27:0]                   preset_read_data
);

  // OUTPUTS OF BOTH COPIES
  logic                          response_ready_a, response_ready_b;
  logic [7:0]                    response_data_a, response_data_b;
  logic                          response_error_a, response_error_b;
  logic                          adapt_enable_a, adapt_enable_b;
  logic                          dc_enable_a, dc_enable_b;
  logic                          agc_enable_a, agc_enable_b;
  logic                          hold_a, hold_b;
  logic                          freeze_a, freeze_b;
  logic [3:0]                    dc_shift_a, dc_shift_b;
  logic [11:0]                   agc_target_a, agc_target_b;
  logic [3:0]                    agc_shift_a, agc_shift_b;
  logic [15:0]                   agc_gain_a, agc_gain_b;
  logic [4:0]                    mu_shift_a, mu_shift_b;
  logic [TAPS-1:0][TAP_BITS-1:0] working_taps_a, working_taps_b;
  logic [TAPS-1:0][TAP_BITS-1:0] external_taps_a, external_taps_b;
  logic [TAPS-1:0][TAP_BITS-1:0] targets_a, targets_b;
  logic                          snap_enable_a, snap_enable_b;
  logic                          snap_write_a, snap_write_b;
  logic                          snap_buffer_a, snap_buffer_b;
  logic [7:0]                    snap_address_a, snap_address_b;
  logic [31:0]                   snap_write_data_a, snap_write_data_b;
  logic                          preset_enable_a, preset_enable_b;
  logic                          preset_write_a, preset_write_b;
  logic [5:0]                    preset_address_a, preset_address_b;
  logic [27:0]                   preset_write_data_a, preset_write_data_b;

  // TAP UPDATE SEEN BY THE SECOND COPY
  logic [$clog2(TAPS)-1:0] free_index;
  logic [TAP_BITS-1:0]     free_value;

  assign free_index = (tap_write && !FREE_ALWAYS) ? tap_index : other_index;
  assign free_value = (tap_write && !FREE_ALWAYS) ? tap_value : other_value;

  // BOTH COPIES
  trib_regs a (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .request_last      (request_last),
    .response_ready    (response_ready_a),
    .response_data     (response_data_a),
    .response_error    (response_error_a),
    .adapt_enable      (adapt_enable_a),
    .dc_enable         (dc_enable_a),
    .agc_enable        (agc_enable_a),
    .hold              (hold_a),
    .freeze            (freeze_a),
    .dc_shift          (dc_shift_a),
    .agc_target        (agc_target_a),
    .agc_shift         (agc_shift_a),
    .agc_gain          (agc_gain_a),
    .mu_shift          (mu_shift_a),
    .working_taps      (working_taps_a),
    .external_taps     (external_taps_a),
    .targets           (targets_a),
    .framing_error     (framing_error),
    .held              (held),
    .current_buffer    (current_buffer),
    .full              (full),
    .lms_busy          (lms_busy),
    .stats_valid       (stats_valid),
    .gain_now          (gain_now),
    .level             (level),
    .lms_mean          (lms_mean),
    .dc_mean           (dc_mean),
    .pass_count        (pass_count),
    .sums              (sums),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_value         (tap_value),
    .snap_enable       (snap_enable_a),
    .snap_write        (snap_write_a),
    .snap_buffer       (snap_buffer_a),
    .snap_address      (snap_address_a),
    .snap_write_data   (snap_write_data_a),
    .snap_read_data    (snap_read_data),
    .preset_enable     (preset_enable_a),
    .preset_write      (preset_write_a),
    .preset_address    (preset_address_a),
    .preset_write_data (preset_write_data_a),
    .preset_read_data  (preset_read_data)
  );

  trib_regs b (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .request_last      (request_last),
    .response_ready    (response_ready_b),
    .response_data     (response_data_b),
    .response_error    (response_error_b),
    .adapt_enable      (adapt_enable_b),
    .dc_enable         (dc_enable_b),
    .agc_enable        (agc_enable_b),
    .hold              (hold_b),
    .freeze            (freeze_b),
    .dc_shift          (dc_shift_b),
    .agc_target        (agc_target_b),
    .agc_shift         (agc_shift_b),
    .agc_gain          (agc_gain_b),
    .mu_shift          (mu_shift_b),
    .working_taps      (working_taps_b),
    .external_taps     (external_taps_b),
    .targets           (targets_b),
    .framing_error     (framing_error),
    .held              (held),
    .current_buffer    (current_buffer),
    .full              (full),
    .lms_busy          (lms_busy),
    .stats_valid       (stats_valid),
    .gain_now          (gain_now),
    .level             (level),
    .lms_mean          (lms_mean),
    .dc_mean           (dc_mean),
    .pass_count        (pass_count),
    .sums              (sums),
    .tap_write         (tap_write),
    .tap_index         (free_index),
    .tap_value         (free_value),
    .snap_enable       (snap_enable_b),
    .snap_write        (snap_write_b),
    .snap_buffer       (snap_buffer_b),
    .snap_address      (snap_address_b),
    .snap_write_data   (snap_write_data_b),
    .snap_read_data    (snap_read_data),
    .preset_enable     (preset_enable_b),
    .preset_write      (preset_write_b),
    .preset_address    (preset_address_b),
    .preset_write_data (preset_write_data_b),
    .preset_read_data  (preset_read_data)
  );

  // INVARIANT
  logic invariant;

  assign invariant =
      a.collect_strobe == b.collect_strobe && a.collect_data == b.collect_data && a.control == b.control
      && a.dc_shift == b.dc_shift && a.agc_target == b.agc_target && a.agc_shift == b.agc_shift
      && a.agc_gain == b.agc_gain && a.mu_shift == b.mu_shift && a.preset_select == b.preset_select
      && a.targets == b.targets && a.framing == b.framing && a.load_active == b.load_active
      && a.load_issued == b.load_issued && a.load_fetch == b.load_fetch && a.load_returned == b.load_returned
      && a.load_apply == b.load_apply && a.load_index == b.load_index && a.preset_bits == b.preset_bits
      && a.working_taps == b.working_taps && a.access_state == b.access_state
      && a.response_ready == b.response_ready && a.access_preset == b.access_preset
      && a.access_write == b.access_write && a.access_address == b.access_address
      && a.access_buffer == b.access_buffer && a.access_data == b.access_data
      && a.read_latch == b.read_latch && a.response_data == b.response_data
      && a.response_error == b.response_error
      && a.u_collect_gate.enable_latched == b.u_collect_gate.enable_latched
      && a.u_storage_gate.enable_latched == b.u_storage_gate.enable_latched
      && a.u_preset_gate.enable_latched == b.u_preset_gate.enable_latched
      && a.u_taps_gate.enable_latched == b.u_taps_gate.enable_latched
      && a.u_access_gate.enable_latched == b.u_access_gate.enable_latched
      && a.u_response_gate.enable_latched == b.u_response_gate.enable_latched;

  // CHECKS
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (invariant);
    else
      assert (invariant);
  end

  always_comb begin
    assert (response_ready_a == response_ready_b && response_data_a == response_data_b
            && response_error_a == response_error_b && adapt_enable_a == adapt_enable_b
            && dc_enable_a == dc_enable_b && agc_enable_a == agc_enable_b && hold_a == hold_b
            && freeze_a == freeze_b && dc_shift_a == dc_shift_b && agc_target_a == agc_target_b
            && agc_shift_a == agc_shift_b && agc_gain_a == agc_gain_b && mu_shift_a == mu_shift_b
            && working_taps_a == working_taps_b && external_taps_a == external_taps_b
            && targets_a == targets_b && snap_enable_a == snap_enable_b && snap_write_a == snap_write_b
            && snap_buffer_a == snap_buffer_b && snap_address_a == snap_address_b
            && snap_write_data_a == snap_write_data_b && preset_enable_a == preset_enable_b
            && preset_write_a == preset_write_b && preset_address_a == preset_address_b
            && preset_write_data_a == preset_write_data_b);
  end

endmodule
