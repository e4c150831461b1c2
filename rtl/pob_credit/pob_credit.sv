// Credit manager: general and reserved credits, reserve floor, truncation.
// Project specification, sections 5.2 to 5.4 and pob_credit.
//
// avail = free - out_g - out_r - 1 - pend is the number of free blocks that
// back no credit. pend counts the beats in the write stage (W0, W1), which
// hold neither a credit nor yet a block; each may open one. Every cycle, with
// cfg_en at 1:
//   reserved: out_r < CRD_RSV and avail >= 1;
//   general:  out_g < CRD_GEN and, after both pulses, avail >= R + CRD_RSV - out_r,
//             which reduces to free - pend - out_g >= R + CRD_RSV + 2.
// Counts are those at the start of the cycle; returns of the same cycle count
// from the next (conservative).
//
// Truncation of the oldest unfinished batch H starts when H is the drain head
// and holds the grant, avail <= 0, out_r = 0, and no beat is in I0, W0 or W1.
// While it lasts, one reserved credit at a time goes out, backed by the kept
// block; ingress discards H's beats but its EOB. H's EOB ends it; the kept
// block may then be in use until H has drained (kept_q).
module pob_credit import pob_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  // configuration ports (registered here)
  input  logic            cfg_en,
  input  logic [RSVW-1:0] cfg_rsv,
  // credit pulses (registered outputs)
  output logic [1:0]      gc_crd,
  // store state
  input  logic [7:0]      free_cnt,
  input  logic [1:0]      pend,
  input  logic            i0_busy,
  // returns from ingress I1
  input  logic            dec_g,
  input  logic            dec_r,
  output logic            out_g_nz,
  output logic            out_r_nz,
  // truncation
  input  logic            h_vld,
  input  logic            h_is_dh,
  input  logic            dh_granted,
  input  logic            h_eob,      // H's EOB beat accepted
  input  logic            dh_done,    // the drain head batch has drained
  output logic            trunc
);

  // ports
  logic            en_r;
  logic [RSVW-1:0] rsv_r;
  always_ff @(posedge clk) begin
    en_r  <= cfg_en;
    rsv_r <= cfg_rsv;
  end

  // counts
  logic [4:0] out_g, out_r;
  logic       trunc_q, kept_q;
  logic [1:0] crd_q;
  logic [1:0] done_d;   // dh_done, delayed until its block release counts in free

  // free - pend - out_g, and minus out_r: 10-bit signed.
  logic signed [9:0] fpg, fpgr;
  assign fpg  = $signed({2'b0, free_cnt}) - $signed({8'b0, pend}) - $signed({5'b0, out_g});
  assign fpgr = fpg - $signed({5'b0, out_r});   // avail + 1

  logic iss_r, iss_g, t_start;
  assign iss_r = en_r & ~rst & (out_r < 5'(CRD_RSV)) &
                 (trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd2));
  assign iss_g = en_r & ~rst & (out_g < 5'(CRD_GEN)) &
                 (fpg >= $signed({3'b0, rsv_r}) + 10'(CRD_RSV + 2));
  assign t_start = ~trunc_q & h_vld & h_is_dh & dh_granted &
                   (fpgr <= 10'sd1) & (out_r == 5'd0) & (pend == 2'd0) & ~i0_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_g   <= '0;
      out_r   <= '0;
      trunc_q <= 1'b0;
      kept_q  <= 1'b0;
      crd_q   <= '0;
      done_d  <= '0;
    end else begin
      done_d <= {done_d[0], dh_done};
      out_g <= out_g + {4'd0, iss_g} - {4'd0, dec_g};
      out_r <= out_r + {4'd0, iss_r} - {4'd0, dec_r};
      crd_q <= {iss_r, iss_g};
      if (t_start)    trunc_q <= 1'b1;
      else if (h_eob) trunc_q <= 1'b0;
      if (h_eob && trunc_q) kept_q <= 1'b1;
      else if (done_d[1])   kept_q <= 1'b0;
    end
  end

  assign gc_crd   = crd_q;
  assign out_g_nz = (out_g != 5'd0);
  assign out_r_nz = (out_r != 5'd0);
  assign trunc    = trunc_q;

  // assertions
  // They count from the first reset on. chk_q takes a 16-bit pattern in reset
  // and is read by them alone (synthesis drops it). A pattern, not one bit,
  // keeps a random or all-ones start state (gate-level runs of the top,
  // where this block runs as RTL) from arming them before reset has acted.
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  // Every outstanding credit and staged beat has a free block behind it; the
  // kept block is the only slack that truncation may spend.
  a_backed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    fpgr >= 10'sd0)
    else $error("pob_credit: credits over-commit the store (free %0d, pend %0d, out_g %0d, out_r %0d)",
                free_cnt, pend, out_g, out_r);
  a_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    (!trunc_q && !kept_q) |-> (fpgr >= 10'sd1))
    else $error("pob_credit: kept block used outside truncation (free %0d, pend %0d, out_g %0d, out_r %0d)",
                free_cnt, pend, out_g, out_r);
  a_limits: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    out_g <= 5'(CRD_GEN) && out_r <= 5'(CRD_RSV))
    else $error("pob_credit: credit count over its limit");
  a_trunc_one: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    trunc_q |-> (out_r <= 5'd1))
    else $error("pob_credit: more than one reserved credit while truncating");

endmodule
