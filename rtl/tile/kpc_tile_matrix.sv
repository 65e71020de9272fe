module kpc_tile_matrix #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  mat_valid,
  input  logic                  mat_first,
  input  logic                  mat_last,
  input  logic                  mat_bank,
  input  logic                  mat_half,
  input  logic [3:0]            mat_select,
  input  logic [127:0]          mat_weight,

  input  logic [255:0]          requantized,

  output logic [2*LANES*22-1:0] partial,
  output logic                  copy
);

  // pin registers
  logic         valid;
  logic         first;
  logic         last;
  logic         bank;
  logic         half;
  logic [3:0]   select;
  logic [127:0] weight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      last <= 1'b0;
    end else begin
      valid <= mat_valid;
      last <= mat_last;
    end
  end

  always_ff @(posedge clk) begin
    first <= mat_first;
    bank <= mat_bank;
    half <= mat_half;
    select <= mat_select;
    weight <= mat_weight;
  end

  // value select and its multiples, shared by every lane
  logic signed [7:0] value;
  logic signed [9:0] single;
  logic signed [9:0] double;
  logic signed [9:0] negative_single;
  logic signed [9:0] negative_double;

  assign value = requantized[8*{bank, select} +: 8];
  assign single = 10'(value);
  assign double = single <<< 1;
  assign negative_single = -single;
  assign negative_double = negative_single <<< 1;

  // accumulate stage control
  logic accumulate_valid;
  logic accumulate_first;
  logic accumulate_last;
  logic accumulate_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      accumulate_valid <= valid;
      accumulate_last <= last;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_first <= first;
    accumulate_half <= half;
  end

  // partial sums, one gated bank per half
  logic low_clk;
  logic high_clk;

  kpc_clock_gate low_gate (
    .clk         (clk),
    .enable      (accumulate_valid & ~accumulate_half),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  kpc_clock_gate high_gate (
    .clk         (clk),
    .enable      (accumulate_valid & accumulate_half),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // the select mux leaves no room for a multiplier in the same cycle, so each
  // lane registers four radix-4 booth rows and adds them in the next cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : matrix_lane
    logic        [8:0]  padded_weight;
    logic signed [9:0]  row [4];
    logic signed [21:0] term [4];
    logic        [21:0] reduced_sum;
    logic        [21:0] reduced_carry;
    logic        [21:0] product_sum;
    logic        [21:0] product_carry;
    logic signed [21:0] base;
    logic signed [21:0] sum;
    logic        [21:0] low;
    logic        [21:0] high;

    assign padded_weight = {weight[8*lane +: 8], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : booth_digit
      logic [2:0]        triplet;
      logic              plus_one;
      logic              plus_two;
      logic              minus_one;
      logic              minus_two;
      logic signed [9:0] selected;

      assign triplet = padded_weight[2*digit +: 3];
      assign plus_one = (triplet == 3'b001) || (triplet == 3'b010);
      assign plus_two = triplet == 3'b011;
      assign minus_two = triplet == 3'b100;
      assign minus_one = (triplet == 3'b101) || (triplet == 3'b110);
      assign selected = ({10{plus_one}} & single)
                      | ({10{plus_two}} & double)
                      | ({10{minus_one}} & negative_single)
                      | ({10{minus_two}} & negative_double);

      always_ff @(posedge clk) begin
        row[digit] <= selected;
      end

      assign term[digit] = 22'(row[digit]) <<< (2*digit);
    end

    // the rows are reduced to two before the partial sum joins, because the
    // partial sum arrives late behind the half and first selects
    assign reduced_sum = term[0] ^ term[1] ^ term[2];
    assign reduced_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign product_sum = reduced_sum ^ reduced_carry ^ term[3];
    assign product_carry = ((reduced_sum & reduced_carry) | (reduced_sum & term[3]) | (reduced_carry & term[3])) << 1;

    assign base = accumulate_first ? 22'sd0 : accumulate_half ? high : low;
    assign sum = base + product_sum + product_carry;

    always_ff @(posedge low_clk) begin
      low <= sum;
    end

    always_ff @(posedge high_clk) begin
      high <= sum;
    end

    assign partial[22*lane +: 22] = low;
    assign partial[22*(LANES + lane) +: 22] = high;
  end

  // output buffer copy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy <= 1'b0;
    end else begin
      copy <= accumulate_last;
    end
  end

endmodule
