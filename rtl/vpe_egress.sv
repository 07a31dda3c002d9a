module vpe_egress
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic res_valid,
  input  logic res_dir,
  input  logic res_first,
  input  logic [95:0] res_data,

  input  logic accept,
  output logic credit_ok,

  output logic ds_out_valid,
  input  logic ds_out_ready,
  output logic ds_out_first,
  output logic [95:0] ds_out_data,
  output logic us_out_valid,
  input  logic us_out_ready,
  output logic us_out_first,
  output logic [95:0] us_out_data
);
endmodule
