// Simulation model of the kit's 256x256 SRAM macro with a stuck-bit hook.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];
  int           macro_index;

  initial begin
    macro_index = sqrd_sram_fault_pkg::macro_index_from_path($sformatf("%m"));
  end

  // A write replaces the word. The kit's own model ORs it into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= sqrd_sram_fault_pkg::apply_stuck(macro_index, int'(addr_in), memory[addr_in]);
    end
  end

endmodule
