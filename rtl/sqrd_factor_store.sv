// Factor store: packs each finished R and writes it to the thirteen macros in its slot's turn.
module sqrd_factor_store #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cg_test,

  // LANE RESULTS
  input  logic [LANES-1:0]        done_valid,
  output logic [LANES-1:0]        done_ready,
  input  logic [LANES-1:0][1:0]   done_ctx,
  input  logic [LANES-1:0][23:0]  done_tag,      // {sym, full, r_shift, perm, addr}
  input  logic [LANES-1:0][1:0]   done_status,   // {saturated, singular}
  input  logic [LANES-1:0][351:0] done_r,

  // SCHEDULER AND STATUS
  input  logic                    write_turn,
  input  logic [3:0]              write_slot,
  input  logic                    write_expected,
  output logic                    wr_done,
  output logic                    wr_done_sym,
  output logic                    ev_singular,
  output logic                    ev_saturated,
  output logic                    r_low_valid,   // the turn's result was captured, in the admission cycle
  output logic                    r_low,         // and a diagonal entry of it is at rounding level

  // READ PORT
  output logic                    wr_block,
  input  logic [12:0]             rd_ce,
  input  logic [12:0][7:0]        rd_addr,       // one copy for each macro
  output logic [255:0]            rd_north,      // F0 to F6 gathered
  output logic [255:0]            rd_south,      // F7 to F12 gathered

  // MEMORY BIST
  input  logic [12:0]             bist_sel,
  input  logic                    bist_valid,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr_north,
  input  logic [7:0]              bist_addr_south,
  input  logic                    bist_data_north,
  input  logic                    bist_data_south,
  input  logic                    bist_clear,
  output logic [12:0]             bist_fail
);

  localparam int SLOTS    = 12;
  localparam int CONTEXTS = (12 + LANES - 1) / LANES;

  // SLOT MAP
  // The same map as the scheduler's, which states its rule.
  localparam int TRIPLE_LANES = 12 - 2 * LANES;

  function automatic int slot_lane(int slot);
    int index;
    if (slot % 4 < TRIPLE_LANES) begin
      return slot % 4;
    end
    index = (slot / 4) * (4 - TRIPLE_LANES) + slot % 4 - TRIPLE_LANES;
    return TRIPLE_LANES + index % (LANES - TRIPLE_LANES);
  endfunction

  function automatic int slot_context(int slot);
    int index;
    if (slot % 4 < TRIPLE_LANES) begin
      return slot / 4;
    end
    index = (slot / 4) * (4 - TRIPLE_LANES) + slot % 4 - TRIPLE_LANES;
    return index / (LANES - TRIPLE_LANES);
  endfunction

  // TAKE STAGE
  // The turn's slot is decoded to its lane and context, and the result is
  // taken in the next cycle. The read port drops det_addr_ready from the
  // same wr_block cycle, so the blocked read is the one that would meet the
  // write two cycles after the take.
  logic             take_valid;
  logic [LANES-1:0] take_lane;
  logic [LANES-1:0] take_lane_next;
  logic [LANES-1:0] take_select;
  logic [1:0]       take_ctx;
  logic [LANES-1:0] grant;
  logic [23:0]      grant_tag;
  logic [1:0]       grant_status;
  logic [351:0]     grant_r;

  assign wr_block = write_turn && write_expected;

  always_comb begin
    take_lane_next = take_lane;
    for (int s = 0; s < SLOTS; s++) begin
      if (write_slot == 4'(s)) begin
        take_lane_next = LANES'(1) << slot_lane(s);
      end
    end
  end

  // take_select is take_lane while take_valid is high and zero otherwise,
  // registered, so that the result multiplexer and the store gate's enable
  // start at a register rather than at the lanes' done outputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid  <= 1'b0;
      take_select <= '0;
    end else begin
      take_valid  <= write_turn && write_expected;
      take_select <= (write_turn && write_expected) ? take_lane_next : '0;
    end
    take_lane <= take_lane_next;
    for (int s = 0; s < SLOTS; s++) begin
      if (write_slot == 4'(s)) begin
        take_ctx <= 2'(slot_context(s));
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    assign grant[lane] = take_select[lane] && done_valid[lane] && done_ctx[lane] == take_ctx;
  end

  assign done_ready = grant;

  // The result multiplexer selects by take_select, not by grant: from the
  // lanes' done outputs through the context compare and the grant's
  // fan-out to 378 bits, capture_r[146] missed setup by 161.7 ps after the
  // tree (run 57). The two are equal in every take cycle: grant is within
  // take_select by its definition, and take_select is one-hot while
  // take_valid is high, where result_in_turn asserts a grant (and
  // take_select_is_grant below checks it whole). Outside take cycles both
  // are zero.
  always_comb begin
    grant_tag    = '0;
    grant_status = '0;
    grant_r      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_tag    |= done_tag[lane] & {24{take_select[lane]}};
      grant_status |= done_status[lane] & {2{take_select[lane]}};
      grant_r      |= done_r[lane] & {352{take_select[lane]}};
    end
  end

  // CAPTURE REGISTER
  // Each macro row's write register has its own copy of the valid, which
  // selects its 256 data bits. The keep attribute is on every copy, since
  // synthesis would otherwise fold the plain valid into a kept one.
  logic         capture_valid;
  logic         capture_north;
  logic         capture_south;
  logic         store_clk;
  logic [23:0]  capture_tag;
  logic [1:0]   capture_status;
  logic [351:0] capture_r;
  logic         bist_write;

  assign bist_write = (|bist_sel) && bist_valid && bist_we;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= |grant;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_north <= 1'b0;
    end else begin
      capture_north <= |grant;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_south <= 1'b0;
    end else begin
      capture_south <= |grant;
    end
  end

  // The gate's enable is take_valid, which equals |grant under
  // result_in_turn (see the result multiplexer). Taken from grant, the
  // enable missed the gate's setup by 198.4 ps after the tree (run 57): the
  // gate's clock pin is 470 ps ahead of its registers, and the lanes' done
  // outputs arrive 908 ps after the clock edge at SS.
  //
  // The capture and the write registers share one clock gate, so that the
  // packing paths between them start and end on one gated tree. With a
  // gate each, the write tree spanned both macro rows and arrived 234 ps
  // after the capture tree at FF but only 78 ps after it at SS, and hold
  // repair then padded the packing paths until setup missed by 341.8 ps
  // (run 54, after the tree). The capture registers also load in the write
  // cycle and in BIST writes, when nothing reads them.
  sqrd_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (take_valid || capture_valid || bist_write),
    .test_enable (cg_test),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    capture_tag    <= grant_tag;
    capture_status <= grant_status;
    capture_r      <= grant_r;
  end

  // DIAGONAL TEST
  // r_low is set when a diagonal entry R(j,j) of the captured result is at
  // most DIAGONAL_LIMIT lane LSB (8 port LSB, 2**-12), which is rounding: the
  // slot's next tone then runs the full factorization (specification, Tone
  // types). The test reads the capture register, since the lanes' done
  // outputs arrive late in the take cycle.
  localparam logic signed [21:0] DIAGONAL_LIMIT = 22'sd64;

  logic capture_low;

  always_comb begin
    capture_low = 1'b0;
    for (int j = 0; j < 4; j++) begin
      capture_low |= $signed(capture_r[22*j +: 22]) <= DIAGONAL_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_low_valid <= 1'b0;
    end else begin
      r_low_valid <= capture_valid;
    end
    if (capture_valid) begin
      r_low <= capture_low;
    end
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

  // WRITE REGISTER
  // A BIST write loads the test bit into every bit of the write register,
  // which drives the data pins of the macros directly. A BIST mux behind
  // the register would hang each wrapper's select on all 256 data pins, and
  // hold repair pads that select next to its macro.
  // The word register has one copy for each macro row, kept apart in
  // synthesis, so that each copy can stand on its own row's side of the
  // band and drives half the pins. Each macro has its own copy of the row
  // address (run 52: -145.8 ps from one copy across the die).
  logic            write_active;
  logic [12:0]     write_select;
  logic            write_sym;
  logic [255:0]    write_word;        // north row
  logic [255:0]    write_word_south;
  logic [255:0]    write_next;
  logic [255:0]    write_next_south;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_select <= '0;
    end else begin
      write_active <= capture_valid;
      for (int m = 0; m < 13; m++) begin
        write_select[m] <= capture_valid && (capture_tag[11:8] == 4'(m));
      end
    end
  end

  assign write_next       = capture_north ? {3'b000, packed_word} : {256{bist_data_north}};
  assign write_next_south = capture_south ? {3'b000, packed_word} : {256{bist_data_south}};

  always_ff @(posedge store_clk) begin
    write_sym <= capture_tag[23];
  end

  (* keep *) always_ff @(posedge store_clk) begin
    write_word <= write_next;
  end

  (* keep *) always_ff @(posedge store_clk) begin
    write_word_south <= write_next_south;
  end

  // STATUS EVENTS
  // The events are read from the write register in the cycle after the
  // packing, which keeps the packing cone off their paths.
  assign ev_singular  = write_active & write_word[251];
  assign ev_saturated = write_active & write_word[252];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done     <= 1'b0;
      wr_done_sym <= 1'b0;
    end else begin
      wr_done     <= write_active;
      wr_done_sym <= write_active && write_sym;
    end
  end

  // MACROS
  // Each macro's address takes the write row under its own write select,
  // which stands beside it, and the read address otherwise. One shared
  // select (write_active) fanned out to all thirteen address multiplexers
  // over the whole die, and the tree stage read -132.2 ps on that path
  // (run 31). A macro that is not written keeps the read address, and it
  // is not enabled while another is written (read_meets_write).

  // READ GATHER
  // Macros 0 to 6 stand in the north row and 7 to 12 in the south row, each
  // from west to east. Each row is gathered in a west and an east chain,
  // and each chain's bus passes through the wrappers in that order with
  // every merge inside its own wrapper. Synthesis therefore keeps each
  // chain along the row and cannot rebuild it as one tree, whose nodes the
  // placer would put in the band between the rows. The west chain's end
  // runs past the east chain's macros as wire, and the two meet in one OR
  // at the row's east end.
  localparam int NORTH_EAST_START = 4;
  localparam int SOUTH_START      = 7;
  localparam int SOUTH_EAST_START = 10;

  logic [12:0][255:0] gather;

  for (genvar m = 0; m < 13; m++) begin : g_macro
    localparam bit CHAIN_START = (m == 0) || (m == NORTH_EAST_START) || (m == SOUTH_START) ||
                                 (m == SOUTH_EAST_START);
    localparam bit NORTH       = m < SOUTH_START;

    logic [255:0] gather_in;
    logic [7:0]   write_row;

    (* keep *) always_ff @(posedge store_clk) begin
      write_row <= capture_tag[7:0];
    end

    if (CHAIN_START) begin : g_chain_start
      assign gather_in = '0;
    end else begin : g_chain_next
      assign gather_in = gather[m - 1];
    end

    sqrd_sram_256x256 #(
      .CHAIN_START (CHAIN_START)
    ) u_sram (
      .clk           (clk),
      .cg_test       (cg_test),
      .ce            (rd_ce[m] | write_select[m]),
      .we            (write_select[m]),
      .addr          (write_select[m] ? write_row : rd_addr[m]),
      .wdata         (NORTH ? write_word : write_word_south),
      .gather_select (rd_ce[m]),
      .gather_in     (gather_in),
      .gather_out    (gather[m]),
      .bist_sel      (bist_sel[m]),
      .bist_valid    (bist_valid),
      .bist_we       (bist_we),
      .bist_addr     (NORTH ? bist_addr_north : bist_addr_south),
      .bist_data     (NORTH ? bist_data_north : bist_data_south),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m])
    );
  end

  assign rd_north = gather[NORTH_EAST_START - 1] | gather[SOUTH_START - 1];
  assign rd_south = gather[SOUTH_EAST_START - 1] | gather[12];

  // CHECKS
  // Every slot has a lane and context of its own, and the slots of one lane
  // stand four to eight turns apart.
  function automatic bit slot_map_legal();
    for (int a = 0; a < SLOTS; a++) begin
      if (slot_lane(a) < 0 || slot_lane(a) >= LANES || slot_context(a) >= CONTEXTS) begin
        return 1'b0;
      end
      for (int b = a + 1; b < SLOTS; b++) begin
        if (slot_lane(a) == slot_lane(b) &&
            (slot_context(a) == slot_context(b) || b - a < 4 || b - a > 8)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  localparam bit SLOT_MAP_LEGAL = slot_map_legal();

  // Checks wait for a first reset, because from an unknown start the reset
  // synchronizer can hold rst_n high for a few edges over unreset state.
  // The flag has no loads in synthesis.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      read_meets_write : assert (!(write_active && (|rd_ce)));
      capture_copies : assert (capture_north == capture_valid && capture_south == capture_valid);
    end
    if (reset_seen && rst_n && take_valid) begin
      result_in_turn : assert (|grant)
        else $error("factor store: no result of context %0d on lane mask %b in its write turn", take_ctx, take_lane);
    end
    if (reset_seen && rst_n) begin
      take_select_is_grant : assert (take_select == grant)
        else $error("factor store: take select %b against grant %b", take_select, grant);
    end
    if (reset_seen && rst_n) begin
      slot_map : assert (SLOT_MAP_LEGAL)
        else $error("factor store: no legal slot map for %0d lanes", LANES);
    end
  end

endmodule
