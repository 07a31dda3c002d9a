module vpe_regport (
  input  logic clk,
  input  logic rst_n,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic core_rst_n,
  output logic xreq,
  output logic xwrite,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic xack,
  input  logic xidle,
  input  logic [31:0] xrdata
);
endmodule
