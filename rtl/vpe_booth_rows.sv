module vpe_booth_rows #(
  parameter int A_W = 18,
  parameter int B_W = 18,
  parameter int WIDTH = 36,
  parameter bit NEGATE = 1'b0
) (
  input  logic [A_W-1:0] a,
  input  logic [B_W-1:0] b,
  output logic [B_W/2-1:0][WIDTH-1:0] rows,
  output logic last_negative
);

  // The rows and the last digit's negation bit, at weight 2^(B_W-2), sum to a*b modulo 2^WIDTH
  // (to -a*b with NEGATE set), for signed a and b. Every other digit's negation bit is placed in
  // the next row at its own weight, where that row is still zero.

  localparam int DIGITS = B_W / 2;

  logic [B_W:0] b_padded;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;
  logic [A_W:0] magnitude [DIGITS];
  logic [A_W:0] selected [DIGITS];

  assign b_padded = {b, 1'b0};

  // digit recoding
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    assign one[i] = b_padded[2*i+1] ^ b_padded[2*i];
    assign two[i] = (b_padded[2*i+2] & ~b_padded[2*i+1] & ~b_padded[2*i])
                  | (~b_padded[2*i+2] & b_padded[2*i+1] & b_padded[2*i]);
    assign negative[i] = b_padded[2*i+2] ^ NEGATE;

    assign magnitude[i] = one[i] ? {a[A_W-1], a} : (two[i] ? {a, 1'b0} : '0);
    assign selected[i] = negative[i] ? ~magnitude[i] : magnitude[i];

    if (i == 0) begin : first
      assign rows[i] = WIDTH'($signed(selected[i]));
    end else begin : later
      assign rows[i] = (WIDTH'($signed(selected[i])) << (2 * i)) | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  assign last_negative = negative[DIGITS-1];

endmodule
