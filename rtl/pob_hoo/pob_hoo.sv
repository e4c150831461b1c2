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
  // the 128:1 read of the entry at rd_sel has a cycle of its own, and a grant
  // waits for cand_new. Grants are at least five cycles apart, so the wait
  // does not act in normal operation.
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
  a_gnt_head: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (gnt_vld != '0) |-> (gnt_seq == head_seq))
    else $error("pob_hoo: grant seq %0d is not the FIFO head seq %0d", gnt_seq, head_seq);
endmodule
