// Detector read port: address pipeline, macro select, gathered read bus and output register.
module sqrd_read_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cg_test,

  // DETECTOR PORT
  input  logic [11:0]       det_addr,
  input  logic              det_addr_valid,
  output logic              det_addr_ready,
  output logic [255:0]      det_data,
  output logic              det_data_valid,
  output logic              det_data_err,
  output logic              det_symbol_done,

  // ENGINE
  input  logic              mbist_active,
  input  logic              wr_block,      // the next cycle's read would meet a write
  input  logic              symbol_done_next,

  // FACTOR STORE
  output logic [12:0]       rd_ce,
  output logic [12:0][7:0]  rd_addr,       // one copy for each macro
  input  logic [255:0]      rd_north,
  input  logic [255:0]      rd_south
);

  localparam logic [11:0] BAND_WORDS = 12'd3276;

  // READY
  // A registered ready keeps det_addr_ready off the det_addr input path,
  // which has only about 87 ps between the port budgets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_addr_ready <= 1'b0;
    end else begin
      det_addr_ready <= !wr_block && !mbist_active;
    end
  end

  // PORT REGISTER
  logic        port_valid;
  logic [11:0] port_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= det_addr_valid && det_addr_ready;
    end
    port_addr <= det_addr;
  end

  // SPINE REGISTER
  // Each macro has its own copy of the row address beside its pins, kept
  // apart in synthesis, so that the wire across the die lies in this stage,
  // which has only the decode. One copy for all thirteen left the wire to
  // the access stage and missed setup by 250 ps (run 52).
  logic             spine_err;
  logic [12:0]      spine_select;
  logic [12:0][7:0] spine_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_err    <= 1'b0;
      spine_select <= '0;
    end else begin
      spine_err <= port_valid && (port_addr >= BAND_WORDS);
      for (int m = 0; m < 13; m++) begin
        spine_select[m] <= port_valid && (port_addr < BAND_WORDS) && (port_addr[11:8] == 4'(m));
      end
    end
  end

  for (genvar m = 0; m < 13; m++) begin : g_spine
    (* keep *) always_ff @(posedge clk) begin
      spine_row[m] <= port_addr[7:0];
    end
  end

  assign rd_ce   = spine_select;
  assign rd_addr = spine_row;

  // ACCESS STAGE
  logic access_valid;
  logic access_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_err   <= 1'b0;
    end else begin
      access_valid <= (|spine_select) || spine_err;
      access_err   <= spine_err;
    end
  end

  // READ BUS
  // The macro wrappers gate each read word with their own copy of the select
  // and merge it along their row. The two rows meet only here.
  logic [255:0] read_bus;

  assign read_bus = rd_north | rd_south;

  // OUTPUT REGISTER
  // The gate also closes in reset, so det_data changes only with
  // det_data_valid, even for a read cut off by a reset.
  logic output_clk;

  sqrd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (access_valid && rst_n),
    .test_enable (cg_test),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    det_data <= read_bus;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_data_valid <= 1'b0;
      det_data_err   <= 1'b0;
    end else begin
      det_data_valid <= access_valid;
      det_data_err   <= access_err;
    end
  end

  // SYMBOL DONE
  // The scheduler keeps its own copy for the status event. This one drives
  // only the port, so that it can be placed at the east edge and meet the
  // 500 ps output budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_symbol_done <= 1'b0;
    end else begin
      det_symbol_done <= symbol_done_next;
    end
  end

endmodule
