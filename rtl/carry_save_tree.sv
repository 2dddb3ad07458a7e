// Carry-save adder tree

module carry_save_tree
  import zone_pkg::*;
#(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two in each group, and pass the rest down
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);

    logic [WIDTH-1:0] level_rows [INPUTS];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < INPUTS; row++) begin : g_row
        assign level_rows[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar group = 0; group < ABOVE_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[level-1].level_rows[3*group];
        assign b = g_level[level-1].level_rows[3*group+1];
        assign c = g_level[level-1].level_rows[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar row = 3 * ABOVE_GROUPS; row < ABOVE; row++) begin : g_pass
        assign level_rows[row-ABOVE_GROUPS] = g_level[level-1].level_rows[row];
      end
    end
  end

  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1];

endmodule
