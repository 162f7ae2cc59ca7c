// Simulation model of the kit's 64x256 SRAM macro with stuck-bit and decoder delay hooks.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Imported, because Icarus takes no package-scoped call as a statement.
  import sqrd_sram_fault_pkg::note_write;

  // The history macro is the only instance of this master.
  localparam int MACRO_INDEX = 13;

  logic [255:0] memory [64];
  int           previous_address = -1;

  // A write replaces the word. The kit's own model ORs it into the old one.
  always @(posedge clk) begin : access
    int read_address;
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        read_address = int'(addr_in);
        note_write(MACRO_INDEX, int'(addr_in), wd_in);
      end else begin
        read_address = sqrd_sram_fault_pkg::decoded_address(MACRO_INDEX, int'(addr_in), previous_address);
      end
      rd_out <= sqrd_sram_fault_pkg::apply_stuck(MACRO_INDEX, read_address, memory[read_address]);
      previous_address = int'(addr_in);
    end
  end

endmodule
