`timescale 1ns / 1ps

module vpe_xcheck_tb;
  import vpe_pkg::*;

  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic ds_in_valid;
  logic ds_in_ready;
  logic ds_in_first;
  logic [95:0] ds_in_data;
  logic ds_out_valid;
  logic ds_out_ready;
  logic ds_out_first;
  logic [95:0] ds_out_data;
  logic us_in_valid;
  logic us_in_ready;
  logic us_in_first;
  logic [95:0] us_in_data;
  logic us_out_valid;
  logic us_out_ready;
  logic us_out_first;
  logic [95:0] us_out_data;
  logic err_valid;
  logic err_ready;
  logic err_first;
  logic [38:0] err_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  vpe_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .ds_in_valid(ds_in_valid),
    .ds_in_ready(ds_in_ready),
    .ds_in_first(ds_in_first),
    .ds_in_data(ds_in_data),
    .ds_out_valid(ds_out_valid),
    .ds_out_ready(ds_out_ready),
    .ds_out_first(ds_out_first),
    .ds_out_data(ds_out_data),
    .us_in_valid(us_in_valid),
    .us_in_ready(us_in_ready),
    .us_in_first(us_in_first),
    .us_in_data(us_in_data),
    .us_out_valid(us_out_valid),
    .us_out_ready(us_out_ready),
    .us_out_first(us_out_first),
    .us_out_data(us_out_data),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_first(err_first),
    .err_data(err_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer errors = 0;
  integer core_reset_edges = 0;
  integer reg_reset_edges = 0;
  integer sent = 0;
  integer received = 0;
  reg [95:0] sent_data [0:15];
  reg sent_first [0:15];
  reg sent_dir [0:15];

  task fail(input [8*120-1:0] message);
    begin
      errors = errors + 1;
      $display("XCHECK FAIL: %0s at %0t", message, $time);
    end
  endtask

  // clocks
  initial begin
    clk_core = 1'b0;
    forever begin
      #0.445;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    forever begin
      #5;
      clk_reg = ~clk_reg;
    end
  end

  // control outputs are known once reset has acted
  reg [7:0] reported = 8'b0;

  task check_known(input integer index, input value, input [8*16-1:0] name);
    begin
      if (^value === 1'bx) begin
        errors = errors + 1;
        if (!reported[index])
          $display("XCHECK FAIL: %0s unknown at %0t ps, first of its failures", name, $time);
        reported[index] = 1'b1;
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= 3) begin
      check_known(0, ds_in_ready, "ds_in_ready");
      check_known(1, us_in_ready, "us_in_ready");
      check_known(2, err_ready, "err_ready");
      check_known(3, ds_out_valid, "ds_out_valid");
      check_known(4, us_out_valid, "us_out_valid");
      check_known(5, ds_out_first, "ds_out_first");
      check_known(6, us_out_first, "us_out_first");
      if (ds_out_valid === 1'b1 && ^ds_out_data === 1'bx)
        fail("ds_out_data unknown while valid");
      if (us_out_valid === 1'b1 && ^us_out_data === 1'bx)
        fail("us_out_data unknown while valid");
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n)
      reg_reset_edges = reg_reset_edges + 1;
    if (reg_reset_edges >= 3)
      check_known(7, reg_ack, "reg_ack");
    if (reg_ack === 1'b1 && ^reg_rdata === 1'bx && !reg_write)
      fail("reg_rdata unknown while reg_ack is high");
  end

  // results come back in order and, with identity coefficients, equal their inputs
  always @(posedge clk_core) begin
    if (rst_core_n && ds_out_valid === 1'b1 && ds_out_ready)
      check_result(1'b0, ds_out_first, ds_out_data);
    if (rst_core_n && us_out_valid === 1'b1 && us_out_ready)
      check_result(1'b1, us_out_first, us_out_data);
  end

  task check_result(input dir, input first, input [95:0] data);
    begin
      if (received >= sent)
        fail("a result with no vector sent");
      else if (dir !== sent_dir[received] || first !== sent_first[received] || data !== sent_data[received])
        fail("a result differs from its vector under identity coefficients");
      received = received + 1;
    end
  endtask

  task register_read(input [15:0] addr, output [31:0] data);
    integer waited;
    begin
      @(posedge clk_reg);
      reg_req <= 1'b1;
      reg_write <= 1'b0;
      reg_addr <= addr;
      waited = 0;
      @(posedge clk_reg);
      while (reg_ack !== 1'b1 && waited < 1000) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      data = reg_rdata;
      reg_req <= 1'b0;
      while (reg_ack !== 1'b0 && waited < 2000) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      if (waited >= 1000)
        fail("register read not acknowledged");
    end
  endtask

  task send(input dir, input first, input [95:0] data);
    integer waited;
    begin
      sent_data[sent] = data;
      sent_first[sent] = first;
      sent_dir[sent] = dir;
      sent = sent + 1;
      @(posedge clk_core);
      if (dir) begin
        us_in_valid <= 1'b1;
        us_in_first <= first;
        us_in_data <= data;
      end else begin
        ds_in_valid <= 1'b1;
        ds_in_first <= first;
        ds_in_data <= data;
      end
      waited = 0;
      @(posedge clk_core);
      while ((dir ? us_in_ready : ds_in_ready) !== 1'b1 && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 2000)
        fail("vector not accepted");
      ds_in_valid <= 1'b0;
      us_in_valid <= 1'b0;
    end
  endtask

  initial begin : run
    reg [31:0] status;
    integer poll;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    ds_in_valid = 1'b0;
    ds_in_first = 1'b0;
    ds_in_data = '0;
    us_in_valid = 1'b0;
    us_in_first = 1'b0;
    us_in_data = '0;
    ds_out_ready = 1'b1;
    us_out_ready = 1'b1;
    err_valid = 1'b0;
    err_first = 1'b0;
    err_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    #40;
    rst_reg_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    status = 32'h1;
    for (poll = 0; poll < 40 && status[0] !== 1'b0; poll = poll + 1)
      register_read(16'h0002, status);
    if (status[0] !== 1'b0)
      fail("STATUS still initializing");
    register_read(16'h0000, status);
    if (status !== 32'h5650_4531)
      fail("ID read wrong");
    send(1'b0, 1'b1, 96'h7ff_800_123_456_abc_def_001_fff);
    send(1'b0, 1'b0, 96'h001_002_003_004_005_006_007_008);
    send(1'b0, 1'b0, 96'h800_800_800_800_7ff_7ff_7ff_7ff);
    send(1'b1, 1'b1, 96'h0f0_f0f_a5a_5a5_3c3_c3c_000_fff);
    send(1'b1, 1'b0, 96'h111_222_333_444_555_666_777_888);
    repeat (60) @(posedge clk_core);
    if (received != sent)
      fail("not every vector came back");
    if (errors != 0)
      $fatal(1, "XCHECK FAIL: %0d failures", errors);
    $display("XCHECK PASS: %0d vectors", received);
    $finish;
  end

endmodule
