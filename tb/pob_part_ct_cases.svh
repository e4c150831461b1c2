  // revision, from +rev=base, +rev=final or +rev=eco1 (final with the reset
  // fix, whose rules here are the final's)
  localparam int CT_BYP = 5;      // gc_* to drn_* by the bypass, in bench cycles
  localparam int CT_KEY = 1024;   // beats a batch in the send-time keys

  bit ct_rev_known = 1'b0;
  bit ct_rev_fin = 1'b0;

  function automatic bit ct_final();
    string r;
    if (!ct_rev_known) begin
      r = "base";
      void'($value$plusargs("rev=%s", r));
      ct_rev_fin = (r == "final" || r == "eco1");
      ct_rev_known = 1'b1;
    end
    return ct_rev_fin;
  endfunction

  initial begin
    string r;
    if ($value$plusargs("rev=%s", r) && r != "base" && r != "final" && r != "eco1")
      fail($sformatf("+rev=%s: the revision is base, final or eco1", r));
    if (ct_final())
      $display("revision final: batches drain while written and are never truncated; the truncation, drain-gap and stream_gbps checks follow the final revision");
    else
      $display("revision base");
  end

  // send and drain times of every beat
  int ct_tsend [int];
  int ct_fsend [MAXB];
  int ct_tprev [MAXB];
  int ct_ngap [MAXB];
  int ct_lat [MAXB];              // latency of the batch's last drained beat
  int ct_watch = -1;              // batch whose send and drain cycles are kept
  int ct_wsend [CT_KEY];
  int ct_wdrn [CT_KEY];
  int ct_early = 0;               // batches whose first beat left before their EOB beat was sent
  int ct_gapped = 0;              // batches with a cycle without a beat inside them
  int ct_n_byp = 0, ct_n_rd = 0;  // beats at the bypass latency and later
  int ct_pairs = 0;               // back-to-back beats sent while caught up and stopped
  int ct_last_send = -10;
  int ct_starve = 0, ct_starve_max = 0;   // cycles in a row with younger beats to send and no general credit

  task automatic ct_on_send(input int b, input int i);
    ct_tsend[b * CT_KEY + i] = cyc;
    if (i == 0) ct_fsend[b] = cyc;
    if (b == ct_watch && i < CT_KEY) ct_wsend[i] = cyc;
    if (i > 0 && ct_last_send == cyc - 1 && stop_drv && b == nd && b_out[b] >= i - 1) ct_pairs++;
    ct_last_send = cyc;
  endtask

  task automatic ct_on_drain(input int b, input int i);
    int k, lat, ts, due;
    k = drn_sb[SBW-1] ? b_len[b] - 1 : i;
    if (!ct_tsend.exists(b * CT_KEY + k)) begin
      fail($sformatf("batch %0d beat %0d left the drain, but it was never sent", b, k));
      return;
    end
    ts = ct_tsend[b * CT_KEY + k];
    lat = cyc - ts;

    // first beat: 3 cycles after the grant once stored, else 5 after it was
    // sent by the bypass, or 6 when it reaches W1 while the drain is in IDLE;
    // drn_stop up to 3 cycles before that exempts it
    if (i == 0 && ct_final() && b_gnt[b] >= 0) begin
      due = (b_gnt[b] + 3 > ts + 6) ? b_gnt[b] + 3 : ts + 6;
      if (cyc > due && !ct_stop_in(((b_gnt[b] < ts) ? b_gnt[b] : ts) - STOPWIN, due - 3))
        fail($sformatf("batch %0d: first beat sent in cycle %0d and granted in %0d left in cycle %0d, due by %0d",
                       b, ts, b_gnt[b], cyc, due));
    end
    ct_tsend.delete(b * CT_KEY + k);
    if (lat < CT_BYP)
      fail($sformatf("batch %0d beat %0d left %0d cycles after it was sent, before it could be written", b, k, lat));
    if (lat == CT_BYP) ct_n_byp++;
    else ct_n_rd++;
    ct_lat[b] = lat;
    if (b == ct_watch && i < CT_KEY) ct_wdrn[i] = cyc;
    if (i == 0) begin
      ct_ngap[b] = 0;
      if (b_eobs[b] < 0) ct_early++;
    end else if (cyc - ct_tprev[b] > 1) begin
      if (ct_ngap[b] == 0) ct_gapped++;
      ct_ngap[b]++;
    end
    ct_tprev[b] = cyc;
  endtask

  // in the final revision a drain gap fails only once the next beat has been
  // sent long enough ago to leave by the bypass
  function automatic bit ct_gap_due(input int b);
    int k;
    if (!ct_final()) return 1'b1;
    k = b * CT_KEY + b_out[b];
    return ct_tsend.exists(k) && ct_tsend[k] <= cyc - CT_BYP;
  endfunction

  // stream_gbps counts stored batches, and in the final revision also those
  // that the cluster sent one beat a cycle
  function automatic bit ct_stream_ok(input int b);
    if (!ct_final()) return 1'b1;
    return b_eobs[b] < b_first[b] || b_eobs[b] - ct_fsend[b] + 1 == b_len[b];
  endfunction

  // drn_stop of the last cycles
  bit ct_stopped [4096];
  always @(posedge clk) ct_stopped[cyc % 4096] = stop_drv;

  function automatic bit ct_stop_in(input int from, input int to);
    if (to - from >= 4000 || cyc - from >= 4000) return 1'b1;
    for (int c = from; c <= to; c++) if (c >= 0 && ct_stopped[c % 4096]) return 1'b1;
    return 1'b0;
  endfunction

  // no truncation in the final revision
  always @(negedge clk)
    if (!rst_req && rst_cyc == 0 && ct_final() && sts_trunc === 1'b1)
      fail("sts_trunc pulsed; the final revision never truncates");

  // the general floor, seen as younger beats waiting for a general credit
  always @(posedge clk) begin
    bit young;
    young = 1'b0;
    for (int b = nou + 1; b < na; b++)
      if (b_sent[b] < b_len[b] && !b_hold[b] && b_ann[b] + DISPATCH <= cyc) young = 1'b1;
    if (!rst_req && cl_run && young && crd_g == 0) ct_starve++;
    else ct_starve = 0;
    if (ct_starve > ct_starve_max) ct_starve_max = ct_starve;
  end

  task automatic ct_clear();
    ct_tsend.delete();
    ct_early = 0; ct_gapped = 0; ct_n_byp = 0; ct_n_rd = 0; ct_pairs = 0;
    ct_starve_max = 0; ct_watch = -1;
    gbps_min = 1.0e9; gbps_n = 0;
  endtask

  task automatic ct_controls();
    pol = POL_RANDOM; win = 8; rate = 100; p_old = 4; cl_run = 1'b1; ann_rate = 100;
    gnt_hold = 1'b0; ggap_min = 1; ggap_max = 4; glong_pct = 0; glong_max = 100;
    stop_mode = 0; space_chk = 1'b1; rsv_v = RSV_DEF;
  endtask

  // case file of the model's final revision; in the base revision the
  // expected counts do not apply, because batches beyond 2R may be truncated
  task automatic ct_load(input string name);
    logic [63:0] stim [MAXB];
    int n, m, fd, b;
    fd = $fopen({cases, "/", name, ".stim.hex"}, "r");
    if (fd == 0) begin fail({cases, "/", name, ".stim.hex is missing"}); finish_run(); end
    $fclose(fd);
    fd = $fopen({cases, "/", name, ".exp.hex"}, "r");
    if (fd == 0) begin fail({cases, "/", name, ".exp.hex is missing"}); finish_run(); end
    $fclose(fd);
    for (int k = 0; k < MAXB; k++) begin stim[k] = '1; exp_words[k] = '1; end
    $readmemh({cases, "/", name, ".stim.hex"}, stim);
    $readmemh({cases, "/", name, ".exp.hex"}, exp_words);
    n = 0;
    while (n < MAXB && stim[n] !== '1) begin
      if ($isunknown(stim[n]) || stim[n][39:24] == 0 || stim[n][39:24] > 1023 || stim[n][63:56] != 0) begin
        fail($sformatf("%s: stimulus word %0d is not a batch of cluster 0: %h", name, n, stim[n]));
        finish_run();
      end
      b = add_batch(int'(stim[n][39:24]), EXP_ANY, 1'b1);
      b_seq[b] = stim[n][SEQW+39:40];
      b_seed[b] = stim[n][23:0];
      n++;
    end
    m = 0;
    while (m < MAXB && exp_words[m] !== '1) m++;
    if (n == 0 || m != n) begin
      fail($sformatf("%s: stimulus holds %0d batches and the expected stream %0d", name, n, m));
      finish_run();
    end
    for (int k = 0; k < n; k++) begin
      b = nbt - n + k;
      if (exp_words[k][SEQW+39:40] != b_seq[b] || exp_words[k][23:0] != b_seed[b])
        fail($sformatf("%s: expected stream entry %0d (%h) is not batch %0d of the stimulus", name, k, exp_words[k], k));
      if (ct_final()) begin
        b_expn[b] = int'(exp_words[k][39:24]);
        b_exp[b] = EXP_WHOLE;
      end
    end
    $display("%s: %0d batches; %s", name, n,
             ct_final() ? "expected counts from the case file" : "base revision, batches beyond 2R may be truncated");
  endtask

  task automatic ct_release(input int from);
    for (int b = from; b < nbt; b++) b_hold[b] = 1'b0;
  endtask

  // a batch drained while written
  task automatic t_ct_drain();
    int b0, t0;
    ct_clear();
    enable_after(20, "ct_drain");
    b0 = nbt;
    ct_load("part_ct_drain");
    if (!ct_final()) space_chk = 1'b0;

    // one beat a cycle, one batch at a time
    pol = POL_SERIAL; rate = 100; ggap_min = 1; ggap_max = 3;
    ct_release(b0);
    for (int b = b0 + 20; b < nbt; b++) b_hold[b] = 1'b1;
    t0 = cyc;
    while (nd < b0 + 20) begin
      @(posedge clk);
      if (cyc - t0 > 20000) begin fail("ct_drain: the dense batches did not drain"); finish_run(); end
    end
    $display("cycle %0d: ct_drain, dense: %0d batches left before their EOB beat was sent; stream_gbps %0.1f over %0d batches",
             cyc, ct_early, gbps_min, gbps_n);
    if (gbps_n < 10) fail($sformatf("ct_drain: stream_gbps measured over %0d batches only", gbps_n));
    if (gbps_min < 230.0) fail($sformatf("ct_drain: stream_gbps %0.1f within a batch, below 230", gbps_min));
    if (ct_final() && ct_early < 8)
      fail($sformatf("ct_drain: only %0d batches left the drain before their EOB beat was sent", ct_early));

    // the cluster pauses inside its batches
    rate = 35;
    for (int b = b0 + 20; b < b0 + 40; b++) b_hold[b] = 1'b0;
    t0 = cyc;
    while (nd < b0 + 40) begin
      @(posedge clk);
      if (cyc - t0 > 30000) begin fail("ct_drain: the paced batches did not drain"); finish_run(); end
    end
    $display("cycle %0d: ct_drain, paced: %0d batches with gaps inside, %0d left early", cyc, ct_gapped, ct_early);
    if (ct_final() && ct_gapped < 10)
      fail($sformatf("ct_drain: only %0d batches had gaps on drn_vld while their cluster paused", ct_gapped));
    if (!ct_final() && ct_gapped != 0)
      fail($sformatf("ct_drain: %0d stored batches had gaps on drn_vld", ct_gapped));

    // drn_stop while the drain follows the writer
    pol = POL_RANDOM; win = 3; rate = 70;
    stop_mode = 1; st_on_min = 1; st_on_max = 4; st_off_min = 2; st_off_max = 14;
    ct_release(b0 + 40);
    wait_drained(40000, "ct_drain, drn_stop");
    stop_mode = 0;
    $display("cycle %0d: ct_drain: %0d beats by the bypass latency, %0d later; %0d beat pairs sent back to back while caught up and stopped",
             cyc, ct_n_byp, ct_n_rd, ct_pairs);
    if (ct_final() && (ct_n_byp < 500 || ct_n_rd < 500 || ct_pairs < 10))
      fail("ct_drain: the bypass, stored reads after drn_stop, or back-to-back beats at a stopped drain were too rare");
    if (!ct_final() && ct_early != 0) fail("ct_drain: a batch left before its EOB beat was sent");
    quiet_check("ct_drain");
    space_chk = 1'b1;
  endtask

  // a 7-beat batch as in the bypass table: beats 0 to 5 back to back, the EOB
  // beat 4 cycles after beat 5; the grant d cycles after beat 0 is sent
  task automatic ct_seven(input int d);
    int b, t0, g, e;
    b = add_batch(7, EXP_WHOLE, 1'b0, 1'b1);
    b_cap[b] = 6;
    ct_watch = b;
    t0 = cyc;
    while (b_ann[b] < 0) @(posedge clk);
    g = b_ann[b] + DISPATCH + d;
    if (g < b_ann[b] + GNT_AFTER_ANN) g = b_ann[b] + GNT_AFTER_ANN;
    while (cyc < g - 1) @(posedge clk);
    b_ghold[b] = 1'b0;
    while (b_sent[b] < 6) begin
      @(posedge clk);
      if (cyc - t0 > 500) begin fail("ct_bypass: the 7-beat batch was not sent"); finish_run(); end
    end
    while (cyc < ct_fsend[b] + 8) @(posedge clk);
    b_cap[b] = 7;
    wait_drained(500, $sformatf("ct_bypass, 7 beats, grant %0d cycles after beat 0", d));
    if (b_gnt[b] != g) fail($sformatf("ct_bypass: grant in cycle %0d, planned %0d", b_gnt[b], g));
    if (ct_final()) begin
      for (int i = 0; i < 7; i++) begin
        int s;
        s = ct_wsend[i];
        if (i == 0) e = (s + CT_BYP > g + 3) ? s + CT_BYP : g + 3;
        else e = (s + CT_BYP > e + 1) ? s + CT_BYP : e + 1;
        if (ct_wdrn[i] != e)
          fail($sformatf("ct_bypass: grant at +%0d, beat %0d sent in cycle %0d left in cycle %0d, expected %0d",
                         d, i, s, ct_wdrn[i], e));
      end
    end
    ct_watch = -1;
  endtask

  // the write-to-read bypass at an empty store
  task automatic t_ct_bypass();
    int b0;
    ct_clear();
    enable_after(20, "ct_bypass");
    pol = POL_SERIAL; rate = 100; ggap_min = 8; ggap_max = 8;
    for (int d = -6; d <= 5; d++) ct_seven(d);
    $display("cycle %0d: ct_bypass: 7-beat batches drained at the bypass table's cycles, grants from 6 before to 5 after beat 0",
             cyc);

    // 5-beat batches whose EOB beat opens a block, two releases a cycle, one
    // at a time so that each is granted before its first beat. At R 96 the
    // general credits at rest are 15, so that one lost block shows.
    rsv_v = RSV_MAX;
    wait_cyc(10);
    b0 = nbt;
    ggap_min = 1; ggap_max = 2;
    for (int k = 0; k < 2 * NBLK; k++) begin
      int x, t0;
      x = add_batch(5, EXP_WHOLE);
      t0 = cyc;
      while (nd < nbt) begin
        @(posedge clk);
        if (cyc - t0 > 200) begin fail($sformatf("ct_bypass: 5-beat batch %0d did not drain", k)); finish_run(); end
      end
    end
    $display("cycle %0d: ct_bypass: %0d 5-beat batches drained", cyc, nbt - b0);
    if (ct_final())
      for (int b = b0; b < nbt; b++)
        if (ct_lat[b] != CT_BYP) begin
          fail($sformatf("ct_bypass: 5-beat batch %0d: EOB beat left %0d cycles after it was sent, not by the bypass",
                         b, ct_lat[b]));
          break;
        end
    quiet_check("ct_bypass, two releases a cycle");
    rsv_v = RSV_DEF;

    // single beats and pairs at a stopped drain, then back to the bypass
    ct_n_byp = 0; ct_n_rd = 0; ct_pairs = 0;
    pol = POL_SERIAL; rate = 30; ggap_min = 1; ggap_max = 4;
    stop_mode = 1; st_on_min = 1; st_on_max = 3; st_off_min = 3; st_off_max = 10;
    for (int k = 0; k < 12; k++) begin int x; x = add_batch(rsc(40, 120), EXP_WHOLE); end
    wait_drained(20000, "ct_bypass, drn_stop");
    stop_mode = 0;
    $display("cycle %0d: ct_bypass: %0d beats at the bypass latency, %0d stored and read, %0d pairs at a stopped drain",
             cyc, ct_n_byp, ct_n_rd, ct_pairs);
    if (ct_final() && (ct_n_byp < 200 || ct_n_rd < 100 || ct_pairs < 5))
      fail("ct_bypass: too few bypassed beats, stored reads or pairs at a stopped drain");
    if (!ct_final() && ct_n_byp != 0) fail("ct_bypass: a beat left by the bypass latency in the base revision");
    quiet_check("ct_bypass");
  endtask

  // the cluster stalls in the middle of the head batch
  task automatic t_ct_stall();
    int h, t0, y0, n0, ny;
    ct_clear();
    for (int rep = 0; rep < 2; rep++) begin
      rsv_v = (rep == 0) ? RSV_DEF : RSV_MIN;
      if (rep == 0) enable_after(20, "ct_stall");
      else wait_cyc(20);
      pol = POL_RANDOM; win = 12; rate = 100; ggap_min = 1; ggap_max = 3;
      // the base revision truncates the head once the younger batches fill the store
      h = add_batch(300, ct_final() ? EXP_WHOLE : EXP_ANY);
      if (!ct_final()) space_chk = 1'b0;
      b_cap[h] = 37 + rep * 50;
      y0 = nbt;
      for (int k = 0; k < 10; k++) begin int x; x = add_batch(rsc(20, 60), EXP_WHOLE); end
      t0 = cyc;
      while (b_sent[h] < b_cap[h] || nou != h) begin
        @(posedge clk);
        if (cyc - t0 > 3000) begin fail("ct_stall: the head batch did not reach its stall"); finish_run(); end
      end

      // the younger batches are written and wait
      wait_cyc(400);
      n0 = b_out[h];
      ny = 0;
      for (int b = y0; b < nbt; b++) if (b_sent[b] == b_len[b]) ny++;
      if (ct_final() && n0 != b_sent[h])
        fail($sformatf("ct_stall: %0d of the %0d beats sent of the stalled head batch left the drain", n0, b_sent[h]));
      if (!ct_final() && n0 != 0) fail("ct_stall: the unfinished head batch drained in the base revision");
      // caught up, the head leaves avail at R + 15 or more, so every reserved credit is out
      if (ct_final() && crd_r != CRD_RSV)
        fail($sformatf("ct_stall: the cluster holds %0d reserved credits at the stall, expected %0d", crd_r, CRD_RSV));
      for (int b = y0; b < nbt; b++)
        if (b_out[b] != 0) fail($sformatf("ct_stall: younger batch %0d drained before the head", b));
      $display("cycle %0d: ct_stall at R %0d: head batch stalled after %0d beats, %0d of them out; %0d younger batches written; %0d blocks in use at least; %0d reserved credits held",
               cyc, rsv_v, b_sent[h], n0, ny, est_used(), crd_r);

      // a second stall, and the rest
      b_cap[h] = b_cap[h] + 90;
      wait_cyc(300);
      b_cap[h] = 1 << 30;
      wait_drained(10000, "ct_stall");
      if (ct_final() && ct_ngap[h] < 2)
        fail($sformatf("ct_stall: %0d gaps inside the head batch on drn_vld", ct_ngap[h]));
      quiet_check("ct_stall");
    end
    space_chk = 1'b1;
  endtask

  // a head batch longer than the store, younger batches at the general floor
  task automatic t_ct_long();
    int b0;
    ct_clear();
    rsv_v = RSV_MIN;
    enable_after(20, "ct_long");
    b0 = nbt;
    ct_load("part_ct_long");
    if (!ct_final()) space_chk = 1'b0;
    pol = POL_YOUNG; p_old = 10; win = 6; rate = 100; ggap_min = 1; ggap_max = 4;
    stop_mode = 1; st_on_min = 30; st_on_max = 200; st_off_min = 20; st_off_max = 80;
    ct_release(b0);
    wait_drained(60000, "ct_long");
    stop_mode = 0;
    for (int b = b0; b < nbt; b++)
      if (b_len[b] > 4 * NBLK && !b_trunc[b])
        $display("ct_long: batch %0d of %0d beats passed whole", b, b_len[b]);
    $display("cycle %0d: ct_long: %0d beats discarded; younger beats waited up to %0d cycles for a general credit",
             cyc, n_trunc, ct_starve_max);
    if (ct_starve_max < 100) fail("ct_long: the younger batches never reached the general floor");
    if (!ct_final() && n_trunc == 0) fail("ct_long: no truncation in the base revision");
    quiet_check("ct_long");
    space_chk = 1'b1;
  endtask

  // reset while the head batch streams, then a new stream that is announced
  // in the first cycle after reset
  task automatic t_ct_reset();
    int h, t0, n, s0;
    ct_clear();
    seq_gap = 0;
    enable_after(20, "ct_reset");
    for (int rep = 0; rep < 4; rep++) begin
      pol = POL_SERIAL; rate = 60; ggap_min = 1; ggap_max = 3;
      s0 = seq_cur;
      h = add_batch(300, EXP_WHOLE);
      for (int k = 0; k < 3; k++) begin int x; x = add_batch(rsc(1, 40), EXP_WHOLE); end
      n = rsc(10, 60);
      t0 = cyc;
      while (b_out[h] < n) begin
        @(posedge clk);
        if (cyc - t0 > 4000) begin fail("ct_reset: the head batch never drained"); finish_run(); end
      end
      wait_cyc(rsc(0, 5));
      if (ct_final() && b_sent[h] >= b_len[h])
        fail("ct_reset: the head batch was sent whole before the reset; it must stream");
      $display("cycle %0d: ct_reset: reset with batch %0d at %0d of %0d beats sent, %0d out", cyc, h, b_sent[h],
               b_len[h], b_out[h]);
      rst_req = 1'b1;
      en_v = 1'b0;
      rsv_v = RSV_DEF;
      wait_cyc(rsc(3, 12));
      na = nbt; nou = nbt; ng = nbt; nd = nbt; nfree = nbt; base = nbt;
      ct_tsend.delete();
      seq_cur = s0;
      for (int k = 0; k < 4; k++) begin int x; x = add_batch(rsc(1, 80), EXP_WHOLE); end
      rst_req = 1'b0;
      wait_cyc(2);
      if (b_ann[base] != cyc - 1)
        fail($sformatf("ct_reset: the first batch was announced in cycle %0d, not in the first cycle after reset (%0d)",
                       b_ann[base], cyc - 1));
      enable_after(rsc(10, 30), "ct_reset, after the reset");
      wait_drained(6000, "ct_reset, after the reset");
    end
    quiet_check("ct_reset");
  endtask

  // timed controls: act on the engine's edge of cycle x
  task automatic ct_at(input int x);
    while (cyc < x - 1) @(posedge clk);
  endtask

  // drn_stop high in cycles x to x+n-1
  task automatic ct_stop_pulse(input int x, input int n);
    ct_at(x);
    st_on_min = n; st_on_max = n; st_off_min = 1 << 20; st_off_max = 1 << 20;
    st_cnt = 0;
    stop_mode = 1;
  endtask

  task automatic ct_settle(input string what);
    int t0;
    t0 = cyc;
    while (nd < nbt) begin
      @(posedge clk);
      if (cyc - t0 > 2000) begin fail($sformatf("%s: batch %0d did not drain", what, nd)); finish_run(); end
    end
    stop_mode = 0;
    wait_cyc(4);
  endtask

  // at R 96 the general credits at rest are 15, so that one lost block shows
  task automatic ct_start(input string what);
    ct_clear();
    rsv_v = RSV_MAX;
    pol = POL_SERIAL; rate = 100; ggap_min = 1; ggap_max = 2;
    enable_after(20, what);
  endtask

  // a block opened two blocks ahead of the cursor: pre beats stored in A and
  // B, the grant, drn_stop from s cycles after it while the cluster opens C
  task automatic t_ct_third_block();
    int b, g;
    ct_start("ct_third_block");
    for (int pre = 5; pre <= 8; pre++)
      for (int s = 0; s <= 3; s++) begin
        b = add_batch(16, EXP_WHOLE, 1'b0, 1'b1);
        b_cap[b] = pre;
        while (b_sent[b] < pre) @(posedge clk);
        g = cyc + 6;
        ct_at(g);
        b_ghold[b] = 1'b0;
        ct_stop_pulse(g + s, 14);
        b_cap[b] = 1 << 30;
        ct_settle($sformatf("ct_third_block, %0d stored, drn_stop %0d after the grant", pre, s));
        if (b_gnt[b] != g) fail($sformatf("ct_third_block: grant in cycle %0d, planned %0d", b_gnt[b], g));
      end
    quiet_check("ct_third_block");
  endtask

  // back-to-back batches with a 0-cycle gap: the EOB beat goes once every
  // earlier beat has left (in the base revision once they are sent), and the
  // next batch's first beat follows it
  task automatic t_ct_back_to_back();
    int b, t0;
    ct_start("ct_back_to_back");
    for (int ph = 0; ph < 3; ph++) begin
      if (ph == 0) begin ggap_min = 1; ggap_max = 1; end
      else if (ph == 1) begin ggap_min = 1; ggap_max = 4; end
      else begin ggap_min = 8; ggap_max = 24; end
      for (int k = 0; k < 16; k++) begin
        b = add_batch(rsc(1, 6), EXP_WHOLE);
        b_cap[b] = b_len[b] - 1;
      end
      for (b = nbt - 16; b < nbt; b++) begin
        t0 = cyc;
        while ((ct_final() && b_out[b] < b_cap[b]) || b_sent[b] < b_cap[b] || b != nou) begin
          @(posedge clk);
          if (cyc - t0 > 1000) begin fail($sformatf("ct_back_to_back: batch %0d stuck", b)); finish_run(); end
        end
        b_cap[b] = 1 << 30;
      end
      ct_settle("ct_back_to_back");
    end
    quiet_check("ct_back_to_back");
  endtask

  // the EOB beat of the drain-head batch in W1 while the drain prepares it:
  // a stored batch of 10 beats drains, and the stored batch behind it gets
  // its EOB beat d cycles around the last read
  task automatic t_ct_eob_in_prep();
    int k, k1, g;
    ct_start("ct_eob_in_prep");
    for (int rep = 0; rep < 2; rep++)
      for (int d = -4; d <= 4; d++) begin
        ggap_min = 1 + 8 * rep; ggap_max = 1 + 8 * rep;
        k = add_batch(10, EXP_WHOLE, 1'b0, 1'b1);
        k1 = add_batch(rsc(2, 9), EXP_WHOLE);
        b_cap[k1] = b_len[k1] - 1;
        while (b_sent[k1] < b_cap[k1]) @(posedge clk);
        g = cyc + 4;
        ct_at(g);
        b_ghold[k] = 1'b0;
        ct_at(g + 10 + d);
        b_cap[k1] = 1 << 30;
        ct_settle($sformatf("ct_eob_in_prep, EOB %0d cycles from the last read", d));
      end
    quiet_check("ct_eob_in_prep");
  endtask

  // the cursor leaves a block on the edge on which W1 opens the next block or
  // appends to pf, with drn_stop right after
  task automatic t_ct_leave_on_open();
    int b, s0, g;
    ct_start("ct_leave_on_open");

    // the 7-beat table, drn_stop from t+e for n cycles
    for (int e = 5; e <= 10; e++)
      for (int n = 1; n <= 2; n++) begin
        b = add_batch(7, EXP_WHOLE);
        b_cap[b] = 6;
        while (b_sent[b] < 1) @(posedge clk);
        s0 = ct_fsend[b];
        if (e < 9) begin
          ct_stop_pulse(s0 + e, n);
          ct_at(s0 + 9);
          b_cap[b] = 7;
        end else begin
          ct_at(s0 + 9);
          b_cap[b] = 7;
          ct_stop_pulse(s0 + e, n);
        end
        ct_settle($sformatf("ct_leave_on_open, 7 beats, drn_stop at t+%0d", e));
      end

    // 8 beats stored in two blocks (the next beat opens C) and 6 (it appends
    // to B); the next beats sent dx cycles after the grant, drn_stop from g+e
    for (int pre = 6; pre <= 8; pre += 2)
      for (int dx = -1; dx <= 4; dx++)
        for (int e = 3; e <= 6; e++) begin
          b = add_batch(pre + 6, EXP_WHOLE, 1'b0, 1'b1);
          b_cap[b] = pre;
          while (b_sent[b] < pre) @(posedge clk);
          g = cyc + 6;
          ct_at(g + ((dx < 0) ? dx : 0));
          if (dx < 0) b_cap[b] = 1 << 30;
          ct_at(g);
          b_ghold[b] = 1'b0;
          if (dx >= 0 && dx < e) begin
            ct_at(g + dx);
            b_cap[b] = 1 << 30;
          end
          ct_stop_pulse(g + e, 2);
          if (dx >= e) begin
            ct_at(g + dx);
            b_cap[b] = 1 << 30;
          end
          ct_settle($sformatf("ct_leave_on_open, %0d stored, next beat %0d and drn_stop %0d after the grant", pre, dx, e));
        end
    quiet_check("ct_leave_on_open");
  endtask

  // every case in one run
  task automatic t_ct_all();
    t_ct_drain();
    ct_controls();
    do_reset(8);
    t_ct_bypass();
    ct_controls();
    do_reset(8);
    t_ct_stall();
    ct_controls();
    do_reset(8);
    t_ct_reset();
    ct_controls();
    do_reset(8);
    t_ct_long();
    ct_controls();
    do_reset(8);
    t_ct_third_block();
    ct_controls();
    do_reset(8);
    t_ct_back_to_back();
    ct_controls();
    do_reset(8);
    t_ct_eob_in_prep();
    ct_controls();
    do_reset(8);
    t_ct_leave_on_open();
  endtask
