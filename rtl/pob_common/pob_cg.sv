// Clock gate of one register bank: the kit's ICG cell, instantiated so that
// synthesis keeps it. The enable is ORed with the domain's synchronised
// reset (DR-6), so a synchronous reset reaches every flop behind the gate.
// SE is the scan enable: in shift mode every gate is open.
module pob_cg (
  input  logic clk,
  input  logic en,       // the bank's load enable
  input  logic rst,      // the domain's synchronised reset, high active
  input  logic scan_en,
  output logic gclk
);
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en | rst), .SE(scan_en), .GCLK(gclk));
endmodule
