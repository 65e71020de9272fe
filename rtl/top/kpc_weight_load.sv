module kpc_weight_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,

  input  logic         busy,
  input  logic         start_request,
  input  logic         start,
  input  logic         weight_restart,
  output logic [10:0]  weight_row,
  output logic         weight_idle,

  output logic         write_valid,
  output logic [2:0]   write_tile,
  output logic [7:0]   write_row,
  output logic [127:0] write_data
);

  // ready
  // Low from the cycle after a start is requested, so that the register file sees every beat of a load before it
  // lets the run start, and every beat accepted is written long before the run reads its first row.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      wgt_ready <= 1'b0;
    end else begin
      wgt_ready <= !(busy | start | start_request);
    end
  end

  // pin registers
  logic         pin_clk;
  logic         pin_valid;
  logic [127:0] pin_data;

  kpc_clock_gate pin_gate (
    .clk         (clk),
    .enable      (wgt_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= wgt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= wgt_valid & wgt_ready;
    end
  end

  // row count
  // A restart in the same cycle as a beat lets that beat take the old row,
  // since the beat was accepted first.
  logic [2:0] tile;
  logic [7:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n || weight_restart) begin
      weight_row <= 11'd0;
      tile <= 3'd0;
      row <= 8'd0;
    end else if (pin_valid) begin
      weight_row <= (weight_row == 11'd1919) ? 11'd0 : weight_row + 11'd1;
      if (row == 8'd239) begin
        row <= 8'd0;
        tile <= tile + 3'd1;
      end else begin
        row <= row + 8'd1;
      end
    end
  end

  // load state
  assign weight_idle = (weight_row == 11'd0) & ~pin_valid & ~(wgt_valid & wgt_ready);

  assign write_valid = pin_valid;
  assign write_tile = tile;
  assign write_row = row;
  assign write_data = pin_data;

endmodule
