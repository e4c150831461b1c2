module pob_credit import pob_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            rst_early,     // the partition's rst_n low, one edge before rst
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
  logic [1:0] done_d;   // dh_done, delayed until its block counts in free

  // issue
  // the counts are those at the start of the cycle, and a return counts from
  // the next cycle, which errs on the safe side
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
      crd_q <= rst_early ? 2'b00 : {iss_r, iss_g};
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
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  // only truncation may spend the kept block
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
