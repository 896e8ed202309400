// Register-bus client of the partition: registers, working taps and memory access.
module trib_regs
  import rxfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          request,
  input  logic                          request_write,
  input  logic [11:0]                   request_address,
  input  logic [7:0]                    request_data,
  input  logic                          request_strobe,
  input  logic                          request_last,
  output logic                          response_ready,
  output logic [7:0]                    response_data,
  output logic                          response_error,
  output logic                          adapt_enable,
  output logic                          dc_enable,
  output logic                          agc_enable,
  output logic                          hold,
  output logic                          freeze,
  output logic [3:0]                    dc_shift,
  output logic [11:0]                   agc_target,
  output logic [3:0]                    agc_shift,
  output logic [15:0]                   agc_gain,
  output logic [4:0]                    mu_shift,
  output logic [TAPS-1:0][TAP_BITS-1:0] working_taps,
  output logic [TAPS-1:0][TAP_BITS-1:0] external_taps,
  output logic [TAPS-1:0][TAP_BITS-1:0] targets,
  input  logic                          framing_error,
  input  logic                          held,
  input  logic                          current_buffer,
  input  logic [1:0]                    full,
  input  logic                          lms_busy,
  input  logic                          stats_valid,
  input  logic [15:0]                   gain_now,
  input  logic [15:0]                   level,
  input  logic [9:0]                    lms_mean,
  input  logic [FIR_BITS-1:0]           dc_mean,
  input  logic [15:0]                   pass_count,
  input  logic [TAPS-1:0][19:0]         sums,
  input  logic                          tap_write,
  input  logic [$clog2(TAPS)-1:0]       tap_index,
  input  logic [TAP_BITS-1:0]           tap_value,
  output logic                          snap_enable,
  output logic                          snap_write,
  output logic                          snap_buffer,
  output logic [7:0]                    snap_address,
  output logic [31:0]                   snap_write_data,
  input  logic [31:0]                   snap_read_data,
  output logic                          preset_enable,
  output logic                          preset_write,
  output logic [5:0]                    preset_address,
  output logic [27:0]                   preset_write_data,
  input  logic [27:0]                   preset_read_data
);

  // DECODE
  logic [1:0] byte_index;
  logic [7:0] word;
  logic       in_registers;
  logic       in_presets;
  logic       in_snapshot;
  logic       snapshot_refused;

  assign byte_index = request_address[1:0];
  assign word = request_address[9:2];
  assign in_registers = request_address[11:10] == 2'b00;
  assign in_presets = request_address[11:8] == 4'b0100;
  assign in_snapshot = request_address[11];
  assign snapshot_refused = in_snapshot & ~held;

  // WRITE COLLECTION
  logic [23:0] collect_data;
  logic [2:0]  collect_strobe;
  logic [31:0] commit_data;
  logic [3:0]  commit_strobe;
  logic        commit;
  logic        register_commit;
  logic        memory_commit;
  logic        collect;
  logic        collect_clock;

  assign collect = request & request_write & ~request_last;

  rxfe_clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect | reset),
    .test_enable (scan_en),
    .gated_clk   (collect_clock)
  );

  always_ff @(posedge collect_clock) begin
    if (reset) begin
      collect_strobe <= '0;
    end else if (request && request_write && !request_last) begin
      // byte 0 drops whatever a withdrawn access left behind
      if (byte_index == 2'd0)
        collect_strobe <= {2'b00, request_strobe};
      else
        for (int b = 1; b < 3; b++)
          if (byte_index == 2'(b))
            collect_strobe[b] <= request_strobe;
    end
  end

  always_ff @(posedge collect_clock) begin
    if (request && request_write && !request_last)
      for (int b = 0; b < 3; b++)
        if (byte_index == 2'(b))
          collect_data[8*b +: 8] <= request_data;
  end

  assign commit_data = {request_data, collect_data};
  assign commit_strobe = {request_strobe, collect_strobe};
  assign commit = request & request_write & request_last;
  assign register_commit = commit & in_registers;
  assign memory_commit = commit & (in_presets | in_snapshot) & (&commit_strobe) & ~snapshot_refused;

  function automatic logic [15:0] merge16(input logic [15:0] value, input logic [15:0] data, input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : value[15:8], strobe[0] ? data[7:0] : value[7:0]};
  endfunction

  // STORAGE
  logic       storage_clock;
  logic [4:0] control;
  logic [3:0] preset_select;

  rxfe_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (register_commit | reset),
    .test_enable (scan_en),
    .gated_clk   (storage_clock)
  );

  always_ff @(posedge storage_clock) begin
    if (reset) begin
      control <= '0;
      dc_shift <= 4'd8;
      agc_target <= 12'd256;
      agc_shift <= 4'd4;
      agc_gain <= UNITY_GAIN;
      mu_shift <= 5'd12;
      preset_select <= '0;
      targets <= '0;
    end else if (register_commit) begin
      case (word)
        8'h00: if (commit_strobe[0]) control <= commit_data[4:0];
        8'h02: if (commit_strobe[0]) dc_shift <= commit_data[3:0];
        8'h03: agc_target <= 12'(merge16(16'(agc_target), commit_data[15:0], commit_strobe[1:0]));
        8'h04: if (commit_strobe[0]) agc_shift <= commit_data[3:0];
        8'h05: agc_gain <= merge16(agc_gain, commit_data[15:0], commit_strobe[1:0]);
        8'h07: if (commit_strobe[0]) mu_shift <= commit_data[4:0];
        8'h08: if (commit_strobe[0]) preset_select <= commit_data[3:0];
        default: ;
      endcase
      for (int k = 0; k < TAPS; k++) begin
        if (word == 8'(32 + k))
          targets[k] <= merge16(targets[k], commit_data[15:0], commit_strobe[1:0]);
      end
    end
  end

  assign adapt_enable = control[0];
  assign dc_enable = control[1];
  assign agc_enable = control[2];
  assign hold = control[3];
  assign freeze = control[4];

  // FRAMING STATUS
  logic framing;

  always_ff @(posedge clk) begin
    if (reset)
      framing <= 1'b0;
    else if (framing_error)
      framing <= 1'b1;
    else if (register_commit && word == 8'h01 && commit_strobe[0] && commit_data[0])
      framing <= 1'b0;
  end

  // PRESET LOADER
  localparam int PRESET_WIDTH = 112;

  logic                    load_start;
  logic                    load_active;
  logic [3:0]              load_index;
  logic [2:0]              load_issued;
  logic                    load_issue;
  logic [1:0]              load_fetch;
  logic [1:0]              load_returned;
  logic                    load_apply;
  logic [PRESET_WIDTH-1:0] preset_bits;
  logic                    preset_clock;

  assign load_start = register_commit && word == 8'h08 && commit_strobe[0];
  assign load_issue = load_active & ~load_issued[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_issued <= '0;
      load_fetch <= '0;
      load_returned <= '0;
      load_apply <= 1'b0;
    end else begin
      load_fetch <= {load_fetch[0], load_issue};
      load_apply <= load_fetch[1] && load_returned == 2'd3;
      if (load_start) begin
        load_active <= 1'b1;
        load_issued <= '0;
        load_returned <= '0;
      end else begin
        if (load_issue)
          load_issued <= load_issued + 3'd1;
        if (load_fetch[1])
          load_returned <= load_returned + 2'd1;
        if (load_apply)
          load_active <= 1'b0;
      end
    end
  end

  rxfe_clock_gate u_preset_gate (
    .clk         (clk),
    .enable      (load_start | load_fetch[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (preset_clock)
  );

  always_ff @(posedge preset_clock) begin
    if (load_start)
      load_index <= commit_data[3:0];
    if (load_fetch[1])
      for (int w = 0; w < 4; w++)
        if (load_returned == 2'(w))
          preset_bits[28*w +: 28] <= preset_read_data;
  end

  // WORKING TAPS
  // Writers in one cycle: preset load, then software, then the LMS update.
  // external_taps is W as the preset load and software leave it at the next
  // edge, which the LMS takes as the base of its update one cycle ahead.
  logic            taps_clock;
  logic            software_tap_write;
  logic [TAPS-1:0] external_write;

  assign software_tap_write = register_commit && word >= 8'h10 && word < 8'(16 + TAPS);

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      external_write[k] = load_apply | (software_tap_write && word == 8'(16 + k));
      if (load_apply)
        external_taps[k] = TAP_BITS'(preset_bits[PRESET_BITS*k +: PRESET_BITS]) << (TAP_BITS - PRESET_BITS);
      else if (software_tap_write && word == 8'(16 + k))
        external_taps[k] = merge16(working_taps[k], commit_data[15:0], commit_strobe[1:0]);
      else
        external_taps[k] = working_taps[k];
    end
  end

  rxfe_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (load_apply | software_tap_write | tap_write | reset),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    for (int k = 0; k < TAPS; k++) begin
      if (reset)
        working_taps[k] <= (k == CENTRE) ? UNITY_TAP : '0;
      else if (external_write[k])
        working_taps[k] <= external_taps[k];
      else if (tap_write && tap_index == k[$clog2(TAPS)-1:0])
        working_taps[k] <= tap_value;
    end
  end

  // READ VALUES
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (in_registers) begin
      case (word)
        8'h00: read_value = 32'(control);
        8'h01: read_value = {24'b0, load_active, stats_valid, lms_busy, full, current_buffer, held, framing};
        8'h02: read_value = 32'(dc_shift);
        8'h03: read_value = 32'(agc_target);
        8'h04: read_value = 32'(agc_shift);
        8'h05: read_value = 32'(agc_gain);
        8'h06: read_value = 32'(gain_now);
        8'h07: read_value = 32'(mu_shift);
        8'h08: read_value = 32'(preset_select);
        8'h09: read_value = 32'(level);
        8'h0a: read_value = 32'($signed(lms_mean));
        8'h0b: read_value = 32'($signed(dc_mean));
        8'h0c: read_value = 32'(pass_count);
        default: ;
      endcase
      for (int k = 0; k < TAPS; k++) begin
        if (word == 8'(16 + k))
          read_value = 32'($signed(working_taps[k]));
        if (word == 8'(32 + k))
          read_value = 32'($signed(targets[k]));
        if (word == 8'(48 + k))
          read_value = 32'($signed(sums[k]));
      end
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_DATA
  } access_state_t;

  access_state_t access_state;
  logic          access_preset;
  logic          access_write;
  logic [7:0]    access_address;
  logic          access_buffer;
  logic [31:0]   access_data;
  logic          memory_read;
  logic          memory_start;
  logic          access_issue;
  logic [31:0]   memory_data;
  logic [31:0]   read_latch;
  logic          immediate_error;
  logic          access_load;
  logic          access_clock;
  logic          response_load;
  logic          response_clock;

  assign memory_read = request & ~request_write & byte_index == 2'd0 & (in_presets | (in_snapshot & held));
  assign memory_start = memory_read | memory_commit;

  // the preset table waits for a running load to finish
  assign access_issue = access_state == ACCESS_ISSUE && !(access_preset && load_active);

  assign immediate_error = snapshot_refused | (commit & (in_presets | in_snapshot) & ~(&commit_strobe));

  assign memory_data = access_preset ? 32'(preset_read_data) : snap_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (memory_start)
            access_state <= ACCESS_ISSUE;
          else if (request)
            response_ready <= 1'b1;
        end
        ACCESS_ISSUE: begin
          if (access_issue) begin
            if (access_write) begin
              access_state <= ACCESS_IDLE;
              response_ready <= 1'b1;
            end else begin
              access_state <= ACCESS_WAIT;
            end
          end
        end
        ACCESS_WAIT: access_state <= ACCESS_DATA;
        ACCESS_DATA: begin
          access_state <= ACCESS_IDLE;
          response_ready <= 1'b1;
        end
        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  assign access_load = access_state == ACCESS_IDLE && memory_start;

  rxfe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load | reset),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (access_state == ACCESS_IDLE && memory_start) begin
      access_preset <= in_presets;
      access_write <= request_write;
      access_address <= request_address[9:2];
      access_buffer <= request_address[10];
      access_data <= commit_data;
    end
  end

  // RESPONSE DATA
  assign response_load = access_state == ACCESS_DATA || access_state == ACCESS_ISSUE || request;

  rxfe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (access_state == ACCESS_DATA) begin
      read_latch <= memory_data;
      response_data <= memory_data[7:0];
      response_error <= 1'b0;
    end else if (access_state == ACCESS_ISSUE) begin
      response_data <= '0;
      response_error <= 1'b0;
    end else if (request) begin
      if (!request_write && byte_index == 2'd0) begin
        read_latch <= read_value;
        response_data <= read_value[7:0];
      end else if (!request_write) begin
        response_data <= read_latch[8*byte_index +: 8];
      end else begin
        response_data <= '0;
      end
      response_error <= immediate_error;
    end
  end

  // MEMORY PORTS
  assign snap_enable = access_issue & ~access_preset;
  assign snap_write = access_write;
  assign snap_buffer = access_buffer;
  assign snap_address = access_address;
  assign snap_write_data = access_data;

  assign preset_enable = load_issue | (access_issue & access_preset);
  assign preset_write = ~load_issue & access_write;
  assign preset_address = load_issue ? {load_index, load_issued[1:0]} : access_address[5:0];
  assign preset_write_data = access_data[27:0];

  // CHECKS
  // The checks wait for the first reset, because the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(request && access_state != ACCESS_IDLE));
      assert (!(load_issue && access_issue && access_preset));
      assert (!(load_start && load_active));
    end
  end

endmodule
