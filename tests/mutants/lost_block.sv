// Lost-block proof of top mutants 23 and 100: the ingress, the write stage,
// the credit manager and the allocator of one partition, the allocator being
// the mutant's copy (POB_LOST names its lost block, POB_LOST_FROM the first
// of a run of them) or the design's. The table and the drain are cut out,
// their outputs free inputs, and so are the cluster port and the
// configuration ports. The store and its four SRAMs go too, because their
// read data reaches only the drain port and no control.
//
// Two rules of the cut-out units are assumed, and stay in words:
// - the drain releases only a block that was handed out and not released
//   since, so never a free block, nf or the lost block (project
//   specification, section Store, allocator and drain);
// - the EOB beat of a truncated batch opens no block (project
//   specification, section Reserve and truncation (base revision)).
module lost_block import pob_pkg::*; #(
  parameter int IW = (NB > 1) ? $clog2(NB) : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  // cluster and configuration ports
  input  logic                    gc_vld,
  input  logic [DW-1:0]           gc_data,
  input  logic [SBW-1:0]          gc_sb,
  input  logic                    cfg_en,
  input  logic [RSVW-1:0]         cfg_rsv,
  // table
  input  logic [NB-1:0][SEQW-1:0] tab_seq,
  input  logic [NB-1:0]           tab_open,
  input  logic [NB-1:0]           ou_oh,
  input  logic                    h_vld,
  input  logic                    h_is_dh,
  input  logic [BLKW-1:0]         tr_tb,
  input  logic [1:0]              tr_u0,
  input  logic [1:0]              tr_u1,
  input  logic                    tr_has,
  // drain
  input  logic                    dh_granted,
  input  logic                    dh_done,
  input  logic                    rel_vld,
  input  logic [BLKW-1:0]         rel_blk,
  input  logic                    rd_fire,
  input  logic                    rd_bank,
  input  logic [BLKW-1:0]         lr_idx
);

  always @* assume (scan_en == 1'b0);

  // the partition starts in reset
  logic seen_q;
  always_ff @(posedge clk) seen_q <= seen_q | rst;
  always @* if (!seen_q) assume (rst);

  // nets
  logic              out_g_nz, out_r_nz, trunc, dec_g, dec_r, i0_busy;
  logic              fin_vld, h_eob, w_vld, w_eob, w_eop;
  logic [NB-1:0]     fin_oh;
  logic [IW-1:0]     w_idx, tr_idx, tw_idx;
  logic [DW-1:0]     w_data, wr_data;
  logic [1:0]        pend, gc_crd, tw_u0, tw_u1, lk_pos, lr_cnt;
  logic              tw_vld, tw_eob, alloc, lk_new, lk_app, lk_lnk, lk_bank, lk_eop;
  logic [BLKW-1:0]   tw_tb, tw_hd, nf, lk_tb, lr_next;
  logic              wr_en, wr_bank, sts_beat, sts_drop, sts_trunc;
  logic [7:0]        wr_row, free_cnt;
  logic [3:0]        lr_ob, lr_eop;

  // units
  pob_ingress #(.IW(IW)) u_ingress (
    .clk, .rst, .scan_en,
    .gc_vld, .gc_data, .gc_sb,
    .tab_seq, .tab_open, .ou_oh,
    .out_g_nz, .out_r_nz, .trunc, .dec_g, .dec_r,
    .fin_vld, .fin_oh, .h_eob,
    .w_vld, .w_idx, .w_eob, .w_eop, .w_data, .i0_busy,
    .sts_beat, .sts_drop, .sts_trunc
  );

  pob_wstage #(.IW(IW)) u_wstage (
    .clk, .rst, .scan_en,
    .i_vld(w_vld), .i_idx(w_idx), .i_eob(w_eob), .i_eop(w_eop), .i_data(w_data),
    .pend,
    .tr_idx, .tr_tb, .tr_u0, .tr_u1, .tr_has,
    .tw_vld, .tw_idx, .tw_tb, .tw_u0, .tw_u1, .tw_hd, .tw_eob,
    .nf, .alloc, .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop,
    .rd_fire, .rd_bank,
    .wr_en, .wr_bank, .wr_row, .wr_data
  );

`ifdef POB_LOST
  pob_alloc_mut u_alloc (
`elsif POB_LOST_FROM
  pob_alloc_mut u_alloc (
`else
  pob_alloc u_alloc (
`endif
    .clk, .rst, .scan_en,
    .alloc, .nf, .free_cnt,
    .rel_vld, .rel_blk,
    .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop,
    .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop
  );

  pob_credit u_credit (
    .clk, .rst, .rst_early(rst),
    .cfg_en, .cfg_rsv, .gc_crd,
    .free_cnt, .pend, .i0_busy,
    .dec_g, .dec_r, .out_g_nz, .out_r_nz,
    .h_vld, .h_is_dh, .dh_granted, .h_eob, .dh_done, .trunc
  );

  // lost block
  // it counts in free_cnt as if it were in the bitmap
