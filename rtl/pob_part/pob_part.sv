module pob_part import pob_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [S-1:0]      scan_in,
  output logic [S-1:0]      scan_out,
  input  logic              gc_vld,
  input  logic [DW-1:0]     gc_data,
  input  logic [SBW-1:0]    gc_sb,
  output logic [1:0]        gc_crd,
  input  logic              ann_vld,
  input  logic [SEQW-1:0]   ann_seq,
  input  logic              gnt_vld,
  input  logic [SEQW-1:0]   gnt_seq,
  output logic              drn_vld,
  output logic [DW-1:0]     drn_data,
  output logic [SBW-1:0]    drn_sb,
  input  logic              drn_stop,
  input  logic              cfg_en,
  input  logic [RSVW-1:0]   cfg_rsv,
  output logic              sts_beat,
  output logic              sts_drop,
  output logic              sts_trunc
);

  localparam int IW = (NB > 1) ? $clog2(NB) : 1;

  // scan chains are stitched in layout
  assign scan_out = '0;
  logic unused_scan;
  assign unused_scan = ^scan_in;

  // reset station
  logic rst;
  always_ff @(posedge clk) rst <= ~rst_n;

  // nets
  logic [NB-1:0][SEQW-1:0] tab_seq;
  logic [NB-1:0]           tab_open, ou_oh, fin_oh;
  logic                    h_vld, h_is_dh, fin_vld, h_eob;
  logic                    out_g_nz, out_r_nz, trunc, dec_g, dec_r, i0_busy;
  logic                    w_vld, w_eob, w_eop;
  logic [IW-1:0]           w_idx;
  logic [DW-1:0]           w_data;
  logic [1:0]              pend;
  logic [IW-1:0]           tr_idx, tw_idx;
  logic [BLKW-1:0]         tr_tb, tw_tb, tw_hd;
  logic [1:0]              tr_u0, tr_u1, tw_u0, tw_u1;
  logic                    tr_has, tw_vld, tw_eob;
  logic [BLKW-1:0]         nf, lk_tb, lr_idx, lr_next, rel_blk;
  logic                    alloc, lk_new, lk_app, lk_lnk, lk_bank, lk_eop;
  logic [1:0]              lk_pos, lr_cnt;
  logic [3:0]              lr_ob, lr_eop;
  logic [7:0]              free_cnt;
  logic                    rel_vld;
  logic                    dh_vld, dh_cmp, dh_free, dh_granted;
  logic [SEQW-1:0]         dh_seq;
  logic [BLKW-1:0]         dh_head, dh_tail;
  logic                    rd_fire, rd_bank, rp_bank, wr_en, wr_bank;
  logic [7:0]              rd_row, wr_row;
  logic [DW-1:0]           rd_data, wr_data;
  logic [7:0]              b0_addr, b1_addr;
  logic                    b0_ce, b0_we, b1_ce, b1_we;
  logic [127:0]            wd_lo, wd_hi, b0_lo_rd, b0_hi_rd, b1_lo_rd, b1_hi_rd;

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

  pob_btab #(.IW(IW)) u_btab (
    .clk, .rst, .scan_en,
    .ann_vld, .ann_seq,
    .tab_seq, .tab_open, .ou_oh, .h_vld, .h_is_dh,
    .i1_vld(i0_busy), .fin_vld, .fin_oh, .h_eob,
    .tr_idx, .tr_tb, .tr_u0, .tr_u1, .tr_has,
    .tw_vld, .tw_idx, .tw_tb, .tw_u0, .tw_u1, .tw_hd, .tw_eob,
    .dh_vld, .dh_cmp, .dh_seq, .dh_head, .dh_tail, .dh_free
  );

  pob_alloc u_alloc (
    .clk, .rst, .scan_en,
    .alloc, .nf, .free_cnt,
    .rel_vld, .rel_blk,
    .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop,
    .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop
  );

  // gc_crd is cleared one edge ahead of the partition's reset, so that it
  // reads 0 from the first reset edge
  pob_credit u_credit (
    .clk, .rst, .rst_early(!rst_n),
    .cfg_en, .cfg_rsv, .gc_crd,
    .free_cnt, .pend, .i0_busy,
    .dec_g, .dec_r, .out_g_nz, .out_r_nz,
    .h_vld, .h_is_dh, .dh_granted, .h_eob, .dh_done(dh_free), .trunc
  );

  pob_drain u_drain (
    .clk, .rst, .scan_en,
    .gnt_vld, .gnt_seq, .drn_stop,
    .drn_vld, .drn_data, .drn_sb,
    .dh_vld, .dh_cmp, .dh_seq, .dh_head, .dh_tail, .dh_free, .dh_granted,
    .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop,
    .rel_vld, .rel_blk,
    .rd_fire, .rd_bank, .rd_row, .rp_bank, .rd_data
  );

  pob_store u_store (
    .clk, .rst,
    .rd_fire, .rd_bank, .rd_row, .rp_bank, .rd_data,
    .wr_en, .wr_bank, .wr_row, .wr_data,
    .b0_addr, .b0_ce, .b0_we, .b1_addr, .b1_ce, .b1_we, .wd_lo, .wd_hi,
    .b0_lo_rd, .b0_hi_rd, .b1_lo_rd, .b1_hi_rd
  );

  // SRAMs
  // the macros are placed at this level, so that the floorplan finds them by name
  fakeram_256x128 u_b0_lo (.clk(clk), .ce_in(b0_ce), .we_in(b0_we), .addr_in(b0_addr),
                           .wd_in(wd_lo), .rd_out(b0_lo_rd));
  fakeram_256x128 u_b0_hi (.clk(clk), .ce_in(b0_ce), .we_in(b0_we), .addr_in(b0_addr),
                           .wd_in(wd_hi), .rd_out(b0_hi_rd));
  fakeram_256x128 u_b1_lo (.clk(clk), .ce_in(b1_ce), .we_in(b1_we), .addr_in(b1_addr),
                           .wd_in(wd_lo), .rd_out(b1_lo_rd));
  fakeram_256x128 u_b1_hi (.clk(clk), .ce_in(b1_ce), .we_in(b1_we), .addr_in(b1_addr),
                           .wd_in(wd_hi), .rd_out(b1_hi_rd));

endmodule
