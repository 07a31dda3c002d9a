module vpe_cmul
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic [2*WIDE_W-1:0] a,
  input  logic [2*WIDE_W-1:0] b,
  output logic [2*37-1:0] product
);
endmodule
