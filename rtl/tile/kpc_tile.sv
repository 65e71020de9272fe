module kpc_tile #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         agg_valid,
  input  logic         agg_first,
  input  logic         agg_last,
  input  logic         agg_bank,
  input  logic [15:0]  agg_weight,
  input  logic [63:0]  agg_feature,

  input  logic         mat_valid,
  input  logic         mat_first,
  input  logic         mat_last,
  input  logic         mat_bank,
  input  logic         mat_half,
  input  logic [3:0]   mat_select,
  input  logic [127:0] mat_weight,

  input  logic         drain_start,
  input  logic [4:0]   req_shift,

  output logic         part_valid,
  output logic [21:0]  part_data,

  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // the two-row buffer and rotator that a narrower lane array needs are not
  // written, so any other lane count stops elaboration on a missing module
  if (LANES != 16) begin : lanes_unsupported
    kpc_tile_lanes_other_than_16_not_implemented unsupported ();
  end

  // reset pin register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // aggregation and requantize
  logic [335:0] accumulator;
  logic         requantize_write;
  logic         requantize_bank;
  logic [4:0]   requantize_shift;

  kpc_tile_aggregate aggregate (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .agg_valid        (agg_valid),
    .agg_first        (agg_first),
    .agg_last         (agg_last),
    .agg_bank         (agg_bank),
    .agg_weight       (agg_weight),
    .agg_feature      (agg_feature),
    .req_shift        (req_shift),
    .accumulator      (accumulator),
    .requantize_write (requantize_write),
    .requantize_bank  (requantize_bank),
    .requantize_shift (requantize_shift)
  );

  logic [255:0] requantized;

  kpc_tile_requantize requantize (
    .clk         (clk),
    .scan_en     (scan_en),
    .accumulator (accumulator),
    .write       (requantize_write),
    .bank        (requantize_bank),
    .shift       (requantize_shift),
    .requantized (requantized)
  );

  // matrix
  logic [2*LANES*22-1:0] partial;
  logic                  copy;

  kpc_tile_matrix #(
    .LANES (LANES)
  ) matrix (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .mat_valid   (mat_valid),
    .mat_first   (mat_first),
    .mat_last    (mat_last),
    .mat_bank    (mat_bank),
    .mat_half    (mat_half),
    .mat_select  (mat_select),
    .mat_weight  (mat_weight),
    .requantized (requantized),
    .partial     (partial),
    .copy        (copy)
  );

  // output buffer and drain
  kpc_tile_drain #(
    .LANES (LANES)
  ) drain (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .copy        (copy),
    .partial     (partial),
    .part_valid  (part_valid),
    .part_data   (part_data)
  );

  // the scan chain is stitched in the flow
  assign scan_out = 1'b0;

endmodule
