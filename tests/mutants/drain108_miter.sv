// Miter of final mutant 108: the final revision's pob_drain beside
// pob_drain_mut, in which the branches of the cursor below the block that W1
// opens write a_j with bit 2 at 0. Both copies take the same inputs, every
// input free in every step, and every output must agree in every step. The
// clock is an input like the others.
//
// Two rules of the write stage are assumed, as the drain's own assertions
// a_append_here and a_first_opens state them: W1 appends to the cursor's
// block only at the position after its count, and the first beat of the
// batch opens a block. Every register starts at 0 in both copies. The
// helper properties below are what the induction needs, and are proved with
// the outputs.
module drain108_miter import pob_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            gnt_vld,
  input  logic [SEQW-1:0] gnt_seq,
  input  logic            drn_stop,
  input  logic            dh_vld,
  input  logic            dh_cmp,
  input  logic            dh_has,
  input  logic [SEQW-1:0] dh_seq,
  input  logic [BLKW-1:0] dh_head,
  input  logic [BLKW-1:0] dh_tail,
  input  logic            w1_head,
  input  logic            w1_new,
  input  logic [1:0]      w1_pos,
  input  logic            w1_bank,
  input  logic [7:0]      w1_row,
  input  logic            w1_eob,
  input  logic            w1_eop,
  input  logic [DW-1:0]   w1_data,
  input  logic [BLKW-1:0] lr_next,
  input  logic [3:0]      lr_ob,
  input  logic [1:0]      lr_cnt,
  input  logic [3:0]      lr_eop,
  input  logic [BLKW-1:0] lc_next,
  input  logic [3:0]      lc_ob,
  input  logic [1:0]      lc_cnt,
  input  logic [3:0]      lc_eop,
  input  logic [DW-1:0]   rd_data
);

  // scan_en is 0 in functional mode
  always @* assume (scan_en == 1'b0);

  typedef struct packed {
    logic            drn_vld;
    logic [DW-1:0]   drn_data;
    logic [SBW-1:0]  drn_sb;
    logic            dh_free;
    logic [BLKW-1:0] lr_idx, lc_idx;
    logic            rel_vld;
    logic [BLKW-1:0] rel_blk;
    logic            rel2_vld;
    logic [BLKW-1:0] rel2_blk;
    logic            rd_fire, rd_bank;
    logic [7:0]      rd_row;
    logic            rp_bank;
  } outs_t;
  outs_t out_d, out_m;

  `define POB_DRAIN(MODULE, NAME, OUT) \
    MODULE NAME ( \
      .clk, .rst, .scan_en, .gnt_vld, .gnt_seq, .drn_stop, \
      .drn_vld(OUT.drn_vld), .drn_data(OUT.drn_data), .drn_sb(OUT.drn_sb), \
      .dh_vld, .dh_cmp, .dh_has, .dh_seq, .dh_head, .dh_tail, .dh_free(OUT.dh_free), \
      .w1_head, .w1_new, .w1_pos, .w1_bank, .w1_row, .w1_eob, .w1_eop, .w1_data, \
      .lr_idx(OUT.lr_idx), .lr_next, .lr_ob, .lr_cnt, .lr_eop, \
      .lc_idx(OUT.lc_idx), .lc_next, .lc_ob, .lc_cnt, .lc_eop, \
      .rel_vld(OUT.rel_vld), .rel_blk(OUT.rel_blk), .rel2_vld(OUT.rel2_vld), .rel2_blk(OUT.rel2_blk), \
      .rd_fire(OUT.rd_fire), .rd_bank(OUT.rd_bank), .rd_row(OUT.rd_row), .rp_bank(OUT.rp_bank), .rd_data);

  `POB_DRAIN(pob_drain, d_drain, out_d)
  `POB_DRAIN(pob_drain_mut, m_drain, out_m)

  // rules of the write stage
  always @* begin
    if (d_drain.w_cur && !w1_new) assume ({1'b0, w1_pos} == {1'b0, d_drain.cur_cnt} + 3'd1);
    if (d_drain.first || (d_drain.run && w1_head && !d_drain.cb)) assume (w1_new);
  end

  // outputs
  always @* assert (out_d == out_m);

`ifndef POB_OUTPUTS_ONLY
  // every register agrees but a_j, whose bit 2 the mutant holds at 0
  always @* begin
    assert (d_drain.gnt_vld_r == m_drain.gnt_vld_r && d_drain.gnt_seq_r == m_drain.gnt_seq_r);
    assert (d_drain.stop_r == m_drain.stop_r && d_drain.st_q == m_drain.st_q);
    assert (d_drain.gv_q == m_drain.gv_q && d_drain.gs_q == m_drain.gs_q);
    assert (d_drain.b_seq == m_drain.b_seq && d_drain.b_tb == m_drain.b_tb && d_drain.b_cmp == m_drain.b_cmp);
    assert (d_drain.cb == m_drain.cb && d_drain.rv == m_drain.rv && d_drain.a_blk == m_drain.a_blk);
    assert (d_drain.cur_ob == m_drain.cur_ob && d_drain.cur_eop == m_drain.cur_eop && d_drain.cur_cnt == m_drain.cur_cnt);
    assert (d_drain.pf == m_drain.pf && d_drain.nx_next == m_drain.nx_next);
    assert (d_drain.nx_ob == m_drain.nx_ob && d_drain.nx_eop == m_drain.nx_eop && d_drain.nx_cnt == m_drain.nx_cnt);
    assert (d_drain.rb_q == m_drain.rb_q && d_drain.rr_q == m_drain.rr_q);
    assert (d_drain.rel_vld == m_drain.rel_vld && d_drain.rel2_vld == m_drain.rel2_vld);
    assert (d_drain.rel_blk == m_drain.rel_blk && d_drain.rel2_blk == m_drain.rel2_blk);
    assert (d_drain.p_vld == m_drain.p_vld && d_drain.p_byp == m_drain.p_byp && d_drain.p_bank == m_drain.p_bank);
    assert (d_drain.p_sb == m_drain.p_sb && d_drain.byp_q == m_drain.byp_q);
    assert (m_drain.a_j == {1'b0, d_drain.a_j[1:0]});
  end

  // Position 4 is reached only past the last beat of a full block, with
  // nothing stored to read, so the compares that bit 2 feeds are read only
  // where both copies give the same result. An empty cursor stands at 0,
  // and a cursor that has caught up with W1 stands one past the count of
  // its open block.
  always @* begin
    assert (d_drain.st_q <= 3'd4);
    if (d_drain.a_j[2]) assert (d_drain.a_j == 3'd4 && d_drain.cur_cnt == 2'd3 && !d_drain.rv);
    if (!d_drain.cb) assert (d_drain.a_j == 3'd0 && !d_drain.rv);
    if (d_drain.st_q == 3'd2) assert (d_drain.cb && d_drain.rv);
    if (d_drain.run && d_drain.cb && !d_drain.rv)
      assert (!d_drain.cur_cl && d_drain.a_j == {1'b0, d_drain.cur_cnt} + 3'd1);
  end
`endif

endmodule
