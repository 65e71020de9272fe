module kpc_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] point_count,
  output logic        busy,
  output logic [15:0] points_done,

  input  logic        point_written,
  output logic        slot_release,
  input  logic        credit_return,
  input  logic        point_done,

  output logic        coord_read_enable,
  output logic [6:0]  coord_read_address,

  output logic        issue_valid,
  output logic [4:0]  issue_neighbor,
  output logic [2:0]  issue_pair,

  output logic        feature_read_enable,
  output logic [6:0]  feature_read_address,

  output logic        weight_read_enable,
  output logic [7:0]  weight_read_address,

  output logic        mat_valid,
  output logic        mat_first,
  output logic        mat_last,
  output logic        mat_bank,
  output logic        mat_half,
  output logic [3:0]  mat_select,

  output logic        drain
);

  // run state
  // Both completion compares are made from registers, so the done pulse that
  // arrives from the east end of the spine only selects between them.
  logic [15:0] points_issued;
  logic        count_reached;
  logic        last_point;
  logic        run_complete;

  assign count_reached = points_done == point_count;
  assign last_point = (points_done + 16'd1) == point_count;
  assign run_complete = point_done ? last_point : count_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      points_done <= 16'd0;
    end else if (start) begin
      busy <= 1'b1;
      points_done <= 16'd0;
    end else begin
      busy <= busy & !run_complete;
      if (point_done) begin
        points_done <= points_done + 16'd1;
      end
    end
  end

  // point start
  // A point needs its slot completely written and four result beats free of
  // earlier claims, so it never stalls once started.
  logic       running;
  logic [7:0] cycle;
  logic       last_cycle;
  logic [2:0] written_points;
  logic [3:0] credits;
  logic       credits_free;
  logic       point_start;

  assign last_cycle = cycle == 8'd255;
  assign credits_free = credits >= 4'd4;
  assign point_start = busy & (points_issued != point_count) & (written_points != 3'd0) & credits_free
    & (!running | last_cycle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_issued <= 16'd0;
    end else if (start) begin
      points_issued <= 16'd0;
    end else if (point_start) begin
      points_issued <= points_issued + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_points <= 3'd0;
      credits <= 4'd8;
    end else begin
      written_points <= written_points + {2'd0, point_written} - {2'd0, point_start};
      credits <= credits + {3'd0, credit_return} - {point_start, 2'd0};
    end
  end

  // point cycle and slot
  logic [1:0] next_slot;
  logic [1:0] point_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 8'd0;
      next_slot <= 2'd0;
      point_slot <= 2'd0;
      slot_release <= 1'b0;
    end else begin
      running <= point_start | (running & !last_cycle);
      cycle <= running ? cycle + 8'd1 : 8'd0;
      slot_release <= running & last_cycle;
      if (point_start) begin
        next_slot <= next_slot + 2'd1;
        point_slot <= next_slot;
      end
    end
  end

  // coordinate read and correlation issue
  assign coord_read_enable = running;
  assign coord_read_address = {point_slot, cycle[4:0]};

  assign issue_valid = running;
  assign issue_neighbor = cycle[4:0];
  assign issue_pair = cycle[7:5];

  // feature read, four cycles behind the coordinate read
  logic [3:0]      feature_delay_valid;
  logic [3:0][6:0] feature_delay_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_delay_valid <= 4'd0;
    end else begin
      feature_delay_valid <= {feature_delay_valid[2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    feature_delay_address <= {feature_delay_address[2:0], coord_read_address};
  end

  assign feature_read_enable = feature_delay_valid[3];
  assign feature_read_address = feature_delay_address[3];

  // matrix rows
  // Row 0 of a point is read 39 cycles after its first coordinate read, so
  // that it reaches the tiles 40 cycles after the first coordinate data.
  logic       matrix_running;
  logic [7:0] matrix_row;
  logic       matrix_start;
  logic       matrix_row_used;

  assign matrix_start = running & (cycle == 8'd38);
  assign matrix_row_used = matrix_row[7:4] != 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matrix_running <= 1'b0;
      matrix_row <= 8'd0;
    end else begin
      matrix_running <= matrix_start | (matrix_running & (matrix_row != 8'd255));
      matrix_row <= matrix_running ? matrix_row + 8'd1 : 8'd0;
    end
  end

  // rows 240 to 255 belong to the pad kernel point and are never read
  assign weight_read_enable = matrix_running & matrix_row_used;
  assign weight_read_address = matrix_row;

  // matrix word, one cycle behind its weight read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mat_valid <= 1'b0;
      mat_first <= 1'b0;
      mat_last <= 1'b0;
    end else begin
      mat_valid <= matrix_running & matrix_row_used;
      mat_first <= matrix_running & (matrix_row[7:1] == 7'd0);
      mat_last <= matrix_running & (matrix_row == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    mat_bank <= matrix_row[5];
    mat_half <= matrix_row[0];
    mat_select <= matrix_row[4:1];
  end

  // drain, four cycles behind the last matrix word
  logic [3:0] drain_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_delay <= 4'd0;
    end else begin
      drain_delay <= {drain_delay[2:0], mat_last};
    end
  end

  assign drain = drain_delay[3];

endmodule
