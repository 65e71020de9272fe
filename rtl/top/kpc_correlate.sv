module kpc_correlate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [4:0]   issue_neighbor,
  input  logic [2:0]   issue_pair,
  input  logic [47:0]  coordinate,

  input  logic [719:0] kernel_points,
  input  logic [511:0] table_entries,
  input  logic [5:0]   corr_shift,

  output logic         agg_valid,
  output logic         agg_first,
  output logic         agg_last,
  output logic         agg_bank,
  output logic [15:0]  agg_weight
);

  // kernel points of the pair
  // Loaded with the pair's first read and held for its 32 neighbors. The pad
  // beside kernel point 14 selects zeros, and its weight is forced to 0 later.
  logic [767:0] kernel_padded;
  logic         kernel_load;
  logic         kernel_clk;
  logic [95:0]  kernel_pair;

  assign kernel_padded = {48'd0, kernel_points};
  assign kernel_load = issue_valid & (issue_neighbor == 5'd0);

  kpc_clock_gate kernel_gate (
    .clk         (clk),
    .enable      (kernel_load),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kernel_pair <= kernel_padded[96 * issue_pair +: 96];
  end

  // stage control, named by the work done in the stage
  logic       difference_valid;
  logic       difference_first;
  logic       difference_last;
  logic [2:0] difference_pair;
  logic       square_valid;
  logic       square_first;
  logic       square_last;
  logic [2:0] square_pair;
  logic       distance_valid;
  logic       distance_first;
  logic       distance_last;
  logic [2:0] distance_pair;
  logic       table_valid;
  logic       table_first;
  logic       table_last;
  logic [2:0] table_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      square_valid <= 1'b0;
      distance_valid <= 1'b0;
      table_valid <= 1'b0;
      agg_valid <= 1'b0;
    end else begin
      difference_valid <= issue_valid;
      square_valid <= difference_valid;
      distance_valid <= square_valid;
      table_valid <= distance_valid;
      agg_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    difference_first <= issue_neighbor == 5'd0;
    difference_last <= issue_neighbor == 5'd31;
    difference_pair <= issue_pair;
    square_first <= difference_first;
    square_last <= difference_last;
    square_pair <= difference_pair;
    distance_first <= square_first;
    distance_last <= square_last;
    distance_pair <= square_pair;
    table_first <= distance_first;
    table_last <= distance_last;
    table_pair <= distance_pair;
    agg_first <= table_first;
    agg_last <= table_last;
    agg_bank <= table_pair[0];
  end

  // shift decode
  // The correlation shift is static during a run, so it is decoded ahead into
  // a one-hot window select and an overflow mask. This keeps a barrel shifter
  // out of the cycle that also holds the final add.
  logic [33:0] shift_select;
  logic [33:6] overflow_mask;

  always_ff @(posedge clk) begin
    for (int bit_position = 0; bit_position < 34; bit_position++) begin
      shift_select[bit_position] <= corr_shift == 6'(bit_position);
    end
    for (int bit_position = 6; bit_position < 34; bit_position++) begin
      overflow_mask[bit_position] <= 7'(bit_position) >= 7'(corr_shift) + 7'd6;
    end
  end

  // datapath of each kernel point of the pair
  logic [15:0] weight;

  for (genvar point = 0; point < 2; point++) begin : kernel_point
    logic [2:0][15:0] magnitude;

    // differences, in the cycle of the coordinate read data
    // Both orders are subtracted so that the magnitude needs no negation
    // after the subtract. The magnitude of a 17-bit difference fits in 16 bits.
    for (genvar axis = 0; axis < 3; axis++) begin : coordinate_axis
      logic signed [16:0] position;
      logic signed [16:0] center;
      logic signed [16:0] forward;
      logic signed [16:0] backward;
      logic        [15:0] value;

      assign position = 17'(signed'(coordinate[16 * axis +: 16]));
      assign center = 17'(signed'(kernel_pair[48 * point + 16 * axis +: 16]));
      assign forward = position - center;
      assign backward = center - position;

      always_ff @(posedge clk) begin
        value <= forward[16] ? backward[15:0] : forward[15:0];
      end

      assign magnitude[axis] = value;
    end

    // squares and their sum, left in three carry-save rows
    logic [101:0] tree_rows;
    logic [101:0] rows;

    kpc_square_sum square_sum_tree (
      .x    (magnitude[0]),
      .y    (magnitude[1]),
      .z    (magnitude[2]),
      .rows (tree_rows)
    );

    always_ff @(posedge clk) begin
      rows <= tree_rows;
    end

    // distance, shift and clamp
    logic [33:0] first_row;
    logic [33:0] second_row;
    logic [33:0] third_row;
    logic [33:0] distance;
    logic [5:0]  window;
    logic        overflow;
    logic [5:0]  index;

    assign first_row = rows[33:0];
    assign second_row = rows[67:34];
    assign third_row = rows[101:68];
    assign distance = (first_row ^ second_row ^ third_row)
      + (((first_row & second_row) | (first_row & third_row) | (second_row & third_row)) << 1);

    for (genvar index_bit = 0; index_bit < 6; index_bit++) begin : window_bit
      assign window[index_bit] = |(shift_select[33 - index_bit:0] & distance[33:index_bit]);
    end

    assign overflow = |(overflow_mask & distance[33:6]);

    always_ff @(posedge clk) begin
      index <= overflow ? 6'd63 : window;
    end

    // table read
    assign weight[8 * point +: 8] = table_entries[8 * index +: 8];
  end

  // the pad beside kernel point 14 has weight 0
  always_ff @(posedge clk) begin
    agg_weight[7:0] <= weight[7:0];
    agg_weight[15:8] <= (table_pair == 3'd7) ? 8'd0 : weight[15:8];
  end

endmodule
