// Simulation model of the kit's 64x256 SRAM macro with a stuck-bit hook.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The history macro is the only instance of this master.
  localparam int MACRO_INDEX = 13;

  logic [255:0] memory [64];

  // A write replaces the word. The kit's own model ORs it into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= sqrd_sram_fault_pkg::apply_stuck(MACRO_INDEX, int'(addr_in), memory[addr_in]);
    end
  end

endmodule
