module vpe_buffer_collar
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic read,
  input  logic write_a,
  input  logic write_b,
  input  logic [10:0] address,
  input  logic [ERR_W-1:0] write_data,
  output logic [ERR_W-1:0] sample_a,
  output logic [ERR_W-1:0] sample_b,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [10:0] bist_addr,
  input  logic bist_value,
  input  logic bist_check,
  output logic [1:0] bist_fail
);

  // access register
  // Functional accesses reach the macros one cycle after they are requested, straight from flops.
  logic access_read;
  logic access_write_a;
  logic access_write_b;
  logic [10:0] access_address;
  logic [ERR_W-1:0] access_data;

  always_ff @(posedge clk)
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write_a <= 1'b0;
      access_write_b <= 1'b0;
    end else begin
      access_read <= read;
      access_write_a <= write_a;
      access_write_b <= write_b;
    end

  always_ff @(posedge clk)
    if (read || write_a || write_b)
      access_address <= address;

  always_ff @(posedge clk)
    if (write_a || write_b)
      access_data <= write_data;

  // macro pins
  logic enable_a;
  logic enable_b;
  logic write_enable_a;
  logic write_enable_b;
  logic [10:0] address_in;
  logic [ERR_W-1:0] data_in;
  logic [ERR_W-1:0] data_out_a;
  logic [ERR_W-1:0] data_out_b;

  always_comb
    if (bist_mode) begin
      enable_a = bist_valid;
      enable_b = bist_valid;
      write_enable_a = bist_write;
      write_enable_b = bist_write;
      address_in = bist_addr;
      data_in = {ERR_W{bist_value}};
    end else begin
      enable_a = access_read | access_write_a;
      enable_b = access_read | access_write_b;
      write_enable_a = access_write_a;
      write_enable_b = access_write_b;
      address_in = access_address;
      data_in = access_data;
    end

  vpe_sram_2048x39 u_buffer_a (
    .clk(clk),
    .enable(enable_a),
    .write(write_enable_a),
    .addr(address_in),
    .wdata(data_in),
    .rdata(data_out_a)
  );

  vpe_sram_2048x39 u_buffer_b (
    .clk(clk),
    .enable(enable_b),
    .write(write_enable_b),
    .addr(address_in),
    .wdata(data_in),
    .rdata(data_out_b)
  );

  // read capture
  // Both macros are always read together, in function and in test.
  logic read_issued;

  always_ff @(posedge clk)
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= bist_mode ? bist_valid & !bist_write : access_read;

  always_ff @(posedge clk)
    if (read_issued) begin
      sample_a <= data_out_a;
      sample_b <= data_out_b;
    end

  // test compare
  logic check_read;
  logic check_compare;
  logic value_read;
  logic value_compare;
  logic bist_mode_last;
  logic [ERR_W-1:0] expected;

  always_ff @(posedge clk)
    if (!rst_n) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
      bist_mode_last <= 1'b0;
    end else begin
      check_read <= bist_mode & bist_valid & !bist_write & bist_check;
      check_compare <= check_read;
      bist_mode_last <= bist_mode;
    end

  always_ff @(posedge clk)
    if (bist_mode && bist_valid)
      value_read <= bist_value;

  always_ff @(posedge clk)
    if (check_read)
      value_compare <= value_read;

  assign expected = {ERR_W{value_compare}};

  always_ff @(posedge clk)
    if (!rst_n || (bist_mode && !bist_mode_last))
      bist_fail <= 2'b00;
    else if (check_compare) begin
      if (sample_a != expected)
        bist_fail[0] <= 1'b1;
      if (sample_b != expected)
        bist_fail[1] <= 1'b1;
    end

endmodule
