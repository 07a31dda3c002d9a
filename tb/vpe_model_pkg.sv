package vpe_model_pkg;

  typedef logic [511:0] matrix_t;
  typedef logic [95:0] vector_t;
  typedef logic [127:0] request_u_t;
  typedef logic [38:0] sample_t;

  localparam longint ONE = 64'sd16384;
  localparam longint SINGULAR_NORM = 64'sd16777216;

  // fixed-point functions
  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0)
      return value <<< (-shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint signed16(logic [15:0] bits);
    return longint'($signed(bits));
  endfunction

  function automatic longint signed12(logic [11:0] bits);
    return longint'($signed(bits));
  endfunction

  // field access
  function automatic longint coef_re(matrix_t matrix, int r, int k);
    return signed16(matrix[32 * (4 * r + k) +: 16]);
  endfunction

  function automatic longint coef_im(matrix_t matrix, int r, int k);
    return signed16(matrix[32 * (4 * r + k) + 16 +: 16]);
  endfunction

  function automatic matrix_t set_coef(matrix_t matrix, int r, int k, longint re, longint im);
    matrix_t result;
    result = matrix;
    result[32 * (4 * r + k) +: 16] = re[15:0];
    result[32 * (4 * r + k) + 16 +: 16] = im[15:0];
    return result;
  endfunction

  function automatic longint sample_re(vector_t vector, int k);
    return signed12(vector[24 * k +: 12]);
  endfunction

  function automatic longint sample_im(vector_t vector, int k);
    return signed12(vector[24 * k + 12 +: 12]);
  endfunction

  function automatic matrix_t identity();
    matrix_t result;
    result = '0;
    for (int r = 0; r < 4; r++)
      result = set_coef(result, r, r, ONE, 0);
    return result;
  endfunction

  function automatic int probe_value(logic [1:0] code);
    case (code)
      2'b01: return 1;
      2'b11: return -1;
      default: return 0;
    endcase
  endfunction

  // precoding
  function automatic vector_t precode(matrix_t matrix, vector_t vector);
    vector_t result;
    longint sum_re;
    longint sum_im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    result = '0;
    for (int r = 0; r < 4; r++) begin
      sum_re = 0;
      sum_im = 0;
      for (int k = 0; k < 4; k++) begin
        a_re = coef_re(matrix, r, k);
        a_im = coef_im(matrix, r, k);
        b_re = sample_re(vector, k);
        b_im = sample_im(vector, k);
        sum_re += a_re * b_re - a_im * b_im;
        sum_im += a_re * b_im + a_im * b_re;
      end
      sum_re = saturate(round_shift(sum_re, 14), 12);
      sum_im = saturate(round_shift(sum_im, 14), 12);
      result[24 * r +: 12] = sum_re[11:0];
      result[24 * r + 12 +: 12] = sum_im[11:0];
    end
    return result;
  endfunction

  // reciprocal
  function automatic longint recip_table(int index);
    longint divisor;
    divisor = 513 + 2 * index;
    return ((64'sd1 <<< 26) + divisor) / (2 * divisor);
  endfunction

  function automatic bit reciprocal(longint d_re, longint d_im, output longint q_re, output longint q_im);
    longint norm;
    longint mantissa;
    longint r0;
    longint t;
    longint e1;
    longint r1;
    int exponent;
    int index;
    q_re = 0;
    q_im = 0;
    norm = d_re * d_re + d_im * d_im;
    if (norm < SINGULAR_NORM)
      return 1'b1;
    exponent = 0;
    for (int bit_index = 62; bit_index >= 0; bit_index--) begin
      if (norm[bit_index]) begin
        exponent = bit_index;
        break;
      end
    end
    mantissa = norm >>> (exponent - 15);
    index = int'((mantissa >>> 7) & 255);
    r0 = recip_table(index);
    t = (mantissa * r0) >>> 14;
    e1 = (64'sd1 <<< 18) - t;
    r1 = (r0 * e1) >>> 17;
    q_re = saturate(round_shift(d_re * r1, exponent - 12), 18);
    q_im = saturate(round_shift(-d_im * r1, exponent - 12), 18);
    return 1'b0;
  endfunction

  // rank-one update of a stored inverse
  function automatic bit update(matrix_t matrix, request_u_t u, logic [7:0] codes, output matrix_t result);
    longint w_re[4];
    longint w_im[4];
    longint z_re[4];
    longint z_im[4];
    longint acc_re;
    longint acc_im;
    longint d_re;
    longint d_im;
    longint q_re;
    longint q_im;
    longint s_re;
    longint s_im;
    longint u_re;
    longint u_im;
    longint p_re;
    longint p_im;
    int v[4];
    for (int k = 0; k < 4; k++)
      v[k] = probe_value(codes[2 * k +: 2]);
    for (int r = 0; r < 4; r++) begin
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < 4; k++) begin
        u_re = signed16(u[32 * k +: 16]);
        u_im = signed16(u[32 * k + 16 +: 16]);
        acc_re += coef_re(matrix, r, k) * u_re - coef_im(matrix, r, k) * u_im;
        acc_im += coef_re(matrix, r, k) * u_im + coef_im(matrix, r, k) * u_re;
      end
      w_re[r] = saturate(round_shift(acc_re, 14), 18);
      w_im[r] = saturate(round_shift(acc_im, 14), 18);
    end
    for (int k = 0; k < 4; k++) begin
      z_re[k] = 0;
      z_im[k] = 0;
      for (int r = 0; r < 4; r++) begin
        z_re[k] += v[r] * coef_re(matrix, r, k);
        z_im[k] += v[r] * coef_im(matrix, r, k);
      end
    end
    acc_re = ONE;
    acc_im = 0;
    for (int r = 0; r < 4; r++) begin
      acc_re += v[r] * w_re[r];
      acc_im += v[r] * w_im[r];
    end
    d_re = saturate(acc_re, 18);
    d_im = saturate(acc_im, 18);
    result = matrix;
    if (reciprocal(d_re, d_im, q_re, q_im))
      return 1'b1;
    for (int r = 0; r < 4; r++) begin
      s_re = saturate(round_shift(w_re[r] * q_re - w_im[r] * q_im, 14), 18);
      s_im = saturate(round_shift(w_re[r] * q_im + w_im[r] * q_re, 14), 18);
      for (int k = 0; k < 4; k++) begin
        p_re = round_shift(s_re * z_re[k] - s_im * z_im[k], 14);
        p_im = round_shift(s_re * z_im[k] + s_im * z_re[k], 14);
        result = set_coef(result, r, k, saturate(coef_re(matrix, r, k) - p_re, 16),
                          saturate(coef_im(matrix, r, k) - p_im, 16));
      end
    end
    return 1'b0;
  endfunction

  // correction vector from one tone's error samples
  function automatic bit correction(sample_t samples[4], logic [15:0] step, output request_u_t u);
    bit present;
    int shift;
    longint re;
    longint im;
    longint scale;
    u = '0;
    present = 1'b0;
    scale = longint'(step);
    for (int k = 0; k < 4; k++) begin
      if (samples[k][38]) begin
        present = 1'b1;
        shift = 16 + int'(samples[k][37:32]);
        if (shift > 33)
          shift = 33;
        re = saturate(round_shift(signed16(samples[k][15:0]) * scale, shift), 16);
        im = saturate(round_shift(signed16(samples[k][31:16]) * scale, shift), 16);
        u[32 * k +: 16] = re[15:0];
        u[32 * k + 16 +: 16] = im[15:0];
      end
    end
    return present;
  endfunction

endpackage
