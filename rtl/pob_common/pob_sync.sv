module pob_sync #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  // no reset, so that a stage keeps following the other domain through a
  // reset of its own domain alone
  logic [W-1:0] sync_first, sync_last;
  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_last  <= sync_first;
  end
  assign q = sync_last;
endmodule
