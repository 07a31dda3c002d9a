// The register block, the memory test and the four lanes' coefficient ports as the top wires them, with
// the top's pending flags and registered returns, and the top's reset pipeline. A load's capture makes
// the lane's busy drop in the next cycle once it is left out of busy. In that cycle the lane must still
// need its clock without busy, a draining memory test must see the update bus taken, and the memory test
// must not be in its wait for the lanes after the identity write. The reset root is free apart from
// holding each reset for at least four edges, which busy_reset_order proves of vpe_clkrst.
module busy_harness (
  input clk,
  input root_free,
  input xreq,
  input xwrite,
  input [15:0] xaddr,
  input [31:0] xwdata,
  input xcut,
  input report_pending,
  input [3:0] lane_upd_done,
  input [3:0] lane_upd_drop,
  input bus_grant,
  input [3:0] lane_busy,
  input track_idle,
  input ingress_idle,
  input [15:0] lane_bist_fail,
  input [1:0] buf_bist_fail,
  input [3:0] cfg_hazard,
  input [3:0] vector_read,
  input [31:0] vector_address,
  input [3:0] update_read,
  input [31:0] update_read_address,
  input [3:0] update_write,
  input [31:0] update_write_address,
  input [511:0] update_write_data,
  input [511:0] bank_rdata
);

  // reset root, low at the first two edges and, once low, for at least four
  reg [1:0] started = 2'd0;
  always @(posedge clk)
    if (started != 2'd2)
      started <= started + 2'd1;

  wire rst_n = root_free & (started == 2'd2);
  reg [3:0] root_before = 4'd0;
  always @(posedge clk)
    root_before <= {root_before[2:0], rst_n};

  always @(*)
    if (root_before[0] == 1'b0 && root_before[3:1] != 3'b000)
      assume (!rst_n);

  // lane reset stages, one in the top and one at the lane's pin
  wire [3:0] lane_rst_n;
  reg [3:0] lane_pin_rst_n;

  for (genvar k = 0; k < 4; k++) begin : stage
    vpe_lane_reset reset (
      .clk_core(clk),
      .core_rst_n(rst_n),
      .lane_rst_n(lane_rst_n[k]),
      .lane_rst_next_n()
    );
  end

  always @(posedge clk)
    lane_pin_rst_n <= lane_rst_n;

  // register block and memory test
  wire bus_request;
  wire [3:0] cfg_valid;
  wire [1:0] cfg_op;
  wire [7:0] cfg_addr;
  wire [31:0] cfg_wdata;
  wire cfg_idle;
  wire bist_start;
  wire bist_busy;
  wire bist_done;
  wire [17:0] bist_result;
  wire lane_bist_mode;
  wire lane_bist_valid;
  wire lane_bist_write;
  wire [7:0] lane_bist_addr;
  wire lane_bist_value;
  wire lane_bist_check;
  wire [3:0] cfg_ack;
  wire [3:0] cfg_ready;
  reg [3:0] cfg_ack_q;
  reg [3:0] cfg_ready_q;
  reg [3:0] pending;

  vpe_regs regs (
    .clk(clk),
    .rst_n(rst_n),
    .xreq(xreq),
    .xwrite(xwrite),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xcut(xcut),
    .xack(),
    .xidle(),
    .xup(),
    .xrdata(),
    .track_enable(),
    .step(),
    .report_matrix(),
    .report_probe(),
    .report_pending(report_pending),
    .lane_upd_done(lane_upd_done),
    .lane_upd_drop(lane_upd_drop),
    .bus_request(bus_request),
    .bus_grant(bus_grant),
    .cfg_valid(cfg_valid),
    .cfg_valid_next(),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack_q),
    .cfg_rdata(32'd0),
    .cfg_ready(cfg_ready_q),
    .cfg_idle(cfg_idle),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result)
  );

  vpe_mbist mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .result(bist_result),
    .drain(),
    .clear(),
    .lane_busy(lane_busy),
    .track_idle(track_idle),
    .ingress_idle(ingress_idle),
    .cfg_idle(cfg_idle),
    .lane_bist_mode(lane_bist_mode),
    .lane_bist_valid(lane_bist_valid),
    .lane_bist_write(lane_bist_write),
    .lane_bist_addr(lane_bist_addr),
    .lane_bist_value(lane_bist_value),
    .lane_bist_check(lane_bist_check),
    .lane_bist_fail(lane_bist_fail),
    .buf_bist_mode(),
    .buf_bist_valid(),
    .buf_bist_write(),
    .buf_bist_addr(),
    .buf_bist_value(),
    .buf_bist_check(),
    .buf_bist_fail(buf_bist_fail)
  );

  // lane coefficient ports
  wire [3:0] load_capture;

  for (genvar k = 0; k < 4; k++) begin : lane
    vpe_lane_control control (
      .clk(clk),
      .rst_n(lane_pin_rst_n[k]),
      .cfg_valid(cfg_valid[k]),
      .cfg_op(cfg_op),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_ack(cfg_ack[k]),
      .cfg_rdata(),
      .cfg_ready(cfg_ready[k]),
      .bist_hold(lane_bist_mode),
      .run_enable(),
      .cfg_block(),
      .cfg_key(),
      .cfg_hazard(cfg_hazard[k]),
      .vector_read(vector_read[k]),
      .vector_address(vector_address[8*k +: 8]),
      .update_read(update_read[k]),
      .update_read_address(update_read_address[8*k +: 8]),
      .update_read_grant(),
      .update_write(update_write[k]),
      .update_write_address(update_write_address[8*k +: 8]),
      .update_write_data(update_write_data),
      .update_write_grant(),
      .bank_rdata(bank_rdata),
      .bank_enable(),
      .bank_write(),
      .bank_address(),
      .bank_wdata(),
      .busy()
    );

    assign load_capture[k] = control.load_capture;
  end

  // the top's pending flags and lane returns
  always @(posedge clk)
    if (!rst_n) begin
      pending <= 4'd0;
      cfg_ack_q <= 4'd0;
      cfg_ready_q <= 4'd0;
    end else begin
      pending <= (pending | cfg_valid) & ~cfg_ack;
      cfg_ack_q <= cfg_ack;
      cfg_ready_q <= cfg_ready;
    end

  // cycle after a capture outside the lane's reset
  // The need is the clock and reset unit's lane_need without busy and without the ingress and tracking
  // work, which could only add to it.
  reg [3:0] armed = 4'd0;
  reg [3:0] captured = 4'd0;
  always @(posedge clk) begin
    armed <= armed | ~lane_pin_rst_n;
    captured <= armed & lane_pin_rst_n & load_capture;
  end

  wire bist_active = lane_bist_mode | bist_busy;
  wire [3:0] need = cfg_valid | pending | {4{bist_active | ~rst_n}} | ~lane_rst_n;

  for (genvar k = 0; k < 4; k++) begin : check
    always @(posedge clk)
      if (captured[k]) begin
        assert (need[k]);
        assert (!(mbist.state == 3'd1 && cfg_idle));
        assert (mbist.state != 3'd4);
      end
  end

  // memory test against the register block
  always @(posedge clk)
    if (started == 2'd2) begin
      assert (mbist.state == 3'd0 || bist_busy);
      assert (!bist_start || regs.state == 3'd4);
      assert (!bus_request || (mbist.state == 3'd0 && !bist_start && !bist_busy));
    end

endmodule

// The reset root that vpe_clkrst gives from any rst_core_n, sampled at the core edges, stays low for at
// least four edges once it falls.
module busy_reset_order (
  input clk_core,
  input rst_core_n,
  input clk_reg,
  input rst_reg_n
);

  wire core_rst_n;

  vpe_clkrst clkrst (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .core_rst_n(core_rst_n),
    .reg_rst_n(),
    .lane_rst_n(),
    .lane_busy(4'd0),
    .lane_work(4'd0),
    .lane_work_next(4'd0),
    .bist_active(1'b0),
    .bist_start(1'b0),
    .lane_clk()
  );

  // judged from the first edge that sees rst_core_n low, since the flops start unknown
  reg asserted = 1'b0;
  reg [3:0] root_before = 4'd0;
  always @(posedge clk_core) begin
    if (!rst_core_n)
      asserted <= 1'b1;
    if (asserted) begin
      root_before <= {root_before[2:0], core_rst_n};
      if (root_before[0] == 1'b0 && root_before[3:1] != 3'b000)
        assert (!core_rst_n);
    end
  end

endmodule
