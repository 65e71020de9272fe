module kpc_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        done_level,
  input  logic [31:0] access_rdata
);

  logic logic_rst_n;
  logic port_rst_n;

  kpc_reset_sync reset_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .logic_rst_n (logic_rst_n),
    .port_rst_n  (port_rst_n)
  );

  // the done synchronizer is kept out of reset, so the first value seen after
  // the port leaves reset is the core side's own and never a cleared stage
  logic done_synced;

  kpc_sync2 done_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (done_level),
    .q     (done_synced)
  );

  // four-phase handshake
  logic capture;
  logic finish;

  // cfg_req still carries the finished access in the acknowledge cycle, and a
  // core reset can already have dropped done by then, so capture waits for it
  assign capture = cfg_req & ~request_level & ~done_synced & ~cfg_ack;
  assign finish = request_level & done_synced;

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n)
      request_level <= 1'b0;
    else if (capture)
      request_level <= 1'b1;
    else if (finish)
      request_level <= 1'b0;
  end

  always_ff @(posedge cfg_clk) begin
    if (!port_rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= finish;
  end

  // held request
  logic request_clk;

  kpc_clock_gate request_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= cfg_we;
    access_address <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // read data
  logic rdata_enable;
  logic rdata_clk;

  assign rdata_enable = finish | ~logic_rst_n;

  kpc_clock_gate rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!logic_rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= access_rdata;
  end

endmodule
