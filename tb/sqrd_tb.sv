// Top-level testbench of the sorted QR engine, written from its specification.
module sqrd_tb #(
  parameter int LANES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  // Delays are computed from clock periods and are never zero.
  /* verilator lint_off ZERODLY */

  // SIZES
  localparam int TONES_PER_RB     = 12;
  localparam int BEATS_PER_TONE   = 2;
  localparam int BAND_TONES       = 3276;
  localparam int ADDRESSES        = 4096;
  localparam int MAX_BEATS        = 32768;
  localparam int MAX_WORDS        = 16384;
  localparam int MAX_SYMBOLS      = 64;
  localparam int READ_LATENCY     = 4;
  localparam int TURN_CYCLES      = 32;
  localparam int ROUND_CYCLES     = 384;
  localparam int MBIST_MIN_CYCLES = 25088;    // seven groups, 14 accesses to each of 256 words
  localparam int MBIST_MAX_CYCLES = 27000;

  // RESET LENGTHS
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CONFIG_WAIT_EDGES = 34;   // earliest release (edge 2) plus the wait before the pull
  localparam int  APB_RESET_CYCLES  = 8;
  localparam real TAP_RESET_NS      = 20.0;

  // CLOCKS
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real CLK_OFFSET_NS  = 0.7071;
  localparam real PCLK_OFFSET_NS = 3.1416;
  localparam real TCK_OFFSET_NS  = 7.3891;

  // REGISTERS
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_BAND       = 12'h004;
  localparam logic [11:0] REG_SCALE      = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_EVENTS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_TEST       = 12'h018;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h01C;
  localparam logic [11:0] REG_SYMBOLS    = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h5152_0001;
  localparam int          BAND_RESET     = 273;

  localparam logic [31:0] STATUS_PULL_OPEN  = 32'h01;
  localparam logic [31:0] STATUS_BUSY       = 32'h02;
  localparam logic [31:0] STATUS_DONE       = 32'h04;
  localparam logic [31:0] STATUS_PASS       = 32'h08;
  localparam logic [31:0] STATUS_PENDING    = 32'h10;
  localparam logic [31:0] STATUS_CONFIGURED = 32'h20;

  localparam logic [31:0] EVENT_SYMBOL_DONE  = 32'h01;
  localparam logic [31:0] EVENT_STREAM_ERROR = 32'h02;
  localparam logic [31:0] EVENT_SINGULAR     = 32'h04;
  localparam logic [31:0] EVENT_SATURATED    = 32'h08;
  localparam logic [31:0] EVENT_MBIST_DONE   = 32'h10;

  // TAP
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1005_1A3F;

  // PACKED WORD STATUS BITS
  localparam int WORD_FULL      = 250;
  localparam int WORD_SINGULAR  = 251;
  localparam int WORD_SATURATED = 252;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic [11:0]  det_addr;
  logic         det_addr_valid;
  logic         det_addr_ready;
  logic [255:0] det_data;
  logic         det_data_valid;
  logic         det_data_err;
  logic         det_symbol_done;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         tck;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Sign-off builds the bench with the design's own parameters, so LANES
  // reaches the design only in builds that define BENCH_LANES (make
  // bench-lanes).
