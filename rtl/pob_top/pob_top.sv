module pob_top
  import pob_pkg::*;
(
  input  logic            clk,
  input  logic            reg_clk,
  input  logic            rst_n,
  input  logic            gc0_vld,
  input  logic [DW-1:0]   gc0_data,
  input  logic [SBW-1:0]  gc0_sb,
  output logic [1:0]      gc0_crd,
  input  logic            gc1_vld,
  input  logic [DW-1:0]   gc1_data,
  input  logic [SBW-1:0]  gc1_sb,
  output logic [1:0]      gc1_crd,
  input  logic            gc2_vld,
  input  logic [DW-1:0]   gc2_data,
  input  logic [SBW-1:0]  gc2_sb,
  output logic [1:0]      gc2_crd,
  input  logic            gc3_vld,
  input  logic [DW-1:0]   gc3_data,
  input  logic [SBW-1:0]  gc3_sb,
  output logic [1:0]      gc3_crd,
  input  logic            gc4_vld,
  input  logic [DW-1:0]   gc4_data,
  input  logic [SBW-1:0]  gc4_sb,
  output logic [1:0]      gc4_crd,
  input  logic            gc5_vld,
  input  logic [DW-1:0]   gc5_data,
  input  logic [SBW-1:0]  gc5_sb,
  output logic [1:0]      gc5_crd,
  input  logic            gc6_vld,
  input  logic [DW-1:0]   gc6_data,
  input  logic [SBW-1:0]  gc6_sb,
  output logic [1:0]      gc6_crd,
  input  logic            gc7_vld,
  input  logic [DW-1:0]   gc7_data,
  input  logic [SBW-1:0]  gc7_sb,
  output logic [1:0]      gc7_crd,
  input  logic            asg_vld,
  input  logic [SEQW-1:0] asg_seq,
  input  logic [CLW-1:0]  asg_cl,
  output logic            asg_rdy,
  output logic            ras_vld,
  output logic [DW-1:0]   ras_data,
  output logic [SBW-1:0]  ras_sb,
  input  logic            ras_rdy,
  input  logic            reg_req,
  input  logic            reg_wr,
  input  logic [9:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  input  logic            scan_en,
  input  logic [NC-1:0]   scan_in,
  output logic [NC-1:0]   scan_out
);
  // channel stations
  // the grant and drain buses have no station, to keep ras_vld within 5
  // cycles of a head advance
  localparam int ANN_DEPTH = 1;
  localparam int GNT_DEPTH = 0;
  localparam int CFG_DEPTH = 1;
  localparam int STS_DEPTH = 1;
  localparam int RST_DEPTH = 2;
  localparam int ANN_LAT   = 2 + ANN_DEPTH;

  // reset
  logic rs_c, rs_r;               // rst_n synchronised into clk and reg_clk
  pob_sync u_sync_rst_c (.clk,          .d(rst_n), .q(rs_c));
  pob_sync u_sync_rst_r (.clk(reg_clk), .d(rst_n), .q(rs_r));

  logic rst_r;                    // reg_clk domain reset, high active
  assign rst_r = !rs_r;

  // the top's core logic takes as many stations as the partitions, so that
  // both leave reset on the same edge
  logic rst_n_top;
  logic rst;                      // the top's core reset, high active
  pob_pipe #(.W(1), .DEPTH(RST_DEPTH)) u_rst_top (.clk, .rst(1'b0), .d(rs_c), .q(rst_n_top));
  assign rst = !rst_n_top;

  // the port flops are cleared from the synchroniser's output too, so that
  // they read 0 from the first reset edge of the logic behind them
  logic rst_early;
  assign rst_early = !rs_c;

  logic [NPART-1:0] part_rst_n;
  for (genvar p = 0; p < NPART; p++) begin : g_rst
    pob_pipe #(.W(1), .DEPTH(RST_DEPTH)) u_st (.clk, .rst(1'b0), .d(rs_c), .q(part_rst_n[p]));
  end

  // partition nets
  logic [NPART-1:0]            p_drn_vld;
  logic [NPART-1:0][DW-1:0]    p_drn_data;
  logic [NPART-1:0][SBW-1:0]   p_drn_sb;
  logic [NPART-1:0]            p_drn_stop;
  logic [NPART-1:0]            p_ann_vld, p_gnt_vld;
  logic [SEQW-1:0]             p_ann_seq, p_gnt_seq;
  logic [NPART-1:0]            p_cfg_en;
  logic [NPART-1:0][RSVW-1:0]  p_cfg_rsv;
  logic [NPART-1:0]            p_sts_beat, p_sts_drop, p_sts_trunc;
  logic [NPART-1:0][S-1:0]     p_scan_out;

  // assignment, head of order
  logic [NPART-1:0]               ann_vld;
  logic [SEQW-1:0]                ann_seq;
  logic [$clog2(FIFO_DEPTH)-1:0]  rd_sel;
  logic [SEQW-1:0]                cand_seq, head_seq;
  logic [CLW-1:0]                 cand_cl;
  logic                           pop, mi_eob, ev_seq_gap;
  logic [NPART-1:0]               pop_oh, own_oh, gnt_vld;
  logic [SEQW-1:0]                gnt_seq;

  pob_asg u_asg (
    .clk, .rst, .rst_early, .scan_en,
    .asg_vld, .asg_seq, .asg_cl, .asg_rdy,
    .ann_vld, .ann_seq,
    .rd_sel, .cand_seq, .cand_cl, .head_seq,
    .pop, .pop_oh,
    .seq_gap(ev_seq_gap)
  );

  pob_pipe #(.W(NPART + SEQW), .DEPTH(ANN_DEPTH), .RST(1'b1)) u_st_ann (
    .clk, .rst, .d({ann_vld, ann_seq}), .q({p_ann_vld, p_ann_seq}));

  pob_hoo u_hoo (
    .clk, .rst, .scan_en,
    .ann_seen(|p_ann_vld),
    .cand_seq, .cand_cl, .head_seq,
    .mi_eob,
    .rd_sel, .pop, .pop_oh, .own_oh,
    .gnt_vld, .gnt_seq
  );

  pob_pipe #(.W(NPART + SEQW), .DEPTH(GNT_DEPTH), .RST(1'b1)) u_st_gnt (
    .clk, .rst, .d({gnt_vld, gnt_seq}), .q({p_gnt_vld, p_gnt_seq}));

  // merge and raster output
  logic             ev_beat_out, ev_stall;
  logic [NPART-1:0] ev_batch_out;

  pob_merge u_merge (
    .clk, .rst, .rst_early, .scan_en,
    .drn_vld(p_drn_vld), .drn_data(p_drn_data), .drn_sb(p_drn_sb), .drn_stop(p_drn_stop),
    .own_oh, .own_seq(gnt_seq), .mi_eob,
    .ras_vld, .ras_data, .ras_sb, .ras_rdy,
    .ev_beat_out, .ev_stall, .ev_batch_out
  );

  // registers
  logic                       cfg_en;
  logic [NPART-1:0][RSVW-1:0] cfg_rsv;
  logic [NPART-1:0]           ev_beat_in, ev_drop, ev_trunc;

  pob_regs u_regs (
    .reg_clk, .rst_r, .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .clk, .rst, .scan_en,
    .cfg_en, .cfg_rsv,
    .ev_seq_gap, .ev_beat_in, .ev_drop, .ev_trunc,
    .ev_batch_out, .ev_beat_out, .ev_stall
  );

  for (genvar p = 0; p < NPART; p++) begin : g_st
    pob_pipe #(.W(1 + RSVW), .DEPTH(CFG_DEPTH), .RST(1'b1), .RST_VAL({1'b0, RSVW'(RSV_DEF)})) u_cfg (
      .clk, .rst, .d({cfg_en, cfg_rsv[p]}), .q({p_cfg_en[p], p_cfg_rsv[p]}));
    pob_pipe #(.W(3), .DEPTH(STS_DEPTH), .RST(1'b1)) u_sts (
      .clk, .rst, .d({p_sts_trunc[p], p_sts_drop[p], p_sts_beat[p]}),
      .q({ev_trunc[p], ev_drop[p], ev_beat_in[p]}));
  end

  // scan
  // the top's own chains are stitched in layout
  assign scan_out = {{NT{1'b0}}, p_scan_out};
  logic unused_scan;
  assign unused_scan = ^scan_in[NC-1:NPART*S];

  // partitions
  pob_part u_part0 (
    .clk, .rst_n(part_rst_n[0]), .scan_en,
    .scan_in(scan_in[0*S +: S]), .scan_out(p_scan_out[0]),
    .gc_vld(gc0_vld), .gc_data(gc0_data), .gc_sb(gc0_sb), .gc_crd(gc0_crd),
    .ann_vld(p_ann_vld[0]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[0]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[0]), .drn_data(p_drn_data[0]), .drn_sb(p_drn_sb[0]),
    .drn_stop(p_drn_stop[0]),
    .cfg_en(p_cfg_en[0]), .cfg_rsv(p_cfg_rsv[0]),
    .sts_beat(p_sts_beat[0]), .sts_drop(p_sts_drop[0]), .sts_trunc(p_sts_trunc[0])
  );
  pob_part u_part1 (
    .clk, .rst_n(part_rst_n[1]), .scan_en,
    .scan_in(scan_in[1*S +: S]), .scan_out(p_scan_out[1]),
    .gc_vld(gc1_vld), .gc_data(gc1_data), .gc_sb(gc1_sb), .gc_crd(gc1_crd),
    .ann_vld(p_ann_vld[1]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[1]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[1]), .drn_data(p_drn_data[1]), .drn_sb(p_drn_sb[1]),
    .drn_stop(p_drn_stop[1]),
    .cfg_en(p_cfg_en[1]), .cfg_rsv(p_cfg_rsv[1]),
    .sts_beat(p_sts_beat[1]), .sts_drop(p_sts_drop[1]), .sts_trunc(p_sts_trunc[1])
  );
  pob_part u_part2 (
    .clk, .rst_n(part_rst_n[2]), .scan_en,
    .scan_in(scan_in[2*S +: S]), .scan_out(p_scan_out[2]),
    .gc_vld(gc2_vld), .gc_data(gc2_data), .gc_sb(gc2_sb), .gc_crd(gc2_crd),
    .ann_vld(p_ann_vld[2]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[2]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[2]), .drn_data(p_drn_data[2]), .drn_sb(p_drn_sb[2]),
    .drn_stop(p_drn_stop[2]),
    .cfg_en(p_cfg_en[2]), .cfg_rsv(p_cfg_rsv[2]),
    .sts_beat(p_sts_beat[2]), .sts_drop(p_sts_drop[2]), .sts_trunc(p_sts_trunc[2])
  );
  pob_part u_part3 (
    .clk, .rst_n(part_rst_n[3]), .scan_en,
    .scan_in(scan_in[3*S +: S]), .scan_out(p_scan_out[3]),
    .gc_vld(gc3_vld), .gc_data(gc3_data), .gc_sb(gc3_sb), .gc_crd(gc3_crd),
    .ann_vld(p_ann_vld[3]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[3]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[3]), .drn_data(p_drn_data[3]), .drn_sb(p_drn_sb[3]),
    .drn_stop(p_drn_stop[3]),
    .cfg_en(p_cfg_en[3]), .cfg_rsv(p_cfg_rsv[3]),
    .sts_beat(p_sts_beat[3]), .sts_drop(p_sts_drop[3]), .sts_trunc(p_sts_trunc[3])
  );
  pob_part u_part4 (
    .clk, .rst_n(part_rst_n[4]), .scan_en,
    .scan_in(scan_in[4*S +: S]), .scan_out(p_scan_out[4]),
    .gc_vld(gc4_vld), .gc_data(gc4_data), .gc_sb(gc4_sb), .gc_crd(gc4_crd),
    .ann_vld(p_ann_vld[4]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[4]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[4]), .drn_data(p_drn_data[4]), .drn_sb(p_drn_sb[4]),
    .drn_stop(p_drn_stop[4]),
    .cfg_en(p_cfg_en[4]), .cfg_rsv(p_cfg_rsv[4]),
    .sts_beat(p_sts_beat[4]), .sts_drop(p_sts_drop[4]), .sts_trunc(p_sts_trunc[4])
  );
  pob_part u_part5 (
    .clk, .rst_n(part_rst_n[5]), .scan_en,
    .scan_in(scan_in[5*S +: S]), .scan_out(p_scan_out[5]),
    .gc_vld(gc5_vld), .gc_data(gc5_data), .gc_sb(gc5_sb), .gc_crd(gc5_crd),
    .ann_vld(p_ann_vld[5]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[5]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[5]), .drn_data(p_drn_data[5]), .drn_sb(p_drn_sb[5]),
    .drn_stop(p_drn_stop[5]),
    .cfg_en(p_cfg_en[5]), .cfg_rsv(p_cfg_rsv[5]),
    .sts_beat(p_sts_beat[5]), .sts_drop(p_sts_drop[5]), .sts_trunc(p_sts_trunc[5])
  );
  pob_part u_part6 (
    .clk, .rst_n(part_rst_n[6]), .scan_en,
    .scan_in(scan_in[6*S +: S]), .scan_out(p_scan_out[6]),
    .gc_vld(gc6_vld), .gc_data(gc6_data), .gc_sb(gc6_sb), .gc_crd(gc6_crd),
    .ann_vld(p_ann_vld[6]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[6]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[6]), .drn_data(p_drn_data[6]), .drn_sb(p_drn_sb[6]),
    .drn_stop(p_drn_stop[6]),
    .cfg_en(p_cfg_en[6]), .cfg_rsv(p_cfg_rsv[6]),
    .sts_beat(p_sts_beat[6]), .sts_drop(p_sts_drop[6]), .sts_trunc(p_sts_trunc[6])
  );
  pob_part u_part7 (
    .clk, .rst_n(part_rst_n[7]), .scan_en,
    .scan_in(scan_in[7*S +: S]), .scan_out(p_scan_out[7]),
    .gc_vld(gc7_vld), .gc_data(gc7_data), .gc_sb(gc7_sb), .gc_crd(gc7_crd),
    .ann_vld(p_ann_vld[7]), .ann_seq(p_ann_seq),
    .gnt_vld(p_gnt_vld[7]), .gnt_seq(p_gnt_seq),
    .drn_vld(p_drn_vld[7]), .drn_data(p_drn_data[7]), .drn_sb(p_drn_sb[7]),
    .drn_stop(p_drn_stop[7]),
    .cfg_en(p_cfg_en[7]), .cfg_rsv(p_cfg_rsv[7]),
    .sts_beat(p_sts_beat[7]), .sts_drop(p_sts_drop[7]), .sts_trunc(p_sts_trunc[7])
  );

  // assertions
  // announcements leave in accept order, which lets a count stand for the
  // 4-cycle bound of DR-2
  logic [7:0] n_acc, n_ann;
  always_ff @(posedge clk) begin
    if (rst) begin
      n_acc <= '0;
      n_ann <= '0;
    end else begin
      n_acc <= n_acc + 8'(asg_vld && asg_rdy);
      n_ann <= n_ann + 8'(|p_ann_vld);
    end
  end
  a_ann_4: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !n_ann_late(n_ann, $past(n_acc, 4)))
    else $error("pob_top: an accepted assignment was not announced within 4 cycles");
  a_ann_seq: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(asg_vld && asg_rdy, ANN_LAT) |->
      (p_ann_vld == (NPART'(1) << $past(asg_cl, ANN_LAT))) && (p_ann_seq == $past(asg_seq, ANN_LAT)))
    else $error("pob_top: announcement does not match the assignment accepted %0d cycles before", ANN_LAT);

  // the 8-bit counts wrap
  function automatic logic n_ann_late(logic [7:0] ann, logic [7:0] acc4);
    return (ann - acc4) >= 8'd128;
  endfunction
endmodule
