// APB3 register block with the pclk side of the configuration and status crossings.
module sqrd_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,            // presetn from its reset synchronizer
  input  logic        cg_test,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // configuration pull
  input  logic        cfg_req,          // clk domain
  output logic        cfg_ack,
  output logic [8:0]  hold_band,
  output logic [1:0]  hold_r_shift,

  // status push
  output logic        status_req,
  input  logic        status_ack,       // clk domain
  input  logic [4:0]  status_flags,     // clk domain, held while status_ack is steady
  input  logic [13:0] status_fail,
  input  logic [15:0] status_symbols,
  input  logic [4:0]  status_events,

  // memory BIST start
  output logic        test_start
);

  localparam logic [31:0] ID_VALUE   = 32'h5152_0001;
  localparam logic [8:0]  BAND_RESET = 9'd273;
  localparam logic [8:0]  BAND_MAX   = 9'd273;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_BAND       = 10'h001;
  localparam logic [9:0] ADDR_SCALE      = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h003;
  localparam logic [9:0] ADDR_EVENTS     = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_TEST       = 10'h006;
  localparam logic [9:0] ADDR_MBIST_FAIL = 10'h007;
  localparam logic [9:0] ADDR_SYMBOLS    = 10'h008;

  // SYNCHRONIZERS
  logic cfg_req_sync;
  logic status_ack_sync;

  sqrd_sync #(.WIDTH(2)) u_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({status_ack, cfg_req}),
    .q     ({status_ack_sync, cfg_req_sync})
  );

  // REGISTER STATE
  logic [4:0]  events;
  logic [4:0]  irq_enable;
  logic [4:0]  mirror_flags;
  logic [13:0] mirror_fail;
  logic [15:0] mirror_symbols;
  logic        pull_open;

  assign pull_open = cfg_req_sync | cfg_ack;

  // ADDRESS DECODE
  logic [9:0] word;
  logic       aligned;
  logic       band_legal;

  assign word       = apb_paddr[11:2];
  assign aligned    = apb_paddr[1:0] == 2'b00;
  assign band_legal = (apb_pwdata != 32'd0) && (apb_pwdata <= {23'd0, BAND_MAX});

  logic [31:0] read_value;
  logic        read_defined;
  logic        write_band;
  logic        write_scale;
  logic        write_events;
  logic        write_irq_enable;
  logic        write_test;
  logic        write_error;

  always_comb begin
    read_value   = 32'd0;
    read_defined = aligned;
    if (aligned) begin
      case (word)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_BAND:       read_value = {23'd0, hold_band};
        ADDR_SCALE:      read_value = {30'd0, hold_r_shift};
        ADDR_STATUS:     read_value = {26'd0, mirror_flags, pull_open};
        ADDR_EVENTS:     read_value = {27'd0, events};
        ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
        ADDR_TEST:       read_value = {31'd0, test_start};
        ADDR_MBIST_FAIL: read_value = {18'd0, mirror_fail};
        ADDR_SYMBOLS:    read_value = {16'd0, mirror_symbols};
        default:         read_defined = 1'b0;
      endcase
    end
  end

  // Writes to read-only and undefined addresses are refused alike.
  assign write_band       = aligned && (word == ADDR_BAND) && band_legal;
  assign write_scale      = aligned && (word == ADDR_SCALE);
  assign write_events     = aligned && (word == ADDR_EVENTS);
  assign write_irq_enable = aligned && (word == ADDR_IRQ_ENABLE);
  assign write_test       = aligned && (word == ADDR_TEST);
  assign write_error      = !(write_band || write_scale || write_events || write_irq_enable || write_test);

  // TRANSFER CONTROL
  // A transfer is decoded in its first selected cycle, normally the setup
  // phase, so every output comes from a register and there is no wait
  // state. A write to BAND or SCALE waits while a pull is open.
  logic transfer_open;
  logic target_band;
  logic target_scale;
  logic target_events;
  logic target_irq_enable;
  logic target_test;
  logic decode;
  logic complete;
  logic holding_write;
  logic holding_landing;

  assign decode          = apb_psel && !transfer_open;
  assign complete        = apb_psel && apb_penable && apb_pready;
  assign holding_write   = apb_pwrite && (write_band || write_scale);
  assign holding_landing = complete && (target_band || target_scale);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      transfer_open     <= 1'b0;
      apb_pready        <= 1'b0;
      apb_pslverr       <= 1'b0;
      apb_prdata        <= 32'd0;
      target_band       <= 1'b0;
      target_scale      <= 1'b0;
      target_events     <= 1'b0;
      target_irq_enable <= 1'b0;
      target_test       <= 1'b0;
    end else if (!apb_psel || complete) begin
      transfer_open     <= 1'b0;
      apb_pready        <= 1'b0;
      apb_pslverr       <= 1'b0;
      target_band       <= 1'b0;
      target_scale      <= 1'b0;
      target_events     <= 1'b0;
      target_irq_enable <= 1'b0;
      target_test       <= 1'b0;
    end else if (decode) begin
      transfer_open     <= 1'b1;
      apb_pready        <= !(holding_write && pull_open);
      apb_pslverr       <= apb_pwrite ? write_error : !read_defined;
      apb_prdata        <= apb_pwrite ? 32'd0 : read_value;
      target_band       <= apb_pwrite && write_band;
      target_scale      <= apb_pwrite && write_scale;
      target_events     <= apb_pwrite && write_events;
      target_irq_enable <= apb_pwrite && write_irq_enable;
      target_test       <= apb_pwrite && write_test;
    end else if (!apb_pready) begin
      apb_pready <= !pull_open;
    end
  end

  // HOLDING COPY
  logic hold_clk;

  sqrd_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (holding_landing || !rst_n),
    .test_enable (cg_test),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_band    <= BAND_RESET;
      hold_r_shift <= 2'd0;
    end else begin
      if (target_band) begin
        hold_band <= apb_pwdata[8:0];
      end
      if (target_scale) begin
        hold_r_shift <= apb_pwdata[1:0];
      end
    end
  end

  // CONFIGURATION ACKNOWLEDGE
  // The acknowledge never rises at the edge that loads the holding copy,
  // so the core sees the data settled for a full pclk cycle first.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync && (cfg_ack || !holding_landing);
    end
  end

  // STATUS CAPTURE
  // Two-phase handshake: a new snapshot is waiting when the synchronized
  // acknowledge equals the request. The request resets to 1 so that the
  // first capture after reset waits for a snapshot taken on request.
  logic capture;
  logic mirror_clk;

  assign capture = status_ack_sync == status_req;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_req <= 1'b1;
    end else if (capture) begin
      status_req <= !status_req;
    end
  end

  sqrd_clock_gate u_mirror_gate (
    .clk         (pclk),
    .enable      (capture || !rst_n),
    .test_enable (cg_test),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!rst_n) begin
      mirror_flags   <= 5'd0;
      mirror_fail    <= 14'd0;
      mirror_symbols <= 16'd0;
    end else begin
      mirror_flags   <= status_flags;
      mirror_fail    <= status_fail;
      mirror_symbols <= status_symbols;
    end
  end

  // EVENTS, IRQ AND TEST
  logic [4:0] events_next;
  logic [4:0] irq_enable_next;
  logic [4:0] events_cleared;

  assign events_cleared  = (complete && target_events) ? apb_pwdata[4:0] : 5'd0;
  assign events_next     = (events & ~events_cleared) | (capture ? status_events : 5'd0);
  assign irq_enable_next = (complete && target_irq_enable) ? apb_pwdata[4:0] : irq_enable;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      events     <= 5'd0;
      irq_enable <= 5'd0;
      apb_irq    <= 1'b0;
      test_start <= 1'b0;
    end else begin
      events     <= events_next;
      irq_enable <= irq_enable_next;
      apb_irq    <= |(events_next & irq_enable_next);
      if (complete && target_test) begin
        test_start <= apb_pwdata[0];
      end
    end
  end

endmodule
