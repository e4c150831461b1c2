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
