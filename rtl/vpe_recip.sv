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

  localparam int NORM_W = 2 * WIDE_W;
  localparam int LOW_EXPONENT = 24;
  localparam int EXPONENTS = NORM_W - LOW_EXPONENT;
  localparam int MANTISSA_W = 16;
  localparam int SEED_W = 16;
  localparam int INDEX_W = 8;
  localparam int ESTIMATE_W = 24;
  localparam int DEVIATION_W = 10;
  localparam int REFINE_W = 34;
  localparam int INVERSE_W = 16;
  localparam int QUOTIENT_W = 36;
  localparam int DIGITS = WIDE_W / 2;
  localparam int KEPT = 4;

  // seed 2^16 / m at the midpoint of each 1/256 step of m, rounded
  function automatic logic [2**INDEX_W*SEED_W-1:0] seed_values();
    logic [2**INDEX_W*SEED_W-1:0] seeds;
    int divisor;
    for (int index = 0; index < 2**INDEX_W; index++) begin
      divisor = 2**(INDEX_W+1) + 1 + 2 * index;
      seeds[index*SEED_W +: SEED_W] = SEED_W'((2**26 + divisor) / (2 * divisor));
    end
    return seeds;
  endfunction

  localparam logic [2**INDEX_W*SEED_W-1:0] SEEDS = seed_values();

  logic [RECIP_LATENCY:1] valid;
  logic [RECIP_LATENCY:1] load;
  logic [TAG_W-1:0] tag [1:RECIP_LATENCY];
  logic [2*WIDE_W-1:0] d_delay [1:8];
  logic [3:0] shift_delay [3:9];
  logic singular_delay [3:9];
  logic [MANTISSA_W-1:0] mantissa_delay [3:4];
  logic [SEED_W-1:0] seed_delay [4:6];

  // valid and tag
  always_ff @(posedge clk)
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[RECIP_LATENCY-1:1], in_valid};

  assign load = {valid[RECIP_LATENCY-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (load[1])
      tag[1] <= in_tag;
    for (int k = 2; k <= RECIP_LATENCY; k++)
      if (load[k])
        tag[k] <= tag[k-1];
  end

  always_ff @(posedge clk) begin
    if (load[1])
      d_delay[1] <= in_d;
    for (int k = 2; k <= 8; k++)
      if (load[k])
        d_delay[k] <= d_delay[k-1];
  end

  // squares
  logic [DIGITS-1:0][NORM_W-1:0] square_rows_re;
  logic [DIGITS-1:0][NORM_W-1:0] square_rows_im;
  logic [1:0] square_last;
  logic [2*DIGITS:0][NORM_W-1:0] square_rows;
  logic [KEPT-1:0][NORM_W-1:0] square_kept;
  logic [KEPT-1:0][NORM_W-1:0] square_partial;

  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(NORM_W), .NEGATE(1'b0)) booth_square_re (
    .a(in_d[WIDE_W-1:0]),
    .b(in_d[WIDE_W-1:0]),
    .rows(square_rows_re),
    .last_negative(square_last[0])
  );

  vpe_booth_rows #(.A_W(WIDE_W), .B_W(WIDE_W), .WIDTH(NORM_W), .NEGATE(1'b0)) booth_square_im (
    .a(in_d[2*WIDE_W-1:WIDE_W]),
    .b(in_d[2*WIDE_W-1:WIDE_W]),
    .rows(square_rows_im),
    .last_negative(square_last[1])
  );

  assign square_rows = {NORM_W'({1'b0, square_last[0]} + {1'b0, square_last[1]}) << (2 * DIGITS - 2),
                        square_rows_im,
                        square_rows_re};

  vpe_carry_save #(.WIDTH(NORM_W), .INPUTS(2*DIGITS+1), .OUTPUTS(KEPT)) square_tree (
    .rows_in(square_rows),
    .rows_out(square_kept)
  );

  always_ff @(posedge clk)
    if (load[1])
      square_partial <= square_kept;

  // norm
  logic [1:0][NORM_W-1:0] norm_pair;
  logic [NORM_W-1:0] norm;

  vpe_carry_save #(.WIDTH(NORM_W), .INPUTS(KEPT), .OUTPUTS(2)) norm_tree (
    .rows_in(square_partial),
    .rows_out(norm_pair)
  );

  always_ff @(posedge clk)
    if (load[2])
      norm <= norm_pair[0] + norm_pair[1];

  // leading one and mantissa
  logic [3:0] leading;

  always_comb begin
    leading = '0;
    for (int i = 0; i < EXPONENTS; i++)
      if (norm[LOW_EXPONENT+i])
        leading = 4'(i);
  end

  always_ff @(posedge clk)
    if (load[3]) begin
      singular_delay[3] <= ~|norm[NORM_W-1:LOW_EXPONENT];
      shift_delay[3] <= leading;
      mantissa_delay[3] <= MANTISSA_W'(norm >> (5'(leading) + 5'(LOW_EXPONENT - MANTISSA_W + 1)));
    end

  always_ff @(posedge clk)
    for (int k = 4; k <= 9; k++)
      if (load[k]) begin
        singular_delay[k] <= singular_delay[k-1];
        shift_delay[k] <= shift_delay[k-1];
      end

  // seed lookup
  always_ff @(posedge clk)
    if (load[4]) begin
      seed_delay[4] <= SEEDS[mantissa_delay[3][MANTISSA_W-2 -: INDEX_W]*SEED_W +: SEED_W];
      mantissa_delay[4] <= mantissa_delay[3];
    end

  always_ff @(posedge clk)
    for (int k = 5; k <= 6; k++)
      if (load[k])
        seed_delay[k] <= seed_delay[k-1];

  // estimate m * seed
  logic [DIGITS-1:0][ESTIMATE_W-1:0] estimate_rows;
  logic estimate_last;
  logic [DIGITS:0][ESTIMATE_W-1:0] estimate_all;
  logic [KEPT-1:0][ESTIMATE_W-1:0] estimate_kept;
  logic [KEPT-1:0][ESTIMATE_W-1:0] estimate_partial;

  vpe_booth_rows #(.A_W(MANTISSA_W+1), .B_W(2*DIGITS), .WIDTH(ESTIMATE_W), .NEGATE(1'b0)) booth_estimate (
    .a({1'b0, mantissa_delay[4]}),
    .b({2'b00, seed_delay[4]}),
    .rows(estimate_rows),
    .last_negative(estimate_last)
  );

  assign estimate_all = {ESTIMATE_W'(estimate_last) << (2 * DIGITS - 2), estimate_rows};

  vpe_carry_save #(.WIDTH(ESTIMATE_W), .INPUTS(DIGITS+1), .OUTPUTS(KEPT)) estimate_tree (
    .rows_in(estimate_all),
    .rows_out(estimate_kept)
  );

  always_ff @(posedge clk)
    if (load[5])
      estimate_partial <= estimate_kept;

  // deviation from one
  logic [1:0][ESTIMATE_W-1:0] estimate_pair;
  logic [DEVIATION_W-1:0] deviation;

  vpe_carry_save #(.WIDTH(ESTIMATE_W), .INPUTS(KEPT), .OUTPUTS(2)) deviation_tree (
    .rows_in(estimate_partial),
    .rows_out(estimate_pair)
  );

  // m * seed >> 14 lies within 2^17 - 256 and 2^17 + 251, so its low ten bits are its signed
  // deviation from 2^17, and bits above 23 are never needed.
  always_ff @(posedge clk)
    if (load[6])
      deviation <= DEVIATION_W'((estimate_pair[0] + estimate_pair[1]) >> (ESTIMATE_W - DEVIATION_W));

  // Newton step, with seed * (2^18 - t) formed as seed * 2^17 - seed * deviation
  logic [DEVIATION_W/2-1:0][REFINE_W-1:0] refine_rows;
  logic refine_last;
  logic [DEVIATION_W/2+1:0][REFINE_W-1:0] refine_all;
  logic [2:0][REFINE_W-1:0] refine_kept;
  logic [2:0][REFINE_W-1:0] refine_partial;

  vpe_booth_rows #(.A_W(SEED_W+1), .B_W(DEVIATION_W), .WIDTH(REFINE_W), .NEGATE(1'b1)) booth_refine (
    .a({1'b0, seed_delay[6]}),
    .b(deviation),
    .rows(refine_rows),
    .last_negative(refine_last)
  );

  assign refine_all = {REFINE_W'(seed_delay[6]) << 17,
                       REFINE_W'(refine_last) << (DEVIATION_W - 2),
                       refine_rows};

  vpe_carry_save #(.WIDTH(REFINE_W), .INPUTS(DEVIATION_W/2+2), .OUTPUTS(3)) refine_tree (
    .rows_in(refine_all),
    .rows_out(refine_kept)
  );

  always_ff @(posedge clk)
    if (load[7])
      refine_partial <= refine_kept;

  // inverse r1
  logic [1:0][REFINE_W-1:0] refine_pair;
  logic [INVERSE_W-1:0] inverse;

  vpe_carry_save #(.WIDTH(REFINE_W), .INPUTS(3), .OUTPUTS(2)) inverse_tree (
    .rows_in(refine_partial),
    .rows_out(refine_pair)
  );

  always_ff @(posedge clk)
    if (load[8])
      inverse <= INVERSE_W'((refine_pair[0] + refine_pair[1]) >> 17);

  // conj(d) * r1 plus the rounding bit
  logic [WIDE_W-1:0] d_re;
  logic [WIDE_W-1:0] d_im;
  logic [QUOTIENT_W-1:0] round_bit;
  logic [DIGITS-1:0][QUOTIENT_W-1:0] quotient_rows_re;
  logic [DIGITS-1:0][QUOTIENT_W-1:0] quotient_rows_im;
  logic [1:0] quotient_last;
  logic [DIGITS+1:0][QUOTIENT_W-1:0] quotient_all_re;
  logic [DIGITS+1:0][QUOTIENT_W-1:0] quotient_all_im;
  logic [KEPT-1:0][QUOTIENT_W-1:0] quotient_kept_re;
  logic [KEPT-1:0][QUOTIENT_W-1:0] quotient_kept_im;
  logic [KEPT-1:0][QUOTIENT_W-1:0] quotient_partial_re;
  logic [KEPT-1:0][QUOTIENT_W-1:0] quotient_partial_im;

  assign d_re = d_delay[8][WIDE_W-1:0];
  assign d_im = d_delay[8][2*WIDE_W-1:WIDE_W];
  assign round_bit = QUOTIENT_W'(1) << (5'(shift_delay[8]) + 5'd11);

  // d is the recoded operand, because its digits are ready at the start of the stage while
  // the inverse arrives from a heavily loaded register.
  vpe_booth_rows #(.A_W(INVERSE_W+1), .B_W(WIDE_W), .WIDTH(QUOTIENT_W), .NEGATE(1'b0)) booth_quotient_re (
    .a({1'b0, inverse}),
    .b(d_re),
    .rows(quotient_rows_re),
    .last_negative(quotient_last[0])
  );

  vpe_booth_rows #(.A_W(INVERSE_W+1), .B_W(WIDE_W), .WIDTH(QUOTIENT_W), .NEGATE(1'b1)) booth_quotient_im (
    .a({1'b0, inverse}),
    .b(d_im),
    .rows(quotient_rows_im),
    .last_negative(quotient_last[1])
  );

  assign quotient_all_re = {round_bit, QUOTIENT_W'(quotient_last[0]) << (2 * DIGITS - 2), quotient_rows_re};
  assign quotient_all_im = {round_bit, QUOTIENT_W'(quotient_last[1]) << (2 * DIGITS - 2), quotient_rows_im};

  vpe_carry_save #(.WIDTH(QUOTIENT_W), .INPUTS(DIGITS+2), .OUTPUTS(KEPT)) quotient_tree_re (
    .rows_in(quotient_all_re),
    .rows_out(quotient_kept_re)
  );

  vpe_carry_save #(.WIDTH(QUOTIENT_W), .INPUTS(DIGITS+2), .OUTPUTS(KEPT)) quotient_tree_im (
    .rows_in(quotient_all_im),
    .rows_out(quotient_kept_im)
  );

  always_ff @(posedge clk)
    if (load[9]) begin
      quotient_partial_re <= quotient_kept_re;
      quotient_partial_im <= quotient_kept_im;
    end

  // rounded quotient, shifted by e - 12
  logic [1:0][QUOTIENT_W-1:0] quotient_pair_re;
  logic [1:0][QUOTIENT_W-1:0] quotient_pair_im;
  logic [QUOTIENT_W-1:0] rounded_re;
  logic [QUOTIENT_W-1:0] rounded_im;

  vpe_carry_save #(.WIDTH(QUOTIENT_W), .INPUTS(KEPT), .OUTPUTS(2)) rounded_tree_re (
    .rows_in(quotient_partial_re),
    .rows_out(quotient_pair_re)
  );

  vpe_carry_save #(.WIDTH(QUOTIENT_W), .INPUTS(KEPT), .OUTPUTS(2)) rounded_tree_im (
    .rows_in(quotient_partial_im),
    .rows_out(quotient_pair_im)
  );

  assign rounded_re = quotient_pair_re[0] + quotient_pair_re[1];
  assign rounded_im = quotient_pair_im[0] + quotient_pair_im[1];

  // Every part of q stays below 2^17 in magnitude once the norm reaches the threshold, so the
  // model's saturation to 18 bits never acts and is left out.
  logic [WIDE_W-1:0] shifted_re;
  logic [WIDE_W-1:0] shifted_im;
  logic [2*WIDE_W-1:0] quotient;
  logic singular;

  assign shifted_re = WIDE_W'($signed(rounded_re) >>> (5'(shift_delay[9]) + 5'd12));
  assign shifted_im = WIDE_W'($signed(rounded_im) >>> (5'(shift_delay[9]) + 5'd12));

  always_ff @(posedge clk)
    if (load[10]) begin
      singular <= singular_delay[9];
      quotient <= singular_delay[9] ? '0 : {shifted_im, shifted_re};
    end

  assign out_valid = valid[RECIP_LATENCY];
  assign out_tag = tag[RECIP_LATENCY];
  assign out_q = quotient;
  assign out_singular = singular;

endmodule
