// Tributary partition: FIR, DC removal, AGC, snapshot capture and LMS adaptation.
module rxfe_trib
  import rxfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4*IN_BITS-1:0]       in_data,
  input  logic                       in_valid,
  input  logic                       in_block_start,
  output logic [4*TRIB_OUT_BITS-1:0] out_data,
  output logic                       out_valid,
  output logic                       out_block_start,
  input  logic                       reg_valid,
  input  logic                       reg_sel,
  input  logic                       reg_write,
  input  logic [11:0]                reg_addr,
  input  logic [7:0]                 reg_wdata,
  input  logic                       reg_wstrb,
  input  logic                       reg_last,
  output logic                       reg_ready,
  output logic [7:0]                 reg_rdata,
  output logic                       reg_error,
  // no reset synchronizer here, and the scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 scan_out
);

  assign scan_out = '0;

  // RESET
  // rst_n is already synchronous to clk, so one register closes the boundary
  logic reset_n_boundary;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_boundary <= rst_n;
  end

  assign reset = ~reset_n_boundary;

  // STAGE 2 INPUT REGISTER
  logic                 word_valid;
  logic                 word_start;
  logic [4*IN_BITS-1:0] word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_start <= in_valid & in_block_start;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  // REGISTER BUS BOUNDARY
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [7:0]  request_data;
  logic        request_strobe;
  logic        request_last;
  logic        response_ready;
  logic [7:0]  response_data;
  logic        response_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      reg_ready <= 1'b0;
    end else begin
      request <= reg_valid & reg_sel;
      reg_ready <= response_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
    request_strobe <= reg_wstrb;
    request_last <= reg_last;
    reg_rdata <= response_data;
    reg_error <= response_error;
  end

  // CONTROL
  logic                          adapt_enable;
  logic                          dc_enable;
  logic                          agc_enable;
  logic                          hold;
  logic                          freeze;
  logic [3:0]                    dc_shift;
  logic [11:0]                   agc_target;
  logic [3:0]                    agc_shift;
  logic [15:0]                   agc_gain;
  logic [4:0]                    mu_shift;
  logic [TAPS-1:0][TAP_BITS-1:0] working_taps;
  logic [TAPS-1:0][TAP_BITS-1:0] external_taps;
  logic [TAPS-1:0][TAP_BITS-1:0] targets;

  // DATA PATH
  logic                          fir_valid;
  logic                          fir_start;
  logic [3:0][FIR_BITS-1:0]      fir_data;
  logic [FIR_BITS-1:0]           fir_word_mean;
  logic                          dc_valid;
  logic                          dc_start;
  logic [3:0][FIR_BITS-1:0]      dc_data;
  logic [FIR_BITS-1:0]           dc_mean;
  logic                          agc_valid;
  logic                          agc_start;
  logic [3:0][TRIB_OUT_BITS-1:0] agc_data;
  logic [15:0]                   gain_now;

  trib_fir u_fir (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (word_valid),
    .in_start      (word_start),
    .in_data       (word_data),
    .working_taps  (working_taps),
    .out_valid     (fir_valid),
    .out_start     (fir_start),
    .out_data      (fir_data),
    .out_word_mean (fir_word_mean)
  );

  trib_dc u_dc (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (fir_valid),
    .in_start     (fir_start),
    .in_data      (fir_data),
    .in_word_mean (fir_word_mean),
    .dc_enable    (dc_enable),
    .dc_shift     (dc_shift),
    .out_valid    (dc_valid),
    .out_start    (dc_start),
    .out_data     (dc_data),
    .dc_mean      (dc_mean)
  );

  trib_agc u_agc (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (dc_valid),
    .in_start   (dc_start),
    .in_data    (dc_data),
    .agc_enable (agc_enable),
    .agc_target (agc_target),
    .agc_shift  (agc_shift),
    .agc_gain   (agc_gain),
    .out_valid  (agc_valid),
    .out_start  (agc_start),
    .out_data   (agc_data),
    .gain_now   (gain_now)
  );

  // STAGE 9 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else begin
      out_valid <= agc_valid;
      out_block_start <= agc_start;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= agc_data;
  end

  // CAPTURE
  logic                pass_start;
  logic                framing_error;
  logic                held;
  logic                current_buffer;
  logic [1:0]          full;
  logic                lms_read;
  logic [7:0]          lms_address;
  logic [31:0]         lms_data;
  logic                lms_busy;
  logic                lms_buffer;
  logic                snap_enable;
  logic                snap_write;
  logic                snap_buffer;
  logic [7:0]          snap_address;
  logic [31:0]         snap_write_data;
  logic [31:0]         snap_read_data;
  logic [1:0]          ram_enable;
  logic [1:0]          ram_write;
  logic [1:0][7:0]     ram_address;
  logic [1:0][31:0]    ram_write_data;
  logic [1:0][31:0]    ram_read_data;

  trib_capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (word_valid),
    .in_start       (word_start),
    .in_data        (word_data),
    .adapt_enable   (adapt_enable),
    .hold           (hold),
    .lms_busy       (lms_busy),
    .lms_buffer     (lms_buffer),
    .pass_start     (pass_start),
    .framing_error  (framing_error),
    .held           (held),
    .current_buffer (current_buffer),
    .full           (full),
    .lms_read       (lms_read),
    .lms_address    (lms_address),
    .lms_data       (lms_data),
    .reg_enable     (snap_enable),
    .reg_write      (snap_write),
    .reg_buffer     (snap_buffer),
    .reg_address    (snap_address),
    .reg_write_data (snap_write_data),
    .reg_read_data  (snap_read_data),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

  rxfe_snap_ram u_snap_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  rxfe_snap_ram u_snap_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  // LMS
  logic                      tap_write;
  logic [$clog2(TAPS)-1:0]   tap_index;
  logic [TAP_BITS-1:0]       tap_value;
  logic                      stats_valid;
  logic [15:0]               level;
  logic [9:0]                lms_mean;
  logic [15:0]               pass_count;
  logic [TAPS-1:0][19:0]     sums;

  trib_lms u_lms (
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
    .read_enable   (lms_read),
    .read_address  (lms_address),
    .read_data     (lms_data),
    .busy          (lms_busy),
    .buffer        (lms_buffer),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_value     (tap_value),
    .stats_valid   (stats_valid),
    .level         (level),
    .mean          (lms_mean),
    .pass_count    (pass_count),
    .sums          (sums)
  );

  // REGISTERS
  logic        preset_enable;
  logic        preset_write;
  logic [5:0]  preset_address;
  logic [27:0] preset_write_data;
  logic [27:0] preset_read_data;

  trib_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .request_last      (request_last),
    .response_ready    (response_ready),
    .response_data     (response_data),
    .response_error    (response_error),
    .adapt_enable      (adapt_enable),
    .dc_enable         (dc_enable),
    .agc_enable        (agc_enable),
    .hold              (hold),
    .freeze            (freeze),
    .dc_shift          (dc_shift),
    .agc_target        (agc_target),
    .agc_shift         (agc_shift),
    .agc_gain          (agc_gain),
    .mu_shift          (mu_shift),
    .working_taps      (working_taps),
    .external_taps     (external_taps),
    .targets           (targets),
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
    .snap_enable       (snap_enable),
    .snap_write        (snap_write),
    .snap_buffer       (snap_buffer),
    .snap_address      (snap_address),
    .snap_write_data   (snap_write_data),
    .snap_read_data    (snap_read_data),
    .preset_enable     (preset_enable),
    .preset_write      (preset_write),
    .preset_address    (preset_address),
    .preset_write_data (preset_write_data),
    .preset_read_data  (preset_read_data)
  );

  rxfe_preset_ram u_preset_ram (
    .clk        (clk),
    .enable     (preset_enable),
    .write      (preset_write),
    .address    (preset_address),
    .write_data (preset_write_data),
    .read_data  (preset_read_data)
  );

endmodule
