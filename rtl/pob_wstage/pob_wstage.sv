module pob_wstage import pob_pkg::*; #(
  parameter int IW = (NB > 1) ? $clog2(NB) : 1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  // from ingress I1
  input  logic            i_vld,
  input  logic [IW-1:0]   i_idx,
  input  logic            i_eob,
  input  logic            i_eop,
  input  logic [DW-1:0]   i_data,
  output logic [1:0]      pend,      // beats in W0 and W1
  // table read (W0)
  output logic [IW-1:0]   tr_idx,
  input  logic [BLKW-1:0] tr_tb,
  input  logic [1:0]      tr_u0,
  input  logic [1:0]      tr_u1,
  input  logic            tr_has,
  // table write (W1)
  output logic            tw_vld,
  output logic [IW-1:0]   tw_idx,
  output logic [BLKW-1:0] tw_tb,
  output logic [1:0]      tw_u0,
  output logic [1:0]      tw_u1,
  output logic [BLKW-1:0] tw_hd,
  output logic            tw_eob,
  // allocator
  input  logic [BLKW-1:0] nf,
  output logic            alloc,
  output logic            lk_new,
  output logic            lk_app,
  output logic            lk_lnk,
  output logic [BLKW-1:0] lk_tb,
  output logic [1:0]      lk_pos,
  output logic            lk_bank,
  output logic            lk_eop,
  // drain's read this cycle
  input  logic            rd_fire,
  input  logic            rd_bank,
  // store write port
  output logic            wr_en,
  output logic            wr_bank,
  output logic [7:0]      wr_row,
  output logic [DW-1:0]   wr_data
);

  // W0
  logic            w0_vld;
  logic [IW-1:0]   w0_idx;
  logic            w0_eob, w0_eop;
  logic [DW-1:0]   w0_data;

  always_ff @(posedge clk) begin
    if (rst) w0_vld <= 1'b0;
    else     w0_vld <= i_vld;
  end
  logic g0;
  pob_cg u_cg_w0 (.clk(clk), .en(i_vld), .rst(rst), .scan_en(scan_en), .gclk(g0));
  always_ff @(posedge g0) begin
    w0_idx  <= i_idx;
    w0_eob  <= i_eob;
    w0_eop  <= i_eop;
    w0_data <= i_data;
  end

  // W1
  logic            w1_vld;
  logic [IW-1:0]   w1_idx;
  logic            w1_eob, w1_eop;
  logic [DW-1:0]   w1_data;
  logic [BLKW-1:0] w1_tb;
  logic [1:0]      w1_u0, w1_u1;
  logic            w1_has;

  // forwarding from W1 to W0
  logic            wb, need_new, uw_lo;
  logic [1:0]      uw, n_u0, n_u1;
  logic [BLKW-1:0] blk;

  assign tr_idx = w0_idx;
  logic            fwd;
  logic [BLKW-1:0] t_tb;
  logic [1:0]      t_u0, t_u1;
  logic            t_has;
  assign fwd   = w1_vld & (w1_idx == w0_idx);
  assign t_tb  = fwd ? blk  : tr_tb;
  assign t_u0  = fwd ? n_u0 : tr_u0;
  assign t_u1  = fwd ? n_u1 : tr_u1;
  assign t_has = fwd | tr_has;

  always_ff @(posedge clk) begin
    if (rst) w1_vld <= 1'b0;
    else     w1_vld <= w0_vld;
  end
  logic g1;
  pob_cg u_cg_w1 (.clk(clk), .en(w0_vld), .rst(rst), .scan_en(scan_en), .gclk(g1));
  always_ff @(posedge g1) begin
    w1_idx  <= w0_idx;
    w1_eob  <= w0_eob;
    w1_eop  <= w0_eop;
    w1_data <= w0_data;
    w1_tb   <= t_tb;
    w1_u0   <= t_u0;
    w1_u1   <= t_u1;
    w1_has  <= t_has;
  end

  // steering
  // the drain's bank comes from a register, which keeps the steering off the
  // pointer chase (DR-1)
  logic pref;
  assign pref     = w1_has & (w1_u0 > w1_u1);
  assign wb       = rd_fire ? ~rd_bank : pref;
  assign uw       = wb ? w1_u1 : w1_u0;
  assign uw_lo    = uw[0];
  assign need_new = ~w1_has | (uw == 2'd2);
  assign blk      = need_new ? nf : w1_tb;
  assign n_u0     = need_new ? {1'b0, ~wb} : w1_u0 + {1'b0, ~wb};
  assign n_u1     = need_new ? {1'b0,  wb} : w1_u1 + {1'b0,  wb};

  assign wr_en   = w1_vld;
  assign wr_bank = wb;
  assign wr_row  = {blk, need_new ? 1'b0 : uw_lo};
  assign wr_data = w1_data;

  assign tw_vld = w1_vld;
  assign tw_idx = w1_idx;
  assign tw_tb  = blk;
  assign tw_u0  = n_u0;
  assign tw_u1  = n_u1;
  assign tw_hd  = nf;
  assign tw_eob = w1_eob;

  assign alloc   = w1_vld & need_new;
  assign lk_new  = w1_vld & need_new;
  assign lk_app  = w1_vld & ~need_new;
  assign lk_lnk  = w1_vld & need_new & w1_has;
  assign lk_tb   = w1_tb;
  assign lk_pos  = w1_u0 + w1_u1;
  assign lk_bank = wb;
  assign lk_eop  = w1_eop;

  assign pend = {1'b0, w0_vld} + {1'b0, w1_vld};

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  // write and read in separate banks (DR-1)
  a_bank_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    (w1_vld && rd_fire) |-> (wb != rd_bank))
    else $error("pob_wstage: write and read in bank %0d", wb);
  a_tail_slots: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    (w1_vld && w1_has) |-> (w1_u0 <= 2'd2 && w1_u1 <= 2'd2 && ({1'b0, w1_u0} + {1'b0, w1_u1}) != 3'd0))
    else $error("pob_wstage: tail block slot count out of range");

endmodule
