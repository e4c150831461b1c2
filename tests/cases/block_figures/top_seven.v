module pob_top (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input d;
 output q;

 wire clk_b;
 wire gclk;
 wire gclk7;
 wire q_i;

 BUFx4_ASAP7_75t_R spine_0 (.A(clk),
    .Y(clk_b));
 ICGx1_ASAP7_75t_R u_icg (.ENA(en),
    .SE(1'b0),
    .CLK(clk),
    .GCLK(gclk));
 ICGx1_ASAP7_75t_R u_icg7 (.ENA(en),
    .SE(1'b0),
    .CLK(clk),
    .GCLK(gclk7));
 SDFHx1_ASAP7_75t_R r_top (.CLK(gclk),
    .QN(q_i),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
 pob_part u_part0 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part1 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part2 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part3 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part4 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part5 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 pob_part u_part6 (.clk(clk_b),
    .en(en),
    .d({d}),
    .q());
 FILLER_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0 ();
 assign q = q_i;
endmodule
