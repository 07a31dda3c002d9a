module vpe_top
  import vpe_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic ds_in_valid,
  output logic ds_in_ready,
  input  logic ds_in_first,
  input  logic [95:0] ds_in_data,
  output logic ds_out_valid,
  input  logic ds_out_ready,
  output logic ds_out_first,
  output logic [95:0] ds_out_data,

  input  logic us_in_valid,
  output logic us_in_ready,
  input  logic us_in_first,
  input  logic [95:0] us_in_data,
  output logic us_out_valid,
  input  logic us_out_ready,
  output logic us_out_first,
  output logic [95:0] us_out_data,

  input  logic err_valid,
  output logic err_ready,
  input  logic err_first,
  input  logic [38:0] err_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  // clocks and resets
  logic core_rst_n;
  logic reg_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_work;
  logic [LANES-1:0] lane_work_next;
  logic bist_active;

  // broadcast bus
  logic [LANES-1:0] vec_valid;
  logic vec_dir;
  logic vec_first;
  logic [6:0] vec_tone;
  logic [95:0] vec_data;
  logic [LANES-1:0] ingress_work;
  logic [LANES-1:0] ingress_work_next;
  logic ingress_enable;
  logic ingress_idle;
  logic accept;
  logic credit_ok;

  // result bus
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_dir;
  logic [LANES-1:0] lane_out_first;
  logic [LANES-1:0][95:0] lane_out_data;
  logic res_valid;
  logic res_dir;
  logic res_first;
  logic [95:0] res_data;

  // update bus
  logic [LANES-1:0] upd_valid;
  logic upd_beat;
  logic [UPD_W-1:0] upd_data;
  logic [LANES-1:0] upd_ready;
  logic [LANES-1:0] upd_ready_q;
  logic [LANES-1:0] upd_done;
  logic [LANES-1:0] upd_drop;
  logic [LANES-1:0] track_work;
  logic [LANES-1:0] track_work_next;
  logic bus_request;
  logic bus_grant;

  // coefficient access
  logic [LANES-1:0] cfg_valid;
  logic [LANES-1:0] cfg_valid_next;
  logic [1:0] cfg_op;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [LANES-1:0] cfg_ack;
  logic [LANES-1:0][31:0] lane_cfg_rdata;
  logic [31:0] cfg_rdata;
  logic [LANES-1:0] cfg_ready;
  logic [LANES-1:0] cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic [LANES-1:0] cfg_ready_q;
  logic [LANES-1:0] upd_done_q;
  logic [LANES-1:0] upd_drop_q;
  logic [LANES-1:0] cfg_pending;
  logic cfg_idle;

  // register crossing
  logic xreq;
  logic xwrite;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic xack;
  logic xidle;
  logic xcut;
  logic xup;
  logic [31:0] xrdata;

  // tracking setup
  logic track_enable;
  logic [15:0] step;
  logic report_matrix;
  logic [7:0] report_probe;
  logic report_pending;
  logic track_idle;

  // memory test
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [17:0] bist_result;
  logic drain;
  logic clear;
  logic lane_bist_mode;
  logic lane_bist_valid;
  logic lane_bist_write;
  logic [7:0] lane_bist_addr;
  logic lane_bist_value;
  logic lane_bist_check;
  logic [4*LANES-1:0] lane_bist_fail;
  logic buf_bist_mode;
  logic buf_bist_valid;
  logic buf_bist_write;
  logic [10:0] buf_bist_addr;
  logic buf_bist_value;
  logic buf_bist_check;
  logic [1:0] buf_bist_fail;

  vpe_clkrst u_clkrst (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .lane_rst_n     (lane_rst_n),
    .lane_busy      (lane_busy),
    .lane_work      (lane_work),
    .lane_work_next (lane_work_next),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .lane_clk       (lane_clk)
  );

  assign bist_active = lane_bist_mode | bist_busy;

  // lane gate requests
  // A coefficient operation keeps its lane's gate open from the cfg_valid pulse until cfg_ack.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_pending <= '0;
    end else begin
      cfg_pending <= (cfg_pending | cfg_valid) & ~cfg_ack;
    end
  end

  assign lane_work = ingress_work | track_work | cfg_valid | cfg_pending;
  assign lane_work_next = ingress_work_next | track_work_next | cfg_valid_next;

  // lane returns
  // Acknowledge, read data, ready and update completions come from the far end of the lane row, so
  // they are registered before the register block and the tracking controller use them. A lane
  // raises upd_ready one cycle earlier to allow for its register. The read data register
  // loads while an operation is pending, which includes the cycle of its acknowledge.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_ack_q <= '0;
      cfg_ready_q <= '0;
      upd_ready_q <= '0;
      upd_done_q <= '0;
      upd_drop_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_ready_q <= cfg_ready;
      upd_ready_q <= upd_ready;
      upd_done_q <= upd_done;
      upd_drop_q <= upd_drop;
    end
  end

  always_ff @(posedge clk_core)
    if (|cfg_pending)
      cfg_rdata_q <= cfg_rdata;

  assign ingress_enable = (&cfg_ready_q) & ~drain;

  vpe_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ds_in_valid    (ds_in_valid),
    .ds_in_ready    (ds_in_ready),
    .ds_in_first    (ds_in_first),
    .ds_in_data     (ds_in_data),
    .us_in_valid    (us_in_valid),
    .us_in_ready    (us_in_ready),
    .us_in_first    (us_in_first),
    .us_in_data     (us_in_data),
    .enable         (ingress_enable),
    .credit_ok      (credit_ok),
    .accept         (accept),
    .vec_valid      (vec_valid),
    .vec_dir        (vec_dir),
    .vec_first      (vec_first),
    .vec_tone       (vec_tone),
    .vec_data       (vec_data),
    .lane_work      (ingress_work),
    .lane_work_next (ingress_work_next),
    .idle           (ingress_idle)
  );

  // result bus
  // Exactly one lane drives a result in any cycle and idle lanes drive zero, so the bus is an OR. Each
  // line's slice of the egress stands by that line's pins, below the lane of the same index, so each
  // line is merged in lane order from both ends of the row towards that lane, and every cut of the
  // south channel carries the bus once. Coefficient read data goes west to the register block, so it
  // is merged from lane 3 towards lane 0.
  always_comb begin
    res_valid = 1'b0;
    res_dir = 1'b0;
    res_first = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      res_valid = res_valid | lane_out_valid[k];
      res_dir = res_dir | lane_out_dir[k];
      res_first = res_first | lane_out_first[k];
    end
  end

  for (genvar j = 0; j < LINES; j++) begin : gen_result_line
    localparam int LINE_W = VECTOR_W / LINES;
    logic [LANES-1:0][LINE_W-1:0] slice;
    logic [LANES-1:0][LINE_W-1:0] west;
    logic [LANES-1:0][LINE_W-1:0] east;
    logic [LINE_W-1:0] with_west;

    for (genvar k = 0; k < LANES; k++) begin : gen_slice
      assign slice[k] = lane_out_data[k][j*LINE_W +: LINE_W];
    end

    // west[k] merges lanes 0 to k for k below j, east[k] lanes k to 3 for k above j
    for (genvar k = 0; k < LANES; k++) begin : gen_chain
      if (k == 0 && j > 0) begin : gen_west_end
        assign west[k] = slice[k];
      end else if (k > 0 && k < j) begin : gen_west
        vpe_bus_merge #(.WIDTH(LINE_W)) u_merge (.a(west[k-1]), .b(slice[k]), .y(west[k]));
      end else begin : gen_west_none
        assign west[k] = '0;
      end
      if (k == LANES - 1 && j < LANES - 1) begin : gen_east_end
        assign east[k] = slice[k];
      end else if (k < LANES - 1 && k > j) begin : gen_east
        vpe_bus_merge #(.WIDTH(LINE_W)) u_merge (.a(slice[k]), .b(east[k+1]), .y(east[k]));
      end else begin : gen_east_none
        assign east[k] = '0;
      end
    end

    if (j > 0) begin : gen_from_west
      vpe_bus_merge #(.WIDTH(LINE_W)) u_merge (.a(west[j-1]), .b(slice[j]), .y(with_west));
    end else begin : gen_no_west
      assign with_west = slice[j];
    end
    if (j < LANES - 1) begin : gen_from_east
      vpe_bus_merge #(.WIDTH(LINE_W)) u_merge (.a(with_west), .b(east[j+1]), .y(res_data[j*LINE_W +: LINE_W]));
    end else begin : gen_no_east
      assign res_data[j*LINE_W +: LINE_W] = with_west;
    end
  end

  logic [LANES-1:0][31:0] rdata_east;
  assign rdata_east[LANES-1] = lane_cfg_rdata[LANES-1];
  for (genvar k = LANES - 2; k >= 0; k--) begin : gen_rdata_merge
    vpe_bus_merge #(.WIDTH(32)) u_merge (.a(lane_cfg_rdata[k]), .b(rdata_east[k+1]), .y(rdata_east[k]));
  end
  assign cfg_rdata = rdata_east[0];

  vpe_egress u_egress (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .res_valid    (res_valid),
    .res_dir      (res_dir),
    .res_first    (res_first),
    .res_data     (res_data),
    .accept       (accept),
    .credit_ok    (credit_ok),
    .ds_out_valid (ds_out_valid),
    .ds_out_ready (ds_out_ready),
    .ds_out_first (ds_out_first),
    .ds_out_data  (ds_out_data),
    .us_out_valid (us_out_valid),
    .us_out_ready (us_out_ready),
    .us_out_first (us_out_first),
    .us_out_data  (us_out_data)
  );

  vpe_tracking u_tracking (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .err_valid      (err_valid),
    .err_ready      (err_ready),
    .err_first      (err_first),
    .err_data       (err_data),
    .track_enable   (track_enable),
    .step           (step),
    .report_matrix  (report_matrix),
    .report_probe   (report_probe),
    .report_pending (report_pending),
    .stop           (drain),
    .clear          (clear),
    .idle           (track_idle),
    .upd_valid      (upd_valid),
    .upd_beat       (upd_beat),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready_q),
    .bus_request    (bus_request),
    .bus_grant      (bus_grant),
    .cfg_wdata      (cfg_wdata),
    .lane_work      (track_work),
    .lane_work_next (track_work_next),
    .bist_mode      (buf_bist_mode),
    .bist_valid     (buf_bist_valid),
    .bist_write     (buf_bist_write),
    .bist_addr      (buf_bist_addr),
    .bist_value     (buf_bist_value),
    .bist_check     (buf_bist_check),
    .bist_fail      (buf_bist_fail)
  );

  // Coefficient write data shares the low bits of the update bus while the register block holds the
  // bus; the tracking controller loads it into its send register, so the bus leaves from a register.

  vpe_regport u_regport (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .xreq       (xreq),
    .xwrite     (xwrite),
    .xaddr      (xaddr),
    .xwdata     (xwdata),
    .xcut       (xcut),
    .xack       (xack),
    .xidle      (xidle),
    .xup        (xup),
    .xrdata     (xrdata)
  );

  vpe_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .xreq           (xreq),
    .xwrite         (xwrite),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xcut           (xcut),
    .xack           (xack),
    .xidle          (xidle),
    .xup            (xup),
    .xrdata         (xrdata),
    .track_enable   (track_enable),
    .step           (step),
    .report_matrix  (report_matrix),
    .report_probe   (report_probe),
    .report_pending (report_pending),
    .lane_upd_done  (upd_done_q),
    .lane_upd_drop  (upd_drop_q),
    .bus_request    (bus_request),
    .bus_grant      (bus_grant),
    .cfg_valid      (cfg_valid),
    .cfg_valid_next (cfg_valid_next),
    .cfg_op         (cfg_op),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_q),
    .cfg_rdata      (cfg_rdata_q),
    .cfg_ready      (cfg_ready_q),
    .cfg_idle       (cfg_idle),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_result    (bist_result)
  );

  vpe_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .result          (bist_result),
    .drain           (drain),
    .clear           (clear),
    .lane_busy       (lane_busy),
    .track_idle      (track_idle),
    .ingress_idle    (ingress_idle),
    .cfg_idle        (cfg_idle),
    .lane_bist_mode  (lane_bist_mode),
    .lane_bist_valid (lane_bist_valid),
    .lane_bist_write (lane_bist_write),
    .lane_bist_addr  (lane_bist_addr),
    .lane_bist_value (lane_bist_value),
    .lane_bist_check (lane_bist_check),
    .lane_bist_fail  (lane_bist_fail),
    .buf_bist_mode   (buf_bist_mode),
    .buf_bist_valid  (buf_bist_valid),
    .buf_bist_write  (buf_bist_write),
    .buf_bist_addr   (buf_bist_addr),
    .buf_bist_value  (buf_bist_value),
    .buf_bist_check  (buf_bist_check),
    .buf_bist_fail   (buf_bist_fail)
  );

  // lanes
  vpe_lane u_lane0 (
    .clk_core      (lane_clk[0]),
    .rst_core_n    (lane_rst_n[0]),
    .vec_in_valid  (vec_valid[0]),
    .vec_in_dir    (vec_dir),
    .vec_in_first  (vec_first),
    .vec_in_tone   (vec_tone),
    .vec_in_data   (vec_data),
    .vec_out_valid (lane_out_valid[0]),
    .vec_out_dir   (lane_out_dir[0]),
    .vec_out_first (lane_out_first[0]),
    .vec_out_data  (lane_out_data[0]),
    .upd_valid     (upd_valid[0]),
    .upd_beat      (upd_beat),
    .upd_data      (upd_data),
    .upd_ready     (upd_ready[0]),
    .upd_done      (upd_done[0]),
    .upd_drop      (upd_drop[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (lane_cfg_rdata[0]),
    .cfg_ready     (cfg_ready[0]),
    .bist_mode     (lane_bist_mode),
    .bist_valid    (lane_bist_valid),
    .bist_write    (lane_bist_write),
    .bist_addr     (lane_bist_addr),
    .bist_value    (lane_bist_value),
    .bist_check    (lane_bist_check),
    .bist_fail     (lane_bist_fail[3:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .busy          (lane_busy[0])
  );

  vpe_lane u_lane1 (
    .clk_core      (lane_clk[1]),
    .rst_core_n    (lane_rst_n[1]),
    .vec_in_valid  (vec_valid[1]),
    .vec_in_dir    (vec_dir),
    .vec_in_first  (vec_first),
    .vec_in_tone   (vec_tone),
    .vec_in_data   (vec_data),
    .vec_out_valid (lane_out_valid[1]),
    .vec_out_dir   (lane_out_dir[1]),
    .vec_out_first (lane_out_first[1]),
    .vec_out_data  (lane_out_data[1]),
    .upd_valid     (upd_valid[1]),
    .upd_beat      (upd_beat),
    .upd_data      (upd_data),
    .upd_ready     (upd_ready[1]),
    .upd_done      (upd_done[1]),
    .upd_drop      (upd_drop[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (lane_cfg_rdata[1]),
    .cfg_ready     (cfg_ready[1]),
    .bist_mode     (lane_bist_mode),
    .bist_valid    (lane_bist_valid),
    .bist_write    (lane_bist_write),
    .bist_addr     (lane_bist_addr),
    .bist_value    (lane_bist_value),
    .bist_check    (lane_bist_check),
    .bist_fail     (lane_bist_fail[7:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .busy          (lane_busy[1])
  );

  vpe_lane u_lane2 (
    .clk_core      (lane_clk[2]),
    .rst_core_n    (lane_rst_n[2]),
    .vec_in_valid  (vec_valid[2]),
    .vec_in_dir    (vec_dir),
    .vec_in_first  (vec_first),
    .vec_in_tone   (vec_tone),
    .vec_in_data   (vec_data),
    .vec_out_valid (lane_out_valid[2]),
    .vec_out_dir   (lane_out_dir[2]),
    .vec_out_first (lane_out_first[2]),
    .vec_out_data  (lane_out_data[2]),
    .upd_valid     (upd_valid[2]),
    .upd_beat      (upd_beat),
    .upd_data      (upd_data),
    .upd_ready     (upd_ready[2]),
    .upd_done      (upd_done[2]),
    .upd_drop      (upd_drop[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (lane_cfg_rdata[2]),
    .cfg_ready     (cfg_ready[2]),
    .bist_mode     (lane_bist_mode),
    .bist_valid    (lane_bist_valid),
    .bist_write    (lane_bist_write),
    .bist_addr     (lane_bist_addr),
    .bist_value    (lane_bist_value),
    .bist_check    (lane_bist_check),
    .bist_fail     (lane_bist_fail[11:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .busy          (lane_busy[2])
  );

  vpe_lane u_lane3 (
    .clk_core      (lane_clk[3]),
    .rst_core_n    (lane_rst_n[3]),
    .vec_in_valid  (vec_valid[3]),
    .vec_in_dir    (vec_dir),
    .vec_in_first  (vec_first),
    .vec_in_tone   (vec_tone),
    .vec_in_data   (vec_data),
    .vec_out_valid (lane_out_valid[3]),
    .vec_out_dir   (lane_out_dir[3]),
    .vec_out_first (lane_out_first[3]),
    .vec_out_data  (lane_out_data[3]),
    .upd_valid     (upd_valid[3]),
    .upd_beat      (upd_beat),
    .upd_data      (upd_data),
    .upd_ready     (upd_ready[3]),
    .upd_done      (upd_done[3]),
    .upd_drop      (upd_drop[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_op        (cfg_op),
    .cfg_addr      (cfg_addr),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (lane_cfg_rdata[3]),
    .cfg_ready     (cfg_ready[3]),
    .bist_mode     (lane_bist_mode),
    .bist_valid    (lane_bist_valid),
    .bist_write    (lane_bist_write),
    .bist_addr     (lane_bist_addr),
    .bist_value    (lane_bist_value),
    .bist_check    (lane_bist_check),
    .bist_fail     (lane_bist_fail[15:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .busy          (lane_busy[3])
  );

  // top scan chains
  // The top's own chains are stitched after synthesis, so their outputs are tied low here.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
