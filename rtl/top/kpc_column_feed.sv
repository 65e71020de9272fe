module kpc_column_feed #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         tile_rst_n,

  input  logic         agg_valid_in,
  input  logic         agg_first_in,
  input  logic         agg_last_in,
  input  logic         agg_bank_in,
  input  logic [15:0]  agg_weight_in,
  output logic         agg_valid,
  output logic         agg_first,
  output logic         agg_last,
  output logic         agg_bank,
  output logic [15:0]  agg_weight,

  input  logic         mat_valid_in,
  input  logic         mat_first_in,
  input  logic         mat_last_in,
  input  logic         mat_bank_in,
  input  logic         mat_half_in,
  input  logic [3:0]   mat_select_in,
  output logic         mat_valid,
  output logic         mat_first,
  output logic         mat_last,
  output logic         mat_bank,
  output logic         mat_half,
  output logic [3:0]   mat_select,

  input  logic [4:0]   req_shift_in,
  output logic [4:0]   req_shift,

  input  logic         feature_read_enable_in,
  input  logic [6:0]   feature_read_address_in,
  output logic         feature_read_enable,
  output logic [6:0]   feature_read_address,

  input  logic         weight_read_enable,
  input  logic [7:0]   weight_read_address,
  input  logic         weight_write_valid,
  input  logic [2:0]   weight_write_tile,
  input  logic [7:0]   weight_write_row,
  input  logic [127:0] weight_write_data,
  output logic [1:0]   weight_chip_enable,
  output logic         weight_write_enable,
  output logic [7:0]   weight_address,
  output logic [127:0] weight_data
);

  // tile reset
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // tile feeders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agg_valid <= 1'b0;
      agg_first <= 1'b0;
      agg_last <= 1'b0;
      mat_valid <= 1'b0;
      mat_first <= 1'b0;
      mat_last <= 1'b0;
    end else begin
      agg_valid <= agg_valid_in;
      agg_first <= agg_first_in;
      agg_last <= agg_last_in;
      mat_valid <= mat_valid_in;
      mat_first <= mat_first_in;
      mat_last <= mat_last_in;
    end
  end

  always_ff @(posedge clk) begin
    agg_bank <= agg_bank_in;
    agg_weight <= agg_weight_in;
    mat_bank <= mat_bank_in;
    mat_half <= mat_half_in;
    mat_select <= mat_select_in;
    req_shift <= req_shift_in;
  end

  // feature memory read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_read_enable <= 1'b0;
    end else begin
      feature_read_enable <= feature_read_enable_in;
    end
  end

  always_ff @(posedge clk) begin
    feature_read_address <= feature_read_address_in;
  end

  // weight memory port
  // Loads are accepted only while idle and rows are read only while busy, so
  // the two never meet here.
  logic write_here;
  logic address_load;
  logic address_clk;
  logic data_clk;

  assign write_here = weight_write_valid & (weight_write_tile[2:1] == 2'(COLUMN));
  assign address_load = write_here | weight_read_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_chip_enable <= 2'd0;
      weight_write_enable <= 1'b0;
    end else begin
      weight_chip_enable[0] <= write_here ? !weight_write_tile[0] : weight_read_enable;
      weight_chip_enable[1] <= write_here ? weight_write_tile[0] : weight_read_enable;
      weight_write_enable <= write_here;
    end
  end

  kpc_clock_gate address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    weight_address <= write_here ? weight_write_row : weight_read_address;
  end

  kpc_clock_gate data_gate (
    .clk         (clk),
    .enable      (write_here),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    weight_data <= weight_write_data;
  end

endmodule
