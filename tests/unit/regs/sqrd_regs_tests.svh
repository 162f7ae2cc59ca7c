  // MONITORS
  int pull_done_count = 0;
  int active_rises    = 0;

  always @(posedge clk) begin
    if (cfg_pull_done) begin
      pull_done_count++;
    end
    if (mbist_active && !active_last && core_rst_n && core_reset_seen) begin
      active_rises++;
    end
  end

  // MBIST results load from zero in the cycle before done rises, so a
  // reader that samples them under done sees one run's results.
  logic        pass_back1 = 1'b0;
  logic        pass_back2 = 1'b0;
  logic [13:0] fail_back1 = 14'd0;
  logic [13:0] fail_back2 = 14'd0;
  logic        done_back1 = 1'b0;
  int          results_published = 0;

  always @(posedge clk) begin
    if (core_rst_n && core_reset_seen && mbist_done && !done_back1) begin
      results_published++;
      check(mbist_pass === pass_back1 && mbist_fail === fail_back1,
            $sformatf("results changed as done rose: pass %0d fail 0x%04h, a cycle before %0d 0x%04h",
                      mbist_pass, mbist_fail, pass_back1, fail_back1));
      check(pass_back2 === 1'b0 && fail_back2 === 14'd0,
            $sformatf("results set two cycles before done: pass %0d fail 0x%04h", pass_back2, fail_back2));
      check(mbist_pass === (mbist_fail == 14'd0), "mbist_pass disagrees with mbist_fail");
    end
    pass_back2 = pass_back1;
    fail_back2 = fail_back1;
    pass_back1 = mbist_pass;
    fail_back1 = mbist_fail;
    done_back1 = mbist_done;
  end

  // apb_irq follows EVENTS and IRQ_ENABLE in the same cycle.
  always @(posedge pclk) begin
    #0.5;
    if (apb_rst_n && apb_reset_seen) begin
      check(apb_irq == |(u_apb.events & u_apb.irq_enable), "apb_irq differs from EVENTS and IRQ_ENABLE");
    end
  end

  // A W1C clear that meets a captured event leaves the bit set.
  int set_wins_met    = 0;
  int set_wins_missed = 0;

  always @(posedge pclk) begin
    logic met;
    if (apb_rst_n && apb_reset_seen && u_apb.complete && u_apb.target_events && apb_pwdata[2]) begin
      met = u_apb.capture && u_apb.status_events[2];
      #0.5;
      check(u_apb.events[2] == met, $sformatf("EVENTS[2] is %0d after a clear, capture met %0d", u_apb.events[2], met));
      if (met) begin
        set_wins_met++;
      end else begin
        set_wins_missed++;
      end
    end
  end

  // The holding copy changes only while the acknowledge is low, and the
  // acknowledge never rises at the same edge. Every pull takes the holding copy as it
  // stands at the capture.
  logic       ack_last       = 1'b0;
  logic [8:0] hold_band_last;
  logic [8:0] captured_band;
  logic       captured       = 1'b0;

  always @(posedge pclk) begin
    if (apb_rst_n && apb_reset_seen && apb_reset_last == 1'b0) begin
      #0.5;
      if (hold_band != hold_band_last) begin
        check(!ack_last && !cfg_ack, "holding copy changed while the acknowledge was high");
      end
    end
    #0.5;
    ack_last       = cfg_ack;
    hold_band_last = hold_band;
  end

  always @(posedge clk) begin
    if (captured && core_rst_n) begin
      check(cfg_band == captured_band, $sformatf("pull loaded %0d, holding copy was %0d", cfg_band, captured_band));
    end
    captured      = core_rst_n && core_reset_seen && u_core.pull_capture;
    captured_band = hold_band;
  end

  // Qualified data must have settled well before the edge that samples it.
  // A zero-delay simulation captures a late change cleanly, so the time
  // since the last change is checked instead.
  realtime snapshot_changed = 0.0;
  realtime holding_changed  = 0.0;
  realtime snapshot_margin  = 1.0e9;
  realtime holding_margin   = 1.0e9;

  logic [34:0] snapshot_last;
  logic [10:0] holding_last;

  always @(posedge clk) begin
    #0.05;
    if ({u_core.status_flags, u_core.status_fail, u_core.status_symbols} !== snapshot_last) begin
      snapshot_changed = $realtime;
      snapshot_last    = {u_core.status_flags, u_core.status_fail, u_core.status_symbols};
    end
  end

  always @(posedge pclk) begin
    #0.05;
    if ({hold_band, hold_r_shift} !== holding_last) begin
      holding_changed = $realtime;
      holding_last    = {hold_band, hold_r_shift};
    end
  end

  always @(posedge pclk) begin
    if (apb_rst_n === 1'b1 && apb_reset_seen && u_apb.capture) begin
      if ($realtime - snapshot_changed < snapshot_margin) begin
        snapshot_margin = $realtime - snapshot_changed;
      end
      check($realtime - snapshot_changed >= 8.0,
            $sformatf("status snapshot changed %0.3f ns before its capture", $realtime - snapshot_changed));
    end
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && core_reset_seen && u_core.pull_capture) begin
      if ($realtime - holding_changed < holding_margin) begin
        holding_margin = $realtime - holding_changed;
      end
      check($realtime - holding_changed >= 8.0,
            $sformatf("holding copy changed %0.3f ns before the pull sampled it", $realtime - holding_changed));
    end
  end

  // While a reset sweep runs, SYMBOLS may show only the value before the reset or zero.
  logic        symbols_watch = 1'b0;
  logic [15:0] symbols_before;

  always @(posedge pclk) begin
    if (symbols_watch) begin
      check(u_apb.mirror_symbols == symbols_before || u_apb.mirror_symbols == 16'd0,
            $sformatf("SYMBOLS mirror torn: 0x%04h", u_apb.mirror_symbols));
    end
  end

  // REGISTER ACCESS
  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    int          waits;
    logic [11:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_SYMBOLS};
    logic [11:0] undefined [7] = '{12'h024, 12'h028, 12'h100, 12'hffc, 12'h002, 12'h005, 12'h013};
    logic [31:0] refused   [5] = '{32'd0, 32'd274, 32'd511, 32'h0001_0005, 32'hffff_ffff};

    // reset values
    apb_expect(ADDR_ID, 32'h5152_0001);
    apb_expect(ADDR_BAND, 32'd273);
    apb_expect(ADDR_SCALE, 32'd0);
    apb_expect(ADDR_STATUS, 32'h20);
    apb_expect(ADDR_EVENTS, 32'd0);
    apb_expect(ADDR_IRQ_ENABLE, 32'd0);
    apb_expect(ADDR_TEST, 32'd0);
    apb_expect(ADDR_MBIST_FAIL, 32'd0);
    apb_expect(ADDR_SYMBOLS, 32'd0);

    // read and write
    apb_write(ADDR_BAND, 32'd1, 1'b0);
    apb_expect(ADDR_BAND, 32'd1);
    apb_write(ADDR_BAND, 32'd273, 1'b0);
    apb_expect(ADDR_BAND, 32'd273);
    apb_write(ADDR_BAND, 32'd100, 1'b0);
    apb_expect(ADDR_BAND, 32'd100);
    for (int value = 0; value < 4; value++) begin
      apb_write(ADDR_SCALE, 32'(value), 1'b0);
      apb_expect(ADDR_SCALE, 32'(value));
    end
    apb_write(ADDR_SCALE, 32'hffff_fffe, 1'b0);
    apb_expect(ADDR_SCALE, 32'd2);
    apb_write(ADDR_IRQ_ENABLE, 32'hffff_ffff, 1'b0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1f);
    apb_write(ADDR_IRQ_ENABLE, 32'h0a, 1'b0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0a);
    apb_write(ADDR_TEST, 32'hffff_fffe, 1'b0);
    apb_expect(ADDR_TEST, 32'd0);

    // refused band values
    foreach (refused[i]) begin
      apb_write(ADDR_BAND, refused[i], 1'b1);
      apb_expect(ADDR_BAND, 32'd100);
    end

    // read-only registers
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hffff_ffff, 1'b1);
    end
    apb_expect(ADDR_ID, 32'h5152_0001);
    apb_expect(ADDR_STATUS, 32'h20);
    apb_expect(ADDR_MBIST_FAIL, 32'd0);
    apb_expect(ADDR_SYMBOLS, 32'd0);

    // undefined and unaligned addresses
    foreach (undefined[i]) begin
      apb_access(undefined[i], 1'b0, 32'd0, data, error, waits);
      check(error && data == 32'd0 && waits == 0, $sformatf("read of undefined 0x%03h: pslverr %0d data 0x%08h",
                                                           undefined[i], error, data));
      apb_write(undefined[i], 32'hffff_ffff, 1'b1);
    end

    // nothing else moved
    apb_expect(ADDR_BAND, 32'd100);
    apb_expect(ADDR_SCALE, 32'd2);
    apb_expect(ADDR_EVENTS, 32'd0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0a);
    apb_expect(ADDR_TEST, 32'd0);
    check(!apb_irq, "apb_irq without events");
    check(active_rises == 0, "a register access started MBIST");

    // the holding copy reaches the core only by a pull
    apb_access(ADDR_BAND, 1'b1, 32'd55, data, error, waits);
    check(!error && waits == 0, "write with no pull open had wait states");
    check(cfg_band == 9'd273 && cfg_r_shift == 2'd0, "the core copy changed without a pull");
    pull();
    check(cfg_band == 9'd55 && cfg_r_shift == 2'd2, $sformatf("pulled %0d/%0d", cfg_band, cfg_r_shift));
  endtask

  // CONFIGURATION PULL
  task automatic test_pull();
    logic [31:0] data;
    logic        error;
    int          waits [3];
    realtime     done_time;
    realtime     write_time;
    int          stretched;
    int          count;
    logic [8:0]  old_band;
    logic [8:0]  new_band;

    apb_write(ADDR_BAND, 32'd100, 1'b0);
    apb_write(ADDR_SCALE, 32'd2, 1'b0);
    check(cfg_band == 9'd273, "the core copy changed without a pull");
    pull();
    check(cfg_band == 9'd100 && cfg_r_shift == 2'd2, "first pull");
    status_settle();
    apb_expect(ADDR_STATUS, 32'h20);

    // STATUS[0] while a pull is open
    fork
      pull();
      begin
        wait (u_apb.cfg_req_sync);
        apb_access(ADDR_STATUS, 1'b0, 32'd0, data, error, waits[0]);
        check(data[0] && !error, "STATUS[0] low during an open pull");
      end
    join
    status_settle();
    apb_expect(ADDR_STATUS, 32'h20);

    // back-to-back writes 20 ns apart during a pull
    fork
      begin
        pull();
        done_time = $realtime;
      end
      begin
        wait (u_apb.cfg_req_sync);
        apb_access(ADDR_BAND, 1'b1, 32'd50, data, error, waits[0]);
        write_time = $realtime;
        apb_access(ADDR_SCALE, 1'b1, 32'd1, data, error, waits[1]);
        apb_access(ADDR_BAND, 1'b1, 32'd60, data, error, waits[2]);
      end
    join
    $display("back-to-back writes during a pull: %0d, %0d, %0d wait states", waits[0], waits[1], waits[2]);
    check(waits[0] > 0, "write during an open pull was not stretched");
    check(waits[1] == 0 && waits[2] == 0, "writes after the pull were stretched");
    check(write_time > done_time, "stretched write completed before the pull");
    check(cfg_band == 9'd100 && cfg_r_shift == 2'd2, $sformatf("pull saw %0d/%0d, expected the old values",
                                                                 cfg_band, cfg_r_shift));
    pull();
    check(cfg_band == 9'd60 && cfg_r_shift == 2'd1, $sformatf("next pull saw %0d/%0d", cfg_band, cfg_r_shift));

    // writes against pulls at every offset
    stretched = 0;
    for (int offset = 0; offset < 90; offset++) begin
      old_band = cfg_band;
      new_band = 9'(1 + (offset * 3) % 273);
      fork
        pull();
        begin
          wait_clk(offset);
          apb_access(ADDR_BAND, 1'b1, 32'(new_band), data, error, waits[0]);
          if (waits[0] > 0) begin
            stretched++;
          end
        end
      join
      check(cfg_band == old_band || cfg_band == new_band, $sformatf("offset %0d: pulled %0d, neither %0d nor %0d",
                                                              offset, cfg_band, old_band, new_band));
      pull();
      check(cfg_band == new_band, $sformatf("offset %0d: later pull saw %0d", offset, cfg_band));
    end
    $display("writes stretched in the offset sweep: %0d of 90", stretched);
    check(stretched > 5, "offset sweep never met an open pull");

    // requests while a pull is open are served by it
    wait_clk(2);
    count = pull_done_count;
    @(posedge clk);
    #0.1;
    cfg_pull_req = 1'b1;
    @(posedge clk);
    #0.1;
    cfg_pull_req = 1'b0;
    wait_clk(3);
    #0.1;
    cfg_pull_req = 1'b1;
    @(posedge clk);
    #0.1;
    cfg_pull_req = 1'b0;
    wait_clk(400);
    check(pull_done_count == count + 1, $sformatf("%0d pulls for two requests in one open pull",
                                                  pull_done_count - count));
  endtask

  // STATUS CROSSING
  task automatic test_status();
    realtime start;
    real     latency;
    real     worst;

    // SYMBOLS and its latency
    worst = 0.0;
    for (int i = 0; i < 40; i++) begin
      wait_clk($urandom % 37);
      @(posedge clk);
      #0.1;
      ev_symbol_done = 1'b1;
      @(posedge clk);
      start = $realtime;
      #0.1;
      ev_symbol_done = 1'b0;
      wait (u_apb.mirror_symbols == 16'(i + 1));
      latency = ($realtime - start) / 10.0;
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("SYMBOLS latency: worst %0.2f pclk cycles over 40 events", worst);
    check(worst <= 8.0, "status took more than eight pclk cycles");
    apb_expect(ADDR_SYMBOLS, 32'd40);

    // SYMBOLS wraps
    @(posedge clk);
    #0.1;
    ev_symbol_done = 1'b1;
    wait_clk(65536 - 40 + 3);
    #0.1;
    ev_symbol_done = 1'b0;
    status_settle();
    apb_expect(ADDR_SYMBOLS, 32'd3);

    // EVENTS and IRQ
    apb_expect(ADDR_EVENTS, 32'h01);
    apb_write(ADDR_EVENTS, 32'h01, 1'b0);
    apb_expect(ADDR_EVENTS, 32'h00);
    pulse_events(4'b0010, 1);
    status_settle();
    apb_expect(ADDR_EVENTS, 32'h02);
    check(!apb_irq, "apb_irq with the event disabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h02, 1'b0);
    @(posedge pclk);
    check(apb_irq, "apb_irq low with an enabled event");
    apb_write(ADDR_EVENTS, 32'h02, 1'b0);
    @(posedge pclk);
    check(!apb_irq, "apb_irq high after the clear");
    pulse_events(4'b1100, 1);
    status_settle();
    apb_expect(ADDR_EVENTS, 32'h0c);
    apb_write(ADDR_IRQ_ENABLE, 32'h04, 1'b0);
    @(posedge pclk);
    check(apb_irq, "apb_irq low with singular enabled");
    apb_write(ADDR_EVENTS, 32'h04, 1'b0);
    apb_expect(ADDR_EVENTS, 32'h08);
    check(!apb_irq, "apb_irq high with only a disabled event");
    apb_write(ADDR_IRQ_ENABLE, 32'h1f, 1'b0);
    @(posedge pclk);
    check(apb_irq, "apb_irq low with every event enabled");
    apb_write(ADDR_EVENTS, 32'h1f, 1'b0);
    apb_expect(ADDR_EVENTS, 32'h00);
    check(!apb_irq, "apb_irq high with no events");

    // set wins over a clear in the same cycle
    @(posedge clk);
    #0.1;
    ev_singular = 1'b1;
    status_settle();
    for (int i = 0; i < 30; i++) begin
      apb_write(ADDR_EVENTS, 32'h04, 1'b0);
    end
    @(posedge clk);
    #0.1;
    ev_singular = 1'b0;
    status_settle();
    apb_write(ADDR_EVENTS, 32'h04, 1'b0);
    apb_expect(ADDR_EVENTS, 32'h00);
    $display("W1C clears: %0d met a capture, %0d did not", set_wins_met, set_wins_missed);
    check(set_wins_met > 0 && set_wins_missed > 0, "set-wins case not reached");
  endtask

  // APB RESET ALONE
  task automatic test_reset_apb();
    realtime     done_time;
    realtime     release_time;
    logic [31:0] data;
    logic        error;
    int          waits;

    apb_write(ADDR_BAND, 32'd100, 1'b0);
    apb_write(ADDR_SCALE, 32'd3, 1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h1f, 1'b0);
    pull();
    pulse_events(4'b0001, 5);
    status_settle();
    apb_expect(ADDR_EVENTS, 32'h01);
    check(apb_irq, "apb_irq low before the reset");

    // reset in the middle of status traffic; the core keeps its copy
    fork
      pulse_events(4'b0000, 20);
      reset_apb(8);
    join
    check(cfg_band == 9'd100 && cfg_r_shift == 2'd3, "the core lost its copy on an APB reset");
    check(!apb_irq, "apb_irq high after the APB reset");

    // access in the first cycle after the reset
    @(posedge apb_rst_n);
    #1;
    apb_last_completion = $realtime - 1.0;
    apb_access(ADDR_ID, 1'b0, 32'd0, data, error, waits);
    check(data == 32'h5152_0001 && !error && waits == 0, "read in the first cycle after the APB reset");
    apb_expect(ADDR_BAND, 32'd273);
    apb_expect(ADDR_SCALE, 32'd0);
    apb_expect(ADDR_EVENTS, 32'd0);
    apb_expect(ADDR_IRQ_ENABLE, 32'd0);
    apb_expect(ADDR_TEST, 32'd0);
    status_settle();
    apb_expect(ADDR_SYMBOLS, 32'd5);
    apb_expect(ADDR_STATUS, 32'h20);
    check(cfg_band == 9'd100, "the core copy changed without a pull");

    // a pull opened during the reset is answered after release with the reset values
    apb_write(ADDR_BAND, 32'd77, 1'b0);
    @(posedge pclk);
    #2;
    presetn_pin = 1'b0;
    wait (!apb_rst_n);
    fork
      begin
        pull();
        done_time = $realtime;
      end
      begin
        wait_clk(50);
        check(cfg_req && !cfg_ack, "pull answered during the APB reset");
        wait_pclk(8);
        #2;
        presetn_pin  = 1'b1;
        release_time = $realtime;
      end
    join
    check(cfg_band == 9'd273 && cfg_r_shift == 2'd0, $sformatf("pull across the APB reset saw %0d/%0d",
                                                                cfg_band, cfg_r_shift));
    check(done_time > release_time, "pull ended before the reset was released");

    // a transfer started during the reset waits and completes after release
    wait_pclk(4);
    @(posedge pclk);
    #2;
    presetn_pin = 1'b0;
    wait (!apb_rst_n);
    fork
      begin
        apb_access(ADDR_BAND, 1'b1, 32'd88, data, error, waits);
        done_time = $realtime;
      end
      begin
        wait_pclk(8);
        #2;
        presetn_pin  = 1'b1;
        release_time = $realtime;
      end
    join
    check(!error && waits >= 8 && done_time > release_time, $sformatf("write across the reset: %0d wait states", waits));
    apb_expect(ADDR_BAND, 32'd88);
    pull();
    check(cfg_band == 9'd88, $sformatf("write across the reset: pulled %0d", cfg_band));
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    int count;
    int rises;

    apb_write(ADDR_BAND, 32'd100, 1'b0);
    apb_write(ADDR_SCALE, 32'd1, 1'b0);
    pull();
    pulse_events(4'b0001, 5);
    apb_start_mbist();
    wait_run_done(RUN_CYCLES + 100);
    status_settle();
    apb_expect(ADDR_STATUS, 32'h2c);
    apb_expect(ADDR_EVENTS, 32'h11);
    apb_expect(ADDR_SYMBOLS, 32'd5);

    // reset in mid-traffic, TEST[0] left high
    count = pull_done_count;
    rises = active_rises;
    fork
      pulse_events(4'b1000, 30);
      begin
        wait_clk(7);
        reset_core(16);

        // requests in the first cycle after the reset
        @(posedge core_rst_n);
        #0.1;
        ev_stream_err = 1'b1;
        cfg_pull_req  = 1'b1;
        @(posedge clk);
        #0.1;
        ev_stream_err = 1'b0;
        cfg_pull_req  = 1'b0;
      end
    join
    wait (cfg_valid);
    check(cfg_band == 9'd100 && cfg_r_shift == 2'd1, "configuration not pulled again after the core reset");
    wait_clk(500);
    check(pull_done_count == count + 1, $sformatf("%0d pulls after the core reset", pull_done_count - count));
    status_settle();
    apb_expect(ADDR_SYMBOLS, 32'd0);
    apb_expect(ADDR_STATUS, 32'h20);
    apb_expect(ADDR_MBIST_FAIL, 32'd0);
    apb_expect(ADDR_EVENTS, 32'h1b);
    apb_expect(ADDR_BAND, 32'd100);
    apb_expect(ADDR_TEST, 32'd1);
    wait_clk(2000);
    check(active_rises == rises, "a start bit left high across the core reset started a run");
  endtask

  // RESET SWEEPS
  // Each reset is placed in every cycle of a transfer between the clocks.
  task automatic test_reset_sweep();
    int         symbols;
    logic [8:0] band;
    int         guard;

    // core reset across a configuration pull
    for (int offset = 0; offset < 64; offset++) begin
      band = 9'(2 + offset * 4);
      apb_write(ADDR_BAND, 32'(band), 1'b0);
      @(posedge clk);
      #0.1;
      cfg_pull_req = 1'b1;
      @(posedge clk);
      #0.1;
      cfg_pull_req = 1'b0;
      wait_clk(offset);
      reset_core(16);
      wait (core_rst_n);
      guard = 0;
      while (!(cfg_valid && !cfg_req && !u_apb.pull_open) && guard < 3000) begin
        @(posedge clk);
        guard++;
      end
      check(cfg_valid && cfg_band == band, $sformatf("core reset at %0d: pulled %0d, expected %0d",
                                                     offset, cfg_band, band));
    end

    // core reset across a status transfer
    symbols = 0;
    for (int offset = 0; offset < 40; offset++) begin
      @(posedge clk);
      #0.1;
      ev_symbol_done = 1'b1;
      wait_clk(255);
      #0.1;
      ev_symbol_done = 1'b0;
      status_settle();
      apb_write(ADDR_EVENTS, 32'h1f, 1'b0);
      status_settle();
      apb_expect(ADDR_SYMBOLS, 32'(symbols + 255));
      apb_expect(ADDR_EVENTS, 32'd0);
      symbols_before = 16'(symbols + 255);
      symbols_watch  = 1'b1;
      @(status_req);
      wait_clk(offset);
      reset_core(16);
      wait (cfg_valid);
      status_settle();
      symbols_watch = 1'b0;
      apb_expect(ADDR_SYMBOLS, 32'd0);
      apb_expect(ADDR_EVENTS, 32'd0);
      apb_expect(ADDR_STATUS, 32'h20);
      pulse_events(4'b0001, 3);
      status_settle();
      apb_expect(ADDR_SYMBOLS, 32'd3);
      apb_expect(ADDR_EVENTS, 32'h01);
      apb_write(ADDR_EVENTS, 32'h1f, 1'b0);
      symbols = 3;
    end

    // Core reset around the capture of an event that software then clears.
    // Only a transfer that leaves status_ack high can be captured a second
    // time after the reset, so the event is repeated until it rides one.
    for (int step = 0; step < 20; step++) begin
      do begin
        apb_write(ADDR_EVENTS, 32'h1f, 1'b0);
        status_settle();
        wait_clk($urandom % 40);
        pulse_events(4'b0100, 1);
        @(posedge pclk);
        #0.5;
        while (!(u_apb.capture && u_apb.status_events[2])) begin
          @(posedge pclk);
          #0.5;
        end
      end while (!status_req);
      fork
        apb_write(ADDR_EVENTS, 32'h04, 1'b0);
        begin
          #(9.5 - 0.5 * step);
          rst_n_pin = 1'b0;
          wait_clk(16);
          #0.2;
          rst_n_pin = 1'b1;
        end
      join
      wait (cfg_valid);
      status_settle();
      apb_expect(ADDR_EVENTS, 32'd0);
    end

    // APB reset across a configuration pull
    for (int offset = 0; offset < 12; offset++) begin
      band = 9'(5 + offset * 7);
      apb_write(ADDR_BAND, 32'(band), 1'b0);
      fork
        pull();
        begin
          wait (u_apb.cfg_req_sync);
          wait_pclk(offset);
          reset_apb(8);
        end
      join
      check(cfg_band == band || cfg_band == 9'd273, $sformatf("APB reset at %0d: pulled %0d", offset, cfg_band));
      wait (apb_rst_n);
      apb_expect(ADDR_BAND, 32'd273);
      pull();
      check(cfg_band == 9'd273, $sformatf("APB reset at %0d: next pull saw %0d", offset, cfg_band));
    end

    // APB reset across a status transfer
    symbols = 0;
    for (int offset = 0; offset < 8; offset++) begin
      pulse_events(4'b0001, 1);
      status_settle();
      @(status_ack);
      wait_clk(offset * 3);
      reset_apb(8);
      wait (apb_rst_n);
      status_settle();
      apb_expect(ADDR_EVENTS, 32'd0);
      symbols = symbols + 1;
      apb_expect(ADDR_SYMBOLS, 32'(symbols));
      pulse_events(4'b0100, 1);
      status_settle();
      apb_expect(ADDR_EVENTS, 32'h04);
    end

    // both resets together
    for (int offset = 0; offset < 12; offset++) begin
      band = 9'(9 + offset * 5);
      apb_write(ADDR_BAND, 32'(band), 1'b0);
      fork
        pull();
        begin
          wait (u_apb.cfg_req_sync);
          wait_pclk(offset % 6);
          wait_clk(offset);
          rst_n_pin   = 1'b0;
          presetn_pin = 1'b0;
          wait_pclk(8);
          #2;
          rst_n_pin   = 1'b1;
          presetn_pin = 1'b1;
        end
      join
      wait (cfg_valid && apb_rst_n);
      guard = 0;
      while (!(!cfg_req && !u_apb.pull_open) && guard < 3000) begin
        @(posedge clk);
        guard++;
      end
      check(cfg_band == 9'd273 && cfg_r_shift == 2'd0, $sformatf("both resets at %0d: pulled %0d", offset, cfg_band));
      status_settle();
      apb_expect(ADDR_SYMBOLS, 32'd0);
      apb_expect(ADDR_EVENTS, 32'd0);
      apb_expect(ADDR_STATUS, 32'h20);
    end
  endtask

  // TEST ACCESS PORT
  task automatic check_bypass(input string label);
    logic [31:0] out;
    tap_scan(1'b0, 8, 32'hb3, out);
    check(out[7:0] == 8'h66, $sformatf("%s: bypass shifted out 0x%02h", label, out[7:0]));
  endtask

  task automatic test_tap();
    logic [31:0] out;
    logic [3:0]  unknown [6] = '{4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1010, 4'b1110};

    tap_idle(2);

    // IDCODE after reset, with no instruction scan
    tap_scan(1'b0, 32, 32'h0, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE after reset 0x%08h", out));

    // instruction capture and BYPASS
    tap_instruction(IR_BYPASS);
    check_bypass("BYPASS");
    foreach (unknown[i]) begin
      tap_instruction(unknown[i]);
      check_bypass($sformatf("code 0b%04b", unknown[i]));
    end

    // IDCODE by instruction, captured again on every scan
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, 32'hffff_ffff, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE 0x%08h", out));
    tap_scan(1'b0, 32, 32'h0, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE second scan 0x%08h", out));

    // MBIST status before any run
    tap_instruction(IR_MBIST_STATUS);
    check(!tap_mbist_owned, "MBIST_STATUS took ownership");
    tap_scan(1'b0, 16, 32'hffff, out);
    check(out[15:0] == 16'h0000, $sformatf("MBIST_STATUS before a run 0x%04h", out[15:0]));

    // MBIST_CTRL owns MBIST and captures the start bit
    tap_instruction(IR_MBIST_CTRL);
    check(tap_mbist_owned, "MBIST_CTRL did not take ownership");
    tap_scan(1'b0, 1, 32'h0, out);
    check(out[0] == 1'b0 && !tap_mbist_start, "MBIST_CTRL start bit");

    // Test-Logic-Reset by TMS
    tap_logic_reset();
    check(!tap_mbist_owned && u_tap.instruction == IR_IDCODE, "TMS reset did not restore IDCODE");
    tap_scan(1'b0, 32, 32'h0, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE after TMS reset 0x%08h", out));
    check(active_rises == 0, "TAP test started MBIST");
  endtask

  task automatic test_tap_reset();
    logic [31:0] out;
    logic        unused;

    // a TAP start, then trst_n with tck stopped low
    tap_idle(2);
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, out);
    wait (mbist_active);
    check(tap_mbist_start && tap_mbist_owned, "TAP start level");
    #7;
    trst_n = 1'b0;
    #20;
    check(!tap_mbist_start && !tap_mbist_owned, "trst_n with tck stopped left the start bit or ownership");
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && u_tap.instruction == IR_IDCODE, "trst_n with tck stopped");
    trst_n = 1'b1;

    // the run in progress completes
    check(mbist_active, "trst_n stopped the run");
    wait_run_done(RUN_CYCLES + 100);
    check(mbist_pass && mbist_fail == 14'd0, "run across trst_n failed");
    tap_idle(2);
    tap_scan(1'b0, 32, 32'h0, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE after trst_n 0x%08h", out));

    // trst_n in the middle of a data scan, tck stopped high
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    check(u_tap.state == u_tap.SHIFT_DR, "bench did not reach Shift-DR");
    tck = 1'b1;
    #5;
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    #5;
    tck = 1'b0;
    #10;
    check(u_tap.state == u_tap.TEST_LOGIC_RESET, "trst_n with tck stopped high");
    tap_idle(1);
    tap_scan(1'b0, 32, 32'h0, out);
    check(out == 32'h1005_1a3f, $sformatf("IDCODE after the second trst_n 0x%08h", out));
  endtask

  // MEMORY BIST
  task automatic test_mbist_apb();
    int          base [14];
    int          start_cycles;
    longint      written;
    logic [31:0] data;

    // a run from the APB test register
    foreach (base[m]) begin
      base[m] = accesses[m];
    end
    apb_write(ADDR_TEST, 32'd0, 1'b0);
    apb_write(ADDR_TEST, 32'd1, 1'b0);
    written = clk_count;
    wait (mbist_active);
    start_cycles = int'(clk_count - written);
    $display("TEST write to mbist_active: %0d clk cycles", start_cycles);
    status_settle();
    apb_read(ADDR_STATUS, data);
    check(data[1] && !data[2] && !data[3], $sformatf("STATUS during a run 0x%02h", data));
    wait_run_done(RUN_CYCLES + 100);
    $display("mbist run: %0d cycles from mbist_active to done", run_cycles);
    check(run_cycles == RUN_CYCLES, $sformatf("run took %0d cycles, expected %0d", run_cycles, RUN_CYCLES));
    check(mbist_clears == 1, $sformatf("%0d mbist_clear pulses", mbist_clears));
    for (int m = 0; m < 14; m++) begin
      check(accesses[m] - base[m] == 14 * (m == 13 ? 64 : 256), $sformatf("macro %0d: %0d accesses", m, accesses[m] - base[m]));
    end
    status_settle();
    apb_expect(ADDR_STATUS, 32'h2c);
    apb_expect(ADDR_MBIST_FAIL, 32'd0);
    apb_expect(ADDR_EVENTS, 32'h10);

    // a second edge gives a second run
    apb_write(ADDR_TEST, 32'd0, 1'b0);
    apb_write(ADDR_TEST, 32'd1, 1'b0);
    wait (!mbist_done);
    status_settle();
    apb_read(ADDR_STATUS, data);
    check(!data[2] && !data[3], "done or pass still set after a new request");
    wait_run_done(RUN_CYCLES + 100);
    check(mbist_pass && active_rises == 2 && mbist_clears == 2, "second run");

    // a level held high starts nothing more
    wait_clk(3000);
    check(active_rises == 2, "TEST held high started another run");
  endtask

  task automatic run_and_expect(input logic [13:0] expected, input string label);
    apb_start_mbist();
    wait (mbist_active);
    wait_run_done(RUN_CYCLES + 100);
    check(mbist_fail == expected && mbist_pass == (expected == 14'd0),
          $sformatf("%s: fail 0x%04h pass %0d, expected 0x%04h", label, mbist_fail, mbist_pass, expected));
    status_settle();
    apb_expect(ADDR_MBIST_FAIL, 32'(expected));
    apb_expect(ADDR_STATUS, expected == 14'd0 ? 32'h2c : 32'h24);
  endtask

  task automatic test_mbist_stuck();
    run_and_expect(14'h0000, "no fault");
    set_stuck(5, 17, 200, 1'b1);
    run_and_expect(14'h0020, "macro 5 bit stuck at 1");
    clear_stuck();
    set_stuck(13, 63, 0, 1'b0);
    set_stuck(0, 255, 255, 1'b0);
    set_stuck(12, 0, 128, 1'b1);
    run_and_expect(14'h3001, "macros 0, 12 and 13");
    clear_stuck();
    set_stuck(13, 0, 7, 1'b1);
    run_and_expect(14'h2000, "history word 0");
    clear_stuck();
    set_stuck(7, 128, 64, 1'b0);
    run_and_expect(14'h0080, "macro 7 bit stuck at 0");
    clear_stuck();
    run_and_expect(14'h0000, "faults removed");
  endtask

  task automatic test_mbist_tap();
    logic [31:0] out;
    int          rises;

    tap_idle(2);
    tap_instruction(IR_MBIST_CTRL);
    wait_clk(10);

    // APB starts are ignored while the TAP owns MBIST
    apb_start_mbist();
    wait_clk(300);
    check(!mbist_active && !mbist_pending && active_rises == 0, "APB start accepted while the TAP owns MBIST");

    // a TAP start, results through MBIST_STATUS
    tap_scan(1'b0, 1, 32'h1, out);
    wait_run_done(RUN_CYCLES + 2000);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 16, 32'h0, out);
    check(out[15:0] == 16'h0003, $sformatf("MBIST_STATUS after a good run 0x%04h", out[15:0]));

    // a fault, and a second TAP start
    set_stuck(9, 100, 31, 1'b1);
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h0, out);
    check(out[0] == 1'b1, "MBIST_CTRL did not capture the start bit");
    tap_scan(1'b0, 1, 32'h1, out);
    wait (mbist_active);
    wait_run_done(RUN_CYCLES + 2000);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 16, 32'h0, out);
    check(out[15:0] == 16'h0801, $sformatf("MBIST_STATUS with macro 9 failing 0x%04h", out[15:0]));
    status_settle();
    apb_expect(ADDR_MBIST_FAIL, 32'h0200);

    // ownership released, APB starts work again
    clear_stuck();
    rises = active_rises;
    tap_instruction(IR_BYPASS);
    wait_clk(10);
    apb_start_mbist();
    wait (mbist_active);
    wait_run_done(RUN_CYCLES + 100);
    check(active_rises == rises + 1 && mbist_pass, "APB start after the TAP released MBIST");
  endtask

  task automatic test_mbist_held();
    logic [31:0] out;
    int          rises;
    int          clears;

    // held while the engine is busy
    engine_idle = 1'b0;
    apb_start_mbist();
    wait_clk(2000);
    check(!mbist_active && mbist_pending, "request not held while the engine was busy");
    status_settle();
    apb_expect(ADDR_STATUS, 32'h30);
    engine_idle = 1'b1;
    wait_clk(10);
    check(mbist_active && !mbist_pending, "held request did not start once idle");
    wait_run_done(RUN_CYCLES + 100);
    check(mbist_pass && active_rises == 1, "held run");

    // a request during a run starts a second run after it
    rises  = active_rises;
    clears = clear_count;
    apb_start_mbist();
    wait (mbist_active);
    wait_clk(5000);
    apb_write(ADDR_TEST, 32'd0, 1'b0);
    apb_write(ADDR_TEST, 32'd1, 1'b0);
    wait_clk(20);
    check(mbist_pending && mbist_active, "request during a run not held");
    wait_run_done(2 * RUN_CYCLES + 100);
    check(active_rises == rises + 1 && clear_count == clears + 2,
          $sformatf("back-to-back runs: %0d activations, %0d clears", active_rises - rises, clear_count - clears));
    check(mbist_pass, "second run of the pair");

    // done and pass clear when a request is seen
    engine_idle = 1'b0;
    apb_write(ADDR_TEST, 32'd0, 1'b0);
    apb_write(ADDR_TEST, 32'd1, 1'b0);
    wait (mbist_pending);
    check(!mbist_done, "done not cleared by the request");
    @(posedge clk);
    #0.1;
    check(!mbist_pass, "pass not cleared one cycle after done");
    engine_idle = 1'b1;
    wait_run_done(RUN_CYCLES + 100);

    // TAP start level left high across a core reset
    tap_idle(2);
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, out);
    wait (mbist_active);
    wait_run_done(RUN_CYCLES + 2000);
    rises = active_rises;
    reset_core(16);
    wait_clk(3000);
    check(active_rises == rises && !mbist_done && !mbist_pass, "TAP start level high across a core reset");

    // core reset during a run
    tap_scan(1'b0, 1, 32'h0, out);
    tap_scan(1'b0, 1, 32'h1, out);
    wait (mbist_active);
    wait_clk(4000);
    reset_core(16);
    wait (core_rst_n);
    wait_clk(3000);
    check(!mbist_active && !mbist_done && !mbist_pass && mbist_fail == 14'd0, "core reset during a run");
    status_settle();
    apb_expect(ADDR_STATUS, 32'h20);
    tap_scan(1'b0, 1, 32'h0, out);
    tap_scan(1'b0, 1, 32'h1, out);
    wait (mbist_active);
    wait_run_done(RUN_CYCLES + 2000);
    check(mbist_pass, "run after the core reset");
  endtask

  // A fault that only the last read of a run can see: the stuck bit is
  // set once the command before it has left, in word 0, which no other
  // command of the run's end touches. It must still reach the results.
  task automatic late_fault(input int macro, input logic [13:0] expected);
    int published;
    clear_stuck();
    published = results_published;
    apb_start_mbist();
    wait (mbist_active);
    wait (command_index == MARCH_COMMANDS - 1);
    @(negedge clk);
    check(bist_valid && !bist_we && bist_addr_south == 8'd0 && bist_addr == 6'd0 && bist_sel[macro],
          "the last command is not a read of word 0");
    set_stuck(macro, 0, 100 + macro, 1'b1);
    wait_run_done(RUN_CYCLES + 100);
    check(mbist_fail == expected && !mbist_pass,
          $sformatf("fault in the last read of macro %0d: fail 0x%04h pass %0d", macro, mbist_fail, mbist_pass));
    check(results_published == published + 1, "results not published once");
    status_settle();
    apb_expect(ADDR_MBIST_FAIL, 32'(expected));
    clear_stuck();
  endtask

  task automatic test_mbist_late();
    late_fault(12, 14'h1000);
    late_fault(13, 14'h2000);
    run_and_expect(14'h0000, "late faults removed");
  endtask

  // FOUR-STATE CHECK
  // Run under Icarus, where every flop starts unknown: no output of the four
  // units may stay unknown once the resets have acted.
  task automatic test_xcheck();
    logic [31:0] data;
    logic [63:0] apb_side;
    logic [63:0] core_side;
    logic [63:0] mbist_side;
    logic [2:0]  tap_side;
    apb_side   = {apb_prdata, apb_pready, apb_pslverr, apb_irq, cfg_ack, hold_band, hold_r_shift, status_req, test_start};
    core_side  = {cfg_pull_done, cfg_valid, cfg_band, cfg_r_shift, cfg_req, status_ack, status_flags, status_fail,
                  status_symbols, status_events};
    mbist_side = {mbist_active, mbist_clear, mbist_done, mbist_pass, mbist_fail, mbist_pending, ev_mbist_done,
                  bist_sel, bist_valid, bist_we, bist_addr, bist_addr_north, bist_addr_south, bist_data,
                  bist_data_north, bist_data_south, bist_clear};
    tap_side   = {tap_tdo, tap_mbist_start, tap_mbist_owned};
    check(!$isunknown(apb_side), $sformatf("unknown APB-side output after reset: %b", apb_side));
    check(!$isunknown(core_side), $sformatf("unknown core_cfg output after reset: %b", core_side));
    check(!$isunknown(mbist_side), $sformatf("unknown MBIST output after reset: %b", mbist_side));
    check(!$isunknown(tap_side), $sformatf("unknown TAP output after reset: %b", tap_side));
    apb_expect(ADDR_STATUS, 32'h20);
    apb_read(ADDR_EVENTS, data);
    check(!$isunknown(data), "unknown EVENTS after reset");
    tap_idle(3);
    check(!$isunknown(tap_tdo), "unknown tdo in Run-Test/Idle");
  endtask
