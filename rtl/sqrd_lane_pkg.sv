// Shared types and constants of the rotation lane.
package sqrd_lane_pkg;

  localparam int WORD_BITS = 22;
  localparam int DATA_BITS = 36;
  localparam int ENTRY_SHIFT = 11;         // lane word to datapath
  localparam int ADDRESS_BITS = 6;
  localparam int CONTEXT_WORDS = 44;
  localparam int TAGS = 4;
  localparam int OPERATION_BITS = 30;
  localparam int PROGRAM_BITS = 9;
  localparam int LOOP_LIMIT = 384;

  // MODES, code 0 is PASS
  localparam logic [1:0] MODE_CIRC = 2'd1;
  localparam logic [1:0] MODE_HYP = 2'd2;

  typedef struct packed {
    logic [1:0] ctx;
    logic [1:0] mode;
    logic pivot;
    logic [1:0] tag;
    logic singular;
    logic [ADDRESS_BITS-1:0] dx;
    logic [ADDRESS_BITS-1:0] dy;
    logic last;
  } lane_control_t;

  typedef struct packed {
    logic last;
    logic [1:0] mode;
    logic pivot;
    logic [1:0] tag;
    logic [ADDRESS_BITS-1:0] sx;
    logic [ADDRESS_BITS-1:0] sy;
    logic [ADDRESS_BITS-1:0] dx;
    logic [ADDRESS_BITS-1:0] dy;
  } lane_operation_t;

endpackage
