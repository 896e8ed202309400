// Core register bank and register bus master.
module rxfe_regs
  import rxfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   access_start,
  input  logic                   access_cancel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            access_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   access_write,
  input  logic [31:0]            access_wdata,
  input  logic [3:0]             access_strobe,
  output logic                   access_done,
  output logic [31:0]            access_rdata,
  output logic                   access_error,

  output logic                   bus_valid,
  output logic [REG_CLIENTS-1:0] bus_sel,
  output logic                   bus_write,
  output logic [12:0]            bus_addr,
  output logic [7:0]             bus_wdata,
  output logic                   bus_wstrb,
  output logic                   bus_last,
  input  logic [3:0]             trib_ready,
  input  logic [3:0][7:0]        trib_rdata,
  input  logic [3:0]             trib_error,
  input  logic                   centre_ready,
  input  logic [7:0]             centre_rdata,
  input  logic                   centre_error,

  output logic                   est_en,
  output logic                   hist_en,
  output logic [3:0]             ema_shift,
  output logic [9:0]             gs_scale,
  output logic [23:0]            power_floor,
  input  logic                   framing_event,
  input  logic                   floor_x_event,
  input  logic                   floor_y_event,
  input  logic                   est_busy,
  input  logic [7:0]             hist_ptr,
  input  logic                   hist_wrapped
);

  localparam logic [31:0] ID_VALUE = 32'h5258_0000 + 32'(TAPS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;

  // ADDRESS DECODE
  logic                   bank_area;
  logic                   centre_area;
  logic                   trib_area;
  logic [REG_CLIENTS-1:0] client;

  assign bank_area = access_address[15:8] == 8'h00;
  assign centre_area = access_address[15:13] == 3'b000 && !bank_area;
  assign trib_area = access_address[15:14] == 2'b01;

  always_comb begin
    client = '0;
    if (centre_area)
      client[CENTRE_CLIENT] = 1'b1;
    else if (trib_area)
      client[{1'b0, access_address[13:12]}] = 1'b1;
  end

  // CLOCK GATE
  logic gated_clk;

  rxfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | access_start | (state != IDLE)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // RESPONSES
  // The partition responses are registered here, at the top side of the boundary.
  logic [3:0]       ready_q;
  logic [3:0][7:0]  rdata_q;
  logic [3:0]       error_q;
  logic             response;
  logic [7:0]       response_data;
  logic             response_error;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      ready_q <= '0;
    else
      ready_q <= trib_ready;
  end

  always_ff @(posedge gated_clk) begin
    rdata_q <= trib_rdata;
    error_q <= trib_error;
  end

  always_comb begin
    response = centre_ready & bus_sel[CENTRE_CLIENT];
    response_data = centre_rdata;
    response_error = centre_error;
    for (int t = 0; t < 4; t++) begin
      if (bus_sel[t]) begin
        response = ready_q[t];
        response_data = rdata_q[t];
        response_error = error_q[t];
      end
    end
  end

  // BANK REGISTERS
  logic        bank_write;
  logic [5:0]  bank_index;
  logic [31:0] bank_word;
  logic        framing;
  logic        floor_x;
  logic        floor_y;
  logic        status_clear;

  assign bank_index = access_address[7:2];
  assign bank_write = access_start & access_write & bank_area;
  assign status_clear = bank_write && bank_index == 6'h02 && access_strobe[0];

  always_comb begin
    case (bank_index)
      6'h00:   bank_word = ID_VALUE;
      6'h01:   bank_word = {30'b0, hist_en, est_en};
      6'h02:   bank_word = {28'b0, floor_y, floor_x, est_busy, framing};
      6'h03:   bank_word = {28'b0, ema_shift};
      6'h04:   bank_word = {22'b0, gs_scale};
      6'h05:   bank_word = {8'b0, power_floor};
      6'h06:   bank_word = {15'b0, hist_wrapped, 8'b0, hist_ptr};
      default: bank_word = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      est_en <= 1'b0;
      hist_en <= 1'b0;
      ema_shift <= 4'd4;
      gs_scale <= 10'd256;
      power_floor <= 24'd1024;
    end else if (bank_write) begin
      case (bank_index)
        6'h01: begin
          if (access_strobe[0]) begin
            est_en <= access_wdata[0];
            hist_en <= access_wdata[1];
          end
        end
        6'h03: begin
          if (access_strobe[0])
            ema_shift <= access_wdata[3:0];
        end
        6'h04: begin
          if (access_strobe[0])
            gs_scale[7:0] <= access_wdata[7:0];
          if (access_strobe[1])
            gs_scale[9:8] <= access_wdata[9:8];
        end
        6'h05: begin
          for (int b = 0; b < 3; b++)
            if (access_strobe[b])
              power_floor[8*b +: 8] <= access_wdata[8*b +: 8];
        end
        default: ;
      endcase
    end
  end

  // The status bits stay on the free clock because events set them at any
  // time. An event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
      floor_x <= 1'b0;
      floor_y <= 1'b0;
    end else begin
      framing <= framing_event | (framing & ~(status_clear & access_wdata[0]));
      floor_x <= floor_x_event | (floor_x & ~(status_clear & access_wdata[2]));
      floor_y <= floor_y_event | (floor_y & ~(status_clear & access_wdata[3]));
    end
  end

  // BUS SEQUENCE
  // Bytes go out one at a time, each after the response to the one before. A
  // cancelled access stops after the response in flight, before its last byte.
  logic [1:0] byte_index;
  logic [1:0] next_byte;
  logic       cancelled;

  assign next_byte = byte_index + 2'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bus_valid <= 1'b0;
      bus_sel <= '0;
      access_done <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            cancelled <= 1'b0;
            access_error <= 1'b0;
            access_rdata <= '0;
            bus_sel <= client;
            if (client != '0) begin
              byte_index <= 2'd0;
              bus_valid <= 1'b1;
              bus_write <= access_write;
              bus_addr <= {access_address[12:2], 2'd0};
              bus_wdata <= access_wdata[7:0];
              bus_wstrb <= access_strobe[0];
              bus_last <= 1'b0;
              state <= WAIT;
            end else begin
              if (bank_area && !access_write)
                access_rdata <= bank_word;
              access_done <= 1'b1;
              state <= DONE;
            end
          end
        end

        WAIT: begin
          if (access_cancel)
            cancelled <= 1'b1;
          if (response) begin
            for (int b = 0; b < 4; b++) begin
              if (byte_index == 2'(b))
                access_rdata[8*b +: 8] <= access_write ? 8'h00 : response_data;
            end
            access_error <= access_error | response_error;
            if (byte_index == 2'd3 || cancelled || access_cancel) begin
              access_done <= 1'b1;
              state <= DONE;
            end else begin
              byte_index <= next_byte;
              bus_valid <= 1'b1;
              bus_addr <= {access_address[12:2], next_byte};
              bus_wdata <= access_wdata[8*next_byte +: 8];
              bus_wstrb <= access_strobe[next_byte];
              bus_last <= byte_index == 2'd2;
            end
          end
        end

        DONE:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
