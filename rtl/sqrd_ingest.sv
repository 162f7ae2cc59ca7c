// Channel input stream: symbol alignment, stream position and row history writes.
module sqrd_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  input  logic         cfg_valid,
  input  logic [8:0]   cfg_band,
  input  logic [1:0]   cfg_r_shift,
  output logic         cfg_pull_req,
  input  logic         cfg_pull_done,

  input  logic         mbist_pending,
  input  logic         mbist_active,
  input  logic         mbist_clear,

  input  logic         hist_claim,            // scheduler takes the port next cycle
  input  logic         hist_grant,
  output logic         hist_valid,
  output logic [5:0]   hist_addr,
  output logic [255:0] hist_wdata,

  input  logic         staging_release,
  input  logic [3:0]   staging_release_slot,
  output logic         arrive_valid,
  output logic [3:0]   arrive_slot,
  output logic [3:0]   arrive_tone,
  output logic         arrive_bank,
  output logic [11:0]  arrive_addr,
  output logic         arrive_sym,
  output logic [1:0]   arrive_r_shift,
  output logic         symbol_start,
  output logic         symbol_start_sym,
  output logic [8:0]   symbol_start_band,
  output logic         ingest_idle,
  output logic         ev_stream_err
);

  localparam int SLOTS = 12;

  typedef enum logic [1:0] {
    OPEN,                                      // waiting for the first beat of a symbol
    RUN,
    PULL                                       // configuration pull after the last beat
  } state_t;

  // STATE
  state_t      state;
  logic        aligned;                        // a symbol start has been seen since reset
  logic        beat;
  logic [3:0]  slot;
  logic [3:0]  tone;
  logic [8:0]  rbs_left;                       // RBs from the current group to the band end
  logic [11:0] group_addr;                     // tone address of the group's first tone
  logic [7:0]  slot_addr;
  logic [1:0]  r_shift;
  logic        sym;
  logic [SLOTS-1:0] bank;
  logic [SLOTS-1:0] staging_full;
  logic        tready_q;

  logic         buffer_valid;
  logic [5:0]   buffer_addr;
  logic [255:0] buffer_data;
  logic         buffer_arrive;
  logic [3:0]   buffer_slot;
  logic [3:0]   buffer_tone;
  logic         buffer_bank;
  logic [11:0]  buffer_tone_addr;
  logic         buffer_sym;
  logic [1:0]   buffer_r_shift;

  // The reset term holds tready low in the first reset cycle, before the
  // register has cleared.
  assign s_axis_tready = tready_q & rst_n;

  // CURRENT BEAT
  // The counters rest at zero in OPEN, so the first beat of a symbol decodes
  // as beat 0 of tone 0 in slot 0.
  logic accept;
  logic take;
  logic first_beat;
  logic tone_zero;
  logic staging_beat;
  logic write_beat;
  logic last_slot;
  logic last_beat;

  assign accept       = s_axis_tvalid & s_axis_tready;
  assign first_beat   = state == OPEN;
  assign take         = accept & (state == RUN | (first_beat & (aligned | s_axis_tuser)));
  assign tone_zero    = tone == 4'd0;
  assign staging_beat = !tone_zero && beat == tone[1];
  assign write_beat   = tone_zero | staging_beat;
  assign last_slot    = slot == 4'd11 || {5'd0, slot} + 9'd1 == rbs_left;
  assign last_beat    = state == RUN && beat && last_slot && tone == 4'd11 && rbs_left <= 9'd12;

  // NEXT POSITION
  logic        next_beat;
  logic [3:0]  next_slot;
  logic [3:0]  next_tone;
  logic [8:0]  next_rbs_left;
  logic [11:0] next_group_addr;
  logic [7:0]  next_slot_addr;

  always_comb begin
    next_beat       = ~beat;
    next_slot       = slot;
    next_tone       = tone;
    next_rbs_left   = first_beat ? cfg_band : rbs_left;
    next_group_addr = group_addr;
    next_slot_addr  = slot_addr;
    if (last_beat) begin
      next_slot       = 4'd0;
      next_tone       = 4'd0;
      next_group_addr = 12'd0;
      next_slot_addr  = 8'd0;
    end else if (beat && !last_slot) begin
      next_slot      = slot + 4'd1;
      next_slot_addr = slot_addr + 8'd12;
    end else if (beat) begin
      next_slot      = 4'd0;
      next_slot_addr = 8'd0;
      if (tone == 4'd11) begin
        next_tone       = 4'd0;
        next_rbs_left   = rbs_left - 9'd12;
        next_group_addr = group_addr + 12'd144;
      end else begin
        next_tone = tone + 4'd1;
      end
    end
  end

  // STAGING WORDS
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] staging_kept;

  always_comb begin
    release_mask = '0;
    if (staging_release) begin
      release_mask[staging_release_slot] = 1'b1;
    end
  end

  assign staging_kept = staging_full & ~release_mask;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      staging_full <= '0;
    end else begin
      staging_full <= staging_kept;
      if (take && staging_beat) begin
        staging_full[slot] <= 1'b1;
      end
    end
  end

  // READY
  // tready is a register, so it is computed for the next cycle in two
  // versions, one for a beat taken now and one for none, and tvalid only
  // selects between them. The buffer can take a beat next cycle if it will
  // be empty then, or if the scheduler leaves the port to it then.
  logic   buffer_held;
  logic   room_hold;
  logic   room_take;
  logic   next_tone_zero;
  logic   next_staging_beat;
  logic   next_staging_full;
  logic   ready_open;
  logic   ready_hold;
  logic   ready_take;
  state_t state_hold;

  assign buffer_held = buffer_valid & ~hist_grant;
  assign room_hold   = ~buffer_held | ~hist_claim;
  assign room_take   = ~(buffer_held | write_beat) | ~hist_claim;

  assign next_tone_zero    = next_tone == 4'd0;
  assign next_staging_beat = !next_tone_zero && next_beat == next_tone[1];
  assign next_staging_full = staging_kept[next_slot] | (staging_beat && next_slot == slot);

  always_comb begin
    state_hold = state;
    if (state == PULL && cfg_pull_done) begin
      state_hold = OPEN;
    end
  end

  assign ready_open = ~mbist_pending & room_hold;

  always_comb begin
    case (state_hold)
      OPEN:    ready_hold = ready_open;
      RUN:     ready_hold = !(staging_beat && staging_kept[slot]) && (!write_beat || room_hold);
      default: ready_hold = 1'b0;
    endcase
  end

  assign ready_take = !last_beat
                      && !(next_staging_beat && next_staging_full)
                      && (!(next_tone_zero || next_staging_beat) || room_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= cfg_valid & ~mbist_active & (take ? ready_take : ready_hold);
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= OPEN;
      aligned    <= 1'b0;
      beat       <= 1'b0;
      slot       <= 4'd0;
      tone       <= 4'd0;
      rbs_left   <= 9'd0;
      group_addr <= 12'd0;
      slot_addr  <= 8'd0;
      r_shift    <= 2'd0;
      sym        <= 1'b0;
    end else if (take) begin
      beat       <= next_beat;
      slot       <= next_slot;
      tone       <= next_tone;
      rbs_left   <= next_rbs_left;
      group_addr <= next_group_addr;
      slot_addr  <= next_slot_addr;
      if (first_beat) begin
        state   <= RUN;
        aligned <= 1'b1;
        r_shift <= cfg_r_shift;
      end
      if (last_beat) begin
        state <= PULL;
        sym   <= ~sym;
      end
    end else if (state == PULL && cfg_pull_done) begin
      state <= OPEN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      bank <= '0;
    end else if (take && tone_zero && beat) begin
      bank[slot] <= ~bank[slot];
    end
  end

  // WRITE BUFFER
  // The buffer's clock runs whenever tready is high at a write position, beat
  // or not, so that no stream input reaches the gate's enable. The ready
  // rules leave the buffer empty or draining in each such cycle, and
  // buffer_valid alone marks a taken beat.
  logic push;
  logic buffer_load;
  logic buffer_clk;

  assign push        = take & write_beat;
  assign buffer_load = tready_q & write_beat;

  sqrd_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (cg_test),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data      <= s_axis_tdata;
    buffer_addr      <= tone_zero ? {(bank[slot] ? {1'b0, slot} : {1'b0, slot} + 5'd12), beat} : {2'b11, slot};
    buffer_arrive    <= staging_beat | beat;
    buffer_slot      <= slot;
    buffer_tone      <= tone;
    buffer_bank      <= bank[slot] ^ tone_zero;
    buffer_tone_addr <= group_addr + {4'd0, slot_addr} + {8'd0, tone};
    buffer_sym       <= sym;
    buffer_r_shift   <= first_beat ? cfg_r_shift : r_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= push | buffer_held;
    end
  end

  assign hist_valid = buffer_valid;
  assign hist_addr  = buffer_addr;
  assign hist_wdata = buffer_data;

  // SCHEDULER AND CONFIGURATION EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      symbol_start <= 1'b0;
      cfg_pull_req <= 1'b0;
    end else begin
      arrive_valid <= buffer_valid & hist_grant & buffer_arrive;
      symbol_start <= take & first_beat;
      cfg_pull_req <= take & last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_valid && hist_grant) begin
      arrive_slot    <= buffer_slot;
      arrive_tone    <= buffer_tone;
      arrive_bank    <= buffer_bank;
      arrive_addr    <= buffer_tone_addr;
      arrive_sym     <= buffer_sym;
      arrive_r_shift <= buffer_r_shift;
    end
    if (take && first_beat) begin
      symbol_start_sym  <= sym;
      symbol_start_band <= cfg_band;
    end
  end

  assign ingest_idle = ~tready_q & (state != RUN);

  // STREAM ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_stream_err <= 1'b0;
    end else begin
      ev_stream_err <= take & ((s_axis_tuser ^ first_beat) | (s_axis_tlast ^ last_beat));
    end
  end

  // CHECKS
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
    if (reset_seen && rst_n && buffer_load) begin
      assert (!buffer_held)
        else $error("ingest: write buffer overrun");
    end
    if (reset_seen && rst_n && take && first_beat) begin
      assert (cfg_band >= 9'd1 && cfg_band <= 9'd273)
        else $error("ingest: band size %0d out of range", cfg_band);
    end
  end

endmodule
