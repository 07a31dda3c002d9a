module vpe_clkrst
  import vpe_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic reg_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_work,
  input  logic bist_active,
  output logic [LANES-1:0] lane_clk
);
endmodule
