module pob_alloc import pob_pkg::*; (
  input  logic            clk,
  input  logic            rst,       // synchronised reset, high active
  input  logic            scan_en,
  // allocation by the write stage (W1)
  input  logic            alloc,     // take nf this cycle
  output logic [BLKW-1:0] nf,
  output logic [7:0]      free_cnt,  // free blocks, nf included
  // release by the drain (registered there)
  input  logic            rel_vld,
  input  logic [BLKW-1:0] rel_blk,
  // link writes by the write stage (W1)
  input  logic            lk_new,    // open block nf with its first beat
  input  logic            lk_app,    // append a beat to block lk_tb at lk_pos
  input  logic            lk_lnk,    // lk_tb.next = nf
  input  logic [BLKW-1:0] lk_tb,
  input  logic [1:0]      lk_pos,
  input  logic            lk_bank,
  input  logic            lk_eop,
  // read port of the drain's prefetch
  input  logic [BLKW-1:0] lr_idx,
  output logic [BLKW-1:0] lr_next,
  output logic [3:0]      lr_ob,
  output logic [1:0]      lr_cnt,    // beats - 1
  output logic [3:0]      lr_eop
);

  // free list
  logic [NBLK-1:0] fmap_q;           // 1: free, not in nf
  logic [BLKW-1:0] nf_q;
  logic            nf_vld_q;
  logic [7:0]      cnt_q;

  // first free block
  logic [BLKW-1:0] ff;
  logic            ff_any;
  always_comb begin : ffs_tree
    logic [NBLK-1:0]           a;
    logic [NBLK-1:0][BLKW-1:0] ix;
    a  = fmap_q;
    ix = '0;
    for (int l = 0; l < BLKW; l++) begin
      for (int k = 0; k < NBLK/2; k++) begin
        if (k < (NBLK >> (l + 1))) begin
          ix[k] = a[2*k] ? ix[2*k] : (ix[2*k+1] | BLKW'(1 << l));
          a[k]  = a[2*k] | a[2*k+1];
        end
      end
    end
    ff     = ix[0];
    ff_any = a[0];
  end

  // nf is refilled from the bitmap register, to keep the search off the
  // allocation path
  logic take;
  assign take = (~nf_vld_q | alloc) & ff_any;

  logic fl_en, fl_gclk;
  assign fl_en = take | alloc | rel_vld;
  pob_cg u_cg_fl (.clk(clk), .en(fl_en), .rst(rst), .scan_en(scan_en), .gclk(fl_gclk));

  always_ff @(posedge fl_gclk) begin
    if (rst) begin
      fmap_q   <= '1;
      nf_q     <= '0;
      nf_vld_q <= 1'b0;
      cnt_q    <= 8'(NBLK);
    end else begin
      for (int b = 0; b < NBLK; b++) begin
        if (rel_vld && rel_blk == BLKW'(b)) fmap_q[b] <= 1'b1;
        else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;
      end
      if (take)       nf_q <= ff;
      if (take)       nf_vld_q <= 1'b1;
      else if (alloc) nf_vld_q <= 1'b0;
      cnt_q <= cnt_q + {7'd0, rel_vld} - {7'd0, alloc};
    end
  end

  assign nf       = nf_q;
  assign free_cnt = cnt_q;

  // link table
  logic [NBLK-1:0][BLKW-1:0] lt_next;
  logic [NBLK-1:0][3:0]      lt_ob;
  logic [NBLK-1:0][1:0]      lt_cnt;
  logic [NBLK-1:0][3:0]      lt_eop;

  // a new block writes every position, of which only position 0 counts
  logic [3:0] posm;
  logic [1:0] cnt_new;
  assign posm    = lk_new ? 4'b1111 : (4'b0001 << lk_pos);
  assign cnt_new = lk_new ? 2'd0 : lk_pos;

  for (genvar b = 0; b < NBLK; b++) begin : g_lt
    logic            wr_nx, wr_bd, gclk_nx, gclk_bd;
    logic [BLKW-1:0] nx_r;
    logic [3:0]      ob_r, eop_r;
    logic [1:0]      cnt_r;
    assign wr_nx = lk_lnk & (lk_tb == BLKW'(b));
    assign wr_bd = (lk_new & (nf_q == BLKW'(b))) | (lk_app & (lk_tb == BLKW'(b)));
    pob_cg u_cg_nx (.clk(clk), .en(wr_nx), .rst(rst), .scan_en(scan_en), .gclk(gclk_nx));
    pob_cg u_cg_bd (.clk(clk), .en(wr_bd), .rst(rst), .scan_en(scan_en), .gclk(gclk_bd));
    // no reset, because every entry is written before the drain reads it
    always_ff @(posedge gclk_nx) nx_r <= nf_q;
    always_ff @(posedge gclk_bd) begin
      for (int i = 0; i < 4; i++) begin
        if (posm[i]) begin
          ob_r[i]  <= lk_bank;
          eop_r[i] <= lk_eop;
        end
      end
      cnt_r <= cnt_new;
    end
    assign lt_next[b] = nx_r;
    assign lt_ob[b]   = ob_r;
    assign lt_cnt[b]  = cnt_r;
    assign lt_eop[b]  = eop_r;
  end

  assign lr_next = lt_next[lr_idx];
  assign lr_ob   = lt_ob[lr_idx];
  assign lr_cnt  = lt_cnt[lr_idx];
  assign lr_eop  = lt_eop[lr_idx];

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  a_alloc_has_block: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    alloc |-> nf_vld_q)
    else $error("pob_alloc: allocation with no free block");
  a_no_double_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    rel_vld |-> (!fmap_q[rel_blk] && !(nf_vld_q && nf_q == rel_blk)))
    else $error("pob_alloc: block %0d released while free", rel_blk);
  a_free_count: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    (32'(cnt_q) == 32'($countones(fmap_q)) + 32'(nf_vld_q)) && (cnt_q <= 8'(NBLK)))
    else $error("pob_alloc: free count %0d does not match the free list", cnt_q);
  // reset through the free list's gate (DR-6)
  a_reset_reached: assert property (@(posedge clk) disable iff (chk !== 1'b1)
    $fell(rst) |-> (fmap_q == '1 && !nf_vld_q && cnt_q == 8'(NBLK)))
    else $error("pob_alloc: reset did not reach the free list");
  a_one_link_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    !(lk_new && lk_app))
    else $error("pob_alloc: new block and append in one cycle");

endmodule
