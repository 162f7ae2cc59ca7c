module sqrd (apb_irq,
    apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    clk,
    det_addr_ready,
    det_addr_valid,
    det_data_err,
    det_data_valid,
    det_symbol_done,
    pclk,
    presetn,
    rst_n,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tuser,
    s_axis_tvalid,
    scan_en,
    tap_tdi,
    tap_tdo,
    tap_tms,
    tck,
    test_mode,
    trst_n,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    det_addr,
    det_data,
    s_axis_tdata,
    scan_in,
    scan_out);
 output apb_irq;
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input clk;
 output det_addr_ready;
 input det_addr_valid;
 output det_data_err;
 output det_data_valid;
 output det_symbol_done;
 input pclk;
 input presetn;
 input rst_n;
 input s_axis_tlast;
 output s_axis_tready;
 input s_axis_tuser;
 input s_axis_tvalid;
 input scan_en;
 input tap_tdi;
 output tap_tdo;
 input tap_tms;
 input tck;
 input test_mode;
 input trst_n;
 input [11:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 input [11:0] det_addr;
 output [255:0] det_data;
 input [255:0] s_axis_tdata;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire one;
 wire zero;

 TIEHIx1_ASAP7_75t_L tie_high (.H(one));
 TIELOx1_ASAP7_75t_L tie_low (.L(zero));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();
 BUFx2_ASAP7_75t_R ready_buffer (.A(one),
    .Y(s_axis_tready));
 BUFx2_ASAP7_75t_R address_ready_buffer (.A(one),
    .Y(det_addr_ready));
 BUFx2_ASAP7_75t_R apb_ready_buffer (.A(one),
    .Y(apb_pready));
 assign apb_irq = zero;
 assign apb_pslverr = zero;
 assign det_data_err = zero;
 assign det_data_valid = zero;
 assign det_symbol_done = zero;
 assign tap_tdo = zero;
 assign apb_prdata = 32'b0;
 assign det_data = 256'b0;
 assign scan_out = 16'b0;
endmodule
