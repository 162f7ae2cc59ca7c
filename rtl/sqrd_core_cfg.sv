// Core side of the configuration pull and the status push to the APB registers.
module sqrd_core_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,

  // configuration toward ingest
  input  logic        cfg_pull_req,
  output logic        cfg_pull_done,
  output logic        cfg_valid,
  output logic [8:0]  cfg_band,
  output logic [1:0]  cfg_r_shift,

  // configuration handshake with pclk
  output logic        cfg_req,
  input  logic        cfg_ack,          // pclk domain
  input  logic [8:0]  hold_band,        // pclk domain, held while the pull is open
  input  logic [1:0]  hold_r_shift,

  // events
  input  logic        ev_symbol_done,
  input  logic        ev_stream_err,
  input  logic        ev_singular,
  input  logic        ev_saturated,
  input  logic        ev_mbist_done,

  // memory BIST state
  input  logic        mbist_active,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_pending,
  input  logic [13:0] mbist_fail,

  // status handshake with pclk
  input  logic        status_req,       // pclk domain
  output logic        status_ack,
  output logic [4:0]  status_flags,
  output logic [13:0] status_fail,
  output logic [15:0] status_symbols,
  output logic [4:0]  status_events
);

  localparam logic [8:0] BAND_RESET = 9'd273;

  // SYNCHRONIZERS
  logic cfg_ack_sync;
  logic status_req_sync;

  sqrd_sync #(.WIDTH(2)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_req, cfg_ack}),
    .q     ({status_req_sync, cfg_ack_sync})
  );

  // RESET GUARD
  // Both handshakes wait 32 cycles after a core reset. pclk may still be
  // acting on a request or acknowledge from before the reset for up to four
  // pclk cycles, and the reset itself is only 16 cycles long.
  logic [4:0] guard;
  logic       guard_done;

  assign guard_done = &guard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 5'd0;
    end else if (!guard_done) begin
      guard <= guard + 5'd1;
    end
  end

  // CONFIGURATION PULL
  // Four-phase handshake. A pull request that comes while cfg_req is high
  // is served by that pull, which samples the holding copy later than the
  // request.
  logic pull_wanted;
  logic pull_capture;
  logic pull_start;

  assign pull_capture = cfg_req && cfg_ack_sync;
  assign pull_start   = pull_wanted && guard_done && !cfg_req && !cfg_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_wanted   <= 1'b1;
      cfg_req       <= 1'b0;
      cfg_pull_done <= 1'b0;
      cfg_valid     <= 1'b0;
    end else begin
      cfg_pull_done <= pull_capture;
      if (pull_capture) begin
        cfg_req   <= 1'b0;
        cfg_valid <= 1'b1;
      end else if (pull_start) begin
        cfg_req <= 1'b1;
      end
      if (pull_start) begin
        pull_wanted <= 1'b0;
      end else if (cfg_pull_req && !cfg_req) begin
        pull_wanted <= 1'b1;
      end
    end
  end

  logic config_clk;

  sqrd_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (pull_capture || !rst_n),
    .test_enable (cg_test),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_band    <= BAND_RESET;
      cfg_r_shift <= 2'd0;
    end else begin
      cfg_band    <= hold_band;
      cfg_r_shift <= hold_r_shift;
    end
  end

  // SYMBOL COUNTER
  logic [15:0] symbols;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= 16'd0;
    end else if (ev_symbol_done) begin
      symbols <= symbols + 16'd1;
    end
  end

  // STATUS PUSH
  logic [4:0] events_now;
  logic [4:0] events_pending;
  logic       snapshot;

  assign events_now = {ev_mbist_done, ev_saturated, ev_singular, ev_stream_err, ev_symbol_done};
  assign snapshot   = guard_done && (status_req_sync != status_ack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack     <= 1'b0;
      status_events  <= 5'd0;
      events_pending <= 5'd0;
    end else if (snapshot) begin
      status_ack     <= status_req_sync;
      status_events  <= events_pending | events_now;
      events_pending <= 5'd0;
    end else begin
      events_pending <= events_pending | events_now;
    end
  end

  // The status fields are left out of reset on purpose. pclk may still be
  // capturing them when a core reset arrives, and the reset values reach
  // the mirrors through the first snapshot after the guard.
  logic snapshot_clk;

  sqrd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (cg_test),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_flags   <= {cfg_valid, mbist_pending, mbist_pass, mbist_done, mbist_active};
    status_fail    <= mbist_fail;
    status_symbols <= symbols;
  end

endmodule
