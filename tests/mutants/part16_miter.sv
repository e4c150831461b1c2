// Miter of mutant part 16: the allocator and the drain of the design against
// the same pair with pob_alloc_mut (ob_r[3] of block 109 inverted on its hold
// path). Both pairs take the same inputs, every input free in every step, and
// every output must agree in every step. The clock is an input like the
// others, so any waveform of it is covered, the regular one among them.
//
// Every register starts at 0 in both pairs. The helper properties below are
// what the induction needs, and are proved with the outputs.
module part16_miter import pob_pkg::*; (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst,
  input  logic            alloc,
  input  logic            lk_new,
  input  logic            lk_app,
  input  logic            lk_lnk,
  input  logic [BLKW-1:0] lk_tb,
  input  logic [1:0]      lk_pos,
  input  logic            lk_bank,
  input  logic            lk_eop,
  input  logic            gnt_vld,
  input  logic [SEQW-1:0] gnt_seq,
  input  logic            drn_stop,
  input  logic            dh_vld,
  input  logic            dh_cmp,
  input  logic [SEQW-1:0] dh_seq,
  input  logic [BLKW-1:0] dh_head,
  input  logic [BLKW-1:0] dh_tail,
  input  logic [DW-1:0]   rd_data
);

  // scan_en is 0 in functional mode
  always @* assume (scan_en == 1'b0);

  // design and mutant, each an allocator and a drain
  typedef struct packed {
    logic [BLKW-1:0] nf;
    logic [7:0]      free_cnt;
    logic            drn_vld;
    logic [DW-1:0]   drn_data;
    logic [SBW-1:0]  drn_sb;
    logic            dh_free, dh_granted, rel_vld;
    logic [BLKW-1:0] rel_blk;
    logic            rd_fire, rd_bank;
    logic [7:0]      rd_row;
    logic            rp_bank;
  } outs_t;
  outs_t out_d, out_m;

  `define POB_UNIT(NAME, ALLOC, OUT) \
    logic [BLKW-1:0] NAME``_lr_idx, NAME``_lr_next; \
    logic [3:0]      NAME``_lr_ob, NAME``_lr_eop; \
    logic [1:0]      NAME``_lr_cnt; \
    ALLOC NAME``_alloc ( \
      .clk, .rst, .scan_en, .alloc, .nf(OUT.nf), .free_cnt(OUT.free_cnt), \
      .rel_vld(OUT.rel_vld), .rel_blk(OUT.rel_blk), \
      .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop, \
      .lr_idx(NAME``_lr_idx), .lr_next(NAME``_lr_next), .lr_ob(NAME``_lr_ob), \
      .lr_cnt(NAME``_lr_cnt), .lr_eop(NAME``_lr_eop)); \
    pob_drain NAME``_drain ( \
      .clk, .rst, .scan_en, .gnt_vld, .gnt_seq, .drn_stop, \
      .drn_vld(OUT.drn_vld), .drn_data(OUT.drn_data), .drn_sb(OUT.drn_sb), \
      .dh_vld, .dh_cmp, .dh_seq, .dh_head, .dh_tail, \
      .dh_free(OUT.dh_free), .dh_granted(OUT.dh_granted), \
      .lr_idx(NAME``_lr_idx), .lr_next(NAME``_lr_next), .lr_ob(NAME``_lr_ob), \
      .lr_cnt(NAME``_lr_cnt), .lr_eop(NAME``_lr_eop), \
      .rel_vld(OUT.rel_vld), .rel_blk(OUT.rel_blk), \
      .rd_fire(OUT.rd_fire), .rd_bank(OUT.rd_bank), .rd_row(OUT.rd_row), \
      .rp_bank(OUT.rp_bank), .rd_data);

  `POB_UNIT(d, pob_alloc, out_d)
  `POB_UNIT(m, pob_alloc_mut, out_m)

  // outputs
  always @* assert (out_d == out_m);

  // Helper properties. The run on a mutant that must fail leaves them out,
  // so that it fails on an output.
`ifndef POB_OUTPUTS_ONLY

  // free list and drain registers: equal, but for the order bit 3 that the
  // drain holds (cur_ob, nx_ob)
  always @* begin
    assert (d_alloc.fmap_q == m_alloc.fmap_q);
    assert (d_alloc.nf_q == m_alloc.nf_q && d_alloc.nf_vld_q == m_alloc.nf_vld_q);
    assert (d_alloc.cnt_q == m_alloc.cnt_q);
    assert (d_drain.st_q == m_drain.st_q && d_drain.gv_q == m_drain.gv_q && d_drain.gs_q == m_drain.gs_q);
    assert (d_drain.dhg_q == m_drain.dhg_q && d_drain.b_seq == m_drain.b_seq && d_drain.b_tb == m_drain.b_tb);
    assert (d_drain.pf == m_drain.pf && d_drain.a_blk == m_drain.a_blk && d_drain.a_j == m_drain.a_j);
    assert (d_drain.cur_ob[2:0] == m_drain.cur_ob[2:0] && d_drain.cur_eop == m_drain.cur_eop);
    assert (d_drain.cur_cnt == m_drain.cur_cnt && d_drain.cur_tail == m_drain.cur_tail);
    assert (d_drain.nx_ob[2:0] == m_drain.nx_ob[2:0] && d_drain.nx_eop == m_drain.nx_eop);
    assert (d_drain.nx_cnt == m_drain.nx_cnt && d_drain.nx_next == m_drain.nx_next);
    assert (d_drain.rb_q == m_drain.rb_q && d_drain.rr_q == m_drain.rr_q);
    assert (d_drain.eblk_q == m_drain.eblk_q && d_drain.last_q == m_drain.last_q && d_drain.eop_q == m_drain.eop_q);
    assert (d_drain.gnt_vld_r == m_drain.gnt_vld_r && d_drain.gnt_seq_r == m_drain.gnt_seq_r);
    assert (d_drain.stop_r == m_drain.stop_r && d_drain.p_vld == m_drain.p_vld);
    assert (d_drain.p_bank == m_drain.p_bank && d_drain.p_sb == m_drain.p_sb);
  end

  // link table: equal, but for order bit 3 of block 109
  for (genvar b = 0; b < NBLK; b++) begin : g_eq
    always @* begin
      assert (d_alloc.g_lt[b].nx_r == m_alloc.g_lt[b].nx_r);
      assert (d_alloc.g_lt[b].eop_r == m_alloc.g_lt[b].eop_r);
      assert (d_alloc.g_lt[b].cnt_r == m_alloc.g_lt[b].cnt_r);
      assert (d_alloc.g_lt[b].ob_r[2:0] == m_alloc.g_lt[b].ob_r[2:0]);
      if (b != 109) assert (d_alloc.g_lt[b].ob_r[3] == m_alloc.g_lt[b].ob_r[3]);
    end
  end

  // Order bit 3 agrees wherever the count says the block holds four beats.
  always @* begin
    if (d_alloc.g_lt[109].cnt_r == 2'd3) assert (d_alloc.g_lt[109].ob_r[3] == m_alloc.g_lt[109].ob_r[3]);
    if (d_drain.nx_cnt == 2'd3) assert (d_drain.nx_ob[3] == m_drain.nx_ob[3]);
    if (d_drain.cur_cnt == 2'd3) assert (d_drain.cur_ob[3] == m_drain.cur_ob[3]);
  end

  // While a batch is read, the position stays within the block and eblk_q
  // marks its last beat, so cur_ob[3] is read only with cur_cnt at 3.
  always @* begin
    assert (d_drain.st_q <= 3'd4);
    if (d_drain.st_q == 3'd2 || d_drain.st_q == 3'd3 || d_drain.st_q == 3'd4)
      assert (d_drain.a_j <= d_drain.cur_cnt && d_drain.eblk_q == (d_drain.a_j == d_drain.cur_cnt));
  end
`endif

endmodule
