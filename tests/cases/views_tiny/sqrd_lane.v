module sqrd_lane (cg_test,
    clk,
    d,
    q);
 input cg_test;
 input clk;
 input d;
 output q;

 wire gclk;
 wire d_buf;
 wire q_n;

 ICGx1_ASAP7_75t_R u_icg (.CLK(clk),
    .ENA(d),
    .SE(cg_test),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R u_buf (.A(d),
    .Y(d_buf));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(gclk),
    .D(d_buf),
    .QN(q_n));
 INVx1_ASAP7_75t_R u_out (.A(q_n),
    .Y(q));
endmodule
