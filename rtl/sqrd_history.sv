// Row history macro and its port arbitration: the scheduler first, the ingest waits.
module sqrd_history (
  input  logic         clk,
  input  logic         cg_test,

  input  logic         sched_ce,
  input  logic         sched_we,
  input  logic [5:0]   sched_addr,
  input  logic [255:0] sched_wdata,
  output logic [255:0] sched_rdata,

  input  logic         ingest_valid,
  input  logic [5:0]   ingest_addr,
  input  logic [255:0] ingest_wdata,
  output logic         ingest_grant,

  input  logic         bist_sel,
  input  logic         bist_valid,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  assign ingest_grant = ingest_valid & ~sched_ce;

  sqrd_sram_64x256 u_sram (
    .clk        (clk),
    .cg_test    (cg_test),
    .ce         (sched_ce | ingest_valid),
    .we         (sched_ce ? sched_we : 1'b1),
    .addr       (sched_ce ? sched_addr : ingest_addr),
    .wdata      (sched_ce ? sched_wdata : ingest_wdata),
    .rdata      (sched_rdata),
    .bist_sel   (bist_sel),
    .bist_valid (bist_valid),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

endmodule
