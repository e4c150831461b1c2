module pob_btab import pob_pkg::*; #(
  parameter int IW = (NB > 1) ? $clog2(NB) : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // announcement port (registered here)
  input  logic                     ann_vld,
  input  logic [SEQW-1:0]          ann_seq,
  // CAM view for ingress I1
  output logic [NB-1:0][SEQW-1:0]  tab_seq,
  output logic [NB-1:0]            tab_open,
  output logic [NB-1:0]            ou_oh,     // oldest unfinished, one-hot
  output logic                     h_vld,     // an oldest unfinished batch exists
  output logic                     h_is_dh,   // and it is the drain head
  // from ingress I1
  input  logic                     i1_vld,    // a beat is in ingress I1
  input  logic                     fin_vld,   // an EOB beat is accepted
  input  logic [NB-1:0]            fin_oh,    // its entry
  input  logic                     h_eob,     // and that entry is ou
  // read port of write stage W0
  input  logic [IW-1:0]            tr_idx,
  output logic [BLKW-1:0]          tr_tb,
  output logic [1:0]               tr_u0,
  output logic [1:0]               tr_u1,
  output logic                     tr_has,
  // write port of write stage W1
  input  logic                     tw_vld,
  input  logic [IW-1:0]            tw_idx,
  input  logic [BLKW-1:0]          tw_tb,
  input  logic [1:0]               tw_u0,
  input  logic [1:0]               tw_u1,
  input  logic [BLKW-1:0]          tw_hd,     // head, taken when the entry has no block
  input  logic                     tw_eob,
  // drain head
  output logic                     dh_vld,
  output logic                     dh_cmp,
  output logic [SEQW-1:0]          dh_seq,
  output logic [BLKW-1:0]          dh_head,
  output logic [BLKW-1:0]          dh_tail,
  input  logic                     dh_free    // its EOB beat leaves the drain
);

  // announcement port
  logic            ann_vld_r;
  logic [SEQW-1:0] ann_seq_r;
  always_ff @(posedge clk) begin
    ann_vld_r <= ann_vld;
    ann_seq_r <= ann_seq;
  end
  logic ann;
  assign ann = ann_vld_r & ~rst;

  // state
  logic [NB-1:0]            vld_q, fin_q, cmp_q, has_q;
  logic [NB-1:0][SEQW-1:0]  seq_q;
  logic [NB-1:0][BLKW-1:0]  hd_q, tb_q;
  logic [NB-1:0][1:0]       u0_q, u1_q;
  logic [IW-1:0]            at_q, dh_q, ou_q;
  logic [NB-1:0]            ou_oh_q;    // ou, one-hot
  logic [NB-1:0]            gt_q;       // entries after ou: gt_q[i] = (i > ou)

  function automatic logic [IW-1:0] inc(input logic [IW-1:0] p);
    return (p == IW'(NB - 1)) ? '0 : p + IW'(1);
  endfunction

  // prefix OR, p[i] = |v[i:0]
  function automatic logic [NB-1:0] pre_or(input logic [NB-1:0] v);
    logic [NB-1:0] p;
    p = v;
    for (int sh = 1; sh < NB; sh = sh * 2) p = p | (p << sh);
    return p;
  endfunction

  // decoders
  logic [NB-1:0] at_oh, dh_oh, tw_oh;
  always_comb begin
    for (int i = 0; i < NB; i++) begin
      at_oh[i] = (at_q == IW'(i));
      dh_oh[i] = (dh_q == IW'(i));
      tw_oh[i] = (tw_idx == IW'(i));
    end
  end

  // next oldest unfinished entry
  // it is found ahead of the EOB of ou, because a back-to-back beat is classed
  // by it on the next edge. ou is kept one-hot and as a thermometer to make
  // the search an AND, a prefix OR and a choice.
  logic [NB-1:0] cand, c_hi, p_hi, p_all, at_gt, nx_oh, nx_gt;
  logic [IW-1:0] nx_bin;
  always_comb begin
    cand  = vld_q & ~fin_q & ~ou_oh_q;
    c_hi  = cand & gt_q;
    p_hi  = pre_or(c_hi);
    p_all = pre_or(cand);
    for (int i = 0; i < NB; i++) at_gt[i] = (IW'(i) > at_q);
    if (p_hi[NB-1]) begin
      nx_oh = c_hi & ~(p_hi << 1);
      nx_gt = p_hi << 1;
    end else if (p_all[NB-1]) begin
      nx_oh = cand & ~(p_all << 1);
      nx_gt = p_all << 1;
    end else begin
      nx_oh = at_oh;
      nx_gt = at_gt;
    end
    nx_bin = '0;
    for (int i = 0; i < NB; i++) if (nx_oh[i]) nx_bin = nx_bin | IW'(i);
  end
  assign ou_oh = ou_oh_q;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      at_q <= '0;
      dh_q <= '0;
      ou_q <= '0;
      ou_oh_q <= NB'(1);
      gt_q    <= ~NB'(1);
    end else begin
      if (ann)     at_q <= inc(at_q);
      if (dh_free) dh_q <= inc(dh_q);
      if (h_eob) begin
        ou_q    <= nx_bin;
        ou_oh_q <= nx_oh;
        gt_q    <= nx_gt;
      end
    end
  end

  // state bits
  // any beat in I1 opens the gate, not only a hit, to keep the CAM off the enable
  logic st_en, st_gclk;
  assign st_en = ann | i1_vld | tw_vld | dh_free;
  pob_cg u_cg_st (.clk(clk), .en(st_en), .rst(rst), .scan_en(scan_en), .gclk(st_gclk));
  always_ff @(posedge st_gclk) begin
    if (rst) begin
      vld_q <= '0;
      fin_q <= '0;
      cmp_q <= '0;
      has_q <= '0;
    end else begin
      for (int i = 0; i < NB; i++) begin
        if (ann && at_oh[i]) begin
          vld_q[i] <= 1'b1;
          fin_q[i] <= 1'b0;
          cmp_q[i] <= 1'b0;
          has_q[i] <= 1'b0;
        end else begin
          if (dh_free && dh_oh[i])           vld_q[i] <= 1'b0;
          if (fin_vld && fin_oh[i])          fin_q[i] <= 1'b1;
          if (tw_vld && tw_oh[i])            has_q[i] <= 1'b1;
          if (tw_vld && tw_oh[i] && tw_eob)  cmp_q[i] <= 1'b1;
        end
      end
    end
  end

  // entry fields
  // no reset, because has and vld tell which fields hold
  for (genvar i = 0; i < NB; i++) begin : g_ent
    logic            en_sq, en_hd, en_tl, g_sq, g_hd, g_tl;
    logic [SEQW-1:0] sq_r;
    logic [BLKW-1:0] hd_r, tb_r;
    logic [1:0]      u0_r, u1_r;
    assign en_sq = ann & at_oh[i];
    assign en_tl = tw_vld & tw_oh[i];
    assign en_hd = en_tl & ~has_q[i];
    pob_cg u_cg_sq (.clk(clk), .en(en_sq), .rst(rst), .scan_en(scan_en), .gclk(g_sq));
    pob_cg u_cg_hd (.clk(clk), .en(en_hd), .rst(rst), .scan_en(scan_en), .gclk(g_hd));
    pob_cg u_cg_tl (.clk(clk), .en(en_tl), .rst(rst), .scan_en(scan_en), .gclk(g_tl));
    always_ff @(posedge g_sq) sq_r <= ann_seq_r;
    always_ff @(posedge g_hd) hd_r <= tw_hd;
    always_ff @(posedge g_tl) begin
      tb_r <= tw_tb;
      u0_r <= tw_u0;
      u1_r <= tw_u1;
    end
    assign seq_q[i] = sq_r;
    assign hd_q[i]  = hd_r;
    assign tb_q[i]  = tb_r;
    assign u0_q[i]  = u0_r;
    assign u1_q[i]  = u1_r;
  end

  // views
  assign tab_seq  = seq_q;
  assign tab_open = vld_q & ~fin_q;
  assign h_vld    = vld_q[ou_q] & ~fin_q[ou_q];
  assign h_is_dh  = (ou_q == dh_q);

  assign tr_tb  = tb_q[tr_idx];
  assign tr_u0  = u0_q[tr_idx];
  assign tr_u1  = u1_q[tr_idx];
  assign tr_has = has_q[tr_idx];

  assign dh_vld  = vld_q[dh_q];
  assign dh_cmp  = cmp_q[dh_q];
  assign dh_seq  = seq_q[dh_q];
  assign dh_head = hd_q[dh_q];
  assign dh_tail = tb_q[dh_q];

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    ann |-> !vld_q[at_q])
    else $error("pob_btab: announcement into a full table");
  a_free_done: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    dh_free |-> (vld_q[dh_q] && cmp_q[dh_q]))
    else $error("pob_btab: drain frees an entry that is not complete");
  a_write_open: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    tw_vld |-> (vld_q[tw_idx] && !cmp_q[tw_idx]))
    else $error("pob_btab: write to an entry that is not open");
  a_fin_in_i1: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    fin_vld |-> i1_vld)
    else $error("pob_btab: fin set with no beat in I1");
  a_ou_forms: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    $onehot(ou_oh_q) && ou_oh_q[ou_q] && (gt_q == (pre_or(ou_oh_q) << 1)))
    else $error("pob_btab: forms of ou disagree");
  a_reset_reached: assert property (@(posedge clk) disable iff (chk !== 1'b1)
    $fell(rst) |-> (vld_q == '0 && fin_q == '0 && cmp_q == '0 && has_q == '0))
    else $error("pob_btab: reset did not reach the state bits");

endmodule
