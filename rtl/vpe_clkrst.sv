module vpe_clkrst
  import vpe_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_rst_n,
  output logic reg_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_work,
  input  logic bist_active,
  output logic [LANES-1:0] lane_clk
);

  logic core_sync_n;
  logic reg_sync_n;
  logic [LANES-1:0] lane_enable;

  // reset synchronizers
  vpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  vpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_reg_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (1'b1),
    .q     (reg_sync_n)
  );

  // reset tree roots
  // test_mode holds both resets released during scan shift, so the synchronizers can stay out of the chains.
  always_ff @(posedge clk_core) begin
    core_rst_n <= core_sync_n | test_mode;
  end

  always_ff @(posedge clk_reg) begin
    reg_rst_n <= reg_sync_n | test_mode;
  end

  // lane reset pipelines
  for (genvar k = 0; k < LANES; k++) begin : gen_lane_reset
    vpe_lane_reset u_reset (
      .clk_core   (clk_core),
      .core_rst_n (core_rst_n),
      .lane_rst_n (lane_rst_n[k])
    );
  end

  // lane clock gates
  // Any reset holds a gate open, so no lane can stop its own clock before its reset has acted.
  assign lane_enable = lane_busy | lane_work | {LANES{bist_active | ~core_rst_n | test_mode}} | ~lane_rst_n;

  for (genvar k = 0; k < LANES; k++) begin : gen_gate
    vpe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (lane_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );
  end

endmodule
