// Counts the accesses that one SRAM macro model sees at its clock pin.
module mbist_access_monitor #(
  parameter int HISTORY = 0     // bound into the 64x256 master, which only the history macro uses
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int macro_index;

  initial begin
    macro_index = HISTORY ? 13 : sqrd_sram_fault_pkg::macro_index_from_path($sformatf("%m"));
    mbist_access_pkg::monitors++;
  end

  // The model takes its pins at the same edge, so both see the same access.
  always @(posedge clk) begin
    if (ce_in) begin
      mbist_access_pkg::record(macro_index, we_in, $realtime);
    end
  end

endmodule
