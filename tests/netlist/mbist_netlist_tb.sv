// Memory BIST of the final netlist, started from APB or from the TAP, or with stuck bits.
module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Delays are computed from clock periods and are never zero.
  /* verilator lint_off ZERODLY */

  // RUN LENGTH
  // A run takes 25,097 cycles from mbist_active to mbist_done on the RTL of
  // design review rows 37 to 43 (25,096 before row 39's fail register).
  localparam int RUN_MIN_CYCLES   = 25088;
  localparam int RUN_MAX_CYCLES   = 27000;
  localparam int GROUP_CYCLES     = 3584;    // 14 accesses to each of 256 words
  localparam int START_CYCLES     = 4000;
  localparam int WORDS_256X256    = 256;
  localparam int WORDS_64X256     = 64;
  localparam int HISTORY          = 13;

  // CLOCKS AND RESETS
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam real TCK_PERIOD_NS   = 20.0;
  localparam real CLK_OFFSET_NS   = 0.7071;
  localparam real PCLK_OFFSET_NS  = 3.1416;
  localparam real TCK_OFFSET_NS   = 7.3891;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  APB_RESET_CYCLES  = 8;
  localparam real TAP_RESET_NS      = 20.0;

  // REGISTERS
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_TEST       = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h01C;
  localparam logic [31:0] STATUS_RESULT  = 32'h1E;    // busy, done, pass, pending
  localparam logic [31:0] STATUS_DONE    = 32'h04;
  localparam logic [31:0] STATUS_PASS    = 32'h08;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1005_1A3F;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic [11:0]  det_addr;
  logic         det_addr_valid;
  wire          det_addr_ready;
  wire  [255:0] det_data;
  wire          det_data_valid;
  wire          det_data_err;
  wire          det_symbol_done;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         tck;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  sqrd dut (.*);

  bind fakeram7_256x256 mbist_access_monitor #(.HISTORY(0)) u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeram7_64x256 mbist_access_monitor #(.HISTORY(1)) u_access_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));

  // RESULTS
  real clk_period_ns;
  int  errors = 0;
  int  checks = 0;
  int  cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("MBIST NETLIST FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endfunction

  // ==========================================================================
  // CLOCKS AND WATCHDOG
  // ==========================================================================

  initial begin : core_clock
    real edge_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.01725;
    end
    edge_ns = CLK_OFFSET_NS;
    forever begin
      #(edge_ns - $realtime);
      clk = ~clk;
      edge_ns = edge_ns + clk_period_ns / 2.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin : apb_clock
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : test_clock
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  initial begin : watchdog
    #(60000.0);
    fail("watchdog: run not finished after 60 us");
    $display("MBIST NETLIST FAIL %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // APB MASTER
  // ==========================================================================

  logic [31:0] apb_rdata;
  bit          apb_error;

  // Inputs change at the falling edge of pclk, and outputs are taken a
  // quarter period before the rising edge that uses them.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata);
    int waits;
    bit sampled_ready;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD_NS / 4.0);
      sampled_ready = apb_pready;
      apb_rdata = apb_prdata;
      apb_error = apb_pslverr;
      @(negedge pclk);
      if (sampled_ready) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB transfer to 0x%03h not completed after %0d wait states", address, waits));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (apb_error) begin
      fail($sformatf("APB transfer to 0x%03h answered with apb_pslverr", address));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    apb_access(1'b0, address, 32'h0);
    expect_equal($sformatf("%s (0x%03h under 0x%08h)", what, address, mask), 64'(apb_rdata & mask),
                 64'(expected & mask));
  endtask

  // Results cross to pclk in a status snapshot, so they are polled.
  task automatic apb_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    for (int i = 0; i < 20; i++) begin
      apb_access(1'b0, address, 32'h0);
      if ((apb_rdata & mask) == (expected & mask)) begin
        checks++;
        return;
      end
    end
    fail($sformatf("%s: 0x%03h reads 0x%08h, waited for 0x%08h under 0x%08h", what, address, apb_rdata,
                   expected, mask));
  endtask

  // ==========================================================================
  // TAP MASTER
  // ==========================================================================

  // TMS and TDI change on the falling edge, and TDO is taken a quarter
  // period after it.
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 4.0);
    tdo = tap_tdo;
    @(posedge tck);
  endtask

  // From Run-Test/Idle through one register shift back to Run-Test/Idle.
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] out;
    tap_scan(1'b1, 4, 64'(code), out);
    expect_equal("instruction register capture", 64'(out[3:0]), 64'(IR_CAPTURE));
  endtask

  task automatic tap_mbist_status(output logic [15:0] status);
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 16, 64'h0, out);
    status = out[15:0];
  endtask

  task automatic tap_mbist_start();
    logic [63:0] out;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h1, out);
  endtask

  // ==========================================================================
  // BRING-UP
  // ==========================================================================

  task automatic bring_up();
    bit          unused;
    logic [63:0] out;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #(TAP_RESET_NS + 5.0);
    trst_n = 1'b1;
    #(PCLK_PERIOD_NS * (APB_RESET_CYCLES + 2));
    presetn = 1'b1;
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
    rst_n = 1'b1;
    for (int waited = 0; !s_axis_tready; waited++) begin
      if (waited > 2000) begin
        fail("s_axis_tready still low 2000 cycles after the core reset");
        return;
      end
      @(negedge clk);
    end
    $display("netlist: s_axis_tready high at cycle %0d", cycle);
    $fflush();
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, 64'h0, out);
    expect_equal("IDCODE", 64'(out[31:0]), 64'(IDCODE_VALUE));
  endtask

  // ==========================================================================
  // ONE RUN
  // ==========================================================================

  // A run is seen at the ports as det_addr_ready low throughout, with
  // s_axis_tready low as well. With a SAIF file named, the activity is
  // recorded from the first cycle of the run and the simulation ends with it.
  task automatic watch_run(string what, string saif);
    int low_from;
    low_from = -1;
    for (int waited = 0; waited <= START_CYCLES + RUN_MAX_CYCLES; waited++) begin
      @(negedge clk);
      if (!det_addr_ready) begin
        if (low_from < 0) begin
          low_from = cycle;
          if (saif != "") begin
            $dumpfile(saif);
            $dumpvars(0, dut);
            $display("netlist: activity from %0.3f ns", $realtime);
          end
        end
        if (s_axis_tready) begin
          fail($sformatf("%s: s_axis_tready high during memory BIST", what));
          return;
        end
      end else if (low_from >= 0 && cycle - low_from > 64) begin
        $display("netlist: %s held the ports for %0d cycles", what, cycle - low_from);
        $fflush();
        if (cycle - low_from < RUN_MIN_CYCLES || cycle - low_from > RUN_MAX_CYCLES) begin
          fail($sformatf("%s: ports held for %0d cycles, expected %0d to %0d", what, cycle - low_from,
                         RUN_MIN_CYCLES, RUN_MAX_CYCLES));
        end else begin
          checks++;
        end
        if (saif != "") begin
          $display("netlist: activity to %0.3f ns", $realtime);
          finish_run();
        end
        return;
      end else begin
        low_from = -1;
      end
    end
    fail($sformatf("%s: no memory BIST run seen within %0d cycles", what, START_CYCLES));
  endtask

  // Every macro gets its complete March C+ and the groups of two follow one
  // another without overlap, so at most two macros are accessed at a time.
  function automatic void check_accesses(string what);
    int  words;
    int  reads_expected;
    int  writes_expected;
    int  group;
    real span_cycles;
    real group_first [7];
    real group_last  [7];
    if (mbist_access_pkg::strays != 0) begin
      fail($sformatf("%s: %0d accesses by a macro model whose index is unknown", what, mbist_access_pkg::strays));
    end
    for (int g = 0; g < 7; g++) begin
      group_first[g] = -1.0;
      group_last[g]  = -1.0;
    end
    for (int m = 0; m < mbist_access_pkg::MACROS; m++) begin
      words = (m == HISTORY) ? WORDS_64X256 : WORDS_256X256;
      writes_expected = 5 * words;
      reads_expected  = 9 * words;
      checks++;
      if (mbist_access_pkg::reads[m] != reads_expected || mbist_access_pkg::writes[m] != writes_expected) begin
        fail($sformatf("%s: macro %0d had %0d reads and %0d writes, expected %0d and %0d", what, m,
                       mbist_access_pkg::reads[m], mbist_access_pkg::writes[m], reads_expected, writes_expected));
        continue;
      end
      span_cycles = (mbist_access_pkg::last_ns[m] - mbist_access_pkg::first_ns[m]) / clk_period_ns;
      if (span_cycles > real'(GROUP_CYCLES)) begin
        fail($sformatf("%s: macro %0d accessed over %0.0f cycles, more than a group's %0d", what, m,
                       span_cycles, GROUP_CYCLES));
      end
      group = (m == HISTORY) ? 6 : m / 2;
      if (group_first[group] < 0.0 || mbist_access_pkg::first_ns[m] < group_first[group]) begin
        group_first[group] = mbist_access_pkg::first_ns[m];
      end
      if (mbist_access_pkg::last_ns[m] > group_last[group]) begin
        group_last[group] = mbist_access_pkg::last_ns[m];
      end
    end
    for (int g = 1; g < 7; g++) begin
      checks++;
      if (group_first[g] >= 0.0 && group_last[g - 1] >= 0.0 && group_first[g] <= group_last[g - 1]) begin
        fail($sformatf("%s: group %0d starts at %0.1f ns, before group %0d ends at %0.1f ns", what, g,
                       group_first[g], g - 1, group_last[g - 1]));
      end
    end
    for (int g = 0; g < 7; g++) begin
      $display("netlist: %s group %0d accessed from %0.1f to %0.1f ns", what, g, group_first[g], group_last[g]);
    end
  endfunction

  task automatic check_results(string what, logic [13:0] expected_fail);
    logic [15:0] status;
    logic [31:0] expected_status;
    expected_status = (expected_fail == 0) ? (STATUS_DONE | STATUS_PASS) : STATUS_DONE;
    apb_poll(REG_STATUS, STATUS_RESULT, expected_status, {what, ": STATUS"});
    apb_expect(REG_MBIST_FAIL, 32'hFFFF_FFFF, 32'(expected_fail), {what, ": MBIST_FAIL"});
    tap_mbist_status(status);
    expect_equal({what, ": MBIST_STATUS"}, 64'(status), 64'({expected_fail, expected_fail == 14'h0, 1'b1}));
    $display("netlist: %s MBIST_FAIL 0x%04h, MBIST_STATUS 0x%04h", what, apb_rdata, status);
    $fflush();
  endtask

  // ==========================================================================
  // SEQUENCE
  // ==========================================================================

  function automatic void finish_run();
    $display("netlist: %0d checks, %0d cycles", checks, cycle);
    if (checks == 0) begin
      fail("the run checked nothing");
    end
    if (errors == 0) begin
      $display("MBIST NETLIST PASS");
    end else begin
      $display("MBIST NETLIST FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // Each test is one run after its own bring-up, so the three can be
  // simulated side by side.
  initial begin : test_sequence
    string       test_name;
    string       saif;
    int          seed;
    int          factor_macro;
    int          address;
    int          data_bit;
    bit          value;
    logic [13:0] expected_fail;

    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tuser   = 1'b0;
    s_axis_tlast   = 1'b0;
    det_addr       = '0;
    det_addr_valid = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    tap_tms        = 1'b1;
    tap_tdi        = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "apb";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("saif=%s", saif)) begin
      saif = "";
    end
    void'($urandom(seed));
    $display("netlist: test %s, seed %0d, clk period %0.5f ns", test_name, seed, clk_period_ns);

    bring_up();
    if (mbist_access_pkg::monitors != 14) begin
      fail($sformatf("%0d macro models found, expected 14", mbist_access_pkg::monitors));
    end
    mbist_access_pkg::clear();

    case (test_name)
      "apb": begin
        apb_access(1'b1, REG_TEST, 32'h1);
        watch_run("APB start", saif);
        check_results("APB start", 14'h0);
        check_accesses("APB start");
      end

      "tap": begin
        tap_mbist_start();
        watch_run("TAP start", "");
        check_results("TAP start", 14'h0);
        check_accesses("TAP start");
      end

      // One factor store macro and the history macro, each with one bit of
      // one word stuck, must show in MBIST_FAIL and nowhere else.
      "stuck": begin
        factor_macro = $urandom_range(12, 0);
        address  = $urandom_range(WORDS_256X256 - 1, 0);
        data_bit = $urandom_range(255, 0);
        value    = 1'($urandom_range(1, 0));
        $display("netlist: stuck bit in macro %0d, word %0d, bit %0d at %0b", factor_macro, address, data_bit, value);
        sqrd_sram_fault_pkg::set_stuck(factor_macro, address, data_bit, value);
        address  = $urandom_range(WORDS_64X256 - 1, 0);
        data_bit = $urandom_range(255, 0);
        value    = 1'($urandom_range(1, 0));
        $display("netlist: stuck bit in macro %0d, word %0d, bit %0d at %0b", HISTORY, address, data_bit, value);
        sqrd_sram_fault_pkg::set_stuck(HISTORY, address, data_bit, value);
        expected_fail = (14'h1 << factor_macro) | (14'h1 << HISTORY);
        apb_access(1'b1, REG_TEST, 32'h1);
        watch_run("APB start with stuck bits", "");
        check_results("APB start with stuck bits", expected_fail);
        check_accesses("APB start with stuck bits");
      end

      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
