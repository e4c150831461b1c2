module pob_cg (
  input  logic clk,
  input  logic en,       // the bank's load enable
  input  logic rst,      // the domain's synchronised reset, high active
  input  logic scan_en,
  output logic gclk
);
  // the kit's ICG is instantiated to keep synthesis from removing the gate,
  // and reset opens it to reach every flop behind it (DR-6)
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en | rst), .SE(scan_en), .GCLK(gclk));
endmodule
