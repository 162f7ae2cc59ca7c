// Factor store: packs finished R words, queues them and writes them to the thirteen macros.
module sqrd_factor_store #(
  parameter int LANES       = 4,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cg_test,

  // LANE RESULTS
  input  logic [LANES-1:0]        done_valid,
  output logic [LANES-1:0]        done_ready,
  input  logic [LANES-1:0][23:0]  done_tag,      // {sym, full, r_shift, perm, addr}
  input  logic [LANES-1:0][1:0]   done_status,   // {saturated, singular}
  input  logic [LANES-1:0][351:0] done_r,

  // SCHEDULER AND STATUS
  output logic                    wr_done,
  output logic                    wr_done_sym,
  output logic                    ev_singular,
  output logic                    ev_saturated,

  // READ PORT
  output logic                    wr_block,
  input  logic [12:0]             rd_ce,
  input  logic [7:0]              rd_addr,
  output logic [12:0][255:0]      rd_data,

  // MEMORY BIST
  input  logic [12:0]             bist_sel,
  input  logic                    bist_valid,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic [12:0]             bist_fail
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH   = 266;   // sym, addr and word bits 252:0

  // Writes reach the macros once per turn. The decision is taken in
  // DECIDE_PHASE so that the read port can drop det_addr_ready for the one
  // read whose access edge would fall on the write's access edge.
  localparam logic [4:0] DECIDE_PHASE = 5'd0;
  localparam logic [4:0] ACCESS_PHASE = 5'd3;

  // LANE ARBITER
  logic                 capture_valid;
  logic                 capture_free;
  logic                 push;
  logic [LANES-1:0]     grant;
  logic [23:0]          grant_tag;
  logic [1:0]           grant_status;
  logic [351:0]         grant_r;

  assign capture_free = !capture_valid || push;

  // Lowest lane first. Results arrive at most about once per turn, so a
  // fixed priority cannot hold a lane off for long.
  assign grant      = capture_free ? (done_valid & ~(done_valid - LANES'(1))) : '0;
  assign done_ready = grant;

  always_comb begin
    grant_tag    = '0;
    grant_status = '0;
    grant_r      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_tag    |= done_tag[lane] & {24{grant[lane]}};
      grant_status |= done_status[lane] & {2{grant[lane]}};
      grant_r      |= done_r[lane] & {352{grant[lane]}};
    end
  end

  // CAPTURE REGISTER
  logic         capture_clk;
  logic [23:0]  capture_tag;
  logic [1:0]   capture_status;
  logic [351:0] capture_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (|grant) begin
      capture_valid <= 1'b1;
    end else if (push) begin
      capture_valid <= 1'b0;
    end
  end

  sqrd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (cg_test),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag    <= grant_tag;
    capture_status <= grant_status;
    capture_r      <= grant_r;
  end

  // PACKING
  logic [1:0]  r_shift;
  logic [2:0]  shift_amount;
  logic [15:0] clamped;
  logic [252:0] packed_word;

  assign r_shift      = capture_tag[21:20];
  assign shift_amount = 3'd5 - {1'b0, r_shift};

  // A packed value is sat15((w + 2**(5 - r_shift)) >>> (6 - r_shift)),
  // formed here as ((w >>> (5 - r_shift)) + 1) >>> 1.
  for (genvar v = 0; v < 16; v++) begin : g_value
    logic signed [21:0] lane_word;
    logic signed [21:0] scaled;
    logic        [20:0] rounded;
    logic        [19:0] result;
    logic        [14:0] limit;

    assign lane_word = capture_r[22*v +: 22];
    assign scaled    = lane_word >>> shift_amount;
    assign rounded   = scaled[20:0] + 21'd1;
    assign result    = rounded[20:1];
    assign clamped[v] = !((&result[19:14]) || !(|result[19:14]));
    assign limit      = result[19] ? 15'h4000 : 15'h3fff;

    assign packed_word[15*v +: 15] = clamped[v] ? limit : result[14:0];
  end

  assign packed_word[247:240] = capture_tag[19:12];
  assign packed_word[249:248] = r_shift;
  assign packed_word[250]     = capture_tag[22];
  assign packed_word[251]     = capture_status[0];
  assign packed_word[252]     = capture_status[1] | (|clamped);

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_singular  <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      ev_singular  <= push & packed_word[251];
      ev_saturated <= push & packed_word[252];
    end
  end

  // WRITE QUEUE
  logic [POINTER_WIDTH-1:0]              head;
  logic [POINTER_WIDTH-1:0]              tail;
  logic [POINTER_WIDTH:0]                queue_count;
  logic                                  pop;
  logic [ENTRY_WIDTH-1:0]                new_entry;
  logic [QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entry_data;
  logic [ENTRY_WIDTH-1:0]                head_entry;
  logic                                  head_sym;
  logic [11:0]                           head_addr;
  logic [255:0]                          head_word;

  assign push      = capture_valid && (queue_count != (POINTER_WIDTH+1)'(QUEUE_DEPTH));
  assign new_entry = {capture_tag[23], capture_tag[11:0], packed_word};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    sqrd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && tail == POINTER_WIDTH'(e)),
      .test_enable (cg_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign entry_data[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign head_entry = entry_data[head];
  assign head_sym   = head_entry[265];
  assign head_addr  = head_entry[264:253];
  assign head_word  = {3'b000, head_entry[252:0]};

  // WRITE SLOT
  logic [4:0]  turn_phase;
  logic        write_scheduled;
  logic        write_active;
  logic [12:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_phase <= '0;
    end else begin
      turn_phase <= turn_phase + 1'b1;
    end
  end

  assign wr_block = (turn_phase == DECIDE_PHASE) && (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_scheduled <= 1'b0;
      write_active    <= 1'b0;
      write_select    <= '0;
    end else begin
      if (turn_phase == DECIDE_PHASE) begin
        write_scheduled <= queue_count != '0;
      end
      write_active <= write_scheduled && (turn_phase == ACCESS_PHASE - 5'd1);
      for (int m = 0; m < 13; m++) begin
        write_select[m] <= write_scheduled && (turn_phase == ACCESS_PHASE - 5'd1) && (head_addr[11:8] == 4'(m));
      end
    end
  end

  assign pop = write_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done     <= 1'b0;
      wr_done_sym <= 1'b0;
    end else begin
      wr_done     <= write_active;
      wr_done_sym <= write_active && head_sym;
    end
  end

  // MACROS
  logic [7:0] macro_addr;

  assign macro_addr = write_active ? head_addr[7:0] : rd_addr;

  for (genvar m = 0; m < 13; m++) begin : g_macro
    sqrd_sram_256x256 u_sram (
      .clk        (clk),
      .cg_test    (cg_test),
      .ce         (rd_ce[m] | write_select[m]),
      .we         (write_select[m]),
      .addr       (macro_addr),
      .wdata      (head_word),
      .rdata      (rd_data[m]),
      .bist_sel   (bist_sel[m]),
      .bist_valid (bist_valid),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[m])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_meets_write : assert (!(write_active && (|rd_ce)));
    end
  end

endmodule
