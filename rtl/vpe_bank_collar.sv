module vpe_bank_collar
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic bank_enable,
  input  logic bank_write,
  input  logic [7:0] bank_address,
  input  logic [4*ROW_W-1:0] bank_wdata,
  output logic [4*ROW_W-1:0] bank_rdata,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic bist_check,
  output logic [3:0] bist_fail,
  output logic bist_hold,
  output logic bist_capture,
  input  logic [4*ROW_W-1:0] captured_rows,

  output logic busy
);

  // march inputs, registered at the lane edge
  logic march_mode;
  logic march_valid;
  logic march_write;
  logic [7:0] march_address;
  logic march_value;
  logic march_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_mode <= 1'b0;
      march_valid <= 1'b0;
    end else begin
      march_mode <= bist_mode;
      march_valid <= bist_mode & bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode & bist_valid) begin
      march_write <= bist_write;
      march_address <= bist_addr;
      march_value <= bist_value;
      march_check <= bist_check;
    end
  end

  assign bist_hold = march_mode;

  // banks
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;

  assign macro_enable = march_mode ? march_valid : bank_enable;
  assign macro_write = march_mode ? march_write : bank_write;
  assign macro_address = march_mode ? march_address : bank_address;

  for (genvar r = 0; r < 4; r++) begin : bank
    vpe_sram_256x128 sram (
      .clk(clk),
      .enable(macro_enable),
      .write(macro_write),
      .addr(macro_address),
      .wdata(march_mode ? {ROW_W{march_value}} : bank_wdata[ROW_W*r +: ROW_W]),
      .rdata(bank_rdata[ROW_W*r +: ROW_W])
    );
  end

  // read check, one cycle for the macro and one for the capture register
  logic check_read;
  logic check_compare;
  logic check_expect;
  logic compare_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_compare <= 1'b0;
    end else begin
      check_read <= march_mode & march_valid & ~march_write & march_check;
      check_compare <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    if (march_mode & march_valid) begin
      check_expect <= march_value;
    end
    if (check_read) begin
      compare_expect <= check_expect;
    end
  end

  assign bist_capture = check_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_mode & ~march_mode) begin
      bist_fail <= '0;
    end else if (check_compare) begin
      for (int r = 0; r < 4; r++) begin
        if (captured_rows[ROW_W*r +: ROW_W] != {ROW_W{compare_expect}}) begin
          bist_fail[r] <= 1'b1;
        end
      end
    end
  end

  assign busy = march_mode | check_read | check_compare;

endmodule
