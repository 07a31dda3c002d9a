module vpe_regs
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic xreq,
  input  logic xwrite,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  output logic xack,
  output logic xidle,
  output logic [31:0] xrdata,

  output logic track_enable,
  output logic [15:0] step,
  output logic report_matrix,
  output logic [7:0] report_probe,
  input  logic report_pending,
  input  logic [LANES-1:0] lane_upd_done,
  input  logic [LANES-1:0] lane_upd_drop,

  output logic bus_request,
  input  logic bus_grant,
  output logic [LANES-1:0] cfg_valid,
  output logic [1:0] cfg_op,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LANES-1:0] cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic [LANES-1:0] cfg_ready,
  output logic cfg_idle,

  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic [17:0] bist_result
);
endmodule
