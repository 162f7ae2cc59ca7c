// Column norms, new column order and swap rounds of the tone being started.
module sqrd_sort #(
  parameter int SLOTS           = 12,
  parameter int MAX_SWAP_ROUNDS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cg_test,
  input  logic                         clear,          // slot state back to identity
  input  logic                         row_valid,
  input  logic                         row_first,      // row 0, which restarts the norms
  input  logic                         row_last,
  input  logic                         row_half,       // columns 2 and 3
  input  logic [63:0]                  row,            // half of an applied row after this tone
  input  logic [3:0]                   row_slot,       // sampled with the first half of row 0
  input  logic                         row_tone_zero,  // sampled with the first half of row 0
  input  logic                         commit,         // the tone was started
  output logic                         result_valid,
  output logic [7:0]                   perm_new,
  output logic [7:0]                   perm_current,
  output logic                         full,
  output logic [3*MAX_SWAP_ROUNDS-1:0] swaps
);

  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;

  // TONE STATE
  // zero_state[s] is set while the applied rows of slot s hold a column at
  // zero, so that the slot's next tone knows its norms before the tone.
  logic [3:0]       slot_q;
  logic             tone_zero_q;
  logic [7:0]       perm_state [SLOTS];
  logic [SLOTS-1:0] zero_state;
  logic             zero_before;      // the tone's slot, before the tone
  logic             zero_after;       // the tone's applied rows, after the tone

  always_ff @(posedge clk) begin
    if (row_valid && row_first && !row_half) begin
      slot_q       <= row_slot;
      tone_zero_q  <= row_tone_zero;
      perm_current <= perm_state[row_slot];
      zero_before  <= zero_state[row_slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n || clear) begin
        perm_state[s] <= IDENTITY;
        zero_state[s] <= 1'b0;
      end else if (commit && slot_q == 4'(s)) begin
        perm_state[s] <= perm_new;
        zero_state[s] <= zero_after;
      end
    end
  end

  // PARTIAL PRODUCTS
  // Each 16-bit value v is split into a signed high byte h and an unsigned
  // low byte l, and v*v = h*h*2^16 + h*l*2^9 + l*l. The three byte products
  // fit one cycle where a full 16-bit square does not.
  logic                      stage1_valid;
  logic                      stage1_first;
  logic                      stage1_last;
  logic                      stage1_half;
  logic        [14:0]        high_high [4];
  logic signed [15:0]        high_low  [4];
  logic        [15:0]        low_low   [4];
  logic                      stage1_clk;

  sqrd_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (cg_test),
    .gated_clk   (stage1_clk)
  );

  logic signed [7:0]  high_byte [4];
  logic signed [8:0]  low_byte  [4];
  logic signed [15:0] product_high_high [4];
  logic signed [15:0] product_high_low  [4];
  logic        [15:0] product_low_low   [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      high_byte[m]         = row[16*m+8 +: 8];
      low_byte[m]          = {1'b0, row[16*m +: 8]};
      product_high_high[m] = high_byte[m] * high_byte[m];
      product_high_low[m]  = high_byte[m] * low_byte[m];
      product_low_low[m]   = row[16*m +: 8] * row[16*m +: 8];
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int m = 0; m < 4; m++) begin
      high_high[m] <= product_high_high[m][14:0];
      high_low[m]  <= product_high_low[m];
      low_low[m]   <= product_low_low[m];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= row_valid;
    end
    stage1_first <= row_first;
    stage1_last  <= row_last;
    stage1_half  <= row_half;
  end

  // SQUARES
  logic        stage2_valid;
  logic        stage2_first;
  logic        stage2_last;
  logic        stage2_half;
  logic [30:0] square [4];
  logic        stage2_clk;

  sqrd_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (cg_test),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int m = 0; m < 4; m++) begin
      square[m] <= 31'({2'b00, high_high[m], 16'd0}
                       + {{7{high_low[m][15]}}, high_low[m], 9'd0}
                       + {16'd0, low_low[m]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_first <= stage1_first;
    stage2_last  <= stage1_last;
    stage2_half  <= stage1_half;
  end

  // MAGNITUDES
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_half;
  logic [31:0] magnitude [2];
  logic        stage3_clk;

  sqrd_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (cg_test),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    for (int c = 0; c < 2; c++) begin
      magnitude[c] <= {1'b0, square[2*c]} + {1'b0, square[2*c+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_first <= stage2_first;
    stage3_last  <= stage2_last;
    stage3_half  <= stage2_half;
  end

  // NORMS
  // Each norm is kept as a low sum of the magnitudes' bits 16:0 and a high
  // sum of their bits 31:17, so no accumulator carries across 34 bits. The
  // two are joined in the next stage. Four rows of at most 2^31 each need
  // 34 bits.
  logic        sums_valid;
  logic [18:0] sum_low  [4];
  logic [16:0] sum_high [4];
  logic        sum_clk;

  sqrd_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (cg_test),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 2; c++) begin
      if (stage3_half) begin
        sum_low[c+2]  <= (stage3_first ? 19'd0 : sum_low[c+2]) + {2'b00, magnitude[c][16:0]};
        sum_high[c+2] <= (stage3_first ? 17'd0 : sum_high[c+2]) + {2'b00, magnitude[c][31:17]};
      end else begin
        sum_low[c]  <= (stage3_first ? 19'd0 : sum_low[c]) + {2'b00, magnitude[c][16:0]};
        sum_high[c] <= (stage3_first ? 17'd0 : sum_high[c]) + {2'b00, magnitude[c][31:17]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= stage3_valid & stage3_last;
    end
  end

  logic        norms_valid;
  logic [33:0] norm [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norms_valid <= 1'b0;
    end else begin
      norms_valid <= sums_valid;
    end
    if (sums_valid) begin
      for (int c = 0; c < 4; c++) begin
        norm[c] <= {sum_high[c] + {15'd0, sum_low[c][18:17]}, sum_low[c][16:0]};
      end
    end
  end

  // PAIRWISE ORDER
  // lower_first[p] is set when the lower column of pair p goes first: its norm
  // is smaller or equal, so ties go to the lower index.
  // Pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), two bits per column index.
  localparam logic [11:0] PAIR_LOW  = 12'b10_01_01_00_00_00;
  localparam logic [11:0] PAIR_HIGH = 12'b11_11_10_11_10_01;

  logic       order_valid;
  logic [5:0] lower_first;
  logic       zero_norm;          // a column norm of the applied rows is zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= norms_valid;
    end
    if (norms_valid) begin
      for (int p = 0; p < 6; p++) begin
        lower_first[p] <= norm[PAIR_LOW[2*p +: 2]] <= norm[PAIR_HIGH[2*p +: 2]];
      end
      zero_norm <= norm[0] == '0 || norm[1] == '0 || norm[2] == '0 || norm[3] == '0;
    end
  end

  // RANKS
  logic [1:0] rank [4];
  logic       rank_valid;
  logic [7:0] target;             // new rank of the column now at each position

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rank[c] = 2'd0;
    end
    for (int p = 0; p < 6; p++) begin
      if (lower_first[p]) begin
        rank[PAIR_HIGH[2*p +: 2]] = rank[PAIR_HIGH[2*p +: 2]] + 2'd1;
      end else begin
        rank[PAIR_LOW[2*p +: 2]] = rank[PAIR_LOW[2*p +: 2]] + 2'd1;
      end
    end
  end

  // Both tables are built by comparison, not by a variable part-select on
  // the left-hand side, which Yosys elaborated differently from simulation.
  logic [7:0] perm_next;
  logic [7:0] target_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      perm_next[2*i +: 2] = 2'd0;
      target_next[2*i +: 2] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        if (rank[c] == 2'(i)) begin
          perm_next[2*i +: 2] = 2'(c);
        end
        if (perm_current[2*i +: 2] == 2'(c)) begin
          target_next[2*i +: 2] = rank[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= order_valid;
    end
    if (order_valid) begin
      perm_new <= perm_next;
      target <= target_next;
    end
  end

  // SWAP ROUNDS
  // The first round takes pairs (0,1) and (2,3) if either is out of order,
  // else pair (1,2). Rounds then alternate. A tone that is still unsorted
  // after MAX_SWAP_ROUNDS rounds takes the full factorization instead, and so
  // does a tone whose applied rows hold a column at zero before or after it:
  // R(j,j) of such a column is zero, where a downdate cannot tell the removed
  // row from the rest (specification, Tone types).
  logic [3*MAX_SWAP_ROUNDS-1:0] round_swaps;
  logic                         sorted;

  always_comb begin
    logic [1:0] a [4];
    logic       odd;
    for (int i = 0; i < 4; i++) begin
      a[i] = target[2*i +: 2];
    end
    odd = !(a[0] > a[1] || a[2] > a[3]);
    round_swaps = '0;
    for (int q = 0; q < MAX_SWAP_ROUNDS; q++) begin
      for (int j = 0; j < 3; j++) begin
        if ((j == 1) == odd && a[j] > a[j+1]) begin
          round_swaps[3*q+j] = 1'b1;
          {a[j], a[j+1]} = {a[j+1], a[j]};
        end
      end
      odd = !odd;
    end
    sorted = a[0] == 2'd0 && a[1] == 2'd1 && a[2] == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (row_valid && row_first && !row_half)) begin
      result_valid <= 1'b0;
    end else if (rank_valid) begin
      result_valid <= 1'b1;
    end
    if (rank_valid) begin
      full       <= tone_zero_q | ~sorted | zero_norm | zero_before;
      swaps      <= (tone_zero_q | ~sorted | zero_norm | zero_before) ? '0 : round_swaps;
      zero_after <= zero_norm;
    end
  end

endmodule
