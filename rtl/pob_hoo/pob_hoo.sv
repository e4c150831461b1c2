// Head-of-order pointer and grant (project specification, sections 6, 8 and
// pob_hoo, and section Latency and throughput).
// - The head of order is the FIFO head. It is granted once: gnt_vld pulses one
//   cycle to the owning partition, with the seq read from the FIFO.
// - The head pops when its EOB beat is in the merge input register (mi_eob),
//   and the next head is granted on the same edge (E0 of the next batch).
// - A FIFO entry is granted only after its announcement has reached the
//   partition ports (ann_seen), so a grant never overtakes its announcement.
// - rd_sel points at the entry that the next grant takes: the head while it is
//   not granted, the entry after it while it is. The FIFO read of that entry
//   (a 128:1 multiplexer) has a cycle of its own: it starts from rd_sel and
//   ends in the candidate registers cand_seq_q and cand_cl_q, which the grant takes.
//   They are fresh when rd_sel did not move in the cycle before (cand_new);
//   a grant waits for it. Two grants are at least five cycles apart (a pop
//   needs the granted batch's EOB at the merge), and an entry is visible only
//   a cycle after it is written, so the wait never acts in normal operation.
module pob_hoo
  import pob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,       // core reset, synchronous, high active
  input  logic                          scan_en,
  input  logic                          ann_seen,  // an announcement is at the partition ports
  input  logic [SEQW-1:0]               cand_seq,  // FIFO entry at rd_sel, read this cycle
  input  logic [CLW-1:0]                cand_cl,
  input  logic [SEQW-1:0]               head_seq,  // FIFO head, for the grant check
  input  logic                          mi_eob,    // owner's EOB beat in the merge input register
  output logic [$clog2(FIFO_DEPTH)-1:0] rd_sel,
  output logic                          pop,
  output logic [NPART-1:0]              pop_oh,    // cluster of the popped batch
  output logic [NPART-1:0]              own_oh,    // owner of the head batch, to the merge
  output logic [NPART-1:0]              gnt_vld,
  output logic [SEQW-1:0]               gnt_seq
);
  localparam int PW  = $clog2(FIFO_DEPTH);
  localparam int VW  = $clog2(FIFO_DEPTH + 1);

  logic          granted;     // the head is granted
  logic [VW-1:0] n_vis;       // FIFO entries from the head whose announcement is out
  logic          gnt_now;
  logic          cand_new;    // cand_seq_q and cand_cl_q hold the entry at rd_sel
  logic [SEQW-1:0] cand_seq_q;
  logic [CLW-1:0]  cand_cl_q;

  assign pop     = granted & mi_eob;
  assign pop_oh  = pop ? own_oh : '0;
  // A grant takes the entry at rd_sel: the head if it is not granted, else the
  // entry after the head when the head pops this cycle.
  assign gnt_now = cand_new && ((!granted && n_vis != '0) || (pop && n_vis > VW'(1)));

  always_ff @(posedge clk) begin
    cand_seq_q <= cand_seq;
    cand_cl_q  <= cand_cl;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
      cand_new <= 1'b0;
      n_vis   <= '0;
      rd_sel  <= '0;
      own_oh  <= '0;
      gnt_vld <= '0;
    end else begin
      granted <= gnt_now || (granted && !pop);
      cand_new <= !gnt_now;
      n_vis   <= n_vis + VW'(ann_seen) - VW'(pop);
      rd_sel  <= rd_sel + PW'(gnt_now);
      gnt_vld <= gnt_now ? (NPART'(1) << cand_cl_q) : '0;
      if (gnt_now)  own_oh <= NPART'(1) << cand_cl_q;
      else if (pop) own_oh <= '0;
    end
  end

  logic gclk;
  pob_cg u_cg_seq (.clk, .en(gnt_now), .rst, .scan_en, .gclk);
  always_ff @(posedge gclk) gnt_seq <= cand_seq_q;

  // assertions
  // The grant carries the seq of the FIFO head (second review, case 6).
  a_gnt_head: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (gnt_vld != '0) |-> (gnt_seq == head_seq))
    else $error("pob_hoo: grant seq %0d is not the FIFO head seq %0d", gnt_seq, head_seq);
endmodule
