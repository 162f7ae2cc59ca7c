module sqrd (clk,
    din,
    dout,
    test_mode);
 input clk;
 input din;
 output dout;
 input test_mode;

 wire launch_n;
 wire launch;
 wire lane0_q;
 wire lane1_q;
 wire capture_n;

 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk),
    .D(din),
    .QN(launch_n));
 INVx1_ASAP7_75t_R u_launch_inv (.A(launch_n),
    .Y(launch));
 sqrd_lane \g_lane[0].u_lane  (.cg_test(test_mode),
    .clk(clk),
    .d(launch),
    .q(lane0_q));
 sqrd_lane \g_lane[1].u_lane  (.cg_test(test_mode),
    .clk(clk),
    .d(lane0_q),
    .q(lane1_q));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk),
    .D(lane1_q),
    .QN(capture_n));
 INVx1_ASAP7_75t_R u_out (.A(capture_n),
    .Y(dout));
endmodule
