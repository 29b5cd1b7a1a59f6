// Carry-save compressor

module vqm_fusion_compress #(
  parameter int ROWS = 18,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Levels until two rows remain
  function automatic int levels_needed();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // Reduce each group of three rows to a sum row and a carry row, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_first
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_after(level - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[level-1].row[3*g];
        assign b = g_level[level-1].row[3*g+1];
        assign c = g_level[level-1].row[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = majority << 1;
      end

      for (genvar r = 2 * GROUPS; r < COUNT; r++) begin : g_pass
        assign row[r] = g_level[level-1].row[r+GROUPS];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