`ifdef POB_LOST
  localparam logic [NBLK-1:0] LOST = NBLK'(1) << `POB_LOST;
  localparam int NLOST = 1;
`elsif POB_LOST_FROM
  localparam logic [NBLK-1:0] LOST = '1 << `POB_LOST_FROM;
  localparam int NLOST = NBLK - `POB_LOST_FROM;
`else
  localparam logic [NBLK-1:0] LOST = '0;
  localparam int NLOST = 0;
`endif
  logic [NBLK-1:0] counted;
  assign counted = u_alloc.fmap_q | LOST;

  // release rule
  always @* if (!rst && rel_vld)
    assume (!counted[rel_blk] && !(u_alloc.nf_vld_q && nf == rel_blk));

  // EOB beat of a truncated batch in W0 and W1
  logic teob0_q, teob1_q;
  always_ff @(posedge clk) begin
    if (rst) begin
      teob0_q <= 1'b0;
      teob1_q <= 1'b0;
    end else begin
      teob0_q <= h_eob & trunc;
      teob1_q <= teob0_q;
    end
  end

  // tail-block rule
  always @* if (!rst && teob1_q) assume (!alloc);

  // claim
  // the mutant's copy drops its assertions, so the design's is restated
  always @* if (seen_q && !rst) a_alloc_has_block: assert (!alloc || u_alloc.nf_vld_q);
`ifdef POB_LOST
`elsif POB_LOST_FROM
`else
  always @* if (seen_q && !rst) a_spare: assert (!alloc || free_cnt >= 8'd2);
`endif

  // Helper properties. A failing run leaves them out, so that it fails on
  // the claim.
`ifndef POB_CLAIM_ONLY
  logic signed [9:0] fpgr;
  assign fpgr = u_credit.fpgr;

  // credit accounting
  // every credit and staged beat has a free block behind it, and one more
  // stays outside truncation
  always @* if (seen_q) begin
    assert (u_credit.out_g <= 5'(CRD_GEN) && u_credit.out_r <= 5'(CRD_RSV));
    assert (!u_credit.trunc_q || u_credit.out_r <= 5'd1);
    assert (fpgr >= 10'sd0);
    if (!(u_credit.trunc_q && u_credit.out_r == 5'd1) && !teob0_q && !teob1_q)
      assert (fpgr >= 10'sd1);
    assert (!teob0_q || (u_wstage.w0_vld && !u_credit.trunc_q));
    assert (!teob1_q || (u_wstage.w1_vld && !u_credit.trunc_q));
  end

  // free list
  // Free blocks, the lost one included, counted over the ranges of a binary
  // tree (16 ranges of 8 blocks up to the whole list) and updated by the
  // same releases and takes as the bitmap. Each node equals the sum of the
  // two below it, which the solver proves one node at a time, while a count
  // of the whole bitmap in one step defeats it.
  localparam int NLVL = 5;
  logic [NLVL-1:0][15:0][7:0] node_q;
  always_ff @(posedge clk) begin
    for (int l = 0; l < NLVL; l++) begin
      for (int i = 0; i < (16 >> l); i++) begin
        if (rst) node_q[l][i] <= 8'(8 << l);
        else     node_q[l][i] <= node_q[l][i] + 8'(rel_vld && 32'(rel_blk >> (3 + l)) == i)
                                              - 8'(u_alloc.take && 32'(u_alloc.ff >> (3 + l)) == i);
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_leaf
    always @* if (seen_q) assert (node_q[0][i] == 8'($countones(counted[8*i +: 8])));
  end
  for (genvar l = 1; l < NLVL; l++) begin : g_level
    for (genvar i = 0; i < (16 >> l); i++) begin : g_node
      always @* if (seen_q) assert (node_q[l][i] == node_q[l-1][2*i] + node_q[l-1][2*i+1]);
    end
  end

  always @* if (seen_q) begin
    assert (u_alloc.cnt_q == node_q[NLVL-1][0] + 8'(u_alloc.nf_vld_q));
    assert (!u_alloc.nf_vld_q || !counted[u_alloc.nf_q]);
    // nf is empty only after reset, or when the search found nothing with
    // one release at most since, and then W1 holds no beat that allocates
    if (!u_alloc.nf_vld_q && !(u_alloc.fmap_q == '1 && pend == 2'd0))
      assert (u_alloc.cnt_q <= 8'(NLOST + 1) && (!u_wstage.w1_vld || teob1_q));
`ifdef POB_HOLD_ZERO
    // the bitmap holds the lost block only until its first load after reset
    assert (!u_alloc.fmap_q[`POB_LOST] || (u_alloc.fmap_q == '1 && !u_alloc.nf_vld_q));
`endif
  end
`endif

endmodule
