// Hyperbolic expansion stage (negative-index iteration); other modes pass through.
module sqrd_lane_expand
  import sqrd_lane_pkg::*;
#(
  parameter int SHIFT = 5,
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

  logic                 hyperbolic;
  logic                 stored_bit;
  logic                 direction;
  logic [DATA_BITS-1:0] invert_full;
  logic [DATA_BITS-1:0] invert_shifted;
  logic [DATA_BITS-1:0] shifted_x;
  logic [DATA_BITS-1:0] shifted_y;
  logic [DATA_BITS-1:0] next_x;
  logic [DATA_BITS-1:0] next_y;
  logic                 gated_clk;

  assign hyperbolic = in_control.mode == MODE_HYP;

  // DIRECTION STORE
  sqrd_lane_direction #(
    .ENTRIES (ENTRIES)
  ) u_direction (
    .clk         (clk),
    .cg_test     (cg_test),
    .write       (in_valid & in_control.pivot & hyperbolic),
    .write_index ({in_control.ctx, in_control.tag}),
    .write_bit   (direction),
    .read_index  ({in_control.ctx, in_control.tag}),
    .read_bit    (stored_bit)
  );

  assign direction = in_control.pivot ? in_y[DATA_BITS-1] : stored_bit;

  // x +/- (y - (y >>> s)) as one three-input sum, so one carry chain per cycle
  assign invert_full = {DATA_BITS{~direction}};
  assign invert_shifted = {DATA_BITS{direction}};
  assign shifted_x = $signed(in_x) >>> SHIFT;
  assign shifted_y = $signed(in_y) >>> SHIFT;
  assign next_x = in_x + (in_y ^ invert_full) + (shifted_y ^ invert_shifted) + DATA_BITS'(1);
  assign next_y = in_y + (in_x ^ invert_full) + (shifted_x ^ invert_shifted) + DATA_BITS'(1);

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
    out_control <= in_control;
    out_x <= hyperbolic ? next_x : in_x;
    out_y <= hyperbolic ? next_y : in_y;
  end

endmodule
