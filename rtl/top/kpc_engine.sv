module kpc_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [127:0] nbr_data,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [127:0] wgt_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // reset
  logic logic_rst_n;
  logic port_rst_n;

  kpc_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .logic_rst_n (logic_rst_n),
    .port_rst_n  (port_rst_n)
  );

  // register port
  logic         request_level;
  logic         access_write;
  logic [15:0]  access_address;
  logic [31:0]  access_wdata;
  logic         done_level;
  logic [31:0]  access_rdata;
  logic         busy;
  logic [15:0]  points_done;
  logic [10:0]  weight_row;
  logic [719:0] kernel_points;
  logic [511:0] table_entries;
  logic [5:0]   corr_shift;
  logic [4:0]   req_shift;
  logic [15:0]  point_count;
  logic         start;
  logic         weight_restart;
  logic         start_request;
  logic         weight_idle;

  kpc_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request_level  (request_level),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .done_level     (done_level),
    .access_rdata   (access_rdata)
  );

  kpc_regfile u_regfile (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .request_level  (request_level),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .done_level     (done_level),
    .access_rdata   (access_rdata),
    .busy           (busy),
    .points_done    (points_done),
    .weight_row     (weight_row),
    .weight_idle    (weight_idle),
    .kernel_points  (kernel_points),
    .table_entries  (table_entries),
    .corr_shift     (corr_shift),
    .req_shift      (req_shift),
    .point_count    (point_count),
    .start_request  (start_request),
    .start          (start),
    .weight_restart (weight_restart)
  );

  // neighbor stream
  logic         slot_release;
  logic         point_written;
  logic         coord_write_enable;
  logic [6:0]   coord_write_address;
  logic [63:0]  coord_write_data;
  logic [3:0]   feature_write_enable;
  logic [27:0]  feature_write_address;
  logic [511:0] feature_write_data;

  kpc_stream_in u_stream_in (
    .clk                   (clk),
    .rst_n                 (logic_rst_n),
    .port_rst_n            (port_rst_n),
    .scan_en               (scan_en),
    .nbr_valid             (nbr_valid),
    .nbr_ready             (nbr_ready),
    .nbr_data              (nbr_data),
    .slot_release          (slot_release),
    .point_written         (point_written),
    .coord_write_enable    (coord_write_enable),
    .coord_write_address   (coord_write_address),
    .coord_write_data      (coord_write_data),
    .feature_write_enable  (feature_write_enable),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data)
  );

  // weight load
  logic         weight_write_valid;
  logic [2:0]   weight_write_tile;
  logic [7:0]   weight_write_row;
  logic [127:0] weight_write_data;

  kpc_weight_load u_weight_load (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .wgt_valid      (wgt_valid),
    .wgt_ready      (wgt_ready),
    .wgt_data       (wgt_data),
    .busy           (busy),
    .start_request  (start_request),
    .start          (start),
    .weight_restart (weight_restart),
    .weight_row     (weight_row),
    .weight_idle    (weight_idle),
    .write_valid    (weight_write_valid),
    .write_tile     (weight_write_tile),
    .write_row      (weight_write_row),
    .write_data     (weight_write_data)
  );

  // sequencer
  logic        credit_return;
  logic        point_done;
  logic        coord_read_enable;
  logic [6:0]  coord_read_address;
  logic        issue_valid;
  logic [4:0]  issue_neighbor;
  logic [2:0]  issue_pair;
  logic        feature_read_enable;
  logic [6:0]  feature_read_address;
  logic        weight_read_enable;
  logic [7:0]  weight_read_address;
  logic        mat_valid;
  logic        mat_first;
  logic        mat_last;
  logic        mat_bank;
  logic        mat_half;
  logic [3:0]  mat_select;
  logic        drain;

  kpc_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (logic_rst_n),
    .start                (start),
    .point_count          (point_count),
    .busy                 (busy),
    .points_done          (points_done),
    .point_written        (point_written),
    .slot_release         (slot_release),
    .credit_return        (credit_return),
    .point_done           (point_done),
    .coord_read_enable    (coord_read_enable),
    .coord_read_address   (coord_read_address),
    .issue_valid          (issue_valid),
    .issue_neighbor       (issue_neighbor),
    .issue_pair           (issue_pair),
    .feature_read_enable  (feature_read_enable),
    .feature_read_address (feature_read_address),
    .weight_read_enable   (weight_read_enable),
    .weight_read_address  (weight_read_address),
    .mat_valid            (mat_valid),
    .mat_first            (mat_first),
    .mat_last             (mat_last),
    .mat_bank             (mat_bank),
    .mat_half             (mat_half),
    .mat_select           (mat_select),
    .drain                (drain)
  );

  // coordinates and correlation
  logic [63:0] coord_read_data;
  logic        agg_valid;
  logic        agg_first;
  logic        agg_last;
  logic        agg_bank;
  logic [15:0] agg_weight;

  kpc_rf128x64 u_coord (
    .clk           (clk),
    .write_enable  (coord_write_enable),
    .write_address (coord_write_address),
    .write_data    (coord_write_data),
    .read_enable   (coord_read_enable),
    .read_address  (coord_read_address),
    .read_data     (coord_read_data)
  );

  kpc_correlate u_correlate (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_neighbor (issue_neighbor),
    .issue_pair     (issue_pair),
    .coordinate     (coord_read_data[47:0]),
    .kernel_points  (kernel_points),
    .table_entries  (table_entries),
    .corr_shift     (corr_shift),
    .agg_valid      (agg_valid),
    .agg_first      (agg_first),
    .agg_last       (agg_last),
    .agg_bank       (agg_bank),
    .agg_weight     (agg_weight)
  );

  // spine columns, west to east
  logic [3:0]          tile_rst_n;
  logic [3:0]          column_agg_valid;
  logic [3:0]          column_agg_first;
  logic [3:0]          column_agg_last;
  logic [3:0]          column_agg_bank;
  logic [3:0][15:0]    column_agg_weight;
  logic [3:0]          column_mat_valid;
  logic [3:0]          column_mat_first;
  logic [3:0]          column_mat_last;
  logic [3:0]          column_mat_bank;
  logic [3:0]          column_mat_half;
  logic [3:0][3:0]     column_mat_select;
  logic [3:0][4:0]     column_req_shift;
  logic [3:0]          column_feature_read_enable;
  logic [3:0][6:0]     column_feature_read_address;
  logic [3:0][1:0]     column_weight_chip_enable;
  logic [3:0]          column_weight_write_enable;
  logic [3:0][7:0]     column_weight_address;
  logic [3:0][127:0]   column_weight_data;
  logic [7:0][63:0]    tile_feature;
  logic [7:0][127:0]   tile_weight;
  logic [3:0]          drain_start;
  logic [3:0]          part_valid;
  logic [175:0]        part_data;

  // column 0
  kpc_column_feed #(
    .COLUMN (0)
  ) u_feed0 (
    .clk                     (clk),
    .rst_n                   (logic_rst_n),
    .scan_en                 (scan_en),
    .tile_rst_n              (tile_rst_n[0]),
    .agg_valid_in            (agg_valid),
    .agg_first_in            (agg_first),
    .agg_last_in             (agg_last),
    .agg_bank_in             (agg_bank),
    .agg_weight_in           (agg_weight),
    .agg_valid               (column_agg_valid[0]),
    .agg_first               (column_agg_first[0]),
    .agg_last                (column_agg_last[0]),
    .agg_bank                (column_agg_bank[0]),
    .agg_weight              (column_agg_weight[0]),
    .mat_valid_in            (mat_valid),
    .mat_first_in            (mat_first),
    .mat_last_in             (mat_last),
    .mat_bank_in             (mat_bank),
    .mat_half_in             (mat_half),
    .mat_select_in           (mat_select),
    .mat_valid               (column_mat_valid[0]),
    .mat_first               (column_mat_first[0]),
    .mat_last                (column_mat_last[0]),
    .mat_bank                (column_mat_bank[0]),
    .mat_half                (column_mat_half[0]),
    .mat_select              (column_mat_select[0]),
    .req_shift_in            (req_shift),
    .req_shift               (column_req_shift[0]),
    .feature_read_enable_in  (feature_read_enable),
    .feature_read_address_in (feature_read_address),
    .feature_read_enable     (column_feature_read_enable[0]),
    .feature_read_address    (column_feature_read_address[0]),
    .weight_read_enable      (weight_read_enable),
    .weight_read_address     (weight_read_address),
    .weight_write_valid      (weight_write_valid),
    .weight_write_tile       (weight_write_tile),
    .weight_write_row        (weight_write_row),
    .weight_write_data       (weight_write_data),
    .weight_chip_enable      (column_weight_chip_enable[0]),
    .weight_write_enable     (column_weight_write_enable[0]),
    .weight_address          (column_weight_address[0]),
    .weight_data             (column_weight_data[0])
  );

  kpc_rf128x64 u_feat0 (
    .clk           (clk),
    .write_enable  (feature_write_enable[0]),
    .write_address (feature_write_address[6:0]),
    .write_data    (feature_write_data[63:0]),
    .read_enable   (column_feature_read_enable[0]),
    .read_address  (column_feature_read_address[0]),
    .read_data     (tile_feature[0])
  );

  kpc_rf128x64 u_feat1 (
    .clk           (clk),
    .write_enable  (feature_write_enable[0]),
    .write_address (feature_write_address[6:0]),
    .write_data    (feature_write_data[127:64]),
    .read_enable   (column_feature_read_enable[0]),
    .read_address  (column_feature_read_address[0]),
    .read_data     (tile_feature[1])
  );

  kpc_ram256x128 u_weight0 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[0][0]),
    .write_enable (column_weight_write_enable[0]),
    .address      (column_weight_address[0]),
    .write_data   (column_weight_data[0]),
    .read_data    (tile_weight[0])
  );

  kpc_ram256x128 u_weight1 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[0][1]),
    .write_enable (column_weight_write_enable[0]),
    .address      (column_weight_address[0]),
    .write_data   (column_weight_data[0]),
    .read_data    (tile_weight[1])
  );

  kpc_tile u_tile0 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .agg_valid    (column_agg_valid[0]),
    .agg_first    (column_agg_first[0]),
    .agg_last     (column_agg_last[0]),
    .agg_bank     (column_agg_bank[0]),
    .agg_weight   (column_agg_weight[0]),
    .agg_feature  (tile_feature[0]),
    .mat_valid    (column_mat_valid[0]),
    .mat_first    (column_mat_first[0]),
    .mat_last     (column_mat_last[0]),
    .mat_bank     (column_mat_bank[0]),
    .mat_half     (column_mat_half[0]),
    .mat_select   (column_mat_select[0]),
    .mat_weight   (tile_weight[0]),
    .drain_start  (drain_start[0]),
    .req_shift    (column_req_shift[0]),
    .part_valid   (part_valid[0]),
    .part_data    (part_data[21:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );

  kpc_tile u_tile1 (
    .clk          (clk),
    .rst_n        (tile_rst_n[0]),
    .agg_valid    (column_agg_valid[0]),
    .agg_first    (column_agg_first[0]),
    .agg_last     (column_agg_last[0]),
    .agg_bank     (column_agg_bank[0]),
    .agg_weight   (column_agg_weight[0]),
    .agg_feature  (tile_feature[1]),
    .mat_valid    (column_mat_valid[0]),
    .mat_first    (column_mat_first[0]),
    .mat_last     (column_mat_last[0]),
    .mat_bank     (column_mat_bank[0]),
    .mat_half     (column_mat_half[0]),
    .mat_select   (column_mat_select[0]),
    .mat_weight   (tile_weight[1]),
    .drain_start  (drain_start[0]),
    .req_shift    (column_req_shift[0]),
    .part_valid   (),
    .part_data    (part_data[43:22]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1])
  );

  // column 1
  kpc_column_feed #(
    .COLUMN (1)
  ) u_feed1 (
    .clk                     (clk),
    .rst_n                   (logic_rst_n),
    .scan_en                 (scan_en),
    .tile_rst_n              (tile_rst_n[1]),
    .agg_valid_in            (agg_valid),
    .agg_first_in            (agg_first),
    .agg_last_in             (agg_last),
    .agg_bank_in             (agg_bank),
    .agg_weight_in           (agg_weight),
    .agg_valid               (column_agg_valid[1]),
    .agg_first               (column_agg_first[1]),
    .agg_last                (column_agg_last[1]),
    .agg_bank                (column_agg_bank[1]),
    .agg_weight              (column_agg_weight[1]),
    .mat_valid_in            (mat_valid),
    .mat_first_in            (mat_first),
    .mat_last_in             (mat_last),
    .mat_bank_in             (mat_bank),
    .mat_half_in             (mat_half),
    .mat_select_in           (mat_select),
    .mat_valid               (column_mat_valid[1]),
    .mat_first               (column_mat_first[1]),
    .mat_last                (column_mat_last[1]),
    .mat_bank                (column_mat_bank[1]),
    .mat_half                (column_mat_half[1]),
    .mat_select              (column_mat_select[1]),
    .req_shift_in            (req_shift),
    .req_shift               (column_req_shift[1]),
    .feature_read_enable_in  (feature_read_enable),
    .feature_read_address_in (feature_read_address),
    .feature_read_enable     (column_feature_read_enable[1]),
    .feature_read_address    (column_feature_read_address[1]),
    .weight_read_enable      (weight_read_enable),
    .weight_read_address     (weight_read_address),
    .weight_write_valid      (weight_write_valid),
    .weight_write_tile       (weight_write_tile),
    .weight_write_row        (weight_write_row),
    .weight_write_data       (weight_write_data),
    .weight_chip_enable      (column_weight_chip_enable[1]),
    .weight_write_enable     (column_weight_write_enable[1]),
    .weight_address          (column_weight_address[1]),
    .weight_data             (column_weight_data[1])
  );

  kpc_rf128x64 u_feat2 (
    .clk           (clk),
    .write_enable  (feature_write_enable[1]),
    .write_address (feature_write_address[13:7]),
    .write_data    (feature_write_data[191:128]),
    .read_enable   (column_feature_read_enable[1]),
    .read_address  (column_feature_read_address[1]),
    .read_data     (tile_feature[2])
  );

  kpc_rf128x64 u_feat3 (
    .clk           (clk),
    .write_enable  (feature_write_enable[1]),
    .write_address (feature_write_address[13:7]),
    .write_data    (feature_write_data[255:192]),
    .read_enable   (column_feature_read_enable[1]),
    .read_address  (column_feature_read_address[1]),
    .read_data     (tile_feature[3])
  );

  kpc_ram256x128 u_weight2 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[1][0]),
    .write_enable (column_weight_write_enable[1]),
    .address      (column_weight_address[1]),
    .write_data   (column_weight_data[1]),
    .read_data    (tile_weight[2])
  );

  kpc_ram256x128 u_weight3 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[1][1]),
    .write_enable (column_weight_write_enable[1]),
    .address      (column_weight_address[1]),
    .write_data   (column_weight_data[1]),
    .read_data    (tile_weight[3])
  );

  kpc_tile u_tile2 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .agg_valid    (column_agg_valid[1]),
    .agg_first    (column_agg_first[1]),
    .agg_last     (column_agg_last[1]),
    .agg_bank     (column_agg_bank[1]),
    .agg_weight   (column_agg_weight[1]),
    .agg_feature  (tile_feature[2]),
    .mat_valid    (column_mat_valid[1]),
    .mat_first    (column_mat_first[1]),
    .mat_last     (column_mat_last[1]),
    .mat_bank     (column_mat_bank[1]),
    .mat_half     (column_mat_half[1]),
    .mat_select   (column_mat_select[1]),
    .mat_weight   (tile_weight[2]),
    .drain_start  (drain_start[1]),
    .req_shift    (column_req_shift[1]),
    .part_valid   (part_valid[1]),
    .part_data    (part_data[65:44]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2])
  );

  kpc_tile u_tile3 (
    .clk          (clk),
    .rst_n        (tile_rst_n[1]),
    .agg_valid    (column_agg_valid[1]),
    .agg_first    (column_agg_first[1]),
    .agg_last     (column_agg_last[1]),
    .agg_bank     (column_agg_bank[1]),
    .agg_weight   (column_agg_weight[1]),
    .agg_feature  (tile_feature[3]),
    .mat_valid    (column_mat_valid[1]),
    .mat_first    (column_mat_first[1]),
    .mat_last     (column_mat_last[1]),
    .mat_bank     (column_mat_bank[1]),
    .mat_half     (column_mat_half[1]),
    .mat_select   (column_mat_select[1]),
    .mat_weight   (tile_weight[3]),
    .drain_start  (drain_start[1]),
    .req_shift    (column_req_shift[1]),
    .part_valid   (),
    .part_data    (part_data[87:66]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3])
  );

  // column 2
  kpc_column_feed #(
    .COLUMN (2)
  ) u_feed2 (
    .clk                     (clk),
    .rst_n                   (logic_rst_n),
    .scan_en                 (scan_en),
    .tile_rst_n              (tile_rst_n[2]),
    .agg_valid_in            (agg_valid),
    .agg_first_in            (agg_first),
    .agg_last_in             (agg_last),
    .agg_bank_in             (agg_bank),
    .agg_weight_in           (agg_weight),
    .agg_valid               (column_agg_valid[2]),
    .agg_first               (column_agg_first[2]),
    .agg_last                (column_agg_last[2]),
    .agg_bank                (column_agg_bank[2]),
    .agg_weight              (column_agg_weight[2]),
    .mat_valid_in            (mat_valid),
    .mat_first_in            (mat_first),
    .mat_last_in             (mat_last),
    .mat_bank_in             (mat_bank),
    .mat_half_in             (mat_half),
    .mat_select_in           (mat_select),
    .mat_valid               (column_mat_valid[2]),
    .mat_first               (column_mat_first[2]),
    .mat_last                (column_mat_last[2]),
    .mat_bank                (column_mat_bank[2]),
    .mat_half                (column_mat_half[2]),
    .mat_select              (column_mat_select[2]),
    .req_shift_in            (req_shift),
    .req_shift               (column_req_shift[2]),
    .feature_read_enable_in  (feature_read_enable),
    .feature_read_address_in (feature_read_address),
    .feature_read_enable     (column_feature_read_enable[2]),
    .feature_read_address    (column_feature_read_address[2]),
    .weight_read_enable      (weight_read_enable),
    .weight_read_address     (weight_read_address),
    .weight_write_valid      (weight_write_valid),
    .weight_write_tile       (weight_write_tile),
    .weight_write_row        (weight_write_row),
    .weight_write_data       (weight_write_data),
    .weight_chip_enable      (column_weight_chip_enable[2]),
    .weight_write_enable     (column_weight_write_enable[2]),
    .weight_address          (column_weight_address[2]),
    .weight_data             (column_weight_data[2])
  );

  kpc_rf128x64 u_feat4 (
    .clk           (clk),
    .write_enable  (feature_write_enable[2]),
    .write_address (feature_write_address[20:14]),
    .write_data    (feature_write_data[319:256]),
    .read_enable   (column_feature_read_enable[2]),
    .read_address  (column_feature_read_address[2]),
    .read_data     (tile_feature[4])
  );

  kpc_rf128x64 u_feat5 (
    .clk           (clk),
    .write_enable  (feature_write_enable[2]),
    .write_address (feature_write_address[20:14]),
    .write_data    (feature_write_data[383:320]),
    .read_enable   (column_feature_read_enable[2]),
    .read_address  (column_feature_read_address[2]),
    .read_data     (tile_feature[5])
  );

  kpc_ram256x128 u_weight4 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[2][0]),
    .write_enable (column_weight_write_enable[2]),
    .address      (column_weight_address[2]),
    .write_data   (column_weight_data[2]),
    .read_data    (tile_weight[4])
  );

  kpc_ram256x128 u_weight5 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[2][1]),
    .write_enable (column_weight_write_enable[2]),
    .address      (column_weight_address[2]),
    .write_data   (column_weight_data[2]),
    .read_data    (tile_weight[5])
  );

  kpc_tile u_tile4 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .agg_valid    (column_agg_valid[2]),
    .agg_first    (column_agg_first[2]),
    .agg_last     (column_agg_last[2]),
    .agg_bank     (column_agg_bank[2]),
    .agg_weight   (column_agg_weight[2]),
    .agg_feature  (tile_feature[4]),
    .mat_valid    (column_mat_valid[2]),
    .mat_first    (column_mat_first[2]),
    .mat_last     (column_mat_last[2]),
    .mat_bank     (column_mat_bank[2]),
    .mat_half     (column_mat_half[2]),
    .mat_select   (column_mat_select[2]),
    .mat_weight   (tile_weight[4]),
    .drain_start  (drain_start[2]),
    .req_shift    (column_req_shift[2]),
    .part_valid   (part_valid[2]),
    .part_data    (part_data[109:88]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4])
  );

  kpc_tile u_tile5 (
    .clk          (clk),
    .rst_n        (tile_rst_n[2]),
    .agg_valid    (column_agg_valid[2]),
    .agg_first    (column_agg_first[2]),
    .agg_last     (column_agg_last[2]),
    .agg_bank     (column_agg_bank[2]),
    .agg_weight   (column_agg_weight[2]),
    .agg_feature  (tile_feature[5]),
    .mat_valid    (column_mat_valid[2]),
    .mat_first    (column_mat_first[2]),
    .mat_last     (column_mat_last[2]),
    .mat_bank     (column_mat_bank[2]),
    .mat_half     (column_mat_half[2]),
    .mat_select   (column_mat_select[2]),
    .mat_weight   (tile_weight[5]),
    .drain_start  (drain_start[2]),
    .req_shift    (column_req_shift[2]),
    .part_valid   (),
    .part_data    (part_data[131:110]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5])
  );

  // column 3
  kpc_column_feed #(
    .COLUMN (3)
  ) u_feed3 (
    .clk                     (clk),
    .rst_n                   (logic_rst_n),
    .scan_en                 (scan_en),
    .tile_rst_n              (tile_rst_n[3]),
    .agg_valid_in            (agg_valid),
    .agg_first_in            (agg_first),
    .agg_last_in             (agg_last),
    .agg_bank_in             (agg_bank),
    .agg_weight_in           (agg_weight),
    .agg_valid               (column_agg_valid[3]),
    .agg_first               (column_agg_first[3]),
    .agg_last                (column_agg_last[3]),
    .agg_bank                (column_agg_bank[3]),
    .agg_weight              (column_agg_weight[3]),
    .mat_valid_in            (mat_valid),
    .mat_first_in            (mat_first),
    .mat_last_in             (mat_last),
    .mat_bank_in             (mat_bank),
    .mat_half_in             (mat_half),
    .mat_select_in           (mat_select),
    .mat_valid               (column_mat_valid[3]),
    .mat_first               (column_mat_first[3]),
    .mat_last                (column_mat_last[3]),
    .mat_bank                (column_mat_bank[3]),
    .mat_half                (column_mat_half[3]),
    .mat_select              (column_mat_select[3]),
    .req_shift_in            (req_shift),
    .req_shift               (column_req_shift[3]),
    .feature_read_enable_in  (feature_read_enable),
    .feature_read_address_in (feature_read_address),
    .feature_read_enable     (column_feature_read_enable[3]),
    .feature_read_address    (column_feature_read_address[3]),
    .weight_read_enable      (weight_read_enable),
    .weight_read_address     (weight_read_address),
    .weight_write_valid      (weight_write_valid),
    .weight_write_tile       (weight_write_tile),
    .weight_write_row        (weight_write_row),
    .weight_write_data       (weight_write_data),
    .weight_chip_enable      (column_weight_chip_enable[3]),
    .weight_write_enable     (column_weight_write_enable[3]),
    .weight_address          (column_weight_address[3]),
    .weight_data             (column_weight_data[3])
  );

  kpc_rf128x64 u_feat6 (
    .clk           (clk),
    .write_enable  (feature_write_enable[3]),
    .write_address (feature_write_address[27:21]),
    .write_data    (feature_write_data[447:384]),
    .read_enable   (column_feature_read_enable[3]),
    .read_address  (column_feature_read_address[3]),
    .read_data     (tile_feature[6])
  );

  kpc_rf128x64 u_feat7 (
    .clk           (clk),
    .write_enable  (feature_write_enable[3]),
    .write_address (feature_write_address[27:21]),
    .write_data    (feature_write_data[511:448]),
    .read_enable   (column_feature_read_enable[3]),
    .read_address  (column_feature_read_address[3]),
    .read_data     (tile_feature[7])
  );

  kpc_ram256x128 u_weight6 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[3][0]),
    .write_enable (column_weight_write_enable[3]),
    .address      (column_weight_address[3]),
    .write_data   (column_weight_data[3]),
    .read_data    (tile_weight[6])
  );

  kpc_ram256x128 u_weight7 (
    .clk          (clk),
    .chip_enable  (column_weight_chip_enable[3][1]),
    .write_enable (column_weight_write_enable[3]),
    .address      (column_weight_address[3]),
    .write_data   (column_weight_data[3]),
    .read_data    (tile_weight[7])
  );

  kpc_tile u_tile6 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .agg_valid    (column_agg_valid[3]),
    .agg_first    (column_agg_first[3]),
    .agg_last     (column_agg_last[3]),
    .agg_bank     (column_agg_bank[3]),
    .agg_weight   (column_agg_weight[3]),
    .agg_feature  (tile_feature[6]),
    .mat_valid    (column_mat_valid[3]),
    .mat_first    (column_mat_first[3]),
    .mat_last     (column_mat_last[3]),
    .mat_bank     (column_mat_bank[3]),
    .mat_half     (column_mat_half[3]),
    .mat_select   (column_mat_select[3]),
    .mat_weight   (tile_weight[6]),
    .drain_start  (drain_start[3]),
    .req_shift    (column_req_shift[3]),
    .part_valid   (part_valid[3]),
    .part_data    (part_data[153:132]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6])
  );

  kpc_tile u_tile7 (
    .clk          (clk),
    .rst_n        (tile_rst_n[3]),
    .agg_valid    (column_agg_valid[3]),
    .agg_first    (column_agg_first[3]),
    .agg_last     (column_agg_last[3]),
    .agg_bank     (column_agg_bank[3]),
    .agg_weight   (column_agg_weight[3]),
    .agg_feature  (tile_feature[7]),
    .mat_valid    (column_mat_valid[3]),
    .mat_first    (column_mat_first[3]),
    .mat_last     (column_mat_last[3]),
    .mat_bank     (column_mat_bank[3]),
    .mat_half     (column_mat_half[3]),
    .mat_select   (column_mat_select[3]),
    .mat_weight   (tile_weight[7]),
    .drain_start  (drain_start[3]),
    .req_shift    (column_req_shift[3]),
    .part_valid   (),
    .part_data    (part_data[175:154]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (scan_out[7])
  );

  // the flow stitches the chains, so chain 8 is tied off here
  assign scan_out[8] = 1'b0;

  // reduction and results
  logic         push;
  logic [199:0] push_data;

  kpc_reduce u_reduce (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .drain       (drain),
    .drain_start (drain_start),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .push        (push),
    .push_data   (push_data),
    .point_done  (point_done)
  );

  kpc_result_fifo u_result_fifo (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .credit_return (credit_return)
  );

  // aggregation words reach every tile five cycles after their coordinate
  // data, which follow the coordinate read by one cycle
  // The check also rests while the reset pin is low, because before the
  // first reset reaches the logic its history holds the power-up state.
  for (genvar column = 0; column < 4; column++) begin : latency_check
    coordinate_to_tile : assert property (
      @(posedge clk) disable iff (!logic_rst_n || !rst_n)
      column_agg_valid[column] == ($past(coord_read_enable, 6) && $past(logic_rst_n, 5) && $past(logic_rst_n, 4)
        && $past(logic_rst_n, 3) && $past(logic_rst_n, 2) && $past(logic_rst_n, 1))
    );
  end

endmodule
