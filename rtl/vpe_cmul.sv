module vpe_cmul
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic [2*WIDE_W-1:0] a,
  input  logic [2*WIDE_W-1:0] b,
  output logic [2*37-1:0] product
);

  localparam int PRODUCT_W = 2 * WIDE_W + 1;
  localparam int DIGITS = WIDE_W / 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int KEPT = 4;

  logic [WIDE_W-1:0] a_re;
  logic [WIDE_W-1:0] a_im;
  logic [WIDE_W-1:0] b_re;
  logic [WIDE_W-1:0] b_im;

  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_re_re;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_im_im;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_re_im;
  logic [DIGITS-1:0][PRODUCT_W-1:0] rows_im_re;
  logic [3:0] last_negative;
  logic [ROWS-1:0][PRODUCT_W-1:0] rows_re;
  logic [ROWS-1:0][PRODUCT_W-1:0] rows_im;
  logic [KEPT-1:0][PRODUCT_W-1:0] partial_re;
  logic [KEPT-1:0][PRODUCT_W-1:0] partial_im;

  logic enable_second;
  logic [KEPT-1:0][PRODUCT_W-1:0] stored_re;
  logic [KEPT-1:0][PRODUCT_W-1:0] stored_im;
  logic [1:0][PRODUCT_W-1:0] final_re;
  logic [1:0][PRODUCT_W-1:0] final_im;
  logic [PRODUCT_W-1:0] product_re;
  logic [PRODUCT_W-1:0] product_im;

  assign a_re = a[WIDE_W-1:0];
  assign a_im = a[2*WIDE_W-1:WIDE_W];
  assign b_re = b[WIDE_W-1:0];
  assign b_im = b[2*WIDE_W-1:WIDE_W];

  // partial product rows
  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(PRODUCT_W), .NEGATE(1'b0)) booth_re_re (
    .a(a_re),
    .b(b_re),
    .rows(rows_re_re),
    .last_negative(last_negative[0])
  );

  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(PRODUCT_W), .NEGATE(1'b1)) booth_im_im (
    .a(a_im),
    .b(b_im),
    .rows(rows_im_im),
    .last_negative(last_negative[1])
  );

  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(PRODUCT_W), .NEGATE(1'b0)) booth_re_im (
    .a(a_re),
    .b(b_im),
    .rows(rows_re_im),
    .last_negative(last_negative[2])
  );

  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(PRODUCT_W), .NEGATE(1'b0)) booth_im_re (
    .a(a_im),
    .b(b_re),
    .rows(rows_im_re),
    .last_negative(last_negative[3])
  );

  // both last negation bits share one row
  assign rows_re = {PRODUCT_W'({1'b0, last_negative[0]} + {1'b0, last_negative[1]}) << (WIDE_W - 2),
                    rows_im_im,
                    rows_re_re};
  assign rows_im = {PRODUCT_W'({1'b0, last_negative[2]} + {1'b0, last_negative[3]}) << (WIDE_W - 2),
                    rows_im_re,
                    rows_re_im};

  vpe_carry_save #(.WIDTH(PRODUCT_W), .INPUTS(ROWS), .OUTPUTS(KEPT)) tree_re (
    .rows_in(rows_re),
    .rows_out(partial_re)
  );

  vpe_carry_save #(.WIDTH(PRODUCT_W), .INPUTS(ROWS), .OUTPUTS(KEPT)) tree_im (
    .rows_in(rows_im),
    .rows_out(partial_im)
  );

  always_ff @(posedge clk)
    enable_second <= enable;

  always_ff @(posedge clk)
    if (enable) begin
      stored_re <= partial_re;
      stored_im <= partial_im;
    end

  // final sum
  vpe_carry_save #(.WIDTH(PRODUCT_W), .INPUTS(KEPT), .OUTPUTS(2)) final_tree_re (
    .rows_in(stored_re),
    .rows_out(final_re)
  );

  vpe_carry_save #(.WIDTH(PRODUCT_W), .INPUTS(KEPT), .OUTPUTS(2)) final_tree_im (
    .rows_in(stored_im),
    .rows_out(final_im)
  );

  always_ff @(posedge clk)
    if (enable_second) begin
      product_re <= final_re[0] + final_re[1];
      product_im <= final_im[0] + final_im[1];
    end

  assign product = {product_im, product_re};

endmodule
