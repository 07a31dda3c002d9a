module vpe_lane
  import vpe_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic vec_in_valid,
  input  logic vec_in_dir,
  input  logic vec_in_first,
  input  logic [6:0] vec_in_tone,
  input  logic [95:0] vec_in_data,
  output logic vec_out_valid,
  output logic vec_out_dir,
  output logic vec_out_first,
  output logic [95:0] vec_out_data,

  input  logic upd_valid,
  input  logic upd_beat,
  input  logic [UPD_W-1:0] upd_data,
  output logic upd_ready,
  output logic upd_done,
  output logic upd_drop,

  input  logic cfg_valid,
  input  logic [1:0] cfg_op,
  input  logic [7:0] cfg_addr,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_ready,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic bist_value,
  input  logic bist_check,
  output logic [3:0] bist_fail,

  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,

  output logic busy
);
endmodule
