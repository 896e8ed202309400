// Statistics history and register access to the centre units.
module rxfe_hist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             record_write,
  input  logic [6:0][23:0] block_sum,
  input  logic             power_saturated,
  input  logic [6:0][23:0] average,
  input  logic [2:0][15:0] coef_x,
  input  logic [2:0][15:0] coef_y,
  input  logic             reg_valid,
  input  logic             reg_sel,
  input  logic             reg_write,
  input  logic [12:0]      reg_addr,
  output logic             reg_ready,
  output logic [7:0]       reg_rdata,
  output logic             reg_error,
  output logic [7:0]       hist_ptr,
  output logic             hist_wrapped
);

  // REQUEST DECODE
  logic request;
  logic history_area;
  logic first_byte;
  logic record_read;

  assign request = reg_valid & reg_sel;
  assign history_area = reg_addr[12];
  assign first_byte = reg_addr[1:0] == 2'd0;
  assign record_read = request & ~reg_write & history_area & first_byte & ~reg_addr[2];

  // CLOCK GATE
  logic read_pending;
  logic read_issued;
  logic read_ready;
  logic gated_clk;

  rxfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | record_write | request | read_pending | read_issued | read_ready | reg_ready),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MEMORIES
  // A record write takes the port first and a pending read waits one cycle.
  logic [63:0] record_x;
  logic [63:0] record_y;
  logic        read_y;
  logic [7:0]  read_index;
  logic [7:0]  ram_address;
  logic [63:0] ram_data_x;
  logic [63:0] ram_data_y;

  assign record_x = {power_saturated, block_sum[2][23:3], block_sum[1][22:2], block_sum[0][22:2]};
  assign record_y = {power_saturated, block_sum[5][23:3], block_sum[4][22:2], block_sum[3][22:2]};
  assign ram_address = record_write ? hist_ptr : read_index;

  rxfe_hist_ram u_ram_x (
    .clk        (gated_clk),
    .enable     (record_write | (read_pending & ~read_y)),
    .write      (record_write),
    .address    (ram_address),
    .write_data (record_x),
    .read_data  (ram_data_x)
  );

  rxfe_hist_ram u_ram_y (
    .clk        (gated_clk),
    .enable     (record_write | (read_pending & read_y)),
    .write      (record_write),
    .address    (ram_address),
    .write_data (record_y),
    .read_data  (ram_data_y)
  );

  // RECORD POINTER AND READ SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hist_ptr <= '0;
      hist_wrapped <= 1'b0;
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_ready <= 1'b0;
      reg_ready <= 1'b0;
    end else begin
      if (record_write) begin
        hist_ptr <= hist_ptr + 8'd1;
        if (hist_ptr == 8'hff)
          hist_wrapped <= 1'b1;
      end
      if (record_read)
        read_pending <= 1'b1;
      else if (!record_write)
        read_pending <= 1'b0;
      read_issued <= read_pending & ~record_write;
      read_ready <= read_issued;
      reg_ready <= (request & ~record_read) | read_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_read) begin
      read_y <= reg_addr[11];
      read_index <= reg_addr[10:3];
    end
  end

  // REGISTER WORDS
  logic [31:0] register_word;
  logic [2:0]  item;
  logic        correlation;

  assign item = reg_addr[4:2];
  assign correlation = item == 3'd2 || item == 3'd5;

  always_comb begin
    register_word = '0;
    if (reg_addr[11:8] == 4'h1 && item != 3'd7) begin
      case (reg_addr[7:5])
        3'd0: register_word = correlation ? 32'($signed(average[item])) : 32'(average[item]);
        3'd1: register_word = correlation ? 32'($signed(block_sum[item])) : 32'(block_sum[item]);
        3'd2: begin
          case (item)
            3'd0: register_word = 32'(coef_x[0]);
            3'd1: register_word = 32'(coef_x[1]);
            3'd2: register_word = 32'($signed(coef_x[2]));
            3'd3: register_word = 32'(coef_y[0]);
            3'd4: register_word = 32'(coef_y[1]);
            3'd5: register_word = 32'($signed(coef_y[2]));
            default: ;
          endcase
        end
        default: ;
      endcase
    end
  end

  // RESPONSE
  // A read latches the whole word with its first byte, and the low word of a
  // record also latches the high word for a later read of any high word.
  logic [31:0] word;
  logic [31:0] high_word;
  logic [63:0] record;

  assign record = read_y ? ram_data_y : ram_data_x;

  always_ff @(posedge gated_clk) begin
    if (read_ready) begin
      word <= record[31:0];
      high_word <= record[63:32];
      reg_rdata <= record[7:0];
      reg_error <= 1'b0;
    end else if (request && !record_read) begin
      reg_error <= reg_write & history_area;
      if (reg_write) begin
        reg_rdata <= '0;
      end else if (first_byte) begin
        word <= history_area ? high_word : register_word;
        reg_rdata <= history_area ? high_word[7:0] : register_word[7:0];
      end else begin
        reg_rdata <= word[8*reg_addr[1:0] +: 8];
      end
    end
  end

endmodule
