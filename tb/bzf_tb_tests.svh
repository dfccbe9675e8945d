  // common steps of the runs
  task automatic window_fast(input int set, input int pri, input int slot);
    longint t;
    t = cyc + 8;
    ddc_pri(set, pri, t, t + 1, 4, 240, 240);
    take_window(slot, pri);
  endtask

  task automatic line_blend(input int slot, input int pri, input int beats, input int pace, input string what);
    line_random();
    expect_blend(slot, NEVER, NEVER, what);
    drive_line(pri, beats, pace, 1);
  endtask

  task automatic line_pass(input int pri, input int beats, input int pace, input string what);
    line_random();
    expect_pass(what);
    drive_line(pri, beats, pace, 1);
  endtask

  task automatic events_exp(input logic [1:0] v, input string what);
    rd_exp(A_EVENTS, 32'(v), 32'hffff_ffff, what);
  endtask

  task automatic events_clear();
    wr_exp(A_EVENTS, 32'h3, R_OKAY, "EVENTS clear");
    events_exp(2'b00, "EVENTS after clear");
  endtask

  task automatic wait_busy_body(input string what);
    logic [31:0] st;
    longint t0;
    t0 = cyc;
    forever begin
      rd_status(st);
      if (st[2]) break;
      if (cyc - t0 > 400) begin
        fail($sformatf("%s: BUSY never seen", what));
        break;
      end
    end
  endtask

  int pri_cycles_read;

  task automatic read_pri_cycles(input string what);
    logic [31:0] d;
    rd(A_PRI_CYCLES, d);
    check(d[31:12] == 0, $sformatf("%s: PRI_CYCLES %08h has bits above 11", what, d));
    pri_cycles_read = int'(d[11:0]);
    check(pri_cycles_read > 0 && pri_cycles_read <= PRI_LIMIT_5 * 5 / lanes,
          $sformatf("%s: PRI_CYCLES %0d above %0d", what, pri_cycles_read, PRI_LIMIT_5 * 5 / lanes));
  endtask

  // PRI_CYCLES against the bench's own view: window complete as driven, ready as polled
  function automatic void pri_cycles_matches(input longint from_cyc, input string what);
    longint seen;
    seen = ready_cyc - from_cyc;
    check(pri_cycles_read <= seen + 4 && pri_cycles_read >= seen - 28,
          $sformatf("%s: PRI_CYCLES %0d, but results were seen %0d cycles after the window completed",
                    what, pri_cycles_read, seen));
  endfunction

  // 1. sustained full-rate eclipse workload
  task automatic test_workload();
    longint t0;
    int pc [0:3];
    int sp_offset [0:3];
    sp_offset[0] = 0;
    sp_offset[1] = 3;
    sp_offset[2] = -5;
    sp_offset[3] = 7;
    init_dut();
    full_load(0);
    set_ctrl(2'b11);
    core_ticks(20);
    status_exp(1, 0, 0, 0, -1, "workload start");
    events_exp(2'b00, "workload start");
    t0 = cyc + 40;
    $display("FIGURE steady_from_ns %0d", longint'($realtime) + 40 * longint'(period_ns));
    for (int p = 0; p < 4; p++) begin
      ddc_post(p, p, t0 + p * PRI_MIN, t0 + p * PRI_MIN + sp_offset[p], PACE_RATE, 240, 240);
    end
    line_from_set(3);
    expect_pass("line before any window");
    line_post(3, 200, PACE_RATE, 1, t0);
    for (int p = 0; p < 4; p++) begin
      line_from_set(p);
      expect_file(p, $sformatf("line of %s", set_name(p)));
      line_post(p, 200, PACE_RATE, 1, t0 + (p + 1) * PRI_MIN);
    end
    for (int p = 0; p < 4; p++) begin
      while (win_count < p + 1) core_tick();
      wait_ready(p, 3000, $sformatf("window %0d", p));
      check(busy_seen, $sformatf("window %0d: BUSY not seen while processing", p));
      read_pri_cycles($sformatf("window %0d", p));
      pri_cycles_matches(win_cyc, $sformatf("window %0d", p));
      pc[p] = pri_cycles_read;
      note($sformatf("window %0d: results ready, PRI_CYCLES %0d", p, pc[p]));
      if (p == 0) $display("FIGURE pri_cycles %0d", pc[0]);
      if (lanes == v_pc_lanes) begin
        check(pc[p] >= v_pc_min && pc[p] <= v_pc_max,
              $sformatf("PRI_CYCLES %0d outside the model's bounds %0d to %0d", pc[p], v_pc_min, v_pc_max));
      end
      if (p > 0) begin
        check(pc[p] >= pc[0] - 2 && pc[p] <= pc[0] + 2,
              $sformatf("PRI_CYCLES %0d in window %0d, %0d in window 0", pc[p], p, pc[0]));
      end
    end
    ddc_join();
    line_join();
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    core_ticks(20);
    status_exp(1, 0, 0, 0, -1, "workload end, results consumed");
    events_exp(2'b00, "workload end");
  endtask

  // 2. six-cycle latency of every gate in every state
  task automatic test_latency();
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    for (int i = 0; i < 3; i++) begin
      window_fast(-1, 1 + i, i);
      wait_ready(1 + i, 4000, "latency window");
      line_blend(i, 1 + i, 230, i == 0 ? PACE_DENSE : (i == 1 ? PACE_RANDOM : PACE_RATE),
                 $sformatf("blended line %0d", i));
    end
    events_exp(2'b00, "after blended lines");
    set_ctrl(2'b10);
    window_fast(-1, 0, 3);
    core_ticks(300);
    status_exp(1, 1, 0, 0, -1, "window with RUN clear");
    line_pass(0, 230, PACE_DENSE, "RUN clear, dense");
    line_pass(0, 220, PACE_RANDOM, "RUN clear, gaps");
    power_down("latency");
    status_exp(0, 0, 0, 0, -1, "domain off");
    line_pass(1, 230, PACE_DENSE, "domain off, dense");
    line_pass(2, 220, PACE_RANDOM, "domain off, gaps");
    power_up("latency");
    line_pass(3, 210, PACE_DENSE, "after power-up");
    events_exp(2'b00, "latency end");
  endtask

  // 3. reload across several PRIs, results used once, early line, writes clear ready, arithmetic at its limits
  task automatic test_reload();
    logic [31:0] d;
    logic [15:0] wv [0:159];
    int resp;
    longint t;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    window_fast(0, 0, 0);
    wait_ready(0, 4000, "first window");
    line_blend(0, 0, 200, PACE_DENSE, "first line");
    status_exp(1, 0, 0, 0, -1, "results consumed by the first line");

    // stale results, then RUN clear
    window_fast(1, 1, 1);
    wait_ready(1, 4000, "window left unconsumed");
    set_ctrl(2'b10);
    core_ticks(40);
    status_exp(1, 1, 0, 0, -1, "RUN clear drops ready results");

    // accepted data writes clear COEF_VALID
    set_weight_addr(0);
    weight_write(wtab[0], R_OKAY, resp);
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after a weight write, COEF_VALID not cleared", d));
    set_ctrl(2'b10);
    set_coef_addr(7, 506, 0);
    coef_write(v_taps[0][0], R_OKAY, resp);
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after a coefficient write, COEF_VALID not cleared", d));

    // full reload of set b while PRIs and lines go on
    t = cyc + 20;
    for (int p = 0; p < 8; p++) begin
      ddc_post(-1, (2 + p) % 4, t + p * PRI_MIN, t + p * PRI_MIN + 2, PACE_RATE, 240, 240);
      line_random();
      expect_pass("line during reload");
      line_post((1 + p) % 4, 200, PACE_RATE, 1, t + (p + 1) * PRI_MIN);
    end
    full_load(1);
    note($sformatf("reload took %0d cycles, %0d PRIs", cyc - t, (cyc - t) / PRI_MIN));
    check(cyc - t >= 3 * PRI_MIN, "reload did not span several PRIs");
    ddc_join();
    line_join();
    events_exp(2'b00, "after reload with RUN clear");
    status_exp(1, 1, 0, 0, -1, "after reload");

    // run again: stale results are gone, no false LATE
    set_ctrl(2'b11);
    line_pass(1, 200, PACE_DENSE, "first line after reload, PRI of the stale results");
    events_exp(2'b00, "line before any window since RUN");

    // first PRI after reload against the vectors of set b
    t = cyc + 10;
    ddc_pri(4, 2, t, t, PACE_RATE, 240, 240);
    wait_ready(2, 3000, "first window after reload");
    core_ticks(200);
    line_from_set(4);
    expect_file(4, "first line after reload, pri0_b");
    drive_line(2, 200, PACE_RATE, 1);
    events_exp(2'b00, "blended line after reload");

    // results are used once
    line_pass(2, 200, PACE_DENSE, "second line without a new window");
    events_exp(2'b01, "second line sets LATE");
    status_exp(1, 0, 0, 0, -1, "nothing ready after the second line");
    wr_exp(A_EVENTS, 32'h2, R_OKAY, "EVENTS write of OVERRUN only");
    events_exp(2'b01, "LATE kept by a write of 0");
    events_clear();

    // early line: before its results, then the results are kept for the next line of that PRI
    window_fast(-1, 3, 3);
    line_pass(3, 100, PACE_DENSE, "early line");
    events_exp(2'b01, "early line sets LATE");
    wait_ready(3, 4000, "window after the early line");
    line_blend(3, 3, 200, PACE_DENSE, "line after the early one");
    events_exp(2'b01, "no OVERRUN after the early line");
    events_clear();

    // RUN clear and a coefficient write drop ready results
    window_fast(-1, 0, 4);
    wait_ready(0, 4000, "window before RUN clear");
    set_ctrl(2'b10);
    core_ticks(30);
    status_exp(1, 1, 0, 0, -1, "RUN clear with results ready");
    set_coef_addr(7, 506, 0);
    coef_write(bank[0][TAP_INDEX], R_OKAY, resp);
    set_ctrl(2'b11);
    line_pass(0, 200, PACE_DENSE, "line after RUN clear and a write");
    events_exp(2'b00, "no LATE before a window since RUN");

    // every mismatched coefficient visible: weights of 0 and fractions below gate 120
    set_ctrl(2'b00);
    for (int g = 0; g < 160; g++) wv[g] = (g % 2 == 0 || g >= 120) ? 16'(rnd32() & 32'h7fff) : 16'h0000;
    load_weights(wv);
    set_ctrl(2'b11);
    t = cyc + 10;
    ddc_pri(4, 1, t, t + 1, 4, 240, 240);
    take_window(5, 1);
    wait_ready(1, 4000, "window with mismatched results");
    line_blend(5, 1, 200, PACE_RANDOM, "line with mismatched results");
    events_exp(2'b00, "after the line with mismatched results");

    // reload of set c: every lane rounds next to both limits of 16 bits, blends sit beside their rounding points
    set_ctrl(2'b00);
    full_load(2);
    set_ctrl(2'b11);
    t = cyc + 10;
    ddc_pri(5, 3, t, t + 2, 4, 240, 240);
    wait_ready(3, 3000, "window of pri0_c");
    line_from_set(5);
    expect_file(5, "line of pri0_c");
    drive_line(3, 200, PACE_DENSE, 1);
    events_exp(2'b00, "reload end");
  endtask

  // 4. lines one PRI late, a line after the next window, and mismatched PRI numbers
  task automatic test_late();
    longint t0;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    t0 = cyc + 20;
    for (int p = 0; p < 4; p++) begin
      ddc_post(p, p, t0 + p * PRI_MIN, t0 + p * PRI_MIN + 1, PACE_RATE, 240, 240);
    end
    for (int p = 0; p < 2; p++) begin
      line_random();
      expect_pass($sformatf("line of PRI %0d one PRI late", p));
      line_post(p, 200, PACE_RATE, 1, t0 + (p + 2) * PRI_MIN);
    end
    for (int p = 0; p < 2; p++) begin
      wait_until(t0 + (p + 2) * PRI_MIN + 300);
      status_exp(1, 0, -1, 1, p + 1, $sformatf("results of PRI %0d kept after a late line", p + 1));
      events_exp(2'b11, "lagging compressor sets LATE and OVERRUN");
    end
    ddc_join();
    line_join();

    // the line of PRI 3 after the window of PRI 4 completes
    core_ticks(30);
    events_clear();
    ddc_pri(0, 0, t0 + 4 * PRI_MIN, t0 + 4 * PRI_MIN + 1, PACE_RATE, 240, 240);
    take_window(4, 0);
    wait_until(t0 + 4 * PRI_MIN + 2400);
    line_pass(3, 200, PACE_RATE, "line after the next window completed");
    events_exp(2'b11, "line after the next window");
    events_clear();

    // a line with another PRI number leaves the results for their own line
    wait_ready(0, 4000, "window of PRI 4");
    line_pass(2, 120, PACE_DENSE, "line with a wrong PRI number");
    status_exp(1, 0, 0, 1, 0, "results kept after a wrong PRI number");
    line_blend(4, 0, 200, PACE_DENSE, "line of the kept results");
    events_exp(2'b01, "wrong PRI number sets LATE only");
  endtask

  // 5. PRI below the minimum, aborts and a window that ends a blended line
  task automatic test_overrun();
    longint t;
    logic [31:0] ev;
    bit cleared;
    longint tw;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_ready(0, 4000, "first window");
    line_blend(0, 0, 200, PACE_DENSE, "first line");

    // a long-pulse first sample during processing
    window_fast(-1, 1, 1);
    wait_busy("window 1");
    t = cyc + 300;
    ddc_post(-1, 2, t, t + 6, 4, 240, 240);
    wait_until(t + 30);
    status_exp(1, 0, 0, 0, -1, "processing aborted by a first sample");
    events_exp(2'b10, "abort sets OVERRUN");
    ddc_join();
    take_window(2, 2);
    wait_ready(2, 4000, "window after the abort");
    line_blend(2, 2, 200, PACE_RANDOM, "line after the abort");
    events_exp(2'b10, "abort only");
    events_clear();

    // a short-pulse first sample during processing
    window_fast(-1, 3, 3);
    wait_busy("window 3");
    t = cyc + 500;
    ddc_post(-1, 0, t + 9, t, 4, 240, 240);
    wait_until(t + 30);
    status_exp(1, 0, 0, 0, -1, "processing aborted by a short-pulse first sample");
    events_exp(2'b10, "short-pulse abort sets OVERRUN");
    ddc_join();
    take_window(4, 0);
    wait_ready(0, 4000, "window after the second abort");
    line_blend(4, 0, 200, PACE_DENSE, "line after the second abort");
    events_clear();

    // a window that completes while a blended line is below gate 160
    window_fast(-1, 1, 5);
    wait_ready(1, 4000, "window before the slow line");
    t = cyc + 10;
    tw = t + 800 + 239 * 4 + 1;
    line_random();
    expect_blend(5, tw, tw + 12, "slow line ended by a window");
    line_post(1, 200, 20, 1, t);
    ddc_pri(-1, 2, t + 800, t + 801, 4, 240, 240);
    line_join();
    check(current_cut() >= 86 && current_cut() <= 90,
          $sformatf("slow line stopped blending at gate %0d, expected near gate 88", current_cut()));
    events_exp(2'b10, "window during a blended line sets OVERRUN");
    take_window(6, 2);
    wait_ready(2, 4000, "window that ended the line");
    line_blend(6, 2, 200, PACE_DENSE, "line after the ended one");
    events_exp(2'b10, "window ended a line");

    // a write of 1 to OVERRUN around the abort that sets it: cleared only when it comes after
    cleared = 0;
    for (int i = 0; i < 8; i++) begin
      window_fast(-1, i % 4, -1);
      core_ticks(20);
      events_clear();
      t = cyc + 20;
      ddc_post(-1, (i + 1) % 4, t, t + 1, 4, 240, 240);
      wait_until(t + 2 * (i - 4) - 2);
      wr_exp(A_EVENTS, 32'h2, R_OKAY, "OVERRUN clear around an abort");
      wait_until(t + 30);
      rd(A_EVENTS, ev);
      if (ev[1] == 0) cleared = 1;
      check(ev[1] == 1 || i > 0, "OVERRUN lost to a clear written before the abort");
      check(ev[1] == 0 || !cleared, $sformatf("OVERRUN set after a clear that came later (offset %0d)", 2 * (i - 4)));
      ddc_join();
      wait_ready((i + 1) % 4, 4000, "window after the abort");
    end
    check(cleared, "no clear came after the abort");
    events_exp(2'b00, "overrun end");
  endtask

  // 6. loader refusals and acceptance
  task automatic test_loader();
    int resp;
    int refused;
    int k;
    logic [31:0] d;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);

    // RUN set: refused, nothing stored, no address advance
    set_coef_addr(1, 0, 0);
    coef_write(20'h5a5a5, R_SLVERR, resp);
    rd_exp(A_COEF_ADDR, coef_addr_value(1, 0, 0), 32'hffff_ffff, "COEF_ADDR after a refused write");
    set_weight_addr(2);
    weight_write(16'h1234, R_SLVERR, resp);
    rd_exp(A_WEIGHT_ADDR, 32'd2, 32'hffff_ffff, "WEIGHT_ADDR after a refused write");
    rd_ctrl(d);
    check(d == 3, $sformatf("CTRL %08h after refused writes", d));

    // RUN cleared in mid-PRI, new taps written as soon as they are accepted
    set_coef_addr(7, 506, 0);
    window_fast(-1, 0, 0);
    wait_busy("window 0");
    wr_exp(A_CTRL, 32'h2, R_OKAY, "CTRL RUN clear in mid-PRI");
    k = 0;
    refused = 0;
    while (k < 16) begin
      coef_write(v_taps[1][k], R_ANY, resp);
      if (resp == R_SLVERR) begin
        refused++;
        check(k == 0, "a tap write refused after an accepted one");
        rd_exp(A_COEF_ADDR, coef_addr_value(7, 506, 0), 32'hffff_ffff, "COEF_ADDR after a refused tap write");
        if (refused > 40) begin
          fail("tap writes still refused 40 times after RUN clear");
          break;
        end
      end else begin
        k++;
      end
    end
    note($sformatf("%0d tap writes refused after RUN clear in mid-PRI", refused));
    status_exp(1, 1, 0, 0, -1, "after RUN clear and reload");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after accepted writes, COEF_VALID not cleared", d));
    set_ctrl(2'b11);
    window_fast(-1, 1, 1);
    wait_ready(1, 4000, "window with the new taps");
    line_blend(1, 1, 200, PACE_DENSE, "line with the new taps");

    // domain off: refused, nothing changes
    set_ctrl(2'b00);
    power_down("loader");
    set_coef_addr(2, 3, 1);
    coef_write(20'h0f0f0, R_SLVERR, resp);
    rd_exp(A_COEF_ADDR, coef_addr_value(2, 3, 1), 32'hffff_ffff, "COEF_ADDR after a write with the domain off");
    set_weight_addr(7);
    weight_write(16'h7777, R_SLVERR, resp);
    rd_exp(A_WEIGHT_ADDR, 32'd7, 32'hffff_ffff, "WEIGHT_ADDR after a write with the domain off");
    wr_exp(A_CTRL, 32'h3, R_OKAY, "CTRL with the domain off");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h with the domain off", d));
    status_exp(0, 0, 0, 0, -1, "domain off");
    power_up("loader");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after power-up", d));

    // weight write during rst_core_n
    core_tick();
    core_reset_on();
    forget_memories();
    core_ticks(8);
    set_weight_addr(9);
    weight_write(16'h4321, R_SLVERR, resp);
    rd_exp(A_WEIGHT_ADDR, 32'd9, 32'hffff_ffff, "WEIGHT_ADDR after a write during rst_core_n");
    status_exp(0, 0, 0, 0, -1, "during rst_core_n");
    wait_until(core_rst_on + CORE_RESET_MIN);
    core_reset_off();
    wait_domain_on("after rst_core_n");
    idle_registers("after rst_core_n", 2'b00);

    // SLOT 3 and absent lanes refused with LOAD_EN high
    short_load(0);
    status_exp(1, 1, 0, 0, -1, "LOAD_EN before refused addresses");
    set_coef_addr(1, 0, 3);
    coef_write(20'hfffff, R_SLVERR, resp);
    rd_exp(A_COEF_ADDR, coef_addr_value(1, 0, 3), 32'hffff_ffff, "COEF_ADDR after SLOT 3");
    set_coef_addr(7, 0, 3);
    coef_write(20'hfffff, R_SLVERR, resp);
    for (int l = lanes; l < 7; l++) begin
      set_coef_addr(l, 0, 0);
      coef_write(20'h80200, R_SLVERR, resp);
      rd_exp(A_COEF_ADDR, coef_addr_value(l, 0, 0), 32'hffff_ffff, $sformatf("COEF_ADDR after absent lane %0d", l));
    end
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after loading", d));

    // a weight write in the first bus cycle after rst_bus_n
    bus_reset_pulse(BUS_RESET_MIN);
    weight_write(16'h2000, R_OKAY, resp);
    check(wr_accept_bcyc - bus_rst_off <= 7,
          $sformatf("write after rst_bus_n accepted %0d bus cycles after release", wr_accept_bcyc - bus_rst_off));
    rd_exp(A_WEIGHT_ADDR, 32'd1, 32'hffff_ffff, "WEIGHT_ADDR after the first write");
    rd_exp(A_COEF_ADDR, 32'd0, 32'hffff_ffff, "COEF_ADDR after rst_bus_n");
    set_ctrl(2'b11);
    window_fast(-1, 2, 2);
    wait_ready(2, 4000, "window after the refusals");
    line_blend(2, 2, 200, PACE_DENSE, "line after the refusals");
    events_exp(2'b00, "loader end");
  endtask

  // 7. power-down and power-up, requests during power-up, first PRI after reload
  // background STATUS poller that counts reads with the domain on
  bit poll_run;
  bit poll_busy;
  int poll_on;

  initial begin
    logic [31:0] st;
    poll_run = 0;
    poll_busy = 0;
    poll_on = 0;
    forever begin
      while (!poll_run) @(step_done);
      poll_busy = 1;
      rd_status(st);
      if (st[0]) poll_on++;
      poll_busy = 0;
      -> step_done;
    end
  end

  task automatic test_power();
    longint t;
    longint tf;
    logic [31:0] d;
    int resp;
    int req_at [0:4];
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_ready(0, 4000, "window before power-down");

    // power-down request in the middle of a blended line
    t = cyc + 100;
    line_random();
    expect_blend(0, t, t + 5, "line cut by a power-down");
    line_post(0, 200, PACE_DENSE, 1, t - 99);
    wait_until(t - 1);
    power_down("power-down in a line");
    line_join();
    check(current_cut() >= 98 && current_cut() <= 104,
          $sformatf("power-down ended blending at gate %0d, expected near 99", current_cut()));
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h with the domain off", d));
    status_exp(0, 0, 0, 0, -1, "domain off");
    wr_exp(A_CTRL, 32'h3, R_OKAY, "CTRL write with the domain off");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after writing 3 with the domain off", d));
    set_weight_addr(0);
    weight_write(16'h1111, R_SLVERR, resp);
    line_pass(1, 200, PACE_RANDOM, "domain off");
    window_fast(-1, 1, -1);
    core_ticks(100);
    status_exp(0, 0, 0, 0, -1, "window with the domain off");

    // power-up
    power_up("power-up");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after a power cycle", d));
    status_exp(1, 1, 0, 0, -1, "after power-up");

    // a request at several points of wake and release: pwr_ack stays low, the domain stays off
    req_at[0] = 1;
    req_at[1] = 8;
    req_at[2] = 15;
    req_at[3] = 17;
    req_at[4] = 6;
    for (int i = 0; i < 5; i++) begin
      power_down($sformatf("power-down %0d", i));
      poll_on = 0;
      poll_run = 1;
      -> step_done;
      core_ticks(6);
      pwr_rail_good = 1;
      core_ticks(4);
      pwr_req = 0;
      t = cyc;
      while (pwr_ack && cyc - t < 10) core_tick();
      tf = cyc;
      check(tf - t <= 2, $sformatf("pwr_ack fell %0d cycles after pwr_req", tf - t));
      wait_until(tf + req_at[i] - 1);
      if (i < 4) pwr_req = 1;
      else pwr_rail_good = 0;
      t = cyc;
      while (!pwr_ack && cyc - t < 20) core_tick();
      check(pwr_ack && cyc - t <= 4, $sformatf("pwr_ack %0d cycles after a request during power-up", cyc - t));
      core_ticks(30);
      poll_run = 0;
      while (poll_busy) @(step_done);
      check(poll_on == 0, $sformatf("domain read on %0d times during an interrupted power-up (%0d cycles in)",
                                    poll_on, req_at[i]));
      if (i == 4) begin
        core_ticks(5);
        pwr_rail_good = 1;
        wait_domain_on("after the rail came back");
      end else begin
        core_ticks(3);
        pwr_rail_good = 0;
        power_up($sformatf("power-up %0d", i));
      end
      rd_ctrl(d);
      check(d == 0, $sformatf("CTRL %08h after an interrupted power-up", d));
    end

    // first PRI after reload matches the vectors
    forget_memories();
    full_load(1);
    set_ctrl(2'b11);
    t = cyc + 10;
    ddc_pri(4, 2, t, t + 1, PACE_RATE, 240, 240);
    wait_ready(2, 3000, "first window after power-up");
    line_from_set(4);
    expect_file(4, "first line after power-up and reload, pri0_b");
    drive_line(2, 200, PACE_RATE, 1);
    events_exp(2'b00, "power end");
  endtask

  // 8. rst_core_n alone in traffic and at each step of the handshake
  task automatic test_core_reset();
    logic [31:0] d;
    int resp;
    longint t;
    longint tf;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_ready(0, 4000, "window 0");
    line_blend(0, 0, 180, PACE_DENSE, "line 0");
    line_pass(0, 40, PACE_DENSE, "repeated line");
    window_fast(-1, 1, 1);
    wait_ready(1, 4000, "window 1");
    window_fast(-1, 2, 2);
    core_ticks(20);
    events_exp(2'b11, "events before the reset");
    wait_ready(2, 4000, "window 2");

    // mid-line, with bus traffic during the reset and accesses in the first cycle after
    t = cyc + 90;
    line_random();
    expect_blend(2, NEVER, NEVER, "line cut by rst_core_n");
    line_post(2, 200, PACE_DENSE, 1, t - 89);
    wait_until(t - 1);
    core_tick();
    core_reset_on();
    forget_memories();
    core_ticks(6);
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h during rst_core_n", d));
    status_exp(0, 0, 0, 0, -1, "during rst_core_n");
    events_exp(2'b00, "LATE and OVERRUN cleared by rst_core_n");
    weight_write(16'h5555, R_SLVERR, resp);
    wait_until(core_rst_on + CORE_RESET_MIN);
    core_reset_off();
    ddc_post(-1, 3, cyc + 1, cyc + 1, 4, 20, 20);
    axi_read(A_STATUS, 0, 0, d, resp);
    check(resp == R_OKAY && d[0] == 0, $sformatf("STATUS %08h in the first cycle after rst_core_n", d));
    ddc_join();
    line_join();
    line_pass(1, 30, PACE_DENSE, "line after rst_core_n");
    wait_domain_on("after rst_core_n in a line");
    idle_registers("after rst_core_n in a line", 2'b00);

    // mid-PRI while samples arrive
    short_load(0);
    set_ctrl(2'b11);
    t = cyc + 10;
    ddc_post(-1, 3, t, t + 1, 4, 240, 240);
    wait_until(t + 400);
    core_reset_pulse(CORE_RESET_MIN);
    forget_memories();
    ddc_join();
    wait_domain_on("after rst_core_n in a PRI");
    core_ticks(50);
    idle_registers("after rst_core_n in a PRI", 2'b00);

    // mid-processing
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_busy("window before the reset");
    core_reset_pulse(CORE_RESET_MIN);
    forget_memories();
    wait_domain_on("after rst_core_n in processing");
    core_ticks(50);
    idle_registers("after rst_core_n in processing", 2'b00);

    // mid-write: the write completes, COEF_VALID is cleared
    set_ctrl(2'b10);
    set_coef_addr(3, 40, 0);
    axi_write_post(A_COEF_DATA, 32'h0012_0345, 4'hf, 0, 0, 0);
    while (!s_axi_wvalid) @(step_done);
    core_ticks(3);
    core_reset_on();
    forget_memories();
    core_ticks(CORE_RESET_MIN);
    core_reset_off();
    axi_write_join(resp);
    check(resp == R_OKAY || resp == R_SLVERR, $sformatf("write met by rst_core_n: response %0d", resp));
    rd(A_COEF_ADDR, d);
    check(d == coef_addr_value(3, 40, 0) || d == coef_addr_value(3, 40, 1),
          $sformatf("COEF_ADDR %08h after a write met rst_core_n", d));
    ca_slot = int'(d[1:0]);
    wait_domain_on("after rst_core_n in a write");
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after rst_core_n in a write", d));

    // each step of the handshake
    for (int step = 0; step < 8; step++) begin
      set_ctrl(2'b11);
      if (step == 7) begin
        window_fast(-1, 1, -1);
        wait_busy("window before a drain");
      end
      if (step < 4 || step == 7) begin
        core_tick();
        pwr_req = 1;
        t = cyc;
        if (step == 3) begin
          while (!pwr_ack && cyc - t < 100) core_tick();
          core_ticks(3);
          pwr_rail_good = 0;
        end else begin
          core_ticks(step == 7 ? 2 : step);
        end
      end else begin
        power_down("handshake step");
        core_ticks(5);
        pwr_rail_good = 1;
        core_ticks(3);
        pwr_req = 0;
        t = cyc;
        while (pwr_ack && cyc - t < 10) core_tick();
        tf = cyc;
        wait_until(tf + (step == 4 ? 5 : (step == 5 ? 17 : 22)));
      end
      core_reset_on();
      forget_memories();
      core_ticks(6);
      if (pwr_req && pwr_ack) pwr_rail_good = 0;
      wait_until(core_rst_on + CORE_RESET_MIN);
      core_reset_off();
      core_ticks(10);
      if (pwr_req) begin
        check(pwr_ack, $sformatf("step %0d: pwr_ack low after rst_core_n with pwr_req high", step));
        power_up($sformatf("after rst_core_n at step %0d", step));
      end else begin
        wait_domain_on($sformatf("after rst_core_n at step %0d", step));
      end
      rd_ctrl(d);
      check(d == 0, $sformatf("step %0d: CTRL %08h after rst_core_n in the handshake", step, d));
      status_exp(1, 1, 0, 0, -1, $sformatf("step %0d", step));
    end

    // works again after a reload
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 3, 3);
    wait_ready(3, 4000, "window after the resets");
    line_blend(3, 3, 200, PACE_DENSE, "line after the resets");
    events_exp(2'b00, "core_reset end");
  endtask

  // 9. rst_bus_n alone in a PRI, a line and writes
  task automatic test_bus_reset();
    logic [31:0] d;
    int resp;
    longint t;
    longint tb;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_ready(0, 4000, "window 0");
    line_pass(3, 40, PACE_DENSE, "line with a wrong PRI number");
    events_exp(2'b01, "LATE before the bus reset");

    // mid-line and mid-PRI
    t = cyc + 20;
    tb = t + 150;
    line_random();
    expect_blend(0, tb, tb + 24, "line cut by rst_bus_n");
    line_post(0, 200, 3, 1, t);
    ddc_post(-1, 1, t + 10, t + 11, 4, 240, 240);
    wait_until(tb - 1);
    core_tick();
    bus_reset_on();
    wait_until(tb + 2 * BUS_RESET_MIN);
    bus_tick();
    bus_reset_off();
    axi_read(A_EVENTS, 0, 0, d, resp);
    check(resp == R_OKAY && d == 1, $sformatf("EVENTS %08h in the first cycle after rst_bus_n, LATE not kept", d));
    check(ar_accept_bcyc - bus_rst_off <= 7,
          $sformatf("read after rst_bus_n accepted %0d bus cycles after release", ar_accept_bcyc - bus_rst_off));
    rd_ctrl(d);
    check(d == 0, $sformatf("CTRL %08h after rst_bus_n", d));
    status_exp(1, 1, 0, 0, -1, "after rst_bus_n");
    rd_exp(A_COEF_ADDR, 0, 32'hffff_ffff, "COEF_ADDR after rst_bus_n");
    rd_exp(A_WEIGHT_ADDR, 0, 32'hffff_ffff, "WEIGHT_ADDR after rst_bus_n");
    line_join();
    ddc_join();
    check(current_cut() >= 48 && current_cut() <= 60,
          $sformatf("rst_bus_n ended blending at gate %0d", current_cut()));
    core_ticks(100);
    status_exp(1, 1, 0, 0, -1, "window after rst_bus_n not processed");

    // mid-write at each bus cycle of a data write
    for (int k = 0; k < 8; k++) begin
      set_coef_addr(2, 500, 0);
      axi_write_post(A_COEF_DATA, 32'h03ff_03ff, 4'hf, 0, 0, 0);
      bus_ticks(k);
      bus_reset_on();
      bus_ticks(BUS_RESET_MIN);
      bus_reset_off();
      axi_write_join(resp);
      check(resp == R_ABORT || resp == R_OKAY, $sformatf("write met by rst_bus_n: response %0d", resp));
      forget_coef(2, 500, 0);
      forget_coef(2, 500, 1);
      if (k % 2 == 0) begin
        rd_exp(A_COEF_ADDR, 0, 32'hffff_ffff, "first read after rst_bus_n in a write");
        check(ar_accept_bcyc - bus_rst_off <= 7, "first read after rst_bus_n accepted late");
      end else begin
        weight_write(wtab[0], R_OKAY, resp);
        check(wr_accept_bcyc - bus_rst_off <= 7, "first write after rst_bus_n accepted late");
      end
    end
    rd_exp(A_COEF_ADDR, 0, 32'hffff_ffff, "COEF_ADDR after the last bus reset");
    set_ctrl(2'b11);
    window_fast(-1, 2, 2);
    wait_ready(2, 4000, "window after the bus resets");
    line_blend(2, 2, 200, PACE_DENSE, "line after the bus resets");
    events_exp(2'b01, "bus_reset end, LATE kept");
  endtask

  // 10. minimum-length resets from a random state, landing in each cycle of a loader transfer
  task automatic test_resets();
    logic [31:0] d;
    int resp;
    int kind;
    int offset;
    int gate;
    logic [1:0] ev;
    longint accepted_before;
    init_dut();
    short_load(0);
    ev = 0;
    for (int it = 0; it < 45; it++) begin
      kind = (it + seed) % 3;
      offset = it / 3 - 1;
      gate = 160 + rnd(90);
      set_weight_addr(gate);
      accepted_before = wr_accept_bcyc;
      if (rnd(2) == 1) begin
        line_random();
        line_post(rnd(4), 40 + rnd(60), PACE_RANDOM, 1'(rnd(2)), 0);
      end
      if (rnd(2) == 1) ddc_post(-1, rnd(4), cyc + 2 + rnd(4), cyc + 2 + rnd(4), 4 + rnd(3), 20 + rnd(40), 20 + rnd(40));
      axi_write_post(A_WEIGHT_DATA, rnd32() & 32'hffff, 4'hf, 0, 0, 0);
      if (offset < 0) begin
        while (!s_axi_wvalid) @(step_done);
      end else begin
        while (wr_accept_bcyc == accepted_before && wq_done != wq_seq) @(step_done);
        core_ticks(offset);
      end
      if (kind != 1) core_reset_on();
      if (kind != 0) bus_reset_on();
      core_ticks(CORE_RESET_MIN);
      if (kind != 1) core_reset_off();
      if (kind != 0) bus_reset_off();
      axi_write_join(resp);
      check(resp == R_OKAY || resp == R_SLVERR || (resp == R_ABORT && kind != 0),
            $sformatf("write met by a reset: response %0d", resp));
      line_join();
      ddc_join();
      if (kind != 1) begin
        forget_memories();
        ev = 0;
      end
      if (kind != 0) begin
        wa_gate = 0;
        ca_lane = 0;
        ca_word = 0;
        ca_slot = 0;
      end else begin
        rd(A_WEIGHT_ADDR, d);
        check(d == gate || d == (gate + 1) % 256, $sformatf("WEIGHT_ADDR %0d after rst_core_n in a write to gate %0d", d, gate));
        wa_gate = int'(d);
      end
      wait_domain_on($sformatf("reset %0d", it));
      idle_registers($sformatf("after reset %0d (kind %0d, offset %0d)", it, kind, offset), ev);
      line_pass(rnd(4), 30, PACE_DENSE, "line after a reset");
    end
    // test mode: both ports reset their domains without the synchronizers
    core_tick();
    test_mode = 1;
    core_ticks(4);
    core_reset_on();
    core_tick();
    check({rng_out_valid, rng_out_first, rng_out_pri, rng_out_i, rng_out_q} == 0,
          "rng_out not 0 one cycle after rst_core_n in test mode");
    bus_tick();
    bus_reset_on();
    bus_tick();
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "bus port active one cycle after rst_bus_n in test mode");
    core_ticks(CORE_RESET_MIN);
    bus_tick();
    core_reset_off();
    bus_reset_off();
    rd_exp(A_ID, {16'h425a, 8'h00, 8'(lanes)}, 32'hffff_ffff, "ID in test mode");
    line_pass(2, 40, PACE_DENSE, "line in test mode");
    core_tick();
    core_reset_on();
    bus_reset_on();
    core_ticks(4);
    test_mode = 0;
    core_ticks(CORE_RESET_MIN);
    bus_tick();
    core_reset_off();
    bus_reset_off();
    forget_memories();
    wait_domain_on("after test mode");
    idle_registers("after test mode", 2'b00);

    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 1, 1);
    wait_ready(1, 4000, "window after the resets");
    line_blend(1, 1, 200, PACE_DENSE, "line after the resets");
    events_exp(2'b00, "resets end");
  endtask

  // 11. register traffic of every kind at the other phase of clk_bus
  task automatic test_phase();
    logic [31:0] d;
    logic [31:0] v;
    logic [31:0] old_value;
    int resp;
    int same;
    logic [7:0] unmapped [0:8];
    init_dut();
    unmapped[0] = 8'h24;
    unmapped[1] = 8'h28;
    unmapped[2] = 8'h2c;
    unmapped[3] = 8'h30;
    unmapped[4] = 8'h40;
    unmapped[5] = 8'h7c;
    unmapped[6] = 8'h80;
    unmapped[7] = 8'hfc;
    unmapped[8] = 8'hff;

    // ID at every alias of its address
    for (int a = 8'h20; a < 8'h24; a++) rd_exp(8'(a), {16'h425a, 8'h00, 8'(lanes)}, 32'hffff_ffff, "ID alias");

    // unmapped addresses
    for (int i = 0; i < 9; i++) begin
      rd_exp(unmapped[i], 0, 32'hffff_ffff, "unmapped read");
      wr_exp(unmapped[i], 32'hffff_ffff, R_OKAY, "unmapped write");
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, 0, 2, 0, resp);
      check(resp == R_OKAY, "unmapped write with late data");
      axi_write(unmapped[i], 32'hffff_ffff, 4'hf, 2, 0, 0, resp);
      check(resp == R_OKAY, "unmapped write with late address");
      rd_exp(unmapped[i], 0, 32'hffff_ffff, "unmapped read after a write");
    end
    idle_registers("after unmapped writes", 2'b00);

    // read-only registers ignore writes
    wr_exp(A_STATUS, 32'hffff_ffff, R_ANY, "STATUS write");
    wr_exp(A_PRI_CYCLES, 32'hffff_ffff, R_ANY, "PRI_CYCLES write");
    wr_exp(A_ID, 32'h0000_0000, R_ANY, "ID write");
    idle_registers("after read-only writes", 2'b00);

    // read after write, with strobes, reserved bits and channel delays
    for (int i = 0; i < 12; i++) begin
      v = rnd32();
      axi_write(A_COEF_ADDR + 8'(rnd(4)), v, 4'(rnd32()), rnd(3), rnd(3), rnd(3), resp);
      check(resp == R_OKAY, "COEF_ADDR write");
      axi_read(A_COEF_ADDR + 8'(rnd(4)), rnd(2), rnd(3), d, resp);
      check(resp == R_OKAY && d == (v & 32'h0007_07ff), $sformatf("COEF_ADDR reads %08h after writing %08h", d, v));
      v = rnd32();
      axi_write(A_WEIGHT_ADDR, v, 4'(rnd32()), rnd(3), rnd(3), 0, resp);
      axi_read(A_WEIGHT_ADDR, 0, 0, d, resp);
      check(d == (v & 32'hff), $sformatf("WEIGHT_ADDR reads %08h after writing %08h", d, v));
    end
    wr_exp(A_CTRL, 32'hffff_fffe, R_OKAY, "CTRL with reserved bits");
    rd_ctrl(d);
    check(d == 2, $sformatf("CTRL reads %08h after writing fffffffe", d));
    wr_exp(A_CTRL, 32'h0, R_OKAY, "CTRL clear");

    // a read and a write of one register accepted together
    same = 0;
    for (int i = 0; i < 16; i++) begin
      rd(A_WEIGHT_ADDR, old_value);
      v = 32'(rnd(256));
      axi_write_post(A_WEIGHT_ADDR, v, 4'hf, i % 2, i % 3 == 2 ? 1 : 0, 0);
      axi_read(A_WEIGHT_ADDR, (i / 2) % 3, 0, d, resp);
      axi_write_join(resp);
      if (ar_accept_bcyc == wr_accept_bcyc) begin
        same++;
        check(d == old_value, $sformatf("read in the cycle of a write gave %08h, expected the old %08h", d, old_value));
      end else if (ar_accept_bcyc > wr_resp_bcyc) begin
        check(d == v, $sformatf("read after a write gave %08h, expected %08h", d, v));
      end else if (ar_accept_bcyc < wr_accept_bcyc) begin
        check(d == old_value, $sformatf("read before a write gave %08h, expected %08h", d, old_value));
      end else begin
        check(d == old_value || d == v, "read during a write");
      end
      wa_gate = int'(v);
    end
    check(same > 0, "no read was accepted in the cycle of a write to the same register");
    note($sformatf("%0d reads accepted in the cycle of a write", same));

    // auto-increment, its wraps, and the lane field
    set_coef_addr(3, 510, 2);
    coef_write(20'h00000, R_OKAY, resp);
    rd_exp(A_COEF_ADDR, coef_addr_value(3, 511, 0), 32'hffff_ffff, "COEF_ADDR after slot 2");
    set_coef_addr(3, 511, 2);
    coef_write(20'h00000, R_OKAY, resp);
    rd_exp(A_COEF_ADDR, coef_addr_value(3, 0, 0), 32'hffff_ffff, "COEF_ADDR after word 511");
    set_weight_addr(255);
    weight_write(16'h0, R_OKAY, resp);
    rd_exp(A_WEIGHT_ADDR, 0, 32'hffff_ffff, "WEIGHT_ADDR after gate 255");

    // loader, processing and W1C at this phase
    short_load(0);
    set_ctrl(2'b11);
    window_fast(-1, 0, 0);
    wait_ready(0, 4000, "phase window 0");
    read_pri_cycles("phase");
    pri_cycles_matches(win_cyc, "phase");
    line_blend(0, 0, 200, PACE_DENSE, "phase line 0");
    line_pass(0, 40, PACE_DENSE, "repeated line");
    window_fast(-1, 1, 1);
    wait_ready(1, 4000, "phase window 1");
    window_fast(-1, 2, 2);
    core_ticks(20);
    events_exp(2'b11, "LATE and OVERRUN");
    wr_exp(A_EVENTS, 32'h0, R_OKAY, "EVENTS write of 0");
    events_exp(2'b11, "EVENTS after writing 0");
    wr_exp(A_EVENTS, 32'hffff_fffd, R_OKAY, "EVENTS write of LATE");
    events_exp(2'b10, "EVENTS after clearing LATE");
    wr_exp(A_EVENTS, 32'h2, R_OKAY, "EVENTS write of OVERRUN");
    events_exp(2'b00, "EVENTS after clearing OVERRUN");
    wait_ready(2, 4000, "phase window 2");
    line_blend(2, 2, 200, PACE_RANDOM, "phase line 2");
    line_pass(2, 40, PACE_DENSE, "repeated line");
    wr_exp(A_EVENTS, 32'h2, R_OKAY, "EVENTS write of OVERRUN with LATE set");
    events_exp(2'b01, "LATE kept");
    wr_exp(A_EVENTS, 32'h1, R_OKAY, "EVENTS write of LATE");
    events_exp(2'b00, "LATE cleared");

    // resets at this phase with an access in the first cycle after
    bus_reset_pulse(BUS_RESET_MIN);
    axi_read(A_ID, 0, 0, d, resp);
    check(resp == R_OKAY && d == {16'h425a, 8'h00, 8'(lanes)}, $sformatf("ID %08h in the first cycle after rst_bus_n", d));
    check(ar_accept_bcyc - bus_rst_off <= 7, "first read after rst_bus_n accepted late");
    core_reset_pulse(CORE_RESET_MIN);
    forget_memories();
    axi_read(A_STATUS, 0, 0, d, resp);
    check(resp == R_OKAY && d[1:0] == 0, $sformatf("STATUS %08h in the first cycle after rst_core_n", d));
    wait_domain_on("phase, after rst_core_n");
    idle_registers("phase end", 2'b00);
  endtask

  // 12. window framing: stream order, extra samples, restarts, cut lines, first sample at the last result
  task automatic test_window();
    longint t;
    logic [31:0] st;
    logic [31:0] ev;
    int n;
    int outcome [0:15];
    int boundary;
    init_dut();
    short_load(0);
    set_ctrl(2'b11);

    // short-pulse stream long after the long-pulse one, and the other way round
    t = cyc + 10;
    ddc_pri(-1, 0, t, t + 700, 4, 240, 240);
    take_window(0, 0);
    wait_ready(0, 4000, "short-pulse stream late");
    read_pri_cycles("short-pulse stream late");
    pri_cycles_matches(win_cyc, "short-pulse stream late");
    line_blend(0, 0, 200, PACE_DENSE, "line, short-pulse stream late");
    t = cyc + 10;
    ddc_pri(-1, 1, t + 650, t, 4, 240, 240);
    take_window(1, 1);
    wait_ready(1, 4000, "long-pulse stream late");
    read_pri_cycles("long-pulse stream late");
    pri_cycles_matches(win_cyc, "long-pulse stream late");
    line_blend(1, 1, 200, PACE_DENSE, "line, long-pulse stream late");

    // samples after 239 are ignored
    t = cyc + 10;
    ddc_pri(-1, 2, t, t + 2, 4, 300, 290);
    take_window(2, 2);
    wait_ready(2, 4000, "window with extra samples");
    line_blend(2, 2, 200, PACE_DENSE, "line, extra samples");

    // a first sample restarts its stream
    t = cyc + 10;
    ddc_pri(-1, 1, t, t + 1, 4, 100, 150);
    t = cyc + 10;
    ddc_pri(-1, 3, t, t + 1, 4, 240, 240);
    take_window(3, 3);
    wait_ready(3, 4000, "restarted window");
    line_blend(3, 3, 200, PACE_RANDOM, "line, restarted window");
    events_exp(2'b00, "window framing");

    // RUN cleared around window complete: processing stops or never starts, nothing becomes ready
    for (int i = 0; i < 9; i++) begin
      set_ctrl(2'b11);
      t = cyc + 8;
      ddc_post(-1, i % 4, t, t + 1, 4, 240, 240);
      wait_until(t + 1 + 239 * 4 + 2 * (i - 4) - 2);
      wr_exp(A_CTRL, 32'h2, R_OKAY, "RUN clear near window complete");
      ddc_join();
      core_ticks(40);
      status_exp(1, 1, 0, 0, -1, $sformatf("RUN clear %0d cycles from window complete", 2 * (i - 4)));
    end
    events_exp(2'b00, "RUN clear near window complete");
    set_ctrl(2'b11);

    // a new first beat cuts a blended line short
    window_fast(-1, 0, 4);
    wait_ready(0, 4000, "window before a cut line");
    line_random();
    expect_blend(4, NEVER, NEVER, "line cut by a first beat");
    drive_line(0, 90, PACE_DENSE, 1);
    line_pass(0, 100, PACE_DENSE, "line that cuts the previous one");
    events_exp(2'b01, "cut line sets LATE");
    events_clear();

    // next first sample around the last result write: aborted before, kept from then on
    window_fast(-1, 1, 5);
    wait_ready(1, 4000, "window before the sweep");
    read_pri_cycles("sweep");
    n = pri_cycles_read;
    line_blend(5, 1, 200, PACE_DENSE, "line before the sweep");
    t = cyc + 10;
    ddc_pri(-1, 2, t, t, 4, 240, 240);
    boundary = -100;
    for (int i = 0; i < 13; i++) begin
      t = win_cyc + n + (i - 6);
      ddc_post(-1, (3 + i) % 4, t, t, 4, 240, 240);
      wait_until(t + 30);
      rd_status(st);
      rd(A_EVENTS, ev);
      if (st[3] && ev == 0 && !st[2]) begin
        outcome[i] = 1;
        check(st[5:4] == 2'((2 + i) % 4), $sformatf("sweep %0d: ready with PRI %0d", i, st[5:4]));
        if (boundary < -50) boundary = i - 6;
      end else if (!st[3] && ev == 2 && !st[2]) begin
        outcome[i] = 0;
        check(boundary < -50, $sformatf("sweep %0d: aborted after a later first sample completed", i));
      end else begin
        outcome[i] = 2;
        fail($sformatf("sweep %0d: STATUS %08h and EVENTS %08h are neither an abort nor ready results", i, st, ev));
      end
      ddc_join();
      core_ticks(20);
      events_clear();
    end
    note($sformatf("a first sample %0d cycles after window complete plus PRI_CYCLES no longer aborts", boundary));
    check(outcome[0] == 0 && outcome[12] == 1, "sweep did not cross the last result write");
    take_window(6, 3);
    wait_ready(3, 4000, "window after the sweep");
    line_blend(6, 3, 200, PACE_DENSE, "line after the sweep");
    events_exp(2'b00, "window end");
  endtask

  // 4, continued from test_late's end: results used by one line only, with first beats
  // in consecutive cycles
  task automatic test_once();
    longint t;
    events_clear();
    for (int p = 0; p < 2; p++) begin
      window_fast(-1, 1, p);
      wait_ready(1, 4000, "window of PRI 1");
      line_random();
      expect_blend(p, NEVER, NEVER, "one-beat line of PRI 1");
      expect_pass("one-beat line in the next cycle");
      expect_pass("line of PRI 1 two cycles after the blended one");
      t = cyc + 20;
      line_post(1, 1, PACE_DENSE, 1, t);
      line_post(p == 0 ? 0 : 1, 1, PACE_DENSE, 1, t + 1);
      line_post(1, 200, PACE_DENSE, 1, t + 2);
      line_join();
      core_ticks(20);
      status_exp(1, 0, 0, 0, 1, "results consumed by the first line");
      events_exp(2'b01, "first beats without results set LATE only");
      events_clear();
    end
  endtask
