module vpe_lane_control
  import vpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_valid,
  input  logic [1:0] cfg_op,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_ready,

  input  logic bist_hold,
  output logic run_enable,

  output logic cfg_block,
  output logic [7:0] cfg_key,
  input  logic cfg_hazard,

  input  logic vector_read,
  input  logic [7:0] vector_address,
  input  logic update_read,
  input  logic [7:0] update_read_address,
  output logic update_read_grant,
  input  logic update_write,
  input  logic [7:0] update_write_address,
  input  logic [4*ROW_W-1:0] update_write_data,
  output logic update_write_grant,
  input  logic [4*ROW_W-1:0] bank_rdata,

  output logic bank_enable,
  output logic bank_write,
  output logic [7:0] bank_address,
  output logic [4*ROW_W-1:0] bank_wdata,

  output logic busy
);

  // identity initialisation
  logic init_active;
  logic [7:0] init_count;
  logic init_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_count <= 8'd0;
    end else if (bist_hold) begin
      init_active <= 1'b1;
      init_count <= 8'd0;
    end else if (init_grant) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign run_enable = ~init_active & ~bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= run_enable;
    end
  end

  // operation register
  logic op_valid;
  logic op_settled;
  logic [1:0] op_code;
  logic [7:0] op_address;
  logic [31:0] op_data;
  logic op_word;
  logic load_request;
  logic commit_request;
  logic load_grant;
  logic commit_grant;
  logic load_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_settled <= 1'b0;
      load_capture <= 1'b0;
    end else begin
      op_settled <= op_valid & ~(op_word | load_grant | commit_grant);
      if (cfg_valid) begin
        op_valid <= 1'b1;
      end else if (op_word | load_grant | commit_grant) begin
        op_valid <= 1'b0;
      end
      load_capture <= load_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      op_code <= cfg_op;
      op_address <= cfg_addr;
      op_data <= cfg_wdata;
    end
  end

  assign op_word = op_valid & run_enable & ~op_code[1];
  assign load_request = op_settled & run_enable & (op_code == CFG_LOAD) & ~cfg_hazard;
  assign commit_request = op_settled & run_enable & (op_code == CFG_COMMIT) & ~cfg_hazard;
  assign cfg_block = op_valid & op_code[1];
  assign cfg_key = op_address;

  // staging row
  logic [4*ROW_W-1:0] staging;
  logic [31:0] staging_word;

  // Word selects are decoded one word at a time. A variable part-select on the left-hand side becomes a
  // shift that Yosys writes out with an out-of-range select, which simulates differently from the RTL.
  for (genvar word = 0; word < 16; word++) begin : staging_words
    always_ff @(posedge clk) begin
      if (load_capture) begin
        staging[32*word +: 32] <= bank_rdata[32*word +: 32];
      end else if (op_word & (op_code == CFG_WRITE_WORD) & (op_address[3:0] == 4'(word))) begin
        staging[32*word +: 32] <= op_data;
      end
    end
  end

  always_comb begin
    staging_word = '0;
    for (int word = 0; word < 16; word++)
      if (op_address[3:0] == 4'(word))
        staging_word = staging[32*word +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= op_word | commit_grant | load_capture;
      cfg_rdata <= {32{op_word & (op_code == CFG_READ_WORD)}} & staging_word;
    end
  end

  // bank port, vector reads first
  function automatic logic [4*ROW_W-1:0] identity_rows();
    identity_rows = '0;
    for (int r = 0; r < 4; r++) begin
      identity_rows[ROW_W*r+32*r +: 32] = 32'(1 << FRAC_BITS);
    end
  endfunction

  localparam logic [4*ROW_W-1:0] IDENTITY = identity_rows();

  logic vector_grant;

  assign vector_grant = vector_read;
  assign update_write_grant = update_write & ~vector_read;
  assign commit_grant = commit_request & ~vector_read & ~update_write;
  assign update_read_grant = update_read & ~vector_read & ~update_write & ~commit_request;
  assign load_grant = load_request & ~vector_read & ~update_write & ~commit_request & ~update_read;
  assign init_grant = init_active & ~bist_hold & ~vector_read & ~update_write & ~commit_request & ~update_read & ~load_request;

  assign bank_enable = vector_grant | update_write_grant | commit_grant | update_read_grant | load_grant | init_grant;
  assign bank_write = update_write_grant | commit_grant | init_grant;
  assign bank_address = ({8{vector_grant}} & vector_address)
                      | ({8{update_write_grant}} & update_write_address)
                      | ({8{commit_grant | load_grant}} & op_address)
                      | ({8{update_read_grant}} & update_read_address)
                      | ({8{init_grant}} & init_count);
  assign bank_wdata = ({4*ROW_W{update_write_grant}} & update_write_data)
                    | ({4*ROW_W{commit_grant}} & staging)
                    | ({4*ROW_W{init_grant}} & IDENTITY);

  assign busy = op_valid | load_capture | cfg_ack | init_active | (run_enable ^ cfg_ready);

endmodule
