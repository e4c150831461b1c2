module pob_part (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input d;
 output q;

 wire gclk;
 wire gclk_b;
 wire gclk_i;
 wire gclk_ii;
 wire aclk;
 wire q0;
 wire q1;

 ICGx1_ASAP7_75t_R u_icg (.ENA(en),
    .SE(1'b0),
    .CLK(clk),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_L u_cb (.A(gclk),
    .Y(gclk_b));
 INVx1_ASAP7_75t_SL u_ci0 (.A(gclk_b),
    .Y(gclk_i));
 INVx1_ASAP7_75t_R u_ci1 (.A(gclk_i),
    .Y(gclk_ii));
 AND2x2_ASAP7_75t_R u_and (.A(clk),
    .B(en),
    .Y(aclk));
 SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(gclk),
    .QN(q0),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(gclk_ii),
    .QN(q1),
    .D(q0),
    .SE(1'b0),
    .SI(1'b0));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(aclk),
    .QN(q),
    .D(q1));
 fakeram_256x128 u_ram ();
 FILLER_ASAP7_75t_SL FILLER_0_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0 ();
endmodule
