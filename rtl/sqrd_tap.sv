// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module sqrd_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // memory BIST, toward the core
  output logic        mbist_start,
  output logic        mbist_owned,

  // memory BIST results, clk domain, held while done is high
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [13:0] mbist_fail
);

  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1005_1A3F;

  // CONTROLLER
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: begin
        if (tap_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      RUN_TEST_IDLE: begin
        if (tap_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_DR: begin
        if (tap_tms) begin
          state_next = SELECT_IR;
        end else begin
          state_next = CAPTURE_DR;
        end
      end
      CAPTURE_DR: begin
        if (tap_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      SHIFT_DR: begin
        if (tap_tms) begin
          state_next = EXIT1_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      EXIT1_DR: begin
        if (tap_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      PAUSE_DR: begin
        if (tap_tms) begin
          state_next = EXIT2_DR;
        end else begin
          state_next = PAUSE_DR;
        end
      end
      EXIT2_DR: begin
        if (tap_tms) begin
          state_next = UPDATE_DR;
        end else begin
          state_next = SHIFT_DR;
        end
      end
      UPDATE_DR: begin
        if (tap_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      SELECT_IR: begin
        if (tap_tms) begin
          state_next = TEST_LOGIC_RESET;
        end else begin
          state_next = CAPTURE_IR;
        end
      end
      CAPTURE_IR: begin
        if (tap_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      SHIFT_IR: begin
        if (tap_tms) begin
          state_next = EXIT1_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      EXIT1_IR: begin
        if (tap_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      PAUSE_IR: begin
        if (tap_tms) begin
          state_next = EXIT2_IR;
        end else begin
          state_next = PAUSE_IR;
        end
      end
      EXIT2_IR: begin
        if (tap_tms) begin
          state_next = UPDATE_IR;
        end else begin
          state_next = SHIFT_IR;
        end
      end
      UPDATE_IR: begin
        if (tap_tms) begin
          state_next = SELECT_DR;
        end else begin
          state_next = RUN_TEST_IDLE;
        end
      end
      default: begin
        state_next = TEST_LOGIC_RESET;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // RESULT SYNCHRONIZER
  // Left without reset, because its output is only read at Capture-DR and
  // trst_n must stay an asynchronous reset alone.
  logic [15:0] status_sync;

  sqrd_sync #(.WIDTH(16)) u_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     ({mbist_fail, mbist_pass, mbist_done}),
    .q     (status_sync)
  );

  // INSTRUCTION REGISTER
  // The shift stages capture and shift on the rising edge. The instruction
  // and the update registers change on the falling edge, as the standard
  // asks, so tdo, the instruction and the start bit all settle half a tck
  // period before the next rising edge.
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      mbist_owned <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      mbist_owned <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      mbist_owned <= ir_shift == MBIST_CTRL;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. Its length follows the
  // instruction: 32 bits for IDCODE, 16 for MBIST_STATUS, 1 otherwise.
  logic        select_idcode;
  logic        select_status;
  logic [31:0] dr_shift;

  assign select_idcode = instruction == IDCODE;
  assign select_status = instruction == MBIST_STATUS;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_status) begin
        dr_shift[15:0] <= status_sync;
      end else begin
        dr_shift[0] <= mbist_owned && mbist_start;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tap_tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift[15:0] <= {tap_tdi, dr_shift[15:1]};
      end else begin
        dr_shift[0] <= tap_tdi;
      end
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && mbist_owned) begin
      mbist_start <= dr_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
