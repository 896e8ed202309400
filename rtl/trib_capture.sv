// Block framing and snapshot capture of the raw input words into two buffers.
module trib_capture
  import rxfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [4*IN_BITS-1:0] in_data,
  input  logic                 adapt_enable,
  input  logic                 hold,
  input  logic                 lms_busy,
  input  logic                 lms_buffer,
  output logic                 pass_start,
  output logic                 framing_error,
  output logic                 held,
  output logic                 current_buffer,
  output logic [1:0]           full,
  input  logic                 lms_read,
  input  logic [7:0]           lms_address,
  output logic [31:0]          lms_data,
  input  logic                 reg_enable,
  input  logic                 reg_write,
  input  logic                 reg_buffer,
  input  logic [7:0]           reg_address,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,
  output logic [1:0]           ram_enable,
  output logic [1:0]           ram_write,
  output logic [1:0][7:0]      ram_address,
  output logic [1:0][31:0]     ram_write_data,
  input  logic [1:0][31:0]     ram_read_data
);

  // FRAMING
  logic       block_entry;
  logic [8:0] word_count;     // saturates at 257
  logic       block_open;
  logic       block_complete;

  assign block_entry = in_valid & in_start;
  assign block_complete = block_open && word_count == 9'd256;
  assign framing_error = block_entry & block_open & ~block_complete;

  // CAPTURE STATE
  logic        capturing;
  logic        stopped;
  logic        hold_before;
  logic        other_in_pass;
  logic        switch_buffer;
  logic        write_now;
  logic        write_enable;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign other_in_pass = lms_busy & (lms_buffer != current_buffer);
  assign pass_start = block_entry & capturing & block_complete & adapt_enable & ~hold;
  assign held = stopped & ~lms_busy;
  assign switch_buffer = block_entry & ~hold & ~other_in_pass;
  assign write_now = switch_buffer | (in_valid & ~in_start & capturing & ~word_count[8]);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
      block_open <= 1'b0;
      capturing <= 1'b0;
      stopped <= 1'b0;
      hold_before <= 1'b0;
      current_buffer <= 1'b0;
      full <= '0;
      write_enable <= 1'b0;
    end else begin
      hold_before <= hold;
      write_enable <= write_now;

      // hold released
      if (hold_before & ~hold) begin
        full <= '0;
        stopped <= 1'b0;
      end

      if (block_entry) begin
        word_count <= 9'd1;
        block_open <= 1'b1;
        if (capturing & block_complete)
          full[current_buffer] <= 1'b1;
        if (hold) begin
          capturing <= 1'b0;
          stopped <= 1'b1;
        end else if (other_in_pass) begin
          // the buffer to switch to is still being read, so this block is not kept
          capturing <= 1'b0;
        end else begin
          current_buffer <= ~current_buffer;
          full[~current_buffer] <= 1'b0;
          capturing <= 1'b1;
        end
      end else if (in_valid && word_count != 9'd257 && block_open) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // registered write, word j of the block at address j
  always_ff @(posedge clk) begin
    write_buffer <= current_buffer ^ switch_buffer;
    write_address <= switch_buffer ? 8'd0 : word_count[7:0];
    write_data <= in_data;
  end

  // BUFFER PORTS
  // capture and the pass never share a buffer, and the register port is
  // served only while held, so the order below never drops a request
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_enable && write_buffer == b[0]) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_address[b] = write_address;
        ram_write_data[b] = write_data;
      end else if (lms_read && lms_buffer == b[0]) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b0;
        ram_address[b] = lms_address;
        ram_write_data[b] = write_data;
      end else begin
        ram_enable[b] = reg_enable && reg_buffer == b[0];
        ram_write[b] = reg_write;
        ram_address[b] = reg_address;
        ram_write_data[b] = reg_write_data;
      end
    end
  end

  assign lms_data = ram_read_data[lms_buffer];
  assign reg_read_data = ram_read_data[reg_buffer];

  // CHECKS
  // The checks wait for the first reset, because the state before it is arbitrary.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      assert (!(write_enable && lms_busy && write_buffer == lms_buffer));
      assert (!(lms_read && !lms_busy));
      assert (!(reg_enable && !held));
    end
  end

endmodule
