module kpc_square_sum (
  input  logic [15:0]  x,
  input  logic [15:0]  y,
  input  logic [15:0]  z,
  output logic [101:0] rows
);

  localparam int ROWS = 27;
  localparam int LEVELS = 6;

  // rows left after each level of 3:2 compression, 27 down to 3
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [33:0] tree [LEVELS+1][ROWS];

  // partial products
  // Product row i of a square holds a_i at weight 2^2i and a_i * a_j at
  // weight 2^(i+j+1) for every j > i, so it spans bits 2i to i + 16. Rows i
  // and i + 9 never overlap and share one tree row, which leaves nine rows a
  // square, the height of its tallest column.
  for (genvar square = 0; square < 3; square++) begin : square_rows
    logic [15:0]      value;
    logic [15:0][33:0] product;

    assign value = (square == 0) ? x : (square == 1) ? y : z;

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : product_row
      logic [33:0] row;

      assign row = (34'(value >> (bit_index + 1)) << (2 * bit_index + 2)) | (34'd1 << (2 * bit_index));
      assign product[bit_index] = value[bit_index] ? row : 34'd0;
    end

    for (genvar row_index = 0; row_index < 7; row_index++) begin : packed_row
      assign tree[0][9 * square + row_index] = product[row_index] | product[row_index + 9];
    end

    assign tree[0][9 * square + 7] = product[7];
    assign tree[0][9 * square + 8] = product[8];
  end

  // carry-save tree
  // The true sum is below 2^34, so carries out of bit 33 are dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : compress
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [33:0] a;
      logic [33:0] b;
      logic [33:0] c;

      assign a = tree[level][3 * group];
      assign b = tree[level][3 * group + 1];
      assign c = tree[level][3 * group + 2];
      assign tree[level + 1][2 * group] = a ^ b ^ c;
      assign tree[level + 1][2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : pass
      assign tree[level + 1][rest - GROUPS] = tree[level][rest];
    end
  end

  assign rows = {tree[LEVELS][2], tree[LEVELS][1], tree[LEVELS][0]};

endmodule
