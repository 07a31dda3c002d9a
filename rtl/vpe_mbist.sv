module vpe_mbist
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  output logic busy,
  output logic done,
  output logic [17:0] result,

  output logic drain,
  output logic clear,
  input  logic [LANES-1:0] lane_busy,
  input  logic track_idle,
  input  logic ingress_idle,
  input  logic cfg_idle,

  output logic lane_bist_mode,
  output logic lane_bist_valid,
  output logic lane_bist_write,
  output logic [7:0] lane_bist_addr,
  output logic lane_bist_value,
  output logic lane_bist_check,
  input  logic [4*LANES-1:0] lane_bist_fail,

  output logic buf_bist_mode,
  output logic buf_bist_valid,
  output logic buf_bist_write,
  output logic [10:0] buf_bist_addr,
  output logic buf_bist_value,
  output logic buf_bist_check,
  input  logic [1:0] buf_bist_fail
);
endmodule