`ifdef BENCH_LANES
  sqrd #(
    .LANES (LANES)
  ) dut (
`else
  sqrd dut (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .det_addr        (det_addr),
    .det_addr_valid  (det_addr_valid),
    .det_addr_ready  (det_addr_ready),
    .det_data        (det_data),
    .det_data_valid  (det_data_valid),
    .det_data_err    (det_data_err),
    .det_symbol_done (det_symbol_done),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .tck             (tck),
    .trst_n          (trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN OPTIONS AND RESULTS
  string test_name;
  int    seed = 0;
  real   clk_period_ns;
  real   watchdog_ns;
  int    errors = 0;
  int    checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= 30) begin
      $display("BENCH FAIL too many errors, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("%0.3f ns: %s", $realtime, what);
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

  bit tck_enable = 1'b1;

  // The period comes from a plusarg. Edges sit on the exact real grid and are
  // rounded to the picosecond, so the mean period is exact.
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

  initial begin : apb_clock
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // The test clock stops only in its low phase.
  initial begin : test_clock
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_enable || tck) begin
        tck = ~tck;
      end
    end
  end

  initial begin : watchdog
    watchdog_ns = 1.0e6;
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        $finish;
      end
    end
  end

  // ==========================================================================
  // TEST CASES
  // ==========================================================================

  // Beats are {tlast, tuser, tdata}. Bit 259 and bit 256 of a word mark lines
  // that the file did not fill.
  logic [259:0] beat_memory   [MAX_BEATS];
  logic [256:0] word_memory   [MAX_WORDS];
  logic [31:0]  config_memory [MAX_SYMBOLS];
  int           beats_loaded = 0;
  int           words_loaded = 0;

  int    symbol_count = 0;
  int    symbol_band      [MAX_SYMBOLS];
  int    symbol_shift     [MAX_SYMBOLS];
  int    symbol_beat_base [MAX_SYMBOLS];
  int    symbol_word_base [MAX_SYMBOLS];
  string symbol_case      [MAX_SYMBOLS];

  function automatic int symbol_beats(int symbol);
    return symbol_band[symbol] * TONES_PER_RB * BEATS_PER_TONE;
  endfunction

  function automatic int symbol_tones(int symbol);
    return symbol_band[symbol] * TONES_PER_RB;
  endfunction

  function automatic logic [255:0] expected_word(int symbol, int address);
    return word_memory[symbol_word_base[symbol] + address][255:0];
  endfunction

  function automatic bit symbol_covers(int symbol, int address);
    return address < symbol_tones(symbol);
  endfunction

  // Appends every symbol of one case to the schedule and returns the first.
  task automatic load_case(string name, output int first);
    string directory;
    int    lines;
    int    beat_base;
    int    word_base;
    directory = {"tests/cases/", name};
    first = symbol_count;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      config_memory[i] = 32'hFFFF_FFFF;
    end
    for (int i = beats_loaded; i < MAX_BEATS; i++) begin
      beat_memory[i] = {1'b1, 259'd0};
    end
    for (int i = words_loaded; i < MAX_WORDS; i++) begin
      word_memory[i] = {1'b1, 256'd0};
    end
    $readmemh({directory, "/config.hex"}, config_memory);
    $readmemh({directory, "/beats.hex"}, beat_memory, beats_loaded);
    $readmemh({directory, "/expected.hex"}, word_memory, words_loaded);

    lines = 0;
    while (lines < MAX_SYMBOLS && config_memory[lines] != 32'hFFFF_FFFF) begin
      lines++;
    end
    if (lines == 0) begin
      fail($sformatf("case %s: no symbol in config.hex", name));
      return;
    end

    beat_base = beats_loaded;
    word_base = words_loaded;
    for (int i = 0; i < lines; i++) begin
      int symbol;
      symbol = symbol_count;
      symbol_count++;
      symbol_band[symbol]      = int'(config_memory[i][15:4]);
      symbol_shift[symbol]     = int'(config_memory[i][3:0]);
      symbol_beat_base[symbol] = beat_base;
      symbol_word_base[symbol] = word_base;
      symbol_case[symbol]      = name;
      if (symbol_band[symbol] < 1 || symbol_band[symbol] > BAND_RESET || symbol_shift[symbol] > 3) begin
        fail($sformatf("case %s: symbol %0d has band %0d and r_shift %0d", name, i, symbol_band[symbol],
                       symbol_shift[symbol]));
        return;
      end
      beat_base += symbol_beats(symbol);
      word_base += symbol_tones(symbol);
    end

    for (int i = beats_loaded; i < beat_base; i++) begin
      if (beat_memory[i][259]) begin
        fail($sformatf("case %s: beats.hex ends at line %0d of %0d", name, i - beats_loaded,
                       beat_base - beats_loaded));
        return;
      end
    end
    for (int i = words_loaded; i < word_base; i++) begin
      if (word_memory[i][256]) begin
        fail($sformatf("case %s: expected.hex ends at line %0d of %0d", name, i - words_loaded,
                       word_base - words_loaded));
        return;
      end
    end
    $display("case %s: %0d symbols, %0d beats, %0d words", name, lines, beat_base - beats_loaded,
             word_base - words_loaded);
    beats_loaded = beat_base;
    words_loaded = word_base;
  endtask

  // A replay of a symbol is a new symbol of the schedule with the same data.
  function automatic int replay(int symbol);
    int copy;
    copy = symbol_count;
    symbol_count++;
    symbol_band[copy]      = symbol_band[symbol];
    symbol_shift[copy]     = symbol_shift[symbol];
    symbol_beat_base[copy] = symbol_beat_base[symbol];
    symbol_word_base[copy] = symbol_word_base[symbol];
    symbol_case[copy]      = symbol_case[symbol];
    return copy;
  endfunction

  // ==========================================================================
  // CORE CLOCK DOMAIN STATE
  // ==========================================================================

  int cycle = 0;

  // Reset pin as the core's edges see it
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low_run = 0;
  bit core_judged = 1'b0;
  int config_wait_seen = -1;   // fewest edges from a core reset release to s_axis_tready high

  // Symbols
  bit symbol_started    [MAX_SYMBOLS];
  bit symbol_last_in    [MAX_SYMBOLS];
  bit symbol_done       [MAX_SYMBOLS];
  bit symbol_hold_last  [MAX_SYMBOLS];
  bit symbol_loose      [MAX_SYMBOLS];     // may be lost to memory BIST before it is read
  int symbol_done_cycle [MAX_SYMBOLS];
  int latest_started = -1;
  int done_count = 0;
  int symbol_floor = 0;
  int symbols_since_core_reset = 0;
  bit done_ignored = 1'b0;

  // Stream chunks: a symbol's beats, or beats the core must discard (-1) or
  // may take as anything (-2)
  int chunk_symbol      [$];
  int chunk_first       [$];
  int chunk_count       [$];
  int chunk_extra_tuser [$];
  int head_position = 0;
  bit presenting = 1'b0;
  int present_symbol = 0;
  int present_position = 0;
  bit stream_drop = 1'b0;
  int stream_gap_percent = 0;
  int stream_pause_per_mille = 0;
  int stream_pause_left = 0;
  int beats_accepted = 0;

  // Detector reads
  int read_address_queue [$];
  int read_cycle_queue   [$];
  int read_latest_queue  [$];
  int read_done_queue    [$];
  int readback_queue     [$];
  bit read_enable = 1'b0;
  bit readback_enable = 1'b0;
  int read_gap_percent = 0;
  int read_outside_percent = 0;
  int read_random_percent = 0;
  bit read_holding = 1'b0;
  int sweep_address = 0;
  int sweep_limit = 0;
  int read_latency_max = 0;
  int reads_checked = 0;
  int words_matched = 0;
  int seen_symbol   [ADDRESSES];
  bit word_observed [MAX_SYMBOLS][ADDRESSES];

  // ==========================================================================
  // R AGAINST THE MATHEMATICS
  // ==========================================================================

  // Every QR of the applied rows A of a tone has R^H R = A^H A, whatever the
  // phases of its rows. For the symbols of the cases listed in gram_case,
  // every word read is held to that, within GRAM_LIMIT of the Frobenius norm
  // of A^H A (tone 0 of these cases is within 0.03% in the reference model),
  // on the word read and the rows the bench sent, not on the expected word.
  localparam real GRAM_LIMIT = 0.005;
  bit  gram_case    [MAX_SYMBOLS];
  bit  gram_checked [MAX_SYMBOLS][ADDRESSES];
  real gram_worst = 0.0;

  // Port value of entry c of row i of tone k of RB rb of a symbol, full scale 1.0.
  function automatic void port_entry(int symbol, int rb, int k, int i, int c, output real re, output real im);
    int first;
    int size;
    int position;
    logic [259:0] beat;
    logic [31:0]  entry;
    first = (rb / TONES_PER_RB) * TONES_PER_RB;
    size = symbol_band[symbol] - first < TONES_PER_RB ? symbol_band[symbol] - first : TONES_PER_RB;
    position = first * TONES_PER_RB * BEATS_PER_TONE + (k * size + rb - first) * BEATS_PER_TONE + i / 2;
    beat = beat_memory[symbol_beat_base[symbol] + position];
    entry = beat[128 * (i % 2) + 32 * c +: 32];
    re = real'($signed(entry[15:0])) / 32768.0;
    im = real'($signed(entry[31:16])) / 32768.0;
  endfunction

  // The relative Frobenius error of R^H R against A^H A, A the four rows
  // applied after tone k: row r from the latest tone k' <= k with
  // k' mod 4 = r, or from tone 0.
  function automatic real gram_error(int symbol, int address, logic [255:0] data);
    int   rb;
    int   k;
    int   source;
    int   perm [4];
    real  scale;
    real  r_re [4][4];
    real  r_im [4][4];
    real  a_re [4][4];
    real  a_im [4][4];
    real  difference;
    real  total;
    int   n;
    rb = address / TONES_PER_RB;
    k = address % TONES_PER_RB;
    for (int p = 0; p < 4; p++) begin
      perm[p] = int'(data[240 + 2 * p +: 2]);
    end
    scale = real'(2 ** (3 - int'(data[249:248]))) / 32768.0;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 4; c++) begin
        r_re[i][c] = 0.0;
        r_im[i][c] = 0.0;
      end
      r_re[i][i] = real'($signed(data[15 * i +: 15])) * scale;
    end
    n = 0;
    for (int i = 0; i < 4; i++) begin
      for (int c = i + 1; c < 4; c++) begin
        r_re[i][c] = real'($signed(data[60 + 30 * n +: 15])) * scale;
        r_im[i][c] = real'($signed(data[75 + 30 * n +: 15])) * scale;
        n++;
      end
    end
    for (int i = 0; i < 4; i++) begin
      source = k == 0 ? 0 : k - (k - i + 4) % 4;
      if (source < 1) begin
        source = 0;
      end
      for (int p = 0; p < 4; p++) begin
        port_entry(symbol, rb, source, i, perm[p], a_re[i][p], a_im[i][p]);
      end
    end
    difference = 0.0;
    total = 0.0;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        real g_re;
        real g_im;
        real h_re;
        real h_im;
        g_re = 0.0;
        g_im = 0.0;
        h_re = 0.0;
        h_im = 0.0;
        for (int i = 0; i < 4; i++) begin
          g_re += a_re[i][p] * a_re[i][q] + a_im[i][p] * a_im[i][q];
          g_im += a_re[i][p] * a_im[i][q] - a_im[i][p] * a_re[i][q];
          h_re += r_re[i][p] * r_re[i][q] + r_im[i][p] * r_im[i][q];
          h_im += r_re[i][p] * r_im[i][q] - r_im[i][p] * r_re[i][q];
        end
        difference += (h_re - g_re) * (h_re - g_re) + (h_im - g_im) * (h_im - g_im);
        total += g_re * g_re + g_im * g_im;
      end
    end
    return total > 0.0 ? $sqrt(difference / total) : 1.0;
  endfunction

  function automatic void check_gram(int symbol, int address, logic [255:0] data);
    real error;
    checks++;
    error = gram_error(symbol, address, data);
    gram_checked[symbol][address] = 1'b1;
    if (error > gram_worst) begin
      gram_worst = error;
    end
    if (!(error <= GRAM_LIMIT)) begin
      fail($sformatf("read of address %0d (case %s, RB %0d, tone %0d): R^H R is %0.2f%% off A^H A of the applied rows, word %h",
                     address, symbol_case[symbol], address / TONES_PER_RB, address % TONES_PER_RB,
                     100.0 * error, data));
    end
  endfunction

  // Every word of every listed symbol that was started must have been held
  // to the mathematics at least once.
  task automatic check_all_gram();
    int cases;
    int missing;
    cases = 0;
    missing = 0;
    for (int s = symbol_floor; s < symbol_count; s++) begin
      if (!gram_case[s] || !symbol_started[s]) begin
        continue;
      end
      cases++;
      for (int a = 0; a < symbol_tones(s); a++) begin
        checks++;
        missing += int'(!gram_checked[s][a]);
      end
    end
    if (cases == 0 || missing > 0) begin
      fail($sformatf("R^H R checked on %0d symbols, %0d of their words never", cases, missing));
    end
    $display("R^H R against A^H A: %0d symbols, worst %0.4f%%", cases, 100.0 * gram_worst);
  endtask
  bit bist_zero     [ADDRESSES];     // zero since a clean memory BIST run
  bit zero_observed [ADDRESSES];

  // Watch points for the throughput figure
  int watch_count = 0;
  int watch_index = 0;
  int watch_address [2];
  int watch_symbol = 0;
  int watch_cycle   [2];

  // Beats whose acceptance marks a tone start: in steady state the staging
  // beat of a tone is taken only when the previous tone of its slot starts.
  int accept_watch_position [2];
  int accept_watch_cycle    [2];

  // det_addr_ready spacing
  bit ready_rule = 1'b0;
  int ready_last_low = 0;
  int ready_low_cycles = 0;
  int ready_rule_cycles = 0;
  int ready_low_run = 0;

  function automatic void clear_scoreboard();
    for (int a = 0; a < ADDRESSES; a++) begin
      seen_symbol[a] = -1;
      bist_zero[a] = 1'b0;
    end
  endfunction

  // The macro contents become unknown: after memory BIST, or after beats
  // whose results the bench does not know.
  function automatic void forget_words();
    clear_scoreboard();
    symbol_floor = latest_started + 1;
    done_count = symbol_floor;
    for (int i = 0; i < read_latest_queue.size(); i++) begin
      read_latest_queue[i] = -2;
    end
  endfunction

  function automatic int latest_done_covering(int address, int finished);
    for (int s = finished - 1; s >= symbol_floor; s--) begin
      if (symbol_covers(s, address)) begin
        return s;
      end
    end
    return -1;
  endfunction

  // A word may hold the result of any symbol between the last one already
  // seen there (or the last finished one) and the last one started when the
  // read was accepted. Before anything is known, any value is legal.
  function automatic void check_word(int address, logic [255:0] data, logic error_flag,
                                     int latest, int finished, int accepted);
    int lower;
    int match;
    reads_checked++;
    if (address >= BAND_TONES) begin
      checks++;
      if (!error_flag || data != '0) begin
        fail($sformatf("read of address %0d: det_data_err %0b, data %h; expected the error and zero",
                       address, error_flag, data));
      end
      return;
    end
    if (error_flag) begin
      fail($sformatf("read of address %0d: det_data_err inside the band", address));
    end
    if (latest == -2) begin
      return;
    end
    lower = seen_symbol[address];
    if (latest_done_covering(address, finished) > lower) begin
      lower = latest_done_covering(address, finished);
    end
    match = -1;
    for (int s = latest; s >= symbol_floor && s >= lower && s >= 0; s--) begin
      if (symbol_covers(s, address) && data == expected_word(s, address)) begin
        match = s;
        break;
      end
    end
    // A word that matches no symbol is held to the mathematics only where
    // one symbol can have written it.
    if (match >= 0 ? gram_case[match] : lower >= 0 && lower == latest && gram_case[lower]) begin
      check_gram(match >= 0 ? match : lower, address, data);
    end
    if (match >= 0) begin
      checks++;
      words_matched++;
      seen_symbol[address] = match;
      for (int s = match; s >= symbol_floor && s >= lower && s >= 0; s--) begin
        if (symbol_covers(s, address) && data == expected_word(s, address)) begin
          word_observed[s][address] = 1'b1;
        end
      end
      for (int w = 0; w < watch_count; w++) begin
        if (watch_cycle[w] < 0 && address == watch_address[w] && match == watch_symbol) begin
          watch_cycle[w] = accepted;
          if (watch_index == w) begin
            watch_index = w + 1;
          end
        end
      end
    end else if (lower >= 0) begin
      checks++;
      fail($sformatf("read of address %0d (case %s, RB %0d, tone %0d): got %h, expected %h",
                     address, symbol_case[lower], address / TONES_PER_RB, address % TONES_PER_RB,
                     data, expected_word(lower, address)));
    end else if (bist_zero[address]) begin
      checks++;
      if (data == '0) begin
        zero_observed[address] = 1'b1;
      end else begin
        fail($sformatf("read of address %0d (macro %0d, row %0d) after a clean memory BIST run: got %h, expected zero",
                       address, address / 256, address % 256, data));
      end
    end
  endfunction

  function automatic void note_beat(int symbol, int position);
    beats_accepted++;
    if (symbol < 0) begin
      return;
    end
    if (position == 0) begin
      symbol_started[symbol] = 1'b1;
      if (symbol > latest_started) begin
        latest_started = symbol;
      end
    end
    if (position == symbol_beats(symbol) - 1) begin
      symbol_last_in[symbol] = 1'b1;
    end
    for (int w = 0; w < 2; w++) begin
      if (watch_count > 0 && symbol == watch_symbol && position == accept_watch_position[w]) begin
        accept_watch_cycle[w] = cycle;
      end
    end
  endfunction

  function automatic bit stream_may_present();
    int symbol;
    int position;
    if (chunk_count.size() == 0) begin
      return 1'b0;
    end
    symbol = chunk_symbol[0];
    position = chunk_first[0] + head_position;
    if (symbol >= 0 && symbol_hold_last[symbol] && position == symbol_beats(symbol) - 1) begin
      return 1'b0;
    end
    if (stream_pause_left > 0) begin
      stream_pause_left--;
      return 1'b0;
    end
    if (stream_pause_per_mille > 0 && $urandom_range(999, 0) < stream_pause_per_mille) begin
      stream_pause_left = $urandom_range(600, 50);
      return 1'b0;
    end
    return $urandom_range(99, 0) >= stream_gap_percent;
  endfunction

  function automatic int next_read_address();
    if (readback_queue.size() > 0) begin
      return readback_queue.pop_front();
    end
    if (watch_index < watch_count && cycle[0] == 1'b0) begin
      return watch_address[watch_index];
    end
    if (read_outside_percent > 0 && $urandom_range(99, 0) < read_outside_percent) begin
      return $urandom_range(ADDRESSES - 1, BAND_TONES);
    end
    if (read_random_percent > 0 && latest_started >= 0 && $urandom_range(99, 0) < read_random_percent) begin
      return $urandom_range(symbol_tones(latest_started) - 1, 0);
    end
    sweep_address++;
    if (sweep_address >= sweep_limit) begin
      sweep_address = 0;
    end
    return sweep_address;
  endfunction

  // ==========================================================================
  // CORE CLOCK DOMAIN: MONITORS AND DRIVERS
  // ==========================================================================

  // One block, so that every decision of an edge is taken in a fixed order.
  always @(posedge clk) begin : core_domain
    bit in_reset;
    bit reset_edge;

    cycle <= cycle + 1;

    // RESET PIN
    reset_edge = 1'b0;
    if (!rst_n) begin
      reset_edge = (core_low_edges == 0);
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 5) begin
        core_judged = 1'b1;
      end
    end else begin
      if (core_low_edges > 0) begin
        core_last_low_run = core_low_edges;
      end
      core_low_edges = 0;
      core_high_edges++;
    end

    // The pin passes three flip-flops, so the logic is reset at the fourth
    // edge that samples the pin low, and a registered output is closed from
    // the fifth edge to the second edge after the pin rises.
    in_reset = (!rst_n && core_low_edges >= 5) || (rst_n && core_high_edges <= 2 && core_last_low_run >= 5);

    if (reset_edge) begin
      read_address_queue.delete();
      read_cycle_queue.delete();
      read_latest_queue.delete();
      read_done_queue.delete();
    end

    if (core_judged) begin
      // PORTS IN RESET
      if (in_reset) begin
        if (s_axis_tready) begin
          fail("s_axis_tready high while the core is in reset");
        end
        if (det_addr_ready) begin
          fail("det_addr_ready high while the core is in reset");
        end
        if (det_data_valid && !rst_n) begin
          fail("det_data_valid high while the core is in reset");
        end
        if (det_symbol_done && !rst_n) begin
          fail("det_symbol_done high while the core is in reset");
        end
      end
      if (!test_mode && scan_out != '0) begin
        fail($sformatf("scan_out 0x%h outside test mode", scan_out));
      end

      // CONFIGURATION WAIT AFTER A CORE RESET
      // The pull starts 32 cycles after the release, which comes at the
      // second edge after the pin rises at the earliest. Its acknowledge
      // takes at least two pclk cycles, and the stream opens only once the
      // pull has completed.
      if (rst_n && s_axis_tready && core_last_low_run >= CORE_RESET_CYCLES) begin
        if (real'(core_high_edges - CONFIG_WAIT_EDGES) * clk_period_ns <= 2.0 * PCLK_PERIOD_NS) begin
          fail($sformatf("s_axis_tready high %0d edges after a core reset, before the configuration pull",
                         core_high_edges));
        end
        if (config_wait_seen < 0 || core_high_edges < config_wait_seen) begin
          config_wait_seen = core_high_edges;
        end
      end

      // READ RESULTS
      if (det_data_valid && rst_n) begin
        if (read_address_queue.size() == 0) begin
          fail("det_data_valid with no read outstanding");
        end else begin
          int address;
          int accepted;
          int latest;
          int finished;
          int latency;
          address  = read_address_queue.pop_front();
          accepted = read_cycle_queue.pop_front();
          latest   = read_latest_queue.pop_front();
          finished = read_done_queue.pop_front();
          latency  = cycle - accepted;
          if (latency > read_latency_max) begin
            read_latency_max = latency;
          end
          if (latency != READ_LATENCY) begin
            fail($sformatf("read of address %0d returned after %0d cycles", address, latency));
          end
          check_word(address, det_data, det_data_err, latest, finished, accepted);
        end
      end
      if (rst_n && read_address_queue.size() > 0 && cycle - read_cycle_queue[0] > READ_LATENCY) begin
        fail($sformatf("read of address %0d accepted in cycle %0d never returned",
                       read_address_queue[0], read_cycle_queue[0]));
        void'(read_address_queue.pop_front());
        void'(read_cycle_queue.pop_front());
        void'(read_latest_queue.pop_front());
        void'(read_done_queue.pop_front());
      end

      // READ ACCEPTANCE
      if (det_addr_valid && det_addr_ready) begin
        if (rst_n) begin
          read_address_queue.push_back(int'(det_addr));
          read_cycle_queue.push_back(cycle);
          read_latest_queue.push_back(latest_started);
          read_done_queue.push_back(done_count);
        end
        read_holding = 1'b0;
      end

      // BEAT ACCEPTANCE
      if (s_axis_tvalid && s_axis_tready) begin
        if (presenting) begin
          note_beat(present_symbol, present_position);
        end
        presenting = 1'b0;
      end

      // SYMBOL DONE
      if (det_symbol_done && rst_n && !done_ignored) begin
        int symbol;
        symbol = -1;
        for (int s = symbol_floor; s <= latest_started; s++) begin
          if (symbol_started[s] && !symbol_done[s]) begin
            symbol = s;
            break;
          end
        end
        if (symbol < 0) begin
          fail("det_symbol_done with no symbol in progress");
        end else if (!symbol_last_in[symbol]) begin
          fail($sformatf("det_symbol_done for symbol %0d before its last beat", symbol));
        end else begin
          symbol_done[symbol] = 1'b1;
          symbol_done_cycle[symbol] = cycle;
          done_count = symbol + 1;
          symbols_since_core_reset++;
          if (readback_enable) begin
            for (int a = 0; a < symbol_tones(symbol); a++) begin
              readback_queue.push_back(a);
            end
          end
        end
      end

      // READY SPACING
      if (ready_rule && rst_n) begin
        ready_rule_cycles++;
        if (!det_addr_ready) begin
          ready_low_cycles++;
          if (cycle - ready_last_low < TURN_CYCLES) begin
            fail($sformatf("det_addr_ready low in cycles %0d and %0d", ready_last_low, cycle));
          end
          ready_last_low = cycle;
        end
      end
    end

    if (!det_addr_ready) begin
      ready_low_run++;
    end else begin
      ready_low_run = 0;
    end

    // STREAM DRIVER
    if (stream_drop) begin
      presenting = 1'b0;
      stream_drop = 1'b0;
    end
    if (!presenting && stream_may_present()) begin
      int           symbol;
      int           position;
      logic [257:0] beat;
      symbol = chunk_symbol[0];
      position = chunk_first[0] + head_position;
      if (symbol >= 0) begin
        beat = beat_memory[symbol_beat_base[symbol] + position][257:0];
        if (position == chunk_extra_tuser[0]) begin
          beat[256] = 1'b1;
        end
      end else begin
        beat = {2'b00, {8{$urandom()}}};
        if (symbol == -2) begin
          beat[256] = ($urandom_range(15, 0) == 0);
          beat[257] = ($urandom_range(31, 0) == 0);
        end
      end
      s_axis_tdata <= beat[255:0];
      s_axis_tuser <= beat[256];
      s_axis_tlast <= beat[257];
      presenting = 1'b1;
      present_symbol = symbol;
      present_position = position;
      head_position++;
      if (head_position == chunk_count[0]) begin
        void'(chunk_symbol.pop_front());
        void'(chunk_first.pop_front());
        void'(chunk_count.pop_front());
        void'(chunk_extra_tuser.pop_front());
        head_position = 0;
      end
    end
    s_axis_tvalid <= presenting;

    // READ DRIVER
    if (!read_holding && read_enable && $urandom_range(99, 0) >= read_gap_percent) begin
      det_addr <= 12'(next_read_address());
      read_holding = 1'b1;
    end
    det_addr_valid <= read_holding;
  end

  // ==========================================================================
  // APB CLOCK DOMAIN MONITOR
  // ==========================================================================

  int apb_low_edges = 0;
  int apb_high_edges = 0;
  int apb_last_low_run = 0;
  bit apb_judged = 1'b0;

  always @(posedge pclk) begin : apb_domain
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= 5) begin
        apb_judged = 1'b1;
      end
    end else begin
      if (apb_low_edges > 0) begin
        apb_last_low_run = apb_low_edges;
      end
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (apb_judged && apb_pready) begin
      if ((!presetn && apb_low_edges >= 5) || (presetn && apb_high_edges <= 2 && apb_last_low_run >= 5)) begin
        fail("apb_pready high while the APB registers are in reset");
      end
    end
  end

  // ==========================================================================
  // STREAM AND SYMBOL HELPERS
  // ==========================================================================

  // The test thread changes the drivers' state only at falling edges.
  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push_chunk(int symbol, int first, int count, int extra_tuser);
    @(negedge clk);
    chunk_symbol.push_back(symbol);
    chunk_first.push_back(first);
    chunk_count.push_back(count);
    chunk_extra_tuser.push_back(extra_tuser);
  endtask

  task automatic push_symbol(int symbol, int extra_tuser = -1);
    push_chunk(symbol, 0, symbol_beats(symbol), extra_tuser);
  endtask

  // Drops the queue and the beat on the port, as an estimator does when it
  // begins a symbol again.
  task automatic flush_stream();
    @(negedge clk);
    chunk_symbol.delete();
    chunk_first.delete();
    chunk_count.delete();
    chunk_extra_tuser.delete();
    head_position = 0;
    stream_drop = 1'b1;
  endtask

  // A core reset cuts every symbol not yet done, and the test sends them again.
  function automatic void abort_symbols();
    for (int s = symbol_floor; s < symbol_count; s++) begin
      if (!symbol_done[s]) begin
        symbol_last_in[s] = 1'b0;
      end
    end
    symbols_since_core_reset = 0;
  endfunction

  task automatic wait_symbol_started(int symbol, int limit_cycles);
    for (int waited = 0; !symbol_started[symbol]; waited++) begin
      if (waited > limit_cycles) begin
        fail($sformatf("symbol %0d (case %s) not started after %0d cycles", symbol, symbol_case[symbol],
                       limit_cycles));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_symbol_done(int symbol, int limit_cycles);
    for (int waited = 0; !symbol_done[symbol]; waited++) begin
      if (waited > limit_cycles) begin
        fail($sformatf("symbol %0d (case %s) not done after %0d cycles", symbol, symbol_case[symbol],
                       limit_cycles));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_readback(int limit_cycles);
    for (int waited = 0; readback_queue.size() > 0; waited++) begin
      if (waited > limit_cycles) begin
        fail($sformatf("read-back not finished after %0d cycles", limit_cycles));
        return;
      end
      @(negedge clk);
    end
    clk_wait(2 * READ_LATENCY);
  endtask

  task automatic wait_stream_ready(int limit_cycles, string what);
    for (int waited = 0; !s_axis_tready; waited++) begin
      if (waited > limit_cycles) begin
        fail($sformatf("%s: s_axis_tready still low after %0d cycles", what, limit_cycles));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Twelve rounds a group plus the loops and write queue of the last group,
  // with a margin of two.
  function automatic int symbol_limit(int symbol);
    return ((symbol_band[symbol] + 11) / 12 + 2) * TONES_PER_RB * ROUND_CYCLES * 2;
  endfunction

  // Every word of every symbol sent since the floor must have been read
  // with its expected value at least once.
  task automatic check_all_observed();
    int missing;
    int first_missing;
    int first_symbol;
    missing = 0;
    first_missing = -1;
    first_symbol = -1;
    for (int s = symbol_floor; s < symbol_count; s++) begin
      if (!symbol_started[s] || symbol_loose[s]) begin
        continue;
      end
      for (int a = 0; a < symbol_tones(s); a++) begin
        checks++;
        if (!word_observed[s][a]) begin
          missing++;
          if (first_missing < 0) begin
            first_missing = a;
            first_symbol = s;
          end
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%0d words never read with their expected value, first: case %s, address %0d",
                     missing, symbol_case[first_symbol], first_missing));
    end
  endtask

  task automatic start_reads(int gap_percent, int outside_percent);
    @(negedge clk);
    read_gap_percent = gap_percent;
    read_outside_percent = outside_percent;
    sweep_limit = 1;
    for (int s = 0; s < symbol_count; s++) begin
      if (symbol_tones(s) > sweep_limit) begin
        sweep_limit = symbol_tones(s);
      end
    end
    read_enable = 1'b1;
    readback_enable = 1'b1;
  endtask

  task automatic start_ready_rule();
    @(negedge clk);
    ready_rule = 1'b1;
    ready_last_low = cycle - TURN_CYCLES;
  endtask

  // ==========================================================================
  // RESET DRIVERS
  // ==========================================================================

  // Each reset is asserted off its clock's edges and held for its minimum
  // length unless told otherwise.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    #(clk_period_ns * ($urandom_range(40, 5) / 100.0));
    rst_n = 1'b0;
    #(clk_period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles = APB_RESET_CYCLES, bit align = 1'b1);
    if (align) begin
      @(negedge pclk);
      #(PCLK_PERIOD_NS * ($urandom_range(40, 5) / 100.0));
    end
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * cycles);
    presetn = 1'b1;
    apb_band_value = BAND_RESET;
    apb_shift_value = 0;
  endtask

  task automatic tap_reset(bit stop_clock);
    bit unused;
    if (stop_clock) begin
      tck_enable = 1'b0;
      wait (!tck);
      #(TCK_PERIOD_NS);
    end
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    if (stop_clock) begin
      #(TCK_PERIOD_NS * 0.37);
      tck_enable = 1'b1;
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ==========================================================================
  // APB MASTER
  // ==========================================================================

  localparam int APB_WAIT_LIMIT = 400;

  logic [31:0] apb_rdata;
  bit          apb_error = 1'b0;
  int          apb_waits = 0;
  int          apb_band_value = 0;
  int          apb_shift_value = 0;

  // Inputs change at the falling edge of pclk, and outputs are taken a
  // quarter period before the rising edge that uses them. The task returns at
  // the falling edge after the transfer completes, so a second call follows
  // back to back.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata);
    bit sampled_ready;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : $urandom();
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      #(PCLK_PERIOD_NS / 4.0);
      sampled_ready = apb_pready;
      apb_rdata = apb_prdata;
      apb_error = apb_pslverr;
      @(negedge pclk);
      if (sampled_ready) begin
        break;
      end
      apb_waits++;
      if (apb_waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to 0x%03h not completed after %0d wait states", address, apb_waits));
        break;
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (write && address == REG_BAND && !apb_error) begin
      apb_band_value = int'(wdata[8:0]);
    end
    if (write && address == REG_SCALE && !apb_error) begin
      apb_shift_value = int'(wdata[1:0]);
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(negedge pclk);
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_access(1'b0, address, 32'h0);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    apb_read(address);
    expect_equal($sformatf("%s (0x%03h)", what, address), 64'(apb_rdata), 64'(expected));
    if (apb_error) begin
      fail($sformatf("%s (0x%03h): apb_pslverr on a defined register", what, address));
    end
  endtask

  task automatic apb_expect_bits(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    apb_read(address);
    expect_equal($sformatf("%s (0x%03h under 0x%02h)", what, address, mask), 64'(apb_rdata & mask),
                 64'(expected & mask));
  endtask

  // Polls a register as software does, until the masked bits match.
  task automatic apb_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                          int limit_reads, string what);
    for (int i = 0; i < limit_reads; i++) begin
      apb_read(address);
      if ((apb_rdata & mask) == (expected & mask)) begin
        checks++;
        return;
      end
    end
    fail($sformatf("%s: 0x%03h reads 0x%08h, waited for 0x%08h under 0x%08h",
                   what, address, apb_rdata, expected, mask));
  endtask

  task automatic set_config(int band, int shift);
    if (band != apb_band_value) begin
      apb_write(REG_BAND, band);
      if (apb_error) begin
        fail($sformatf("writing BAND %0d answered with apb_pslverr", band));
      end
    end
    if (shift != apb_shift_value) begin
      apb_write(REG_SCALE, shift);
      if (apb_error) begin
        fail($sformatf("writing SCALE %0d answered with apb_pslverr", shift));
      end
    end
  endtask

  // ==========================================================================
  // TAP MASTER
  // ==========================================================================

  // TMS and TDI change on the falling edge. TDO is taken a quarter period
  // later, after the falling edge that moved it, and holds over the rise.
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD_NS / 4.0);
    tdo = tap_tdo;
    @(posedge tck);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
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

  task automatic tap_expect_idcode(string what);
    logic [63:0] out;
    tap_scan(1'b0, 32, 64'h0, out);
    expect_equal({what, ": IDCODE"}, 64'(out[31:0]), 64'(IDCODE_VALUE));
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
  // BRING-UP AND SYMBOL SEQUENCES
  // ==========================================================================

  // The APB side leaves reset first, so the core's first pull already finds
  // the configuration of the first symbol.
  task automatic bring_up(int band, int shift, bit write_both = 1'b0);
    bit unused;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(TAP_RESET_NS + $urandom_range(30, 0) * 1.0);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    #(PCLK_PERIOD_NS * (APB_RESET_CYCLES + 2) + $urandom_range(1000, 0) / 100.0);
    presetn = 1'b1;
    apb_band_value = BAND_RESET;
    apb_shift_value = 0;
    repeat (4) @(negedge pclk);
    if (write_both) begin
      apb_write(REG_BAND, band);
      apb_write(REG_SCALE, shift);
    end else begin
      set_config(band, shift);
    end
    @(negedge clk);
    while (core_low_edges < CORE_RESET_CYCLES + 2) begin
      @(negedge clk);
    end
    #(clk_period_ns * ($urandom_range(90, 10) / 100.0));
    rst_n = 1'b1;
    wait_stream_ready(2000, "bring-up");
  endtask

  // A core reset makes the core pull the values written since.
  task automatic configure(int band, int shift);
    set_config(band, shift);
    abort_symbols();
    core_reset();
    wait_stream_ready(2000, "configuration after a core reset");
  endtask

  // Plays a list of symbols back to back. The core pulls a symbol's
  // configuration right after the last beat of the one before, so that beat
  // is held until the next configuration is written.
  task automatic play(int list [$]);
    foreach (list[i]) begin
      symbol_hold_last[list[i]] = (i < list.size() - 1);
      push_symbol(list[i]);
    end
    foreach (list[i]) begin
      if (i == list.size() - 1) begin
        break;
      end
      wait_symbol_started(list[i], (i == 0) ? 4 * ROUND_CYCLES : symbol_limit(list[i - 1]));
      set_config(symbol_band[list[i + 1]], symbol_shift[list[i + 1]]);
      @(negedge clk);
      symbol_hold_last[list[i]] = 1'b0;
    end
  endtask

  task automatic finish(int list [$]);
    foreach (list[i]) begin
      wait_symbol_done(list[i], symbol_limit(list[i]));
    end
    wait_readback(10 * BAND_TONES + 20000);
  endtask

  task automatic play_range(int first, int last);
    int list [$];
    for (int s = first; s <= last; s++) begin
      list.push_back(s);
    end
    play(list);
    finish(list);
  endtask

  task automatic check_symbol_count(string what);
    apb_poll(REG_SYMBOLS, 32'h0000_FFFF, 32'(symbols_since_core_reset), 20, what);
  endtask

  // A well-formed stream sets symbol done but never the stream error.
  task automatic check_clean_events(string what);
    apb_poll(REG_EVENTS, EVENT_SYMBOL_DONE, EVENT_SYMBOL_DONE, 20, what);
    apb_expect_bits(REG_EVENTS, EVENT_STREAM_ERROR | EVENT_MBIST_DONE, 0, what);
  endtask

  // ==========================================================================
  // RUN: WORKLOAD
  // ==========================================================================

  task automatic run_workload();
    int  first;
    int  first_tone;
    int  last_tone;
    real tone_cycles;
    load_case("sustained_100rb", first);
    if (errors > 0) begin
      return;
    end
    if (symbol_band[0] < 96) begin
      fail("the workload case is shorter than eight groups");
      return;
    end
    watchdog_ns = 300000.0;

    // The last tone of the RB in slot 11 of the first group and of the eighth
    first_tone = 11 * TONES_PER_RB + 11;
    last_tone = 95 * TONES_PER_RB + 11;
    watch_count = 2;
    watch_index = 0;
    watch_symbol = 0;
    watch_address[0] = first_tone;
    watch_address[1] = last_tone;
    watch_cycle[0] = -1;
    watch_cycle[1] = -1;

    // Beat 1 of tone 11 holds row 3, the staging beat. RB 11 is the last of
    // group 0, and RB 95 the last of group 7, 2,016 beats later.
    accept_watch_position[0] = (11 * TONES_PER_RB + 11) * BEATS_PER_TONE + 1;
    accept_watch_position[1] = accept_watch_position[0] + 7 * TONES_PER_RB * TONES_PER_RB * BEATS_PER_TONE;

    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads(0, 2);
    clk_wait(8);
    start_ready_rule();
    play_range(0, symbol_count - 1);
    @(negedge clk);
    ready_rule = 1'b0;
    check_all_observed();
    check_symbol_count("SYMBOLS after the workload");
    check_clean_events("EVENTS after the workload");

    if (watch_cycle[0] < 0 || watch_cycle[1] < 0) begin
      fail("the throughput watch points never became readable");
    end else begin
      tone_cycles = real'(watch_cycle[1] - watch_cycle[0]) / real'(last_tone - first_tone);
      $display("FIGURE tone_cycles %0.3f", tone_cycles);
      if (accept_watch_cycle[0] >= 0 && accept_watch_cycle[1] >= 0) begin
        $display("FIGURE tone_cycles_accepted %0.3f",
                 real'(accept_watch_cycle[1] - accept_watch_cycle[0]) / real'(last_tone - first_tone));
      end
      $display("FIGURE steady_from_ns %0.1f", real'(watch_cycle[0]) * clk_period_ns);
      $display("FIGURE steady_to_ns %0.1f", real'(watch_cycle[1]) * clk_period_ns);
    end
    $display("FIGURE read_latency %0d", read_latency_max);
    $display("FIGURE ready_low_percent %0.3f", 100.0 * real'(ready_low_cycles) / real'(ready_rule_cycles));
  endtask

  // ==========================================================================
  // RUN: BANDS
  // ==========================================================================

  // Band sizes and scaling change from symbol to symbol, back to back.
  task automatic run_bands();
    int first;
    load_case("band_1rb", first);
    load_case("band_4rb", first);
    load_case("band_273rb", first);
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 500000.0;
    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads(0, 1);
    clk_wait(8);
    start_ready_rule();
    play_range(0, symbol_count - 1);
    @(negedge clk);
    ready_rule = 1'b0;
    check_all_observed();
    check_symbol_count("SYMBOLS after the bands");
    check_clean_events("EVENTS after the bands");
  endtask

  // ==========================================================================
  // RUN: STALLS
  // ==========================================================================

  task automatic run_stalls();
    int first;
    load_case("two_symbols", first);
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 400000.0;
    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads($urandom_range(70, 20), 2);
    @(negedge clk);
    stream_gap_percent = $urandom_range(60, 10);
    stream_pause_per_mille = $urandom_range(8, 2);
    $display("stalls: stream gaps %0d%%, pauses %0d per mille, read gaps %0d%%",
             stream_gap_percent, stream_pause_per_mille, read_gap_percent);
    clk_wait(8);
    start_ready_rule();
    play_range(0, symbol_count - 1);
    @(negedge clk);
    ready_rule = 1'b0;
    check_all_observed();
    check_clean_events("EVENTS after the stalled symbols");
  endtask

  // ==========================================================================
  // RUN: ARITHMETIC
  // ==========================================================================

  task automatic run_arith();
    int          first;
    int          full_words;
    int          singular_words;
    int          saturated_words;
    logic [31:0] events;
    // The first symbol, one RB of the same four rows with column 0 at zero,
    // is played right after the bring-up with its band and r_shift written
    // in reset. Its words and those of copied_column (the same rows with
    // column 0 a copy of column 2), rank_loss, dependent_columns, rank_drop
    // and held_rank_drop are also held to the mathematics (R AGAINST THE
    // MATHEMATICS).
    load_case("zero_column", first);
    gram_case[first] = 1'b1;
    load_case("copied_column", first);
    gram_case[first] = 1'b1;
    load_case("reversal", first);
    load_case("adjacent_swaps", first);
    load_case("hyperbolic", first);
    load_case("saturation", first);
    load_case("rank_loss", first);
    gram_case[first] = 1'b1;
    load_case("dependent_columns", first);
    gram_case[first] = 1'b1;
    load_case("rank_drop", first);
    gram_case[first] = 1'b1;
    load_case("held_rank_drop", first);
    gram_case[first] = 1'b1;
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 400000.0;

    // The cases must set every status bit somewhere, or the run shows little.
    full_words = 0;
    singular_words = 0;
    saturated_words = 0;
    for (int i = 0; i < words_loaded; i++) begin
      full_words += int'(word_memory[i][WORD_FULL]);
      singular_words += int'(word_memory[i][WORD_SINGULAR]);
      saturated_words += int'(word_memory[i][WORD_SATURATED]);
    end
    $display("arith: %0d words, %0d full, %0d singular, %0d saturated",
             words_loaded, full_words, singular_words, saturated_words);
    if (full_words == 0 || singular_words == 0 || saturated_words == 0) begin
      fail("the arithmetic cases leave a status bit unset");
    end

    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads(0, 1);
    play_range(0, symbol_count - 1);
    check_all_observed();
    check_all_gram();

    events = EVENT_SYMBOL_DONE;
    if (singular_words > 0) begin
      events |= EVENT_SINGULAR;
    end
    if (saturated_words > 0) begin
      events |= EVENT_SATURATED;
    end
    apb_poll(REG_EVENTS, 32'h0F, events, 20, "EVENTS after the arithmetic cases");
  endtask

  // ==========================================================================
  // RUN: APB AND TAP
  // ==========================================================================

  task automatic run_apb();
    int          first;
    int          stretched;
    logic [63:0] pattern;
    logic [63:0] out;
    logic [15:0] status;
    int          band_values [6];
    int          refused [3];
    logic [11:0] undefined [4];
    load_case("band_1rb", first);
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 200000.0;
    band_values = '{1, 273, 100, 12, 4, 255};
    refused = '{0, 274, 511};
    undefined = '{12'h024, 12'h100, 12'h800, 12'hFFC};

    // RESET VALUES WITH THE CORE HELD IN RESET
    note("reset values with the core held in reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(PCLK_PERIOD_NS * (APB_RESET_CYCLES + 3));
    trst_n = 1'b1;
    presetn = 1'b1;
    apb_band_value = BAND_RESET;
    apb_shift_value = 0;
    repeat (4) @(negedge pclk);
    apb_expect(REG_ID, ID_VALUE, "ID");
    expect_equal("wait states of a read", 64'(apb_waits), 0);
    apb_expect(REG_BAND, BAND_RESET, "BAND reset value");
    apb_expect(REG_SCALE, 0, "SCALE reset value");
    apb_expect(REG_STATUS, 0, "STATUS with the core in reset");
    apb_expect(REG_EVENTS, 0, "EVENTS reset value");
    apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset value");
    apb_expect(REG_TEST, 0, "TEST reset value");
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL reset value");
    apb_expect(REG_SYMBOLS, 0, "SYMBOLS reset value");
    expect_equal("apb_irq after reset", 64'(apb_irq), 0);

    // READ-ONLY REGISTERS
    note("read-only registers");
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 0, "STATUS after a write");
    apb_write(REG_MBIST_FAIL, 32'hFFFF_FFFF);
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after a write");
    apb_write(REG_SYMBOLS, 32'hFFFF_FFFF);
    apb_expect(REG_SYMBOLS, 0, "SYMBOLS after a write");

    // READ-WRITE REGISTERS
    note("read-write registers");
    foreach (band_values[i]) begin
      apb_write(REG_BAND, band_values[i]);
      expect_equal("apb_pslverr on a legal BAND", 64'(apb_error), 0);
      expect_equal("wait states of a write outside a pull", 64'(apb_waits), 0);
      apb_expect(REG_BAND, band_values[i], "BAND read back");
    end
    for (int value = 0; value < 4; value++) begin
      apb_write(REG_SCALE, value);
      expect_equal("apb_pslverr on SCALE", 64'(apb_error), 0);
      apb_expect(REG_SCALE, value, "SCALE read back");
    end
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    apb_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE read back");
    apb_write(REG_IRQ_ENABLE, 32'h0A);
    apb_expect(REG_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE read back");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    expect_equal("apb_irq with no event", 64'(apb_irq), 0);

    // REFUSED VALUES AND UNDEFINED ADDRESSES
    note("refused values and undefined addresses");
    apb_write(REG_BAND, 4);
    foreach (refused[i]) begin
      apb_write(REG_BAND, refused[i]);
      expect_equal($sformatf("apb_pslverr on BAND %0d", refused[i]), 64'(apb_error), 1);
      apb_expect(REG_BAND, 4, "BAND after a refused value");
    end
    foreach (undefined[i]) begin
      apb_read(undefined[i]);
      expect_equal($sformatf("apb_pslverr on a read of 0x%03h", undefined[i]), 64'(apb_error), 1);
      expect_equal($sformatf("data of a read of 0x%03h", undefined[i]), 64'(apb_rdata), 0);
      apb_write(undefined[i], 32'hFFFF_FFFF);
      expect_equal($sformatf("apb_pslverr on a write of 0x%03h", undefined[i]), 64'(apb_error), 1);
    end
    apb_expect(REG_BAND, 4, "BAND after writes to undefined addresses");
    apb_expect(REG_SCALE, 3, "SCALE after writes to undefined addresses");

    // TAP
    note("TAP");
    tap_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset by TMS");
    tap_instruction(IR_BYPASS);
    pattern = {$urandom(), $urandom()};
    tap_scan(1'b0, 33, pattern, out);
    expect_equal("BYPASS", 64'(out[32:0]), 64'({pattern[31:0], 1'b0}));
    tap_instruction(4'b0011);
    tap_scan(1'b0, 17, pattern, out);
    expect_equal("unlisted instruction acting as BYPASS", 64'(out[16:0]), 64'({pattern[15:0], 1'b0}));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_expect_idcode("after a second Test-Logic-Reset by TMS");
    tap_mbist_status(status);
    expect_equal("MBIST_STATUS with the core in reset", 64'(status), 0);
    tap_instruction(IR_BYPASS);
    tap_reset(1'b1);
    tap_expect_idcode("after trst_n with tck stopped");

    // CONFIGURATION PULLS AGAINST BACK-TO-BACK WRITES
    // The writes start at a sweep of delays after the core leaves reset, so
    // that some fall inside the pull and must be stretched.
    note("configuration pulls against back-to-back writes");
    set_config(symbol_band[0], symbol_shift[0]);
    #(clk_period_ns * 3.3);
    rst_n = 1'b1;
    wait_stream_ready(2000, "first pull");
    apb_poll(REG_STATUS, STATUS_PULL_OPEN | STATUS_CONFIGURED, STATUS_CONFIGURED, 20, "STATUS after the first pull");
    stretched = 0;
    for (int step = 0; step < 24; step++) begin
      int band;
      int shift;
      band = 2 + (step % 7);
      shift = step % 4;
      abort_symbols();
      core_reset();
      #(2.0 * step);
      @(negedge pclk);
      apb_access(1'b1, REG_BAND, band);
      expect_equal("apb_pslverr on BAND during a pull", 64'(apb_error), 0);
      stretched += int'(apb_waits > 0);
      apb_access(1'b1, REG_SCALE, shift);
      expect_equal("apb_pslverr on SCALE during a pull", 64'(apb_error), 0);
      stretched += int'(apb_waits > 0);
      apb_access(1'b1, REG_BAND, band + 1);
      stretched += int'(apb_waits > 0);
      apb_access(1'b0, REG_BAND, 0);
      expect_equal("BAND after back-to-back writes", 64'(apb_rdata), 64'(band + 1));
      apb_access(1'b0, REG_SCALE, 0);
      expect_equal("SCALE after back-to-back writes", 64'(apb_rdata), 64'(shift));
      wait_stream_ready(2000, "pull after a core reset");
      apb_poll(REG_STATUS, STATUS_PULL_OPEN | STATUS_CONFIGURED, STATUS_CONFIGURED, 20, "STATUS after a pull");
    end
    $display("apb: %0d of 72 writes stretched by a pull", stretched);
    if (stretched == 0) begin
      fail("no write to BAND or SCALE was stretched by a configuration pull");
    end

    // EVENTS AND INTERRUPT
    // A second tuser inside the symbol raises the stream error, and the beat
    // still counts as data, so the words must still match.
    note("events and interrupt");
    configure(symbol_band[0], symbol_shift[0]);
    start_reads(10, 1);
    symbol_hold_last[0] = 1'b0;
    push_symbol(0, 5);
    finish('{0});
    check_all_observed();
    apb_poll(REG_EVENTS, EVENT_SYMBOL_DONE | EVENT_STREAM_ERROR, EVENT_SYMBOL_DONE | EVENT_STREAM_ERROR, 20,
             "EVENTS after a symbol with a misplaced tuser");
    apb_expect(REG_SYMBOLS, 1, "SYMBOLS after one symbol");
    expect_equal("apb_irq with no event enabled", 64'(apb_irq), 0);
    apb_write(REG_IRQ_ENABLE, EVENT_STREAM_ERROR);
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq with the stream error enabled", 64'(apb_irq), 1);
    apb_write(REG_EVENTS, 32'h0);
    apb_expect_bits(REG_EVENTS, 32'h03, 32'h03, "EVENTS after writing zeros");
    apb_write(REG_EVENTS, EVENT_STREAM_ERROR);
    apb_expect_bits(REG_EVENTS, 32'h03, EVENT_SYMBOL_DONE, "EVENTS after clearing the stream error");
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq after the clear", 64'(apb_irq), 0);
    apb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq with symbol done enabled", 64'(apb_irq), 1);
    apb_write(REG_EVENTS, 32'h1F);
    apb_expect_bits(REG_EVENTS, 32'h1F, 32'h0, "EVENTS after clearing all");
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq after clearing all", 64'(apb_irq), 0);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // A second symbol counts, and the interrupt follows its event
    apb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
    first = replay(0);
    symbol_hold_last[first] = 1'b0;
    push_symbol(first);
    finish('{first});
    check_clean_events("EVENTS after the second symbol");
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq on symbol done", 64'(apb_irq), 1);
    apb_expect(REG_SYMBOLS, 2, "SYMBOLS after two symbols");
    apb_write(REG_EVENTS, EVENT_SYMBOL_DONE);
    repeat (2) @(negedge pclk);
    expect_equal("apb_irq after the clear", 64'(apb_irq), 0);
  endtask

  // ==========================================================================
  // RUN: MEMORY BIST
  // ==========================================================================

  // A run is seen at the detector port as det_addr_ready low throughout.
  // Without to_end the task returns as soon as the run has begun.
  task automatic watch_mbist_run(string what, int limit_cycles, bit to_end, output int started,
                                 output int length);
    int low_from;
    started = -1;
    length = 0;
    low_from = -1;
    for (int waited = 0; waited <= limit_cycles + MBIST_MAX_CYCLES; waited++) begin
      @(negedge clk);
      if (!det_addr_ready) begin
        if (low_from < 0) begin
          low_from = cycle;
        end
        // March C+ leaves the macros undefined for function.
        if (cycle - low_from == 64) begin
          forget_words();
          if (!to_end) begin
            started = low_from;
            checks++;
            return;
          end
        end
        if (s_axis_tready) begin
          fail($sformatf("%s: s_axis_tready high during memory BIST", what));
        end
      end else begin
        if (low_from >= 0 && cycle - low_from > 64) begin
          started = low_from;
          length = cycle - low_from;
          $display("%s: memory BIST held the ports for %0d cycles", what, length);
          if (length < MBIST_MIN_CYCLES || length > MBIST_MAX_CYCLES) begin
            fail($sformatf("%s: ports held for %0d cycles, expected %0d to %0d", what, length,
                           MBIST_MIN_CYCLES, MBIST_MAX_CYCLES));
          end else begin
            checks++;
          end
          return;
        end
        low_from = -1;
      end
    end
    fail($sformatf("%s: no memory BIST run seen within %0d cycles", what, limit_cycles));
  endtask

  // March C+ begins with up(w0), so the first write that each macro takes
  // in a run is zeros at address 0. The run must start from an idle engine.
  task automatic expect_first_writes(string what);
    for (int m = 0; m < sqrd_sram_fault_pkg::MACROS; m++) begin
      checks++;
      if (!sqrd_sram_fault_pkg::first_seen[m]) begin
        fail($sformatf("%s: macro %0d was not written", what, m));
      end else if (sqrd_sram_fault_pkg::first_address[m] != 0 || sqrd_sram_fault_pkg::first_data[m] != '0) begin
        fail($sformatf("%s: first write of macro %0d is %h at address %0d, expected zeros at address 0", what, m,
                       sqrd_sram_fault_pkg::first_data[m], sqrd_sram_fault_pkg::first_address[m]));
      end
    end
  endtask

  // March C+ ends on a solid background of zeros, so after a clean run every
  // word of the band reads zero until the engine writes it again.
  task automatic expect_zero_words(string what);
    int missing;
    int first_missing;
    @(negedge clk);
    for (int a = 0; a < BAND_TONES; a++) begin
      bist_zero[a] = 1'b1;
      zero_observed[a] = 1'b0;
      readback_queue.push_back(a);
    end
    wait_readback(4 * BAND_TONES);
    missing = 0;
    first_missing = -1;
    for (int a = 0; a < BAND_TONES; a++) begin
      checks++;
      if (!zero_observed[a]) begin
        missing++;
        if (first_missing < 0) begin
          first_missing = a;
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d words of the band not read as zero, first: address %0d", what, missing,
                     first_missing));
    end
  endtask

  task automatic expect_no_run(string what, int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (ready_low_run > 4) begin
        fail($sformatf("%s: det_addr_ready low for %0d cycles", what, ready_low_run));
        return;
      end
    end
    checks++;
  endtask

  // The stuck word avoids the words the one-RB symbol uses: rows 0 to 11
  // of macro 0, and history words 0, 1 and 48.
  function automatic void inject_stuck_bit(int macro);
    int address;
    int data_bit;
    bit value;
    if (macro == 13) begin
      address = $urandom_range(47, 2);
    end else if (macro == 0) begin
      address = $urandom_range(255, 16);
    end else begin
      address = $urandom_range(255, 0);
    end
    data_bit = $urandom_range(255, 0);
    value = 1'($urandom_range(1, 0));
    $display("mbist: stuck bit in macro %0d, word %0d, bit %0d at %0b", macro, address, data_bit, value);
    sqrd_sram_fault_pkg::set_stuck(macro, address, data_bit, value);
  endfunction

  task automatic run_mbist();
    int          first;
    int          symbol;
    int          macro;
    int          started;
    int          length;
    logic [15:0] status;
    load_case("band_1rb", first);
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 200000.0;
    macro = $urandom_range(13, 0);

    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads(20, 1);

    // APB START IN MID-SYMBOL, STUCK BIT
    // The run starts as soon as the last word is written, so the read-back
    // of this symbol may be cut short.
    note("APB start in mid-symbol with a stuck bit");
    inject_stuck_bit(macro);
    symbol_hold_last[0] = 1'b0;
    symbol_loose[0] = 1'b1;
    push_symbol(0);
    wait_symbol_started(0, 2000);
    clk_wait(2 * ROUND_CYCLES);
    apb_write(REG_TEST, 1);
    apb_expect(REG_TEST, 1, "TEST read back");
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_PENDING, 20,
             "STATUS with a start held in mid-symbol");
    if (symbol_done[0]) begin
      fail("the symbol finished before the held start could be checked");
    end
    watch_mbist_run("APB start", symbol_limit(0) + 4000, 1'b1, started, length);
    if (started >= 0 && (!symbol_done[0] || started < symbol_done_cycle[0])) begin
      fail("memory BIST started before the symbol's last word was written");
    end
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_DONE, 20,
             "STATUS after a run with a stuck bit");
    apb_expect(REG_MBIST_FAIL, 32'h1 << macro, "MBIST_FAIL with a stuck bit");
    apb_expect_bits(REG_EVENTS, EVENT_MBIST_DONE, EVENT_MBIST_DONE, "EVENTS after a run");
    tap_mbist_status(status);
    expect_equal("MBIST_STATUS with a stuck bit", 64'(status), 64'({14'(1 << macro), 2'b01}));
    sqrd_sram_fault_pkg::clear_stuck();

    // APB START, STUCK BIT IN EVERY MACRO
    // Each macro has its own comparator and fail flag, so every one must
    // report its own fault in a single run.
    note("APB start with a stuck bit in every macro");
    for (int m = 0; m < 14; m++) begin
      inject_stuck_bit(m);
    end
    apb_write(REG_EVENTS, EVENT_MBIST_DONE);
    apb_expect_bits(REG_EVENTS, EVENT_MBIST_DONE, 0, "EVENTS after the clear");
    apb_write(REG_TEST, 0);
    sqrd_sram_fault_pkg::arm_first_write();
    apb_write(REG_TEST, 1);
    watch_mbist_run("APB start, every macro faulty", 4000, 1'b1, started, length);
    expect_first_writes("APB start, every macro faulty");
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_DONE, 20,
             "STATUS after a run with a stuck bit in every macro");
    apb_expect(REG_MBIST_FAIL, 32'h3FFF, "MBIST_FAIL with a stuck bit in every macro");
    apb_expect_bits(REG_EVENTS, EVENT_MBIST_DONE, EVENT_MBIST_DONE, "EVENTS after the second run");
    tap_mbist_status(status);
    expect_equal("MBIST_STATUS with a stuck bit in every macro", 64'(status), 64'({14'h3FFF, 2'b01}));
    sqrd_sram_fault_pkg::clear_stuck();

    // APB START, DECODER DELAY IN EVERY MACRO
    // A read at a multiple of 32 right after the word below returns the word
    // below. Only an address order with that succession inside an element
    // finds it, so a reordered March C+ passes here.
    note("APB start with a decoder delay at address bit 5 in every macro");
    for (int m = 0; m < 14; m++) begin
      sqrd_sram_fault_pkg::set_decoder_delay(m, 5);
    end
    apb_write(REG_TEST, 0);
    apb_write(REG_TEST, 1);
    watch_mbist_run("APB start, decoder delay in every macro", 4000, 1'b1, started, length);
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_DONE, 20,
             "STATUS after a run with a decoder delay in every macro");
    apb_expect(REG_MBIST_FAIL, 32'h3FFF, "MBIST_FAIL with a decoder delay in every macro");
    sqrd_sram_fault_pkg::clear_decoder_delay();

    // TAP START
    note("TAP start");
    sqrd_sram_fault_pkg::arm_first_write();
    tap_mbist_start();
    fork
      watch_mbist_run("TAP start", 4000, 1'b1, started, length);
      begin
        // The TAP holds MBIST_CTRL, which locks out an APB start.
        apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS, STATUS_BUSY, 40,
                 "STATUS after the TAP start");
        apb_write(REG_TEST, 0);
        apb_write(REG_TEST, 1);
        repeat (12) @(negedge pclk);
        apb_expect_bits(REG_STATUS, STATUS_PENDING, 0, "STATUS pending after a locked-out APB start");
        // A TAP reset with tck stopped lets the run complete.
        tap_reset(1'b1);
      end
    join
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_DONE | STATUS_PASS, 20,
             "STATUS after a clean run");
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after a clean run");
    tap_expect_idcode("after trst_n during a run");
    tap_mbist_status(status);
    expect_equal("MBIST_STATUS after a clean run", 64'(status), 64'h3);
    expect_no_run("after the locked-out APB start", 600);
    expect_first_writes("TAP start");
    expect_zero_words("after a clean run");

    // TEST MODE AFTER A CLEAN RUN
    // test_mode opens every clock gate, and the result register clears at
    // every edge that is not a load, so pass falls while done stays set.
    note("test_mode after a clean run");
    @(negedge clk);
    forget_words();
    test_mode = 1'b1;
    clk_wait(16);
    test_mode = 1'b0;
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS | STATUS_PENDING, STATUS_DONE, 20,
             "STATUS after test_mode");
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after test_mode");
    tap_mbist_status(status);
    expect_equal("MBIST_STATUS after test_mode", 64'(status), 64'h1);

    // The open gates overwrote the core's gated registers.
    configure(symbol_band[0], symbol_shift[0]);

    // TAP START AFTER THE TAP RESET, CUT BY A CORE RESET
    // The TAP reset cleared the start bit, so setting it again is a new edge.
    // The core reset ends the run, and with both start bits still high it
    // must start nothing and clear the results.
    note("TAP start after the TAP reset, cut by a core reset");
    tap_mbist_start();
    watch_mbist_run("TAP start after the TAP reset", 4000, 1'b0, started, length);
    apb_poll(REG_STATUS, STATUS_BUSY | STATUS_DONE | STATUS_PASS, STATUS_BUSY, 20,
             "STATUS after the second TAP start");
    configure(symbol_band[0], symbol_shift[0]);
    expect_no_run("core reset with both start bits high", 2000);
    apb_poll(REG_STATUS, 32'h3E, STATUS_CONFIGURED, 20, "STATUS after a core reset");
    apb_expect(REG_MBIST_FAIL, 0, "MBIST_FAIL after a core reset");

    // FUNCTION AFTER BIST
    note("function after BIST");
    symbol = replay(0);
    symbol_hold_last[symbol] = 1'b0;
    push_symbol(symbol);
    finish('{symbol});
    check_all_observed();
  endtask

  // ==========================================================================
  // RUN: RESETS
  // ==========================================================================

  // Sends a symbol again after a core reset, behind beats the core must discard.
  task automatic restart(int symbol, int discarded);
    flush_stream();
    if (discarded > 0) begin
      push_chunk(-1, 0, discarded, -1);
    end
    symbol_hold_last[symbol] = 1'b0;
    push_symbol(symbol);
  endtask

  task automatic send(int symbol);
    symbol_hold_last[symbol] = 1'b0;
    push_symbol(symbol);
  endtask

  task automatic random_apb(int transfers);
    logic [11:0] addresses [8];
    addresses = '{REG_BAND, REG_SCALE, REG_IRQ_ENABLE, REG_EVENTS, REG_TEST, REG_STATUS, 12'h024, REG_ID};
    for (int i = 0; i < transfers; i++) begin
      apb_write(addresses[$urandom_range(7, 0)], $urandom());
      apb_read(addresses[$urandom_range(7, 0)]);
    end
  endtask

  task automatic random_tap(int steps);
    bit unused;
    for (int i = 0; i < steps; i++) begin
      tap_step(1'($urandom_range(1, 0)), 1'($urandom_range(1, 0)), unused);
    end
  endtask

  task automatic all_resets();
    fork
      core_reset();
      begin
        #($urandom_range(300, 0) / 100.0);
        apb_reset();
      end
      begin
        #($urandom_range(300, 0) / 100.0);
        tap_reset(1'b0);
      end
    join
  endtask

  // After every domain was reset, as software brings the block up again.
  task automatic recover(int symbol, string what);
    logic [63:0] unused;
    int          again;
    @(negedge clk);
    abort_symbols();
    forget_words();
    wait_stream_ready(2000, what);
    apb_expect(REG_BAND, BAND_RESET, {what, ": BAND"});
    apb_expect(REG_SCALE, 0, {what, ": SCALE"});
    apb_expect(REG_IRQ_ENABLE, 0, {what, ": IRQ_ENABLE"});
    apb_expect(REG_TEST, 0, {what, ": TEST"});
    apb_expect_bits(REG_STATUS, 32'h3E, STATUS_CONFIGURED, {what, ": STATUS"});
    apb_expect(REG_SYMBOLS, 0, {what, ": SYMBOLS"});
    tap_step(1'b0, 1'b0, unused[0]);
    tap_expect_idcode(what);
    configure(symbol_band[symbol], symbol_shift[symbol]);
    again = replay(symbol);
    restart(again, 5);
    finish('{again});
    check_all_observed();
  endtask

  task automatic run_resets();
    int          a;
    int          b;
    int          symbol;
    int          cut;
    logic [63:0] out;
    bit          unused;
    load_case("band_4rb", a);
    load_case("band_1rb", b);
    if (errors > 0) begin
      return;
    end
    watchdog_ns = 500000.0;
    bring_up(symbol_band[a], symbol_shift[a]);
    start_reads(30, 1);

    // CORE RESET ALONE IN MID-SYMBOL
    // Reads and beats stay offered through the reset, so each port sees an
    // access in the first cycle after the reset ends.
    note("core reset alone in mid-symbol");
    send(a);
    wait_symbol_started(a, 2000);
    cut = $urandom_range(8 * ROUND_CYCLES, 300);
    clk_wait(cut);
    $display("resets: core reset %0d cycles into a symbol", cut);
    abort_symbols();
    fork
      core_reset();
      restart(a, 7);
    join
    finish('{a});
    check_all_observed();
    check_symbol_count("SYMBOLS after a core reset and one symbol");

    // APB RESET ALONE IN MID-SYMBOL
    // A read that starts while presetn is low must wait for the release.
    // The core keeps its own copy and finishes the symbol.
    note("APB reset alone in mid-symbol");
    set_config(symbol_band[b], symbol_shift[b]);
    configure(symbol_band[b], symbol_shift[b]);
    symbol_hold_last[b] = 1'b1;
    push_symbol(b);
    wait_symbol_started(b, 2000);
    clk_wait($urandom_range(1500, 200));
    fork
      apb_reset();
      begin
        // The setup phase meets the fifth edge of the reset, when the
        // registers are already held.
        repeat (5) @(negedge pclk);
        apb_access(1'b0, REG_ID, 0);
        expect_equal("ID read across presetn", 64'(apb_rdata), 64'(ID_VALUE));
        if (apb_waits < APB_RESET_CYCLES - 6) begin
          fail($sformatf("a read during presetn completed after %0d wait states", apb_waits));
        end
      end
    join
    apb_expect(REG_BAND, BAND_RESET, "BAND after presetn");
    apb_expect(REG_SCALE, 0, "SCALE after presetn");
    apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after presetn");
    apb_expect_bits(REG_EVENTS, EVENT_SYMBOL_DONE | EVENT_STREAM_ERROR | EVENT_MBIST_DONE, 0, "EVENTS after presetn");
    apb_poll(REG_STATUS, STATUS_CONFIGURED, STATUS_CONFIGURED, 4, "STATUS after presetn");
    check_symbol_count("SYMBOLS after presetn");

    // An access in the first pclk cycle after presetn ends
    fork
      apb_reset();
      begin
        // presetn rises in the low phase of pclk, so the setup phase meets
        // the first rising edge after the release.
        @(posedge presetn);
        apb_access(1'b1, REG_BAND, symbol_band[b]);
        expect_equal("apb_pslverr on the first write after presetn", 64'(apb_error), 0);
      end
    join
    apb_expect(REG_BAND, symbol_band[b], "BAND written in the first cycle after presetn");

    // TAP RESET ALONE IN MID-SYMBOL
    // trst_n arrives in the middle of a data shift with tck running, and the
    // first rising edge after it ends starts the next access.
    note("TAP reset alone in mid-symbol");
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 9; i++) begin
      tap_step(1'b0, 1'b1, unused);
    end
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.2);
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_expect_idcode("first access after trst_n");

    set_config(symbol_band[b], symbol_shift[b]);
    @(negedge clk);
    symbol_hold_last[b] = 1'b0;
    finish('{b});
    check_all_observed();

    // ALL RESETS TOGETHER IN MID-SYMBOL
    note("all resets together in mid-symbol");
    symbol = replay(b);
    configure(symbol_band[b], symbol_shift[b]);
    send(symbol);
    wait_symbol_started(symbol, 2000);
    clk_wait($urandom_range(2000, 100));
    flush_stream();
    all_resets();
    recover(symbol, "all resets in mid-symbol");

    // ALL RESETS FROM A RANDOM STATE
    // Random beats, reads, register writes and TAP moves leave the block in
    // a state the bench does not track, and the resets must bring it up.
    note("all resets from a random state");
    @(negedge clk);
    done_ignored = 1'b1;
    forget_words();
    push_chunk(-2, 0, 4000, -1);
    fork
      random_apb($urandom_range(40, 10));
      random_tap($urandom_range(200, 50));
    join
    clk_wait($urandom_range(3000, 100));
    flush_stream();
    all_resets();
    @(negedge clk);
    done_ignored = 1'b0;
    recover(a, "all resets from a random state");

    // CORE RESET SWEPT OVER THE PULL AFTER A CORE RESET
    note("core reset swept over the pull after a core reset");
    for (int delay = 0; delay < 64; delay++) begin
      abort_symbols();
      core_reset();
      #(clk_period_ns * (delay + $urandom_range(99, 0) / 100.0));
      core_reset();
      wait_stream_ready(1000, $sformatf("core reset %0d cycles into a pull", delay));
    end
    apb_poll(REG_STATUS, STATUS_PULL_OPEN | STATUS_CONFIGURED, STATUS_CONFIGURED, 20, "STATUS after the core reset sweep");

    // APB RESET SWEPT OVER THE PULL AFTER A CORE RESET
    // Either configuration may be pulled here. The handshake must close, and
    // the next pull must take the values written afterwards.
    note("APB reset swept over the pull after a core reset");
    for (int delay = 0; delay < 24; delay++) begin
      abort_symbols();
      fork
        core_reset();
        begin
          @(negedge clk);
          #(clk_period_ns * (CORE_RESET_CYCLES + 1) + 2.5 * delay);
          apb_reset(APB_RESET_CYCLES, 1'b0);
        end
      join
      wait_stream_ready(2000, $sformatf("presetn %0.1f ns into a pull", 2.5 * delay));
      apb_poll(REG_STATUS, STATUS_PULL_OPEN | STATUS_CONFIGURED, STATUS_CONFIGURED, 20, "STATUS after presetn in a pull");
      set_config(symbol_band[a], symbol_shift[a]);
    end

    // APB RESET HELD OVER A WHOLE PULL
    // The open request is answered after the release with the reset values,
    // so 24 beats of a one-RB symbol end early for a band of 273.
    note("APB reset held over a whole pull");
    fork
      apb_reset(40);
      begin
        #(PCLK_PERIOD_NS * 4);
        abort_symbols();
        core_reset();
        for (int i = 0; i < 30 * 10; i++) begin
          @(negedge clk);
          if (s_axis_tready && !presetn) begin
            fail("s_axis_tready high before the pull could be answered");
            break;
          end
        end
      end
    join
    wait_stream_ready(2000, "pull answered after presetn");
    @(negedge clk);
    forget_words();
    done_ignored = 1'b1;
    symbol = replay(b);
    push_symbol(symbol);
    apb_poll(REG_EVENTS, EVENT_STREAM_ERROR, EVENT_STREAM_ERROR, 60,
             "stream error for a one-RB symbol under the reset band");
    flush_stream();
    symbol = replay(b);
    configure(symbol_band[b], symbol_shift[b]);
    @(negedge clk);
    done_ignored = 1'b0;
    forget_words();
    send(symbol);
    finish('{symbol});
    check_all_observed();
  endtask

  // ==========================================================================
  // RUN: LANES
  // ==========================================================================

  // Bands whose groups fill slots 10 and 11, for builds with four, five and
  // six lanes. Twelve slots divide evenly among four or six lanes, but not
  // among five.
  task automatic run_lanes();
    int first;
    int last_12rb;
    int valid_low;
    load_case("lanes_12rb", first);
    last_12rb = symbol_count - 1;
    load_case("lanes_mixed", first);
    load_case("sustained_100rb", first);
    if (errors > 0) begin
      return;
    end
    if (symbol_band[0] != 12 || symbol_shift[0] != 0 || symbol_band[last_12rb] != 12) begin
      fail("the lanes run must open with 12-RB symbols at r_shift 0");
      return;
    end
    watchdog_ns = 400000.0;
    $display("lanes: LANES %0d, 12-RB symbols 0 to %0d", LANES, last_12rb);

    bring_up(symbol_band[0], symbol_shift[0], 1'b1);
    start_reads($urandom_range(40, 0), 1);
    @(negedge clk);
    read_random_percent = 50;
    $display("lanes: read gaps %0d%%, random addresses %0d%%", read_gap_percent, read_random_percent);

    // The 12-RB symbols keep s_axis_tvalid high from their first beat to
    // their last.
    valid_low = 0;
    fork
      play_range(0, symbol_count - 1);
      begin
        wait_symbol_started(0, 4 * ROUND_CYCLES);
        while (!symbol_last_in[last_12rb]) begin
          @(negedge clk);
          if (!s_axis_tvalid) begin
            valid_low++;
          end
        end
      end
    join
    $display("lanes: s_axis_tvalid low in %0d cycles of the 12-RB symbols", valid_low);
    check_all_observed();
    check_symbol_count("SYMBOLS after the lanes run");
    check_clean_events("EVENTS after the lanes run");
  endtask

  // ==========================================================================
  // RUN: ONE CASE
  // ==========================================================================

  // Plays the case named by +case=, to repeat a failure on its own.
  task automatic run_case();
    string name;
    int    first;
    if (!$value$plusargs("case=%s", name)) begin
      fail("+test=case needs +case=NAME");
      return;
    end
    load_case(name, first);
    if (errors > 0) begin
      return;
    end
    bring_up(symbol_band[0], symbol_shift[0]);
    start_reads(0, 1);
    play_range(0, symbol_count - 1);
    check_all_observed();
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================

  initial begin : main
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    det_addr = '0;
    det_addr_valid = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // The bench sets every variable it reads, because gate-level runs
    // start them from random values.
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      symbol_started[i] = 1'b0;
      symbol_last_in[i] = 1'b0;
      symbol_done[i] = 1'b0;
      symbol_hold_last[i] = 1'b0;
      symbol_loose[i] = 1'b0;
      symbol_done_cycle[i] = 0;
      gram_case[i] = 1'b0;
      for (int a = 0; a < ADDRESSES; a++) begin
        word_observed[i][a] = 1'b0;
        gram_checked[i][a] = 1'b0;
      end
    end
    watch_address = '{0, 0};
    watch_cycle = '{-1, -1};
    accept_watch_position = '{-1, -1};
    accept_watch_cycle = '{-1, -1};
    clear_scoreboard();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("sqrd_tb: test %s, seed %0d", test_name, seed);
`ifndef BENCH_LANES
    if (LANES != 4) begin
      fail($sformatf("LANES %0d without BENCH_LANES: the design is built with its default of four lanes", LANES));
    end
`endif

    case (test_name)
      "workload": run_workload();
      "bands":    run_bands();
      "stalls":   run_stalls();
      "arith":    run_arith();
      "apb":      run_apb();
      "mbist":    run_mbist();
      "resets":   run_resets();
      "lanes":    run_lanes();
      "case":     run_case();
      default:    fail({"unknown test ", test_name});
    endcase

    $display("sqrd_tb: %0d checks, %0d reads, %0d words matched, %0d beats, %0d cycles",
             checks, reads_checked, words_matched, beats_accepted, cycle);
    if (config_wait_seen >= 0) begin
      $display("sqrd_tb: s_axis_tready first high %0d edges after a core reset at the earliest", config_wait_seen);
    end
    if (checks == 0) begin
      fail("the run checked nothing");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
