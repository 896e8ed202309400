// Top of the IQ front-end correction slice, around the four tributary partitions.
module rxfe
  import rxfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  input  logic         in_block_start,
  output logic [159:0] out_data,
  output logic         out_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // CORE RESET
  // Stage A resets the partitions and stage B the rest of the top one cycle
  // later, which makes the word sampled at the fifth edge after rst_n rises the
  // first one taken.
  logic sync_rst_n;
  logic partition_rst_n;
  logic core_rst_n;

  rxfe_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n <= sync_rst_n;
    core_rst_n <= partition_rst_n;
  end

  // STAGE 1: PIN REGISTERS
  logic [3:0][31:0] pin_data;
  logic             pin_valid;
  logic             pin_block_start;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_block_start <= in_block_start;
    if (!core_rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= in_valid;
  end

  // PARTITIONS
  logic                   bus_valid;
  logic [REG_CLIENTS-1:0] bus_sel;
  logic                   bus_write;
  logic [12:0]            bus_addr;
  logic [7:0]             bus_wdata;
  logic                   bus_wstrb;
  logic                   bus_last;
  logic [3:0][47:0]       trib_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             trib_valid;
  logic [3:0]             trib_block_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]             trib_ready;
  logic [3:0][7:0]        trib_rdata;
  logic [3:0]             trib_error;

  rxfe_trib u_trib0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .in_data         (pin_data[0]),
    .in_valid        (pin_valid),
    .in_block_start  (pin_block_start),
    .out_data        (trib_data[0]),
    .out_valid       (trib_valid[0]),
    .out_block_start (trib_block_start[0]),
    .reg_valid       (bus_valid),
    .reg_sel         (bus_sel[0]),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr[11:0]),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_last        (bus_last),
    .reg_ready       (trib_ready[0]),
    .reg_rdata       (trib_rdata[0]),
    .reg_error       (trib_error[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  rxfe_trib u_trib1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .in_data         (pin_data[1]),
    .in_valid        (pin_valid),
    .in_block_start  (pin_block_start),
    .out_data        (trib_data[1]),
    .out_valid       (trib_valid[1]),
    .out_block_start (trib_block_start[1]),
    .reg_valid       (bus_valid),
    .reg_sel         (bus_sel[1]),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr[11:0]),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_last        (bus_last),
    .reg_ready       (trib_ready[1]),
    .reg_rdata       (trib_rdata[1]),
    .reg_error       (trib_error[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  rxfe_trib u_trib2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .in_data         (pin_data[2]),
    .in_valid        (pin_valid),
    .in_block_start  (pin_block_start),
    .out_data        (trib_data[2]),
    .out_valid       (trib_valid[2]),
    .out_block_start (trib_block_start[2]),
    .reg_valid       (bus_valid),
    .reg_sel         (bus_sel[2]),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr[11:0]),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_last        (bus_last),
    .reg_ready       (trib_ready[2]),
    .reg_rdata       (trib_rdata[2]),
    .reg_error       (trib_error[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  rxfe_trib u_trib3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .in_data         (pin_data[3]),
    .in_valid        (pin_valid),
    .in_block_start  (pin_block_start),
    .out_data        (trib_data[3]),
    .out_valid       (trib_valid[3]),
    .out_block_start (trib_block_start[3]),
    .reg_valid       (bus_valid),
    .reg_sel         (bus_sel[3]),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr[11:0]),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_last        (bus_last),
    .reg_ready       (trib_ready[3]),
    .reg_rdata       (trib_rdata[3]),
    .reg_error       (trib_error[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // The core chain and the pclk chain are stitched in the layout database.
  assign scan_out[9:8] = 2'b00;

  // STAGE 10: BOUNDARY REGISTERS
  // Every partition sees the same valid words, and partition 0 gives the
  // framing for all four.
  logic [3:0][3:0][TRIB_OUT_BITS-1:0] boundary_data;
  logic                               boundary_valid;
  logic                               boundary_block_start;

  always_ff @(posedge clk) begin
    boundary_data <= trib_data;
    boundary_block_start <= trib_block_start[0];
    if (!core_rst_n)
      boundary_valid <= 1'b0;
    else
      boundary_valid <= trib_valid[0];
  end

  // STAGES 11 TO 13: GRAM-SCHMIDT
  logic                        est_load_x;
  logic                        est_load_y;
  logic [15:0]                 est_gi;
  logic [15:0]                 est_gq;
  logic [15:0]                 est_h;
  logic                        gs_valid;
  logic [3:0][3:0][OUT_BITS-1:0] gs_data;
  logic [2:0][15:0]            coef_x;
  logic [2:0][15:0]            coef_y;

  rxfe_gs u_gs_x (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .in_valid       (boundary_valid),
    .in_block_start (boundary_block_start),
    .in_i           (boundary_data[0]),
    .in_q           (boundary_data[1]),
    .coef_load      (est_load_x),
    .coef_gi        (est_gi),
    .coef_gq        (est_gq),
    .coef_h         (est_h),
    .out_valid      (gs_valid),
    .out_i          (gs_data[0]),
    .out_q          (gs_data[1]),
    .applied_gi     (coef_x[0]),
    .applied_gq     (coef_x[1]),
    .applied_h      (coef_x[2])
  );

  rxfe_gs u_gs_y (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .in_valid       (boundary_valid),
    .in_block_start (boundary_block_start),
    .in_i           (boundary_data[2]),
    .in_q           (boundary_data[3]),
    .coef_load      (est_load_y),
    .coef_gi        (est_gi),
    .coef_gq        (est_gq),
    .coef_h         (est_h),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_i          (gs_data[2]),
    .out_q          (gs_data[3]),
    .applied_gi     (coef_y[0]),
    .applied_gq     (coef_y[1]),
    .applied_h      (coef_y[2])
  );

  // STAGE 14: OUTPUT REGISTER
  // out_valid falls with rst_n, ahead of the synchronous reset.
  logic output_valid;

  always_ff @(posedge clk) begin
    out_data <= gs_data;
    if (!core_rst_n)
      output_valid <= 1'b0;
    else
      output_valid <= gs_valid;
  end

  assign out_valid = output_valid & sync_rst_n;

  // STATISTICS
  logic                est_en;
  logic                hist_en;
  logic [3:0]          ema_shift;
  logic [9:0]          gs_scale;
  logic [23:0]         power_floor;
  logic                framing_error;
  logic                block_ended;
  logic                average_updated;
  logic [6:0][23:0]    block_sum;
  logic                power_saturated;
  logic [6:0][23:0]    average;

  rxfe_stats u_stats (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .in_valid        (boundary_valid),
    .in_block_start  (boundary_block_start),
    .in_xi           (boundary_data[0][0][TRIB_OUT_BITS-1:4]),
    .in_xq           (boundary_data[1][0][TRIB_OUT_BITS-1:4]),
    .in_yi           (boundary_data[2][0][TRIB_OUT_BITS-1:4]),
    .in_yq           (boundary_data[3][0][TRIB_OUT_BITS-1:4]),
    .ema_shift       (ema_shift),
    .framing_error   (framing_error),
    .block_ended     (block_ended),
    .average_updated (average_updated),
    .block_sum       (block_sum),
    .power_saturated (power_saturated),
    .average         (average)
  );

  // ESTIMATOR
  logic est_busy;
  logic floor_x;
  logic floor_y;

  rxfe_isqrt_div u_estimator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .start       (average_updated & est_en),
    .average     (average[5:0]),
    .gs_scale    (gs_scale),
    .power_floor (power_floor),
    .busy        (est_busy),
    .load_x      (est_load_x),
    .load_y      (est_load_y),
    .coef_gi     (est_gi),
    .coef_gq     (est_gq),
    .coef_h      (est_h),
    .floor_x     (floor_x),
    .floor_y     (floor_y)
  );

  // HISTORY AND CENTRE REGISTERS
  logic       centre_ready;
  logic [7:0] centre_rdata;
  logic       centre_error;
  logic [7:0] hist_ptr;
  logic       hist_wrapped;

  rxfe_hist u_hist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .record_write    (block_ended & hist_en),
    .block_sum       (block_sum),
    .power_saturated (power_saturated),
    .average         (average),
    .coef_x          (coef_x),
    .coef_y          (coef_y),
    .reg_valid       (bus_valid),
    .reg_sel         (bus_sel[CENTRE_CLIENT]),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr),
    .reg_ready       (centre_ready),
    .reg_rdata       (centre_rdata),
    .reg_error       (centre_error),
    .hist_ptr        (hist_ptr),
    .hist_wrapped    (hist_wrapped)
  );

  // APB SIDE AND CROSSING
  logic        apb_rst_n;
  logic        request_start;
  logic        request_finish;
  logic [15:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_in_reset;

  rxfe_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .apb_rst_n       (apb_rst_n),
    .request_start   (request_start),
    .request_finish  (request_finish),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_in_reset   (core_in_reset)
  );

  logic        access_start;
  logic        access_cancel;
  logic [15:0] access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  rxfe_bridge u_bridge (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .request_start   (request_start),
    .request_finish  (request_finish),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_in_reset   (core_in_reset),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_enable     (scan_en),
    .access_start    (access_start),
    .access_cancel   (access_cancel),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_strobe   (access_strobe),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // REGISTER BANK
  rxfe_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .access_start   (access_start),
    .access_cancel  (access_cancel),
    .access_address (access_address),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .bus_valid      (bus_valid),
    .bus_sel        (bus_sel),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_wstrb      (bus_wstrb),
    .bus_last       (bus_last),
    .trib_ready     (trib_ready),
    .trib_rdata     (trib_rdata),
    .trib_error     (trib_error),
    .centre_ready   (centre_ready),
    .centre_rdata   (centre_rdata),
    .centre_error   (centre_error),
    .est_en         (est_en),
    .hist_en        (hist_en),
    .ema_shift      (ema_shift),
    .gs_scale       (gs_scale),
    .power_floor    (power_floor),
    .framing_event  (framing_error),
    .floor_x_event  (floor_x),
    .floor_y_event  (floor_y),
    .est_busy       (est_busy),
    .hist_ptr       (hist_ptr),
    .hist_wrapped   (hist_wrapped)
  );

endmodule
