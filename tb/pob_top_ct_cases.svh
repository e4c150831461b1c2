  // revision, from +rev=base, +rev=final or +rev=eco1 (final with the reset
  // fix, whose rules here are the final's)
  localparam logic [31:0] CT_ID_FINAL = 32'h0B0B_0002;
  localparam int CT_BYP = 8;      // gc_* to ras_* by the bypass, in bench cycles
  localparam int CT_KEY = 1024;   // beats a batch in the send-time keys

  bit ct_rev_known = 1'b0;
  bit ct_rev_fin = 1'b0;

  function automatic bit ct_final();
    string r;
    if (!ct_rev_known) begin
      r = "base";
      void'($value$plusargs("rev=%s", r));
      if (r != "base" && r != "final" && r != "eco1") fail({"+rev=", r, ": the revision is base, final or eco1"});
      ct_rev_fin = (r == "final" || r == "eco1");
      ct_rev_known = 1'b1;
    end
    return ct_rev_fin;
  endfunction

  function automatic logic [31:0] ct_id();
    return ct_final() ? CT_ID_FINAL : ID_BASE;
  endfunction

  initial begin
    if (ct_final())
      $display("NOTE revision final (ID %h): batches leave while written and are never truncated; the ID, truncation, DR-1 and figure checks follow it",
               ct_id());
    else
      $display("NOTE revision base (ID %h)", ct_id());
  end

  // figures: stored batches, and in the final revision batches sent one beat
  // a cycle and heads whose first beat was sent well before the handoff
  function automatic bit ct_stream_ok(input int b);
    if (b_eobc[b] >= 0 && b_eobc[b] + LEAD <= b_fout[b]) return 1'b1;
    return ct_final() && b_eobc[b] >= 0 && b_fsent[b] >= 0 && b_eobc[b] - b_fsent[b] + 1 == b_len[b];
  endfunction

  function automatic bit ct_handoff_ok(input int b);
    if (b_eobc[b] >= 0 && b_eobc[b] + LEAD <= last_eob_cyc) return 1'b1;
    return ct_final() && b_fsent[b] >= 0 && b_fsent[b] + LEAD <= last_eob_cyc;
  endfunction

  // send and output times of every beat
  int ct_tsend [int];
  int ct_watch = -1;
  int ct_wsend [CT_KEY];
  int ct_wout [CT_KEY];
  int ct_lat [MAXB];
  int ct_prev [MAXB];
  int ct_gaps [MAXB];
  int ct_early = 0;               // batches out before their EOB beat was sent
  int ct_n_byp = 0, ct_n_late = 0, ct_n_back = 0;

  function automatic void ct_on_send(input int b, input int i);
    ct_tsend[b * CT_KEY + i] = cyc;
    if (b == ct_watch && i < CT_KEY) ct_wsend[i] = cyc;
  endfunction

  // ras_rdy of the last cycles
  bit ct_rdy_low [4096];
  always @(posedge clk) ct_rdy_low[cyc % 4096] = !ras_rdy;

  function automatic bit ct_low_in(input int from, input int to);
    if (to - from >= 4000 || cyc - from >= 4000) return 1'b1;
    for (int c = from; c <= to; c++) if (c >= 0 && ct_rdy_low[c % 4096]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void ct_on_ras(input int b, input int i);
    int k, lat, ts, due, from;
    k = (ras_sb[15] === 1'b1) ? b_len[b] - 1 : i;
    if (!ct_tsend.exists(b * CT_KEY + k)) fail($sformatf("seq %0d beat %0d on ras_*, but it was never sent", b_seq[b], k));
    ts = ct_tsend[b * CT_KEY + k];
    lat = cyc - ts;

    // first beat: 5 cycles after the last EOB beat once stored, else by the
    // bypass, a cycle later when it reaches W1 while the drain is in IDLE
    if (i == 0 && ct_final()) begin
      due = (last_eob_cyc + 5 > ts + CT_BYP + 1) ? last_eob_cyc + 5 : ts + CT_BYP + 1;
      from = ((last_eob_cyc >= 0 && last_eob_cyc < ts) ? last_eob_cyc : ts) - 16;
      if (cyc > due && !ct_low_in(from, due))
        fail($sformatf("seq %0d: first beat sent in cycle %0d on ras_* in cycle %0d, due by %0d (last EOB beat in %0d)",
                       b_seq[b], ts, cyc, due, last_eob_cyc));
    end
    ct_tsend.delete(b * CT_KEY + k);
    if (lat < CT_BYP)
      fail($sformatf("seq %0d beat %0d on ras_* %0d cycles after it was sent, before it could be written", b_seq[b], k, lat));
    if (lat == CT_BYP) begin
      ct_n_byp++;
      if (i > 0 && ct_lat[b] > CT_BYP) ct_n_back++;
    end else ct_n_late++;
    if (i == 0) begin
      ct_gaps[b] = 0;
      if (b_eobc[b] < 0) ct_early++;
    end else if (cyc - ct_prev[b] > 1 && !rdy_low_in) ct_gaps[b]++;
    ct_lat[b] = lat;
    ct_prev[b] = cyc;
    if (b == ct_watch && i < CT_KEY) ct_wout[i] = cyc;
  endfunction

  function automatic void ct_clear();
    ct_tsend.delete();
    ct_early = 0; ct_n_byp = 0; ct_n_late = 0; ct_n_back = 0; ct_watch = -1;
    min_stream = 1.0e9; n_stream = 0; max_handoff = -1; n_handoff = 0;
  endfunction

  // no ras_* beat from a reset until the new stream, and the first
  // assignment offered in the first cycle after it
  bit ct_in_reset = 1'b0;
  int ct_rst_at = 0, ct_rel_at = -1, ct_asg_at = -1;
  always @(negedge clk) begin
    if (ct_in_reset && cyc > ct_rst_at + 8 && ras_vld !== 1'b0) fail("ras_vld high in reset");
    if (ct_rel_at >= 0 && ct_asg_at < 0 && asg_vld === 1'b1) ct_asg_at = cyc;
  end

  // a head on another cluster that holds the top until released
  function automatic int ct_head(input int cl);
    int h;
    h = mk(cl, 8);
    b_hold[h] = 1'b1;
    return h;
  endfunction

  int ct_free_h [$];
  int ct_free_b [$];
  task automatic ct_free_after(input int h, input int b);
    if (b_eobc[b] >= 0) b_hold[h] = 1'b0;
    else begin
      ct_free_h.push_back(h);
      ct_free_b.push_back(b);
    end
  endtask
  always @(posedge clk)
    for (int i = ct_free_h.size() - 1; i >= 0; i--)
      if (b_eobc[ct_free_b[i]] >= 0) begin
        b_hold[ct_free_h[i]] = 1'b0;
        ct_free_h.delete(i);
        ct_free_b.delete(i);
      end

  task automatic ct_wait(input string what, input int limit, input int b, input int n);
    int t0;
    t0 = cyc;
    while (b_sent[b] < n) begin
      @(posedge clk);
      if (cyc - t0 > limit) fail($sformatf("%s: %0d of %0d beats of seq %0d sent after %0d cycles", what, b_sent[b], n,
                                           b_seq[b], limit));
    end
  endtask

  // batches drained while written, the figures, and a head that stalls
  task automatic t_ct_stream();
    int b0, h, y0, n_on, c2, k;
    ct_clear();
    p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    enable();

    // each batch begins when the one ahead of it has 12 beats left to leave,
    // so that it is head while its cluster writes it
    b0 = dl.size();
    for (int i = 0; i < 24; i++) begin
      int b;
      b = mk(i % 8, 20 + rg(61));
      if (i > 0) b_dly[b] = 1 << 20;
    end
    for (int b = b0 + 1; b < b0 + 24; b++) begin
      while (!(b_lout[b - 1] >= 0 || (acc.size() > out_k && acc[out_k] == b - 1 && out_i >= b_len[b - 1] - 12)))
        @(posedge clk);
      b_dly[b] = cyc - b_acc[b];
    end
    wait_out();
    $display("NOTE ct_stream: %0d of 24 batches on ras_* before their EOB beat was sent", ct_early);
    $display("NOTE ct_stream: stream_gbps %0.2f over %0d batches, handoff_cycles %0d over %0d handoffs",
             min_stream, n_stream, max_handoff, n_handoff);
    if (ct_final()) begin
      if (ct_early < 16) fail($sformatf("ct_stream: only %0d batches left while written", ct_early));
      if (n_stream < 20 || n_handoff < 20)
        fail($sformatf("ct_stream: figures over %0d batches and %0d handoffs only", n_stream, n_handoff));
    end
    if (n_stream > 0 && min_stream < 230.0) fail($sformatf("ct_stream: stream_gbps %0.2f, below 230", min_stream));
    if (n_handoff > 0 && max_handoff > 8) fail($sformatf("ct_stream: handoff_cycles %0d, above 8", max_handoff));

    // the head stalls mid-batch while the other partitions' batches wait
    for (int rep = 0; rep < 2; rep++) begin
      int hc;
      hc = 2 + 3 * rep;
      p_cl_idle = 0; p_stick = 60;
      h = mk(hc, 120);
      y0 = dl.size();
      for (int i = 0; i < 14; i++) void'(mk((hc + 1 + rg(7)) % 8, 4 + rg(20)));
      for (int i = 0; i < 2; i++) void'(mk(hc, 4 + rg(20)));
      ct_wait("ct_stream, stall", 2000, h, 20 + 40 * rep);
      b_pace[h] = 1 << 20;
      cycles(300);
      n_on = 0;
      for (int j = y0; j < dl.size(); j++) if (b_eobc[dl[j]] >= 0) n_on++;
      k = (acc.size() > out_k && acc[out_k] == h) ? out_i : 0;
      $display("NOTE ct_stream: head seq %0d of cluster %0d stalled at %0d of %0d beats, %0d of them on ras_*; %0d of 16 younger batches written; cluster %0d holds %0d reserved credits",
               b_seq[h], hc, b_sent[h], b_len[h], k, n_on, hc, crd_r[hc]);
      if (ct_final() && k != b_sent[h])
        fail($sformatf("ct_stream: %0d of the %0d beats sent of the stalled head are on ras_*", k, b_sent[h]));
      if (!ct_final() && k != 0) fail("ct_stream: the unfinished head left in the base revision");
      if (n_on < 8) fail($sformatf("ct_stream: only %0d younger batches were written behind the stalled head", n_on));
      if (ct_final() && crd_r[hc] != CRD_RSV)
        fail($sformatf("ct_stream: cluster %0d holds %0d reserved credits at the stall, expected %0d", hc, crd_r[hc], CRD_RSV));

      // a second, shorter stall, then the rest
      b_pace[h] = 0;
      ct_wait("ct_stream, stall", 2000, h, b_sent[h] + 20);
      b_pace[h] = 1 << 20;
      cycles(100);
      b_pace[h] = 0;
      wait_out();
      $display("NOTE ct_stream: %0d gaps inside the stalled head on ras_*", ct_gaps[h]);
      if (ct_final() && ct_gaps[h] < 2) fail($sformatf("ct_stream: %0d gaps inside the stalled head", ct_gaps[h]));
    end
    finish_checks();
  endtask

  // a 7-beat batch on each cluster as in the bypass table, 5-beat batches
  // whose EOB beat opens a block, and ras_rdy low while the drain follows
  task automatic t_ct_bypass();
    int b, e, s;
    ct_clear();
    p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    // at R 96 the general credits at rest are 15, so that one lost block shows
    wr_rsv(6, RSV_MAX);
    enable();
    cycles(40);
    for (int c = 0; c < 8; c++) begin
      b = mk(c, 7);
      b_hold[b] = 1'b1;
      ct_watch = b;
      ct_wait("ct_bypass, 7 beats", 500, b, 6);
      while (cyc < b_fsent[b] + 8) @(posedge clk);
      b_hold[b] = 1'b0;
      wait_out();
      if (ct_final())
        for (int i = 0; i < 7; i++) begin
          s = ct_wsend[i];
          e = (i == 0 || s + CT_BYP > e + 1) ? s + CT_BYP : e + 1;
          if (ct_wout[i] != e)
            fail($sformatf("ct_bypass: cluster %0d beat %0d sent in cycle %0d on ras_* in cycle %0d, expected %0d",
                           c, i, s, ct_wout[i], e));
        end
      $display("NOTE ct_bypass: cluster %0d, 7 beats sent in cycles %0d to %0d and %0d, on ras_* in cycles %0d to %0d",
               c, b_fsent[b], b_fsent[b] + 5, b_eobc[b], ct_wout[0], ct_wout[6]);
    end
    ct_watch = -1;

    // one at a time, each granted before its first beat
    for (int k = 0; k < 24; k++) begin
      b = mk(6, 5);
      wait_out();
      if (ct_final() && ct_lat[b] != CT_BYP)
        fail($sformatf("ct_bypass: 5-beat batch seq %0d: EOB beat on ras_* %0d cycles after it was sent", b_seq[b], ct_lat[b]));
    end
    $display("NOTE ct_bypass: 24 5-beat batches of cluster 6, each by the bypass");

    // ras_rdy low in stretches while the drain follows its cluster
    ct_n_byp = 0; ct_n_late = 0; ct_n_back = 0;
    p_cl_idle = 50;
    ct_stretches(60, 20);
    for (int k = 0; k < 8; k++) begin
      void'(mk(k, 40 + rg(60)));
      wait_out();
    end
    ct_stretches_end();
    $display("NOTE ct_bypass: %0d beats by the bypass, %0d later, %0d returns to the bypass after a later beat",
             ct_n_byp, ct_n_late, ct_n_back);
    if (ct_final() && (ct_n_byp < 40 || ct_n_late < 40 || ct_n_back < 5))
      fail("ct_bypass: too few bypassed beats, stored reads or returns to the bypass");
    if (!ct_final() && ct_n_byp != 0) fail("ct_bypass: a beat by the bypass latency in the base revision");
    ras_mode = 0;
    finish_checks();
  endtask

  // ras_rdy high for hi cycles and mostly low for lo cycles in turn, until stopped
  bit ct_stretch = 1'b0;
  int ct_hi, ct_lo;
  event ct_go;
  task automatic ct_stretches(input int hi, input int lo);
    ct_hi = hi;
    ct_lo = lo;
    ct_stretch = 1'b1;
    -> ct_go;
  endtask
  initial forever begin
    @(ct_go);
    while (ct_stretch) begin
      ras_mode = 0;
      cycles(ct_hi);
      ras_mode = 4;
      cycles(ct_lo);
    end
  end

  task automatic ct_stretches_end();
    ct_stretch = 1'b0;
    cycles(310);
    ras_mode = 0;
  endtask

  // heads longer than the store, from the model's case, with ras_rdy low
  // for long stretches
  task automatic t_ct_long();
    int b;
    ct_clear();
    p_cl_idle = 5; p_stick = 50; p_asg_idle = 2; dly_extra = 20;
    need_case("top_ct_long");
    if (!ct_final())
      for (int k = 0; k < e_n.size(); k++)
        if (b_len[dl[k]] > 2 * RSV_DEF) e_n[k] = 0;
    ct_stretches(150, 150);
    enable();
    wait_out();
    ct_stretches_end();
    for (int k = 0; k < acc.size(); k++) begin
      b = acc[k];
      if (b_nout[b] < b_len[b]) want_err_part |= 32'h1 << (2 * b_cl[b] + 1);
      if (b_len[b] > 4 * NBLK)
        $display("NOTE ct_long: seq %0d of cluster %0d, %0d beats, %0d out", b_seq[b], b_cl[b], b_len[b], b_nout[b]);
    end
    if (ct_final() && want_err_part != 0) fail("ct_long: a batch was truncated in the final revision");
    if (!ct_final() && want_err_part == 0) fail("ct_long: no truncation in the base revision");
    finish_checks();
  endtask

  // findings 1 and 2 at full size
  task automatic t_ct_reserve();
    int x, h5, h6, y0, t0;
    bit done;
    ct_clear();
    p_cl_idle = 0; p_stick = 70; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    wr_rsv(5, RSV_MIN);
    wr_rsv(6, RSV_MIN);
    enable();

    // cluster 5: younger batches finished, general credits held, then the head
    x = ct_head(1);
    h5 = mk(5, 560);
    if (!ct_final()) e_n[e_n.size() - 1] = 0;
    b_dly[h5] = 1 << 20;
    y0 = dl.size();
    for (int i = 0; i < 6; i++) void'(mk(5, 64));
    t0 = cyc;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int j = y0; j < dl.size(); j++) if (b_eobc[dl[j]] < 0) done = 1'b0;
      if (cyc - t0 > 3000) fail("ct_reserve: the younger batches of cluster 5 were not written");
    end
    cycles(100);
    $display("NOTE ct_reserve: cluster 5 holds %0d general and %0d reserved credits with its younger batches written",
             crd_g[5], crd_r[5]);
    if (crd_g[5] == 0) fail("ct_reserve: cluster 5 holds no general credit; finding 1 is not set up");
    b_dly[h5] = 0;
    b_hold[x] = 1'b0;
    ras_mode = 2;
    wait_out();

    // cluster 6: younger batches at the general floor while a long head
    // streams, its EOB beat held until they stand there
    max_starve[6] = 0;
    h6 = mk(6, 560);
    if (!ct_final()) e_n[e_n.size() - 1] = 0;
    b_hold[h6] = 1'b1;
    for (int i = 0; i < 12; i++) void'(mk(6, 40 + rg(25)));
    ct_stretches(150, 150);
    t0 = cyc;
    while (starve[6] < 200 && cyc - t0 < 4000) @(posedge clk);
    $display("NOTE ct_reserve: cluster 6 waited %0d cycles for a general credit while its head streamed, %0d of %0d beats sent",
             starve[6], b_sent[h6], b_len[h6]);
    if (starve[6] < 200) fail("ct_reserve: cluster 6 never reached the general floor");
    b_hold[h6] = 1'b0;
    wait_out();
    ct_stretches_end();
    want_err_part = 0;
    for (int k = 0; k < acc.size(); k++)
      if (b_nout[acc[k]] < b_len[acc[k]]) want_err_part |= 32'h1 << (2 * b_cl[acc[k]] + 1);
    if (ct_final() && want_err_part != 0) fail("ct_reserve: a batch was truncated in the final revision");
    finish_checks();
  endtask

  // reset while a head streams, then a new stream with an assignment and a
  // register access in the first cycle after reset
  task automatic t_ct_reset();
    int h, s0, n;
    bit [31:0] v;
    p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    enable();
    for (int rep = 0; rep < 3; rep++) begin
      ct_clear();
      s0 = next_seq;
      h = mk(4, 400);
      b_pace[h] = 2;
      for (int i = 0; i < 6; i++) void'(mkr(30));
      n = 20 + rg(60);
      while (!(acc.size() > out_k && acc[out_k] == h && out_i >= n)) @(posedge clk);
      cycles(rg(6));
      if (ct_final() && b_eobc[h] >= 0) fail("ct_reset: the head was sent whole before the reset; it must stream");
      $display("NOTE ct_reset: reset with seq %0d at %0d of %0d beats sent, %0d on ras_*", b_seq[h], b_sent[h], b_len[h],
               out_i);
      @(negedge clk);
      rst_n = 1'b0;
      ct_in_reset = 1'b1;
      ct_rst_at = cyc;
      clear_state();
      for (int p = 0; p < 8; p++) begin rsv_now[p] = RSV_DEF; g_exact[p] = 1'b1; end
      want_err_top = 0; want_err_part = 0;
      next_seq = s0;
      for (int i = 0; i < 20; i++) void'(mkr(40));
      repeat (12 + rg(10)) @(negedge clk);
      ct_in_reset = 1'b0;
      ct_asg_at = -1;
      ct_rel_at = cyc;
      rst_n = 1'b1;
      rd(A_ID, v);
      if (v !== ct_id()) fail($sformatf("ct_reset: ID reads %h right after reset, expected %h", v, ct_id()));
      if (ct_asg_at != ct_rel_at + 1)
        fail($sformatf("ct_reset: reset ended in cycle %0d, the first assignment was offered in cycle %0d", ct_rel_at, ct_asg_at));
      ct_rel_at = -1;
      check_reset_regs(1'b1);
      enable();
      finish_checks();
    end
  endtask

  // back-to-back batches of one cluster with a 0-cycle gap, then of two
  // clusters in turn, then pairs whose second batch pauses after its first
  // beat; R 96 so that a lost block shows at rest
  task automatic t_ct_back_to_back();
    int b, prev;
    ct_clear();
    p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    wr_rsv(3, RSV_MAX);
    wr_rsv(4, RSV_MAX);
    enable();
    prev = -1;
    for (int k = 0; k < 40; k++) begin
      b = mk(3, 1 + rg(6));
      if (prev >= 0) b_after[b] = prev;
      prev = b;
    end
    wait_out();
    prev = -1;
    for (int k = 0; k < 40; k++) begin
      b = mk(3 + k % 2, 1 + rg(6));
      if (prev >= 0) b_after[b] = prev;
      prev = b;
    end
    wait_out();

    // on each cluster a batch that the drain follows to its EOB beat, and
    // the next batch's first beat right behind it, so that the drain takes
    // it in IDLE. Its next beat comes long after its grant, so the drain
    // sends the first beat alone and must not take it for the EOB beat.
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 3; k++) begin
        prev = mk(c, 1 + rg(6));
        b = mk(c, 2 + rg(4));
        b_after[b] = prev;
        b_pace[b] = 40;
        wait_out();
        if (b_fsent[b] != b_eobc[prev] + 1)
          fail($sformatf("ct_back_to_back: seq %0d began in cycle %0d, not right after the EOB beat of seq %0d in %0d",
                         b_seq[b], b_fsent[b], b_seq[prev], b_eobc[prev]));
        if (ct_final() && ct_lat[prev] != CT_BYP)
          fail($sformatf("ct_back_to_back: the EOB beat of seq %0d on ras_* %0d cycles after it was sent, not by the bypass",
                         b_seq[prev], ct_lat[prev]));
      end
    $display("NOTE ct_back_to_back: 128 batches, %0d beats by the bypass, %0d later", ct_n_byp, ct_n_late);
    finish_checks();
  endtask

  // every case in one run; each ends at rest. ct_long goes first, because
  // its case file starts a new sequence, which is a gap after other batches
  task automatic t_ct_all();
    t_ct_long();
    t_ct_stream();
    t_ct_bypass();
    t_ct_reserve();
    t_ct_back_to_back();
    t_ct_reset();
  endtask
