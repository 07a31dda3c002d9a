module vpe_correction
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic [3:0] load,
  input  logic [ERR_W-1:0] sample,
  input  logic [15:0] step,
  output logic flag,
  output logic [31:0] correction
);

  logic [5:0] exponent;

  assign exponent = sample[37:32];

  // Each unit keeps its own copy of the step, which keeps the register file and long wires out of
  // the multiplier path.
  logic [15:0] step_copy;

  always_ff @(posedge clk)
    if (load[0])
      step_copy <= step;

  // partial products
  // The step is the positive 18-bit operand of the radix-4 recoding. Its top digit is never
  // negative, so the nine rows alone sum to the product and reduce to two in four adder levels.
  logic [8:0][31:0] rows_re;
  logic [8:0][31:0] rows_im;
  logic [1:0][31:0] partial_re;
  logic [1:0][31:0] partial_im;

  vpe_booth_rows #(.A_W(16), .B_W(18), .WIDTH(32), .NEGATE(1'b0)) u_booth_re (
    .a(sample[15:0]),
    .b({2'b00, step_copy}),
    .rows(rows_re),
    .last_negative()
  );

  vpe_booth_rows #(.A_W(16), .B_W(18), .WIDTH(32), .NEGATE(1'b0)) u_booth_im (
    .a(sample[31:16]),
    .b({2'b00, step_copy}),
    .rows(rows_im),
    .last_negative()
  );

  vpe_carry_save #(.WIDTH(32), .INPUTS(9), .OUTPUTS(2)) u_tree_re (
    .rows_in(rows_re),
    .rows_out(partial_re)
  );

  vpe_carry_save #(.WIDTH(32), .INPUTS(9), .OUTPUTS(2)) u_tree_im (
    .rows_in(rows_im),
    .rows_out(partial_im)
  );

  logic [1:0][31:0] stored_re;
  logic [1:0][31:0] stored_im;
  logic [4:0] shift_products;
  logic flag_products;

  always_ff @(posedge clk)
    if (load[1]) begin
      stored_re <= partial_re;
      stored_im <= partial_im;
      shift_products <= (exponent > 6'd16) ? 5'd16 : exponent[4:0];
      flag_products <= sample[38];
    end

  // product, low 15 bits dropped
  logic signed [16:0] scaled_re;
  logic signed [16:0] scaled_im;
  logic [4:0] shift_scaled;
  logic flag_scaled;

  always_ff @(posedge clk)
    if (load[2]) begin
      scaled_re <= 17'((stored_re[0] + stored_re[1]) >> 15);
      scaled_im <= 17'((stored_im[0] + stored_im[1]) >> 15);
      shift_scaled <= shift_products;
      flag_scaled <= flag_products;
    end

  // exponent shift
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;
  logic flag_shifted;

  always_ff @(posedge clk)
    if (load[3]) begin
      shifted_re <= scaled_re >>> shift_scaled;
      shifted_im <= scaled_im >>> shift_scaled;
      flag_shifted <= flag_scaled;
    end

  // last rounding step
  // The rounding shift by 16 + exponent is done as a floor shift by 15 + exponent followed by a
  // rounding shift by 1. Exponents above 16 give the same result as 16. A 16-bit sample times a
  // 16-bit step always fits in 16 bits after this shift, so no saturation is needed.
  logic [15:0] rounded_re;
  logic [15:0] rounded_im;

  assign rounded_re = shifted_re[16:1] + {15'd0, shifted_re[0]};
  assign rounded_im = shifted_im[16:1] + {15'd0, shifted_im[0]};

  assign flag = flag_shifted;
  assign correction = flag_shifted ? {rounded_im, rounded_re} : 32'd0;

endmodule
