module pob_merge
  import pob_pkg::*;
#(
  // a station added on the drain buses or on drn_stop adds one to RT
  parameter int RT      = 4,            // beats that still arrive after drn_stop rises
  parameter int STOP_AT = RT + 1,       // skid fill that raises drn_stop
  parameter int SKID    = STOP_AT + RT  // output skid buffer, beats
) (
  input  logic                      clk,
  input  logic                      rst,       // core reset, synchronous, high active
  input  logic                      rst_early, // the same reset two stations ahead
  input  logic                      scan_en,
  // drain buses from the partitions' output registers
  input  logic [NPART-1:0]          drn_vld,
  input  logic [NPART-1:0][DW-1:0]  drn_data,
  input  logic [NPART-1:0][SBW-1:0] drn_sb,
  output logic [NPART-1:0]          drn_stop,
  // head of order
  input  logic [NPART-1:0]          own_oh,    // owner of the head batch, one-hot
  input  logic [SEQW-1:0]           own_seq,   // its seq; read by the check only
  output logic                      mi_eob,    // owner's EOB beat in the input register
  // raster output
  output logic                      ras_vld,
  output logic [DW-1:0]             ras_data,
  output logic [SBW-1:0]            ras_sb,
  input  logic                      ras_rdy,
  // events for the counters, registered
  output logic                      ev_beat_out,
  output logic                      ev_stall,
  output logic [NPART-1:0]          ev_batch_out
);
  localparam int BW  = BEATW + CLW;        // a beat and its cluster: 275 bits
  localparam int SCW = $clog2(SKID + 1);

  // E4 input registers
  logic [NPART-1:0]            mi_vld;
  logic [NPART-1:0][BEATW-1:0] mi_beat;

  for (genvar p = 0; p < NPART; p++) begin : g_mi
    logic gclk;
    pob_cg u_cg (.clk, .en(drn_vld[p]), .rst, .scan_en, .gclk);
    // the EOB bit alone has a reset, because it steers the head of order
    logic             e;
    logic [BEATW-2:0] q;
    always_ff @(posedge gclk) begin
      if (rst) e <= 1'b0;
      else     e <= drn_sb[p][SBW-1];
      q <= {drn_sb[p][SBW-2:0], drn_data[p]};
    end
    assign mi_beat[p] = {e, q};
  end

  always_ff @(posedge clk) begin
    if (rst) mi_vld <= '0;
    else     mi_vld <= drn_vld;
  end

  // one-hot AND-OR
  logic [NPART-1:0] sel;
  logic [BEATW-1:0] m_beat;
  logic [CLW-1:0]   m_cl;
  logic             m_vld;

  assign sel = mi_vld & own_oh;
  always_comb begin
    m_beat = '0;
    m_cl   = '0;
    for (int p = 0; p < NPART; p++) begin
      m_beat = m_beat | ({BEATW{sel[p]}} & mi_beat[p]);
      m_cl   = m_cl   | ({CLW{sel[p]}} & CLW'(p));
    end
  end
  assign m_vld  = |sel;
  assign mi_eob = m_vld & m_beat[BEATW-1];   // sb[15]: end of batch

  // output skid buffer
  // after a stall, the STOP_AT - 1 beats left here and the one in ras_* cover
  // the RT + 1 cycles that a new read takes to arrive
  logic [BW-1:0]  sk_q [SKID];
  logic [SKID-1:0] sk_wp, sk_rp;           // one-hot pointers
  logic [BW-1:0]  sk_head;
  logic [SCW-1:0] sk_n, sk_nx;
  logic           sk_empty, take, sk_pop, sk_push, ras_ld;
  logic [CLW-1:0] ras_cl;

  assign sk_empty = (sk_n == '0);
  assign take     = !ras_vld || ras_rdy;             // ras_* can load this cycle
  assign sk_pop   = take && !sk_empty;
  assign sk_push  = m_vld && !(take && sk_empty);     // else the beat bypasses to ras_*
  assign ras_ld   = take && (!sk_empty || m_vld);
  assign sk_nx    = sk_n + SCW'(sk_push) - SCW'(sk_pop);

  for (genvar i = 0; i < SKID; i++) begin : g_sk
    logic gclk;
    logic [BW-1:0] q;
    pob_cg u_cg (.clk, .en(sk_push && sk_wp[i]), .rst, .scan_en, .gclk);
    always_ff @(posedge gclk) q <= {m_cl, m_beat};
    assign sk_q[i] = q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sk_wp    <= SKID'(1);
      sk_rp    <= SKID'(1);
      sk_n     <= '0;
      drn_stop <= '0;
    end else begin
      if (sk_push) sk_wp <= {sk_wp[SKID-2:0], sk_wp[SKID-1]};
      if (sk_pop)  sk_rp <= {sk_rp[SKID-2:0], sk_rp[SKID-1]};
      sk_n     <= sk_nx;
      drn_stop <= {NPART{sk_nx >= SCW'(STOP_AT)}};
    end
  end

  always_comb begin
    sk_head = '0;
    for (int i = 0; i < SKID; i++) sk_head = sk_head | ({BW{sk_rp[i]}} & sk_q[i]);
  end

  // E5 ras_* registers
  logic ras_gclk;
  pob_cg u_cg_ras (.clk, .en(ras_ld), .rst, .scan_en, .gclk(ras_gclk));
  always_ff @(posedge ras_gclk) begin
    {ras_cl, ras_sb, ras_data} <= sk_empty ? {m_cl, m_beat} : sk_head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ras_vld      <= 1'b0;
      ev_beat_out  <= 1'b0;
      ev_stall     <= 1'b0;
      ev_batch_out <= '0;
    end else begin
      // rst_early clears ras_vld before the first reset edge
      if (rst_early)  ras_vld <= 1'b0;
      else if (take) ras_vld <= !sk_empty || m_vld;
      ev_beat_out  <= ras_vld && ras_rdy;
      ev_stall     <= ras_vld && !ras_rdy;
      ev_batch_out <= (ras_vld && ras_rdy && ras_sb[SBW-1]) ? (NPART'(1) << ras_cl) : '0;
    end
  end

  // assertions
  a_skid_ovf: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(sk_push && !sk_pop && sk_n == SCW'(SKID)))
    else $error("pob_merge: output skid buffer overflow");
  a_owner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (mi_vld & ~own_oh) == '0)
    else $error("pob_merge: beat from partition(s) %b, owner %b", mi_vld, own_oh);
  a_seq: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    m_vld |-> (m_beat[DW +: SEQW] == own_seq))
    else $error("pob_merge: beat of seq %0d while the head is %0d", m_beat[DW +: SEQW], own_seq);
endmodule
