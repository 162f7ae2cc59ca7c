`timescale 1ns/1ps
// Unit bench of the APB registers, the configuration and status crossings, the TAP and memory BIST.
module sqrd_regs_tb;

  localparam int MARCH_COMMANDS = 7 * 14 * 256;
  localparam int RUN_CYCLES     = MARCH_COMMANDS + 9;   // active rise to done

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_BAND       = 12'h004;
  localparam logic [11:0] ADDR_SCALE      = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00c;
  localparam logic [11:0] ADDR_EVENTS     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_TEST       = 12'h018;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h01c;
  localparam logic [11:0] ADDR_SYMBOLS    = 12'h020;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // CLOCKS AND RESET PINS
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;
  logic rst_n_pin   = 1'b0;
  logic presetn_pin = 1'b0;
  logic trst_n      = 1'b1;

  real pclk_phase;

  always #0.508625 clk = !clk;

  initial begin
    pclk_phase = 0.5 + 9.0 * ($urandom % 1000) / 1000.0;
    #(pclk_phase);
    forever #5 pclk = !pclk;
  end

  // APB AND TEST PINS
  logic [11:0] apb_paddr   = 12'd0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;

  // CONTROL PLANE STAND-IN
  logic cfg_pull_req   = 1'b0;
  logic ev_symbol_done = 1'b0;
  logic ev_stream_err  = 1'b0;
  logic ev_singular    = 1'b0;
  logic ev_saturated   = 1'b0;
  logic engine_idle    = 1'b1;

  // UNITS
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        cfg_req;
  logic        cfg_ack;
  logic [8:0]  hold_band;
  logic [1:0]  hold_r_shift;
  logic        status_req;
  logic        status_ack;
  logic [4:0]  status_flags;
  logic [13:0] status_fail;
  logic [15:0] status_symbols;
  logic [4:0]  status_events;
  logic        test_start;
  logic        cfg_pull_done;
  logic        cfg_valid;
  logic [8:0]  cfg_band;
  logic [1:0]  cfg_r_shift;
  logic        tap_mbist_start;
  logic        tap_mbist_owned;
  logic        mbist_active;
  logic        mbist_clear;
  logic        mbist_done;
  logic        mbist_pass;
  logic [13:0] mbist_fail;
  logic        mbist_pending;
  logic        ev_mbist_done;
  logic [13:0] bist_sel;
  logic        bist_valid;
  logic        bist_we;
  logic [5:0]  bist_addr;          // history
  logic [7:0]  bist_addr_north;
  logic [7:0]  bist_addr_south;
  logic        bist_data;          // history
  logic        bist_data_north;
  logic        bist_data_south;
  logic        bist_clear;
  logic [13:0] bist_fail;

  sqrd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .rst_n     (core_rst_n)
  );

  sqrd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn_pin),
    .rst_n     (apb_rst_n)
  );

  sqrd_apb_regs u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .cg_test        (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .hold_band      (hold_band),
    .hold_r_shift   (hold_r_shift),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .status_flags   (status_flags),
    .status_fail    (status_fail),
    .status_symbols (status_symbols),
    .status_events  (status_events),
    .test_start     (test_start)
  );

  sqrd_core_cfg u_core (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test        (1'b0),
    .cfg_pull_req   (cfg_pull_req),
    .cfg_pull_done  (cfg_pull_done),
    .cfg_valid      (cfg_valid),
    .cfg_band       (cfg_band),
    .cfg_r_shift    (cfg_r_shift),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .hold_band      (hold_band),
    .hold_r_shift   (hold_r_shift),
    .ev_symbol_done (ev_symbol_done),
    .ev_stream_err  (ev_stream_err),
    .ev_singular    (ev_singular),
    .ev_saturated   (ev_saturated),
    .ev_mbist_done  (ev_mbist_done),
    .mbist_active   (mbist_active),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_pending  (mbist_pending),
    .mbist_fail     (mbist_fail),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .status_flags   (status_flags),
    .status_fail    (status_fail),
    .status_symbols (status_symbols),
    .status_events  (status_events)
  );

  sqrd_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .mbist_start (tap_mbist_start),
    .mbist_owned (tap_mbist_owned),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .mbist_fail  (mbist_fail)
  );

  sqrd_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test       (1'b0),
    .tap_start     (tap_mbist_start),
    .tap_owned     (tap_mbist_owned),
    .apb_start     (test_start),
    .engine_idle   (engine_idle),
    .mbist_active  (mbist_active),
    .mbist_clear   (mbist_clear),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_fail    (mbist_fail),
    .mbist_pending (mbist_pending),
    .ev_mbist_done (ev_mbist_done),
    .bist_sel      (bist_sel),
    .bist_valid    (bist_valid),
    .bist_we       (bist_we),
    .bist_addr       (bist_addr),
    .bist_addr_north (bist_addr_north),
    .bist_addr_south (bist_addr_south),
    .bist_data       (bist_data),
    .bist_data_north (bist_data_north),
    .bist_data_south (bist_data_south),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // MEMORY STAND-INS
  // Macros 0 to 6 take the north copies of the address and data bit, 7 to
  // 12 the south copies and the history its own.
  logic       stuck_enable  [14];
  logic [7:0] stuck_address [14];
  logic [7:0] stuck_bit     [14];
  logic       stuck_value   [14];
  int         accesses      [14];

  for (genvar m = 0; m < 14; m++) begin : g_memory
    logic [7:0] model_addr;
    logic       model_data;

    if (m == 13) begin : g_history
      assign model_addr = {2'b00, bist_addr};
      assign model_data = bist_data;
    end else if (m < 7) begin : g_north
      assign model_addr = bist_addr_north;
      assign model_data = bist_data_north;
    end else begin : g_south
      assign model_addr = bist_addr_south;
      assign model_data = bist_data_south;
    end

    bist_memory_model #(
      .WORDS (m == 13 ? 64 : 256)
    ) u_memory (
      .clk           (clk),
      .bist_sel      (bist_sel[m]),
      .bist_valid    (bist_valid),
      .bist_we       (bist_we),
      .bist_addr     (model_addr),
      .bist_data     (model_data),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m]),
      .stuck_enable  (stuck_enable[m]),
      .stuck_address (stuck_address[m]),
      .stuck_bit     (stuck_bit[m]),
      .stuck_value   (stuck_value[m]),
      .accesses      (accesses[m])
    );
  end

  // CHECKS
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Monitors start once each reset has acted, because the reset
  // synchronizers themselves start at random.
  logic core_reset_seen = 1'b0;
  logic apb_reset_seen  = 1'b0;
  logic core_reset_last = 1'b0;
  logic apb_reset_last  = 1'b0;

  always @(posedge clk) begin
    core_reset_seen <= core_reset_seen || core_rst_n === 1'b0;
    core_reset_last <= core_rst_n === 1'b0;
  end

  always @(posedge pclk) begin
    apb_reset_seen <= apb_reset_seen || apb_rst_n === 1'b0;
    apb_reset_last <= apb_rst_n === 1'b0;
  end

  // No port accepts a transfer while its logic is in reset.
  always @(posedge pclk) begin
    if (!apb_rst_n && apb_reset_last) begin
      check(!apb_pready, "apb_pready high during APB reset");
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n && core_reset_last) begin
      check(!mbist_active && !cfg_valid && !bist_valid && bist_sel == 14'd0,
            $sformatf("core outputs during core reset: active %0d valid %0d bist %0d sel %04h",
                      mbist_active, cfg_valid, bist_valid, bist_sel));
    end
  end

  // APB MASTER
  realtime apb_last_completion = -1.0;

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    if ($realtime != apb_last_completion + 1.0) begin
      @(posedge pclk);
      #1;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        check(0, "APB transfer never completed");
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_last_completion = $realtime - 1.0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic        error;
    int          waits;
    apb_access(address, 1'b1, data, unused, error, waits);
    check(error == expect_error, $sformatf("write 0x%03h = 0x%08h: pslverr %0d", address, data, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    apb_access(address, 1'b0, 32'd0, data, error, waits);
    check(!error && waits == 0, $sformatf("read 0x%03h: pslverr %0d, %0d wait states", address, error, waits));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    check(data == expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Waits until the status mirrors have been refreshed twice.
  task automatic status_settle();
    wait_pclk(12);
  endtask

  // CONTROL PLANE TASKS
  // Events are {saturated, singular, stream error, symbol done}.
  task automatic pulse_events(input logic [3:0] which, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      {ev_saturated, ev_singular, ev_stream_err, ev_symbol_done} = which;
      @(posedge clk);
      #0.1;
      {ev_saturated, ev_singular, ev_stream_err, ev_symbol_done} = 4'd0;
    end
  endtask

  task automatic pull();
    int cycles;
    @(posedge clk);
    #0.1;
    cfg_pull_req = 1'b1;
    @(posedge clk);
    #0.1;
    cfg_pull_req = 1'b0;
    cycles = 0;
    while (!cfg_pull_done && cycles < 2000) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(cfg_pull_done, "configuration pull never completed");
  endtask

  // RESETS
  task automatic reset_all();
    #1;
    rst_n_pin   = 1'b0;
    presetn_pin = 1'b0;
    trst_n      = 1'b0;
    wait_pclk(8);
    #3;
    trst_n      = 1'b1;
    rst_n_pin   = 1'b1;
    presetn_pin = 1'b1;
    wait (cfg_valid);
    status_settle();
  endtask

  task automatic reset_core(input int cycles);
    @(posedge clk);
    #0.2;
    rst_n_pin = 1'b0;
    wait_clk(cycles);
    #0.2;
    rst_n_pin = 1'b1;
  endtask

  task automatic reset_apb(input int cycles);
    @(posedge pclk);
    #2;
    presetn_pin = 1'b0;
    wait_pclk(cycles);
    #2;
    presetn_pin = 1'b1;
  endtask

  // JTAG MASTER
  // tdo is sampled just before the rising edge, as a tester does.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #5;
    tdo = tap_tdo;
    #5;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic tap_scan(input logic instruction_scan, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    logic tdo;
    data_out = 32'd0;
    tck_cycle(1'b1, 1'b0, unused);
    if (instruction_scan) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, instruction}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("IR captured 0b%04b", captured[3:0]));
  endtask

  // MARCH MONITOR
  // Every command on the BIST bus is compared with the March C+ sequence.
  int      command_index = 0;
  int      clear_count   = 0;
  int      mbist_clears  = 0;
  int      run_cycles    = 0;
  int      runs_finished = 0;
  longint  active_start  = 0;
  longint  clk_count     = 0;
  logic    active_last   = 1'b0;

  task automatic expected_command(input int index, output logic [13:0] sel, output logic we,
                                 output logic [7:0] address, output logic data);
    int group;
    int rest;
    int element;
    int step;
    int operation;
    int count;
    logic background;
    group = index / 3584;
    rest  = index % 3584;
    if (rest < 256) begin
      element = 0;
      step    = rest;
    end else if (rest < 256 + 4 * 768) begin
      element = 1 + (rest - 256) / 768;
      step    = (rest - 256) % 768;
    end else begin
      element = 5;
      step    = rest - 256 - 4 * 768;
    end
    if (element == 0 || element == 5) begin
      count     = step;
      operation = 0;
    end else begin
      count     = step / 3;
      operation = step % 3;
    end
    address    = (element >= 3) ? 8'(255 - count) : 8'(count);
    background = element == 2 || element == 4;
    we         = element == 0 || operation == 1;
    data       = (operation == 0) ? background : !background;
    sel        = 14'd0;
    if (group < 6) begin
      sel[2 * group]     = 1'b1;
      sel[2 * group + 1] = 1'b1;
    end else begin
      sel[12] = 1'b1;
      sel[13] = address < 8'd64;
    end
  endtask

  always @(posedge clk) begin
    logic [13:0] sel;
    logic        we;
    logic [7:0]  address;
    logic        data;
    clk_count++;
    if (!core_rst_n || !core_reset_seen) begin
      command_index = 0;
    end else begin
      if (bist_clear) begin
        clear_count++;
        check(bist_sel == 14'h3fff && !bist_valid, "bist_clear without every macro selected");
        check(command_index == 0 || command_index == MARCH_COMMANDS, "bist_clear in the middle of a run");
        command_index = 0;
      end
      if (bist_valid) begin
        expected_command(command_index, sel, we, address, data);
        check(mbist_active, "BIST command outside a run");
        check(bist_sel == sel && bist_we == we && bist_addr_north == address && bist_data_north == data,
              $sformatf("command %0d: sel %04h we %0d addr %0d data %0d, expected sel %04h we %0d addr %0d data %0d",
                        command_index, bist_sel, bist_we, bist_addr_north, bist_data_north, sel, we, address, data));
        check(bist_addr_south == address && bist_data_south == data,
              $sformatf("command %0d: south copies addr %0d data %0d, expected %0d %0d",
                        command_index, bist_addr_south, bist_data_south, address, data));
        check(bist_addr == address[5:0] && bist_data == data,
              $sformatf("command %0d: history copies addr %0d data %0d, expected %0d %0d",
                        command_index, bist_addr, bist_data, address[5:0], data));
        command_index++;
      end else if (!bist_clear) begin
        check(bist_sel == 14'd0, "macros selected while the bus is idle");
      end
      if (!mbist_active) begin
        check(!bist_valid && !bist_clear && !mbist_clear, "BIST bus or clear active while not running");
      end
      if (mbist_clear) begin
        mbist_clears++;
      end
      if (mbist_active && !active_last) begin
        active_start = clk_count;
      end
      if (mbist_done && !mbist_active && active_last) begin
        run_cycles = int'(clk_count - active_start);
        runs_finished++;
        check(command_index == MARCH_COMMANDS, $sformatf("run ended after %0d commands", command_index));
      end
      check(!(mbist_done && mbist_active), "done high during a run");
    end
    active_last = mbist_active && core_rst_n && core_reset_seen;
  end

  task automatic set_stuck(input int macro, input int address, input int bit_index, input logic value);
    stuck_enable[macro]  = 1'b1;
    stuck_address[macro] = 8'(address);
    stuck_bit[macro]     = 8'(bit_index);
    stuck_value[macro]   = value;
  endtask

  task automatic clear_stuck();
    for (int m = 0; m < 14; m++) begin
      stuck_enable[m]  = 1'b0;
      stuck_address[m] = 8'd0;
      stuck_bit[m]     = 8'd0;
      stuck_value[m]   = 1'b0;
    end
  endtask

  task automatic wait_run_done(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!(mbist_done && !mbist_active) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    @(posedge clk);
    #0.1;
    check(mbist_done && !mbist_active, $sformatf("MBIST run did not finish: state %0d group %0d element %0d count %0d, %0d commands",
                                               u_mbist.state, u_mbist.group, u_mbist.element, u_mbist.count, command_index));
  endtask

  task automatic apb_start_mbist();
    apb_write(ADDR_TEST, 32'd0, 1'b0);
    apb_write(ADDR_TEST, 32'd1, 1'b0);
  endtask

  // TESTS
  `include "sqrd_regs_tests.svh"

  string test_name;

  initial begin
    clear_stuck();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    $display("test %s, pclk phase %0.3f ns", test_name, pclk_phase);
    reset_all();
    if (test_name == "registers") begin
      test_registers();
    end else if (test_name == "pull") begin
      test_pull();
    end else if (test_name == "status") begin
      test_status();
    end else if (test_name == "reset_apb") begin
      test_reset_apb();
    end else if (test_name == "reset_core") begin
      test_reset_core();
    end else if (test_name == "reset_sweep") begin
      test_reset_sweep();
    end else if (test_name == "tap") begin
      test_tap();
    end else if (test_name == "tap_reset") begin
      test_tap_reset();
    end else if (test_name == "mbist_apb") begin
      test_mbist_apb();
    end else if (test_name == "mbist_stuck") begin
      test_mbist_stuck();
    end else if (test_name == "mbist_tap") begin
      test_mbist_tap();
    end else if (test_name == "mbist_held") begin
      test_mbist_held();
    end else if (test_name == "mbist_late") begin
      test_mbist_late();
    end else if (test_name == "xcheck") begin
      test_xcheck();
    end else begin
      check(0, {"unknown test ", test_name});
    end
    wait_clk(10);
    $display("settling before capture: status %0.3f ns, configuration %0.3f ns", snapshot_margin, holding_margin);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
