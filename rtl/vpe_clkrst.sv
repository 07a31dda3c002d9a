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
  input  logic [LANES-1:0] lane_work_next,
  input  logic bist_active,
  input  logic bist_start,
  output logic [LANES-1:0] lane_clk
);

  logic core_sync_n;
  logic reg_sync_n;
  logic [LANES-1:0] lane_rst_next_n;
  logic [LANES-1:0] lane_need;
  logic [LANES-1:0] lane_request;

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
  // A core reset pulse between two edges clears the synchronizer for two edges only, while the lanes'
  // logic sees the root two edges after the top's registers. The root is therefore held low for two
  // edges more, so that the lanes are in reset before the top's registers that load their outputs leave it.
  logic [1:0] core_hold_n;

  always_ff @(posedge clk_core) begin
    core_hold_n <= {core_hold_n[0], core_sync_n};
    core_rst_n <= (core_sync_n & (&core_hold_n)) | test_mode;
  end

  // The register port resets from the synchronizer itself, so its handshake stops at the first edge
  // after rst_reg_n falls.
  assign reg_rst_n = reg_sync_n | test_mode;

  // lane reset pipelines
  for (genvar k = 0; k < LANES; k++) begin : gen_lane_reset
    vpe_lane_reset u_reset (
      .clk_core        (clk_core),
      .core_rst_n      (core_rst_n),
      .lane_rst_n      (lane_rst_n[k]),
      .lane_rst_next_n (lane_rst_next_n[k])
    );
  end

  // lane clock gates
  // A lane needs the next edge while it is busy, has work arriving, or any reset or test mode is active,
  // so no lane can stop its own clock before its reset has acted. lane_need is that condition on the
  // present state. Each gate and its falling-edge enable register stand at the clock root, about one
  // period ahead of the registers that compute the request, so in the layout the register takes a
  // request at the falling edge after the next rising edge, and the gate acts one edge later than an
  // enable taken straight from lane_need (the constraints give that path two cycles). The request
  // therefore adds the same condition on the next state: the work and reset terms that the next edge
  // loads, and a BIST start. A lane's busy rises only at an edge that captures work, which the work
  // terms already request. The assertion below, which every bench run checks, holds that every cycle
  // of lane_need was requested in the cycle before, so the gate is open for it whichever of the two
  // falling edges takes the request.
  assign lane_need = lane_busy | lane_work | {LANES{bist_active | ~core_rst_n | test_mode}} | ~lane_rst_n;
  assign lane_request = lane_need | lane_work_next | {LANES{bist_start | ~core_sync_n}} | ~lane_rst_next_n;
  for (genvar k = 0; k < LANES; k++) begin : gen_gate
    vpe_clock_gate u_gate (
      .clk         (clk_core),
      .request     (lane_request[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );
  end

  // request check
  // These registers have no load outside the assertion, so synthesis removes them. The check starts
  // from the second edge, since a random start gives the first one no request to compare with.
  logic [LANES-1:0] requested;
  logic request_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    requested <= lane_request;
    request_seen <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (request_seen) begin
      assert ((lane_need & ~requested) == '0);
    end
  end

endmodule
