// 256x256 factor store macro with its clock gate, BIST mux, comparator and read gather stage.
module sqrd_sram_256x256 #(
  parameter bit CHAIN_START = 1'b0    // first macro of its gather chain, gather_in unread
) (
  input  logic         clk,
  input  logic         cg_test,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  input  logic         gather_select,
  input  logic [255:0] gather_in,
  output logic [255:0] gather_out,
  input  logic         bist_sel,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // BIST BUS REGISTER
  logic       bist_sel_q;
  logic       bist_valid_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    bist_sel_q   <= bist_sel;
    bist_valid_q <= bist_valid;
    bist_we_q    <= bist_we;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
    bist_clear_q <= bist_clear;
  end

  // MACRO PINS
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         macro_clk;
  logic [255:0] rdata;

  // The factor store's write register carries the BIST data as well, so
  // the data pins take wdata in both modes and bist_sel_q loads only the
  // control and address muxes.
  assign macro_ce    = bist_sel_q ? bist_valid_q : ce;
  assign macro_we    = bist_sel_q ? bist_we_q : we;
  assign macro_addr  = bist_sel_q ? bist_addr_q : addr;
  assign macro_wdata = wdata;

  sqrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (cg_test),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARE
  // The expected bit and the clear travel one stage behind the bus register,
  // so they meet the read data in the cycle after the access and a clear
  // applies to exactly the reads issued after it.
  logic compare_q;
  logic expected_q;
  logic clear_q;
  logic mismatch;

  always_ff @(posedge clk) begin
    compare_q  <= bist_sel_q & bist_valid_q & ~bist_we_q;
    expected_q <= bist_data_q;
    clear_q    <= bist_sel_q & bist_clear_q;
  end

  assign mismatch = compare_q & (rdata != {256{expected_q}});

  always_ff @(posedge clk) begin
    bist_fail <= (bist_fail & ~clear_q) | mismatch;
  end

  // READ GATHER
  // The read select is registered here, beside the macro, and gates rd_out
  // in the cycle after the access. The gated word is ORed into the chain's
  // bus from the macro to the west, and gather_out carries it on to the east.
  // Each group of 32 bits has its own copy of the select, kept apart in
  // synthesis, so that no select drives all 256 gates through one buffer.
  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_BITS    = 256 / SELECT_GROUPS;

  logic [SELECT_GROUPS-1:0] gather_select_q;
  logic [255:0]             gather_word;

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      gather_select_q[g] <= gather_select;
    end

    assign gather_word[g*GROUP_BITS +: GROUP_BITS] = rdata[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{gather_select_q[g]}};
  end

  if (CHAIN_START) begin : g_chain_start
    assign gather_out = gather_word;
  end else begin : g_chain_next
    assign gather_out = gather_in | gather_word;
  end

endmodule
