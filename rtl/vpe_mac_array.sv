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

  localparam int OPERAND_W = 2 * WIDE_W;
  localparam int PRODUCT_W = 2 * WIDE_W + 1;
  localparam int SUM_W = PRODUCT_W + 2;

  logic operand_valid;
  logic valid_first;
  logic valid_second;
  logic [TAG_W-1:0] operand_tag;
  logic [TAG_W-1:0] tag_first;
  logic [TAG_W-1:0] tag_second;
  logic [4*2*WIDE_W-1:0] operand_a;
  logic [4*2*WIDE_W-1:0] operand_b;

  logic [4*2*PRODUCT_W-1:0] products;
  logic [MAC_CELLS-1:0][SUM_W-1:0] terms_re;
  logic [MAC_CELLS-1:0][SUM_W-1:0] terms_im;
  logic [1:0][SUM_W-1:0] pair_re;
  logic [1:0][SUM_W-1:0] pair_im;
  logic [SUM_W-1:0] sum_re;
  logic [SUM_W-1:0] sum_im;

  // valid and tag
  always_ff @(posedge clk)
    if (!rst_n) begin
      operand_valid <= 1'b0;
      valid_first <= 1'b0;
      valid_second <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      valid_first <= operand_valid;
      valid_second <= valid_first;
      result_valid <= valid_second;
    end

  // The issue selects settle late in the cycle, so the operands are registered and the multiplier
  // starts at a flop.
  always_ff @(posedge clk)
    if (issue_valid) begin
      operand_tag <= issue_tag;
      operand_a <= issue_a;
      operand_b <= issue_b;
    end

  always_ff @(posedge clk) begin
    if (operand_valid)
      tag_first <= operand_tag;
    if (valid_first)
      tag_second <= tag_first;
    if (valid_second)
      result_tag <= tag_second;
  end

  // multiplier cells
  for (genvar k = 0; k < MAC_CELLS; k++) begin : mac_cell
    vpe_cmul multiplier (
      .clk(clk),
      .enable(operand_valid),
      .a(operand_a[k*OPERAND_W +: OPERAND_W]),
      .b(operand_b[k*OPERAND_W +: OPERAND_W]),
      .product(products[k*2*PRODUCT_W +: 2*PRODUCT_W])
    );
  end

  // row sum
  for (genvar k = 0; k < MAC_CELLS; k++) begin : term
    assign terms_re[k] = SUM_W'($signed(products[k*2*PRODUCT_W +: PRODUCT_W]));
    assign terms_im[k] = SUM_W'($signed(products[k*2*PRODUCT_W+PRODUCT_W +: PRODUCT_W]));
  end

  vpe_carry_save #(.WIDTH(SUM_W), .INPUTS(MAC_CELLS), .OUTPUTS(2)) tree_re (
    .rows_in(terms_re),
    .rows_out(pair_re)
  );

  vpe_carry_save #(.WIDTH(SUM_W), .INPUTS(MAC_CELLS), .OUTPUTS(2)) tree_im (
    .rows_in(terms_im),
    .rows_out(pair_im)
  );

  always_ff @(posedge clk)
    if (valid_second) begin
      sum_re <= pair_re[0] + pair_re[1];
      sum_im <= pair_im[0] + pair_im[1];
      result_product <= products;
    end

  assign result_sum = {sum_im, sum_re};

endmodule
