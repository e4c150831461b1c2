// Behavioural model of fakeram_256x128 for the project's simulations.
// Same ports as the kit's macro. Single port: one read or one write a cycle.
// A write replaces the word (the kit's model ORs it into the old word) and
// rd_out shows the old word, as the kit's does. With ce_in at 0, rd_out holds
// (the kit's model drives X; the RTL never reads rd_out after such a cycle).
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] mem [0:255];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
