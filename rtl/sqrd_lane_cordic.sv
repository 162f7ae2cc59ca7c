// The lane's CORDIC pipeline: operand register, PRE, EXP0-3, ROT0-17 and two gain cycles.
module sqrd_lane_cordic
  import sqrd_lane_pkg::*;
#(
  parameter int CONTEXTS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test,
  input  logic                 in_valid,
  input  lane_control_t        in_control,
  input  logic [WORD_BITS-1:0] in_x,
  input  logic [WORD_BITS-1:0] in_y,
  output logic                    clear_valid,     // operation in its first gain cycle
  output logic [1:0]              clear_ctx,
  output logic [ADDRESS_BITS-1:0] clear_dx,
  output logic [ADDRESS_BITS-1:0] clear_dy,
  output logic                    out_valid,
  output logic [1:0]              out_ctx,
  output logic [ADDRESS_BITS-1:0] out_dx,
  output logic [ADDRESS_BITS-1:0] out_dy,
  output logic                    out_last,
  output logic                    out_singular,
  output logic [WORD_BITS-1:0] out_x,
  output logic [WORD_BITS-1:0] out_y,
  output logic                 out_clamp
);

  localparam int ENTRIES = CONTEXTS * TAGS;
  localparam int STAGES = 23;               // PRE, EXP0-3, ROT0-17
  localparam int EXPANSION_SHIFT [4] = '{5, 4, 3, 2};
  localparam int HYP_SHIFT [18] = '{1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16};

  logic                 stage_valid [STAGES+1];
  lane_control_t        stage_control [STAGES+1];
  logic [DATA_BITS-1:0] stage_x [STAGES+1];
  logic [DATA_BITS-1:0] stage_y [STAGES+1];
  logic                 gated_clk;

  // OPERAND REGISTER
  sqrd_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (cg_test),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_control[0] <= in_control;
    stage_x[0] <= {{(DATA_BITS-WORD_BITS-ENTRY_SHIFT){in_x[WORD_BITS-1]}}, in_x, ENTRY_SHIFT'(0)};
    stage_y[0] <= {{(DATA_BITS-WORD_BITS-ENTRY_SHIFT){in_y[WORD_BITS-1]}}, in_y, ENTRY_SHIFT'(0)};
  end

  // PRE
  sqrd_lane_pre #(
    .ENTRIES (ENTRIES)
  ) u_pre (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .in_valid    (stage_valid[0]),
    .in_control  (stage_control[0]),
    .in_x        (stage_x[0]),
    .in_y        (stage_y[0]),
    .out_valid   (stage_valid[1]),
    .out_control (stage_control[1]),
    .out_x       (stage_x[1]),
    .out_y       (stage_y[1])
  );

  // EXP0 TO EXP3
  for (genvar i = 0; i < 4; i++) begin : g_expand
    sqrd_lane_expand #(
      .SHIFT   (EXPANSION_SHIFT[i]),
      .ENTRIES (ENTRIES)
    ) u_expand (
      .clk         (clk),
      .rst_n       (rst_n),
      .cg_test     (cg_test),
      .in_valid    (stage_valid[1+i]),
      .in_control  (stage_control[1+i]),
      .in_x        (stage_x[1+i]),
      .in_y        (stage_y[1+i]),
      .out_valid   (stage_valid[2+i]),
      .out_control (stage_control[2+i]),
      .out_x       (stage_x[2+i]),
      .out_y       (stage_y[2+i])
    );
  end

  // ROT0 TO ROT17
  for (genvar i = 0; i < 18; i++) begin : g_rotate
    sqrd_lane_rotate #(
      .CIRC_SHIFT (i),
      .HYP_SHIFT  (HYP_SHIFT[i]),
      .ENTRIES    (ENTRIES)
    ) u_rotate (
      .clk         (clk),
      .rst_n       (rst_n),
      .cg_test     (cg_test),
      .in_valid    (stage_valid[5+i]),
      .in_control  (stage_control[5+i]),
      .in_x        (stage_x[5+i]),
      .in_y        (stage_y[5+i]),
      .out_valid   (stage_valid[6+i]),
      .out_control (stage_control[6+i]),
      .out_x       (stage_x[6+i]),
      .out_y       (stage_y[6+i])
    );
  end

  // GAIN
  assign clear_valid = stage_valid[STAGES];
  assign clear_ctx = stage_control[STAGES].ctx;
  assign clear_dx = stage_control[STAGES].dx;
  assign clear_dy = stage_control[STAGES].dy;

  sqrd_lane_gain u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_test     (cg_test),
    .in_valid    (stage_valid[STAGES]),
    .in_control  (stage_control[STAGES]),
    .in_x        (stage_x[STAGES]),
    .in_y        (stage_y[STAGES]),
    .out_valid    (out_valid),
    .out_ctx      (out_ctx),
    .out_dx       (out_dx),
    .out_dy       (out_dy),
    .out_last     (out_last),
    .out_singular (out_singular),
    .out_x        (out_x),
    .out_y        (out_y),
    .out_clamp    (out_clamp)
  );

endmodule
