// 64x256 row history macro with its clock gate, BIST mux and comparator.
module sqrd_sram_64x256 (
  input  logic         clk,
  input  logic         cg_test,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // BIST BUS REGISTER
  logic       bist_sel_q;
  logic       bist_valid_q;
  logic       bist_we_q;
  logic [5:0] bist_addr_q;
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
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         macro_clk;

  assign macro_ce    = bist_sel_q ? bist_valid_q : ce;
  assign macro_we    = bist_sel_q ? bist_we_q : we;
  assign macro_addr  = bist_sel_q ? bist_addr_q : addr;
  assign macro_wdata = bist_sel_q ? {256{bist_data_q}} : wdata;

  sqrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (cg_test),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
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

endmodule
