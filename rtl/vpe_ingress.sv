module vpe_ingress
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ds_in_valid,
  output logic ds_in_ready,
  input  logic ds_in_first,
  input  logic [95:0] ds_in_data,
  input  logic us_in_valid,
  output logic us_in_ready,
  input  logic us_in_first,
  input  logic [95:0] us_in_data,

  input  logic enable,
  input  logic credit_ok,
  output logic accept,

  output logic [LANES-1:0] vec_valid,
  output logic vec_dir,
  output logic vec_first,
  output logic [6:0] vec_tone,
  output logic [95:0] vec_data,
  output logic [LANES-1:0] lane_work,
  output logic idle
);
endmodule
