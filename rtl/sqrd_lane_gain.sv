// Gain compensation over two cycles: signed digits reduced to carry-save form, then the final add and clamp.
module sqrd_lane_gain
  import sqrd_lane_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cg_test,
  input  logic                 in_valid,
  // The mode arrives decoded, and the pivot tag is not needed after the
  // last micro-rotation.
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_control_t        in_control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 in_circular,
  input  logic                 in_hyperbolic,
  input  logic [DATA_BITS-1:0] in_x,
  input  logic [DATA_BITS-1:0] in_y,
  output logic                    out_valid,
  output logic [1:0]              out_ctx,
  output logic [ADDRESS_BITS-1:0] out_dx,
  output logic [ADDRESS_BITS-1:0] out_dy,
  output logic                    out_last,
  output logic                    out_singular,    // a singular pivot that reports status
  output logic [WORD_BITS-1:0] out_x,
  output logic [WORD_BITS-1:0] out_y,
  output logic                 out_clamp
);

  localparam int PRODUCT_BITS = DATA_BITS + 22;
  localparam int GAIN_SHIFT = 16 + ENTRY_SHIFT;
  localparam int RESULT_BITS = PRODUCT_BITS - GAIN_SHIFT;
  localparam logic [PRODUCT_BITS-1:0] ROUND_CONSTANT = PRODUCT_BITS'(1) << (GAIN_SHIFT - 1);

  typedef struct packed {
    logic [PRODUCT_BITS-1:0] sum;
    logic [PRODUCT_BITS-1:0] carry;
  } carry_save_t;

  typedef struct packed {
    logic [RESULT_BITS-1:0] sum;
    logic [RESULT_BITS-1:0] carry;
    logic                   low_carry;     // carry out of the dropped product bits
  } partial_t;

  partial_t             partial_x;
  partial_t             partial_y;
  logic                 gated_clk;
  logic [WORD_BITS-1:0] clamped_x;
  logic [WORD_BITS-1:0] clamped_y;
  logic                 clamp_x;
  logic                 clamp_y;
  logic                 pivot;
  logic                 singular;

  // SIGNED DIGITS
  // Circular 39797 = 1 + 4 - 16 - 128 - 1024 + 8192 + 32768, hyperbolic
  // 2863124 = 4 + 16 - 4096 - 16384 - 262144 - 1048576 + 4194304. PASS uses
  // 65536, which returns the lane word exactly. The constant adds the
  // two's-complement ones of the negated digits to the rounding half.
  function automatic carry_save_t compress(
    input logic [PRODUCT_BITS-1:0] first,
    input logic [PRODUCT_BITS-1:0] second,
    input logic [PRODUCT_BITS-1:0] third
  );
    compress.sum = first ^ second ^ third;
    compress.carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // The eight terms are reduced in four carry-save levels, and only the
  // carry out of the low GAIN_SHIFT bits is resolved in this cycle. No carry
  // runs across the whole product before the register.
  function automatic partial_t reduce(
    input logic [DATA_BITS-1:0] value,
    input logic                 circ,
    input logic                 hyp
  );
    logic [PRODUCT_BITS-1:0] wide;
    logic [PRODUCT_BITS-1:0] digit0;
    logic [PRODUCT_BITS-1:0] digit1;
    logic [PRODUCT_BITS-1:0] digit2;
    logic [PRODUCT_BITS-1:0] digit3;
    logic [PRODUCT_BITS-1:0] digit4;
    logic [PRODUCT_BITS-1:0] digit5;
    logic [PRODUCT_BITS-1:0] digit6;
    logic [PRODUCT_BITS-1:0] constant;
    carry_save_t             level1_low;
    carry_save_t             level1_high;
    carry_save_t             level2_low;
    carry_save_t             level2_high;
    carry_save_t             level3;
    carry_save_t             level4;
    logic [GAIN_SHIFT:0]     low;

    wide = PRODUCT_BITS'($signed(value));
    digit0 = circ ? wide : (hyp ? (wide << 2) : (wide << 16));
    digit1 = circ ? (wide << 2) : (hyp ? (wide << 4) : '0);
    digit2 = circ ? (wide << 4) : (hyp ? (wide << 12) : '0);
    digit3 = circ ? (wide << 7) : (hyp ? (wide << 14) : '0);
    digit4 = circ ? (wide << 10) : (hyp ? (wide << 18) : '0);
    digit5 = circ ? (wide << 13) : (hyp ? (wide << 20) : '0);
    digit6 = circ ? (wide << 15) : (hyp ? (wide << 22) : '0);
    constant = ROUND_CONSTANT + PRODUCT_BITS'(3) + PRODUCT_BITS'(hyp);

    level1_low = compress(digit0, digit1, ~digit2);
    level1_high = compress(~digit3, ~digit4, digit5 ^ {PRODUCT_BITS{hyp}});
    level2_low = compress(level1_low.sum, level1_low.carry, level1_high.sum);
    level2_high = compress(level1_high.carry, digit6, constant);
    level3 = compress(level2_low.sum, level2_low.carry, level2_high.sum);
    level4 = compress(level3.sum, level3.carry, level2_high.carry);

    low = {1'b0, level4.sum[GAIN_SHIFT-1:0]} + {1'b0, level4.carry[GAIN_SHIFT-1:0]};
    reduce.sum = level4.sum[PRODUCT_BITS-1:GAIN_SHIFT];
    reduce.carry = level4.carry[PRODUCT_BITS-1:GAIN_SHIFT];
    reduce.low_carry = low[GAIN_SHIFT];
  endfunction

  // FIRST CYCLE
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
    out_ctx <= in_control.ctx;
    out_dx <= in_control.dx;
    out_dy <= in_control.dy;
    out_last <= in_control.last;
    pivot <= in_control.pivot;
    singular <= in_control.singular;
    partial_x <= reduce(in_x, in_circular, in_hyperbolic);
    partial_y <= reduce(in_y, in_circular, in_hyperbolic);
  end

  // SECOND CYCLE
  function automatic logic [WORD_BITS:0] round_clamp(
    input partial_t partial
  );
    logic [RESULT_BITS-1:0] scaled;
    logic                   fits;
    scaled = partial.sum + partial.carry + RESULT_BITS'(partial.low_carry);
    fits = (scaled[RESULT_BITS-1:WORD_BITS-1] == '0)
        || (scaled[RESULT_BITS-1:WORD_BITS-1] == '1);
    if (fits) begin
      return {1'b0, scaled[WORD_BITS-1:0]};
    end
    return {1'b1, scaled[RESULT_BITS-1], {(WORD_BITS-1){~scaled[RESULT_BITS-1]}}};
  endfunction

  assign {clamp_x, clamped_x} = round_clamp(partial_x);
  assign {clamp_y, clamped_y} = round_clamp(partial_y);

  // A singular operation writes zeros, and a pivot writes an exact zero in
  // place of the element it annihilated; neither counts as a clamp.
  assign out_x = singular ? '0 : clamped_x;
  assign out_y = (singular | pivot) ? '0 : clamped_y;
  assign out_clamp = ~singular & (clamp_x | (~pivot & clamp_y));
  // The column-3 downdate pivot, the only hyperbolic pivot that writes
  // Re R(3,3), is singular on most tones because one row less leaves rank 3,
  // so it does not report.
  assign out_singular = pivot & singular & (out_dx != ADDRESS_BITS'(3));

endmodule
