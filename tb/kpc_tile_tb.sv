`timescale 1ns / 1ps

module kpc_tile_tb;

  localparam int RING = 64;
  localparam int LONG_AGO = -(1 << 20);
  localparam int MISMATCH_LIMIT = 10;

  // longest runs of words that cannot overflow acc (21 bits) or a partial (22 bits)
  localparam int AGG_WORDS = 32;
  localparam int MAT_WORDS = 127;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         agg_valid = 1'b0;
  logic         agg_first = 1'b0;
  logic         agg_last = 1'b0;
  logic         agg_bank = 1'b0;
  logic [15:0]  agg_weight = '0;
  logic [63:0]  agg_feature = '0;
  logic         mat_valid = 1'b0;
  logic         mat_first = 1'b0;
  logic         mat_last = 1'b0;
  logic         mat_bank = 1'b0;
  logic         mat_half = 1'b0;
  logic [3:0]   mat_select = '0;
  logic [127:0] mat_weight = '0;
  logic         drain_start = 1'b0;
  logic [4:0]   req_shift = '0;
  logic         part_valid;
  logic [21:0]  part_data;
  logic         scan_out;

  kpc_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .agg_valid   (agg_valid),
    .agg_first   (agg_first),
    .agg_last    (agg_last),
    .agg_bank    (agg_bank),
    .agg_weight  (agg_weight),
    .agg_feature (agg_feature),
    .mat_valid   (mat_valid),
    .mat_first   (mat_first),
    .mat_last    (mat_last),
    .mat_bank    (mat_bank),
    .mat_half    (mat_half),
    .mat_select  (mat_select),
    .mat_weight  (mat_weight),
    .drain_start (drain_start),
    .req_shift   (req_shift),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out)
  );

  // options
  real period_ns;
  int  seed;
  int  cycles;
  int  fixed_shift;
  int  reset_scale;

  // input history, one slot per cycle
  bit           h_rst         [RING];
  bit           h_agg_valid   [RING];
  bit           h_agg_first   [RING];
  bit           h_agg_last    [RING];
  bit           h_agg_bank    [RING];
  logic [15:0]  h_agg_weight  [RING];
  logic [63:0]  h_agg_feature [RING];
  logic [4:0]   h_shift       [RING];
  bit           h_mat_valid   [RING];
  bit           h_mat_first   [RING];
  bit           h_mat_last    [RING];
  bit           h_mat_half    [RING];
  int           h_mat_q       [RING];
  bit           h_mat_q_known [RING];
  logic [127:0] h_mat_weight  [RING];
  bit           h_drain       [RING];

  // reference state
  longint acc [16];
  bit     acc_known;
  int     bank [2][16];
  bit     bank_known [2];
  longint partial [32];
  bit     partial_known [32];
  longint buffer [32];
  bit     buffer_known [32];
  int     drain_from;
  bit     drain_alive;
  bit     expect_valid;
  longint expect_data;
  bit     expect_known;

  // stimulus state
  int  phase;
  int  phase_end;
  int  pause_from;
  int  pause_until;
  int  p_bubble;
  int  p_restart;
  int  p_bank_noise;
  int  p_seq_first;
  int  p_mat_valid;
  int  p_mat_first;
  int  p_mat_last;
  int  p_mat_random;
  int  p_drain;
  int  p_drain_again;
  int  p_extreme;
  bit  seq_active;
  int  seq_left;
  bit  seq_bank;
  int  seq_words;
  int  agg_count;
  bit  agg_primed;
  int  last_fill [2];
  bit  read_bank;
  int  row;
  int  part_count [2];
  bit  part_primed [2];
  int  last_copy;
  int  drain_end;
  int  reset_left;
  int  reset_at [$];
  int  reset_kind;
  int  reset_armed_at;
  bit  reset_armed;
  int  last_agg_last;
  int  last_mat_last;

  int mismatches;

  int tally [string];

  function automatic int slot(int c);
    return c % RING;
  endfunction

  function automatic bit rst_at(int c);
    return c >= 0 && h_rst[slot(c)];
  endfunction

  function automatic bit kept(int u);
    return rst_at(u - 1) && rst_at(u);
  endfunction

  function automatic int unsigned pick(int unsigned n);
    return $urandom % n;
  endfunction

  function automatic bit chance(int permille);
    return pick(1000) < permille;
  endfunction

  function automatic int choose(int a, int b, int c, int d);
    case (pick(4))
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  function automatic logic [7:0] feature_byte();
    logic [7:0] corners [6] = '{8'h80, 8'h7f, 8'h81, 8'hff, 8'h00, 8'h01};
    return chance(p_extreme) ? corners[pick(6)] : 8'($urandom);
  endfunction

  function automatic logic [7:0] agg_weight_byte();
    logic [7:0] corners [6] = '{8'h00, 8'hff, 8'h01, 8'hfe, 8'h80, 8'h7f};
    return chance(p_extreme) ? corners[pick(6)] : 8'($urandom);
  endfunction

  function automatic logic [7:0] mat_weight_byte();
    logic [7:0] corners [6] = '{8'h80, 8'h7f, 8'h00, 8'hff, 8'h01, 8'h81};
    return chance(p_extreme) ? corners[pick(6)] : 8'($urandom);
  endfunction

  function automatic logic [127:0] mat_weight_row(bit nonzero);
    logic [127:0] value;
    for (int j = 0; j < 16; j++) value[8*j +: 8] = mat_weight_byte();
    if (nonzero && value == '0) value[7:0] = 8'h7f;
    return value;
  endfunction

  function automatic bit fits(longint value, int bits);
    longint limit = 64'sd1 <<< (bits - 1);
    return value >= -limit && value < limit;
  endfunction

  // phase profile
  function automatic void new_phase(int c);
    int length = 600 + pick(1800);
    phase_end = c + length;
    pause_from = phase_end - 6;
    pause_until = c + 3;
    if (fixed_shift >= 0) req_shift = 5'(fixed_shift);
    else if (phase % 4 == 3) req_shift = 5'(16 + pick(16));
    else req_shift = 5'(pick(16));
    p_bubble = choose(0, 100, 300, 600);
    p_restart = choose(0, 0, 20, 80);
    p_bank_noise = choose(0, 0, 250, 500);
    p_seq_first = choose(1000, 950, 800, 600);
    p_mat_valid = choose(1000, 900, 700, 400);
    p_mat_first = choose(5, 10, 30, 60);
    p_mat_last = choose(8, 15, 30, 60);
    p_mat_random = choose(0, 100, 300, 1000);
    p_drain = choose(30, 60, 120, 250);
    p_drain_again = choose(0, 5, 20, 40);
    p_extreme = choose(100, 300, 600, 900);
    reset_at.delete();
    for (int i = 0; i < reset_scale; i++)
      if (chance(600)) reset_at.push_back(c + 20 + pick(length - 40));
    phase++;
    tally["shifts"]++;
    if (req_shift > 20) tally["wide shift"]++;
  endfunction

  // reset plan
  function automatic bit plan_reset(int c);
    bit hit;
    if (reset_left > 0) begin
      reset_left--;
      return 1'b0;
    end
    foreach (reset_at[i])
      if (reset_at[i] == c && !reset_armed) begin
        reset_armed = 1'b1;
        reset_armed_at = c;
        reset_kind = pick(8);
      end
    if (!reset_armed) return 1'b1;
    case (reset_kind)
      0: hit = 1'b1;
      1, 2: hit = last_agg_last == c - 1;
      3: hit = last_agg_last == c - 2;
      4, 5: hit = last_mat_last == c - 1;
      6: hit = c <= drain_end && c >= drain_end - 30;
      default: hit = last_mat_last == c - 2;
    endcase
    if (!hit && c < reset_armed_at + 200) return 1'b1;
    reset_armed = 1'b0;
    reset_left = pick(6);
    tally["resets"]++;
    if (c <= drain_end) tally["resets in drain"]++;
    return 1'b0;
  endfunction

  // drain plan
  function automatic void plan_drain(int c, bit dropped);
    bit ready = !dropped && c >= last_copy + 4;
    foreach (buffer_known[i]) ready &= buffer_known[i];
    drain_start = 1'b0;
    // a start with rst_n low is ended by that same reset and never shows. none is driven in the
    // first cycle after a reset, where the outcome of a start is not defined
    if (!rst_n) begin
      drain_start = chance(300);
      if (drain_start) tally["starts in reset"]++;
      return;
    end
    if (!ready) return;
    if (c <= drain_end) drain_start = chance(p_drain_again);
    else if (c == last_copy + 4) drain_start = chance(500);
    else drain_start = chance(p_drain);
    if (!drain_start) return;
    drain_end = c + 33;
    tally["drains"]++;
  endfunction

  // matrix plan
  function automatic bit readable(int c, bit b);
    return bank_known[b] && c >= last_fill[b] + 4;
  endfunction

  function automatic void plan_matrix(int c, bit dropped);
    bit last_ok = c >= drain_end - 2 && !drain_start;
    bit valid;
    mat_weight = mat_weight_row(1'b1);
    mat_last = 1'b0;
    if (dropped) begin
      {mat_valid, mat_first, mat_bank, mat_half} = 4'($urandom);
      mat_select = 4'($urandom);
      mat_last = last_ok && chance(150);
    end else begin
      if (!readable(c, read_bank) || chance(30)) read_bank = !read_bank;
      valid = readable(c, read_bank) && chance(p_mat_valid);
      if (valid) begin
        if (chance(p_mat_random)) begin
          mat_select = 4'($urandom);
          mat_half = 1'($urandom);
        end else begin
          mat_select = 4'(row >> 1);
          mat_half = 1'(row);
          row = (row + 1) % 32;
        end
        mat_bank = read_bank;
        mat_first = !part_primed[mat_half] || part_count[mat_half] >= MAT_WORDS ||
                    chance(p_mat_first);
        if (mat_first) part_count[mat_half] = 1;
        else part_count[mat_half]++;
        part_primed[mat_half] = 1'b1;
        mat_valid = 1'b1;
        if (seq_active && seq_bank == read_bank && seq_words > 0) tally["reads during fill"]++;
        if (c == last_fill[read_bank] + 4) tally["reads at fill + 4"]++;
      end else begin
        mat_valid = 1'b0;
        mat_first = 1'($urandom);
        mat_half = 1'($urandom);
        mat_bank = readable(c, !read_bank) ? !read_bank : read_bank;
        mat_select = 4'($urandom);
        for (int i = 0; i < 16 && bank[mat_bank][mat_select] == 0; i++)
          mat_select = 4'($urandom);
        if (bank[mat_bank][mat_select] != 0 && part_primed[0] && part_primed[1])
          tally["idle rows"]++;
      end
      if (last_ok) begin
        if (c == drain_end - 2) mat_last = chance(300);
        else mat_last = chance(p_mat_last);
      end
      if (mat_last && !mat_valid) tally["idle mat_last"]++;
    end
    if (mat_last) begin
      last_copy = c;
      last_mat_last = c;
    end
  endfunction

  // aggregation plan
  function automatic void plan_aggregate(int c, bit dropped);
    bit valid;
    for (int k = 0; k < 2; k++) agg_weight[8*k +: 8] = agg_weight_byte();
    for (int ch = 0; ch < 8; ch++) agg_feature[8*ch +: 8] = feature_byte();
    if (dropped) begin
      {agg_valid, agg_first, agg_last, agg_bank} = 4'($urandom);
      if (agg_valid && agg_last) last_fill[agg_bank] = c;
      return;
    end
    valid = c >= pause_until && c < pause_from && !chance(p_bubble);
    if (!valid) begin
      {agg_first, agg_last, agg_bank} = 3'($urandom);
      agg_valid = 1'b0;
      tally["bubbles"]++;
      return;
    end
    if (!seq_active) begin
      seq_active = 1'b1;
      seq_left = chance(500) ? AGG_WORDS : 1 + pick(AGG_WORDS);
      seq_bank = chance(700) ? !seq_bank : 1'($urandom);
      seq_words = 0;
      agg_first = chance(p_seq_first);
    end else begin
      agg_first = chance(p_restart);
      if (agg_first) tally["restarts"]++;
    end
    if (!agg_primed || agg_count >= AGG_WORDS) agg_first = 1'b1;
    if (agg_first) agg_count = 1;
    else agg_count++;
    agg_primed = 1'b1;
    agg_valid = 1'b1;
    seq_words++;
    seq_left--;
    agg_last = seq_left == 0;
    agg_bank = agg_last || !chance(p_bank_noise) ? seq_bank : 1'($urandom);
    tally["words"]++;
    if (agg_last) begin
      seq_active = 1'b0;
      last_fill[agg_bank] = c;
      last_agg_last = c;
      if (mat_valid && mat_bank == agg_bank) tally["reads at agg_last"]++;
    end
  endfunction

  // stimulus for cycle c
  function automatic void plan(int c);
    bit dropped;
    int s = slot(c);
    if (c == phase_end) new_phase(c);
    rst_n = plan_reset(c);
    h_rst[s] = rst_n;
    if (!rst_n) drain_end = drain_end < c + 1 ? drain_end : c + 1;
    dropped = !kept(c);
    plan_drain(c, dropped);
    plan_matrix(c, dropped);
    plan_aggregate(c, dropped);
    h_agg_valid[s] = agg_valid;
    h_agg_first[s] = agg_first;
    h_agg_last[s] = agg_last;
    h_agg_bank[s] = agg_bank;
    h_agg_weight[s] = agg_weight;
    h_agg_feature[s] = agg_feature;
    h_shift[s] = req_shift;
    h_mat_valid[s] = mat_valid;
    h_mat_first[s] = mat_first;
    h_mat_last[s] = mat_last;
    h_mat_half[s] = mat_half;
    h_mat_q[s] = bank[mat_bank][mat_select];
    h_mat_q_known[s] = bank_known[mat_bank];
    h_mat_weight[s] = mat_weight;
    h_drain[s] = drain_start;
  endfunction

  // reference model, end of cycle c
  function automatic void step(int c);
    int u;
    int s;

    // bank write
    u = c - 3;
    s = slot(u);
    if (u >= 0 && h_agg_valid[s] && h_agg_last[s] && kept(u)) begin
      if (!rst_at(u + 1)) tally["lost fill"]++;
      else begin
        int shift = int'(h_shift[s]);
        bit b = h_agg_bank[s];
        if (!rst_at(u + 2)) tally["late fill"]++;
        for (int i = 0; i < 16; i++) begin
          longint rounding = shift > 0 ? (64'sd1 <<< (shift - 1)) : 64'sd0;
          longint shifted = (acc[i] + rounding) >>> shift;
          bank[b][i] = shifted > 127 ? 127 : shifted < -128 ? -128 : int'(shifted);
          if (shifted > 127) tally["sat high"]++;
          if (shifted < -128) tally["sat low"]++;
          if (shifted == 127) tally["edge high"]++;
          if (shifted == -128) tally["edge low"]++;
          if (shift > 0 && (acc[i] & ((64'sd1 <<< shift) - 1)) == rounding) begin
            if (acc[i] < 0) tally["half down"]++;
            else tally["half up"]++;
          end
        end
        bank_known[b] = acc_known;
        tally["fills"]++;
      end
    end

    // accumulators
    u = c - 2;
    s = slot(u);
    if (u >= 0 && h_agg_valid[s] && kept(u)) begin
      for (int k = 0; k < 2; k++)
        for (int ch = 0; ch < 8; ch++) begin
          longint product = longint'(h_agg_weight[s][8*k +: 8]) *
                            longint'($signed(h_agg_feature[s][8*ch +: 8]));
          acc[8*k + ch] = h_agg_first[s] ? product : acc[8*k + ch] + product;
          if (!fits(acc[8*k + ch], 21)) $fatal(1, "bench: accumulator overflow at cycle %0d", c);
        end
      if (h_agg_first[s]) acc_known = 1'b1;
    end

    // output buffer copy
    u = c - 3;
    s = slot(u);
    if (u >= 0 && h_mat_last[s] && kept(u)) begin
      if (!rst_at(u + 1)) tally["lost copy"]++;
      else begin
        buffer = partial;
        buffer_known = partial_known;
        tally["copies"]++;
      end
    end

    // partials
    u = c - 2;
    s = slot(u);
    if (u >= 0 && h_mat_valid[s] && kept(u)) begin
      for (int j = 0; j < 16; j++) begin
        int index = 16 * int'(h_mat_half[s]) + j;
        longint product = longint'(h_mat_q[s]) * longint'($signed(h_mat_weight[s][8*j +: 8]));
        partial[index] = h_mat_first[s] ? product : partial[index] + product;
        partial_known[index] = h_mat_q_known[s] && (h_mat_first[s] || partial_known[index]);
        if (!fits(partial[index], 22)) $fatal(1, "bench: partial overflow at cycle %0d", c);
      end
    end

    // drain
    if (c >= 1 && h_drain[slot(c - 1)]) begin
      if (rst_at(c - 1) && !rst_at(c - 2))
        $fatal(1, "bench: drain start right after reset at cycle %0d", c - 1);
      if (rst_at(c - 1) && drain_alive && c - 1 - drain_from <= 31) tally["drain restarts"]++;
      drain_from = c - 1;
      drain_alive = 1'b1;
    end
    if (!rst_at(c - 1)) drain_alive = 1'b0;
    u = c + 1 - drain_from - 2;
    expect_valid = drain_alive && u >= 0 && u <= 31;
    expect_data = expect_valid ? buffer[u] : 0;
    expect_known = expect_valid ? buffer_known[u] : 1'b1;
  endfunction

  // output check, cycle c
  function automatic void check(int c);
    if (c < 2) return;
    if (part_valid !== expect_valid) begin
      mismatches++;
      if (mismatches <= MISMATCH_LIMIT)
        $display("BENCH FAIL cycle %0d part_valid expected %0b seen %0b", c, expect_valid,
                 part_valid);
    end else if (expect_valid) begin
      if (!expect_known) $fatal(1, "bench: drain of an unfilled partial at cycle %0d", c);
      tally["drained partials"]++;
      if (part_data !== expect_data[21:0]) begin
        mismatches++;
        if (mismatches <= MISMATCH_LIMIT)
          $display("BENCH FAIL cycle %0d part_data (partial %0d) expected %0d seen %0d", c,
                   c - drain_from - 2, expect_data, $signed(part_data));
      end
    end
  endfunction

  function automatic void clear();
    foreach (h_rst[i]) begin
      h_rst[i] = 1'b0;
      h_agg_valid[i] = 1'b0;
      h_agg_first[i] = 1'b0;
      h_agg_last[i] = 1'b0;
      h_agg_bank[i] = 1'b0;
      h_agg_weight[i] = '0;
      h_agg_feature[i] = '0;
      h_shift[i] = '0;
      h_mat_valid[i] = 1'b0;
      h_mat_first[i] = 1'b0;
      h_mat_last[i] = 1'b0;
      h_mat_half[i] = 1'b0;
      h_mat_q[i] = 0;
      h_mat_q_known[i] = 1'b0;
      h_mat_weight[i] = '0;
      h_drain[i] = 1'b0;
    end
    foreach (acc[i]) acc[i] = 0;
    foreach (partial[i]) begin
      partial[i] = 0;
      partial_known[i] = 1'b0;
      buffer[i] = 0;
      buffer_known[i] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 16; i++) bank[b][i] = 0;
      bank_known[b] = 1'b0;
      last_fill[b] = LONG_AGO;
      part_count[b] = 0;
      part_primed[b] = 1'b0;
    end
    acc_known = 1'b0;
    drain_from = LONG_AGO;
    drain_alive = 1'b0;
    expect_valid = 1'b0;
    expect_data = 0;
    expect_known = 1'b1;
    seq_active = 1'b0;
    seq_left = 0;
    seq_bank = 1'b1;
    seq_words = 0;
    agg_count = 0;
    agg_primed = 1'b0;
    read_bank = 1'b0;
    row = 0;
    last_copy = LONG_AGO;
    drain_end = LONG_AGO;
    reset_armed = 1'b0;
    reset_armed_at = 0;
    reset_kind = 0;
    last_agg_last = LONG_AGO;
    last_mat_last = LONG_AGO;
    mismatches = 0;
    tally.delete();
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("shift=%d", fixed_shift)) fixed_shift = -1;
    if (!$value$plusargs("resets=%d", reset_scale)) reset_scale = 3;
    void'($urandom(seed));
    $display("kpc_tile_tb seed %0d cycles %0d shift %0d resets %0d", seed, cycles, fixed_shift,
             reset_scale);
    fork
      begin
        #((cycles + 1000) * period_ns);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    clear();
    rst_n = 1'b0;
    req_shift = '0;
    phase = 0;
    phase_end = 0;
    reset_left = 4 + pick(4);

    // cycle c runs from one rising edge to the next: check, drive, then model its end
    @(posedge clk);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      check(c);
      if (mismatches > MISMATCH_LIMIT) break;
      plan(c);
      step(c);
    end

    foreach (tally[name]) $display("coverage %s %0d", name, tally[name]);
    if (mismatches != 0) begin
      $display("BENCH FAIL %0d mismatches", mismatches);
      $fatal(1, "mismatch");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
