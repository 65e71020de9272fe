module kpc_tile_requantize (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [335:0] accumulator,
  input  logic         write,
  input  logic         bank,
  input  logic [4:0]   shift,

  output logic [255:0] requantized
);

  // shift, round and saturate
  logic [127:0] quantized;

  for (genvar index = 0; index < 16; index++) begin : value
    logic signed [21:0] extended;
    logic signed [21:0] scaled;
    logic        [20:0] truncated;
    logic               round_bit;
    logic               high_zero;
    logic               high_one;
    logic               above;
    logic               below;
    logic        [7:0]  rounded;
    logic        [7:0]  saturated;

    // a zero below the sum catches the last bit shifted out, which is the rounding bit
    assign extended = {accumulator[21*index +: 21], 1'b0};
    assign scaled = extended >>> shift;
    assign truncated = scaled[21:1];
    assign round_bit = scaled[0];

    // saturation is decided before rounding so the increment stays eight bits wide
    assign high_zero = ~|truncated[20:7];
    assign high_one = &truncated[20:7];
    assign above = ~truncated[20] & (~high_zero | (&truncated[6:0] & round_bit));
    assign below = truncated[20] & ~high_one;
    assign rounded = truncated[7:0] + {7'd0, round_bit};
    assign saturated = above ? 8'h7f : below ? 8'h80 : rounded;

    assign quantized[8*index +: 8] = saturated;
  end

  // result banks
  logic         bank0_clk;
  logic         bank1_clk;
  logic [127:0] bank0;
  logic [127:0] bank1;

  kpc_clock_gate bank0_gate (
    .clk         (clk),
    .enable      (write & ~bank),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  kpc_clock_gate bank1_gate (
    .clk         (clk),
    .enable      (write & bank),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0 <= quantized;
  end

  always_ff @(posedge bank1_clk) begin
    bank1 <= quantized;
  end

  assign requantized = {bank1, bank0};

endmodule
