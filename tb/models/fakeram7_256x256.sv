// Simulation model of the kit's 256x256 SRAM macro with stuck-bit and decoder delay hooks.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Imported, because Icarus takes no package-scoped call as a statement.
  import sqrd_sram_fault_pkg::note_write;

  logic [255:0] memory [256];
  int           macro_index;
  int           previous_address = -1;

  initial begin
    macro_index = sqrd_sram_fault_pkg::macro_index_from_path($sformatf("%m"));
  end

  // A write replaces the word. The kit's own model ORs it into the old one.
  always @(posedge clk) begin : access
    int read_address;
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        read_address = int'(addr_in);
        note_write(macro_index, int'(addr_in), wd_in);
      end else begin
        read_address = sqrd_sram_fault_pkg::decoded_address(macro_index, int'(addr_in), previous_address);
      end
      rd_out <= sqrd_sram_fault_pkg::apply_stuck(macro_index, read_address, memory[read_address]);
      previous_address = int'(addr_in);
    end
  end

endmodule
