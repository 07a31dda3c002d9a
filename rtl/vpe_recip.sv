module vpe_recip
  import vpe_pkg::*;
#(
  parameter int TAG_W = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [2*WIDE_W-1:0] in_d,
  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [2*WIDE_W-1:0] out_q,
  output logic out_singular
);
endmodule
