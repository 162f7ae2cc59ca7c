// Lane sequencer: program fetch, in-order issue per context with a scoreboard, and the done handshake.
module sqrd_lane_sequencer
  import sqrd_lane_pkg::*;
#(
  parameter int CONTEXTS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // scheduler
  input  logic                    load_valid,
  input  logic [1:0]              load_ctx,
  input  logic                    start_valid,
  input  logic [1:0]              start_ctx,
  input  logic                    start_full,
  input  logic [5:0]              start_swaps,
  input  logic [23:0]             start_tag,
  output logic [CONTEXTS-1:0]     ctx_busy,
  // factor store
  output logic                    done_valid,
  output logic [1:0]              done_ctx,
  input  logic                    done_ready,
  output logic [23:0]             done_tag,
  output logic [1:0]              done_status,
  // datapath
  output logic                    issue_valid,
  output lane_control_t           issue_control,
  output logic [ADDRESS_BITS-1:0] issue_sx,
  output logic [ADDRESS_BITS-1:0] issue_sy,
  input  logic                    clear_valid,
  input  logic [1:0]              clear_ctx,
  input  logic [ADDRESS_BITS-1:0] clear_dx,
  input  logic [ADDRESS_BITS-1:0] clear_dy,
  input  logic                    write_valid,
  input  logic [1:0]              write_ctx,
  input  logic                    write_last,
  input  logic                    write_singular,
  input  logic                    write_clamp
);

  localparam int QUEUE_DEPTH = 3;

  // CONTEXT STATE
  logic                    active [CONTEXTS];
  logic                    older [CONTEXTS][CONTEXTS];   // row started before column
  logic [PROGRAM_BITS-1:0] fetch_pc [CONTEXTS];
  logic                    fetch_done [CONTEXTS];
  logic [1:0]              occupancy [CONTEXTS];
  lane_operation_t         queue [CONTEXTS][QUEUE_DEPTH];
  logic [CONTEXT_WORDS-1:0] pending [CONTEXTS];
  logic [23:0]             tag [CONTEXTS];
  logic                    singular [CONTEXTS];
  logic                    saturated [CONTEXTS];
  logic                    result_ready [CONTEXTS];

  // FETCH STATE
  logic                    fetch_valid;
  logic [1:0]              fetch_ctx;
  logic [PROGRAM_BITS-1:0] fetch_address;

  // PROGRAM ROM
  logic [PROGRAM_BITS-1:0] start_address;
  logic                    swaps_legal;
  logic [OPERATION_BITS-1:0] rom_word;
  lane_operation_t         fetched;

  sqrd_lane_program u_program (
    .start_full    (start_full),
    .start_swaps   (start_swaps),
    .start_address (start_address),
    .swaps_legal   (swaps_legal),
    .address       (fetch_address),
    .operation     (rom_word)
  );

  assign fetched = rom_word;

  // ISSUE SELECTION
  function automatic logic word_pending(
    input logic [CONTEXT_WORDS-1:0] bits,
    input logic [ADDRESS_BITS-1:0]  address
  );
    logic hit;
    hit = 1'b0;
    for (int w = 0; w < CONTEXT_WORDS; w++) begin
      hit = hit | (bits[w] & (address == ADDRESS_BITS'(w)));
    end
    return hit;
  endfunction

  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] candidate;
  logic [CONTEXTS-1:0] fetch_grant;
  logic [CONTEXTS-1:0] push;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ready[c] = active[c] && (occupancy[c] != 2'd0)
               && !word_pending(pending[c], queue[c][0].sx)
               && !word_pending(pending[c], queue[c][0].sy)
               && !word_pending(pending[c], queue[c][0].dx)
               && !word_pending(pending[c], queue[c][0].dy);
      candidate[c] = active[c] && !fetch_done[c]
                   && ({1'b0, occupancy[c]} + {2'b00, fetch_valid && (fetch_ctx == 2'(c))}
                       < 3'(QUEUE_DEPTH));
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      grant[c] = ready[c];
      fetch_grant[c] = candidate[c] && !start_valid;
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d != c) begin
          grant[c] = grant[c] && !(ready[d] && older[d][c]);
          fetch_grant[c] = fetch_grant[c] && !(candidate[d] && older[d][c]);
        end
      end
      // A fetch that lands after the context fetched its last operation is dropped.
      push[c] = fetch_valid && (fetch_ctx == 2'(c)) && !fetch_done[c];
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        issue_control.ctx <= 2'(c);
        issue_control.mode <= queue[c][0].mode;
        issue_control.pivot <= queue[c][0].pivot;
        issue_control.tag <= queue[c][0].tag;
        issue_control.singular <= 1'b0;
        issue_control.dx <= queue[c][0].dx;
        issue_control.dy <= queue[c][0].dy;
        issue_control.last <= queue[c][0].last;
        issue_sx <= queue[c][0].sx;
        issue_sy <= queue[c][0].sy;
      end
    end
  end

  // FETCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_ctx <= '0;
      fetch_address <= '0;
    end else begin
      fetch_valid <= start_valid | (|fetch_grant);
      if (start_valid) begin
        fetch_ctx <= start_ctx;
        fetch_address <= start_address;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (fetch_grant[c]) begin
          fetch_ctx <= 2'(c);
          fetch_address <= fetch_pc[c];
        end
      end
    end
  end

  // PER-CONTEXT SEQUENCING
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic starting;
    logic finishing;
    logic taken;
    logic [1:0] remaining;
    assign starting = start_valid && (start_ctx == 2'(c));
    assign finishing = write_valid && (write_ctx == 2'(c)) && write_last;
    assign taken = done_valid && done_ready && (done_ctx == 2'(c));
    assign remaining = occupancy[c] - 2'(grant[c]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[c] <= 1'b0;
        fetch_done[c] <= 1'b0;
        occupancy[c] <= '0;
        result_ready[c] <= 1'b0;
        fetch_pc[c] <= '0;
      end else begin
        if (starting) begin
          active[c] <= 1'b1;
          fetch_done[c] <= 1'b0;
          occupancy[c] <= '0;
          fetch_pc[c] <= start_address + PROGRAM_BITS'(1);
        end else begin
          if (finishing) begin
            active[c] <= 1'b0;
          end
          if (push[c] && fetched.last) begin
            fetch_done[c] <= 1'b1;
          end
          if (fetch_grant[c]) begin
            fetch_pc[c] <= fetch_pc[c] + PROGRAM_BITS'(1);
          end
          occupancy[c] <= remaining + 2'(push[c]);
        end
        if (finishing) begin
          result_ready[c] <= 1'b1;
        end else if (taken) begin
          result_ready[c] <= 1'b0;
        end
      end
    end

    // operation queue, head in entry 0
    always_ff @(posedge clk) begin
      if (grant[c]) begin
        for (int e = 0; e < QUEUE_DEPTH - 1; e++) begin
          queue[c][e] <= queue[c][e+1];
        end
      end
      if (push[c]) begin
        queue[c][remaining] <= fetched;
      end
    end

    // scoreboard of outstanding writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[c] <= '0;
      end else begin
        for (int w = 0; w < CONTEXT_WORDS; w++) begin
          if (clear_valid && (clear_ctx == 2'(c))
              && ((clear_dx == ADDRESS_BITS'(w)) || (clear_dy == ADDRESS_BITS'(w)))) begin
            pending[c][w] <= 1'b0;
          end
          if (grant[c] && ((queue[c][0].dx == ADDRESS_BITS'(w)) || (queue[c][0].dy == ADDRESS_BITS'(w)))) begin
            pending[c][w] <= 1'b1;
          end
        end
      end
    end

    // tone tag and status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag[c] <= '0;
        singular[c] <= 1'b0;
        saturated[c] <= 1'b0;
      end else if (starting) begin
        tag[c] <= start_tag;
        singular[c] <= 1'b0;
        saturated[c] <= 1'b0;
      end else if (write_valid && (write_ctx == 2'(c))) begin
        if (write_singular) begin
          singular[c] <= 1'b1;
        end
        if (write_clamp) begin
          saturated[c] <= 1'b1;
        end
      end
    end

    // age order: a starting context becomes the youngest
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int d = 0; d < CONTEXTS; d++) begin
          older[c][d] <= 1'b0;
        end
      end else begin
        for (int d = 0; d < CONTEXTS; d++) begin
          if (d != c) begin
            if (starting) begin
              older[c][d] <= 1'b0;
            end else if (start_valid && (start_ctx == 2'(d))) begin
              older[c][d] <= 1'b1;
            end
          end
        end
      end
    end

    assign ctx_busy[c] = active[c] | result_ready[c];
  end

  // DONE HANDSHAKE
  logic [CONTEXTS-1:0] offer;
  logic [1:0]          offer_ctx;

  always_comb begin
    offer_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      offer[c] = (result_ready[c] && !(done_valid && done_ready && (done_ctx == 2'(c))))
               || (write_valid && (write_ctx == 2'(c)) && write_last);
      if (offer[c]) begin
        offer_ctx = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_ctx <= '0;
    end else if (!done_valid || done_ready) begin
      done_valid <= |offer;
      done_ctx <= offer_ctx;
    end
  end

  always_comb begin
    done_tag = '0;
    done_status = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (done_ctx == 2'(c)) begin
        done_tag = tag[c];
        done_status = {saturated[c], singular[c]};
      end
    end
  end

  // CHECKS
  // The count reaches the loop length (last load to the first cycle with R
  // final) in the cycle of the last writeback, so it starts at two.
  logic [8:0] loop_cycles [CONTEXTS];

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
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loop_cycles[c] <= '0;
      end else if (load_valid && (load_ctx == 2'(c))) begin
        loop_cycles[c] <= 9'd2;
      end else if ((loop_cycles[c] != '0) && (loop_cycles[c] != '1)) begin
        loop_cycles[c] <= loop_cycles[c] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && write_valid && (write_ctx == 2'(c)) && write_last) begin
        assert (loop_cycles[c] <= 9'(LOOP_LIMIT))
          else $error("%m context %0d: tone loop of %0d cycles", c, loop_cycles[c]);
      end
      if (reset_seen && rst_n && start_valid && (start_ctx == 2'(c))) begin
        assert (!ctx_busy[c]) else $error("%m context %0d: start while busy", c);
        assert (start_full || swaps_legal)
          else $error("%m context %0d: swap list %b is not legal", c, start_swaps);
      end
      if (reset_seen && rst_n && load_valid && (load_ctx == 2'(c))) begin
        assert (!ctx_busy[c]) else $error("%m context %0d: load while busy", c);
      end
    end
  end

endmodule
