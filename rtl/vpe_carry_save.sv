module vpe_carry_save #(
  parameter int WIDTH = 36,
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Each level compresses only as many groups of three as the output count still needs.

  function automatic int groups_at(input int rows);
    return (rows / 3 < rows - OUTPUTS) ? rows / 3 : rows - OUTPUTS;
  endfunction

  function automatic int rows_after(input int levels);
    int rows;
    rows = INPUTS;
    for (int l = 0; l < levels; l++)
      rows = rows - groups_at(rows);
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = INPUTS;
    levels = 0;
    while (rows > OUTPUTS) begin
      rows = rows - groups_at(rows);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int ROWS = rows_after(l);
    localparam int GROUPS = groups_at(ROWS);

    logic [ROWS-1:0][WIDTH-1:0] source;
    logic [ROWS-GROUPS-1:0][WIDTH-1:0] reduced;

    if (l == 0) begin : first
      assign source = rows_in;
    end else begin : later
      assign source = level[l-1].reduced;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      assign x = source[3*g];
      assign y = source[3*g+1];
      assign z = source[3*g+2];
      assign reduced[2*g] = x ^ y ^ z;
      assign reduced[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : pass
      assign reduced[r-GROUPS] = source[r];
    end
  end

  if (LEVELS == 0) begin : direct
    assign rows_out = rows_in;
  end else begin : compressed
    assign rows_out = level[LEVELS-1].reduced;
  end

endmodule
