`timescale 1ns/1ps
module pob_part_smoke_tb;
  import pob_pkg::*;

  logic clk = 1'b0, rst_n = 1'b0;
  always #0.5555 clk = ~clk;

  logic              gc_vld = 1'b0;
  logic [DW-1:0]     gc_data = '0;
  logic [SBW-1:0]    gc_sb = '0;
  logic [1:0]        gc_crd;
  logic              ann_vld = 1'b0, gnt_vld = 1'b0, drn_stop = 1'b0, cfg_en = 1'b0;
  logic [SEQW-1:0]   ann_seq = '0, gnt_seq = '0;
  logic              drn_vld;
  logic [DW-1:0]     drn_data;
  logic [SBW-1:0]    drn_sb;
  logic [RSVW-1:0]   cfg_rsv = 7'd32;
  logic              sts_beat, sts_drop, sts_trunc;
  logic [S-1:0]      scan_out;

  pob_part dut (
    .clk, .rst_n, .scan_en(1'b0), .scan_in('0), .scan_out,
    .gc_vld, .gc_data, .gc_sb, .gc_crd,
    .ann_vld, .ann_seq, .gnt_vld, .gnt_seq,
    .drn_vld, .drn_data, .drn_sb, .drn_stop,
    .cfg_en, .cfg_rsv, .sts_beat, .sts_drop, .sts_trunc
  );

  // data pattern
  function automatic logic [DW-1:0] pat(input int seq, input int idx);
    logic [DW-1:0] d;
    for (int w = 0; w < DW/32; w++)
      d[32*w +: 32] = {16'(seq * 3 + w * 977), 16'(idx * 5 + w + seq)};
    return d;
  endfunction
  function automatic bit eop_of(input int idx, input int len);
    return (idx % 3 == 2) || (idx == len - 1);
  endfunction

  // batches
  int  b_seq[$], b_len[$], b_sent[$], b_ready[$];   // cluster view, in order
  int  g_seq[$], g_len[$];                          // top view: order of grant
  bit  g_trunc_ok[$];
  int  n_err = 0, next_seq = 100;
  int  policy = 0;          // 0: oldest unfinished only; 1: round robin over 4
  bit  gnt_hold = 1'b0;     // the top withholds grants
  int  cyc = 0;
  int  cg = 0, cr = 0;      // cluster's credits
  int  ann_q[$];            // seqs to announce
  int  rr = 0;
  int  n_trunc = 0, n_drop = 0, n_in = 0, n_out = 0;

  task automatic add_batch(input int len, input bit may_trunc = 1'b0);
    b_seq.push_back(next_seq); b_len.push_back(len); b_sent.push_back(0);
    b_ready.push_back(cyc + 24);
    g_seq.push_back(next_seq); g_len.push_back(len); g_trunc_ok.push_back(may_trunc);
    ann_q.push_back(next_seq);
    next_seq = (next_seq + 1) % (1 << SEQW);
  endtask

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge clk) if ($test$plusargs("trace") && cyc < 200)
    $display("%0d rst=%b crd=%b cg=%0d cr=%0d vld=%b sb=%h ann=%b drn=%b free=%0d og=%0d or=%0d pend=%0d en=%b",
      cyc, dut.rst, gc_crd, cg, cr, gc_vld, gc_sb, ann_vld, drn_vld, dut.free_cnt,
      dut.u_credit.out_g, dut.u_credit.out_r, dut.pend, dut.u_credit.en_r);

  // announcements: one a cycle
  always @(posedge clk) begin
    ann_vld <= 1'b0;
    if (rst_n && ann_q.size() > 0) begin
      ann_vld <= 1'b1;
      ann_seq <= SEQW'(ann_q.pop_front());
    end
  end

  // cluster: counts credits, sends at most one beat a cycle. A beat of its
  // oldest unfinished batch spends a reserved credit, any other a general one.
  always @(posedge clk) begin
    int pick, k, idx;
    bit eob;
    if (!rst_n) begin
      cg = 0; cr = 0; gc_vld <= 1'b0;
    end else begin
      cg += int'(gc_crd[0]);
      cr += int'(gc_crd[1]);
      gc_vld <= 1'b0;
      pick = -1;
      // batches[0] is the oldest unfinished (finished ones are removed)
      if (b_seq.size() > 0) begin
        if (policy == 0) begin
          if (cyc >= b_ready[0] && cr > 0) pick = 0;
        end else begin
          for (int t = 0; t < 4 && pick < 0; t++) begin
            k = (rr + t) % ((b_seq.size() < 4) ? b_seq.size() : 4);
            if (cyc >= b_ready[k] && ((k == 0) ? cr > 0 : cg > 0)) pick = k;
          end
          rr++;
        end
      end
      if (pick >= 0) begin
        idx = b_sent[pick];
        eob = (idx == b_len[pick] - 1);
        if (pick == 0) cr--; else cg--;
        gc_vld  <= 1'b1;
        gc_data <= pat(b_seq[pick], idx);
        gc_sb   <= {eob, eop_of(idx, b_len[pick]), SEQW'(b_seq[pick])};
        b_sent[pick] = idx + 1;
        if (eob) begin
          b_seq.delete(pick); b_len.delete(pick); b_sent.delete(pick); b_ready.delete(pick);
        end
      end
    end
  end

  // top: grants the head of order once, waits for its EOB on the drain,
  // leaves 4 cycles (the merge and head-of-order pointer), grants the next.
  int last_batch_cycles = 0, last_batch_beats = 0;
  bit granted = 1'b0;
  int wait_c = 0, o_idx = 0, o_first = 0;
  always @(posedge clk) begin
    int exp_idx;
    gnt_vld <= 1'b0;
    if (!rst_n) begin
      granted = 1'b0; wait_c = 0; o_idx = 0;
    end else begin
      if (wait_c > 0) wait_c--;
      if (!granted && !gnt_hold && wait_c == 0 && g_seq.size() > 0 && ann_q.size() == 0) begin
        gnt_vld <= 1'b1;
        gnt_seq <= SEQW'(g_seq[0]);
        granted = 1'b1;
      end
      if (drn_vld) begin
        n_out++;
        if (g_seq.size() == 0) begin
          $display("ERROR cycle %0d: beat drained with no batch granted", cyc); n_err++;
        end else begin
          exp_idx = drn_sb[SBW-1] ? g_len[0] - 1 : o_idx;
          if (o_idx == 0) o_first = cyc;
          if (drn_sb[SEQW-1:0] != SEQW'(g_seq[0])) begin
            $display("ERROR cycle %0d: seq %0d, expected %0d", cyc, drn_sb[SEQW-1:0], g_seq[0]); n_err++;
          end
          if (drn_sb[SBW-1] && o_idx != g_len[0] - 1 && !g_trunc_ok[0]) begin
            $display("ERROR cycle %0d: EOB at beat %0d of %0d", cyc, o_idx, g_len[0]); n_err++;
          end
          if (!drn_sb[SBW-1] && o_idx >= g_len[0] - 1) begin
            $display("ERROR cycle %0d: no EOB at beat %0d of %0d", cyc, o_idx, g_len[0]); n_err++;
          end
          if (drn_data !== pat(g_seq[0], exp_idx)) begin
            $display("ERROR cycle %0d: data of seq %0d beat %0d", cyc, g_seq[0], exp_idx); n_err++;
          end
          if (drn_sb[SEQW] !== eop_of(exp_idx, g_len[0])) begin
            $display("ERROR cycle %0d: eop of seq %0d beat %0d", cyc, g_seq[0], exp_idx); n_err++;
          end
          o_idx++;
          if (drn_sb[SBW-1]) begin
            last_batch_cycles = cyc - o_first + 1;
            last_batch_beats  = o_idx;
            g_seq.pop_front(); g_len.pop_front(); g_trunc_ok.pop_front();
            o_idx = 0; granted = 1'b0; wait_c = 4;
          end
        end
      end
    end
  end
  always @(posedge clk) if (rst_n) begin
    n_in    += int'(sts_beat);
    n_drop  += int'(sts_drop);
    n_trunc += int'(sts_trunc);
  end

  // cycles with a beat written into the store while the drain reads.
  int n_both = 0;
  always @(posedge clk)
    if (rst_n && dut.wr_en && dut.rd_fire) n_both++;

  task automatic run_until_empty(input int limit);
    int t0 = cyc;
    while ((g_seq.size() > 0 || b_seq.size() > 0) && cyc - t0 < limit) @(posedge clk);
    if (g_seq.size() > 0 || b_seq.size() > 0) begin
      $display("ERROR: phase did not finish in %0d cycles (%0d to drain, %0d to send)",
               limit, g_seq.size(), b_seq.size());
      n_err++;
    end
  endtask

  task automatic do_reset(input int n);
    rst_n = 1'b0;
    repeat (n) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  initial begin
    int drain_start, nb0;
    do_reset(6);
    cfg_en = 1'b1;

    // 1. Sequential batches, lengths 1 to 9
    policy = 0;
    for (int l = 1; l <= 9; l++) add_batch(l);
    run_until_empty(3000);
    $display("phase 1 done: cycle %0d, errors %0d", cyc, n_err);

    // 2. Interleaved batches (4 at a time), lengths 1 to 12, with drn_stop.
    policy = 1;
    for (int l = 1; l <= 24; l++) add_batch((l * 7) % 12 + 1);
    fork
      begin : stopper
        repeat (400) begin @(posedge clk); drn_stop <= ($urandom_range(0, 3) == 0); end
        drn_stop <= 1'b0;
      end
      run_until_empty(4000);
    join
    $display("phase 2 done: cycle %0d, errors %0d", cyc, n_err);

    // 3. A 96-beat batch stored, then drained while 1-, 3- and 5-beat batches
    //    are written: the drain must give one beat a cycle.
    policy = 0;
    gnt_hold = 1'b1;
    add_batch(96);
    while (b_seq.size() > 0) @(posedge clk);
    repeat (10) @(posedge clk);
    for (int k = 0; k < 30; k++) add_batch((k % 3) * 2 + 1);
    policy = 1;
    while (ann_q.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);        // the short batches start flowing
    nb0 = n_both;
    gnt_hold = 1'b0;
    while (g_seq.size() > 30) @(posedge clk);
    $display("phase 3: 96-beat batch drained in %0d cycles (%0d beats), %0d of them with a write",
             last_batch_cycles, last_batch_beats, n_both - nb0);
    if (last_batch_cycles != 96 || last_batch_beats != 96) begin
      $display("ERROR: drain of a stored batch is not one beat a cycle"); n_err++;
    end
    if (n_both - nb0 < 48) begin
      $display("ERROR: too few writes during the drain (%0d)", n_both - nb0); n_err++;
    end
    run_until_empty(4000);
    $display("phase 3 done: cycle %0d, errors %0d", cyc, n_err);

    // 4. A batch longer than the store: truncated, drains ending in its EOB.
    policy = 0;
    cfg_rsv = 7'd8;
    nb0 = n_trunc;
    add_batch(700, 1'b1);
    add_batch(5);
    run_until_empty(6000);
    $display("phase 4 done: cycle %0d, %0d beats discarded, errors %0d", cyc, n_trunc - nb0, n_err);
    if (n_trunc - nb0 == 0) begin
      $display("ERROR: no truncation of a 700-beat batch"); n_err++;
    end
    cfg_rsv = 7'd32;

    // 5. Reset under traffic, then traffic again
    policy = 1;
    for (int l = 1; l <= 12; l++) add_batch(l + 2);
    repeat (60) @(posedge clk);
    do_reset(4);
    b_seq.delete(); b_len.delete(); b_sent.delete(); b_ready.delete();
    g_seq.delete(); g_len.delete(); g_trunc_ok.delete(); ann_q.delete();
    repeat (4) @(posedge clk);
    for (int l = 1; l <= 12; l++) add_batch(l + 2);
    run_until_empty(3000);
    $display("phase 5 done: cycle %0d, errors %0d", cyc, n_err);

    $display("beats in %0d, dropped %0d, discarded %0d, out %0d", n_in, n_drop, n_trunc, n_out);
    if (n_drop != 0) begin
      $display("ERROR: %0d beats dropped", n_drop); n_err++;
    end
    if (n_err == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL (%0d errors)", n_err);
    $finish;
  end

  initial begin : watchdog
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
