// Reset synchronizer that samples the reset pin as data.
module sqrd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  // The pin goes to the data input rather than an asynchronous clear, so
  // both edges of the internal reset are clocked and every flop behind it
  // can use the synchronous-reset scan flop.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_pin};
    rst_n <= stage[1];
  end

endmodule
