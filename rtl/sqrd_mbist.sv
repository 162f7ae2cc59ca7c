// March C+ memory BIST controller for the fourteen macros, run in groups of two.
module sqrd_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,

  // start requests
  input  logic        tap_start,        // tck domain level
  input  logic        tap_owned,        // tck domain level, IR holds MBIST_CTRL
  input  logic        apb_start,        // pclk domain level, TEST[0]
  input  logic        engine_idle,

  // control plane
  output logic        mbist_active,
  output logic        mbist_clear,

  // results, held until the next request
  output logic        mbist_done,
  output logic        mbist_pass,
  output logic [13:0] mbist_fail,
  output logic        mbist_pending,
  output logic        ev_mbist_done,

  // BIST bus
  output logic [13:0] bist_sel,
  output logic        bist_valid,
  output logic        bist_we,
  output logic [5:0]  bist_addr,        // history
  output logic [7:0]  bist_addr_north,  // F0 to F6
  output logic [7:0]  bist_addr_south,  // F7 to F12
  output logic        bist_data,        // history
  output logic        bist_data_north,
  output logic        bist_data_south,
  output logic        bist_clear,
  input  logic [13:0] bist_fail
);

  // START EDGES
  logic tap_start_sync;
  logic tap_owned_sync;
  logic apb_start_sync;

  sqrd_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({apb_start, tap_owned, tap_start}),
    .q     ({apb_start_sync, tap_owned_sync, tap_start_sync})
  );

  // The previous levels are held at 1 until the synchronizer has refilled
  // after reset, so a start bit left high across a core reset gives no edge.
  logic [1:0] settle;
  logic       settled;
  logic       tap_start_last;
  logic       apb_start_last;
  logic       request;

  assign settled = settle[1];
  assign request = settled && ((tap_start_sync && !tap_start_last) ||
                               (apb_start_sync && !apb_start_last && !tap_owned_sync));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle         <= 2'b00;
      tap_start_last <= 1'b1;
      apb_start_last <= 1'b1;
    end else begin
      settle         <= {settle[0], 1'b1};
      tap_start_last <= settled ? tap_start_sync : 1'b1;
      apb_start_last <= settled ? apb_start_sync : 1'b1;
    end
  end

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    CLEAR,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  // The last read's compare sets its macro's fail flag three edges after
  // the command leaves, and fail_q takes it one edge later.
  localparam logic [2:0] DRAIN_LAST = 3'd4;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] group;
  logic [2:0] element;
  logic [1:0] operation;
  logic [7:0] count;
  logic       last_operation;
  logic       last_command;
  logic       run_start;
  logic       publish;

  assign last_operation = (element == 3'd0 || element == 3'd5) || (operation == 2'd2);
  assign last_command   = last_operation && (count == 8'hff) && (element == 3'd5) && (group == 3'd6);
  assign run_start      = mbist_pending && ((state == IDLE && engine_idle) || state == FINISH);
  assign publish        = state == FINISH && !mbist_pending && !request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1) begin
            state      <= CLEAR;
            wait_count <= 3'd0;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (last_command) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == DRAIN_LAST) begin
            state      <= FINISH;
            wait_count <= 3'd0;
          end
        end
        FINISH: begin
          if (run_start) begin
            state <= LEAD;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTROL OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_active  <= 1'b0;
      mbist_clear   <= 1'b0;
      mbist_pending <= 1'b0;
      mbist_done    <= 1'b0;
      ev_mbist_done <= 1'b0;
    end else begin
      mbist_active  <= (state == IDLE) ? run_start : !(state == FINISH && !run_start);
      mbist_clear   <= state == DRAIN && wait_count == DRAIN_LAST;
      ev_mbist_done <= publish;
      if (request) begin
        mbist_pending <= 1'b1;
      end else if (run_start) begin
        mbist_pending <= 1'b0;
      end
      if (request) begin
        mbist_done <= 1'b0;
      end else if (publish) begin
        mbist_done <= 1'b1;
      end
    end
  end

  // RESULTS
  // pass and fail clear one cycle after done and load one cycle before it,
  // so a reader that samples them under done never sees a mix of two runs.
  // The macros' fail flags are registered here first, since they come from
  // across the die, and the drain waits the extra cycle for them.
  logic        load_results;
  logic        clear_results;
  logic        result_clk;
  logic [13:0] fail_q;

  always_ff @(posedge clk) begin
    fail_q <= bist_fail;
  end

  assign load_results  = state == DRAIN && wait_count == DRAIN_LAST && !mbist_pending && !request;
  assign clear_results = mbist_pending && !mbist_done;

  sqrd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (load_results || clear_results || !rst_n),
    .test_enable (cg_test),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || !load_results) begin
      mbist_pass <= 1'b0;
      mbist_fail <= 14'd0;
    end else begin
      mbist_pass <= fail_q == 14'd0;
      mbist_fail <= fail_q;
    end
  end

  // MARCH COUNTERS AND BUS
  // Elements 0 to 2 count the address up and 3 to 5 down. Element 0 is w0,
  // element 5 is r0, and elements 1 to 4 read the background, write its
  // inverse and read that back.
  logic        march_clk;
  logic        down;
  logic [7:0]  address;
  logic        background;
  logic [13:0] group_sel;

  assign down       = element >= 3'd3;
  assign address    = down ? ~count : count;
  assign background = element == 3'd2 || element == 3'd4;

  // The history macro has 64 words, so in group 6 it is selected only for
  // addresses below 64 and sits out the rest of each element.
  always_comb begin
    case (group)
      3'd0:    group_sel = 14'b00_0000_0000_0011;
      3'd1:    group_sel = 14'b00_0000_0000_1100;
      3'd2:    group_sel = 14'b00_0000_0011_0000;
      3'd3:    group_sel = 14'b00_0000_1100_0000;
      3'd4:    group_sel = 14'b00_0011_0000_0000;
      3'd5:    group_sel = 14'b00_1100_0000_0000;
      default: group_sel = {address[7:6] == 2'b00, 13'b1_0000_0000_0000};
    endcase
  end

  sqrd_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (state != IDLE || !rst_n),
    .test_enable (cg_test),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (!rst_n || state != MARCH) begin
      group     <= 3'd0;
      element   <= 3'd0;
      operation <= 2'd0;
      count     <= 8'd0;
    end else if (!last_operation) begin
      operation <= operation + 2'd1;
    end else begin
      operation <= 2'd0;
      count     <= count + 8'd1;
      if (count == 8'hff) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          group   <= group + 3'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      bist_sel   <= 14'd0;
      bist_valid <= 1'b0;
      bist_we    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_sel   <= (state == CLEAR) ? 14'h3fff : (state == MARCH) ? group_sel : 14'd0;
      bist_valid <= state == MARCH;
      bist_we    <= element == 3'd0 || operation == 2'd1;
      bist_clear <= state == CLEAR;
    end
  end

  // ADDRESS AND DATA REGISTERS
  // The history and each macro row get their own copy of the address and
  // the data bit, kept apart in synthesis. Hold repair for the history
  // wrapper beside the controller then pads only the history's net, not the
  // trunks that cross the die to the rows, and each row's data bit can
  // stand beside that row's 256 write register bits (run 52: -328.7 ps on
  // one data bit shared by both rows).
  logic data_next;

  assign data_next = (operation == 2'd0) ? background : !background;

  (* keep *) always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      bist_addr <= 6'd0;
      bist_data <= 1'b0;
    end else begin
      bist_addr <= address[5:0];
      bist_data <= data_next;
    end
  end

  (* keep *) always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      bist_addr_north <= 8'd0;
      bist_data_north <= 1'b0;
    end else begin
      bist_addr_north <= address;
      bist_data_north <= data_next;
    end
  end

  (* keep *) always_ff @(posedge march_clk) begin
    if (!rst_n) begin
      bist_addr_south <= 8'd0;
      bist_data_south <= 1'b0;
    end else begin
      bist_addr_south <= address;
      bist_data_south <= data_next;
    end
  end

endmodule
