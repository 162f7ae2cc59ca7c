// Pre-rotation stage: half-plane fold for circular pivots, range test for hyperbolic ones.
module sqrd_lane_pre
  import sqrd_lane_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test,
  input  logic                 in_valid,
  input  lane_control_t        in_control,
  input  logic [DATA_BITS-1:0] in_x,
  input  logic [DATA_BITS-1:0] in_y,
  output logic                 out_valid,
  output lane_control_t        out_control,
  output logic [DATA_BITS-1:0] out_x,
  output logic [DATA_BITS-1:0] out_y
);

  logic                 circular;
  logic                 hyperbolic;
  logic                 stored_bit;
  logic                 singular_test;
  logic                 direction;
  logic                 negate;
  logic [DATA_BITS+1:0] margin;            // y - x + (x >>> 16), exact
  lane_control_t        next_control;
  logic                 gated_clk;

  assign circular = in_control.mode == MODE_CIRC;
  assign hyperbolic = in_control.mode == MODE_HYP;

  // DIRECTION STORE
  sqrd_lane_direction #(
    .ENTRIES (ENTRIES)
  ) u_direction (
    .clk         (clk),
    .cg_test     (cg_test),
    .write       (in_valid & in_control.pivot & (circular | hyperbolic)),
    .write_index ({in_control.ctx, in_control.tag}),
    .write_bit   (direction),
    .read_index  ({in_control.ctx, in_control.tag}),
    .read_bit    (stored_bit)
  );

  // PIVOT TESTS
  assign margin = {{2{in_y[DATA_BITS-1]}}, in_y}
                - {{2{in_x[DATA_BITS-1]}}, in_x}
                + {{18{in_x[DATA_BITS-1]}}, in_x[DATA_BITS-1:16]};
  assign singular_test = ~margin[DATA_BITS+1];
  assign direction = in_control.pivot ? (circular ? in_x[DATA_BITS-1] : singular_test) : stored_bit;
  assign negate = circular & direction;

  always_comb begin
    next_control = in_control;
    next_control.singular = hyperbolic & direction;
  end

  // STAGE REGISTER
  sqrd_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (cg_test),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_control <= next_control;
    out_x <= negate ? -in_x : in_x;
    out_y <= negate ? -in_y : in_y;
  end

endmodule
