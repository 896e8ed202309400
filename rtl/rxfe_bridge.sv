// Crossing of register accesses between the APB clock and the core clock.
module rxfe_bridge (
  // APB clock side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        request_start,
  input  logic        request_finish,
  input  logic [15:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_in_reset,

  // core clock side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  output logic        access_start,
  output logic        access_cancel,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // REQUEST, APB SIDE
  // The request fields stay unchanged from the start of an access until the
  // next start, and a start waits for the acknowledge to fall.
  logic        request;
  logic [15:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n)
      request <= 1'b0;
    else if (request_start)
      request <= 1'b1;
    else if (request_finish)
      request <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (request_start) begin
      held_address <= request_address;
      held_write <= request_write;
      held_wdata <= request_wdata;
      held_strobe <= request_strobe;
    end
  end

  // SYNCHRONIZERS
  logic request_core;
  logic acknowledge_core;
  logic reset_state_core;

  rxfe_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_core)
  );

  rxfe_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge_core),
    .sync_out (acknowledge)
  );

  rxfe_sync u_reset_sync (
    .clk      (pclk),
    .async_in (reset_state_core),
    .sync_out (core_in_reset)
  );

  // RESPONSE, APB SIDE
  logic [31:0] rdata_core;
  logic        error_core;

  always_ff @(posedge pclk) begin
    if (request_start) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else if (request && acknowledge) begin
      response_rdata <= rdata_core;
      response_error <= error_core;
    end
  end

  // RESET STATE, CORE SIDE
  // The reset state is held for 32 core cycles after the reset ends, because
  // the APB clock could miss a reset of a single core cycle.
  logic [4:0] settle_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      reset_state_core <= 1'b1;
    end else if (reset_state_core) begin
      settle_count <= settle_count + 5'd1;
      if (settle_count == 5'd31)
        reset_state_core <= 1'b0;
    end
  end

  // HANDSHAKE, CORE SIDE
  // After a reset the core waits for the request to fall, and an access that
  // was in flight across the reset is never served.
  typedef enum logic [1:0] {
    SETTLE,
    READY,
    BUSY,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   withdrawn;
  logic   access_clock;
  logic   response_clock;

  // A request that falls and rises again during an access is a new access.
  assign access_cancel = ~request_core | withdrawn;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SETTLE;
      withdrawn <= 1'b0;
      acknowledge_core <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        SETTLE: begin
          if (!request_core && !reset_state_core)
            state <= READY;
        end

        READY: begin
          withdrawn <= 1'b0;
          if (request_core) begin
            access_start <= 1'b1;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_core)
            withdrawn <= 1'b1;
          if (access_done) begin
            if (request_core && !withdrawn) begin
              acknowledge_core <= 1'b1;
              state <= ACKNOWLEDGED;
            end else begin
              state <= READY;
            end
          end
        end

        ACKNOWLEDGED: begin
          if (!request_core) begin
            acknowledge_core <= 1'b0;
            state <= READY;
          end
        end

        default:
          state <= SETTLE;
      endcase
    end
  end

  rxfe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (~core_rst_n | (state == READY && request_core)),
    .test_enable (test_enable),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (state == READY && request_core) begin
      access_address <= held_address;
      access_write <= held_write;
      access_wdata <= held_wdata;
      access_strobe <= held_strobe;
    end
  end

  rxfe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (~core_rst_n | (state == BUSY && access_done)),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == BUSY && access_done) begin
      rdata_core <= access_rdata;
      error_core <= access_error;
    end
  end

endmodule
