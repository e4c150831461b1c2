diff -ruN a/pob_alloc/pob_alloc.sv b/pob_alloc/pob_alloc.sv
--- a/pob_alloc/pob_alloc.sv
+++ b/pob_alloc/pob_alloc.sv
@@ -9,6 +9,8 @@
   // release by the drain (registered there)
   input  logic            rel_vld,
   input  logic [BLKW-1:0] rel_blk,
+  input  logic            rel2_vld,
+  input  logic [BLKW-1:0] rel2_blk,
   // link writes by the write stage (W1)
   input  logic            lk_new,    // open block nf with its first beat
   input  logic            lk_app,    // append a beat to block lk_tb at lk_pos
@@ -22,7 +24,13 @@
   output logic [BLKW-1:0] lr_next,
   output logic [3:0]      lr_ob,
   output logic [1:0]      lr_cnt,    // beats - 1
-  output logic [3:0]      lr_eop
+  output logic [3:0]      lr_eop,
+  // read port of the drain's assertions (synthesis drops it)
+  input  logic [BLKW-1:0] lc_idx,
+  output logic [BLKW-1:0] lc_next,
+  output logic [3:0]      lc_ob,
+  output logic [1:0]      lc_cnt,
+  output logic [3:0]      lc_eop
 );
 
   // free list
@@ -57,7 +65,7 @@
   assign take = (~nf_vld_q | alloc) & ff_any;
 
   logic fl_en, fl_gclk;
-  assign fl_en = take | alloc | rel_vld;
+  assign fl_en = take | alloc | rel_vld | rel2_vld;
   pob_cg u_cg_fl (.clk(clk), .en(fl_en), .rst(rst), .scan_en(scan_en), .gclk(fl_gclk));
 
   always_ff @(posedge fl_gclk) begin
@@ -68,13 +76,14 @@
       cnt_q    <= 8'(NBLK);
     end else begin
       for (int b = 0; b < NBLK; b++) begin
-        if (rel_vld && rel_blk == BLKW'(b)) fmap_q[b] <= 1'b1;
-        else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;
+        if (rel_vld && rel_blk == BLKW'(b))        fmap_q[b] <= 1'b1;
+        else if (rel2_vld && rel2_blk == BLKW'(b)) fmap_q[b] <= 1'b1;
+        else if (take && ff == BLKW'(b))           fmap_q[b] <= 1'b0;
       end
       if (take)       nf_q <= ff;
       if (take)       nf_vld_q <= 1'b1;
       else if (alloc) nf_vld_q <= 1'b0;
-      cnt_q <= cnt_q + {7'd0, rel_vld} - {7'd0, alloc};
+      cnt_q <= cnt_q + {7'd0, rel_vld} + {7'd0, rel2_vld} - {7'd0, alloc};
     end
   end
 
@@ -124,6 +133,11 @@
   assign lr_cnt  = lt_cnt[lr_idx];
   assign lr_eop  = lt_eop[lr_idx];
 
+  assign lc_next = lt_next[lc_idx];
+  assign lc_ob   = lt_ob[lc_idx];
+  assign lc_cnt  = lt_cnt[lc_idx];
+  assign lc_eop  = lt_eop[lc_idx];
+
   // assertions
   // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
   // one flag bit can start at 1 in gate-level runs from a random state
@@ -136,6 +150,12 @@
   a_no_double_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     rel_vld |-> (!fmap_q[rel_blk] && !(nf_vld_q && nf_q == rel_blk)))
     else $error("pob_alloc: block %0d released while free", rel_blk);
+  a_no_double_free2: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
+    rel2_vld |-> (!fmap_q[rel2_blk] && !(nf_vld_q && nf_q == rel2_blk) && !(rel_vld && rel_blk == rel2_blk)))
+    else $error("pob_alloc: block %0d released while free or twice", rel2_blk);
+  a_write_owned: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
+    (lk_app || lk_lnk) |-> (!fmap_q[lk_tb] && !(nf_vld_q && nf_q == lk_tb)))
+    else $error("pob_alloc: block %0d written while free", lk_tb);
   a_free_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     (32'(cnt_q) == 32'($countones(fmap_q)) + 32'(nf_vld_q)) && (cnt_q <= 8'(NBLK)))
     else $error("pob_alloc: free count %0d does not match the free list", cnt_q);
diff -ruN a/pob_btab/pob_btab.sv b/pob_btab/pob_btab.sv
--- a/pob_btab/pob_btab.sv
+++ b/pob_btab/pob_btab.sv
@@ -11,8 +11,6 @@
   output logic [NB-1:0][SEQW-1:0]  tab_seq,
   output logic [NB-1:0]            tab_open,
   output logic [NB-1:0]            ou_oh,     // oldest unfinished, one-hot
-  output logic                     h_vld,     // an oldest unfinished batch exists
-  output logic                     h_is_dh,   // and it is the drain head
   // from ingress I1
   input  logic                     i1_vld,    // a beat is in ingress I1
   input  logic                     fin_vld,   // an EOB beat is accepted
@@ -33,8 +31,10 @@
   input  logic [BLKW-1:0]          tw_hd,     // head, taken when the entry has no block
   input  logic                     tw_eob,
   // drain head
+  output logic [IW-1:0]            dh_idx,
   output logic                     dh_vld,
   output logic                     dh_cmp,
+  output logic                     dh_has,
   output logic [SEQW-1:0]          dh_seq,
   output logic [BLKW-1:0]          dh_head,
   output logic [BLKW-1:0]          dh_tail,
@@ -186,16 +186,16 @@
   // views
   assign tab_seq  = seq_q;
   assign tab_open = vld_q & ~fin_q;
-  assign h_vld    = vld_q[ou_q] & ~fin_q[ou_q];
-  assign h_is_dh  = (ou_q == dh_q);
 
   assign tr_tb  = tb_q[tr_idx];
   assign tr_u0  = u0_q[tr_idx];
   assign tr_u1  = u1_q[tr_idx];
   assign tr_has = has_q[tr_idx];
 
+  assign dh_idx  = dh_q;
   assign dh_vld  = vld_q[dh_q];
   assign dh_cmp  = cmp_q[dh_q];
+  assign dh_has  = has_q[dh_q];
   assign dh_seq  = seq_q[dh_q];
   assign dh_head = hd_q[dh_q];
   assign dh_tail = tb_q[dh_q];
@@ -209,8 +209,9 @@
   a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     ann |-> !vld_q[at_q])
     else $error("pob_btab: announcement into a full table");
