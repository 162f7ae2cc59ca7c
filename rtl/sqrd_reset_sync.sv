// Reset synchronizer that samples the reset pin as data.
module sqrd_reset_sync #(
  parameter int COPIES = 1    // equal copies of the last stage, one for each group of loads
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [COPIES-1:0] rst_n
);

  // The pin goes to the data input rather than an asynchronous clear, so
  // both edges of the internal reset are clocked and every flop behind it
  // can use the synchronous-reset scan flop.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_pin};
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      rst_n[c] <= stage[1];
    end
  end

endmodule
