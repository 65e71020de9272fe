module kpc_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_level,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         done_level,
  output logic [31:0]  access_rdata,
  input  logic         busy,
  input  logic [15:0]  points_done,
  input  logic [10:0]  weight_row,
  input  logic         weight_idle,
  output logic [719:0] kernel_points,
  output logic [511:0] table_entries,
  output logic [5:0]   corr_shift,
  output logic [4:0]   req_shift,
  output logic [15:0]  point_count,
  output logic         start_request,
  output logic         start,
  output logic         weight_restart
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_4301;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_POINT_COUNT = 16'h0003;
  localparam logic [15:0] ADDRESS_CORR_SHIFT = 16'h0004;
  localparam logic [15:0] ADDRESS_REQ_SHIFT = 16'h0005;
  localparam logic [15:0] ADDRESS_POINTS_DONE = 16'h0006;
  localparam logic [15:0] ADDRESS_WEIGHT_ROW = 16'h0007;
  localparam logic [15:0] ADDRESS_KERNEL_POINT = 16'h0100;
  localparam logic [15:0] ADDRESS_TABLE = 16'h0200;

  localparam int KERNEL_POINTS = 15;
  localparam int TABLE_WORDS = 16;

  // request crossing
  logic request_synced;

  kpc_sync2 request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  // no request is taken for 31 cycles after reset, because the register port
  // can still be sampling a done from before the reset for two cfg_clk cycles
  // and a repeat of that access must not change access_rdata under it
  logic [4:0] settle_count;
  logic settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 5'd1;
  end

  // take each request once, decode it, then perform it
  logic capture;
  logic request_taken;
  logic decode;
  logic perform;

  assign capture = request_synced & ~request_taken & settled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_taken <= 1'b0;
    else
      request_taken <= request_synced & (request_taken | capture);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode <= 1'b0;
      perform <= 1'b0;
    end
    else begin
      decode <= capture;
      perform <= decode;
    end
  end

  // done is raised only while the request is still seen, so a request that
  // the port withdraws in reset never leaves a stray done behind
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_level <= 1'b0;
    else
      done_level <= request_synced & (done_level | perform);
  end

  // held access
  logic held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic held_clk;

  kpc_clock_gate held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= access_write;
    held_address <= access_address;
    held_wdata <= access_wdata;
  end

  // address decode
  logic [KERNEL_POINTS-1:0] decoded_xy;
  logic [KERNEL_POINTS-1:0] decoded_z;
  logic [TABLE_WORDS-1:0] decoded_table;
  logic decoded_guarded;

  always_comb begin
    for (int k = 0; k < KERNEL_POINTS; k++) begin
      decoded_xy[k] = held_address == ADDRESS_KERNEL_POINT + 16'(2 * k);
      decoded_z[k] = held_address == ADDRESS_KERNEL_POINT + 16'(2 * k + 1);
    end
    for (int m = 0; m < TABLE_WORDS; m++)
      decoded_table[m] = held_address == ADDRESS_TABLE + 16'(m);
  end

  assign decoded_guarded = held_address == ADDRESS_CONTROL
                         | held_address == ADDRESS_POINT_COUNT
                         | held_address == ADDRESS_CORR_SHIFT
                         | held_address == ADDRESS_REQ_SHIFT
                         | (|decoded_xy)
                         | (|decoded_z)
                         | (|decoded_table);

  // word select, registered so that the access cycle starts from one-hot flops
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_point_count;
  logic select_corr_shift;
  logic select_req_shift;
  logic select_points_done;
  logic select_weight_row;
  logic select_guarded;
  logic [KERNEL_POINTS-1:0] select_xy;
  logic [KERNEL_POINTS-1:0] select_z;
  logic [TABLE_WORDS-1:0] select_table;
  logic select_clk;

  kpc_clock_gate select_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_id <= held_address == ADDRESS_ID;
    select_control <= held_address == ADDRESS_CONTROL;
    select_status <= held_address == ADDRESS_STATUS;
    select_point_count <= held_address == ADDRESS_POINT_COUNT;
    select_corr_shift <= held_address == ADDRESS_CORR_SHIFT;
    select_req_shift <= held_address == ADDRESS_REQ_SHIFT;
    select_points_done <= held_address == ADDRESS_POINTS_DONE;
    select_weight_row <= held_address == ADDRESS_WEIGHT_ROW;
    select_guarded <= decoded_guarded;
    select_xy <= decoded_xy;
    select_z <= decoded_z;
    select_table <= decoded_table;
  end

  // write qualification
  // A start while weights are still arriving would run on a mix of two weight sets, so that whole CONTROL write is
  // dropped. The weight loader stops beats from the next cycle on, so every beat that counts is already seen here.
  logic write_strobe;
  logic start_blocked;
  logic write_allowed;
  logic write_dropped;

  assign write_strobe = perform & held_write;
  assign start_request = write_strobe & select_control & held_wdata[0];
  assign start_blocked = select_control & held_wdata[0] & ~weight_idle;
  assign write_allowed = write_strobe & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_dropped <= 1'b0;
    else if (write_strobe & ((busy & select_guarded) | start_blocked))
      write_dropped <= 1'b1;
    else if (write_strobe & select_status & held_wdata[1])
      write_dropped <= 1'b0;
  end

  // control pulses
  always_ff @(posedge clk) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= write_allowed & select_control & held_wdata[0] & ~start_blocked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_restart <= 1'b0;
    else
      weight_restart <= write_allowed & select_control & held_wdata[1] & ~start_blocked;
  end

  // run settings
  logic point_count_clk;
  logic corr_shift_clk;
  logic req_shift_clk;

  kpc_clock_gate point_count_gate (
    .clk         (clk),
    .enable      ((write_allowed & select_point_count) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (point_count_clk)
  );

  always_ff @(posedge point_count_clk) begin
    if (!rst_n)
      point_count <= '0;
    else
      point_count <= held_wdata[15:0];
  end

  kpc_clock_gate corr_shift_gate (
    .clk         (clk),
    .enable      ((write_allowed & select_corr_shift) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_shift_clk)
  );

  always_ff @(posedge corr_shift_clk) begin
    if (!rst_n)
      corr_shift <= '0;
    else
      corr_shift <= held_wdata[5:0];
  end

  kpc_clock_gate req_shift_gate (
    .clk         (clk),
    .enable      ((write_allowed & select_req_shift) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (req_shift_clk)
  );

  always_ff @(posedge req_shift_clk) begin
    if (!rst_n)
      req_shift <= '0;
    else
      req_shift <= held_wdata[4:0];
  end

  // kernel points
  logic [31:0] kernel_xy [KERNEL_POINTS];
  logic [15:0] kernel_z [KERNEL_POINTS];

  for (genvar k = 0; k < KERNEL_POINTS; k++) begin : kernel_point
    logic xy_clk;
    logic z_clk;
    logic [31:0] xy;
    logic [15:0] z;

    kpc_clock_gate xy_gate (
      .clk         (clk),
      .enable      ((write_allowed & select_xy[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (xy_clk)
    );

    always_ff @(posedge xy_clk) begin
      if (!rst_n)
        xy <= '0;
      else
        xy <= held_wdata;
    end

    kpc_clock_gate z_gate (
      .clk         (clk),
      .enable      ((write_allowed & select_z[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (z_clk)
    );

    always_ff @(posedge z_clk) begin
      if (!rst_n)
        z <= '0;
      else
        z <= held_wdata[15:0];
    end

    assign kernel_xy[k] = xy;
    assign kernel_z[k] = z;
    assign kernel_points[48*k +: 48] = {z, xy};
  end

  // distance table
  logic [31:0] table_word [TABLE_WORDS];

  for (genvar m = 0; m < TABLE_WORDS; m++) begin : table_row
    logic word_clk;
    logic [31:0] word;

    kpc_clock_gate word_gate (
      .clk         (clk),
      .enable      ((write_allowed & select_table[m]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        word <= '0;
      else
        word <= held_wdata;
    end

    assign table_word[m] = word;
    assign table_entries[32*m +: 32] = word;
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = {32{select_id}} & ID_VALUE;
    read_value |= {32{select_status}} & {30'd0, write_dropped, busy};
    read_value |= {32{select_point_count}} & {16'd0, point_count};
    read_value |= {32{select_corr_shift}} & {26'd0, corr_shift};
    read_value |= {32{select_req_shift}} & {27'd0, req_shift};
    read_value |= {32{select_points_done}} & {16'd0, points_done};
    read_value |= {32{select_weight_row}} & {21'd0, weight_row};
    for (int k = 0; k < KERNEL_POINTS; k++) begin
      read_value |= {32{select_xy[k]}} & kernel_xy[k];
      read_value |= {32{select_z[k]}} & {16'd0, kernel_z[k]};
    end
    for (int m = 0; m < TABLE_WORDS; m++)
      read_value |= {32{select_table[m]}} & table_word[m];
  end

  logic rdata_clk;

  kpc_clock_gate rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_value;
  end

endmodule
