module pob_drain import pob_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  // grant and stop ports (registered here)
  input  logic            gnt_vld,
  input  logic [SEQW-1:0] gnt_seq,
  input  logic            drn_stop,
  // drain port (registered outputs)
  output logic            drn_vld,
  output logic [DW-1:0]   drn_data,
  output logic [SBW-1:0]  drn_sb,
  // drain head of the table
  input  logic            dh_vld,
  input  logic            dh_cmp,
  input  logic [SEQW-1:0] dh_seq,
  input  logic [BLKW-1:0] dh_head,
  input  logic [BLKW-1:0] dh_tail,
  output logic            dh_free,     // the batch's EOB beat is read
  output logic            dh_granted,  // the drain head holds the grant
  // link read port
  output logic [BLKW-1:0] lr_idx,
  input  logic [BLKW-1:0] lr_next,
  input  logic [3:0]      lr_ob,
  input  logic [1:0]      lr_cnt,
  input  logic [3:0]      lr_eop,
  // block release (registered)
  output logic            rel_vld,
  output logic [BLKW-1:0] rel_blk,
  // store read port
  output logic            rd_fire,
  output logic            rd_bank,
  output logic [7:0]      rd_row,
  output logic            rp_bank,     // bank of the read in flight
  input  logic [DW-1:0]   rd_data
);

  // ports
  logic            gnt_vld_r, stop_r;
  logic [SEQW-1:0] gnt_seq_r;
  always_ff @(posedge clk) begin
    gnt_vld_r <= gnt_vld;
    gnt_seq_r <= gnt_seq;
    stop_r    <= drn_stop;
  end
  logic gnt;
  assign gnt = gnt_vld_r & ~rst;

  // state
  typedef enum logic [2:0] {IDLE, P1, P2, ARM, ACT} st_t;
  st_t st_q;

  logic            gv_q;           // a grant is held
  logic [SEQW-1:0] gs_q;           // its seq
  logic            dhg_q;

  logic [SEQW-1:0] b_seq;          // batch being drained
  logic [BLKW-1:0] b_tb;           // its tail block
  logic [BLKW-1:0] pf;             // next block of the current one (prefetch index)
  logic [BLKW-1:0] a_blk;          // block of the beat at rd_*
  logic [1:0]      a_j;            // its position in the block
  logic [3:0]      cur_ob, cur_eop;
  logic [1:0]      cur_cnt;
  logic            cur_tail;       // a_blk is the batch's tail block
  logic [3:0]      nx_ob, nx_eop;
  logic [1:0]      nx_cnt;
  logic [BLKW-1:0] nx_next;
  logic            rb_q;           // rd_bank
  logic [7:0]      rr_q;           // rd_row
  logic            eblk_q;         // the beat at rd_* ends its block
  logic            last_q;         // and its batch
  logic            eop_q;          // its EOP flag

  // control
  // a grant that arrives in ARM starts the read from the grant's input
  // register, to clock the first address into the SRAM at E2
  logic start, fire, done, sw;
  assign start = (st_q == ARM) & ~stop_r &
                 ((gv_q & (gs_q == b_seq)) | (gnt & (gnt_seq_r == b_seq)));
  assign fire  = ((st_q == ACT) & ~stop_r) | start;
  assign done  = fire & last_q;
  assign sw    = fire & eblk_q & ~last_q;

  assign lr_idx = pf;

  // next position in the block
  logic [1:0] j1;
  logic       ob1, slot1, eblk1, eop1;
  always_comb begin
    j1    = a_j + 2'd1;
    ob1   = cur_ob[j1];
    slot1 = 1'b0;
    for (int i = 0; i < 3; i++)
      if (2'(i) < j1 && cur_ob[i] == ob1) slot1 = 1'b1;
    eblk1 = (j1 == cur_cnt);
    eop1  = cur_eop[j1];
  end

  // pointer chase
  // the next address is built from registers alone in the cycle before, and
  // the write stage steers by rd_bank (DR-1)
  logic ch_en, ch_gclk;
  assign ch_en = (st_q == IDLE) | (st_q == P1) | (st_q == P2) | fire;
  pob_cg u_cg_ch (.clk(clk), .en(ch_en), .rst(rst), .scan_en(scan_en), .gclk(ch_gclk));
  always_ff @(posedge ch_gclk) begin
    if (rst) begin
      st_q <= IDLE;
    end else begin
      case (st_q)
        IDLE: if (dh_vld && dh_cmp) begin
          b_seq <= dh_seq;
          b_tb  <= dh_tail;
          pf    <= dh_head;
          st_q  <= P1;
        end
        P1: begin                      // lr = link entry of the head block
          a_blk    <= pf;
          a_j      <= 2'd0;
          cur_ob   <= lr_ob;
          cur_cnt  <= lr_cnt;
          cur_eop  <= lr_eop;
          cur_tail <= (pf == b_tb);
          pf       <= lr_next;
          rb_q     <= lr_ob[0];
          rr_q     <= {pf, 1'b0};
          eblk_q   <= (lr_cnt == 2'd0);
          last_q   <= (pf == b_tb) & (lr_cnt == 2'd0);
          eop_q    <= lr_eop[0];
          st_q     <= P2;
        end
        P2: st_q <= ARM;               // nx lands
        ARM, ACT: if (fire) begin
          if (done) begin
            st_q <= IDLE;
          end else if (eblk_q) begin   // to the next block: from nx
            a_blk    <= pf;
            a_j      <= 2'd0;
            cur_ob   <= nx_ob;
            cur_cnt  <= nx_cnt;
            cur_eop  <= nx_eop;
            cur_tail <= (pf == b_tb);
            pf       <= nx_next;
            rb_q     <= nx_ob[0];
            rr_q     <= {pf, 1'b0};
            eblk_q   <= (nx_cnt == 2'd0);
            last_q   <= (pf == b_tb) & (nx_cnt == 2'd0);
            eop_q    <= nx_eop[0];
            st_q     <= ACT;
          end else begin               // within the block
            a_j      <= j1;
            rb_q     <= ob1;
            rr_q     <= {a_blk, slot1};
            eblk_q   <= eblk1;
            last_q   <= cur_tail & eblk1;
            eop_q    <= eop1;
            st_q     <= ACT;
          end
        end
        default: st_q <= IDLE;
      endcase
    end
  end

  // prefetch
  // a closed block holds at least 2 beats, which gives nx a cycle to land
  // before the chase leaves the block
  logic nx_en, nx_gclk;
  assign nx_en = (st_q == P2) | (st_q == ARM) | (st_q == ACT);
  pob_cg u_cg_nx (.clk(clk), .en(nx_en), .rst(rst), .scan_en(scan_en), .gclk(nx_gclk));
  always_ff @(posedge nx_gclk) begin
    nx_next <= lr_next;
    nx_ob   <= lr_ob;
    nx_cnt  <= lr_cnt;
    nx_eop  <= lr_eop;
  end

  assign rd_fire = fire;
  assign rd_bank = rb_q;
  assign rd_row  = rr_q;
  assign dh_free = done;

  // grant holder
  always_ff @(posedge clk) begin
    if (rst) begin
      gv_q  <= 1'b0;
      dhg_q <= 1'b0;
    end else begin
      // a batch that is done gives up its grant, also one that came in
      // the cycle it was done, so that no grant outlives its batch
      if (done)     gv_q <= 1'b0;
      else if (gnt) gv_q <= 1'b1;
      dhg_q <= gv_q & dh_vld & (gs_q == dh_seq) & ~done;
    end
  end
  logic gs_gclk;
  pob_cg u_cg_gs (.clk(clk), .en(gnt), .rst(rst), .scan_en(scan_en), .gclk(gs_gclk));
  always_ff @(posedge gs_gclk) gs_q <= gnt_seq_r;
  assign dh_granted = dhg_q;

  // release and read in flight
  logic            p_vld, p_bank;
  logic [SBW-1:0]  p_sb;
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_vld <= 1'b0;
      p_vld   <= 1'b0;
    end else begin
      rel_vld <= fire & eblk_q;        // the beat read ends its block
      p_vld   <= fire;
    end
  end
  logic pr_gclk;
  pob_cg u_cg_pr (.clk(clk), .en(fire), .rst(rst), .scan_en(scan_en), .gclk(pr_gclk));
  always_ff @(posedge pr_gclk) begin
    rel_blk <= a_blk;
    p_bank  <= rb_q;
    p_sb    <= {last_q, eop_q, b_seq};
  end
  assign rp_bank = p_bank;

  // output register
  always_ff @(posedge clk) begin
    if (rst) drn_vld <= 1'b0;
    else     drn_vld <= p_vld;
  end
  logic o_gclk;
  pob_cg u_cg_o (.clk(clk), .en(p_vld), .rst(rst), .scan_en(scan_en), .gclk(o_gclk));
  always_ff @(posedge o_gclk) begin
    drn_data <= rd_data;
    drn_sb   <= p_sb;
  end

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  a_chase_two_beats: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    sw |-> (a_j != 2'd0))
    else $error("pob_drain: a closed block of one beat; the prefetch has not landed");
  a_reset_reached: assert property (@(posedge clk) disable iff (chk !== 1'b1)
    $fell(rst) |-> (st_q == IDLE))
    else $error("pob_drain: reset did not reach the chase state");

endmodule
