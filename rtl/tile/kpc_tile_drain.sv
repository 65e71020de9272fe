module kpc_tile_drain #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  drain_start,
  input  logic                  copy,
  input  logic [2*LANES*22-1:0] partial,

  output logic                  part_valid,
  output logic [21:0]           part_data
);

  // output buffer
  logic        buffer_clk;
  logic [21:0] buffer [2*LANES];

  kpc_clock_gate buffer_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  for (genvar channel = 0; channel < 2*LANES; channel++) begin : buffer_entry
    always_ff @(posedge buffer_clk) begin
      buffer[channel] <= partial[22*channel +: 22];
    end
  end

  // drain sequence
  logic       start;
  logic [4:0] index;
  logic [4:0] read_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= 5'd0;
    end else if (start) begin
      index <= 5'd1;
    end else if (index != 5'd0) begin
      index <= index + 5'd1;
    end
  end

  assign read_index = start ? 5'd0 : index;

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= start || (index != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    part_data <= buffer[read_index];
  end

  // a copy must not land between the first and the last read of a drain
`ifndef SYNTHESIS
  // At the top the reset pin comes from a flip-flop, which can power up high before any reset has arrived, so the
  // check waits for the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
  end

  buffer_stable_during_drain : assert property (
    @(posedge clk) disable iff (!reset_n || !reset_seen)
    !(copy && (start || (index != 5'd0 && index != 5'd31)))
  );
`endif

endmodule
