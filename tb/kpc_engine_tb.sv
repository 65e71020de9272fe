module kpc_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_POINT_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_CORR_SHIFT = 16'h0004;
  localparam logic [15:0] ADDR_REQ_SHIFT = 16'h0005;
  localparam logic [15:0] ADDR_POINTS_DONE = 16'h0006;
  localparam logic [15:0] ADDR_WEIGHT_ROW = 16'h0007;
  localparam logic [15:0] ADDR_KPOINT = 16'h0100;
  localparam logic [15:0] ADDR_TABLE = 16'h0200;

  localparam logic [31:0] ID_VALUE = 32'h4B504301;
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_WEIGHT_RESTART = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_WRITE_DROPPED = 32'h2;

  localparam int MAX_POINTS = 32;
  localparam int POINT_BEATS = 160;
  localparam int RESULT_BEATS = 4;
  localparam int WEIGHT_BEATS = 1920;
  localparam int REGISTER_WRITES = 49;
  localparam int RW_REGISTERS = 49;
  localparam int LANES = 16;
  localparam int LONG_RUN_POINTS = 144;
  localparam int LONG_RUN_EXTRA = 4;
  localparam int RESET_KINDS = 5;
  localparam int POINT_CYCLES = 256;
  localparam int CFG_LATENCY = 12;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 3;
  localparam real CFG_DRIVE_NS = 1.0;

  // design ports
  logic clk;
  logic rst_n;
  logic nbr_valid;
  logic nbr_ready;
  logic [127:0] nbr_data;
  logic wgt_valid;
  logic wgt_ready;
  logic [127:0] wgt_data;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic cfg_clk;
  logic cfg_rst_n;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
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

  // run settings
  string test_name;
  string case_root;
  int seed;
  real clk_period_ns;
  real cfg_phase_ns;
  real cfg_period_ns;
  real cfg_period_next;
  real cfg_origin_ns;
  int cfg_edges;
  real watchdog_ns;
  logic [31:0] main_random;
  int errors;
  logic monitors_on;

  // case data
  string case_name;
  int case_points;
  logic [31:0] case_count [0:0];
  logic [47:0] case_regs [0:REGISTER_WRITES-1];
  logic [47:0] written_regs [0:REGISTER_WRITES-1];
  logic [127:0] case_weights [0:WEIGHT_BEATS-1];
  logic [127:0] case_stream [0:POINT_BEATS*MAX_POINTS-1];
  logic [255:0] case_results [0:RESULT_BEATS*MAX_POINTS-1];

  // stream sources and result sink
  logic [127:0] nbr_queue [$];
  int nbr_gap_percent;
  logic nbr_reload;
  int nbr_transfers;
  logic [31:0] nbr_random;

  logic [127:0] wgt_queue [$];
  int wgt_gap_percent;
  logic wgt_reload;
  int wgt_transfers;
  logic [31:0] wgt_random;

  int res_mode;
  int res_ready_percent;
  int res_phase_left;
  logic [31:0] res_random;

  // expected results
  logic [255:0] expect_queue [$];
  string expect_case [$];
  int expect_point [$];
  int expect_beat [$];
  logic expect_guard_end [$];
  real point_first_time [0:MAX_POINTS-1];
  int res_transfers;
  real last_result_time;
  logic weight_guard;

  // register port master
  logic cfg_hold_across_reset;
  logic cfg_waiting;
  int cfg_wait_cycles;
  real cfg_start_time;
  real cfg_master_time;
  real cfg_ack_time;
  logic cfg_pending_we;
  logic [15:0] cfg_pending_addr;
  logic [31:0] cfg_pending_wdata;

  // reset bookkeeping
  logic traffic_done;
  real reset_activity_time;
  real core_rise_time;
  logic drop_check;
  int result_limit_per_point;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int random_range(input int low, input int high);
    main_random = next_random(main_random);
    return low + int'(main_random % (high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    main_random = next_random(main_random);
    return main_random;
  endfunction

  // failure reporting
  logic finished;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    if (!finished) begin
      errors = errors + 1;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (errors >= 8) begin
        finish_run();
      end
    end
  endtask

  // the calling process stops here, because $finish ends the run only at the end of the time step
  task automatic report_fatal(input string message);
    report_error(message);
    finish_run();
    wait (!finished);
  endtask

  // clocks
  task automatic drive_clk();
    real next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + clk_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  endtask

  // a new period takes effect at a rising edge, which becomes the origin of the edge grid
  task automatic drive_cfg_clk();
    #(cfg_phase_ns);
    cfg_origin_ns = $realtime;
    forever begin
      if (cfg_period_next != cfg_period_ns) begin
        cfg_period_ns = cfg_period_next;
        cfg_origin_ns = $realtime;
      end
      cfg_edges = cfg_edges + 1;
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period_ns / 2.0);
    end
  endtask

  task automatic set_cfg_period(input real period);
    cfg_period_next = period;
    while (cfg_period_ns != period) begin
      @(posedge cfg_clk);
    end
    @(posedge cfg_clk);
  endtask

  task automatic watchdog();
    #(watchdog_ns);
    report_fatal($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
  endtask

  // reset edges are kept 50 ps or more away from every rising clock edge
  function automatic real grid_distance(input real t, input real origin, input real period);
    real x;
    x = t - origin;
    x = x - period * $floor(x / period);
    if (x > period / 2.0) begin
      x = period - x;
    end
    return x;
  endfunction

  function automatic logic clear_of_edges(input real t);
    return grid_distance(t, clk_period_ns / 2.0, clk_period_ns) > 0.05 &&
           grid_distance(t, cfg_origin_ns, cfg_period_ns) > 0.05;
  endfunction

  task automatic wait_clear_time(input real length_ns);
    real t;
    t = $realtime + 0.2 + clk_period_ns * real'(random_range(0, 1000)) / 1000.0;
    while (!clear_of_edges(t) || !clear_of_edges(t + length_ns)) begin
      t = t + 0.037;
    end
    #(t - $realtime);
  endtask

  // case files
  task automatic require_lines(input string path, input int expected);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_fatal($sformatf("cannot open %s", path));
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[0] != "\n" && line[0] != "\r") begin
        lines = lines + 1;
      end
    end
    $fclose(fd);
    if (lines != expected) begin
      report_fatal($sformatf("%s has %0d lines, expected %0d", path, lines, expected));
    end
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {case_root, "/", name};
    case_name = name;
    require_lines({dir, "/count.hex"}, 1);
    case_count[0] = '0;
    $readmemh({dir, "/count.hex"}, case_count);
    case_points = int'(case_count[0]);
    if (case_points < 1 || case_points > MAX_POINTS) begin
      report_fatal($sformatf("case %s has %0d points", name, case_points));
    end
    require_lines({dir, "/regs.hex"}, REGISTER_WRITES);
    require_lines({dir, "/weights.hex"}, WEIGHT_BEATS);
    require_lines({dir, "/stream.hex"}, POINT_BEATS * case_points);
    require_lines({dir, "/results.hex"}, RESULT_BEATS * case_points);
    $readmemh({dir, "/regs.hex"}, case_regs);
    $readmemh({dir, "/weights.hex"}, case_weights);
    $readmemh({dir, "/stream.hex"}, case_stream, 0, POINT_BEATS * case_points - 1);
    $readmemh({dir, "/results.hex"}, case_results, 0, RESULT_BEATS * case_points - 1);
    if (case_regs[REGISTER_WRITES-1][47:32] != ADDR_POINT_COUNT ||
        case_regs[REGISTER_WRITES-1][31:0] != 32'(case_points)) begin
      report_fatal($sformatf("case %s does not end its register writes with POINT_COUNT %0d", name, case_points));
    end
  endtask

  function automatic logic [31:0] case_register(input logic [15:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < REGISTER_WRITES; i++) begin
      if (case_regs[i][47:32] == address) begin
        value = case_regs[i][31:0];
      end
    end
    return value & register_mask(address);
  endfunction

  // register map
  function automatic logic [15:0] rw_address(input int index);
    if (index == 0) begin
      return ADDR_POINT_COUNT;
    end else if (index == 1) begin
      return ADDR_CORR_SHIFT;
    end else if (index == 2) begin
      return ADDR_REQ_SHIFT;
    end else if (index < 33) begin
      return ADDR_KPOINT + 16'(index - 3);
    end
    return ADDR_TABLE + 16'(index - 33);
  endfunction

  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address == ADDR_POINT_COUNT) begin
      return 32'h0000_ffff;
    end else if (address == ADDR_CORR_SHIFT) begin
      return 32'h0000_003f;
    end else if (address == ADDR_REQ_SHIFT) begin
      return 32'h0000_001f;
    end else if (address >= ADDR_KPOINT && address < ADDR_KPOINT + 16'd30) begin
      return address[0] ? 32'h0000_ffff : 32'hffff_ffff;
    end else if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'd16) begin
      return 32'hffff_ffff;
    end
    return '0;
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_POINT_COUNT: return "POINT_COUNT";
      ADDR_CORR_SHIFT: return "CORR_SHIFT";
      ADDR_REQ_SHIFT: return "REQ_SHIFT";
      ADDR_POINTS_DONE: return "POINTS_DONE";
      ADDR_WEIGHT_ROW: return "WEIGHT_ROW";
      default: begin
        if (address >= ADDR_KPOINT && address < ADDR_KPOINT + 16'd30) begin
          return $sformatf("%s[%0d]", address[0] ? "KPOINT_Z" : "KPOINT_XY", (address - ADDR_KPOINT) / 2);
        end
        if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'd16) begin
          return $sformatf("TABLE[%0d]", address - ADDR_TABLE);
        end
      end
    endcase
    return $sformatf("unlisted 0x%04h", address);
  endfunction

  // neighbor stream source
  always @(posedge clk) begin : nbr_source
    if (nbr_valid && nbr_ready) begin
      nbr_transfers = nbr_transfers + 1;
    end
    if (nbr_reload || !nbr_valid || nbr_ready) begin
      nbr_random = next_random(nbr_random);
      if (nbr_queue.size() > 0 && (nbr_reload || int'(nbr_random % 100) >= nbr_gap_percent)) begin
        nbr_valid <= 1'b1;
        nbr_data <= nbr_queue.pop_front();
      end else begin
        nbr_valid <= 1'b0;
        nbr_data <= {4{nbr_random}};
      end
      nbr_reload = 1'b0;
    end
  end

  // weight source
  always @(posedge clk) begin : wgt_source
    if (wgt_valid && wgt_ready) begin
      wgt_transfers = wgt_transfers + 1;
    end
    if (wgt_reload || !wgt_valid || wgt_ready) begin
      wgt_random = next_random(wgt_random);
      if (wgt_queue.size() > 0 && (wgt_reload || int'(wgt_random % 100) >= wgt_gap_percent)) begin
        wgt_valid <= 1'b1;
        wgt_data <= wgt_queue.pop_front();
      end else begin
        wgt_valid <= 1'b0;
        wgt_data <= {4{wgt_random}};
      end
      wgt_reload = 1'b0;
    end
  end

  // result sink modes
  always @(posedge clk) begin : res_sink
    res_random = next_random(res_random);
    if (res_mode == 0) begin
      res_ready <= 1'b1;
    end else if (res_mode == 1) begin
      res_ready <= int'(res_random % 100) < res_ready_percent;
    end else if (res_phase_left > 0) begin
      res_phase_left = res_phase_left - 1;
    end else if (res_ready) begin
      res_ready <= 1'b0;
      res_phase_left = 100 + int'(res_random % 1400);
    end else begin
      res_ready <= 1'b1;
      res_phase_left = (res_random[31:30] == 2'b00) ? 0 : int'(res_random % 40);
    end
  end

  function automatic string channel_list(input logic [255:0] expected, input logic [255:0] got, input int beat);
    string text;
    text = "";
    for (int j = 0; j < 8; j++) begin
      if (expected[32*j +: 32] != got[32*j +: 32]) begin
        text = {text, $sformatf(" %0d", 8 * beat + j)};
      end
    end
    return text;
  endfunction

  // result compare
  always @(posedge clk) begin : result_monitor
    logic [255:0] expected;
    string name;
    int point;
    int beat;
    logic guard_end;
    if (monitors_on && res_valid && res_ready) begin
      last_result_time = $realtime;
      res_transfers = res_transfers + 1;
      if (expect_queue.size() == 0) begin
        report_error($sformatf("unexpected result beat %h", res_data));
      end else begin
        expected = expect_queue.pop_front();
        name = expect_case.pop_front();
        point = expect_point.pop_front();
        beat = expect_beat.pop_front();
        guard_end = expect_guard_end.pop_front();
        if (res_data != expected) begin
          report_error($sformatf("case %s point %0d beat %0d mismatch in channels%s\n  expected %h\n  got      %h",
                                 name, point, beat, channel_list(expected, res_data, beat), expected, res_data));
        end
        if (beat == 0 && point < MAX_POINTS) begin
          point_first_time[point] = $realtime;
        end
        if (guard_end) begin
          weight_guard = 1'b0;
        end
      end
    end
  end

  // clk-side port rules
  int core_fall_edges;
  int core_rise_edges;
  logic res_stall_pending;
  logic [255:0] res_stall_data;

  always @(posedge clk) begin : core_port_monitor
    logic window;
    window = 1'b0;
    if (!rst_n) begin
      core_fall_edges = core_fall_edges + 1;
      core_rise_edges = 0;
      window = core_fall_edges >= 4;
    end else if (core_fall_edges >= 4) begin
      core_rise_edges = core_rise_edges + 1;
      window = 1'b1;
      if (core_rise_edges >= 5) begin
        core_fall_edges = 0;
      end
    end else begin
      core_fall_edges = 0;
    end
    if (monitors_on && window && (nbr_ready || wgt_ready || res_valid)) begin
      report_error($sformatf("port active in the reset window (nbr_ready %b wgt_ready %b res_valid %b) at rising edge %0d after rst_n %s",
                             nbr_ready, wgt_ready, res_valid, rst_n ? core_rise_edges : core_fall_edges, rst_n ? "rose" : "fell"));
    end
    if (monitors_on && rst_n && core_fall_edges == 0 && res_stall_pending) begin
      if (!res_valid) begin
        report_error("res_valid fell while a beat waited for res_ready");
      end else if (res_data != res_stall_data) begin
        report_error("res_data changed while a beat waited for res_ready");
      end
    end
    res_stall_pending = res_valid && !res_ready;
    res_stall_data = res_data;
    if (monitors_on && weight_guard && wgt_ready) begin
      report_error("wgt_ready is 1 during a run");
    end
  end

  // cfg-side port rules
  int cfg_fall_edges;
  int cfg_rise_edges;
  logic cfg_last_ack;
  int cfg_acks;
  logic cfg_rdata_held;
  logic [31:0] cfg_rdata_value;

  always @(posedge cfg_clk) begin : cfg_port_monitor
    logic window;
    window = 1'b0;
    if (!cfg_rst_n) begin
      cfg_fall_edges = cfg_fall_edges + 1;
      cfg_rise_edges = 0;
      window = cfg_fall_edges >= 4;
    end else if (cfg_fall_edges >= 3) begin
      cfg_rise_edges = cfg_rise_edges + 1;
      window = cfg_rise_edges <= 2 && cfg_fall_edges >= 4;
      if (cfg_rise_edges >= 4) begin
        cfg_fall_edges = 0;
      end
    end else begin
      cfg_fall_edges = 0;
    end
    if (monitors_on && window && cfg_ack) begin
      report_error($sformatf("cfg_ack is 1 at rising cfg_clk edge %0d after cfg_rst_n %s",
                             cfg_rst_n ? cfg_rise_edges : cfg_fall_edges, cfg_rst_n ? "rose" : "fell"));
    end
    if (monitors_on && cfg_rst_n && cfg_fall_edges == 0) begin
      if (cfg_ack && !cfg_req) begin
        report_error("cfg_ack without a request");
      end
      if (cfg_ack && cfg_last_ack) begin
        report_error("cfg_ack is 1 for two cycles");
      end
      if (!cfg_ack && cfg_rdata_held && cfg_rdata != cfg_rdata_value) begin
        report_error($sformatf("cfg_rdata changed from %h to %h before the next acknowledge", cfg_rdata_value, cfg_rdata));
      end
    end
    if (monitors_on && window && cfg_rdata != 0) begin
      report_error($sformatf("cfg_rdata is %h in the cfg_rst_n window", cfg_rdata));
    end
    if (cfg_ack) begin
      cfg_acks = cfg_acks + 1;
      cfg_rdata_held = 1'b1;
      cfg_rdata_value = cfg_rdata;
    end
    if (window) begin
      cfg_rdata_held = 1'b1;
      cfg_rdata_value = '0;
    end else if (!cfg_rst_n) begin
      cfg_rdata_held = 1'b0;
    end
    cfg_last_ack = cfg_ack;
  end

  // register port master
  // the master drives 1 ns after the rising edge, because Verilator lets the design see
  // a value that a suspended task assigns at the edge itself
  task automatic cfg_raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    if ($realtime != cfg_master_time) begin
      @(posedge cfg_clk);
      #(CFG_DRIVE_NS);
    end
    if (!cfg_hold_across_reset) begin
      while (!cfg_rst_n) begin
        @(posedge cfg_clk);
        #(CFG_DRIVE_NS);
      end
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_pending_we = write;
    cfg_pending_addr = address;
    cfg_pending_wdata = data;
    cfg_waiting = 1'b1;
    cfg_wait_cycles = 0;
    cfg_start_time = $realtime;
    cfg_master_time = $realtime;
  endtask

  task automatic cfg_wait(output logic [31:0] value, output logic completed);
    completed = 1'b0;
    value = '0;
    while (cfg_waiting) begin
      @(posedge cfg_clk);
      cfg_wait_cycles = cfg_wait_cycles + 1;
      if (cfg_ack) begin
        value = cfg_rdata;
        completed = 1'b1;
        cfg_ack_time = $realtime;
        cfg_waiting = 1'b0;
      end else if (!cfg_rst_n && !cfg_hold_across_reset) begin
        cfg_waiting = 1'b0;
      end else if (cfg_wait_cycles > 1000) begin
        report_fatal($sformatf("no cfg_ack for the %s of %s", cfg_pending_we ? "write" : "read", register_name(cfg_pending_addr)));
      end
    end
    #(CFG_DRIVE_NS);
    cfg_req = 1'b0;
    cfg_master_time = $realtime;
    if (completed && cfg_wait_cycles > CFG_LATENCY && reset_activity_time < cfg_start_time - 50.0) begin
      report_error($sformatf("access to %s took %0d cfg_clk cycles", register_name(cfg_pending_addr), cfg_wait_cycles));
    end
  endtask

  // a stopped process may leave the request up for up to 1 ns after its acknowledge
  task automatic settle_master();
    if (!cfg_waiting) begin
      cfg_req = 1'b0;
    end
  endtask

  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic completed);
    cfg_raise(write, address, data);
    cfg_wait(value, completed);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic completed;
    do begin
      cfg_access(1'b1, address, data, value, completed);
    end while (!completed);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    logic completed;
    do begin
      cfg_access(1'b0, address, '0, value, completed);
    end while (!completed);
  endtask

  task automatic cfg_write_check(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] value;
    logic completed;
    do begin
      cfg_access(1'b1, address, data, value, completed);
    end while (!completed);
    if (value != expected) begin
      report_error($sformatf("write of %s returned %h, expected its old value %h", register_name(address), value, expected));
    end
  endtask

  task automatic cfg_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_read(address, value);
    if (value != expected) begin
      report_error($sformatf("%s read %h, expected %h", register_name(address), value, expected));
    end
  endtask

  // case steps
  task automatic push_stream();
    for (int i = 0; i < POINT_BEATS * case_points; i++) begin
      nbr_queue.push_back(case_stream[i]);
    end
  endtask

  task automatic push_weights(input int beats);
    for (int i = 0; i < beats; i++) begin
      wgt_queue.push_back(case_weights[i]);
    end
  endtask

  task automatic push_expected_point(input int point, input int number, input logic last);
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      expect_queue.push_back(case_results[RESULT_BEATS * point + beat]);
      expect_case.push_back(case_name);
      expect_point.push_back(number);
      expect_beat.push_back(beat);
      expect_guard_end.push_back(last && beat == 0);
    end
  endtask

  task automatic push_expected();
    for (int point = 0; point < case_points; point++) begin
      push_expected_point(point, point, point == case_points - 1);
    end
  endtask

  task automatic flush_expected();
    expect_queue.delete();
    expect_case.delete();
    expect_point.delete();
    expect_beat.delete();
    expect_guard_end.delete();
  endtask

  task automatic write_registers();
    for (int i = 0; i < REGISTER_WRITES; i++) begin
      cfg_write(case_regs[i][47:32], case_regs[i][31:0]);
    end
    written_regs = case_regs;
  endtask

  task automatic wait_weights();
    int waited;
    waited = 0;
    while (wgt_queue.size() != 0 || wgt_valid) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 40000) begin
        report_fatal($sformatf("weight load of case %s stalled with %0d beats left", case_name, wgt_queue.size()));
      end
    end
  endtask

  task automatic wait_stream_beats(input int target);
    int waited;
    waited = 0;
    while (nbr_transfers < target) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 40000) begin
        report_fatal($sformatf("neighbor stream stalled after %0d beats", nbr_transfers));
      end
    end
  endtask

  task automatic start_run();
    cfg_write(ADDR_CONTROL, CONTROL_START);
    weight_guard = res_mode == 0 && expect_queue.size() > 0;
  endtask

  task automatic wait_results();
    int waited;
    int limit;
    waited = 0;
    limit = 4000 + result_limit_per_point * (expect_queue.size() / RESULT_BEATS);
    while (expect_queue.size() != 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        report_fatal($sformatf("case %s: %0d result beats missing after %0d cycles, next is point %0d beat %0d",
                               expect_case[0], expect_queue.size(), limit, expect_point[0], expect_beat[0]));
      end
    end
  endtask

  // the last beat is transferred after it entered the result buffer, so BUSY must already be clear
  task automatic check_idle(input int points);
    logic [31:0] value;
    cfg_read(ADDR_STATUS, value);
    if (value[0]) begin
      report_error("STATUS.BUSY is still 1 after the last result beat");
    end
    if (drop_check && value[1]) begin
      report_error("STATUS.WRITE_DROPPED is set without a dropped write");
    end
    cfg_check(ADDR_POINTS_DONE, 32'(points));
  endtask

  task automatic run_loaded_case();
    push_stream();
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    run_loaded_case();
  endtask

  task automatic full_rate();
    nbr_gap_percent = 0;
    wgt_gap_percent = 0;
    res_mode = 0;
  endtask

  task automatic random_traffic();
    nbr_gap_percent = random_range(0, 60);
    wgt_gap_percent = random_range(0, 70);
    res_mode = random_range(0, 1);
    res_ready_percent = random_range(20, 90);
  endtask

  // resets
  task automatic junk_traffic();
    nbr_queue.delete();
    wgt_queue.delete();
    for (int i = 0; i < 256; i++) begin
      nbr_queue.push_back({random_word(), random_word(), random_word(), random_word()});
      wgt_queue.push_back({random_word(), random_word(), random_word(), random_word()});
    end
    nbr_gap_percent = 0;
    wgt_gap_percent = 0;
  endtask

  task automatic core_fall();
    rst_n = 1'b0;
    reset_activity_time = $realtime;
    weight_guard = 1'b0;
    junk_traffic();
  endtask

  // every interface is driven from the first clock cycle after the reset ends
  task automatic core_rise(input logic with_weights);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    reset_activity_time = $realtime;
    flush_expected();
    nbr_queue.delete();
    wgt_queue.delete();
    push_stream();
    if (with_weights) begin
      push_weights(WEIGHT_BEATS);
    end
    nbr_reload = 1'b1;
    wgt_reload = 1'b1;
    res_mode = 0;
  endtask

  task automatic core_quiet_rise();
    rst_n = 1'b1;
    core_rise_time = $realtime;
    reset_activity_time = $realtime;
    nbr_queue.delete();
    wgt_queue.delete();
    nbr_reload = 1'b1;
    wgt_reload = 1'b1;
  endtask

  task automatic cfg_fall();
    cfg_rst_n = 1'b0;
    reset_activity_time = $realtime;
  endtask

  task automatic cfg_rise();
    cfg_rst_n = 1'b1;
    reset_activity_time = $realtime;
  endtask

  task automatic power_on_reset();
    repeat (6) @(posedge cfg_clk);
    wait_clear_time(0.0);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reset_activity_time = $realtime;
    repeat (4) @(posedge cfg_clk);
    monitors_on = 1'b1;
  endtask

  task automatic finish_pending_write();
    logic [31:0] value;
    logic completed;
    logic [15:0] address;
    logic [31:0] data;
    logic write;
    write = cfg_pending_we;
    address = cfg_pending_addr;
    data = cfg_pending_wdata & register_mask(cfg_pending_addr);
    cfg_wait(value, completed);
    if (!completed) begin
      report_error($sformatf("access to %s was not acknowledged after rst_n", register_name(address)));
    end
    if (write && register_mask(address) != 0) begin
      cfg_read(address, value);
      if (value != data && value != 0) begin
        report_error($sformatf("%s read %h after a write of %h across rst_n", register_name(address), value, data));
      end
    end
  endtask

  // a write delayed across the reset may legally leave its register set
  task automatic check_core_reset_values(input logic with_weight_row, input logic [15:0] written);
    cfg_check(ADDR_STATUS, 32'h0);
    cfg_check(ADDR_POINTS_DONE, 32'h0);
    if (written != ADDR_CORR_SHIFT) begin
      cfg_check(ADDR_CORR_SHIFT, 32'h0);
    end
    if (with_weight_row) begin
      cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    end
  endtask

  // rerun of the case after a reset, with the stream and weights already queued
  task automatic rerun_after_reset();
    write_registers();
    wait_weights();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  task automatic reset_scenario(input int kind);
    int hold;
    logic [31:0] value;
    logic [31:0] count;
    logic [15:0] pending;
    logic completed;
    real rise;
    int beat_target;

    load_case("basic");
    random_traffic();
    drop_check = 1'b0;
    traffic_done = 1'b0;
    hold = random_range(20, 9000);
    if (kind == 4) begin
      full_rate();
      hold = 0;
    end
    $display("reset scenario %0d after %0d cycles of traffic", kind, hold);
    fork : traffic
      begin
        run_loaded_case();
        traffic_done = 1'b1;
      end
    join_none
    repeat (hold) @(posedge clk);

    if (kind == 0) begin
      disable traffic;
      settle_master();
      wait_clear_time(CORE_RESET_CYCLES * clk_period_ns);
      core_fall();
      #(CORE_RESET_CYCLES * clk_period_ns);
      core_rise(1'b1);
      pending = cfg_waiting ? cfg_pending_addr : ADDR_POINT_COUNT;
      if (cfg_waiting) begin
        finish_pending_write();
      end else begin
        cfg_check(ADDR_POINT_COUNT, 32'h0);
      end
      check_core_reset_values(1'b0, pending);
      random_traffic();
      rerun_after_reset();
    end

    if (kind == 1) begin
      cfg_hold_across_reset = random_range(0, 1) == 1;
      wait (cfg_waiting || traffic_done);
      repeat (random_range(0, 6)) @(posedge cfg_clk);
      wait_clear_time(CFG_RESET_CYCLES * cfg_period_ns);
      cfg_fall();
      #(CFG_RESET_CYCLES * cfg_period_ns);
      cfg_rise();
      wait (traffic_done);
      cfg_hold_across_reset = 1'b0;
      cfg_read(ADDR_POINT_COUNT, count);
      if (count != 32'(case_points)) begin
        report_error($sformatf("POINT_COUNT read %h after cfg_rst_n alone", count));
      end
      run_case("basic");
    end

    if (kind == 2) begin
      disable traffic;
      settle_master();
      wait_clear_time(CFG_RESET_CYCLES * cfg_period_ns);
      core_fall();
      cfg_fall();
      cfg_req = 1'b0;
      cfg_waiting = 1'b0;
      #(CFG_RESET_CYCLES * cfg_period_ns);
      cfg_rise();
      core_rise(1'b1);
      cfg_check(ADDR_POINT_COUNT, 32'h0);
      check_core_reset_values(1'b0, ADDR_POINT_COUNT);
      random_traffic();
      rerun_after_reset();
    end

    // an access raised while the clk domain is in reset waits for the domain to leave it
    if (kind == 3) begin
      disable traffic;
      settle_master();
      if (cfg_waiting) begin
        cfg_wait(value, completed);
      end
      wait_clear_time(0.0);
      core_fall();
      repeat (6) @(posedge clk);
      count = 32'(random_range(1, 65535));
      cfg_raise(1'b1, ADDR_POINT_COUNT, count);
      rise = $realtime + 2.0 * cfg_period_ns + real'(random_range(0, 5000)) / 1000.0;
      while (!clear_of_edges(rise)) begin
        rise = rise + 0.037;
      end
      fork
        begin
          #(rise - $realtime);
          core_rise(1'b0);
        end
        cfg_wait(value, completed);
      join
      if (completed && cfg_ack_time < core_rise_time + 31.0 * clk_period_ns) begin
        report_error("register write acknowledged while the clk domain was in reset or in its pause after it");
      end
      cfg_check(ADDR_POINT_COUNT, count);
      check_core_reset_values(1'b1, ADDR_POINT_COUNT);
      push_weights(WEIGHT_BEATS);
      random_traffic();
      rerun_after_reset();
    end

    // a reset right after the first result beat of a point, while its other beats drain
    if (kind == 4) begin
      beat_target = res_transfers + RESULT_BEATS * random_range(0, case_points - 1) + 1;
      while (res_transfers < beat_target && !traffic_done) begin
        @(posedge clk);
      end
      if (traffic_done) begin
        report_error("the case ended before the reset point");
      end
      disable traffic;
      settle_master();
      wait_clear_time(CORE_RESET_CYCLES * clk_period_ns);
      core_fall();
      #(CORE_RESET_CYCLES * clk_period_ns);
      core_quiet_rise();
      if (cfg_waiting) begin
        finish_pending_write();
      end

      // beats transferred before the ports entered reset were checked, the rest are lost
      flush_expected();
      repeat (2 * POINT_CYCLES) @(posedge clk);
      cfg_check(ADDR_POINT_COUNT, 32'h0);
      check_core_reset_values(1'b1, ADDR_POINT_COUNT);
      push_stream();
      push_weights(WEIGHT_BEATS);
      rerun_after_reset();
    end
    drop_check = 1'b1;
  endtask

  // handshake sweep: a reset at each step of one register write
  task automatic handshake_step(input int kind, input int step);
    logic [15:0] address;
    logic [15:0] witness;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] witness_value;
    logic [31:0] value;
    logic completed;
    real offset;
    real fall;

    address = ADDR_TABLE + 16'(step % 16);
    witness = ADDR_KPOINT + 16'((step * 7) % 30);
    old_value = random_word() | 32'h1;
    new_value = random_word() | 32'h100;
    witness_value = random_word() & register_mask(witness);
    cfg_write(address, old_value);
    cfg_write(witness, witness_value);
    cfg_hold_across_reset = kind == 0 && step % 2 == 1;
    cfg_raise(1'b1, address, new_value);

    if (kind == 1) begin
      offset = real'(step * 3) * clk_period_ns;
    end else begin
      offset = real'(step) * cfg_period_ns / 2.0;
    end
    offset = offset + real'(random_range(0, 900)) / 1000.0;
    fall = $realtime + offset;
    fork
      begin
        #(offset);
        if (kind == 1) begin
          wait_clear_time(CORE_RESET_CYCLES * clk_period_ns);
          core_fall();
          #(CORE_RESET_CYCLES * clk_period_ns);
          core_quiet_rise();
        end else begin
          wait_clear_time(CFG_RESET_CYCLES * cfg_period_ns);
          if (kind == 2) begin
            core_fall();
          end
          cfg_fall();
          #(CFG_RESET_CYCLES * cfg_period_ns);
          cfg_rise();
          if (kind == 2) begin
            core_quiet_rise();
          end
        end
      end
      cfg_wait(value, completed);
    join
    cfg_hold_across_reset = 1'b0;

    if (kind == 1 && !completed) begin
      report_error($sformatf("write lost its acknowledge across rst_n at step %0d", step));
    end
    if (kind == 0 && step % 2 == 1 && !completed) begin
      report_error($sformatf("write held across cfg_rst_n was not served at step %0d", step));
    end
    if (completed && value != old_value && !(kind == 1 && value == 0 && cfg_ack_time > fall) &&
        !(kind == 0 && step % 2 == 1 && value == new_value)) begin
      report_error($sformatf("reset kind %0d at step %0d: write of %s returned %h over %h", kind, step, register_name(address), value, old_value));
    end
    cfg_read(address, value);
    if (kind == 0) begin
      if (completed ? value != new_value : value != new_value && value != old_value) begin
        report_error($sformatf("cfg_rst_n at step %0d: %s read %h, written %h over %h", step, register_name(address), value, new_value, old_value));
      end
      cfg_check(witness, witness_value);
    end else begin
      if (value != new_value && value != 0) begin
        report_error($sformatf("rst_n at step %0d: %s read %h, written %h", step, register_name(address), value, new_value));
      end
      if (completed && cfg_ack_time < fall && value != 0) begin
        report_error($sformatf("rst_n at step %0d did not clear %s written before it", step, register_name(address)));
      end
    end
  endtask

  // tests
  task automatic test_workload();
    real cycles_per_point;
    real start_time;
    load_case("workload");
    full_rate();
    push_stream();
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();
    push_expected();
    start_run();
    start_time = $realtime;
    wait_results();
    check_idle(case_points);
    cycles_per_point = (point_first_time[case_points-1] - point_first_time[0]) /
                       (clk_period_ns * real'(case_points - 1));
    $display("FIGURE cycles_per_point %0.2f", cycles_per_point);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", int'((last_result_time - start_time) / clk_period_ns));
    $display("FIGURE workload_start_ns %0.1f", point_first_time[0]);
    $display("FIGURE workload_end_ns %0.1f", point_first_time[case_points-1]);
    if (cycles_per_point > real'(POINT_CYCLES) + 0.01) begin
      report_error($sformatf("%0.2f cycles per point, the specification allows %0d", cycles_per_point, POINT_CYCLES));
    end
  endtask

  task automatic test_stalls();
    random_traffic();
    res_mode = 1;
    $display("stalls: neighbor gaps %0d%%, weight gaps %0d%%, res_ready %0d%%",
             nbr_gap_percent, wgt_gap_percent, res_ready_percent);
    run_case("workload");
    random_traffic();
    res_mode = 1;
    run_case("basic");
  endtask

  task automatic test_long_stalls();
    nbr_gap_percent = 0;
    wgt_gap_percent = 0;
    res_mode = 2;
    result_limit_per_point = 8000;
    run_case("workload");
  endtask

  task automatic test_layers();
    logic [31:0] shift;
    full_rate();
    load_case("layer_a");
    shift = case_register(ADDR_REQ_SHIFT);
    push_stream();
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();
    push_expected();
    start_run();

    // next weight set and a shift write wait at the ports while layer_a runs
    load_case("layer_b");
    shift = (shift ^ 32'h15) & 32'h1f;
    push_weights(WEIGHT_BEATS);
    push_stream();
    while (expect_queue.size() != 0) begin
      cfg_write(ADDR_REQ_SHIFT, shift);
    end
    cfg_write(ADDR_REQ_SHIFT, shift);
    cfg_check(ADDR_REQ_SHIFT, shift);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_POINTS_DONE, 32'(case_points));
    wait_weights();
    write_registers();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written [0:RW_REGISTERS-1];
    logic [15:0] unlisted [0:9];
    int base;

    unlisted[0] = 16'h0008;
    unlisted[1] = 16'h00ff;
    unlisted[2] = 16'h011e;
    unlisted[3] = 16'h01ff;
    unlisted[4] = 16'h0210;
    unlisted[5] = 16'h0300;
    unlisted[6] = 16'h1003;
    unlisted[7] = 16'h8100;
    unlisted[8] = 16'h4200;
    unlisted[9] = 16'hffff;
    full_rate();

    // reset values
    cfg_check(ADDR_ID, ID_VALUE);
    for (int i = 1; i < 8; i++) begin
      cfg_check(16'(i), 32'h0);
    end
    for (int i = 0; i < RW_REGISTERS; i++) begin
      cfg_check(rw_address(i), 32'h0);
    end
    for (int i = 0; i < 10; i++) begin
      cfg_check(unlisted[i], 32'h0);
    end

    // write and read back
    for (int i = 0; i < RW_REGISTERS; i++) begin
      written[i] = random_word();
      cfg_write_check(rw_address(i), written[i], 32'h0);
    end
    for (int i = 0; i < RW_REGISTERS; i++) begin
      cfg_check(rw_address(i), written[i] & register_mask(rw_address(i)));
    end

    // read-only and unlisted addresses ignore writes
    for (int i = 0; i < 10; i++) begin
      cfg_write_check(unlisted[i], random_word(), 32'h0);
    end
    cfg_write_check(ADDR_ID, random_word(), ID_VALUE);
    cfg_write_check(ADDR_POINTS_DONE, random_word(), 32'h0);
    cfg_write_check(ADDR_WEIGHT_ROW, random_word(), 32'h0);
    cfg_write_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED, 32'h0);
    cfg_write_check(ADDR_CONTROL, 32'h0, 32'h0);
    cfg_check(ADDR_ID, ID_VALUE);
    for (int i = 1; i < 8; i++) begin
      if (i != 3 && i != 4 && i != 5) begin
        cfg_check(16'(i), 32'h0);
      end
    end
    for (int i = 0; i < 10; i++) begin
      cfg_check(unlisted[i], 32'h0);
    end
    for (int i = 0; i < RW_REGISTERS; i++) begin
      cfg_check(rw_address(i), written[i] & register_mask(rw_address(i)));
    end

    // weight row count and restart
    load_case("workload");
    push_weights(7);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'd7);
    cfg_write_check(ADDR_WEIGHT_ROW, random_word(), 32'd7);
    cfg_write(ADDR_CONTROL, CONTROL_WEIGHT_RESTART);
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);

    // four points are held before a run, and a run of no points takes none of them
    base = nbr_transfers;
    push_stream();
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    wait_stream_beats(base + 4 * POINT_BEATS);
    repeat (100) @(posedge clk);
    if (nbr_transfers != base + 4 * POINT_BEATS || nbr_ready) begin
      report_error($sformatf("%0d neighbor beats accepted without a run, nbr_ready %b", nbr_transfers - base, nbr_ready));
    end
    cfg_write(ADDR_POINT_COUNT, 32'h0);
    cfg_write(ADDR_CONTROL, CONTROL_START);
    cfg_check(ADDR_STATUS, 32'h0);
    cfg_check(ADDR_POINTS_DONE, 32'h0);
    if (nbr_transfers != base + 4 * POINT_BEATS) begin
      report_error("a run of no points took neighbor beats");
    end
    cfg_write(ADDR_POINT_COUNT, 32'(case_points));

    // accesses during the run
    push_expected();
    start_run();
    cfg_check(ADDR_STATUS, STATUS_BUSY);
    cfg_read(ADDR_POINTS_DONE, value);
    if (value > 32'(case_points)) begin
      report_error($sformatf("POINTS_DONE read %0d during a run of %0d", value, case_points));
    end
    push_weights(WEIGHT_BEATS);
    cfg_write_check(ADDR_CORR_SHIFT, case_register(ADDR_CORR_SHIFT) ^ 32'h2a, case_register(ADDR_CORR_SHIFT));
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_write_check(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_write_check(ADDR_STATUS, STATUS_WRITE_DROPPED, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_check(ADDR_STATUS, STATUS_BUSY);
    cfg_write_check(ADDR_ID, random_word(), ID_VALUE);
    cfg_write_check(unlisted[0], random_word(), 32'h0);
    cfg_write_check(ADDR_WEIGHT_ROW, random_word(), 32'h0);
    cfg_check(ADDR_STATUS, STATUS_BUSY);
    cfg_write_check(ADDR_REQ_SHIFT, case_register(ADDR_REQ_SHIFT) ^ 32'h11, case_register(ADDR_REQ_SHIFT));
    cfg_write_check(ADDR_KPOINT + 16'd6, ~case_register(ADDR_KPOINT + 16'd6), case_register(ADDR_KPOINT + 16'd6));
    cfg_write_check(ADDR_KPOINT + 16'd15, ~case_register(ADDR_KPOINT + 16'd15), case_register(ADDR_KPOINT + 16'd15));
    cfg_write_check(ADDR_TABLE + 16'd5, ~case_register(ADDR_TABLE + 16'd5), case_register(ADDR_TABLE + 16'd5));
    cfg_write_check(ADDR_POINT_COUNT, 32'h1, 32'(case_points));
    cfg_write_check(ADDR_CONTROL, CONTROL_START, 32'h0);
    cfg_write_check(ADDR_CONTROL, CONTROL_WEIGHT_RESTART, 32'h0);
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_check(ADDR_CORR_SHIFT, case_register(ADDR_CORR_SHIFT));
    cfg_check(ADDR_REQ_SHIFT, case_register(ADDR_REQ_SHIFT));
    cfg_check(ADDR_KPOINT + 16'd6, case_register(ADDR_KPOINT + 16'd6));
    cfg_check(ADDR_KPOINT + 16'd15, case_register(ADDR_KPOINT + 16'd15));
    cfg_check(ADDR_TABLE + 16'd5, case_register(ADDR_TABLE + 16'd5));
    cfg_check(ADDR_POINT_COUNT, 32'(case_points));
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    cfg_read(ADDR_POINTS_DONE, value);
    if (value > 32'(case_points)) begin
      report_error($sformatf("POINTS_DONE read %0d during a run of %0d", value, case_points));
    end
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);

    // after the run
    wait_results();
    drop_check = 1'b0;
    check_idle(case_points);
    drop_check = 1'b1;
    cfg_write_check(ADDR_STATUS, STATUS_WRITE_DROPPED, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_STATUS, 32'h0);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    cfg_write(ADDR_POINT_COUNT, 32'h0);
    cfg_write(ADDR_CONTROL, CONTROL_START);
    cfg_check(ADDR_POINTS_DONE, 32'h0);
    cfg_check(ADDR_STATUS, 32'h0);
  endtask

  task automatic test_resets();
    int order [0:RESET_KINDS-1];
    int swap;
    int other;
    for (int i = 0; i < RESET_KINDS; i++) begin
      order[i] = i;
    end
    for (int i = RESET_KINDS - 1; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < RESET_KINDS; i++) begin
      reset_scenario(order[i]);
    end
  endtask

  task automatic test_handshake();
    for (int step = 0; step < 14; step++) begin
      for (int kind = 0; kind < 3; kind++) begin
        handshake_step(kind, step);
      end
    end
    full_rate();
    run_case("basic");
  endtask

  task automatic test_cases();
    full_rate();
    run_case("one_channel");
    run_case("extremes");
    run_case("sparse");
    run_case("shift_max");
    run_case("requant_edges");
    run_case("wide_range");
  endtask

  // the workload repeated past 128 points, then points that wait for the next run
  task automatic test_long_run();
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] previous;
    real limit_time;
    full_rate();
    load_case("workload");
    for (int number = 0; number < LONG_RUN_POINTS + LONG_RUN_EXTRA; number++) begin
      for (int i = 0; i < POINT_BEATS; i++) begin
        nbr_queue.push_back(case_stream[POINT_BEATS * (number % case_points) + i]);
      end
    end
    push_weights(WEIGHT_BEATS);
    write_registers();
    cfg_write(ADDR_POINT_COUNT, 32'(LONG_RUN_POINTS));
    wait_weights();
    for (int number = 0; number < LONG_RUN_POINTS; number++) begin
      push_expected_point(number % case_points, number, number == LONG_RUN_POINTS - 1);
    end
    start_run();

    // BUSY is read ahead of POINTS_DONE, so a clear BUSY means the count is complete
    previous = '0;
    limit_time = $realtime + clk_period_ns * real'(4000 + result_limit_per_point * LONG_RUN_POINTS);
    while (expect_queue.size() != 0) begin
      cfg_read(ADDR_STATUS, status);
      cfg_read(ADDR_POINTS_DONE, done);
      if (done < previous || done > 32'(LONG_RUN_POINTS)) begin
        report_error($sformatf("POINTS_DONE read %0d after %0d in a run of %0d", done, previous, LONG_RUN_POINTS));
      end
      if (!status[0] && done != 32'(LONG_RUN_POINTS)) begin
        report_error($sformatf("STATUS.BUSY cleared with POINTS_DONE at %0d of %0d", done, LONG_RUN_POINTS));
      end
      previous = done;
      if ($realtime > limit_time) begin
        report_fatal($sformatf("long run: %0d result beats missing", expect_queue.size()));
      end
    end
    check_idle(LONG_RUN_POINTS);

    // the extra points are held and give no results without a run
    repeat (2 * POINT_CYCLES) @(posedge clk);
    if (nbr_transfers != POINT_BEATS * (LONG_RUN_POINTS + LONG_RUN_EXTRA)) begin
      report_error($sformatf("%0d neighbor beats accepted, expected %0d", nbr_transfers,
                             POINT_BEATS * (LONG_RUN_POINTS + LONG_RUN_EXTRA)));
    end
    cfg_write(ADDR_POINT_COUNT, 32'(LONG_RUN_EXTRA));
    for (int number = 0; number < LONG_RUN_EXTRA; number++) begin
      push_expected_point(number, number, number == LONG_RUN_EXTRA - 1);
    end
    start_run();
    wait_results();
    check_idle(LONG_RUN_EXTRA);
  endtask

  // register shadow and outcome counts for the reset sweeps
  logic [31:0] shadow [0:RW_REGISTERS-1];
  int sweep_counts [0:3];
  real sweep_latest;

  task automatic write_all_registers();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      shadow[i] = random_word() & register_mask(rw_address(i));
      cfg_write(rw_address(i), shadow[i]);
    end
  endtask

  task automatic check_all_registers(input int target, input logic [31:0] old_value, input logic [31:0] new_value,
                                     input logic either, input string label);
    logic [31:0] value;
    for (int i = 0; i < RW_REGISTERS; i++) begin
      cfg_read(rw_address(i), value);
      if (i == target) begin
        if (value != new_value && !(either && value == old_value)) begin
          report_error($sformatf("%s: %s read %h, written %h over %h", label, register_name(rw_address(i)),
                                 value, new_value, old_value));
        end
      end else if (value != shadow[i]) begin
        report_error($sformatf("%s: %s read %h, expected %h", label, register_name(rw_address(i)), value, shadow[i]));
      end
      shadow[i] = value;
    end
  endtask

  // longest of a few undisturbed accesses, in cycles of cfg_clk
  task automatic access_latency(output int cycles);
    cycles = 0;
    for (int i = 0; i < 6; i++) begin
      cfg_write(rw_address(i), shadow[i]);
      if (cfg_wait_cycles > cycles) begin
        cycles = cfg_wait_cycles;
      end
    end
  endtask

  function automatic real clear_time(input real t, input real length_ns);
    real result;
    result = t;
    while (!clear_of_edges(result) || !clear_of_edges(result + length_ns)) begin
      result = result + 0.037;
    end
    return result;
  endfunction

  // cfg_rst_n from the middle of cycle offset of one write
  task automatic cfg_reset_step(input int offset, input int target);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic completed;
    real fall;
    string label;

    address = rw_address(target);
    old_value = shadow[target];
    new_value = old_value ^ (random_word() | 32'h1);
    label = $sformatf("cfg_rst_n %0d cycles into a write of %s at cfg_clk %0.1f ns", offset, register_name(address),
                      cfg_period_ns);
    cfg_raise(1'b1, address, new_value);
    fall = clear_time($realtime - CFG_DRIVE_NS + (real'(offset) + 0.5) * cfg_period_ns, CFG_RESET_CYCLES * cfg_period_ns);
    fork
      begin
        #(fall - $realtime);
        cfg_fall();
        #(CFG_RESET_CYCLES * cfg_period_ns);
        cfg_rise();
      end
      cfg_wait(value, completed);
    join
    if (completed && value != old_value) begin
      report_error($sformatf("%s: the write returned %h over %h", label, value, old_value));
    end
    check_all_registers(target, old_value, new_value, !completed, label);
    if (!completed) begin
      sweep_counts[shadow[target] == new_value ? 1 : 0] = sweep_counts[shadow[target] == new_value ? 1 : 0] + 1;
    end
  endtask

  task automatic test_cfg_reset_sweep();
    int latency;
    full_rate();
    for (int ratio = 0; ratio < 2; ratio++) begin
      set_cfg_period(ratio == 0 ? 10.0 : 13.0);
      sweep_counts = '{0, 0, 0, 0};
      write_all_registers();
      access_latency(latency);
      $display("cfg_rst_n sweep: cfg_clk %0.1f ns, writes take up to %0d cycles", cfg_period_ns, latency);
      for (int offset = 0; offset <= latency + 1; offset++) begin
        if ((offset + ratio) % 2 == 0) begin
          cfg_reset_step(offset, 3 + 2 * ((offset + 7 * ratio) % 15));
        end else begin
          cfg_reset_step(offset, 33 + (5 * offset + ratio) % 16);
        end
      end
      $display("cfg_rst_n sweep: %0d writes ended without an acknowledge, %0d of them not performed",
               sweep_counts[0] + sweep_counts[1], sweep_counts[0]);
    end
    set_cfg_period(10.0);
  endtask

  // rst_n at clk cycle offset of one access: kind 0 reads ID, kind 1 reads a set register, kind 2 writes it
  task automatic core_reset_step(input int kind, input int offset);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] after;
    logic completed;
    logic delayed;
    logic paused;
    logic late;
    real fall;
    real ready_time;
    string label;

    address = kind == 0 ? ADDR_ID : ADDR_KPOINT + 16'd10;
    old_value = kind == 0 ? ID_VALUE : random_word() | 32'h1;
    new_value = (random_word() | 32'h100) & ~32'h1;
    label = $sformatf("rst_n %0d clk cycles into a %s of %s at cfg_clk %0.1f ns", offset, kind == 2 ? "write" : "read",
                      register_name(address), cfg_period_ns);
    while ($realtime < core_rise_time + 40.0 * clk_period_ns) begin
      @(posedge clk);
    end
    if (kind != 0) begin
      cfg_write(address, old_value);
    end
    cfg_raise(kind == 2, address, new_value);
    fall = clear_time($realtime + real'(offset) * clk_period_ns, CORE_RESET_CYCLES * clk_period_ns);
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        reset_activity_time = $realtime;
        #(CORE_RESET_CYCLES * clk_period_ns);
        rst_n = 1'b1;
        core_rise_time = $realtime;
        reset_activity_time = $realtime;
        do begin
          @(posedge clk);
        end while (!wgt_ready);
        ready_time = $realtime - clk_period_ns;
      end
      cfg_wait(value, completed);
    join

    // the acknowledge rose one cfg_clk cycle before the edge that sampled it
    delayed = cfg_ack_time - cfg_period_ns > fall;
    paused = cfg_ack_time - cfg_period_ns > core_rise_time + 31.0 * clk_period_ns;

    // a value from before the reset is sampled within the pause, which ends 31 cycles after the clk domain leaves
    // reset and so 30 cycles after wgt_ready rises
    late = cfg_ack_time - cfg_period_ns > ready_time + 31.0 * clk_period_ns;
    if (kind == 0 && value != ID_VALUE) begin
      report_error($sformatf("%s: returned %h", label, value));
    end
    if (kind != 0) begin
      if (!delayed && value != old_value) begin
        report_error($sformatf("%s: acknowledged before rst_n fell with %h, the register held %h", label, value, old_value));
      end
      if (delayed && value != old_value && value != 0) begin
        report_error($sformatf("%s: returned %h, neither the value before the reset %h nor the reset value", label, value, old_value));
      end
      if (delayed && value == old_value && late) begin
        report_error($sformatf("%s: returned the value from before the reset %0.3f ns after wgt_ready rose, after the pause", label,
                               cfg_ack_time - ready_time));
      end
      if (delayed && value == 0 && !paused) begin
        report_error($sformatf("%s: returned the reset value %0.3f ns after rst_n rose, within its pause", label,
                               cfg_ack_time - core_rise_time));
      end
    end
    if (kind != 0 && delayed) begin
      sweep_counts[value == 0 ? 1 : 0] = sweep_counts[value == 0 ? 1 : 0] + 1;
      if (value != 0 && cfg_ack_time - fall > sweep_latest) begin
        sweep_latest = cfg_ack_time - fall;
      end
    end
    if (kind == 2) begin
      cfg_read(address, after);
      if (delayed) begin
        sweep_counts[after == 0 ? 2 : 3] = sweep_counts[after == 0 ? 2 : 3] + 1;
      end
      if (!delayed && after != 0) begin
        report_error($sformatf("%s: acknowledged before rst_n fell, but the register read %h after the reset", label, after));
      end
      if (delayed && value == 0 && after != new_value) begin
        report_error($sformatf("%s: performed on the reset values, but the register read %h, written %h", label, after, new_value));
      end
      if (delayed && after != 0 && after != new_value) begin
        report_error($sformatf("%s: the register read %h, written %h", label, after, new_value));
      end
    end
  endtask

  task automatic test_core_reset_sweep();
    int latency;
    int last;
    full_rate();
    for (int ratio = 0; ratio < 2; ratio++) begin
      set_cfg_period(ratio == 0 ? 10.0 : 13.0);
      sweep_counts = '{0, 0, 0, 0};
      sweep_latest = 0.0;
      write_all_registers();
      access_latency(latency);
      last = int'(real'(latency) * cfg_period_ns / clk_period_ns) + 4;
      $display("rst_n sweep: cfg_clk %0.1f ns, accesses take up to %0d cycles, offsets 0 to %0d", cfg_period_ns, latency, last);
      for (int offset = 0; offset <= last; offset++) begin
        for (int kind = 0; kind < 3; kind++) begin
          core_reset_step(kind, offset);
        end
      end
      $display("rst_n sweep: delayed accesses returned the earlier value %0d times (up to %0.1f ns after rst_n fell)",
               sweep_counts[0], sweep_latest);
      $display("rst_n sweep: delayed accesses returned the reset value %0d times, delayed writes left 0 %0d times and the new value %0d times",
               sweep_counts[1], sweep_counts[2], sweep_counts[3]);
    end
    set_cfg_period(10.0);
    run_case("basic");
  endtask

  // a dropped POINT_COUNT and START during a run, with points queued that a second run would take
  task automatic test_busy_writes();
    int transfers;
    full_rate();
    load_case("basic");
    push_stream();
    push_stream();
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();
    cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);
    push_expected();
    start_run();
    cfg_check(ADDR_STATUS, STATUS_BUSY);
    cfg_write_check(ADDR_POINT_COUNT, 32'(case_points + 3), 32'(case_points));
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_write_check(ADDR_STATUS, STATUS_WRITE_DROPPED, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_check(ADDR_STATUS, STATUS_BUSY);
    cfg_write_check(ADDR_CONTROL, CONTROL_START, 32'h0);
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_write_check(ADDR_POINT_COUNT, 32'h1, 32'(case_points));
    cfg_write_check(ADDR_CONTROL, CONTROL_START, 32'h0);
    cfg_check(ADDR_STATUS, STATUS_BUSY | STATUS_WRITE_DROPPED);
    cfg_check(ADDR_POINT_COUNT, 32'(case_points));
    wait_results();
    drop_check = 1'b0;
    check_idle(case_points);
    drop_check = 1'b1;

    // no second run takes the queued points
    transfers = res_transfers;
    repeat (4 * POINT_CYCLES) @(posedge clk);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_POINTS_DONE, 32'(case_points));
    cfg_check(ADDR_POINT_COUNT, 32'(case_points));
    if (res_transfers != transfers) begin
      report_error($sformatf("%0d result beats after the run ended", res_transfers - transfers));
    end
    cfg_write_check(ADDR_STATUS, STATUS_WRITE_DROPPED, STATUS_WRITE_DROPPED);
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  // WEIGHT_ROW while beats may be moving, against the beats transferred since base
  task automatic check_weight_row(input int base);
    int first;
    int last;
    logic found;
    logic [31:0] value;
    first = wgt_transfers - base;
    cfg_read(ADDR_WEIGHT_ROW, value);
    last = wgt_transfers - base;
    found = 1'b0;
    for (int n = first; n <= last; n++) begin
      found = found | (32'(n % WEIGHT_BEATS) == value);
    end
    if (!found) begin
      report_error($sformatf("WEIGHT_ROW read %0d while %0d to %0d beats of the load were transferred", value, first, last));
    end
  endtask

  task automatic push_weight_range(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      wgt_queue.push_back(case_weights[i]);
    end
  endtask

  // writes only the registers in which the case differs from the last case written
  task automatic switch_case(input string name);
    load_case(name);
    for (int i = 0; i < REGISTER_WRITES; i++) begin
      if (case_regs[i] !== written_regs[i]) begin
        cfg_write(case_regs[i][47:32], case_regs[i][31:0]);
      end
    end
    written_regs = case_regs;
  endtask

  task automatic test_start_during_load();
    int base;
    int points;
    full_rate();
    load_case("layer_a");
    run_loaded_case();
    points = case_points;

    // a paused load
    switch_case("layer_b");
    push_stream();
    push_weight_range(0, 999);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'd1000);
    cfg_write_check(ADDR_CONTROL, CONTROL_START, 32'h0);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_WEIGHT_ROW, 32'd1000);
    cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_write_check(ADDR_CONTROL, CONTROL_START | CONTROL_WEIGHT_RESTART, 32'h0);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_WEIGHT_ROW, 32'd1000);
    repeat (2 * POINT_CYCLES) @(posedge clk);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_POINTS_DONE, 32'(points));
    cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);

    // the same while the load moves
    base = wgt_transfers - 1000;
    wgt_gap_percent = 50;
    push_weight_range(1000, WEIGHT_BEATS - 1);
    cfg_write_check(ADDR_CONTROL, CONTROL_START | CONTROL_WEIGHT_RESTART, 32'h0);
    check_weight_row(base);
    cfg_check(ADDR_STATUS, STATUS_WRITE_DROPPED);
    wait_weights();
    full_rate();
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);
    cfg_check(ADDR_STATUS, 32'h0);
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  // START raised on every third cfg_clk edge, which is exactly 32 clk cycles, so each step meets the same phase of
  // the two clocks; the last weight beat is offered for clk edge target after the raise
  task automatic last_beat_step(input string name, input int target, output int ready_low, output int transfer,
                                output logic dropped);
    logic [31:0] value;
    logic [31:0] status;
    logic completed;
    logic offered;
    int edge_count;

    switch_case(name);
    push_stream();
    push_weight_range(0, WEIGHT_BEATS - 2);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'(WEIGHT_BEATS - 1));
    push_expected();
    do begin
      @(posedge cfg_clk);
    end while (cfg_edges % 3 != 2);
    cfg_raise(1'b1, ADDR_CONTROL, CONTROL_START);
    ready_low = 0;
    transfer = 0;
    offered = 1'b0;
    fork
      cfg_wait(value, completed);
      begin
        edge_count = 0;
        while (edge_count < 400 && (ready_low == 0 || edge_count < target + 4)) begin
          if (edge_count == target - 2) begin
            #(clk_period_ns / 4.0);
            push_weight_range(WEIGHT_BEATS - 1, WEIGHT_BEATS - 1);
            offered = 1'b1;
          end
          @(posedge clk);
          edge_count = edge_count + 1;
          if (wgt_valid && wgt_ready) begin
            transfer = edge_count;
          end
          if (!wgt_ready && ready_low == 0) begin
            ready_low = edge_count;
          end
        end
      end
    join
    if (!offered) begin
      push_weight_range(WEIGHT_BEATS - 1, WEIGHT_BEATS - 1);
    end
    cfg_read(ADDR_STATUS, status);
    dropped = status[1];
    weight_guard = !dropped;

    // with wgt_ready low at edge e, the START was performed in the cycle ending at edge e - 1
    if (ready_low == 0) begin
      report_error("wgt_ready stayed 1 after a START access");
    end else if (dropped != (transfer == 0 || transfer >= ready_low - 2)) begin
      report_error($sformatf("last weight beat at clk edge %0d, wgt_ready low at edge %0d: START %s", transfer, ready_low,
                             dropped ? "dropped, but no load was in progress" : "performed during the load"));
    end
    if (status[0] == dropped) begin
      report_error($sformatf("STATUS read %h after a START that was %s", status, dropped ? "dropped" : "not dropped"));
    end
    if (!dropped && (transfer == 0 || transfer >= ready_low)) begin
      report_error("a run started before the last weight beat of its set");
    end

    if (dropped) begin
      wait_weights();
      cfg_check(ADDR_WEIGHT_ROW, 32'h0);
      cfg_write(ADDR_STATUS, STATUS_WRITE_DROPPED);
      cfg_check(ADDR_STATUS, 32'h0);
      start_run();
    end
    wait_results();
    check_idle(case_points);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
  endtask

  task automatic test_last_beat_sweep();
    int base;
    int ready_low;
    int transfer;
    logic dropped;
    logic seen_run;
    logic seen_drop;
    full_rate();
    load_case("layer_a");
    push_weights(WEIGHT_BEATS);
    write_registers();
    wait_weights();

    // the first START meets a load that lacks its last beat and finds the cycle of the access
    last_beat_step("layer_b", 1000, base, transfer, dropped);
    seen_run = 1'b0;
    seen_drop = 1'b0;
    for (int shift = -5; shift <= 1; shift++) begin
      last_beat_step(shift % 2 == 0 ? "layer_b" : "layer_a", base + shift, ready_low, transfer, dropped);
      $display("last beat sweep: beat at edge %0d, wgt_ready low at edge %0d, START %s", transfer, ready_low,
               dropped ? "dropped" : "performed");
      seen_run = seen_run | !dropped;
      seen_drop = seen_drop | (dropped && transfer != 0 && transfer < ready_low);
    end
    if (!seen_run || !seen_drop) begin
      report_error("the last weight beat never fell on both sides of the START access");
    end
  endtask

  // accesses back to back and after a low request, each checked by its returned data
  logic seq_write [0:25];
  logic [15:0] seq_address [0:25];
  logic [31:0] seq_data [0:25];
  logic [31:0] seq_expect [0:25];

  task automatic drive_access(input int index);
    cfg_req = 1'b1;
    cfg_we = seq_write[index];
    cfg_addr = seq_address[index];
    cfg_wdata = seq_data[index];
  endtask

  task automatic run_sequence(input int count, input logic with_gaps);
    int acks;
    int cycles;
    int low;
    logic [31:0] value;
    acks = cfg_acks;
    @(posedge cfg_clk);
    #(CFG_DRIVE_NS);
    drive_access(0);
    for (int i = 0; i < count; i++) begin
      cycles = 0;
      do begin
        @(posedge cfg_clk);
        cycles = cycles + 1;
        if (cycles > 100) begin
          report_fatal($sformatf("no cfg_ack for access %0d of the sequence", i));
        end
      end while (!cfg_ack);
      value = cfg_rdata;
      if (value != seq_expect[i]) begin
        report_error($sformatf("access %0d (%s of %s) returned %h, expected %h", i, seq_write[i] ? "write" : "read",
                               register_name(seq_address[i]), value, seq_expect[i]));
      end
      if (cycles > CFG_LATENCY) begin
        report_error($sformatf("access %0d of the sequence took %0d cfg_clk cycles", i, cycles));
      end
      #(CFG_DRIVE_NS);
      low = with_gaps ? i % 5 : 0;
      if (i + 1 == count) begin
        cfg_req = 1'b0;
      end else if (low == 0) begin
        drive_access(i + 1);
      end else begin
        cfg_req = 1'b0;
        repeat (low) @(posedge cfg_clk);
        #(CFG_DRIVE_NS);
        drive_access(i + 1);
      end
    end
    cfg_master_time = $realtime;
    repeat (20) @(posedge cfg_clk);
    if (cfg_acks - acks != count) begin
      report_error($sformatf("%0d acknowledges for a sequence of %0d accesses", cfg_acks - acks, count));
    end
  endtask

  task automatic test_back_to_back();
    logic [15:0] targets [0:5];
    logic [31:0] first [0:5];
    logic [31:0] second [0:5];
    logic [31:0] value;
    full_rate();
    targets[0] = ADDR_CORR_SHIFT;
    targets[1] = ADDR_REQ_SHIFT;
    targets[2] = ADDR_KPOINT + 16'd4;
    targets[3] = ADDR_KPOINT + 16'd19;
    targets[4] = ADDR_TABLE + 16'd4;
    targets[5] = ADDR_TABLE + 16'd11;
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 6; r++) begin
        cfg_read(targets[r], value);
        first[r] = random_word() & register_mask(targets[r]);
        second[r] = (first[r] ^ (random_word() | 32'h1)) & register_mask(targets[r]);
        seq_write[r] = 1'b1;
        seq_address[r] = targets[r];
        seq_data[r] = first[r];
        seq_expect[r] = value;
      end
      seq_write[6] = 1'b0;
      seq_address[6] = ADDR_ID;
      seq_data[6] = random_word();
      seq_expect[6] = ID_VALUE;
      for (int r = 0; r < 6; r++) begin
        seq_write[7 + r] = 1'b0;
        seq_address[7 + r] = targets[r];
        seq_data[7 + r] = random_word();
        seq_expect[7 + r] = first[r];
        seq_write[13 + r] = 1'b1;
        seq_address[13 + r] = targets[r];
        seq_data[13 + r] = second[r];
        seq_expect[13 + r] = first[r];
        seq_write[19 + r] = 1'b0;
        seq_address[19 + r] = targets[5 - r];
        seq_data[19 + r] = random_word();
        seq_expect[19 + r] = second[5 - r];
      end
      seq_write[25] = 1'b0;
      seq_address[25] = 16'h0008;
      seq_data[25] = random_word();
      seq_expect[25] = 32'h0;
      run_sequence(26, pass == 1);
    end
  endtask

  // two whole weight sets follow each other without a restart
  task automatic test_weight_order();
    int base;
    full_rate();

    // first set alone
    load_case("layer_a");
    base = wgt_transfers;
    push_weight_range(0, 699);
    wait_weights();
    cfg_check(ADDR_WEIGHT_ROW, 32'd700);
    push_weight_range(700, WEIGHT_BEATS - 1);
    while (wgt_queue.size() != 0 || wgt_valid) begin
      check_weight_row(base);
    end
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    write_registers();
    push_stream();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);

    // first and second set back to back, no access during the loads
    base = wgt_transfers;
    push_weights(WEIGHT_BEATS);
    load_case("layer_b");
    push_weights(WEIGHT_BEATS);
    wait_weights();
    if (wgt_transfers - base != 2 * WEIGHT_BEATS) begin
      report_error($sformatf("%0d weight beats accepted for two loads", wgt_transfers - base));
    end
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    switch_case("layer_b");
    push_stream();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);

    // the pair again in the other order, with gaps and WEIGHT_ROW read all along
    base = wgt_transfers;
    wgt_gap_percent = 30;
    push_weights(WEIGHT_BEATS);
    load_case("layer_a");
    push_weights(WEIGHT_BEATS);
    while (wgt_queue.size() != 0 || wgt_valid) begin
      check_weight_row(base);
    end
    check_weight_row(base);
    cfg_check(ADDR_WEIGHT_ROW, 32'h0);
    full_rate();
    switch_case("layer_a");
    push_stream();
    push_expected();
    start_run();
    wait_results();
    check_idle(case_points);
  endtask

  // several tests can share one run, as in +test=registers,busy_writes
  string test_list [$];

  task automatic split_tests();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
  endtask

  // setup at time 0, before the clocks run
  task automatic setup();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    split_tests();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.9375;
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    main_random = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (main_random == 0) begin
      main_random = 32'h1;
    end
    nbr_random = random_word();
    wgt_random = random_word();
    res_random = random_word();
    cfg_phase_ns = real'(random_range(500, 9500)) / 1000.0;
    cfg_period_ns = 10.0;
    cfg_period_next = 10.0;
    cfg_origin_ns = cfg_phase_ns;
    cfg_edges = 0;
    watchdog_ns = 400000.0 * real'(test_list.size());
    errors = 0;
    finished = 1'b0;
    monitors_on = 1'b0;

    clk = 1'b0;
    cfg_clk = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nbr_valid = 1'b0;
    nbr_data = '0;
    wgt_valid = 1'b0;
    wgt_data = '0;
    res_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    nbr_gap_percent = 0;
    nbr_reload = 1'b0;
    nbr_transfers = 0;
    wgt_gap_percent = 0;
    wgt_reload = 1'b0;
    wgt_transfers = 0;
    res_mode = 0;
    res_ready_percent = 100;
    res_phase_left = 0;
    last_result_time = 0.0;
    res_transfers = 0;
    weight_guard = 1'b0;
    for (int i = 0; i < MAX_POINTS; i++) begin
      point_first_time[i] = 0.0;
    end
    cfg_hold_across_reset = 1'b0;
    cfg_waiting = 1'b0;
    cfg_wait_cycles = 0;
    cfg_start_time = 0.0;
    cfg_master_time = -1.0;
    cfg_ack_time = 0.0;
    cfg_pending_we = 1'b0;
    cfg_pending_addr = '0;
    cfg_pending_wdata = '0;
    reset_activity_time = 0.0;
    core_rise_time = 0.0;
    drop_check = 1'b1;
    traffic_done = 1'b0;
    result_limit_per_point = 2000;
    core_fall_edges = 0;
    core_rise_edges = 0;
    res_stall_pending = 1'b0;
    res_stall_data = '0;
    cfg_fall_edges = 0;
    cfg_rise_edges = 0;
    cfg_last_ack = 1'b0;
    cfg_acks = 0;
    cfg_rdata_held = 1'b0;
    cfg_rdata_value = '0;
  endtask

  initial begin : main
    setup();
    fork
      drive_clk();
      drive_cfg_clk();
      watchdog();
    join_none
    power_on_reset();
    foreach (test_list[i]) begin
      case (test_list[i])
        "workload": test_workload();
        "stalls": test_stalls();
        "long_stalls": test_long_stalls();
        "layers": test_layers();
        "registers": test_registers();
        "resets": test_resets();
        "handshake": test_handshake();
        "cases": test_cases();
        "long_run": test_long_run();
        "cfg_reset_sweep": test_cfg_reset_sweep();
        "core_reset_sweep": test_core_reset_sweep();
        "busy_writes": test_busy_writes();
        "start_during_load": test_start_during_load();
        "last_beat_sweep": test_last_beat_sweep();
        "back_to_back": test_back_to_back();
        "weight_order": test_weight_order();
        default: report_fatal($sformatf("unknown test %s", test_list[i]));
      endcase
    end
    repeat (50) @(posedge clk);
    if (expect_queue.size() != 0) begin
      report_error($sformatf("%0d result beats never arrived", expect_queue.size()));
    end
    finish_run();
  end

endmodule
