module kpc_engine_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.9375;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 3;
  localparam int FIRST_CHECKED_EDGE = 3;
  localparam int RUN_CYCLES = 2000;
  localparam int ACK_TIMEOUT_CYCLES = 40;
  localparam logic [31:0] ID_VALUE = 32'h4B504301;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic nbr_valid = 1'b0;
  logic [127:0] nbr_data = '0;
  logic wgt_valid = 1'b0;
  logic [127:0] wgt_data = '0;
  logic res_ready = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;

  logic nbr_ready;
  logic wgt_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  kpc_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .nbr_valid(nbr_valid),
    .nbr_ready(nbr_ready),
    .nbr_data(nbr_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(CFG_PERIOD_NS / 2) cfg_clk = !cfg_clk;

  // edge counts since time 0, where both resets fall
  int core_edges = 0;
  int cfg_edges = 0;
  int unknown_core = 0;
  int unknown_cfg = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // sampled mid-cycle, after the outputs have settled
  // A reduction is x when any bit is x or z. Icarus 13's $isunknown reports a concatenation of known bits as
  // unknown, so it is used on scalars only.
  always @(negedge clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE && (^{nbr_ready, wgt_ready, res_valid}) === 1'bx) begin
      if (unknown_core < 10) begin
        $display("XCHECK unknown at %0.3f ns, clk edge %0d: nbr_ready=%b wgt_ready=%b res_valid=%b",
                 $realtime, core_edges, nbr_ready, wgt_ready, res_valid);
      end
      unknown_core++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= FIRST_CHECKED_EDGE && $isunknown(cfg_ack)) begin
      if (unknown_cfg < 10) begin
        $display("XCHECK unknown at %0.3f ns, cfg_clk edge %0d: cfg_ack=%b", $realtime, cfg_edges, cfg_ack);
      end
      unknown_cfg++;
    end
  end

  int acks = 0;
  logic [31:0] read_value = 'x;

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1) begin
      acks <= acks + 1;
      read_value <= cfg_rdata;
    end
  end

  int ack_wait = 0;

  initial begin
    // minimum reset lengths, both from time 0
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    // one register read exercises the handshake across both domains
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_addr = 16'h0000;
    while (acks == 0 && ack_wait < ACK_TIMEOUT_CYCLES) begin
      @(negedge cfg_clk);
      ack_wait++;
    end
    cfg_req = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);

    $display("XCHECK unknown samples: %0d on clk outputs, %0d on cfg_ack", unknown_core, unknown_cfg);
    $display("XCHECK read of ID: %0d acknowledge(s) after %0d cfg_clk cycles, data %h", acks, ack_wait, read_value);
    if (unknown_core == 0 && unknown_cfg == 0 && acks == 1 && read_value === ID_VALUE) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
