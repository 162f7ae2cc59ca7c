// One micro-rotation stage, circular or hyperbolic, with its own shift for each mode.
module sqrd_lane_rotate
  import sqrd_lane_pkg::*;
#(
  parameter int CIRC_SHIFT = 0,
  parameter int HYP_SHIFT = 1,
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
  logic                 rotating;
  logic                 stored_bit;
  logic                 direction;
  logic                 subtract_x;
  logic                 subtract_y;
  logic [DATA_BITS-1:0] shifted_x;
  logic [DATA_BITS-1:0] shifted_y;
  logic [DATA_BITS-1:0] addend_x;
  logic [DATA_BITS-1:0] addend_y;
  logic                 gated_clk;

  assign circular = in_control.mode == MODE_CIRC;
  assign rotating = circular | (in_control.mode == MODE_HYP);

  // DIRECTION STORE
  sqrd_lane_direction #(
    .ENTRIES (ENTRIES)
  ) u_direction (
    .clk         (clk),
    .cg_test     (cg_test),
    .write       (in_valid & in_control.pivot & rotating),
    .write_index ({in_control.ctx, in_control.tag}),
    .write_bit   (direction),
    .read_index  ({in_control.ctx, in_control.tag}),
    .read_bit    (stored_bit)
  );

  assign direction = in_control.pivot ? in_y[DATA_BITS-1] : stored_bit;

  // MICRO-ROTATION
  assign shifted_x = circular ? ($signed(in_x) >>> CIRC_SHIFT) : ($signed(in_x) >>> HYP_SHIFT);
  assign shifted_y = circular ? ($signed(in_y) >>> CIRC_SHIFT) : ($signed(in_y) >>> HYP_SHIFT);
  assign subtract_x = rotating & (circular ? direction : ~direction);
  assign subtract_y = rotating & ~direction;
  assign addend_x = rotating ? shifted_y : '0;
  assign addend_y = rotating ? shifted_x : '0;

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
    out_x <= in_x + (addend_x ^ {DATA_BITS{subtract_x}}) + DATA_BITS'(subtract_x);
    out_y <= in_y + (addend_y ^ {DATA_BITS{subtract_y}}) + DATA_BITS'(subtract_y);
  end

endmodule
