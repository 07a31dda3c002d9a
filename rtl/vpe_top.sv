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
endmodule
