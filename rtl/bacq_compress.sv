// Carry-save adder tree

module bacq_compress #(
  parameter int WIDTH = 48,
  parameter int ROWS  = 13
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int LEVELS = levels();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[WIDTH*r +: WIDTH];
  end

  // Each level takes rows three at a time into a sum row and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN  = count(level);
    localparam int OUT = count(level + 1);

    for (genvar g = 0; g < IN / 3; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = stage[level][3*g];
      assign b = stage[level][3*g + 1];
      assign c = stage[level][3*g + 2];

      assign stage[level+1][2*g]     = a ^ b ^ c;
      assign stage[level+1][2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < IN % 3; r++) begin : g_pass
      assign stage[level+1][2*(IN/3) + r] = stage[level][3*(IN/3) + r];
    end

    for (genvar r = OUT; r < ROWS; r++) begin : g_unused
      assign stage[level+1][r] = '0;
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

  function automatic int count(input int level);
    int remaining;
    remaining = ROWS;
    for (int n = 0; n < level; n++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels();
    int remaining;
    int steps;
    remaining = ROWS;
    steps     = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      steps++;
    end
    return steps;
  endfunction

endmodule
