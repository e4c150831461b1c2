module pob_asg
  import pob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,        // core reset, synchronous, high active
  input  logic                  rst_early,  // the same reset two stations ahead
  input  logic                  scan_en,
  // assignment link
  input  logic                  asg_vld,
  input  logic [SEQW-1:0]       asg_seq,
  input  logic [CLW-1:0]        asg_cl,
  output logic                  asg_rdy,
  // announcement register, to the stations
  output logic [NPART-1:0]      ann_vld,
  output logic [SEQW-1:0]       ann_seq,
  // head of order
  input  logic [$clog2(FIFO_DEPTH)-1:0] rd_sel,    // entry that the next grant takes
  output logic [SEQW-1:0]       cand_seq,
  output logic [CLW-1:0]        cand_cl,
  output logic [SEQW-1:0]       head_seq,   // FIFO head; read by the grant check only
  input  logic                  pop,        // the head batch's EOB entered the merge
  input  logic [NPART-1:0]      pop_oh,     // its cluster, one-hot
  // error event
  output logic                  seq_gap     // one-cycle pulse
);
  localparam int PW_L = $clog2(FIFO_DEPTH);
  localparam int EW   = SEQW + CLW;                 // 17 bits an entry
  localparam int FCW  = $clog2(FIFO_DEPTH + 1);     // FIFO counts, 0 to 128
  localparam int CCW  = $clog2(NB + 1);             // cluster counts, 0 to NB

  // skid buffer
  logic          acc;                   // a transfer on the link
  logic [EW-1:0] sk_q [2];
  logic          sk_wp, sk_rp;
  logic [1:0]    sk_n;
  logic          sk_pop;                // skid head moves into the FIFO
  logic [EW-1:0] sk_head;
  logic [FCW-1:0] fq_n;                 // entries in the FIFO proper

  assign acc     = asg_vld & asg_rdy;
  assign sk_head = sk_q[sk_rp];
  // the admission count holds the FIFO to 126 entries, and the test of fq_n
  // is kept to make an overflow visible to the assertion below
  assign sk_pop  = (sk_n != 2'd0) && (fq_n != FCW'(FIFO_DEPTH));

  for (genvar i = 0; i < 2; i++) begin : g_sk
    logic gclk;
    logic [EW-1:0] q;
    pob_cg u_cg (.clk, .en(acc && (sk_wp == 1'(i))), .rst, .scan_en, .gclk);
    always_ff @(posedge gclk) q <= {asg_seq, asg_cl};
    assign sk_q[i] = q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sk_wp <= 1'b0;
      sk_rp <= 1'b0;
      sk_n  <= 2'd0;
    end else begin
      sk_wp <= sk_wp ^ acc;
      sk_rp <= sk_rp ^ sk_pop;
      sk_n  <= sk_n + 2'(acc) - 2'(sk_pop);
    end
  end

  // FIFO
  logic [PW_L-1:0] wp, rp;
  logic [EW-1:0]   mem [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_ent
    logic gclk;
    logic [EW-1:0] q;
    pob_cg u_cg (.clk, .en(sk_pop && (wp == PW_L'(i))), .rst, .scan_en, .gclk);
    always_ff @(posedge gclk) q <= sk_head;
    assign mem[i] = q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wp   <= '0;
      rp   <= '0;
      fq_n <= '0;
    end else begin
      wp   <= wp + PW_L'(sk_pop);
      rp   <= rp + PW_L'(pop);
      fq_n <= fq_n + FCW'(sk_pop) - FCW'(pop);
    end
  end

  assign {cand_seq, cand_cl} = mem[rd_sel];
  assign head_seq            = mem[rp][EW-1:CLW];

  // admission (DR-2)
  // asg_rdy is computed from the counts after this cycle, and the link's late
  // inputs only select between two results made from registers
  logic [FCW-1:0] fa_n, fa_b;
  logic [CCW-1:0] cl_n [NPART];
  logic           rdy_nx;
  logic           ok_f;
  logic [NPART-1:0] ok_c;

  assign fa_b = fa_n - FCW'(pop);
  assign ok_f = acc ? (fa_b < FCW'(FIFO_DEPTH - 3)) : (fa_b < FCW'(FIFO_DEPTH - 2));
  for (genvar c = 0; c < NPART; c++) begin : g_cl
    logic [CCW-1:0] b;
    assign b       = cl_n[c] - CCW'(pop_oh[c]);
    assign ok_c[c] = (acc && asg_cl == CLW'(c)) ? (b < CCW'(NB - 3)) : (b < CCW'(NB - 2));
    always_ff @(posedge clk) begin
      if (rst) cl_n[c] <= '0;
      else     cl_n[c] <= b + CCW'(acc && asg_cl == CLW'(c));
    end
  end
  assign rdy_nx = ok_f && (&ok_c);

  // rst_early clears asg_rdy before the first reset edge, so that the link
  // takes nothing on any reset edge
  always_ff @(posedge clk) begin
    if (rst) begin
      fa_n    <= '0;
      asg_rdy <= 1'b0;
    end else begin
      fa_n    <= fa_b + FCW'(acc);
      asg_rdy <= rdy_nx && !rst_early;
    end
  end

  // seq check
  logic [SEQW-1:0] exp_seq;
  logic            exp_vld;
  logic [SEQW-1:0] hd_seq;
  logic [CLW-1:0]  hd_cl;
  assign {hd_seq, hd_cl} = sk_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      exp_vld <= 1'b0;
      exp_seq <= '0;
      seq_gap <= 1'b0;
    end else begin
      seq_gap <= sk_pop && exp_vld && (hd_seq != exp_seq);
      if (sk_pop) begin
        exp_vld <= 1'b1;
        exp_seq <= hd_seq + SEQW'(1);   // wraps at 2^14
      end
    end
  end

  // announcement
  logic ann_gclk;
  pob_cg u_cg_ann (.clk, .en(sk_pop), .rst, .scan_en, .gclk(ann_gclk));
  always_ff @(posedge ann_gclk) ann_seq <= hd_seq;

  always_ff @(posedge clk) begin
    if (rst) ann_vld <= '0;
    else     ann_vld <= sk_pop ? (NPART'(1) << hd_cl) : '0;
  end

  // assertions
  a_skid_ovf: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(acc && sk_n == 2'd2 && !sk_pop))
    else $error("pob_asg: assignment skid buffer overflow");
  a_fifo_ovf: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(sk_pop && fq_n == FCW'(FIFO_DEPTH) && !pop))
    else $error("pob_asg: assignment FIFO overflow");
  a_fifo_udf: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pop && fq_n == '0))
    else $error("pob_asg: pop of an empty assignment FIFO");
  a_fa_lim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fa_n <= FCW'(FIFO_DEPTH - 2))
    else $error("pob_asg: admission count above %0d", FIFO_DEPTH - 2);
  for (genvar c = 0; c < NPART; c++) begin : g_acl
    a_cl_lim: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      cl_n[c] <= CCW'(NB - 2))
      else $error("pob_asg: cluster %0d holds more than NB-2 open batches", c);
    a_cl_udf: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(pop_oh[c] && cl_n[c] == '0))
      else $error("pob_asg: cluster %0d count below zero", c);
  end
endmodule
