module kpc_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         drain,
  output logic [3:0]   drain_start,
  input  logic [3:0]   part_valid,
  input  logic [175:0] part_data,

  output logic         push,
  output logic [199:0] push_data,
  output logic         point_done
);

  // drain control
  // Each column drains one cycle after its western neighbor, so its partials
  // meet the registered sum of that neighbor for the same output channel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 4'd0;
    end else begin
      drain_start <= {drain_start[2:0], drain};
    end
  end

  // column adders, chained eastward
  // column c adds 2c + 2 partials and needs 22 + ceil(log2(2c + 2)) bits
  logic [24:0] east_sum;
  logic        east_valid;

  for (genvar column = 0; column < 4; column++) begin : column_adder
    localparam int WIDTH = (column == 0) ? 23 : (column == 1) ? 24 : 25;

    logic                    capture_clk;
    logic                    capture_valid;
    logic signed [21:0]      upper;
    logic signed [21:0]      lower;
    logic signed [WIDTH-1:0] west;
    logic                    sum_clk;
    logic signed [WIDTH-1:0] sum;

    kpc_clock_gate capture_gate (
      .clk         (clk),
      .enable      (part_valid[column]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture_valid <= 1'b0;
      end else begin
        capture_valid <= part_valid[column];
      end
    end

    always_ff @(posedge capture_clk) begin
      upper <= part_data[44 * column +: 22];
      lower <= part_data[44 * column + 22 +: 22];
    end

    if (column == 0) begin : first
      assign west = '0;
    end else begin : chained
      assign west = WIDTH'(column_adder[column - 1].sum);
    end

    kpc_clock_gate sum_gate (
      .clk         (clk),
      .enable      (capture_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    // three operands meet in one carry-save level ahead of a single add
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;

    assign a = WIDTH'(upper);
    assign b = WIDTH'(lower);
    assign c = west;

    always_ff @(posedge sum_clk) begin
      sum <= (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    end

    if (column == 3) begin : east
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          east_valid <= 1'b0;
        end else begin
          east_valid <= capture_valid;
        end
      end

      assign east_sum = sum;
    end
  end

  // result beats
  // The eighth sum of a beat goes to the buffer straight from the adder.
  logic [4:0]   channel;
  logic         collect_clk;
  logic [174:0] collected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= 5'd0;
    end else if (east_valid) begin
      channel <= channel + 5'd1;
    end
  end

  kpc_clock_gate collect_gate (
    .clk         (clk),
    .enable      (east_valid),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collected <= {east_sum, collected[174:25]};
  end

  assign push = east_valid & (channel[2:0] == 3'd7);
  assign push_data = {east_sum, collected};
  assign point_done = push & (channel[4:3] == 2'd3);

endmodule