+  // a bypassed EOB beat frees its entry on the edge that sets cmp
   a_free_done: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
-    dh_free |-> (vld_q[dh_q] && cmp_q[dh_q]))
+    dh_free |-> (vld_q[dh_q] && (cmp_q[dh_q] || (tw_vld && tw_idx == dh_q && tw_eob))))
     else $error("pob_btab: drain frees an entry that is not complete");
   a_write_open: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     tw_vld |-> (vld_q[tw_idx] && !cmp_q[tw_idx]))
diff -ruN a/pob_credit/pob_credit.sv b/pob_credit/pob_credit.sv
--- a/pob_credit/pob_credit.sv
+++ b/pob_credit/pob_credit.sv
@@ -10,19 +10,11 @@
   // store state
   input  logic [7:0]      free_cnt,
   input  logic [1:0]      pend,
-  input  logic            i0_busy,
   // returns from ingress I1
   input  logic            dec_g,
   input  logic            dec_r,
   output logic            out_g_nz,
-  output logic            out_r_nz,
-  // truncation
-  input  logic            h_vld,
-  input  logic            h_is_dh,
-  input  logic            dh_granted,
-  input  logic            h_eob,      // H's EOB beat accepted
-  input  logic            dh_done,    // the drain head batch has drained
-  output logic            trunc
+  output logic            out_r_nz
 );
 
   // ports
@@ -35,9 +27,7 @@
 
   // counts
   logic [4:0] out_g, out_r;
-  logic       trunc_q, kept_q;
   logic [1:0] crd_q;
-  logic [1:0] done_d;   // dh_done, delayed until its block counts in free
 
   // issue
   // the counts are those at the start of the cycle, and a return counts from
