// The lane's CORDIC pipeline: operand register, PRE, EXP0-3, ROT0-17, two gain cycles and the write register.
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
  output logic                    clear_valid,     // operation in its second gain cycle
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
  logic                    gain_circular;
  logic                    gain_hyperbolic;
  logic                    gain_valid;
  logic [1:0]              gain_ctx;
  logic [ADDRESS_BITS-1:0] gain_dx;
  logic [ADDRESS_BITS-1:0] gain_dy;
  logic                    gain_last;
  logic                    gain_singular;
  logic [WORD_BITS-1:0]    gain_x;
  logic [WORD_BITS-1:0]    gain_y;
  logic                    gain_clamp;
  logic                    write_clk;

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

  // GAIN MODE
  // The gain stage's digit select fans out to every product bit, so the mode
  // is decoded beside ROT17 and the gain stage starts from these two
  // flip-flops. They run on the free clock without an enable, because the
  // gain stage samples them only in the cycle after ROT17 took the same
  // control.
  always_ff @(posedge clk) begin
    gain_circular <= stage_control[STAGES-1].mode == MODE_CIRC;
    gain_hyperbolic <= stage_control[STAGES-1].mode == MODE_HYP;
  end

  // GAIN
  sqrd_lane_gain u_gain (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .in_valid      (stage_valid[STAGES]),
    .in_control    (stage_control[STAGES]),
    .in_circular   (gain_circular),
    .in_hyperbolic (gain_hyperbolic),
    .in_x          (stage_x[STAGES]),
    .in_y          (stage_y[STAGES]),
    .out_valid     (gain_valid),
    .out_ctx       (gain_ctx),
    .out_dx        (gain_dx),
    .out_dy        (gain_dy),
    .out_last      (gain_last),
    .out_singular  (gain_singular),
    .out_x         (gain_x),
    .out_y         (gain_y),
    .out_clamp     (gain_clamp)
  );

  // The scoreboard clears in the second gain cycle, one cycle ahead of the
  // write, so that a dependent operation reads the register file in the
  // cycle after the write.
  assign clear_valid = gain_valid;
  assign clear_ctx = gain_ctx;
  assign clear_dx = gain_dx;
  assign clear_dy = gain_dy;

  // WRITE REGISTER
  // The rounded result is registered before it fans out to every word of
  // the register file, so that the tree starts from a flip-flop rather than
  // from the end of the final add and clamp.
  sqrd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (gain_valid),
    .test_enable (cg_test),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= gain_valid;
    end

    // The write addresses decode into the register file's word-gate
    // enables. They stay on the free clock, so that the enables settle
    // before the gates' clock.
    if (gain_valid) begin
      out_ctx <= gain_ctx;
      out_dx <= gain_dx;
      out_dy <= gain_dy;
    end
  end

  always_ff @(posedge write_clk) begin
    out_last <= gain_last;
    out_singular <= gain_singular;
    out_x <= gain_x;
    out_y <= gain_y;
    out_clamp <= gain_clamp;
  end

endmodule
