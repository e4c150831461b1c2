diff -ruN a/pob_asg/pob_asg.sv b/pob_asg/pob_asg.sv
--- a/pob_asg/pob_asg.sv
+++ b/pob_asg/pob_asg.sv
@@ -3,6 +3,7 @@
 (
   input  logic                  clk,
   input  logic                  rst,        // core reset, synchronous, high active
+  input  logic                  rst_early,  // the same reset two stations ahead
   input  logic                  scan_en,
   // assignment link
   input  logic                  asg_vld,
@@ -111,13 +112,15 @@
   end
   assign rdy_nx = ok_f && (&ok_c);
 
+  // rst_early clears asg_rdy before the first reset edge, so that the link
+  // takes nothing on any reset edge
   always_ff @(posedge clk) begin
     if (rst) begin
       fa_n    <= '0;
       asg_rdy <= 1'b0;
     end else begin
       fa_n    <= fa_b + FCW'(acc);
-      asg_rdy <= rdy_nx;
+      asg_rdy <= rdy_nx && !rst_early;
     end
   end
 
diff -ruN a/pob_credit/pob_credit.sv b/pob_credit/pob_credit.sv
--- a/pob_credit/pob_credit.sv
+++ b/pob_credit/pob_credit.sv
@@ -1,6 +1,7 @@
 module pob_credit import pob_pkg::*; (
   input  logic            clk,
   input  logic            rst,
+  input  logic            rst_early,     // the partition's rst_n low, one edge before rst
   // configuration ports (registered here)
   input  logic            cfg_en,
   input  logic [RSVW-1:0] cfg_rsv,
@@ -48,7 +49,7 @@
     end else begin
       out_g <= out_g + {4'd0, iss_g} - {4'd0, dec_g};
       out_r <= out_r + {4'd0, iss_r} - {4'd0, dec_r};
-      crd_q <= {iss_r, iss_g};
+      crd_q <= rst_early ? 2'b00 : {iss_r, iss_g};
     end
   end
 
diff -ruN a/pob_merge/pob_merge.sv b/pob_merge/pob_merge.sv
--- a/pob_merge/pob_merge.sv
+++ b/pob_merge/pob_merge.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst,       // core reset, synchronous, high active
+  input  logic                      rst_early, // the same reset two stations ahead
   input  logic                      scan_en,
   // drain buses from the partitions' output registers
   input  logic [NPART-1:0]          drn_vld,
@@ -130,7 +131,9 @@
       ev_stall     <= 1'b0;
       ev_batch_out <= '0;
     end else begin
-      if (take) ras_vld <= !sk_empty || m_vld;
+      // rst_early clears ras_vld before the first reset edge
+      if (rst_early)  ras_vld <= 1'b0;
+      else if (take) ras_vld <= !sk_empty || m_vld;
       ev_beat_out  <= ras_vld && ras_rdy;
       ev_stall     <= ras_vld && !ras_rdy;
       ev_batch_out <= (ras_vld && ras_rdy && ras_sb[SBW-1]) ? (NPART'(1) << ras_cl) : '0;
diff -ruN a/pob_part/pob_part.sv b/pob_part/pob_part.sv
--- a/pob_part/pob_part.sv
+++ b/pob_part/pob_part.sv
@@ -110,8 +110,10 @@
     .lc_idx, .lc_next, .lc_ob, .lc_cnt, .lc_eop
   );
 
+  // gc_crd is cleared one edge ahead of the partition's reset, so that it
+  // reads 0 from the first reset edge
   pob_credit u_credit (
-    .clk, .rst,
+    .clk, .rst, .rst_early(!rst_n),
     .cfg_en, .cfg_rsv, .gc_crd,
     .free_cnt, .pend,
     .dec_g, .dec_r, .out_g_nz, .out_r_nz
diff -ruN a/pob_regs/pob_regs.sv b/pob_regs/pob_regs.sv
--- a/pob_regs/pob_regs.sv
+++ b/pob_regs/pob_regs.sv
@@ -28,21 +28,23 @@
   localparam logic [31:0] ID_VAL = 32'h0B0B_0002;   // block id, final revision
 
   // reg_clk side
-  // the request fields stay stable from before the toggle until the
-  // acknowledge, so the core reads them without a synchronizer
+  // busy is the request level and req_seen the acknowledge level of a
+  // four-phase handshake. The request fields stay stable from before busy
+  // rises until the acknowledge, so the core reads them without a
+  // synchronizer.
   logic        busy;        // a request is out, its acknowledge not back
   logic        start;
-  logic        req_tgl;
-  logic        ack_s1, ack_s2, ack_seen;
+  logic        ack_s1, ack_s2;
   logic        ack_evt;
   logic        f_wr;
   logic [9:0]  f_addr;
   logic [31:0] f_wdata;
-  logic [31:0] rd_hold;     // clk register, read here only after the toggle
-  logic        ack_tgl;     // clk register, synchronised here
+  logic [31:0] rd_hold;     // clk register, read here only after the acknowledge
+  logic        req_seen;    // clk register, synchronised here
 
-  assign start   = reg_req && !busy && !reg_ack;
-  assign ack_evt = ack_s2 ^ ack_seen;
+  // a new request waits until the last acknowledge has fallen
+  assign start   = reg_req && !busy && !reg_ack && !ack_s2;
+  assign ack_evt = busy && ack_s2;
 
   logic f_gclk, r_gclk;
   pob_cg u_cg_f (.clk(reg_clk), .en(start),   .rst(rst_r), .scan_en, .gclk(f_gclk));
@@ -59,20 +61,19 @@
     else       reg_rdata <= rd_hold;
   end
 
+  // the synchronisers have no reset, so that each keeps following the other
+  // domain through a reset of its own domain alone
+  always_ff @(posedge reg_clk) begin
+    ack_s1 <= req_seen;
+    ack_s2 <= ack_s1;
+  end
+
   always_ff @(posedge reg_clk) begin
     if (rst_r) begin
       busy     <= 1'b0;
-      req_tgl  <= 1'b0;
-      ack_s1   <= 1'b0;
-      ack_s2   <= 1'b0;
-      ack_seen <= 1'b0;
       reg_ack  <= 1'b0;
     end else begin
-      ack_s1   <= ack_tgl;
-      ack_s2   <= ack_s1;
-      ack_seen <= ack_s2;
       if (start) begin
-        req_tgl <= !req_tgl;
         busy    <= 1'b1;
       end else if (ack_evt) begin
         busy    <= 1'b0;
@@ -83,25 +84,23 @@
   end
 
   // clk side
-  logic req_s1, req_s2, req_seen;
+  // a core reset clears req_seen, so that a request still held is served
+  // again after it
+  logic req_s1, req_s2;
   logic acc;                 // the access happens this cycle
   logic wr;
 
-  assign acc = req_s2 ^ req_seen;
+  assign acc = req_s2 && !req_seen;
   assign wr  = acc && f_wr;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      req_s1   <= 1'b0;
-      req_s2   <= 1'b0;
-      req_seen <= 1'b0;
-      ack_tgl  <= 1'b0;
-    end else begin
-      req_s1   <= req_tgl;
-      req_s2   <= req_s1;
-      req_seen <= req_s2;
-      if (acc) ack_tgl <= !ack_tgl;
-    end
+    req_s1 <= busy;
+    req_s2 <= req_s1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) req_seen <= 1'b0;
+    else     req_seen <= req_s2;
   end
 
   // decode
diff -ruN a/pob_top/pob_top.sv b/pob_top/pob_top.sv
--- a/pob_top/pob_top.sv
+++ b/pob_top/pob_top.sv
@@ -79,6 +79,11 @@
   pob_pipe #(.W(1), .DEPTH(RST_DEPTH)) u_rst_top (.clk, .rst(1'b0), .d(rs_c[1]), .q(rst_n_top));
   assign rst = !rst_n_top;
 
+  // the port flops are cleared from the synchroniser's output too, so that
+  // they read 0 from the first reset edge of the logic behind them
+  logic rst_early;
+  assign rst_early = !rs_c[1];
+
   logic [NPART-1:0] part_rst_n;
   for (genvar p = 0; p < NPART; p++) begin : g_rst
     pob_pipe #(.W(1), .DEPTH(RST_DEPTH)) u_st (.clk, .rst(1'b0), .d(rs_c[1]), .q(part_rst_n[p]));
@@ -107,7 +112,7 @@
   logic [SEQW-1:0]                gnt_seq;
 
   pob_asg u_asg (
-    .clk, .rst, .scan_en,
+    .clk, .rst, .rst_early, .scan_en,
     .asg_vld, .asg_seq, .asg_cl, .asg_rdy,
     .ann_vld, .ann_seq,
     .rd_sel, .cand_seq, .cand_cl, .head_seq,
@@ -135,7 +140,7 @@
   logic [NPART-1:0] ev_batch_out;
 
   pob_merge u_merge (
-    .clk, .rst, .scan_en,
+    .clk, .rst, .rst_early, .scan_en,
     .drn_vld(p_drn_vld), .drn_data(p_drn_data), .drn_sb(p_drn_sb), .drn_stop(p_drn_stop),
     .own_oh, .own_seq(gnt_seq), .mi_eob,
     .ras_vld, .ras_data, .ras_sb, .ras_rdy,
