module vpe_mac_array
  import vpe_pkg::*;
#(
  parameter int TAG_W = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic issue_valid,
  input  logic [TAG_W-1:0] issue_tag,
  input  logic [4*2*WIDE_W-1:0] issue_a,
  input  logic [4*2*WIDE_W-1:0] issue_b,
  output logic result_valid,
  output logic [TAG_W-1:0] result_tag,
  output logic [4*2*37-1:0] result_product,
  output logic [2*39-1:0] result_sum
);
endmodule
