// Invariants that the answers to the surviving mutants rest on, bound into
// the design for the bench runs of the mutant checks. They count from the
// first reset on, by a 16-bit pattern as the RTL's own assertions do, so that
// a random start state does not arm them.

// Every allocation leaves a block free: the kept block is never handed out,
// so a free list that has lost one block never runs dry (top mutants 23, 100).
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

// Top mutants 23 and 100 lose one block for good while free_cnt still counts
// it, and refill nf one cycle after a release into an empty list. This copy
// of their free list keeps counts alone, driven by the design's allocations
// and releases, and must hold a block in nf at every allocation: a mutant
// that allocates without one hands out a block that is in use. The spare
// check misses one such case, an allocation at free_cnt 2 in the cycle after
// a release at 1.
module pob_lost_block_check import pob_pkg::*; #(
  parameter int LOST = 1
) (
  input logic clk,
  input logic rst,
  input logic alloc,
  input logic rel_vld
);
  logic [15:0] armed_q;
  logic [7:0]  free_q;   // blocks the search can find, nf not included
  logic        nf_vld_q;
  logic        take;
  assign take = (~nf_vld_q | alloc) & (free_q != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q  <= 16'hA5C3;
      free_q   <= 8'(NBLK - LOST);
      nf_vld_q <= 1'b0;
    end else begin
      free_q   <= free_q + {7'd0, rel_vld} - {7'd0, take};
      nf_vld_q <= take | (nf_vld_q & ~alloc);
    end
  end

  always @(posedge clk)
    if (armed_q == 16'hA5C3 && rst === 1'b0 && alloc === 1'b1)
      a_lost_block: assert (nf_vld_q)
        else $error("lost-block check: allocation with no block in nf, %0d lost", LOST);
endmodule

// With two blocks lost the list runs dry at an allocation with free_cnt at
// 2, which +test=workload makes (it caught partition mutant 99, which loses
// two blocks): bound so, the check must fail. POB_NO_LOST_BLOCK leaves it out
// of the spare check's failing run, where it fails at the same allocation
// and would stop the run first.
`ifdef POB_LOST_TWO
bind pob_alloc pob_lost_block_check #(.LOST(2)) u_lost_block_check (.clk, .rst, .alloc, .rel_vld);
`elsif POB_NO_LOST_BLOCK
`else
bind pob_alloc pob_lost_block_check u_lost_block_check (.clk, .rst, .alloc, .rel_vld);
`endif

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
