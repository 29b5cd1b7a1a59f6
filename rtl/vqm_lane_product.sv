// Carry-save product

module vqm_lane_product #(
  parameter int A_BITS = 18,
  parameter int B_BITS = 18,
  parameter bit SQUARE = 1'b0
) (
  // operands, b unused for a square
  input  logic [A_BITS-1:0]        a,
  input  logic [B_BITS-1:0]        b,

  // product as the sum of two rows
  output logic [A_BITS+B_BITS-1:0] sum,
  output logic [A_BITS+B_BITS-1:0] carry
);

  localparam int WIDTH = A_BITS + B_BITS;
  localparam int ROWS = SQUARE ? A_BITS : B_BITS;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Form the partial products. A square folds each pair a_i a_j into one term of twice the weight.
  logic [WIDTH-1:0] partial [ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_partial
    if (SQUARE) begin : g_square
      assign partial[i] = a[i] ? (((WIDTH'(a) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))) : '0;
    end else begin : g_general
      assign partial[i] = b[i] ? (WIDTH'(a) << i) : '0;
    end
  end

  // Compress three rows into two at each level
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [WIDTH-1:0] rows [COUNT];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign rows[r] = partial[r];
      end
    end else begin : g_next
      localparam int ABOVE = rows_after(l - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[l-1].rows[3*g];
        assign y = g_level[l-1].rows[3*g+1];
        assign z = g_level[l-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * ABOVE_GROUPS; r < ABOVE; r++) begin : g_pass
        assign rows[2*ABOVE_GROUPS+r-3*ABOVE_GROUPS] = g_level[l-1].rows[r];
      end
    end
  end

  assign sum = g_level[LEVELS].rows[0];
  assign carry = (rows_after(LEVELS) > 1) ? g_level[LEVELS].rows[rows_after(LEVELS) - 1] : '0;

endmodule
