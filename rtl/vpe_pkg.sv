package vpe_pkg;

  // sizing
  parameter int MAC_CELLS = 4;
  parameter int LANES = 4;
  parameter int LINES = 4;
  parameter int TONES = 512;
  parameter int LANE_TONES = 128;

  // number formats
  parameter int SAMPLE_W = 12;
  parameter int COEF_W = 16;
  parameter int WIDE_W = 18;
  parameter int FRAC_BITS = 14;
  parameter int VECTOR_W = 96;
  parameter int ROW_W = 128;

  // update bus and request
  parameter int UPD_W = 72;
  parameter int ERR_W = 39;

  // array and reciprocal
  parameter int MAC_LATENCY = 4;
  parameter int RECIP_LATENCY = 10;
  parameter int UPDATE_CONTEXTS = 3;
  parameter int UPDATE_SPACING = 48 / MAC_CELLS;

  // egress buffer
  parameter int EGRESS_DEPTH = 18;

  // scan
  parameter int LANE_SCAN_CHAINS = 20;
  parameter int TOP_SCAN_CHAINS = 16;
  parameter int SCAN_PORTS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

  // coefficient access operations
  parameter logic [1:0] CFG_WRITE_WORD = 2'd0;
  parameter logic [1:0] CFG_READ_WORD = 2'd1;
  parameter logic [1:0] CFG_LOAD = 2'd2;
  parameter logic [1:0] CFG_COMMIT = 2'd3;

endpackage
