// Behavioural model of the kit's integrated clock gate ICGx1_ASAP7_75t_R:
// a latch, transparent while CLK is low, holds ENA | SE; GCLK = CLK & latch.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic q;
  always_latch begin
    if (!CLK) q = ENA | SE;
  end
  assign GCLK = CLK & q;
endmodule
