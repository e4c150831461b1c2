module pob_ingress import pob_pkg::*; #(
  parameter int IW = (NB > 1) ? $clog2(NB) : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // cluster port
  input  logic                     gc_vld,
  input  logic [DW-1:0]            gc_data,
  input  logic [SBW-1:0]           gc_sb,
  // table view
  input  logic [NB-1:0][SEQW-1:0]  tab_seq,
  input  logic [NB-1:0]            tab_open,
  input  logic [NB-1:0]            ou_oh,
  // credit state
  input  logic                     out_g_nz,
  input  logic                     out_r_nz,
  input  logic                     trunc,
  output logic                     dec_g,
  output logic                     dec_r,
  // table updates
  output logic                     fin_vld,
  output logic [NB-1:0]            fin_oh,
  output logic                     h_eob,
  // to write stage W0
  output logic                     w_vld,
  output logic [IW-1:0]            w_idx,
  output logic                     w_eob,
  output logic                     w_eop,
  output logic [DW-1:0]            w_data,
  output logic                     i0_busy,   // a beat sits in I0
  // status pulses (registered)
  output logic                     sts_beat,
  output logic                     sts_drop,
  output logic                     sts_trunc
);

  // prefix OR, p[i] = |v[i:0]
  function automatic logic [NB-1:0] pre_or(input logic [NB-1:0] v);
    logic [NB-1:0] p;
    p = v;
    for (int sh = 1; sh < NB; sh = sh * 2) p = p | (p << sh);
    return p;
  endfunction

  // I0
  // the beat register loads only while a credit is outstanding, because a
  // beat without one is dropped whatever its sideband says
  logic           i0_vld_r;
  logic [DW-1:0]  i0_data;
  logic [SBW-1:0] i0_sb;
  always_ff @(posedge clk) i0_vld_r <= gc_vld;

  logic i0_en, i0_gclk;
  assign i0_en = out_g_nz | out_r_nz;
  pob_cg u_cg_i0 (.clk(clk), .en(i0_en), .rst(rst), .scan_en(scan_en), .gclk(i0_gclk));
  always_ff @(posedge i0_gclk) begin
    i0_data <= gc_data;
    i0_sb   <= gc_sb;
  end

  logic v;
  assign v       = i0_vld_r & ~rst;
  assign i0_busy = v;

  // I1
  logic [SEQW-1:0] seq;
  logic            eob, eop;
  assign seq = i0_sb[SEQW-1:0];
  assign eop = i0_sb[SEQW];
  assign eob = i0_sb[SEQW+1];

  logic [NB-1:0] match;
  logic          hit, is_h, ok, acc, disc, wr;
  always_comb begin
    for (int i = 0; i < NB; i++) match[i] = tab_open[i] & (tab_seq[i] == seq);
  end
  assign hit  = |match;

  // oldest open entry of the seq
  // a repeated assignment can leave several entries of one seq open, and the
  // beat joins the first at or after ou in ring order. ou comes first in that
  // order, so the class is the match at ou alone.
  logic [NB-1:0] m_hi, p_hi, p_all, sel;
  always_comb begin
    m_hi  = match & pre_or(ou_oh);
    p_hi  = pre_or(m_hi);
    p_all = pre_or(match);
    if (p_hi[NB-1]) sel = m_hi & ~(p_hi << 1);
    else            sel = match & ~(p_all << 1);
  end
  assign is_h = |(match & ou_oh);
  assign ok   = is_h ? out_r_nz : out_g_nz;
  assign acc  = v & hit & ok;
  assign disc = acc & trunc & is_h & ~eob;
  assign wr   = acc & ~disc;

  // credit returns
  // a beat for no open entry still returns a general credit
  assign dec_r = acc & is_h;
  assign dec_g = (acc & ~is_h) | (v & ~hit & out_g_nz);

  assign fin_vld = wr & eob;
  assign fin_oh  = sel;
  assign h_eob   = wr & eob & is_h;

  // entry index
  always_comb begin
    w_idx = '0;
    for (int i = 0; i < NB; i++) if (sel[i]) w_idx = w_idx | IW'(i);
  end
  assign w_vld  = wr;
  assign w_eob  = eob;
  assign w_eop  = eop;
  assign w_data = i0_data;

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_beat  <= 1'b0;
      sts_drop  <= 1'b0;
      sts_trunc <= 1'b0;
    end else begin
      sts_beat  <= v;
      sts_drop  <= v & ~acc;
      sts_trunc <= disc;
    end
  end

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);

  // the oldest match by a walk of the ring from ou
  function automatic logic [NB-1:0] ring_first(input logic [NB-1:0] m, input logic [NB-1:0] start);
    logic [NB-1:0] f;
    int s, k;
    bit found;
    s = 0;
    for (int i = NB - 1; i >= 0; i--) if (start[i]) s = i;
    f = '0;
    found = 1'b0;
    for (int j = 0; j < NB; j++) begin
      k = (s + j) % NB;
      if (!found && m[k]) begin
        f[k] = 1'b1;
        found = 1'b1;
      end
    end
    return f;
  endfunction

  a_oldest_match: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    v |-> (sel == ring_first(match, ou_oh)))
    else $error("pob_ingress: seq %0d joins entry %0d, not the oldest open one", seq, w_idx);

endmodule
