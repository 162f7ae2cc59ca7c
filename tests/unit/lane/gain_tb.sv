// Bench of the gain stage alone against the reference model's rounding and clamp.
module gain_tb;
  import sqrd_lane_pkg::*;

  localparam int LATENCY = 1;               // GAIN1 register to the GAIN2 outputs
  localparam int MAX_OPERATIONS = 4096;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  lane_control_t           in_control = '0;
  logic                    in_circular = 1'b0;
  logic                    in_hyperbolic = 1'b0;
  logic [DATA_BITS-1:0]    in_x = '0;
  logic [DATA_BITS-1:0]    in_y = '0;
  logic                    out_valid;
  logic [1:0]              out_ctx;
  logic [ADDRESS_BITS-1:0] out_dx;
  logic [ADDRESS_BITS-1:0] out_dy;
  logic                    out_last;
  logic                    out_singular;
  logic [WORD_BITS-1:0]    out_x;
  logic [WORD_BITS-1:0]    out_y;
  logic                    out_clamp;

  sqrd_lane_gain dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (1'b0),
    .in_valid      (in_valid),
    .in_control    (in_control),
    .in_circular   (in_circular),
    .in_hyperbolic (in_hyperbolic),
    .in_x          (in_x),
    .in_y          (in_y),
    .out_valid     (out_valid),
    .out_ctx       (out_ctx),
    .out_dx        (out_dx),
    .out_dy        (out_dy),
    .out_last      (out_last),
    .out_singular  (out_singular),
    .out_x         (out_x),
    .out_y         (out_y),
    .out_clamp     (out_clamp)
  );

  always #0.5 clk = ~clk;

  // EXPECTED RESULTS
  int unsigned          count;
  logic [WORD_BITS-1:0] expect_x [MAX_OPERATIONS];
  logic [WORD_BITS-1:0] expect_y [MAX_OPERATIONS];
  logic                 expect_clamp [MAX_OPERATIONS];
  logic                 expect_singular [MAX_OPERATIONS];
  logic [1:0]           expect_ctx [MAX_OPERATIONS];
  logic                 expect_last [MAX_OPERATIONS];
  longint               issue_cycle [MAX_OPERATIONS];
  longint               cycle = 0;
  int unsigned          checked = 0;
  int unsigned          errors = 0;
  int unsigned          clamp_seen = 0;
  int unsigned          singular_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // CHECK
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (cycle - issue_cycle[checked] != longint'(LATENCY)) begin
        $display("ERROR operation %0d latency %0d", checked, cycle - issue_cycle[checked]);
        errors++;
      end
      if (out_x !== expect_x[checked] || out_y !== expect_y[checked]
          || out_clamp !== expect_clamp[checked] || out_singular !== expect_singular[checked]
          || out_dx != ADDRESS_BITS'(checked) || out_dy != ~ADDRESS_BITS'(checked)
          || out_ctx != expect_ctx[checked] || out_last !== expect_last[checked]) begin
        $display("ERROR operation %0d: got x %h y %h clamp %b singular %b, expected %h %h %b %b",
                 checked, out_x, out_y, out_clamp, out_singular, expect_x[checked],
                 expect_y[checked], expect_clamp[checked], expect_singular[checked]);
        errors++;
      end
      clamp_seen += int'(out_clamp);
      singular_seen += int'(out_singular);
      checked++;
    end
  end

  // STIMULUS
  initial begin
    string   path;
    int      file;
    int      mode;
    int      pivot;
    int      singular;
    longint  x;
    longint  y;
    int      result_x;
    int      clamp_x;
    int      result_y;
    int      clamp_y;

    if (!$value$plusargs("vectors=%s", path)) path = "build/lane/vectors/gain.txt";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%h", count));
    if (count > MAX_OPERATIONS) $fatal(1, "%0d operations, at most %0d", count, MAX_OPERATIONS);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < int'(count); n++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h %h %h", mode, pivot, singular, x, y,
                    result_x, clamp_x, result_y, clamp_y));

      // Zeroing and clamp rules of the specification's gain stage
      expect_x[n] = singular[0] ? '0 : WORD_BITS'(result_x);
      expect_y[n] = (singular[0] || pivot[0]) ? '0 : WORD_BITS'(result_y);
      expect_clamp[n] = !singular[0] && (clamp_x[0] || (!pivot[0] && clamp_y[0]));
      expect_singular[n] = pivot[0] && singular[0] && (ADDRESS_BITS'(n) != ADDRESS_BITS'(3));
      expect_ctx[n] = 2'(n % 3);
      expect_last[n] = n % 5 == 0;

      // a gap now and then, so that the clock gate closes under held data
      if (n % 7 == 3) begin
        in_valid = 1'b0;
        in_x = '1;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_control = '{ctx: 2'(n % 3), mode: 2'(mode), pivot: pivot[0], tag: 2'(n), singular: singular[0],
                      dx: ADDRESS_BITS'(n), dy: ~ADDRESS_BITS'(n), last: n % 5 == 0};
      in_circular = mode == int'(MODE_CIRC);
      in_hyperbolic = mode == int'(MODE_HYP);
      in_x = DATA_BITS'(x);
      in_y = DATA_BITS'(y);
      issue_cycle[n] = cycle;
      @(negedge clk);
    end
    in_valid = 1'b0;
    $fclose(file);

    repeat (LATENCY + 4) @(negedge clk);
    $display("operations %0d checked %0d clamped %0d singular %0d errors %0d",
             count, checked, clamp_seen, singular_seen, errors);
    if (errors == 0 && checked == count && clamp_seen > 0 && singular_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
