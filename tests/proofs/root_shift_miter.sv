module root_shift_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             test_enable,
  input logic             start,
  input logic [5:0][23:0] average,
  input logic [9:0]       gs_scale,
  input logic [23:0]      power_floor
);

  typedef enum logic [3:0] {
    IDLE,
    SQUARE,
    CHECK_I,
    DIVIDE_K,
    SIGN_K,
    PRODUCT_KR,
    REMAINDER_Q,
    CHECK_Q,
    SETUP_G,
    DIVIDE_G,
    ROOT_G,
    PRODUCT_H,
    COMMIT
  } state_t;

  // BOTH COPIES
  logic        busy_a, busy_b;
  logic        load_x_a, load_x_b;
  logic        load_y_a, load_y_b;
  logic [15:0] gi_a, gi_b;
  logic [15:0] gq_a, gq_b;
  logic [15:0] h_a, h_b;
  logic        floor_x_a, floor_x_b;
  logic        floor_y_a, floor_y_b;

  rxfe_isqrt_div a (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .average     (average),
    .gs_scale    (gs_scale),
    .power_floor (power_floor),
    .busy        (busy_a),
    .load_x      (load_x_a),
    .load_y      (load_y_a),
    .coef_gi     (gi_a),
    .coef_gq     (gq_a),
    .coef_h      (h_a),
    .floor_x     (floor_x_a),
    .floor_y     (floor_y_a)
  );

  rxfe_isqrt_div_changed b (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (start),
    .average     (average),
    .gs_scale    (gs_scale),
    .power_floor (power_floor),
    .busy        (busy_b),
    .load_x      (load_x_b),
    .load_y      (load_y_b),
    .coef_gi     (gi_b),
    .coef_gq     (gq_b),
    .coef_h      (h_b),
    .floor_x     (floor_x_b),
    .floor_y     (floor_y_b)
  );

  // INVARIANT
  // Every register matches except shift. In IDLE and SETUP_G shift is reloaded
  // before it is read, so it may differ there. In ROOT_G the digits come from
  // the top nibble and the loaded nibble enters at the bottom, so after
  // 7 - count steps only the low 4 * (7 - count) bits may differ.
  logic        same_registers;
  logic [31:0] shift_free;
  logic        shift_matches;
  logic        count_in_range;
  logic        invariant;

  assign same_registers =
      a.state == b.state && a.pol == b.pol && a.root_mode == b.root_mode && a.count == b.count
      && a.level == b.level && a.floor_level == b.floor_level && a.scale == b.scale
      && a.remainder == b.remainder && a.divisor == b.divisor && a.divisor_3 == b.divisor_3
      && a.root == b.root && a.root_triple == b.root_triple && a.accumulate == b.accumulate
      && a.scale_square == b.scale_square && a.k == b.k && a.power_q_out == b.power_q_out
      && a.gi == b.gi && a.gq == b.gq && a.g_phase == b.g_phase
      && a.load_x == b.load_x && a.load_y == b.load_y && a.floor_x == b.floor_x && a.floor_y == b.floor_y
      && a.coef_h == b.coef_h && a.u_clock_gate.enable_latched == b.u_clock_gate.enable_latched;

  always_comb begin
    if (a.state == IDLE || a.state == SETUP_G)
      shift_free = '1;
    else if (a.state == ROOT_G && a.count <= 4'd7)
      shift_free = 32'((64'd1 << (4 * (7 - int'(a.count)))) - 64'd1);
    else
      shift_free = '0;
  end

  assign shift_matches = ((a.shift ^ b.shift) & ~shift_free) == '0;
  assign count_in_range = a.state != ROOT_G || a.count <= 4'd7;
  assign invariant = same_registers && shift_matches && count_in_range;

  // CHECKS
  // The start state is any that satisfies the invariant, which includes every
  // state after a reset and the start of zeros.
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
    assert (busy_a == busy_b && load_x_a == load_x_b && load_y_a == load_y_b && gi_a == gi_b && gq_a == gq_b
            && h_a == h_b && floor_x_a == floor_x_b && floor_y_a == floor_y_b);
  end

endmodule
