module vpe_tracking
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic err_valid,
  output logic err_ready,
  input  logic err_first,
  input  logic [38:0] err_data,

  input  logic track_enable,
  input  logic [15:0] step,
  input  logic report_matrix,
  input  logic [7:0] report_probe,
  output logic report_pending,

  input  logic stop,
  input  logic clear,
  output logic idle,

  output logic [LANES-1:0] upd_valid,
  output logic upd_beat,
  output logic [UPD_W-1:0] upd_data,
  input  logic [LANES-1:0] upd_ready,
  input  logic bus_request,
  output logic bus_grant,
  output logic [LANES-1:0] lane_work,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [10:0] bist_addr,
  input  logic bist_value,
  input  logic bist_check,
  output logic [1:0] bist_fail
);
endmodule
