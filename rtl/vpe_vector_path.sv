module vpe_vector_path
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic vec_in_valid,
  input  logic vec_in_dir,
  input  logic vec_in_first,
  input  logic [6:0] vec_in_tone,
  input  logic [VECTOR_W-1:0] vec_in_data,

  output logic read_request,
  output logic [7:0] read_address,
  input  logic [4*ROW_W-1:0] bank_rdata,
  input  logic bist_capture,
  output logic [4*ROW_W-1:0] rows,

  output logic issue_next,
  output logic issue_valid,
  output logic [5:0] issue_tag,
  output logic [4*2*WIDE_W-1:0] issue_a,
  output logic [4*2*WIDE_W-1:0] issue_b,
  input  logic result_valid,
  input  logic [5:0] result_tag,
  input  logic [2*39-1:0] result_sum,

  output logic vec_out_valid,
  output logic vec_out_dir,
  output logic vec_out_first,
  output logic [VECTOR_W-1:0] vec_out_data,

  output logic busy
);

  function automatic logic [SAMPLE_W-1:0] round_sample(input logic [38:0] sum);
    logic [25:0] rounded;
    logic overflow;
    rounded = {sum[38], sum[38:14]} + {25'd0, sum[13]};
    overflow = (rounded[25:11] != {15{rounded[25]}});
    if (overflow) begin
      round_sample = {rounded[25], {(SAMPLE_W-1){~rounded[25]}}};
    end else begin
      round_sample = rounded[SAMPLE_W-1:0];
    end
  endfunction

  // input register and bank read
  logic input_valid;
  logic input_dir;
  logic input_first;
  logic [6:0] input_tone;
  logic [VECTOR_W-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= vec_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vec_in_valid) begin
      input_dir <= vec_in_dir;
      input_first <= vec_in_first;
      input_tone <= vec_in_tone;
      input_data <= vec_in_data;
    end
  end

  assign read_request = input_valid;
  assign read_address = {input_dir, input_tone};

  // row capture
  logic capture_valid;
  logic [3:0] issue_stage;
  logic issue_dir;
  logic issue_first;
  logic [VECTOR_W-1:0] issue_samples;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid | bist_capture) begin
      rows <= bank_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      issue_dir <= input_dir;
      issue_first <= input_first;
    end
  end

  // The samples are the b operands and are ORed with the update operands, so they are cleared after
  // the last row rather than gated at the array input. Reset and clear are written as an enable,
  // which keeps the register behind a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n | capture_valid | issue_stage[3]) begin
      issue_samples <= {VECTOR_W{rst_n & capture_valid}} & input_data;
    end
  end

  // row issue
  logic [MAC_LATENCY-1:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_stage <= 4'd0;
      flight <= '0;
    end else begin
      issue_stage <= {issue_stage[2:0], capture_valid};
      flight <= {flight[MAC_LATENCY-2:0], issue_valid};
    end
  end

  logic [ROW_W-1:0] issue_row;

  assign issue_next = capture_valid | issue_stage[0] | issue_stage[1] | issue_stage[2];
  assign issue_valid = |issue_stage;

  always_comb begin
    for (int b = 0; b < ROW_W; b++) begin
      logic [3:0] terms;
      for (int r = 0; r < 4; r++) begin
        terms[r] = issue_stage[r] & rows[ROW_W*r+b];
      end
      issue_row[b] = |terms;
    end
    for (int p = 0; p < 8; p++) begin
      issue_a[WIDE_W*p +: WIDE_W] = {{(WIDE_W-COEF_W){issue_row[COEF_W*p+COEF_W-1]}}, issue_row[COEF_W*p +: COEF_W]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue_b[2*WIDE_W*k +: WIDE_W] = {{6{issue_samples[24*k+11]}}, issue_samples[24*k +: 12]};
      issue_b[2*WIDE_W*k+WIDE_W +: WIDE_W] = {{6{issue_samples[24*k+23]}}, issue_samples[24*k+12 +: 12]};
    end
  end

  // the tag carries direction and first flag so that nothing else follows the vector through the array
  assign issue_tag = {6{issue_valid}} & {2'b00, issue_dir, issue_first, issue_stage[3] | issue_stage[2], issue_stage[3] | issue_stage[1]};

  // rounding and output register
  logic vector_result;
  logic [1:0] result_row;
  logic [2*SAMPLE_W-1:0] result_sample;
  logic [2*SAMPLE_W-1:0] held [3];

  assign vector_result = result_valid & (result_tag[5:4] == 2'b00);
  assign result_row = result_tag[1:0];
  assign result_sample = {round_sample(result_sum[77:39]), round_sample(result_sum[38:0])};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (vector_result & (result_row == r[1:0])) begin
        held[r] <= result_sample;
      end
    end
  end

  logic last_row;

  assign last_row = vector_result & (result_row == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_out_valid <= 1'b0;
      vec_out_dir <= 1'b0;
      vec_out_first <= 1'b0;
    end else begin
      vec_out_valid <= last_row;
      vec_out_dir <= last_row & result_tag[3];
      vec_out_first <= last_row & result_tag[2];
    end
  end

  // output data, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n | last_row | vec_out_valid) begin
      vec_out_data <= {VECTOR_W{rst_n & last_row}} & {result_sample, held[2], held[1], held[0]};
    end
  end

  assign busy = input_valid | capture_valid | issue_valid | (|flight) | vec_out_valid;

endmodule
