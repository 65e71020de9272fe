module kpc_result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [199:0] push_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  output logic         credit_return
);

  // The output register is the eighth beat of the buffer, so seven entries
  // match the eight credits that the sequencer hands out.
  localparam int DEPTH = 7;

  // entries
  logic [2:0]                 write_pointer;
  logic [2:0]                 read_pointer;
  logic [2:0]                 count;
  logic [DEPTH-1:0][199:0]    entry;

  for (genvar index = 0; index < DEPTH; index++) begin : buffer_entry
    logic         entry_clk;
    logic [199:0] value;

    kpc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  // output stage
  // res_ready drives the load and the pop without a register, because a
  // registered copy would let the same beat be taken twice.
  logic         load;
  logic         pop;
  logic         beat_clk;
  logic [199:0] beat;

  assign load = !res_valid | res_ready;
  assign pop = load & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  kpc_clock_gate beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= count != 3'd0;
    end
  end

  // channels leave as 25-bit sums, sign-extended to 32 bits at the pins
  for (genvar channel = 0; channel < 8; channel++) begin : sign_extend
    assign res_data[32 * channel +: 32] = 32'(signed'(beat[25 * channel +: 25]));
  end

  // a credit returns to the sequencer for every beat taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= res_valid & res_ready;
    end
  end

endmodule
