`timescale 1ns/1ps

module bzf_sw_tb;

  localparam int LANES = bzf_pkg::LANES;
  localparam int TAP_WORD = 506;
  localparam int ALL_LANES = 7;
  localparam int MIS_COEFS = 7140;

  // cycles from a crossfade read address to its result at xf_out (E0 to E4)
  localparam int READ_LATENCY = 5;

  // proc_busy falls within this many cycles of proc_abort
  localparam int ABORT_CYCLES = 16;

  // partition ports
  logic clk_core;
  logic sw_rst_n;
  logic scan_en;
  logic [5:0] scan_in;
  wire [5:0] scan_out;
  logic smp_we;
  logic [8:0] smp_addr;
  logic [27:0] smp_data;
  logic cfg_coef_we;
  logic cfg_weight_we;
  logic [2:0] cfg_lane;
  logic [8:0] cfg_addr;
  logic [1:0] cfg_slot;
  logic [19:0] cfg_data;
  logic proc_start;
  logic proc_abort;
  wire proc_busy;
  wire proc_done;
  logic xf_rd_en;
  logic [7:0] xf_rd_addr;
  logic xf_use;
  logic xf_mix;
  logic [15:0] xf_c_i;
  logic [15:0] xf_c_q;
  wire [15:0] xf_out_i;
  wire [15:0] xf_out_q;

  bzf_sw dut (
    .clk_core(clk_core),
    .sw_rst_n(sw_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_we(smp_we),
    .smp_addr(smp_addr),
    .smp_data(smp_data),
    .cfg_coef_we(cfg_coef_we),
    .cfg_weight_we(cfg_weight_we),
    .cfg_lane(cfg_lane),
    .cfg_addr(cfg_addr),
    .cfg_slot(cfg_slot),
    .cfg_data(cfg_data),
    .proc_start(proc_start),
    .proc_abort(proc_abort),
    .proc_busy(proc_busy),
    .proc_done(proc_done),
    .xf_rd_en(xf_rd_en),
    .xf_rd_addr(xf_rd_addr),
    .xf_use(xf_use),
    .xf_mix(xf_mix),
    .xf_c_i(xf_c_i),
    .xf_c_q(xf_c_q),
    .xf_out_i(xf_out_i),
    .xf_out_q(xf_out_q)
  );

  // run settings
  string test_name;
  real period_ns;
  real half_ns;
  real quarter_ns;
  int seed;
  longint cyc;
  int errors;
  int checks;
  longint watchdog_cycles;

  initial begin
    clk_core = 0;
    cyc = 0;
    errors = 0;
    checks = 0;
    period_ns = 8.6956;
    seed = 1;
    test_name = "contention";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    quarter_ns = $rtoi(period_ns * 250.0 + 0.5) / 1000.0;
    forever begin
      #(half_ns);
      cyc = cyc + 1;
      clk_core = 1;
      #(half_ns);
      clk_core = 0;
    end
  end

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    #1;
    while (cyc < watchdog_cycles) @(posedge clk_core);
    $display("%0.1f ns ERROR: watchdog, test %s still running after %0d cycles", $realtime, test_name, cyc);
    $display("BENCH FAIL");
    $finish;
  end

  // pseudo-random source, seeded per run
  int unsigned rng_state;

  function automatic int unsigned rnd32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd(input int n);
    return int'(rnd32() % n);
  endfunction

  // reporting
  function automatic void fail(input string msg);
    errors = errors + 1;
    if (errors <= 40) $display("%0.1f ns cycle %0d ERROR: %s", $realtime, cyc, msg);
  endfunction

  function automatic void check(input bit ok, input string msg);
    checks = checks + 1;
    if (!ok) fail(msg);
  endfunction

  function automatic void note(input string msg);
    $display("%0.1f ns cycle %0d: %s", $realtime, cyc, msg);
  endfunction

  // vectors: windows 0 to 3 are pri0_a to pri3_a with coefficient set a, 4 is pri0_c with set c
  localparam int SETS = 5;
  localparam int COEF_SETS = 2;

  logic [19:0] v_mis [0:COEF_SETS-1][0:MIS_COEFS-1];
  logic [19:0] v_taps [0:COEF_SETS-1][0:15];
  logic [15:0] v_w [0:COEF_SETS-1][0:159];
  logic [27:0] v_lp [0:SETS-1][0:239];
  logic [27:0] v_sp [0:SETS-1][0:239];
  logic [31:0] v_res [0:SETS-1][0:159];
  logic [32:0] v_tmp [0:MIS_COEFS-1];

  function automatic string set_name(input int s);
    case (s)
      0: return "pri0_a";
      1: return "pri1_a";
      2: return "pri2_a";
      3: return "pri3_a";
      default: return "pri0_c";
    endcase
  endfunction

  function automatic int set_coefs(input int s);
    return s == 4 ? 1 : 0;
  endfunction

  task automatic read_hex(input string file, input int n, input int width);
    for (int i = 0; i < MIS_COEFS; i++) v_tmp[i] = '1;
    $readmemh(file, v_tmp, 0, n - 1);
    for (int i = 0; i < n; i++) begin
      if ((v_tmp[i] >> width) != 0) begin
        fail($sformatf("vector file %s: line %0d missing or wider than %0d bits", file, i + 1, width));
        break;
      end
    end
  endtask

  task automatic load_vectors();
    string dir;
    string c;
    dir = "tests/cases";
    void'($value$plusargs("cases=%s", dir));
    for (int k = 0; k < COEF_SETS; k++) begin
      c = {dir, "/", k == 0 ? "coef_a" : "coef_c"};
      read_hex({c, "/mismatched.hex"}, MIS_COEFS, 20);
      for (int i = 0; i < MIS_COEFS; i++) v_mis[k][i] = v_tmp[i][19:0];
      read_hex({c, "/taps.hex"}, 16, 20);
      for (int i = 0; i < 16; i++) v_taps[k][i] = v_tmp[i][19:0];
      read_hex({c, "/weights.hex"}, 160, 16);
      for (int i = 0; i < 160; i++) v_w[k][i] = v_tmp[i][15:0];
    end
    for (int s = 0; s < SETS; s++) begin
      c = {dir, "/", set_name(s)};
      read_hex({c, "/lp.hex"}, 240, 28);
      for (int i = 0; i < 240; i++) v_lp[s][i] = v_tmp[i][27:0];
      read_hex({c, "/sp.hex"}, 240, 28);
      for (int i = 0; i < 240; i++) v_sp[s][i] = v_tmp[i][27:0];
      read_hex({c, "/results.hex"}, 160, 32);
      for (int i = 0; i < 160; i++) v_res[s][i] = v_tmp[i][31:0];
    end
  endtask

  // crossfade arithmetic of the specification: a + w (b - a), per component of {I16,Q16}
  function automatic logic [31:0] blend(input logic [31:0] a, input logic [31:0] b, input logic [15:0] w);
    longint ai;
    longint aq;
    longint bi;
    longint bq;
    longint wi;
    longint ri;
    longint rq;
    ai = longint'($signed(a[31:16]));
    aq = longint'($signed(a[15:0]));
    bi = longint'($signed(b[31:16]));
    bq = longint'($signed(b[15:0]));
    wi = w[15] ? 32768 : longint'(w[14:0]);
    ri = ai + ((wi * (bi - ai) + 16384) >>> 15);
    rq = aq + ((wi * (bq - aq) + 16384) >>> 15);
    return {16'(ri), 16'(rq)};
  endfunction

  // drive points sit a quarter period after the clock edge; strobes fall and the other
  // inputs take random values unless a step drives them after the tick
  task automatic tick();
    @(posedge clk_core);
    #(quarter_ns);
    smp_we = 0;
    smp_addr = 9'(rnd32());
    smp_data = 28'(rnd32());
    cfg_coef_we = 0;
    cfg_weight_we = 0;
    cfg_lane = 3'(rnd32());
    cfg_addr = 9'(rnd32());
    cfg_slot = 2'(rnd32());
    cfg_data = 20'(rnd32());
    proc_start = 0;
    proc_abort = 0;
    xf_rd_en = 0;
    xf_rd_addr = 8'(rnd32());
    xf_use = 0;
    xf_mix = 1'(rnd32());
    xf_c_i = 16'(rnd32());
    xf_c_q = 16'(rnd32());
  endtask

  task automatic ticks(input int n);
    repeat (n) tick();
  endtask

  // processing as the bench requested it, judged from the cycle after each request
  longint start_cyc;
  longint abort_cyc;
  longint done_cyc;
  int done_count;
  bit done_prev;

  initial begin
    start_cyc = -1000;
    abort_cyc = -1000;
    done_cyc = -999;
    done_count = 0;
    done_prev = 0;
    sw_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    smp_we = 0;
    smp_addr = 0;
    smp_data = 0;
    cfg_coef_we = 0;
    cfg_weight_we = 0;
    cfg_lane = 0;
    cfg_addr = 0;
    cfg_slot = 0;
    cfg_data = 0;
    proc_start = 0;
    proc_abort = 0;
    xf_rd_en = 0;
    xf_rd_addr = 0;
    xf_use = 0;
    xf_mix = 0;
    xf_c_i = 0;
    xf_c_q = 0;
  end

  function automatic bit running(input longint c);
    return start_cyc < c && abort_cyc <= start_cyc && done_cyc <= start_cyc;
  endfunction

  // proc_busy and proc_done against the requests (plan, section Partition ports)
  always @(negedge clk_core) begin
    if (cyc > 4 && sw_rst_n) begin
      if (proc_done) begin
        check(!done_prev, "proc_done high for two cycles");
        check(running(cyc) || (abort_cyc == cyc && start_cyc < cyc && done_cyc <= start_cyc),
              "proc_done without a processing in progress, or after proc_abort");
        check(!proc_busy, "proc_busy still high with proc_done");
        done_cyc = cyc;
        done_count++;
      end else if (running(cyc)) begin
        check(proc_busy, $sformatf("proc_busy low %0d cycles after proc_start, with no proc_done", cyc - start_cyc));
      end else if (abort_cyc > start_cyc && cyc >= abort_cyc + ABORT_CYCLES) begin
        check(!proc_busy, $sformatf("proc_busy high %0d cycles after proc_abort", cyc - abort_cyc));
      end else if (done_cyc > start_cyc && cyc > done_cyc) begin
        check(!proc_busy, "proc_busy high with no processing in progress");
      end
    end
    done_prev = proc_done;
  end


  // steps
  task automatic reset_partition(input int len);
    tick();
    sw_rst_n = 0;
    ticks(len);
    sw_rst_n = 1;
    ticks(4);
  endtask

  task automatic coef_write(input int lane, input int word, input int slot, input logic [19:0] v);
    tick();
    cfg_coef_we = 1;
    cfg_lane = 3'(lane);
    cfg_addr = 9'(word);
    cfg_slot = 2'(slot);
    cfg_data = v;
  endtask

  // taps to every lane at the top of the bank, then each lane's gates in job order
  task automatic load_coefs(input int cs);
    int n;
    for (int k = 0; k < 16; k++) coef_write(ALL_LANES, TAP_WORD + k / 3, k % 3, v_taps[cs][k]);
    for (int lane = 0; lane < LANES; lane++) begin
      n = 0;
      for (int g = lane; g < 120; g += LANES) begin
        for (int k = 0; k < g; k++) begin
          coef_write(lane, n / 3, n % 3, v_mis[cs][g * (g - 1) / 2 + k]);
          n++;
        end
      end
    end
    for (int g = 0; g < 160; g++) begin
      tick();
      cfg_weight_we = 1;
      cfg_addr = 9'(g);
      cfg_data = {4'(rnd32()), v_w[cs][g]};
    end
    tick();
  endtask

  // long-pulse sample n at address n and short-pulse sample n at 256 + n, in random order
  task automatic write_window(input int s);
    int order [0:479];
    int j;
    int t;
    for (int i = 0; i < 480; i++) order[i] = i;
    for (int i = 479; i > 0; i--) begin
      j = rnd(i + 1);
      t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 480; i++) begin
      tick();
      smp_we = 1;
      if (order[i] < 240) begin
        smp_addr = 9'(order[i]);
        smp_data = v_lp[s][order[i]];
      end else begin
        smp_addr = 9'(256 + order[i] - 240);
        smp_data = v_sp[s][order[i] - 240];
      end
    end
    tick();
  endtask

  task automatic start_processing();
    tick();
    proc_start = 1;
    start_cyc = cyc;
  endtask

  task automatic abort_processing();
    tick();
    proc_abort = 1;
    abort_cyc = cyc;
  endtask

  // Crossfade reads while the lanes work: the crossfade takes the weight table first and
  // the collector waits (interface specification, section Where requests meet). Pattern 0
  // reads at random with the given percentage, pattern 1 in bursts of random length.
  int stall_pattern;
  int stall_percent;
  int burst_left;
  bit burst_on;

  task automatic contend();
    bit read_now;
    if (stall_pattern == 0) begin
      read_now = rnd(100) < stall_percent;
    end else begin
      if (burst_left == 0) begin
        burst_on = !burst_on;
        burst_left = 1 + rnd(burst_on ? 40 : 12);
      end
      burst_left--;
      read_now = burst_on;
    end
    if (read_now) begin
      xf_rd_en = 1;
      xf_use = 1'(rnd32());
    end
  endtask

  // waits for proc_done, with crossfade reads if asked; returns the cycles taken
  task automatic wait_done(input bit with_reads, input int limit, input string what, output int taken);
    longint t0;
    int count0;
    t0 = start_cyc;
    count0 = done_count;
    burst_left = 0;
    burst_on = 0;
    taken = -1;
    while (done_count == count0 && cyc - t0 < limit) begin
      tick();
      if (with_reads) contend();
    end
    if (done_count == count0) fail($sformatf("%s: no proc_done %0d cycles after proc_start", what, limit));
    else taken = int'(done_cyc - t0);
  endtask

  // Reads gates in the given order through the crossfade, one a cycle. With mix low the
  // partition returns R[g], with mix high c + w[g] (R[g] - c).
  logic [31:0] got [0:159];

  task automatic read_buffer(input int order [0:159], input bit mix [0:159], input logic [31:0] c [0:159]);
    for (int n = 0; n < 160 + READ_LATENCY; n++) begin
      tick();
      if (n < 160) begin
        xf_rd_en = 1;
        xf_rd_addr = 8'(order[n]);
      end
      if (n >= 1 && n <= 160) begin
        xf_use = 1;
        xf_mix = mix[n - 1];
        xf_c_i = c[n - 1][31:16];
        xf_c_q = c[n - 1][15:0];
      end
      if (n >= READ_LATENCY) got[order[n - READ_LATENCY]] = {xf_out_i, xf_out_q};
    end
    tick();
  endtask

  // every result of window s, half of them through a random blend
  task automatic check_results(input int s, input string what);
    int order [0:159];
    bit mix [0:159];
    logic [31:0] c [0:159];
    logic [31:0] expected;
    int bad;
    int j;
    int t;
    for (int n = 0; n < 160; n++) order[n] = n;
    for (int n = 159; n > 0; n--) begin
      j = rnd(n + 1);
      t = order[n];
      order[n] = order[j];
      order[j] = t;
    end
    for (int n = 0; n < 160; n++) begin
      mix[n] = 1'(rnd32());
      c[n] = rnd32();
    end
    read_buffer(order, mix, c);
    bad = 0;
    for (int n = 0; n < 160; n++) begin
      expected = mix[n] ? blend(c[n], v_res[s][order[n]], v_w[set_coefs(s)][order[n]]) : v_res[s][order[n]];
      checks++;
      if (got[order[n]] != expected) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: gate %0d (%s) reads %08h, expected %08h", what, order[n],
                                     mix[n] ? "blended" : "result", got[order[n]], expected));
      end
    end
    if (bad > 4) fail($sformatf("%s: %0d gates wrong in all", what, bad));
  endtask

  // the result buffer as it stands, gate order, results unblended
  logic [31:0] snapshot [0:159];

  task automatic take_snapshot();
    int order [0:159];
    bit mix [0:159];
    logic [31:0] c [0:159];
    for (int n = 0; n < 160; n++) begin
      order[n] = n;
      mix[n] = 0;
      c[n] = rnd32();
    end
    read_buffer(order, mix, c);
    for (int g = 0; g < 160; g++) snapshot[g] = got[g];
  endtask

  // tests
  task automatic process_window(input int s, input bit with_reads, input string what);
    int taken;
    write_window(s);
    start_processing();
    wait_done(with_reads, 20000, what, taken);
    note($sformatf("%s: proc_done %0d cycles after proc_start", what, taken));
    ticks(rnd(4));
    check_results(s, what);
  endtask

  // crossfade reads during processing in several patterns, over the arithmetic's edge cases
  task automatic test_contention();
    reset_partition(8);
    load_coefs(0);
    process_window(0, 0, "pri0_a without reads");
    stall_pattern = 0;
    stall_percent = 50;
    process_window(1, 1, "pri1_a, reads in half the cycles");
    stall_percent = 90;
    process_window(3, 1, "pri3_a, reads in nine cycles of ten");
    stall_pattern = 1;
    process_window(2, 1, "pri2_a, reads in bursts");
    load_coefs(1);
    stall_pattern = 0;
    stall_percent = 25;
    process_window(4, 1, "pri0_c, reads in a quarter of the cycles");
    stall_pattern = 1;
    process_window(4, 1, "pri0_c, reads in bursts");
  endtask

  // After proc_abort, and after a proc_start that restarts a processing in progress, no
  // word of the result buffer changes once proc_busy has fallen, and every word holds its
  // old value or the result of the window in the buffers. The windows rotate over three,
  // so a late write always changes the word that it lands on.
  logic [31:0] known [0:159];

  task automatic interrupt(input int s, input int restart_after, input int abort_after, input string what);
    longint t0;
    int bad;
    write_window(s);
    start_processing();
    if (restart_after > 0) begin
      ticks(restart_after - 1);
      start_processing();
    end
    ticks(abort_after - 1);
    abort_processing();
    t0 = cyc;
    tick();
    while (proc_busy && cyc - t0 <= ABORT_CYCLES) tick();
    take_snapshot();
    bad = 0;
    for (int g = 0; g < 160; g++) begin
      checks++;
      if (snapshot[g] != known[g] && snapshot[g] != v_res[s][g]) begin
        bad++;
        if (bad <= 3) fail($sformatf("%s: gate %0d holds %08h, neither the old %08h nor the result %08h",
                                     what, g, snapshot[g], known[g], v_res[s][g]));
      end
    end
    for (int g = 0; g < 160; g++) known[g] = snapshot[g];
    ticks(30);
    take_snapshot();
    for (int g = 0; g < 160; g++) begin
      checks++;
      if (snapshot[g] != known[g]) begin
        bad++;
        if (bad <= 3) fail($sformatf("%s: gate %0d changed from %08h to %08h after proc_busy fell",
                                     what, g, known[g], snapshot[g]));
      end
      known[g] = snapshot[g];
    end
  endtask

  task automatic test_flush();
    int taken;
    int completed;
    reset_partition(8);
    load_coefs(0);
    process_window(0, 0, "pri0_a");
    completed = 1;
    for (int g = 0; g < 160; g++) known[g] = v_res[0][g];
    for (int d = 1; d <= 50; d++) begin
      interrupt(d % 3, 0, d, $sformatf("%s aborted after %0d cycles", set_name(d % 3), d));
    end
    for (int d = 1; d <= 50; d++) begin
      interrupt(d % 3, d, 120, $sformatf("%s restarted after %0d cycles", set_name(d % 3), d));
    end
    for (int d = 20; d <= 50; d += 3) begin
      write_window(d % 3);
      start_processing();
      ticks(d - 1);
      start_processing();
      wait_done(0, 4000, "restarted processing", taken);
      check_results(d % 3, $sformatf("%s restarted after %0d cycles", set_name(d % 3), d));
      completed++;
    end
    check(done_count == completed, $sformatf("%0d proc_done pulses, expected %0d", done_count, completed));
  endtask

  // run selection
  initial begin
    @(posedge clk_core);
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'd2654435761);
    if (rng_state == 0) rng_state = 1;
    note($sformatf("test %s, seed %0d, clk_core %.4f ns, %0d lanes", test_name, seed, period_ns, LANES));
    load_vectors();
    case (test_name)
      "contention": test_contention();
      "flush": test_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ticks(20);
    note($sformatf("%0d checks", checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