@@ -46,38 +36,26 @@
   assign fpg  = $signed({2'b0, free_cnt}) - $signed({8'b0, pend}) - $signed({5'b0, out_g});
   assign fpgr = fpg - $signed({5'b0, out_r});   // avail + 1
 
-  logic iss_r, iss_g, t_start;
-  assign iss_r = en_r & ~rst & (out_r < 5'(CRD_RSV)) &
-                 (trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd2));
+  logic iss_r, iss_g;
+  assign iss_r = en_r & ~rst & (out_r < 5'(CRD_RSV)) & (fpgr >= 10'sd2);
   assign iss_g = en_r & ~rst & (out_g < 5'(CRD_GEN)) &
                  (fpg >= $signed({3'b0, rsv_r}) + 10'(CRD_RSV + 2));
-  assign t_start = ~trunc_q & h_vld & h_is_dh & dh_granted &
-                   (fpgr <= 10'sd1) & (out_r == 5'd0) & (pend == 2'd0) & ~i0_busy;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      out_g   <= '0;
-      out_r   <= '0;
-      trunc_q <= 1'b0;
-      kept_q  <= 1'b0;
-      crd_q   <= '0;
-      done_d  <= '0;
+      out_g <= '0;
+      out_r <= '0;
+      crd_q <= '0;
     end else begin
-      done_d <= {done_d[0], dh_done};
       out_g <= out_g + {4'd0, iss_g} - {4'd0, dec_g};
       out_r <= out_r + {4'd0, iss_r} - {4'd0, dec_r};
       crd_q <= rst_early ? 2'b00 : {iss_r, iss_g};
-      if (t_start)    trunc_q <= 1'b1;
-      else if (h_eob) trunc_q <= 1'b0;
-      if (h_eob && trunc_q) kept_q <= 1'b1;
-      else if (done_d[1])   kept_q <= 1'b0;
     end
   end
 
   assign gc_crd   = crd_q;
   assign out_g_nz = (out_g != 5'd0);
   assign out_r_nz = (out_r != 5'd0);
-  assign trunc    = trunc_q;
 
   // assertions
   // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
@@ -85,20 +63,17 @@
   logic [15:0] chk_q;
   always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
   wire chk = (chk_q == 16'hA5C3);
-  // only truncation may spend the kept block
+  // without truncation the kept block is never spent
   a_backed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     fpgr >= 10'sd0)
     else $error("pob_credit: credits over-commit the store (free %0d, pend %0d, out_g %0d, out_r %0d)",
                 free_cnt, pend, out_g, out_r);
   a_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
-    (!trunc_q && !kept_q) |-> (fpgr >= 10'sd1))
-    else $error("pob_credit: kept block used outside truncation (free %0d, pend %0d, out_g %0d, out_r %0d)",
+    fpgr >= 10'sd1)
+    else $error("pob_credit: kept block used (free %0d, pend %0d, out_g %0d, out_r %0d)",
                 free_cnt, pend, out_g, out_r);
   a_limits: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
     out_g <= 5'(CRD_GEN) && out_r <= 5'(CRD_RSV))
     else $error("pob_credit: credit count over its limit");
-  a_trunc_one: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
-    trunc_q |-> (out_r <= 5'd1))
-    else $error("pob_credit: more than one reserved credit while truncating");
 
 endmodule
diff -ruN a/pob_drain/pob_drain.sv b/pob_drain/pob_drain.sv
--- a/pob_drain/pob_drain.sv
+++ b/pob_drain/pob_drain.sv
@@ -13,20 +13,37 @@
   // drain head of the table
   input  logic            dh_vld,
   input  logic            dh_cmp,
+  input  logic            dh_has,
   input  logic [SEQW-1:0] dh_seq,
   input  logic [BLKW-1:0] dh_head,
   input  logic [BLKW-1:0] dh_tail,
-  output logic            dh_free,     // the batch's EOB beat is read
-  output logic            dh_granted,  // the drain head holds the grant
+  output logic            dh_free,     // the batch's EOB beat is sent
+  // write stage W1
+  input  logic            w1_head,     // W1 writes a beat of the drain-head batch
+  input  logic            w1_new,      // it opens a block
+  input  logic [1:0]      w1_pos,      // its position in the tail block, if appended
+  input  logic            w1_bank,
+  input  logic [7:0]      w1_row,
+  input  logic            w1_eob,
+  input  logic            w1_eop,
+  input  logic [DW-1:0]   w1_data,
   // link read port
   output logic [BLKW-1:0] lr_idx,
   input  logic [BLKW-1:0] lr_next,
   input  logic [3:0]      lr_ob,
   input  logic [1:0]      lr_cnt,
   input  logic [3:0]      lr_eop,
-  // block release (registered)
+  // link entry of the cursor's block, read by the assertions alone
+  output logic [BLKW-1:0] lc_idx,
+  input  logic [BLKW-1:0] lc_next,
+  input  logic [3:0]      lc_ob,
+  input  logic [1:0]      lc_cnt,
+  input  logic [3:0]      lc_eop,
+  // block releases (registered)
   output logic            rel_vld,
   output logic [BLKW-1:0] rel_blk,
+  output logic            rel2_vld,
+  output logic [BLKW-1:0] rel2_blk,
   // store read port
   output logic            rd_fire,
   output logic            rd_bank,
@@ -52,129 +69,227 @@
 
   logic            gv_q;           // a grant is held
   logic [SEQW-1:0] gs_q;           // its seq
-  logic            dhg_q;
 
   logic [SEQW-1:0] b_seq;          // batch being drained
   logic [BLKW-1:0] b_tb;           // its tail block
-  logic [BLKW-1:0] pf;             // next block of the current one (prefetch index)
-  logic [BLKW-1:0] a_blk;          // block of the beat at rd_*
-  logic [1:0]      a_j;            // its position in the block
+  logic            b_cmp;          // its EOB beat is written
+  logic            cb;             // the cursor has a block
+  logic            rv;             // the beat at the cursor is stored and unread
+  logic [BLKW-1:0] a_blk;          // cursor: block
+  logic [2:0]      a_j;            // and position, 0 to 4
   logic [3:0]      cur_ob, cur_eop;
-  logic [1:0]      cur_cnt;
-  logic            cur_tail;       // a_blk is the batch's tail block
+  logic [1:0]      cur_cnt;        // beats less one
+  logic [BLKW-1:0] pf;             // next block of the cursor's (prefetch index)
   logic [3:0]      nx_ob, nx_eop;
   logic [1:0]      nx_cnt;
   logic [BLKW-1:0] nx_next;
   logic            rb_q;           // rd_bank
   logic [7:0]      rr_q;           // rd_row
-  logic            eblk_q;         // the beat at rd_* ends its block
-  logic            last_q;         // and its batch
-  logic            eop_q;          // its EOP flag
-
-  // control
-  // a grant that arrives in ARM starts the read from the grant's input
-  // register, to clock the first address into the SRAM at E2
-  logic start, fire, done, sw;
-  assign start = (st_q == ARM) & ~stop_r &
-                 ((gv_q & (gs_q == b_seq)) | (gnt & (gnt_seq_r == b_seq)));
-  assign fire  = ((st_q == ACT) & ~stop_r) | start;
-  assign done  = fire & last_q;
-  assign sw    = fire & eblk_q & ~last_q;
+
+  logic [BLKW-1:0] w1_blk;
+  assign w1_blk = w1_row[7:1];
+
+  // roles of the cursor's block and the next one
+  logic run, live, cur_cl, pf_tail, w_cur, w_pf;
+  assign run     = (st_q == ARM) | (st_q == ACT);
+  assign live    = run | (st_q == P2);
+  assign cur_cl  = cb & (a_blk != b_tb);
+  assign pf_tail = ((st_q == P1) | (live & cur_cl)) & (pf == b_tb);
+  assign w_cur   = w1_head & live & cb & ~cur_cl;
+  assign w_pf    = w1_head & pf_tail;
+
+  // decision
+  logic granted, send, rd_go, byp, fwd, first;
+  assign granted = (gv_q & (gs_q == b_seq)) | (gnt & (gnt_seq_r == b_seq));
+  assign send    = ~stop_r & ((st_q == ACT) | ((st_q == ARM) & granted));
+  assign rd_go   = send & rv;
+  assign byp     = send & ~rv & w1_head;
+  assign fwd     = run & ~send & ~rv & w1_head;
+  assign first   = (st_q == IDLE) & dh_vld & ~dh_has & w1_head;
+
+  logic at_last, r_in, r_pf, r_w1, r_end, last, done, to_w1, pf_new;
+  assign at_last = (a_j == {1'b0, cur_cnt});
+  assign r_in    = rd_go & (a_j < {1'b0, cur_cnt});
+  assign r_pf    = rd_go & at_last & cur_cl;
+  assign r_w1    = rd_go & at_last & ~cur_cl & w1_head;
+  assign r_end   = rd_go & at_last & ~cur_cl & ~w1_head;
+  assign last    = b_cmp & at_last & ~cur_cl;
+  assign done    = (rd_go & last) | (byp & w1_eob);
+  assign to_w1   = w1_new & (r_w1 | byp | fwd);
+  assign pf_new  = (w_cur & w1_new & ~to_w1) | (w_pf & w1_new & (r_pf | (st_q == P1)));
 
   assign lr_idx = pf;
+  assign lc_idx = a_blk;
 
   // next position in the block
   logic [1:0] j1;
-  logic       ob1, slot1, eblk1, eop1;
+  logic       ob1, slot1;
   always_comb begin
-    j1    = a_j + 2'd1;
+    j1    = a_j[1:0] + 2'd1;
     ob1   = cur_ob[j1];
     slot1 = 1'b0;
     for (int i = 0; i < 3; i++)
       if (2'(i) < j1 && cur_ob[i] == ob1) slot1 = 1'b1;
-    eblk1 = (j1 == cur_cnt);
-    eop1  = cur_eop[j1];
+  end
+
+  // copies merged with W1's write of this cycle
+  logic [3:0]      c_ob, c_eop, m_ob, m_eop, n_ob, n_eop, e_ob, e_eop;
+  logic [1:0]      c_cnt, m_cnt, n_cnt;
+  logic [BLKW-1:0] m_next, n_next;
+  assign e_ob  = {4{w1_bank}};
+  assign e_eop = {4{w1_eop}};
+  always_comb begin
+    c_ob   = cur_ob;
+    c_eop  = cur_eop;
+    c_cnt  = cur_cnt;
+    m_ob   = lr_ob;
+    m_eop  = lr_eop;
+    m_cnt  = lr_cnt;
+    m_next = lr_next;
+    n_ob   = nx_ob;
+    n_eop  = nx_eop;
+    n_cnt  = nx_cnt;
+    n_next = nx_next;
+    if (w_cur && !w1_new) begin
+      c_ob[w1_pos]  = w1_bank;
+      c_eop[w1_pos] = w1_eop;
+      c_cnt         = w1_pos;
+    end
+    if (w_pf && !w1_new) begin
+      m_ob[w1_pos]  = w1_bank;
+      m_eop[w1_pos] = w1_eop;
+      m_cnt         = w1_pos;
+      n_ob[w1_pos]  = w1_bank;
+      n_eop[w1_pos] = w1_eop;
+      n_cnt         = w1_pos;
+    end
+    if (w_pf && w1_new) begin
+      m_next = w1_blk;
+      n_next = w1_blk;
+    end
   end
 
   // pointer chase
   // the next address is built from registers alone in the cycle before, and
   // the write stage steers by rd_bank (DR-1)
   logic ch_en, ch_gclk;
-  assign ch_en = (st_q == IDLE) | (st_q == P1) | (st_q == P2) | fire;
+  assign ch_en = ~run | send | w1_head;
   pob_cg u_cg_ch (.clk(clk), .en(ch_en), .rst(rst), .scan_en(scan_en), .gclk(ch_gclk));
   always_ff @(posedge ch_gclk) begin
     if (rst) begin
       st_q <= IDLE;
     end else begin
       case (st_q)
-        IDLE: if (dh_vld && dh_cmp) begin
-          b_seq <= dh_seq;
-          b_tb  <= dh_tail;
-          pf    <= dh_head;
-          st_q  <= P1;
-        end
-        P1: begin                      // lr = link entry of the head block
-          a_blk    <= pf;
-          a_j      <= 2'd0;
-          cur_ob   <= lr_ob;
-          cur_cnt  <= lr_cnt;
-          cur_eop  <= lr_eop;
-          cur_tail <= (pf == b_tb);
-          pf       <= lr_next;
-          rb_q     <= lr_ob[0];
-          rr_q     <= {pf, 1'b0};
-          eblk_q   <= (lr_cnt == 2'd0);
-          last_q   <= (pf == b_tb) & (lr_cnt == 2'd0);
-          eop_q    <= lr_eop[0];
-          st_q     <= P2;
-        end
-        P2: st_q <= ARM;               // nx lands
-        ARM, ACT: if (fire) begin
-          if (done) begin
-            st_q <= IDLE;
-          end else if (eblk_q) begin   // to the next block: from nx
-            a_blk    <= pf;
-            a_j      <= 2'd0;
-            cur_ob   <= nx_ob;
-            cur_cnt  <= nx_cnt;
-            cur_eop  <= nx_eop;
-            cur_tail <= (pf == b_tb);
-            pf       <= nx_next;
-            rb_q     <= nx_ob[0];
-            rr_q     <= {pf, 1'b0};
-            eblk_q   <= (nx_cnt == 2'd0);
-            last_q   <= (pf == b_tb) & (nx_cnt == 2'd0);
-            eop_q    <= nx_eop[0];
-            st_q     <= ACT;
-          end else begin               // within the block
-            a_j      <= j1;
-            rb_q     <= ob1;
-            rr_q     <= {a_blk, slot1};
-            eblk_q   <= eblk1;
-            last_q   <= cur_tail & eblk1;
-            eop_q    <= eop1;
-            st_q     <= ACT;
-          end
-        end
+        IDLE: if (dh_vld) st_q <= dh_has ? P1 : ARM;
+        P1: st_q <= P2;
+        P2: st_q <= ARM;
+        ARM, ACT: if (done) st_q <= IDLE;
+                  else if (send) st_q <= ACT;
         default: st_q <= IDLE;
       endcase
     end
   end
 
+  // batch
+  always_ff @(posedge ch_gclk) begin
+    if (st_q == IDLE) begin
+      b_seq <= dh_seq;
+      b_cmp <= dh_cmp | (w1_head & w1_eob);
+      b_tb  <= (w1_head & w1_new) ? w1_blk : dh_tail;
+    end else begin
+      if (w1_head && w1_eob) b_cmp <= 1'b1;
+      if (w1_head && w1_new) b_tb <= w1_blk;
+    end
+  end
+
+  // cursor, copy of its link entry, read address
+  always_ff @(posedge ch_gclk) begin
+    if (st_q == IDLE) begin          // empty cursor, or W1 opens the first block
+      cb      <= first;
+      rv      <= first;
+      a_blk   <= w1_blk;
+      a_j     <= 3'd0;
+      cur_ob  <= e_ob;
+      cur_eop <= e_eop;
+      cur_cnt <= 2'd0;
+      pf      <= dh_head;
+      rb_q    <= w1_bank;
+      rr_q    <= w1_row;
+    end else if (st_q == P1) begin   // lr = link entry of the head block
+      cb      <= 1'b1;
+      rv      <= 1'b1;
+      a_blk   <= pf;
+      a_j     <= 3'd0;
+      cur_ob  <= m_ob;
+      cur_eop <= m_eop;
+      cur_cnt <= m_cnt;
+      pf      <= m_next;
+      rb_q    <= lr_ob[0];
+      rr_q    <= {pf, 1'b0};
+    end else if (r_in) begin         // read within the block
+      a_j     <= a_j + 3'd1;
+      cur_ob  <= c_ob;
+      cur_eop <= c_eop;
+      cur_cnt <= c_cnt;
+      rb_q    <= ob1;
+      rr_q    <= {a_blk, slot1};
+      if (pf_new) pf <= w1_blk;
+    end else if (r_pf) begin         // read, block closed: into pf from nx
+      a_blk   <= pf;
+      a_j     <= 3'd0;
+      cur_ob  <= n_ob;
+      cur_eop <= n_eop;
+      cur_cnt <= n_cnt;
+      pf      <= n_next;
+      rb_q    <= nx_ob[0];
+      rr_q    <= {pf, 1'b0};
+    end else if (to_w1) begin        // into the block that W1 opens
+      cb      <= 1'b1;
+      rv      <= ~byp;
+      a_blk   <= w1_blk;
+      a_j     <= byp ? 3'd1 : 3'd0;
+      cur_ob  <= e_ob;
+      cur_eop <= e_eop;
+      cur_cnt <= 2'd0;
+      rb_q    <= w1_bank;
+      rr_q    <= w1_row;
+    end else if (r_w1 || fwd) begin  // to the beat that W1 appends
+      rv      <= 1'b1;
+      a_j     <= {1'b0, w1_pos};
+      cur_ob  <= c_ob;
+      cur_eop <= c_eop;
+      cur_cnt <= c_cnt;
+      rb_q    <= w1_bank;
+      rr_q    <= w1_row;
+    end else if (byp || r_end) begin // past the last beat written
+      rv      <= 1'b0;
+      a_j     <= a_j + 3'd1;
+      cur_ob  <= c_ob;
+      cur_eop <= c_eop;
+      cur_cnt <= c_cnt;
+    end else begin                   // hold
+      cur_ob  <= c_ob;
+      cur_eop <= c_eop;
+      cur_cnt <= c_cnt;
+      if (pf_new) pf <= w1_blk;
+    end
+  end
+
   // prefetch
-  // a closed block holds at least 2 beats, which gives nx a cycle to land
-  // before the chase leaves the block
+  // nx takes W1's beat when pf becomes the block that W1 opens, because the
+  // link read is still of the old pf. A closed block holds at least 2 beats,
+  // which gives nx a cycle to land before the cursor leaves the block.
   logic nx_en, nx_gclk;
-  assign nx_en = (st_q == P2) | (st_q == ARM) | (st_q == ACT);
+  assign nx_en = (st_q != IDLE);
   pob_cg u_cg_nx (.clk(clk), .en(nx_en), .rst(rst), .scan_en(scan_en), .gclk(nx_gclk));
   always_ff @(posedge nx_gclk) begin
-    nx_next <= lr_next;
-    nx_ob   <= lr_ob;
-    nx_cnt  <= lr_cnt;
-    nx_eop  <= lr_eop;
+    nx_next <= m_next;
+    nx_ob   <= pf_new ? e_ob : m_ob;
+    nx_eop  <= pf_new ? e_eop : m_eop;
+    nx_cnt  <= pf_new ? 2'd0 : m_cnt;
   end
 
-  assign rd_fire = fire;
+  assign rd_fire = rd_go;
   assign rd_bank = rb_q;
   assign rd_row  = rr_q;
   assign dh_free = done;
@@ -182,42 +297,56 @@
   // grant holder
   always_ff @(posedge clk) begin
     if (rst) begin
-      gv_q  <= 1'b0;
-      dhg_q <= 1'b0;
+      gv_q <= 1'b0;
     end else begin
       // a batch that is done gives up its grant, also one that came in
       // the cycle it was done, so that no grant outlives its batch
       if (done)     gv_q <= 1'b0;
       else if (gnt) gv_q <= 1'b1;
-      dhg_q <= gv_q & dh_vld & (gs_q == dh_seq) & ~done;
     end
   end
   logic gs_gclk;
   pob_cg u_cg_gs (.clk(clk), .en(gnt), .rst(rst), .scan_en(scan_en), .gclk(gs_gclk));
   always_ff @(posedge gs_gclk) gs_q <= gnt_seq_r;
-  assign dh_granted = dhg_q;
 
-  // release and read in flight
-  logic            p_vld, p_bank;
+  // a bypassed EOB beat can open a block, which is released at once
+  logic rel1, rel2;
+  assign rel1 = cb & (r_pf | to_w1 | done);
+  assign rel2 = byp & w1_eob & w1_new;
+
+  // releases and the beat in flight
+  logic            p_vld, p_byp, p_bank;
   logic [SBW-1:0]  p_sb;
   always_ff @(posedge clk) begin
     if (rst) begin
-      rel_vld <= 1'b0;
-      p_vld   <= 1'b0;
+      rel_vld  <= 1'b0;
+      rel2_vld <= 1'b0;
+      p_vld    <= 1'b0;
+      p_byp    <= 1'b0;
     end else begin
-      rel_vld <= fire & eblk_q;        // the beat read ends its block
-      p_vld   <= fire;
+      rel_vld  <= rel1;
+      rel2_vld <= rel2;
+      p_vld    <= rd_go | byp;
+      p_byp    <= byp;
     end
   end
-  logic pr_gclk;
-  pob_cg u_cg_pr (.clk(clk), .en(fire), .rst(rst), .scan_en(scan_en), .gclk(pr_gclk));
+  logic pr_en, pr_gclk;
+  assign pr_en = rd_go | w1_head;
+  pob_cg u_cg_pr (.clk(clk), .en(pr_en), .rst(rst), .scan_en(scan_en), .gclk(pr_gclk));
   always_ff @(posedge pr_gclk) begin
-    rel_blk <= a_blk;
-    p_bank  <= rb_q;
-    p_sb    <= {last_q, eop_q, b_seq};
+    rel_blk  <= a_blk;
+    rel2_blk <= w1_blk;
+    p_bank   <= rb_q;
+    p_sb     <= byp ? {w1_eob, w1_eop, b_seq} : {last, cur_eop[a_j[1:0]], b_seq};
   end
   assign rp_bank = p_bank;
 
+  // bypass data
+  logic byp_gclk;
+  logic [DW-1:0] byp_q;
+  pob_cg u_cg_byp (.clk(clk), .en(byp), .rst(rst), .scan_en(scan_en), .gclk(byp_gclk));
+  always_ff @(posedge byp_gclk) byp_q <= w1_data;
+
   // output register
   always_ff @(posedge clk) begin
     if (rst) drn_vld <= 1'b0;
@@ -226,7 +355,7 @@
   logic o_gclk;
   pob_cg u_cg_o (.clk(clk), .en(p_vld), .rst(rst), .scan_en(scan_en), .gclk(o_gclk));
   always_ff @(posedge o_gclk) begin
-    drn_data <= rd_data;
+    drn_data <= p_byp ? byp_q : rd_data;
     drn_sb   <= p_sb;
   end
 
@@ -236,11 +365,58 @@
   logic [15:0] chk_q;
   always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
   wire chk = (chk_q == 16'hA5C3);
-  a_chase_two_beats: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
-    sw |-> (a_j != 2'd0))
+
+  // checker state
+  logic       nx_ok_q;
+  logic [2:0] sent_q;
+  always_ff @(posedge clk) begin
+    nx_ok_q <= pf_new | (live & ~r_pf);
+    if (st_q == IDLE || st_q == P1 || r_pf) sent_q <= 3'd0;
+    else if (to_w1)                         sent_q <= byp ? 3'd1 : 3'd0;
+    else if (rd_go || byp)                  sent_q <= sent_q + 3'd1;
+  end
+  function automatic logic [3:0] upto(input logic [1:0] cnt);
+    return 4'b0001 | (4'b0010 & {4{cnt >= 2'd1}}) | (4'b0100 & {4{cnt >= 2'd2}}) | (4'b1000 & {4{cnt == 2'd3}});
+  endfunction
+  logic [3:0] cmsk, nmsk;
+  assign cmsk = upto(cur_cnt);
+  assign nmsk = upto(nx_cnt);
+
+  wire on = (rst === 1'b0) && (chk === 1'b1);
+  a_chase_two_beats: assert property (@(posedge clk) disable iff (!on)
+    r_pf |-> (a_j != 3'd0) && nx_ok_q)
     else $error("pob_drain: a closed block of one beat; the prefetch has not landed");
   a_reset_reached: assert property (@(posedge clk) disable iff (chk !== 1'b1)
     $fell(rst) |-> (st_q == IDLE))
     else $error("pob_drain: reset did not reach the chase state");
+  a_copy_cur: assert property (@(posedge clk) disable iff (!on)
+    (live && cb) |-> (cur_cnt == lc_cnt && (cur_ob & cmsk) == (lc_ob & cmsk) &&
+                      (cur_eop & cmsk) == (lc_eop & cmsk) && (!cur_cl || pf == lc_next)))
+    else $error("pob_drain: the copy of block %0d differs from the link table", a_blk);
+  a_copy_next: assert property (@(posedge clk) disable iff (!on)
+    (live && cur_cl && nx_ok_q) |-> (nx_cnt == lr_cnt && (nx_ob & nmsk) == (lr_ob & nmsk) &&
+                                     (nx_eop & nmsk) == (lr_eop & nmsk) && (pf == b_tb || nx_next == lr_next)))
+    else $error("pob_drain: the copy of block %0d differs from the link table", pf);
+  a_one_owner: assert property (@(posedge clk) disable iff (!on)
+    (w1_head && w1_new && live && cb) |-> (w1_blk != a_blk && (!cur_cl || w1_blk != pf)))
+    else $error("pob_drain: block %0d opened while the drain holds it", w1_blk);
+  a_leave_closed: assert property (@(posedge clk) disable iff (!on)
+    (rel1 && !done) |-> (cur_cl || (w1_head && w1_new)))
+    else $error("pob_drain: block %0d released while its batch can still write it", a_blk);
+  a_sent_once: assert property (@(posedge clk) disable iff (!on)
+    (!rd_go || a_j == sent_q) &&
+    (!(byp && !w1_new) || {1'b0, w1_pos} == sent_q) &&
+    (!(run && cb && !rv) || (a_j == sent_q && a_j == {1'b0, cur_cnt} + 3'd1 && !cur_cl)))
+    else $error("pob_drain: beat %0d of block %0d sent out of turn", a_j, a_blk);
+  a_append_here: assert property (@(posedge clk) disable iff (!on)
+    (!(w_cur && !w1_new) || {1'b0, w1_pos} == {1'b0, cur_cnt} + 3'd1) &&
+    (!(w_pf && !w1_new) || {1'b0, w1_pos} == {1'b0, lr_cnt} + 3'd1))
+    else $error("pob_drain: W1 appends at position %0d out of turn", w1_pos);
+  a_first_opens: assert property (@(posedge clk) disable iff (!on)
+    (first || (run && w1_head && !cb)) |-> w1_new)
+    else $error("pob_drain: the first beat of a batch does not open a block");
+  a_eob_last: assert property (@(posedge clk) disable iff (!on)
+    (live && b_cmp) |-> !w1_head)
+    else $error("pob_drain: a beat written after the batch's EOB beat");
 
 endmodule
diff -ruN a/pob_part/pob_part.sv b/pob_part/pob_part.sv
--- a/pob_part/pob_part.sv
+++ b/pob_part/pob_part.sv
@@ -37,8 +37,8 @@
   // nets
   logic [NB-1:0][SEQW-1:0] tab_seq;
   logic [NB-1:0]           tab_open, ou_oh, fin_oh;
-  logic                    h_vld, h_is_dh, fin_vld, h_eob;
-  logic                    out_g_nz, out_r_nz, trunc, dec_g, dec_r, i0_busy;
+  logic                    fin_vld, h_eob;
+  logic                    out_g_nz, out_r_nz, dec_g, dec_r, i0_busy;
   logic                    w_vld, w_eob, w_eop;
   logic [IW-1:0]           w_idx;
   logic [DW-1:0]           w_data;
@@ -47,13 +47,17 @@
   logic [BLKW-1:0]         tr_tb, tw_tb, tw_hd;
   logic [1:0]              tr_u0, tr_u1, tw_u0, tw_u1;
   logic                    tr_has, tw_vld, tw_eob;
-  logic [BLKW-1:0]         nf, lk_tb, lr_idx, lr_next, rel_blk;
+  logic [BLKW-1:0]         nf, lk_tb, lr_idx, lr_next, rel_blk, rel2_blk;
+  logic [BLKW-1:0]         lc_idx, lc_next;
+  logic [1:0]              lc_cnt;
+  logic [3:0]              lc_ob, lc_eop;
   logic                    alloc, lk_new, lk_app, lk_lnk, lk_bank, lk_eop;
   logic [1:0]              lk_pos, lr_cnt;
   logic [3:0]              lr_ob, lr_eop;
   logic [7:0]              free_cnt;
-  logic                    rel_vld;
-  logic                    dh_vld, dh_cmp, dh_free, dh_granted;
+  logic                    rel_vld, rel2_vld;
+  logic                    dh_vld, dh_cmp, dh_has, dh_free, w1_head;
+  logic [IW-1:0]           dh_idx;
   logic [SEQW-1:0]         dh_seq;
   logic [BLKW-1:0]         dh_head, dh_tail;
   logic                    rd_fire, rd_bank, rp_bank, wr_en, wr_bank;
@@ -64,11 +68,12 @@
   logic [127:0]            wd_lo, wd_hi, b0_lo_rd, b0_hi_rd, b1_lo_rd, b1_hi_rd;
 
   // units
+  // ingress never discards, because the final revision has no truncation
   pob_ingress #(.IW(IW)) u_ingress (
     .clk, .rst, .scan_en,
     .gc_vld, .gc_data, .gc_sb,
     .tab_seq, .tab_open, .ou_oh,
-    .out_g_nz, .out_r_nz, .trunc, .dec_g, .dec_r,
+    .out_g_nz, .out_r_nz, .trunc(1'b0), .dec_g, .dec_r,
     .fin_vld, .fin_oh, .h_eob,
     .w_vld, .w_idx, .w_eob, .w_eop, .w_data, .i0_busy,
     .sts_beat, .sts_drop, .sts_trunc
@@ -82,25 +87,27 @@
     .tw_vld, .tw_idx, .tw_tb, .tw_u0, .tw_u1, .tw_hd, .tw_eob,
     .nf, .alloc, .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop,
     .rd_fire, .rd_bank,
+    .dh_idx, .w1_head,
     .wr_en, .wr_bank, .wr_row, .wr_data
   );
 
   pob_btab #(.IW(IW)) u_btab (
     .clk, .rst, .scan_en,
     .ann_vld, .ann_seq,
-    .tab_seq, .tab_open, .ou_oh, .h_vld, .h_is_dh,
+    .tab_seq, .tab_open, .ou_oh,
     .i1_vld(i0_busy), .fin_vld, .fin_oh, .h_eob,
     .tr_idx, .tr_tb, .tr_u0, .tr_u1, .tr_has,
     .tw_vld, .tw_idx, .tw_tb, .tw_u0, .tw_u1, .tw_hd, .tw_eob,
-    .dh_vld, .dh_cmp, .dh_seq, .dh_head, .dh_tail, .dh_free
+    .dh_idx, .dh_vld, .dh_cmp, .dh_has, .dh_seq, .dh_head, .dh_tail, .dh_free
   );
 
   pob_alloc u_alloc (
     .clk, .rst, .scan_en,
     .alloc, .nf, .free_cnt,
-    .rel_vld, .rel_blk,
+    .rel_vld, .rel_blk, .rel2_vld, .rel2_blk,
     .lk_new, .lk_app, .lk_lnk, .lk_tb, .lk_pos, .lk_bank, .lk_eop,
-    .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop
+    .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop,
+    .lc_idx, .lc_next, .lc_ob, .lc_cnt, .lc_eop
   );
 
   // gc_crd is cleared one edge ahead of the partition's reset, so that it
@@ -108,18 +115,20 @@
   pob_credit u_credit (
     .clk, .rst, .rst_early(!rst_n),
     .cfg_en, .cfg_rsv, .gc_crd,
-    .free_cnt, .pend, .i0_busy,
-    .dec_g, .dec_r, .out_g_nz, .out_r_nz,
-    .h_vld, .h_is_dh, .dh_granted, .h_eob, .dh_done(dh_free), .trunc
+    .free_cnt, .pend,
+    .dec_g, .dec_r, .out_g_nz, .out_r_nz
   );
 
   pob_drain u_drain (
     .clk, .rst, .scan_en,
     .gnt_vld, .gnt_seq, .drn_stop,
     .drn_vld, .drn_data, .drn_sb,
-    .dh_vld, .dh_cmp, .dh_seq, .dh_head, .dh_tail, .dh_free, .dh_granted,
+    .dh_vld, .dh_cmp, .dh_has, .dh_seq, .dh_head, .dh_tail, .dh_free,
+    .w1_head, .w1_new(lk_new), .w1_pos(lk_pos), .w1_bank(wr_bank), .w1_row(wr_row),
+    .w1_eob(tw_eob), .w1_eop(lk_eop), .w1_data(wr_data),
     .lr_idx, .lr_next, .lr_ob, .lr_cnt, .lr_eop,
-    .rel_vld, .rel_blk,
+    .lc_idx, .lc_next, .lc_ob, .lc_cnt, .lc_eop,
+    .rel_vld, .rel_blk, .rel2_vld, .rel2_blk,
     .rd_fire, .rd_bank, .rd_row, .rp_bank, .rd_data
   );
 
diff -ruN a/pob_regs/pob_regs.sv b/pob_regs/pob_regs.sv
--- a/pob_regs/pob_regs.sv
+++ b/pob_regs/pob_regs.sv
@@ -25,7 +25,7 @@
   input  logic                  ev_beat_out,
   input  logic                  ev_stall
 );
-  localparam logic [31:0] ID_VAL = 32'h0B0B_0001;   // block id, base revision
+  localparam logic [31:0] ID_VAL = 32'h0B0B_0002;   // block id, final revision
 
   // reg_clk side
   // busy is the request level and req_seen the acknowledge level of a
diff -ruN a/pob_wstage/pob_wstage.sv b/pob_wstage/pob_wstage.sv
--- a/pob_wstage/pob_wstage.sv
+++ b/pob_wstage/pob_wstage.sv
@@ -38,6 +38,9 @@
   // drain's read this cycle
   input  logic            rd_fire,
   input  logic            rd_bank,
+  // drain head
+  input  logic [IW-1:0]   dh_idx,
+  output logic            w1_head,
   // store write port
   output logic            wr_en,
   output logic            wr_bank,
@@ -143,6 +146,8 @@
 
   assign pend = {1'b0, w0_vld} + {1'b0, w1_vld};
 
+  assign w1_head = w1_vld & (w1_idx == dh_idx);
+
   // assertions
   // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
   // one flag bit can start at 1 in gate-level runs from a random state
