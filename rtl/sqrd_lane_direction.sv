// One stage's direction bits, one per pivot tag of every context.
module sqrd_lane_direction #(
  parameter int ENTRIES = 12
) (
  input  logic       clk,
  input  logic       cg_test,
  input  logic       write,
  input  logic [3:0] write_index,
  input  logic       write_bit,
  input  logic [3:0] read_index,
  output logic       read_bit
);

  logic               gated_clk;
  logic [ENTRIES-1:0] bits;

  sqrd_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (cg_test),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_index == 4'(i)) begin
        bits[i] <= write_bit;
      end
    end
  end

  always_comb begin
    read_bit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_bit = read_bit | (bits[i] & (read_index == 4'(i)));
    end
  end

endmodule
