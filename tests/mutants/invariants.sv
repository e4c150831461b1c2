// Invariants that the answers to the surviving mutants rest on, bound into
// the design for the bench runs of the mutant checks. They count from the
// first reset on, by a 16-bit pattern as the RTL's own assertions do, so that
// a random start state does not arm them.

// Every allocation leaves a block free: the kept block is never handed out,
// so a free list that has lost one block never runs dry (top mutants 22, 100).
module pob_spare_check (
  input logic       clk,
  input logic       rst,
  input logic       alloc,
  input logic [7:0] free_cnt
);
  logic [15:0] armed_q;
  always_ff @(posedge clk) if (rst) armed_q <= 16'hA5C3;
  always @(posedge clk)
    if (armed_q == 16'hA5C3 && rst === 1'b0 && alloc === 1'b1)
      a_spare: assert (free_cnt >= 8'd2)
        else $error("spare check: allocation with %0d free blocks", free_cnt);
endmodule

bind pob_alloc pob_spare_check u_spare_check (.clk, .rst, .alloc, .free_cnt(cnt_q));

// At the top no partition's table holds more than NB - 2 open batches, so a
// table is never full (top mutant 3). The partition alone may fill its
// table, which its bench does: bound there, the check must fail.
module pob_table_check import pob_pkg::*; (
  input logic                       clk,
  input logic                       rst,
  input logic [NPART-1:0][NB-1:0]   vld
);
  logic [15:0] armed_q;
  always_ff @(posedge clk) if (rst) armed_q <= 16'hA5C3;
  always @(posedge clk)
    if (armed_q == 16'hA5C3 && rst === 1'b0)
      for (int p = 0; p < NPART; p++)
        a_table: assert ($countones(vld[p]) <= NB - 2)
          else $error("table check: partition %0d holds %0d open batches", p, $countones(vld[p]));
endmodule

`ifdef POB_TOP_CHECKS
bind pob_top pob_table_check u_table_check (
  .clk, .rst(u_part0.rst),
  .vld({u_part7.u_btab.vld_q, u_part6.u_btab.vld_q, u_part5.u_btab.vld_q, u_part4.u_btab.vld_q,
        u_part3.u_btab.vld_q, u_part2.u_btab.vld_q, u_part1.u_btab.vld_q, u_part0.u_btab.vld_q}));
`endif

`ifdef POB_PART_TABLE_CHECK
bind pob_part pob_table_check u_table_check (.clk, .rst, .vld({{(NPART - 1) * NB{1'b0}}, u_btab.vld_q}));
`endif
