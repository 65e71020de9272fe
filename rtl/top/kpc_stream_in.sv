module kpc_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [127:0] nbr_data,

  input  logic         slot_release,
  output logic         point_written,

  output logic         coord_write_enable,
  output logic [6:0]   coord_write_address,
  output logic [63:0]  coord_write_data,

  output logic [3:0]   feature_write_enable,
  output logic [27:0]  feature_write_address,
  output logic [511:0] feature_write_data
);

  // pin registers
  logic         pin_clk;
  logic         pin_valid;
  logic [127:0] pin_data;

  kpc_clock_gate pin_gate (
    .clk         (clk),
    .enable      (nbr_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= nbr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= nbr_valid & nbr_ready;
    end
  end

  // beat position
  // phase 0 is the coordinate beat and phase b + 1 is feature beat b
  logic [2:0] phase;
  logic [4:0] neighbor;
  logic [1:0] slot;
  logic       first_beat;
  logic       last_beat;
  logic       before_last_beat;

  assign first_beat = (phase == 3'd0) && (neighbor == 5'd0);
  assign last_beat = (phase == 3'd4) && (neighbor == 5'd31);
  assign before_last_beat = (phase == 3'd3) && (neighbor == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      neighbor <= 5'd0;
      slot <= 2'd0;
    end else if (pin_valid) begin
      if (phase == 3'd4) begin
        phase <= 3'd0;
        neighbor <= neighbor + 5'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (last_beat) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // point slots
  logic [2:0] free_slots;
  logic [2:0] free_slots_next;
  logic       claim;

  assign claim = pin_valid & first_beat;
  assign free_slots_next = free_slots - {2'd0, claim} + {2'd0, slot_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 3'd4;
    end else begin
      free_slots <= free_slots_next;
    end
  end

  // ready
  // The beat accepted in this cycle is seen only in the next one, so a first
  // beat is allowed only while a slot is free for it whether or not that beat
  // arrives. A beat inside a point already holds its slot.
  logic next_first;
  logic next_last;
  logic ready_next;

  assign next_first = pin_valid ? last_beat : first_beat;
  assign next_last = pin_valid ? before_last_beat : last_beat;
  assign ready_next = (free_slots_next != 3'd0) | (!next_first & !(next_last & nbr_ready));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      nbr_ready <= 1'b0;
    end else begin
      nbr_ready <= ready_next;
    end
  end

  // column 0 tap
  logic [6:0] pin_address;

  assign pin_address = {slot, neighbor};

  assign feature_write_enable[0] = pin_valid & (phase == 3'd1);
  assign feature_write_address[6:0] = pin_address;
  assign feature_write_data[127:0] = pin_data;

  // column 1 tap, which also writes the coordinate memory
  logic         tap1_load;
  logic         tap1_clk;
  logic         tap1_valid;
  logic [2:0]   tap1_phase;
  logic [6:0]   tap1_address;
  logic [127:0] tap1_data;

  assign tap1_load = pin_valid & (phase != 3'd1);

  kpc_clock_gate tap1_gate (
    .clk         (clk),
    .enable      (tap1_load),
    .test_enable (scan_en),
    .gated_clk   (tap1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap1_valid <= 1'b0;
    end else begin
      tap1_valid <= tap1_load;
    end
  end

  always_ff @(posedge tap1_clk) begin
    tap1_phase <= phase;
    tap1_address <= pin_address;
    tap1_data <= pin_data;
  end

  assign coord_write_enable = tap1_valid & (tap1_phase == 3'd0);
  assign coord_write_address = tap1_address;
  assign coord_write_data = {16'd0, tap1_data[47:0]};

  assign feature_write_enable[1] = tap1_valid & (tap1_phase == 3'd2);
  assign feature_write_address[13:7] = tap1_address;
  assign feature_write_data[255:128] = tap1_data;

  // column 2 tap
  logic         tap2_load;
  logic         tap2_clk;
  logic         tap2_valid;
  logic         tap2_beat3;
  logic [6:0]   tap2_address;
  logic [127:0] tap2_data;

  assign tap2_load = tap1_valid & (tap1_phase[2] | (tap1_phase == 3'd3));

  kpc_clock_gate tap2_gate (
    .clk         (clk),
    .enable      (tap2_load),
    .test_enable (scan_en),
    .gated_clk   (tap2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap2_valid <= 1'b0;
    end else begin
      tap2_valid <= tap2_load;
    end
  end

  always_ff @(posedge tap2_clk) begin
    tap2_beat3 <= tap1_phase[2];
    tap2_address <= tap1_address;
    tap2_data <= tap1_data;
  end

  assign feature_write_enable[2] = tap2_valid & !tap2_beat3;
  assign feature_write_address[20:14] = tap2_address;
  assign feature_write_data[383:256] = tap2_data;

  // column 3 tap
  logic         tap3_load;
  logic         tap3_clk;
  logic         tap3_valid;
  logic [6:0]   tap3_address;
  logic [127:0] tap3_data;

  assign tap3_load = tap2_valid & tap2_beat3;

  kpc_clock_gate tap3_gate (
    .clk         (clk),
    .enable      (tap3_load),
    .test_enable (scan_en),
    .gated_clk   (tap3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap3_valid <= 1'b0;
    end else begin
      tap3_valid <= tap3_load;
    end
  end

  always_ff @(posedge tap3_clk) begin
    tap3_address <= tap2_address;
    tap3_data <= tap2_data;
  end

  assign feature_write_enable[3] = tap3_valid;
  assign feature_write_address[27:21] = tap3_address;
  assign feature_write_data[511:384] = tap3_data;

  // the last beat of a point is the one written by column 3 for neighbor 31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_written <= 1'b0;
    end else begin
      point_written <= tap3_valid & (tap3_address[4:0] == 5'd31);
    end
  end

endmodule
