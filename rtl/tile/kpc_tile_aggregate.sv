module kpc_tile_aggregate (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         agg_valid,
  input  logic         agg_first,
  input  logic         agg_last,
  input  logic         agg_bank,
  input  logic [15:0]  agg_weight,
  input  logic [63:0]  agg_feature,
  input  logic [4:0]   req_shift,

  output logic [335:0] accumulator,
  output logic         requantize_write,
  output logic         requantize_bank,
  output logic [4:0]   requantize_shift
);

  // pin registers
  logic        valid;
  logic        first;
  logic        last;
  logic        bank;
  logic [15:0] weight;
  logic [63:0] feature;
  logic [4:0]  shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= agg_valid;
    end
  end

  always_ff @(posedge clk) begin
    first <= agg_first;
    last <= agg_last;
    bank <= agg_bank;
    weight <= agg_weight;
    feature <= agg_feature;
    shift <= req_shift;
  end

  // accumulate stage control
  logic       accumulate_valid;
  logic       accumulate_first;
  logic       accumulate_last;
  logic       accumulate_bank;
  logic [4:0] accumulate_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_first <= first;
    accumulate_last <= last;
    accumulate_bank <= bank;
    accumulate_shift <= shift;
  end

  // accumulators
  logic accumulate_clk;

  kpc_clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // a whole 8 x 8 multiply does not fit one cycle, so two nibble products are
  // registered and added to the accumulator in a single carry-save adder
  for (genvar point = 0; point < 2; point++) begin : kernel_point
    for (genvar channel = 0; channel < 8; channel++) begin : channel_lane
      logic signed [7:0]  feature_value;
      logic signed [4:0]  low_weight;
      logic signed [4:0]  high_weight;
      logic signed [11:0] low_product;
      logic signed [11:0] high_product;
      logic signed [20:0] base;
      logic signed [20:0] sum;
      logic        [20:0] total;

      assign feature_value = feature[8*channel +: 8];
      assign low_weight = {1'b0, weight[8*point +: 4]};
      assign high_weight = {1'b0, weight[8*point + 4 +: 4]};

      always_ff @(posedge clk) begin
        low_product <= feature_value * low_weight;
        high_product <= feature_value * high_weight;
      end

      assign base = accumulate_first ? 21'sd0 : total;
      assign sum = base + 21'(low_product) + (21'(high_product) <<< 4);

      always_ff @(posedge accumulate_clk) begin
        total <= sum;
      end

      assign accumulator[21*(8*point + channel) +: 21] = total;
    end
  end

  // requantize stage control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requantize_write <= 1'b0;
    end else begin
      requantize_write <= accumulate_valid & accumulate_last;
    end
  end

  always_ff @(posedge clk) begin
    requantize_bank <= accumulate_bank;
    requantize_shift <= accumulate_shift;
  end

  // port to accumulator in two cycles
`ifndef SYNTHESIS
  // At the top the reset pin comes from a flip-flop, which can power up high before any reset has arrived, so the
  // check waits for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  accumulate_latency : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    accumulate_valid == ($past(agg_valid, 2) && $past(reset_n, 2) && $past(reset_n, 1))
  );
`endif

endmodule
