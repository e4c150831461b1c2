`timescale 1ns/1ps
module pob_part_tb;
  import pob_pkg::*;

  // bench constants
  localparam int MAXB     = 2048;   // batches a run
  localparam int DISPATCH = 16;     // first beat at least 16 cycles after the announcement
  localparam int ANN_GAP  = 2;      // announcement into a freed table entry: cycles after its EOB left the drain
  localparam int GNT_AFTER_ANN = 2; // a grant comes at least 2 cycles after its announcement
  localparam int STOPWIN  = 8;      // drn_stop window: 8 cycles low lets the drain run, 8 high must stop it
  localparam int EN_GRACE = 4;      // cycles a credit may still come after cfg_en falls (registered cfg path)
  localparam int LAT_MAX  = 6;      // grant to first drained beat: the top's 8 cycles less the merge input and ras_*
  localparam int SLACK    = 8;      // blocks in ingress staging and the read pipeline, unseen by the bench
  localparam int STORE_BLK = NBLK - 1;          // blocks that can back credits (one kept block)
  localparam int MAXERR   = 10;
  localparam int WATCHDOG = 100000; // cycles: no run is longer

  // cluster policies
  localparam int POL_RANDOM = 0;    // random interleave over a window of open batches
  localparam int POL_SERIAL = 1;    // one batch at a time, the oldest unfinished
  localparam int POL_YOUNG  = 2;    // younger batches first, the oldest slow

  // what a batch may do at the drain
  localparam int EXP_ANY   = 0;     // stored whole unless longer than 2R
  localparam int EXP_WHOLE = 1;     // must come out whole
  localparam int EXP_TRUNC = 2;     // must be truncated

  // clock, reset and the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [S-1:0] scan_in = '0;
  logic [S-1:0] scan_out;
  logic gc_vld = 1'b0;
  logic [DW-1:0] gc_data = '0;
  logic [SBW-1:0] gc_sb = '0;
  logic [1:0] gc_crd;
  logic ann_vld = 1'b0;
  logic [SEQW-1:0] ann_seq = '0;
  logic gnt_vld = 1'b0;
  logic [SEQW-1:0] gnt_seq = '0;
  logic drn_vld;
  logic [DW-1:0] drn_data;
  logic [SBW-1:0] drn_sb;
  logic drn_stop = 1'b0;
  logic cfg_en = 1'b0;
  logic [RSVW-1:0] cfg_rsv = RSVW'(RSV_DEF);
  logic sts_beat, sts_drop, sts_trunc;

  pob_part dut (
    .clk(clk), .rst_n(rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .gc_vld(gc_vld), .gc_data(gc_data), .gc_sb(gc_sb), .gc_crd(gc_crd),
    .ann_vld(ann_vld), .ann_seq(ann_seq),
    .gnt_vld(gnt_vld), .gnt_seq(gnt_seq),
    .drn_vld(drn_vld), .drn_data(drn_data), .drn_sb(drn_sb), .drn_stop(drn_stop),
    .cfg_en(cfg_en), .cfg_rsv(cfg_rsv),
    .sts_beat(sts_beat), .sts_drop(sts_drop), .sts_trunc(sts_trunc)
  );

  real period_ns = 1.111;
  int  hi_ps, lo_ps;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    hi_ps = int'(period_ns * 1000.0) / 2;
    lo_ps = int'(period_ns * 1000.0) - hi_ps;
    forever begin
      #(real'(lo_ps) / 1000.0) clk = 1'b1;
      #(real'(hi_ps) / 1000.0) clk = 1'b0;
    end
  end

  // data function of the shared case format
  function automatic logic [31:0] mix32(input logic [31:0] xi);
    logic [31:0] x;
    x = xi;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [DW-1:0] beat_data(input logic [23:0] s, input int i);
    logic [DW-1:0] d;
    logic [31:0] a;
    for (int k = 0; k < 8; k++) begin
      a = ({8'd0, s} << 8) ^ (32'(i) << 3) ^ 32'(k);
      d[32*k +: 32] = mix32(a);
    end
    return d;
  endfunction

  function automatic logic beat_eop(input logic [23:0] s, input int i, input int len);
    if (i == len - 1) return 1'b1;
    return (mix32({8'd0, s} ^ 32'hA5A50000 ^ 32'(i)) & 32'd7) == 32'd0;
  endfunction

  function automatic logic [SBW-1:0] beat_sb(input logic [SEQW-1:0] q, input logic [23:0] s,
                                              input int i, input int len);
    return {(i == len - 1), beat_eop(s, i, len), q};
  endfunction

  // random numbers
  // draws are made by statements only, so that every simulator runs the same cycles
  int unsigned rs_e = 32'h1234_5678;   // engine stream (falling edge)
  int unsigned rs_s = 32'h9e37_79b9;   // scenario stream (rising edge)
  function automatic int unsigned xs_next(input int unsigned st);
    int unsigned x;
    x = st;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction
  // a draw of the engine's stream, by statement
  task automatic draw_e(output int unsigned raw);
    rs_e = xs_next(rs_e);
    raw = rs_e;
  endtask
  // lo..hi from a drawn number. Draws are made by statements only, never inside a condition
  // or a ?: operand, so that every simulator draws the same sequence.
  function automatic int rng(input int unsigned raw, input int lo, input int hi);
    if (hi <= lo) return lo;
    return lo + int'(raw % (hi - lo + 1));
  endfunction
  function automatic int rsc(input int lo, input int hi);  // scenario, lo..hi
    rs_s = xs_next(rs_s);
    return rng(rs_s, lo, hi);
  endfunction
  // the engine's draws of the current cycle
  int unsigned r_ann, r_rate, r_old, r_pick, r_glong, r_gap, r_stop;

  // batches of the run, in assignment order
  logic [SEQW-1:0] b_seq [MAXB];
  logic [23:0] b_seed [MAXB];
  int  b_len   [MAXB];
  int  b_ann   [MAXB];   // cycle of its announcement, -1 before
  int  b_sent  [MAXB];   // beats the cluster has sent
  bit  b_hold  [MAXB];   // the cluster does not send it yet
  int  b_cap   [MAXB];   // the cluster sends no more than this many of its beats yet
  bit  b_ghold [MAXB];   // the top does not grant it yet
  int  b_gnt   [MAXB];   // cycle of its grant, -1 before
  int  b_eobs  [MAXB];   // cycle its EOB beat was sent, -1 before
  int  b_out   [MAXB];   // beats drained
  int  b_first [MAXB];   // cycle of its first drained beat
  int  b_last  [MAXB];   // cycle of its EOB on drn_*
  bit  b_trunc [MAXB];
  int  b_rmin  [MAXB];   // least R while it was open
  int  b_exp   [MAXB];   // EXP_*
  int  b_expn  [MAXB];   // beats out from the expected file, -1 if none
  int  b_stop  [MAXB];   // last cycle drn_stop was high before or during its drain

  int nbt;     // batches defined
  int na;      // next to announce
  int nou;     // the cluster's oldest unfinished batch
  int ng;      // next to grant
  int nd;      // next to drain
  int nfree;   // batches whose table entry the top counts as freed
  int base;    // first batch after the last reset

  // controls, set by the scenario on the rising edge
  bit  rst_req = 1'b1;
  bit  en_v = 1'b0;
  int  rsv_v = RSV_DEF;
  int  pol = POL_RANDOM;
  int  win = 8;          // open batches the cluster interleaves
  int  rate = 100;       // percent of cycles the cluster may send
  int  p_old = 4;        // POL_YOUNG: percent of cycles the oldest may send
  bit  cl_run = 1'b1;
  int  ann_rate = 100;
  bit  gnt_hold = 1'b0;
  int  ggap_min = 1, ggap_max = 4;      // cycles from an EOB on drn to the next grant
  int  glong_pct = 0, glong_max = 100;  // sometimes other partitions' batches are head
  int  stop_mode = 0;                   // 0 low, 1 bursts
  int  st_on_min = 1, st_on_max = 4, st_off_min = 1, st_off_max = 8;
  bit  space_chk = 1'b1;                // credit backing checks (off where truncation runs)
  int  ing_from = -1, ing_to = -1;      // cycles in which the cluster must send every cycle
  int  inj_kind = 0;                    // error injection: 1 unknown seq, 2 no general credit, 3 no reserved credit
  int  inj_seq = 0;
  int  inj_eob = 0;
  bit  inj_done = 1'b0;
  int  inj_res = 0;

  // bench state kept by the engine
  int  cyc = 0;
  int  errors = 0;
  int  crd_g = 0, crd_r = 0;            // credits the cluster holds
  int  sent_total = 0;                  // beats driven since reset (all kinds)
  int  drops_exp = 0;                   // beats driven that must be dropped
  int  n_beat = 0, n_drop = 0, n_trunc = 0;   // status pulses since reset
  int  disc_exp = 0;                    // beats discarded by truncation, from the drained batches
  int  rst_cyc = 0;                     // cycles in reset so far
  int  en_low_since = 0;                // cycle cfg_en was last driven low after being high
  bit  en_drv = 1'b0;
  int  rsv_hist [STOPWIN];              // cfg_rsv driven in the last cycles
  int  stop_last_hi = -1000;            // last cycle drn_stop was driven high
  int  stop_run_from = -1;              // first cycle of the current high run, -1 if low
  int  st_cnt = 0;
  bit  stop_drv = 1'b0;
  bit  sent_now = 1'b0;
  int  gnt_ok = 0;                      // earliest cycle of the next grant
  int  max_open = 0;
  int  trunc_b = -1;                    // batch seen truncating (sts_trunc), until its EOB is sent
  real gbps_min = 1.0e9;
  int  gbps_n = 0;
  int  lat_max = -1;
  int  first_out_cyc = -1, last_out_cyc = -1, beats_out = 0;
  int  ing_cyc = 0, ing_sent = 0;       // the bank run's ingress windows
  bit  want = 1'b0;
  int  last_r_b = -1;                   // batch of the last beat sent on a reserved credit
  bit  gspent = 1'b1;                   // a general credit was spent since R last rose
  int  rsv_prev = RSV_DEF;
  int  crd_seen_r = 0, crd_seen_g = 0;  // pulses seen since reset

  // expected file of the workload
  logic [63:0] exp_words [MAXB];
  int  n_exp = 0;

  string test_name;
  string cases;                         // +cases=DIR: folder of the case files (default tests/cases)
  bit  trace = 1'b0;                    // +trace: a line for each drained batch

  // failure reporting
  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cyc, msg);
    if (errors >= MAXERR) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: test %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // engine
  // the bench samples the outputs and drives the inputs at the falling edge
  // of clk, while the scenario threads run on the rising edge and only set
  // the bench's own controls. A cycle (cyc) counts falling edges.
  function automatic int ceil4(input int x);
    return (x <= 0) ? 0 : (x + 3) / 4;
  endfunction

  // blocks that the batches still in the partition need at least
  function automatic int est_used();
    int u;
    u = 0;
    for (int b = nd; b < na; b++) u += ceil4(b_sent[b] - b_out[b]);
    return u;
  endfunction

  function automatic int rsv_min_recent();
    int m;
    m = rsv_hist[0];
    for (int k = 1; k < STOPWIN; k++) if (rsv_hist[k] < m) m = rsv_hist[k];
    return m;
  endfunction

  task automatic drive_idle();
    int unsigned g;
    draw_e(g);
    gc_vld  = 1'b0;
    gc_data = {8{g}};                    // garbage while not valid
    gc_sb   = SBW'(g >> 8);
    ann_vld = 1'b0;
    ann_seq = SEQW'(g >> 4);
    gnt_vld = 1'b0;
    gnt_seq = SEQW'(g >> 12);
  endtask

  task automatic send_beat(input int b);
    int i;
    i = b_sent[b];
    ct_on_send(b, i);
    gc_vld  = 1'b1;
    gc_data = beat_data(b_seed[b], i);
    gc_sb   = beat_sb(b_seq[b], b_seed[b], i, b_len[b]);
    b_sent[b]++;
    sent_total++;
    sent_now = 1'b1;
    if (b_sent[b] == b_len[b]) begin
      b_eobs[b] = cyc;
      if (trunc_b == b) trunc_b = -1;
      while (nou < na && b_sent[nou] == b_len[nou]) nou++;
    end
  endtask

  // drained beat checks
  task automatic drain_beat();
    int b, i, L;
    logic [DW-1:0] ed;
    logic [SBW-1:0] es;
    bit done;
    if (nd >= na) begin
      fail($sformatf("a beat left the drain with no batch open (sb %h)", drn_sb));
      return;
    end
    b = nd; i = b_out[b]; L = b_len[b];
    done = 1'b0;
    if (drn_sb[SEQW-1:0] != b_seq[b]) begin
      fail($sformatf("batch %0d: drained seq %0d, expected seq %0d (beat %0d): out of order",
                     b, drn_sb[SEQW-1:0], b_seq[b], i));
      return;
    end
    if (b_gnt[b] < 0) fail($sformatf("batch %0d (seq %0d) drained without a grant", b, b_seq[b]));
    ct_on_drain(b, i);
    if (b_eobs[b] < 0 && !ct_final())
      fail($sformatf("batch %0d (seq %0d) drained before its EOB beat was sent (base revision drains complete batches)",
                     b, b_seq[b]));
    ed = beat_data(b_seed[b], i);
    es = beat_sb(b_seq[b], b_seed[b], i, L);
    if (i == 0) begin
      b_first[b] = cyc;
      if (b_gnt[b] >= 0 && b_eobs[b] >= 0 && b_gnt[b] >= b_eobs[b] + 12 && b_stop[b] < b_gnt[b] - STOPWIN) begin
        if (cyc - b_gnt[b] > lat_max) lat_max = cyc - b_gnt[b];
        if (cyc - b_gnt[b] > LAT_MAX)
          fail($sformatf("batch %0d: first beat %0d cycles after its grant, limit %0d", b, cyc - b_gnt[b], LAT_MAX));
      end
    end
    if (drn_data === ed && drn_sb === es) begin
      b_out[b]++;
      if (i == L - 1) done = 1'b1;
    end else if (i < L - 1 && drn_sb === beat_sb(b_seq[b], b_seed[b], L - 1, L) &&
                 drn_data === beat_data(b_seed[b], L - 1)) begin
      // truncated: beats 0 to i-1, then beat L-1 with eob
      b_trunc[b] = 1'b1;
      b_out[b] = i + 1;
      done = 1'b1;
    end else begin
      fail($sformatf("batch %0d (seq %0d, length %0d) beat %0d: got sb %h data %h..., expected sb %h data %h...",
                     b, b_seq[b], L, i, drn_sb, drn_data[63:0], es, ed[63:0]));
      b_out[b]++;
      if (drn_sb[SBW-1] || i == L - 1) done = 1'b1;
    end
    if (first_out_cyc < 0) first_out_cyc = cyc;
    last_out_cyc = cyc;
    beats_out++;
    if (done) begin
      b_last[b] = cyc;
      if (trace)
        $display("trace %0d: batch %0d seq %0d len %0d out %0d: announced %0d, EOB sent %0d, granted %0d, drained %0d to %0d",
                 cyc, b, b_seq[b], L, b_out[b], b_ann[b], b_eobs[b], b_gnt[b], b_first[b], cyc);
      nd++;
      if (rng(r_glong, 0, 99) < glong_pct) gnt_ok = cyc + rng(r_gap, ggap_min, glong_max);
      else gnt_ok = cyc + rng(r_gap, ggap_min, ggap_max);
      if (b_trunc[b]) begin
        disc_exp += L - b_out[b];
        if (b_exp[b] == EXP_WHOLE || ct_final())
          fail($sformatf("batch %0d (seq %0d, length %0d) truncated to %0d beats; it must come out whole",
                         b, b_seq[b], L, b_out[b]));
        else if (L <= 2 * b_rmin[b])
          fail($sformatf("batch %0d of %0d beats truncated to %0d; every batch of at most 2R = %0d beats is stored whole",
                         b, L, b_out[b], 2 * b_rmin[b]));
        else if (b_out[b] - 1 < 2 * b_rmin[b])
          fail($sformatf("batch %0d truncated after %0d beats, fewer than 2R = %0d", b, b_out[b] - 1, 2 * b_rmin[b]));
        else
          $display("cycle %0d: batch %0d (seq %0d) of %0d beats drained truncated to %0d beats",
                   cyc, b, b_seq[b], L, b_out[b]);
      end else if (b_exp[b] == EXP_TRUNC && !ct_final()) begin
        fail($sformatf("batch %0d (seq %0d, length %0d) came out whole; it must be truncated", b, b_seq[b], L));
      end
      if (b_expn[b] >= 0 && b_out[b] != b_expn[b])
        fail($sformatf("batch %0d (seq %0d): %0d beats out, the expected stream has %0d", b, b_seq[b], b_out[b], b_expn[b]));
      // stream_gbps: first to last beat of a stored batch, drn_stop low throughout
      if (b_stop[b] < b_first[b] - STOPWIN && ct_stream_ok(b)) begin
        real g;
        g = 256.0 * real'(b_out[b]) / (real'(cyc - b_first[b] + 1) * period_ns);
        if (g < gbps_min) gbps_min = g;
        gbps_n++;
      end
    end
  endtask

  always @(negedge clk) begin
    cyc++;
    sent_now = 1'b0;
    want = 1'b0;
    if (cyc > WATCHDOG) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cyc);
      errors++;
      finish_run();
    end
    for (int k = STOPWIN - 1; k > 0; k--) rsv_hist[k] = rsv_hist[k - 1];
    rsv_hist[0] = int'(cfg_rsv);

    if (rst_req) begin
      // reset: outputs quiet once the reset has acted
      rst_cyc++;
      if (rst_cyc > 3) begin
        if (gc_crd !== 2'b00) fail($sformatf("gc_crd %b in reset", gc_crd));
        if (drn_vld !== 1'b0) fail("drn_vld high in reset");
        if ({sts_beat, sts_drop, sts_trunc} !== 3'b000) fail("a status pulse in reset");
      end
      rst_n = 1'b0;
      drive_idle();
      cfg_en = 1'b0;
      en_drv = 1'b0;
      en_low_since = cyc;
      cfg_rsv = RSVW'(rsv_v);
      drn_stop = 1'b0;
      stop_drv = 1'b0;
      stop_run_from = -1;
      crd_g = 0; crd_r = 0;
      sent_total = 0; drops_exp = 0; disc_exp = 0;
      n_beat = 0; n_drop = 0; n_trunc = 0;
      crd_seen_r = 0; crd_seen_g = 0;
      trunc_b = -1;
      gnt_ok = 0;
    end else begin
      rst_cyc = 0;
      rst_n = 1'b1;
      draw_e(r_ann); draw_e(r_rate); draw_e(r_old); draw_e(r_pick);
      draw_e(r_glong); draw_e(r_gap); draw_e(r_stop);
      // sample the outputs
      if ($isunknown(gc_crd) || $isunknown(drn_vld) || $isunknown({sts_beat, sts_drop, sts_trunc}))
        fail($sformatf("unknown control output: gc_crd %b drn_vld %b sts %b%b%b",
                       gc_crd, drn_vld, sts_beat, sts_drop, sts_trunc));
      // credits
      if (gc_crd != 2'b00 && !en_drv && cyc - en_low_since > EN_GRACE)
        fail($sformatf("credit %b while cfg_en has been 0 since cycle %0d", gc_crd, en_low_since));
      if (gc_crd[0]) begin crd_g++; crd_seen_g++; end
      if (gc_crd[1]) begin crd_r++; crd_seen_r++; end
      if (crd_g > CRD_GEN) fail($sformatf("the cluster holds %0d general credits, more than %0d", crd_g, CRD_GEN));
      if (crd_r > CRD_RSV) fail($sformatf("the cluster holds %0d reserved credits, more than %0d", crd_r, CRD_RSV));
      if (trunc_b >= 0 && crd_r > 1)
        fail($sformatf("%0d reserved credits held while batch %0d is truncated; one at a time", crd_r, trunc_b));
      if (space_chk && trunc_b < 0) begin
        int u;
        u = est_used();
        if (crd_g + crd_r + u > STORE_BLK + SLACK)
          fail($sformatf("credits not backed: %0d general + %0d reserved held, %0d blocks in use at least, %0d blocks",
                         crd_g, crd_r, u, STORE_BLK));
        if (gc_crd[0] && crd_g + u > STORE_BLK - CRD_RSV - rsv_min_recent() + SLACK)
          fail($sformatf("general credit below the reserve: %0d general held, %0d blocks in use at least, R %0d",
                         crd_g, u, rsv_min_recent()));
      end
      // status pulses
      if (sts_beat) n_beat++;
      if (sts_drop) n_drop++;
      if (sts_trunc) begin
        n_trunc++;
        if (last_r_b >= 0 && b_sent[last_r_b] < b_len[last_r_b]) trunc_b = last_r_b;
      end
      if (n_beat > sent_total) fail($sformatf("%0d sts_beat pulses for %0d beats sent", n_beat, sent_total));
      if (n_drop > drops_exp) fail($sformatf("%0d sts_drop pulses, %0d beats were meant to be dropped", n_drop, drops_exp));
      if (n_trunc > sent_total) fail("more sts_trunc pulses than beats");
      // drain
      if (stop_drv && stop_run_from >= 0 && cyc - stop_run_from > STOPWIN && drn_vld)
        fail($sformatf("a beat left the drain with drn_stop high since cycle %0d", stop_run_from));
      for (int b = nd; b < na; b++) begin
        if (b_rmin[b] > int'(cfg_rsv)) b_rmin[b] = int'(cfg_rsv);
        if (stop_drv) b_stop[b] = cyc;
      end
      if (drn_vld) drain_beat();
      else if (nd < na && b_out[nd] > 0 && stop_last_hi < cyc - STOPWIN && ct_gap_due(nd))
        fail($sformatf("batch %0d: drain gap after beat %0d with drn_stop low (one beat a cycle within a stored batch)",
                       nd, b_out[nd]));

      // the top: announcements, grants, drn_stop, configuration
      drive_idle();
      while (nfree < nd && b_last[nfree] + ANN_GAP <= cyc) nfree++;
      if (na < nbt && na - nfree < NB && rng(r_ann, 0, 99) < ann_rate) begin
        ann_vld = 1'b1;
        ann_seq = b_seq[na];
        b_ann[na] = cyc;
        b_rmin[na] = rsv_v;
        na++;
        if (na - nfree > max_open) max_open = na - nfree;
      end
      if (ng < na && ng == nd && !gnt_hold && !b_ghold[ng] && b_ann[ng] >= 0 &&
          b_ann[ng] + GNT_AFTER_ANN <= cyc && cyc >= gnt_ok) begin
        gnt_vld = 1'b1;
        gnt_seq = b_seq[ng];
        b_gnt[ng] = cyc;
        ng++;
      end
      if (en_drv && !en_v) en_low_since = cyc;
      en_drv = en_v;
      cfg_en = en_v;
      if (rsv_v > rsv_prev) gspent = 1'b0;
      rsv_prev = rsv_v;
      cfg_rsv = RSVW'(rsv_v);
      if (stop_mode == 0) stop_drv = 1'b0;
      else if (st_cnt <= 0) begin
        stop_drv = !stop_drv;
        if (stop_drv) st_cnt = rng(r_stop, st_on_min, st_on_max);
        else st_cnt = rng(r_stop, st_off_min, st_off_max);
      end
      st_cnt--;
      if (stop_drv) begin
        stop_last_hi = cyc;
        if (stop_run_from < 0) stop_run_from = cyc;
      end else stop_run_from = -1;
      drn_stop = stop_drv;

      // the cluster
      if (inj_kind != 0 && !inj_done) begin
        inject();
      end else if (cl_run && rng(r_rate, 0, 99) < rate) begin
        int el [MAXB];
        int nel, ny, scanned, pick;
        nel = 0; scanned = 0;
        for (int b = nou; b < na && scanned < win; b++) begin
          if (b_sent[b] >= b_len[b]) continue;
          scanned++;
          if (pol == POL_SERIAL && b != nou) break;
          if (b_hold[b] || b_sent[b] >= b_cap[b] || b_ann[b] + DISPATCH > cyc) continue;
          want = 1'b1;
          if (b == nou ? (crd_r == 0) : (crd_g == 0)) continue;
          el[nel++] = b;
        end
        pick = -1;
        if (nel > 0) begin
          if (pol == POL_YOUNG) begin
            ny = (el[0] == nou) ? nel - 1 : nel;
            // the oldest is slow; a quarter of the cycles when no younger batch can send
            if (el[0] == nou && rng(r_old, 0, 99) < ((ny == 0 && p_old < 25) ? 25 : p_old)) pick = nou;
            else if (ny > 0) pick = el[nel - ny + rng(r_pick, 0, ny - 1)];
          end else pick = el[rng(r_pick, 0, nel - 1)];
        end
        if (pick >= 0) begin
          if (pick == nou) begin crd_r--; last_r_b = pick; end
          else begin crd_g--; gspent = 1'b1; end
          send_beat(pick);
        end
      end
      // ingress one beat a cycle (DR-1): in the bank run's windows the store stays far from the
      // general limit (see bank_phase), so a cycle in which the cluster had a beat but no credit fails
      if (ing_from >= 0 && cyc >= ing_from && cyc <= ing_to) begin
        ing_cyc++;
        if (sent_now) ing_sent++;
        else if (want) begin
          fail($sformatf("ingress idle: the cluster had a beat to send but no credit (%0d blocks in use at least; one beat a cycle, DR-1)",
                         est_used()));
        end
      end
    end
  end

  // error injection
  task automatic inject();
    int b;
    inj_res = 0;
    case (inj_kind)
      1: begin // a seq not open, sent on a general credit
        if (crd_g > 0) begin
          gc_vld  = 1'b1;
          gc_data = {8{32'(inj_seq)}};
          gc_sb   = {1'(inj_eob), 1'(inj_eob), SEQW'(inj_seq)};
          crd_g--;
          sent_total++;
          drops_exp++;
          sent_now = 1'b1;
          inj_res = 1;
        end
      end
      2: begin // a beat of a younger batch (general class) with no general credit held
        for (b = nou + 1; b < na; b++)
          if (b_sent[b] < b_len[b] - 1 && b_ann[b] + DISPATCH <= cyc) break;
        if (crd_g == 0 && b < na) begin
          gc_vld  = 1'b1;
          gc_data = beat_data(b_seed[b], b_sent[b]);
          gc_sb   = beat_sb(b_seq[b], b_seed[b], b_sent[b], b_len[b]);
          sent_total++;
          drops_exp++;
          sent_now = 1'b1;
          inj_res = 1;
        end else inj_res = -1;
      end
      3: begin // a beat of the oldest unfinished batch (reserved class) with no reserved credit held
        b = nou;
        if (crd_r == 0 && b < na && b_sent[b] < b_len[b] - 1 && b_ann[b] + DISPATCH <= cyc) begin
          gc_vld  = 1'b1;
          gc_data = beat_data(b_seed[b], b_sent[b]);
          gc_sb   = beat_sb(b_seq[b], b_seed[b], b_sent[b], b_len[b]);
          sent_total++;
          drops_exp++;
          sent_now = 1'b1;
          inj_res = 1;
        end else inj_res = -1;
      end
      default: inj_res = -1;
    endcase
    inj_done = 1'b1;
  endtask

  // scenario helpers (rising edge)
  int seq_cur = 0;
  int seq_gap = 3;       // other clusters' batches between two of this cluster

  task automatic wait_cyc(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic int add_batch(input int len, input int ex = EXP_ANY,
                                   input bit hold = 1'b0, input bit ghold = 1'b0);
    int b;
    b = nbt;
    if (b >= MAXB) begin
      $error("BENCH FAIL: more than %0d batches", MAXB);
      $finish;
    end
    seq_cur = (seq_cur + 1 + rsc(0, seq_gap)) % (1 << SEQW);
    b_seq[b] = SEQW'(seq_cur);
    b_seed[b] = 24'(rsc(0, 24'hffffff));
    b_len[b] = len;
    b_ann[b] = -1; b_sent[b] = 0; b_gnt[b] = -1; b_eobs[b] = -1; b_out[b] = 0;
    b_first[b] = -1; b_last[b] = -1; b_trunc[b] = 1'b0; b_rmin[b] = RSV_MAX;
    b_hold[b] = hold; b_cap[b] = 1 << 30; b_ghold[b] = ghold; b_exp[b] = ex; b_expn[b] = -1; b_stop[b] = -1000;
    nbt++;
    return b;
  endfunction

  // lengths 1..hi, mostly short
  function automatic int len_skew(input int hi);
    int r;
    int unsigned raw;
    r = rsc(0, 99);
    raw = 32'(rsc(0, 1 << 20));
    if (r < 50) return rng(raw, 1, (hi < 4) ? hi : 4);
    if (r < 80) return rng(raw, 1, (hi < 16) ? hi : 16);
    return rng(raw, 1, hi);
  endfunction

  task automatic add_random(input int n, input int hi);
    int b;
    repeat (n) b = add_batch(len_skew(hi));
  endtask

  // wait until every defined batch has left the drain
  task automatic wait_drained(input int limit, input string what);
    int t0;
    t0 = cyc;
    while (nd < nbt) begin
      @(posedge clk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: %0d of %0d batches drained after %0d cycles (hang); batch %0d: %0d of %0d sent, %0d out, %0d general and %0d reserved credits held",
                       what, nd - base, nbt - base, limit, nd, b_sent[nd], b_len[nd], b_out[nd], crd_g, crd_r));
        $display("  oldest unfinished %0d, announced %0d, granted %0d, grant of %0d at cycle %0d",
                 nou, na, ng, nd, b_gnt[nd]);
        finish_run();
      end
    end
    $display("cycle %0d: %s: %0d batches drained in %0d cycles", cyc, what, nbt - base, cyc - t0);
  endtask

  task automatic wait_until_sent(input int b, input int limit, input string what);
    int t0;
    t0 = cyc;
    while (b_sent[b] < b_len[b]) begin
      @(posedge clk);
      if (cyc - t0 > limit) begin
        fail($sformatf("%s: batch %0d sent %0d of %0d beats after %0d cycles", what, b, b_sent[b], b_len[b], limit));
        finish_run();
      end
    end
  endtask

  // the store is empty and the link idle: counts and credit pools are exact
  task automatic quiet_check(input string what);
    int gmax;
    wait_cyc(80);
    gmax = STORE_BLK - CRD_RSV - rsv_v;
    if (gmax > CRD_GEN) gmax = CRD_GEN;
    if (n_beat != sent_total) fail($sformatf("%s: %0d sts_beat pulses for %0d beats sent", what, n_beat, sent_total));
    if (n_drop != drops_exp) fail($sformatf("%s: %0d sts_drop pulses, expected %0d", what, n_drop, drops_exp));
    if (n_trunc != disc_exp) fail($sformatf("%s: %0d sts_trunc pulses, %0d beats missing from truncated batches",
                                            what, n_trunc, disc_exp));
    if (en_v) begin
      if (crd_r != CRD_RSV) fail($sformatf("%s: the cluster holds %0d reserved credits when idle, expected %0d (credit lost)",
                                           what, crd_r, CRD_RSV));
      // after R rises the credits already out stay out: exact only once one was spent since
      if (gspent ? (crd_g != gmax) : (crd_g < gmax))
        fail($sformatf("%s: the cluster holds %0d general credits when idle at R %0d, expected %0d",
                       what, crd_g, rsv_v, gmax));
    end
    $display("cycle %0d: %s: quiet, %0d beats in, %0d dropped, %0d discarded, credits %0d general %0d reserved",
             cyc, what, sent_total, n_drop, n_trunc, crd_g, crd_r);
  endtask

  task automatic do_reset(input int n);
    rst_req = 1'b1;
    en_v = 1'b0;
    rsv_v = RSV_DEF;
    wait_cyc(n);
    // the cluster and the top forget every batch (clusters leave reset with no credits)
    na = nbt; nou = nbt; ng = nbt; nd = nbt; nfree = nbt; base = nbt;
    rst_req = 1'b0;
    wait_cyc(1);
  endtask

  task automatic enable_after(input int n, input string what);
    // no credit before cfg_en (second review, case 5)
    int c0r, c0g;
    c0r = crd_seen_r; c0g = crd_seen_g;
    wait_cyc(n);
    if (crd_seen_r != c0r || crd_seen_g != c0g || crd_r != 0 || crd_g != 0)
      fail($sformatf("%s: credits before cfg_en", what));
    en_v = 1'b1;
  endtask

  // tests
  task automatic t_datafn();
    // the bench's copy of the data function against the model's vectors
    logic [95:0] v [1024];
    int n, bad, fd;
    fd = $fopen({cases, "/datafn.vec.hex"}, "r");
    if (fd == 0) begin
      fail({cases, "/datafn.vec.hex is missing: the data function cannot be checked"});
      return;
    end
    $fclose(fd);
    for (int k = 0; k < 1024; k++) v[k] = '1;
    $readmemh({cases, "/datafn.vec.hex"}, v);
    n = 0; bad = 0;
    for (int k = 0; k < 1024 && v[k] !== '1; k++) begin
      logic [23:0] s; int i, w, L; logic [DW-1:0] d;
      s = v[k][95:72]; i = int'(v[k][71:56]); w = int'(v[k][55:48]); L = int'(v[k][46:32]);
      d = beat_data(s, i);
      if (d[32*w +: 32] !== v[k][31:0] || beat_eop(s, i, L) !== v[k][47]) bad++;
      n++;
    end
    if (n < 100 || bad != 0) fail($sformatf("data function: %0d of %0d vectors wrong", bad, n));
  endtask

  task automatic t_workload();
    logic [63:0] stim [MAXB];
    int n, fd, b;
    bit gen;
    gen = $test$plusargs("gen");
    if (!gen) begin
      fd = $fopen({cases, "/part_workload.stim.hex"}, "r");
      if (fd == 0) begin fail({cases, "/part_workload.stim.hex is missing"}); finish_run(); end
      $fclose(fd);
      fd = $fopen({cases, "/part_workload.exp.hex"}, "r");
      if (fd == 0) begin fail({cases, "/part_workload.exp.hex is missing"}); finish_run(); end
      $fclose(fd);
      for (int k = 0; k < MAXB; k++) begin stim[k] = '1; exp_words[k] = '1; end
      $readmemh({cases, "/part_workload.stim.hex"}, stim);
      $readmemh({cases, "/part_workload.exp.hex"}, exp_words);
      n = 0;
      while (n < MAXB && stim[n] !== '1) begin
        if ($isunknown(stim[n]) || stim[n][39:24] == 0 || stim[n][39:24] > 1023) begin
          fail($sformatf("stimulus word %0d is not a batch: %h", n, stim[n]));
          finish_run();
        end
        b = add_batch(int'(stim[n][39:24]));
        b_seq[b] = stim[n][SEQW+39:40];
        b_seed[b] = stim[n][23:0];
        n++;
      end
      n_exp = 0;
      while (n_exp < MAXB && exp_words[n_exp] !== '1) n_exp++;
      if (n == 0 || n_exp != n) begin
        fail($sformatf("stimulus holds %0d batches and the expected stream %0d", n, n_exp));
        finish_run();
      end
      // the partition drains in assignment order: entry k of the expected stream is batch k
      for (int k = 0; k < n; k++) begin
        if (exp_words[k][SEQW+39:40] != b_seq[k] || exp_words[k][23:0] != b_seed[k]) begin
          fail($sformatf("expected stream entry %0d (%h) is not batch %0d of the stimulus", k, exp_words[k], k));
        end
        b_expn[k] = int'(exp_words[k][39:24]);
        if (b_expn[k] == b_len[k]) b_exp[k] = EXP_WHOLE;
        else b_exp[k] = EXP_TRUNC;
      end
      $display("workload: %0d batches from %s/part_workload.stim.hex", n, cases);
    end else begin
      seq_cur = 16300;
      add_random(150, 64);
      $display("workload: 150 batches generated in the bench (+gen)");
    end
    pol = POL_RANDOM; win = 6; ggap_min = 1; ggap_max = 4; glong_pct = 10; glong_max = 40;
    enable_after(20, "workload");
    wait_drained(40000, "workload");
    quiet_check("workload");
    if (gbps_n == 0) fail("no batch measured for stream_gbps");
    $display("FIGURE stream_gbps %0.1f", gbps_min);
    $display("FIGURE grant_to_drain_cycles %0d", lat_max);
    if (last_out_cyc > first_out_cyc)
      $display("FIGURE part_stream_total_gbps %0.1f",
               256.0 * real'(beats_out) / (real'(last_out_cyc - first_out_cyc + 1) * period_ns));
  endtask

  task automatic t_stalls();
    seq_cur = rsc(0, 16383);
    enable_after(20, "stalls");
    pol = POL_RANDOM; win = 8;
    // random single-cycle toggles
    stop_mode = 1; st_on_min = 1; st_on_max = 1; st_off_min = 1; st_off_max = 2;
    add_random(60, 64);
    wait_drained(20000, "stalls, toggles");
    // bursts
    st_on_min = 1; st_on_max = 30; st_off_min = 1; st_off_max = 30;
    add_random(60, 64);
    wait_drained(20000, "stalls, bursts");
    // long holds while the cluster fills the store
    st_on_min = 200; st_on_max = 400; st_off_min = 5; st_off_max = 60;
    add_random(40, 64);
    wait_drained(20000, "stalls, long holds");
    // stop high on every second or third cycle
    st_on_min = 1; st_on_max = 1; st_off_min = 1; st_off_max = 3;
    add_random(40, 64);
    wait_drained(20000, "stalls, periodic");
    stop_mode = 0;
    quiet_check("stalls");
  endtask

  // DR-1: a long batch drains while short or interleaved batches are written
  task automatic bank_phase(input int long_len, input int n_young, input int lmin, input int lmax,
                            input int w, input string what);
    int bl, b0, tot, t0;
    bl = add_batch(long_len, EXP_WHOLE, 1'b0, ct_final());
    b0 = nbt;
    tot = 0;
    for (int k = 0; k < n_young; k++) begin
      int b;
      b = add_batch(rsc(lmin, lmax), EXP_WHOLE, 1'b1);
      tot += b_len[b];
    end
    pol = POL_SERIAL;
    wait_until_sent(bl, 5000, what);
    b_ghold[bl] = 1'b0;
    // the younger batches are announced, dispatched and held
    t0 = cyc;
    while (na < nbt || b_ann[nbt - 1] + DISPATCH > cyc || b_first[bl] < 0) begin
      @(posedge clk);
      if (cyc - t0 > 5000) begin fail($sformatf("%s: the long batch never started to drain", what)); finish_run(); end
    end
    pol = POL_RANDOM; win = w;
    for (int b = b0; b < nbt; b++) b_hold[b] = 1'b0;
    // the window: at most 96 cycles and 8 short of the long batch and of the younger beats. At R 8
    // general credits flow while general use plus blocks in use stay within 127 - 16 - 8 = 103
    // blocks. Worst case in the window: 96 beats, at most one block for each batch's first
    // beat and one for every two more (a block closes only with 2 beats in a bank), so at most 71
    // blocks for 47 batches, plus what is left of a long batch of 160 beats (40 blocks, 24 read).
    ing_cyc = 0; ing_sent = 0;
    ing_from = cyc + 1;
    ing_to = ((tot < long_len) ? tot : long_len) - 8;
    if (ing_to > 96) ing_to = 96;
    ing_to = cyc + ing_to;
    wait_cyc(ing_to - cyc + 1);
    if (b_last[bl] >= 0 && b_last[bl] < ing_to)
      fail($sformatf("%s: the long batch finished before the ingress window ended", what));
    ing_from = -1; ing_to = -1;
    wait_drained(10000, what);
    $display("cycle %0d: %s: long batch of %0d beats drained in %0d cycles; meanwhile %0d beats written in %0d cycles",
             cyc, what, long_len, b_last[bl] - b_first[bl] + 1, ing_sent, ing_cyc);
  endtask

  task automatic t_bank();
    seq_cur = rsc(0, 16383);
    rsv_v = 8;
    enable_after(20, "bank");
    ggap_min = 1; ggap_max = 2;
    bank_phase(128, NB - 1, 1, 1, 4, "bank, 1-beat batches");
    bank_phase(128, NB - 1, 3, 3, 4, "bank, 3-beat batches");
    bank_phase(160, NB - 1, 5, 5, 4, "bank, 5-beat batches");
    bank_phase(128, NB - 1, 1, 5, 4, "bank, 1- to 5-beat batches");
    bank_phase(160, NB - 1, 2, 6, NB, "bank, NB interleaved batches");
    bank_phase(200, 2, 60, 60, 2, "bank, two interleaved batches");
    quiet_check("bank");
    if (gbps_n == 0) fail("no batch measured for stream_gbps");
    $display("FIGURE stream_gbps %0.1f", gbps_min);
  endtask

  task automatic t_deadlock();
    seq_cur = rsc(0, 16383);
    enable_after(20, "deadlock");
    // younger batches first, the oldest slow
    pol = POL_YOUNG; p_old = 3; win = NB; ggap_min = 1; ggap_max = 4;
    add_random(120, 64);
    wait_drained(30000, "deadlock, R 32");
    // the same at the least reserve, with other partitions' batches often at the head
    rsv_v = 8; glong_pct = 30; glong_max = 150;
    wait_cyc(10);
    add_random(120, 16);
    wait_drained(30000, "deadlock, R 8");
    // long younger batches: they must wait for the oldest
    rsv_v = 32; glong_pct = 0; p_old = 2;
    for (int k = 0; k < 40; k++) begin
      int b;
      int l;
      if (k % 4 == 0) l = rsc(1, 8);
      else l = rsc(40, 64);
      b = add_batch(l);
    end
    wait_drained(30000, "deadlock, long younger batches");
    quiet_check("deadlock");
  endtask

  // the search for the next oldest unfinished batch wraps past the last entry
  // entries are taken in announcement order from 0 after reset, so the bench
  // places H in h_ent by counting announcements. H's EOB then makes the held
  // batch in t_ent the oldest unfinished, and its beats must spend reserved credits.
  task automatic ou_wrap_phase(input int h_ent, input int t_ent, input string what);
    int h, t, ny, nf, t0;
    wait_drained(10000, {what, ", before"});
    nf = ((h_ent - (nbt - base)) % NB + NB) % NB;        // announcements since reset: nbt - base
    for (int k = 0; k < nf; k++) begin int x; x = add_batch(1, EXP_WHOLE); end
    if (nf > 0) wait_drained(5000, {what, ", filling the table up to the entry of H"});
    ny = ((t_ent - h_ent) % NB + NB) % NB;
    if (ny < 2 || ny >= NB) begin fail($sformatf("%s: %0d younger batches do not fit the table", what, ny)); return; end
    h = add_batch(6, EXP_WHOLE);
    b_cap[h] = 5;                                         // its EOB beat waits
    for (int k = 1; k < ny; k++) begin int x; x = add_batch(1, EXP_WHOLE); end
    t = add_batch(3, EXP_WHOLE, 1'b1);                    // entry t_ent: held, unfinished
    pol = POL_RANDOM; win = NB;
    t0 = cyc;
    while (1) begin
      int left;
      left = 0;
      for (int b = h + 1; b < t; b++) left += b_len[b] - b_sent[b];
      if (left == 0 && b_sent[h] == 5) break;
      @(posedge clk);
      if (cyc - t0 > 3000) begin fail($sformatf("%s: the younger batches were not all sent", what)); finish_run(); end
    end
    if (nou != h) fail($sformatf("%s: batch %0d is not the oldest unfinished", what, h));
    if (((nbt - base - 1) % NB) != t_ent) fail($sformatf("%s: the held batch is not in entry %0d", what, t_ent));
    b_cap[h] = 1 << 30;                                   // H's EOB: the held batch becomes the oldest
    wait_until_sent(h, 500, what);
    wait_cyc(4);
    b_hold[t] = 1'b0;
    wait_drained(5000, what);
    quiet_check(what);
  endtask

  task automatic t_limits();
    int b, t0;
    seq_cur = 16370;      // wraps
    enable_after(20, "limits");
    // NB open batches: grants held until the table is full and every beat is in
    gnt_hold = 1'b1;
    pol = POL_RANDOM; win = NB;
    for (int k = 0; k < NB; k++) b = add_batch(rsc(1, 4), EXP_WHOLE);
    t0 = cyc;
    while (b_sent[nbt - 1] < b_len[nbt - 1] || nou < nbt) begin
      @(posedge clk);
      if (cyc - t0 > 3000) begin fail("limits: NB batches never sent"); finish_run(); end
    end
    if (max_open != NB) fail($sformatf("limits: %0d open batches reached, NB is %0d", max_open, NB));
    for (int k = 0; k < 3 * NB; k++) b = add_batch(rsc(1, 6), EXP_WHOLE);
    wait_cyc(200);
    if (na - nfree != NB) fail($sformatf("limits: %0d open batches while grants are held, NB is %0d", na - nfree, NB));
    gnt_hold = 1'b0;
    ggap_min = 1; ggap_max = 12;
    wait_drained(10000, "limits, NB open batches");
    $display("cycle %0d: limits: %0d open batches held", cyc, max_open);

    // the search for the oldest unfinished batch wraps: NB - 1 and NB open batches
    ou_wrap_phase(NB - 1, NB - 3, "limits, oldest unfinished wraps, H in the last entry");
    ou_wrap_phase(NB - 2, NB - 3, "limits, oldest unfinished wraps, table full");
    ou_wrap_phase(NB / 2, 2, "limits, oldest unfinished wraps to entry 2");

    // DR-3 case A: one batch at a time fills more than three quarters of the store
    pol = POL_SERIAL;
    b = add_batch(400, EXP_WHOLE, 1'b0, 1'b1);
    wait_until_sent(b, 3000, "limits, one batch of 400 beats");
    wait_cyc(20);
    b_ghold[b] = 1'b0;
    for (int k = 0; k < 4; k++) begin int x; x = add_batch(rsc(1, 64), EXP_WHOLE); end
    wait_drained(5000, "limits, 400-beat batch");

    // the longest guaranteed batch, 2R beats, with interleaved younger senders, at R 32 and at R 8
    pol = POL_YOUNG; p_old = 10; win = 12; ggap_min = 1; ggap_max = 3;
    for (int k = 0; k < 30; k++) b = add_batch(64, EXP_WHOLE);
    wait_drained(20000, "limits, 2R at R 32");
    rsv_v = 8;
    wait_cyc(10);
    for (int k = 0; k < 60; k++) b = add_batch(16, EXP_WHOLE);
    wait_drained(20000, "limits, 2R at R 8");
    rsv_v = 32;
    quiet_check("limits, guaranteed length");

    // DR-3 case B: a batch longer than the free store: truncated, sticky error (sts_trunc), EOB, no hang
    space_chk = 1'b0;
    pol = POL_SERIAL; ggap_min = 1; ggap_max = 2;
    b = add_batch(700, EXP_TRUNC);
    for (int k = 0; k < 6; k++) begin int x; x = add_batch(rsc(1, 64), EXP_WHOLE); end
    wait_drained(10000, "limits, 700-beat batch");
    if (n_trunc == 0 && !ct_final()) fail("limits: no sts_trunc pulse for the 700-beat batch");
    // again with younger batches interleaved
    pol = POL_RANDOM; win = 4;
    b = add_batch(600, EXP_TRUNC);
    for (int k = 0; k < 8; k++) begin int x; x = add_batch(rsc(1, 20), EXP_WHOLE); end
    wait_drained(10000, "limits, 600-beat batch with younger batches");
    quiet_check("limits");
    space_chk = 1'b1;
  endtask

  task automatic t_errors();
    int b, t0, d0;
    seq_cur = rsc(0, 16383);
    enable_after(20, "errors");
    pol = POL_RANDOM; win = 6;
    add_random(80, 32);
    // unknown seq: never announced, or of a batch whose EOB was sent; with and without eob
    for (int k = 0; k < 24; k++) begin
      wait_cyc(rsc(5, 40));
      if (k % 3 == 2 && nou > base) inj_seq = int'(b_seq[nou - 1]);        // complete, not open
      else inj_seq = (seq_cur + 2000 + rsc(0, 1000)) % (1 << SEQW);       // never announced
      inj_eob = k % 2;
      inj_done = 1'b0; inj_kind = 1;
      t0 = cyc;
      while (!(inj_done && inj_res == 1)) begin
        @(posedge clk);
        if (inj_done && inj_res != 1) inj_done = 1'b0;
        if (cyc - t0 > 2000) begin fail("errors: no general credit for the unknown-seq beat"); finish_run(); end
      end
      inj_kind = 0;
    end
    wait_drained(20000, "errors, unknown seq");
    quiet_check("errors, unknown seq");   // the pools are whole again: each dropped beat's credit came back

    // beats without a credit of their class: cfg_en low, the cluster spends what it holds
    b = add_batch(200, EXP_ANY);          // the oldest: reserved credits
    for (int k = 0; k < 6; k++) begin int x; x = add_batch(60, EXP_WHOLE); end
    // let every batch be announced and dispatched, and the cluster hold credits
    t0 = cyc;
    while (na < nbt || b_ann[nbt - 1] + DISPATCH > cyc) @(posedge clk);
    pol = POL_RANDOM; win = 8;
    wait_cyc(20);
    en_v = 1'b0;
    t0 = cyc;
    while (crd_g != 0 || crd_r != 0) begin
      @(posedge clk);
      if (cyc - t0 > 2000) begin fail("errors: the cluster never spent its credits"); finish_run(); end
    end
    wait_cyc(12);
    d0 = n_drop;
    inj_done = 1'b0; inj_kind = 2;
    while (!inj_done) @(posedge clk);
    inj_kind = 0;
    if (inj_res != 1) fail("errors: no younger batch for the beat without a general credit");
    wait_cyc(2);
    inj_done = 1'b0; inj_kind = 3;
    while (!inj_done) @(posedge clk);
    inj_kind = 0;
    if (inj_res != 1) fail("errors: no oldest batch for the beat without a reserved credit");
    wait_cyc(20);
    if (n_drop != d0 + 2) fail($sformatf("errors: %0d sts_drop pulses for 2 beats without credit", n_drop - d0));
    if (crd_g != 0 || crd_r != 0) fail("errors: a credit came while cfg_en was 0");
    en_v = 1'b1;
    wait_drained(20000, "errors, beats without credit");
    quiet_check("errors");
  endtask

  task automatic t_rsv();
    int t0, k;
    int rv [12] = '{8, 96, 16, 64, 8, 32, 96, 8, 48, 8, 96, 24};
    seq_cur = rsc(0, 16383);
    enable_after(20, "rsv");
    pol = POL_RANDOM; win = 12; ggap_min = 1; ggap_max = 6; glong_pct = 15; glong_max = 80;
    add_random(600, 16);
    k = 0;
    t0 = cyc;
    while (nd < nbt) begin
      wait_cyc(rsc(150, 500));
      rsv_v = rv[k % 12];
      k++;
      if (cyc - t0 > 30000) begin fail("rsv: hang"); finish_run(); end
    end
    quiet_check("rsv, changes");
    rsv_v = 96;                          // general pool is 127 - 16 - 96 = 15
    add_random(60, 16);
    wait_drained(10000, "rsv, R 96");
    quiet_check("rsv, R 96");
    rsv_v = 8;
    add_random(60, 16);
    wait_drained(10000, "rsv, R 8");
    quiet_check("rsv, R 8");
  endtask

  task automatic t_reset();
    int s0, t0, nb0;
    seq_cur = rsc(0, 16383);
    seq_gap = 0;          // consecutive seqs, so the batches after a reset reuse the abandoned ones
    enable_after(20, "reset");
    for (int rep = 0; rep < 3; rep++) begin
      // traffic with many open batches
      pol = POL_RANDOM; win = 24; ggap_min = 1; ggap_max = 30; glong_pct = 20; glong_max = 200;
      s0 = seq_cur;
      nb0 = nbt;
      add_random(200, 64);
      t0 = cyc;
      while (na - nd < 20 || nd == nb0 || b_out[nd] == 0) begin
        @(posedge clk);
        if (cyc - t0 > 8000) begin fail("reset: never reached 20 open batches while draining"); finish_run(); end
      end
      wait_cyc(rsc(0, 7));
      $display("cycle %0d: reset with %0d open batches, batch %0d draining", cyc, na - nd, nd);
      do_reset(rsc(4, 16));
      // new batches reuse the abandoned seqs
      seq_cur = s0;
      enable_after(rsc(10, 40), "reset, after the reset");
    end
    // full traffic to the end with every check on
    pol = POL_RANDOM; win = 8; ggap_min = 1; ggap_max = 4; glong_pct = 5; glong_max = 40;
    add_random(250, 64);
    wait_drained(30000, "reset, traffic after the resets");
    quiet_check("reset");
  endtask

  // Every table entry holds a finished batch and the store is used up to the
  // kept block when the head is granted. No batch is unfinished, so nothing
  // may be truncated, and the batches announced after the head has drained
  // come out whole. The head H goes last and one beat at a time; its EOB
  // beat opens a block of its own with the last reserved credit, so no
  // reserved credit is left out and none comes back.
  task automatic t_full_table();
    int h, t0;
    seq_cur = rsc(0, 16383);
    rsv_v = RSV_MIN;
    enable_after(20, "full table");
    gnt_hold = 1'b1;
    pol = POL_RANDOM; win = NB;
    h = add_batch(4 * NBLK, EXP_WHOLE, 1'b1);
    for (int k = 1; k < NB; k++) begin int x; x = add_batch(1, EXP_WHOLE); end
    t0 = cyc;
    while (nou != h || b_sent[nbt - 1] == 0) begin
      @(posedge clk);
      if (cyc - t0 > 3000) begin fail("full table: the one-beat batches were not all sent"); finish_run(); end
    end

    // H alone, a beat each 16 cycles so that the credit count has settled.
    // With the drain idle each block takes four beats, so beat k opens a
    // block when k is a multiple of 4.
    b_cap[h] = 0;
    b_hold[h] = 1'b0;
    t0 = cyc;
    while (!(b_sent[h] > 0 && b_sent[h] % 4 == 0 && crd_r == 1)) begin
      b_cap[h] = b_sent[h] + 1;
      wait_cyc(16);
      if (b_sent[h] >= b_len[h] - 1 || cyc - t0 > 20000) begin
        fail($sformatf("full table: the reserved credits never fell to one (%0d beats of H sent, %0d held)",
                       b_sent[h], crd_r));
        finish_run();
      end
    end
    b_len[h] = b_sent[h] + 1;
    b_cap[h] = b_len[h];
    wait_until_sent(h, 200, "full table, EOB of H");
    wait_cyc(30);
    if (na - nfree != NB) fail($sformatf("full table: %0d open batches, NB is %0d", na - nfree, NB));
    if (crd_r != 0) fail($sformatf("full table: the cluster holds %0d reserved credits with the store full", crd_r));
    $display("cycle %0d: full table: %0d batches finished, H of %0d beats, %0d general credits held",
             cyc, NB, b_len[h], crd_g);

    // the grant, and batches that a truncation would cut
    for (int k = 0; k < 12; k++) begin int x; x = add_batch(rsc(2, 12), EXP_WHOLE); end
    gnt_hold = 1'b0;
    wait_drained(10000, "full table");
    quiet_check("full table");
  endtask

  task automatic t_review();
    int b, t0, sent0, crd0;
    seq_cur = rsc(0, 16383);
    // case 5: no credit before cfg_en; the cluster starts with zero
    for (int k = 0; k < 8; k++) b = add_batch(rsc(1, 32), EXP_WHOLE, 1'b1);
    enable_after(300, "review case 5");
    t0 = cyc;
    while (crd_r < CRD_RSV || crd_g < CRD_GEN) begin
      @(posedge clk);
      if (cyc - t0 > 200) begin fail("review case 5: credit pools not full after cfg_en"); break; end
    end
    $display("cycle %0d: review case 5: no credit before cfg_en; pools full %0d cycles after it", cyc, cyc - t0);
    for (int k = base; k < nbt; k++) b_hold[k] = 1'b0;
    wait_drained(5000, "review case 5");

    // case 1: the oldest unfinished batch is not head and the store is full of finished batches
    pol = POL_SERIAL; gnt_hold = 1'b1;
    for (int k = 0; k < 9; k++) b = add_batch(60, EXP_WHOLE);
    t0 = cyc;
    sent0 = -1;
    while (1) begin
      wait_cyc(100);
      if (sent0 == sent_total) break;  // the cluster is held: credits withheld
      sent0 = sent_total;
      if (cyc - t0 > 4000) begin fail("review case 1: the cluster never stopped"); break; end
    end
    crd0 = crd_seen_r;
    wait_cyc(600);
    if (crd_seen_r != crd0) fail("review case 1: reserved credits issued with the store full");
    if (nou >= nbt) fail("review case 1: every batch was sent; the store never filled");
    if (n_trunc != 0) fail("review case 1: beats discarded while the oldest batch is not head");
    $display("cycle %0d: review case 1: store full, %0d of %0d beats sent, credits withheld", cyc,
             sent_total, sent_total + (b_len[nou] - b_sent[nou]));
    gnt_hold = 1'b0;
    wait_drained(10000, "review case 1");
    quiet_check("review case 1");

    // case 2: R 8; sixteen one-beat batches behind a batch Y that holds 120 blocks and waits for its
    // grant. Y takes 100 blocks; the cluster then spends its 16 general credits on a younger batch Z
    // of 16 beats (4 blocks); with 104 blocks in use no general credit comes back, so Y takes
    // 20 more on reserved credits. The one-beat batches then find 3 blocks: credits are withheld,
    // nothing is lost, and they go in once Y drains.
    rsv_v = 8;
    wait_cyc(20);
    begin
      int y, z, s0;
      pol = POL_RANDOM; win = 18;
      y = add_batch(480, EXP_WHOLE, 1'b0, 1'b1);
      z = add_batch(16, EXP_WHOLE, 1'b1);
      s0 = nbt;
      for (int k = 0; k < 16; k++) begin int x; x = add_batch(1, EXP_WHOLE, 1'b1); end
      t0 = cyc;
      while (b_sent[y] < 400) begin
        @(posedge clk);
        if (cyc - t0 > 3000) begin fail("review case 2: Y never reached 100 blocks"); finish_run(); end
      end
      b_hold[y] = 1'b1;
      b_hold[z] = 1'b0;
      wait_until_sent(z, 1000, "review case 2, Z on general credits");
      if (crd_g != 0) fail($sformatf("review case 2: %0d general credits came back with 104 blocks in use at R 8", crd_g));
      b_hold[y] = 1'b0;
      for (int k = s0; k < nbt; k++) b_hold[k] = 1'b0;
      wait_until_sent(y, 2000, "review case 2, Y to 120 blocks");
      t0 = cyc;
      sent0 = -1;
      while (sent0 != sent_total) begin
        sent0 = sent_total;
        wait_cyc(100);
        if (cyc - t0 > 3000) begin fail("review case 2: the cluster never stopped"); break; end
      end
      if (nou >= nbt) fail("review case 2: every one-beat batch was stored beside Y's 120 blocks");
      if (n_trunc != 0 || n_drop != 0) fail("review case 2: beats discarded or dropped");
      $display("cycle %0d: review case 2: Y holds 480 beats, Z 16, %0d of 16 one-beat batches stored, credits withheld",
               cyc, nou - s0);
      b_ghold[y] = 1'b0;
      wait_drained(5000, "review case 2, 120 blocks");
    end
    // a batch of 376 beats (94 blocks) and sixteen one-beat batches interleaved at random
    pol = POL_RANDOM; win = 17;
    b = add_batch(376, EXP_WHOLE, 1'b0, 1'b1);
    for (int k = 0; k < 16; k++) begin int x; x = add_batch(1, EXP_WHOLE); end
    t0 = cyc;
    while (nou < nbt) begin
      @(posedge clk);
      if (cyc - t0 > 3000) begin fail("review case 2: the batches were not all sent"); break; end
    end
    wait_cyc(50);
    b_ghold[b] = 1'b0;
    wait_drained(5000, "review case 2");
    // and again with the one-beat batches sent only after the long batch
    pol = POL_SERIAL;
    b = add_batch(376, EXP_WHOLE, 1'b0, 1'b1);
    for (int k = 0; k < 16; k++) begin int x; x = add_batch(1, EXP_WHOLE); end
    t0 = cyc;
    while (nou < nbt) begin
      @(posedge clk);
      if (cyc - t0 > 3000) begin fail("review case 2 (serial): the batches were not all sent"); break; end
    end
    wait_cyc(50);
    b_ghold[b] = 1'b0;
    wait_drained(5000, "review case 2, serial");
    quiet_check("review case 2");

    // case 3: guaranteed length 2R with interleaved senders, R 8 and R 32
    pol = POL_RANDOM; win = 8; ggap_min = 1; ggap_max = 3;
    for (int k = 0; k < 40; k++) b = add_batch(16, EXP_WHOLE);
    wait_drained(10000, "review case 3, R 8");
    rsv_v = 32;
    wait_cyc(10);
    pol = POL_YOUNG; p_old = 20; win = 8;
    for (int k = 0; k < 24; k++) b = add_batch(64, EXP_WHOLE);
    wait_drained(10000, "review case 3, R 32");
    quiet_check("review");
  endtask

  `include "tb/pob_part_ct_cases.svh"

  // one test of a +test=A,B list
  task automatic run_test(input string name);
    case (name)
      "workload": t_workload();
      "stalls":   t_stalls();
      "bank":     t_bank();
      "deadlock": t_deadlock();
      "limits":   t_limits();
      "errors":   t_errors();
      "rsv":      t_rsv();
      "reset":    t_reset();
      "review":   t_review();
      "full_table": t_full_table();
      "ct_drain": t_ct_drain();
      "ct_bypass": t_ct_bypass();
      "ct_stall": t_ct_stall();
      "ct_long":  t_ct_long();
      "ct_reset": t_ct_reset();
      "ct_third_block": t_ct_third_block();
      "ct_back_to_back": t_ct_back_to_back();
      "ct_eob_in_prep": t_ct_eob_in_prep();
      "ct_leave_on_open": t_ct_leave_on_open();
      "ct":       t_ct_all();
      default:    fail($sformatf("unknown test %s", name));
    endcase
    if (nd != nbt) fail($sformatf("%s: %0d batches defined, %0d drained", name, nbt - base, nd - base));
  endtask

  // main
  int seed;
  string rest;
  bit first;
  initial begin
    for (int k = 0; k < STOPWIN; k++) rsv_hist[k] = RSV_DEF;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    rs_e = 32'h1234_5678 ^ (seed * 32'h9e3779b1);
    rs_s = 32'h9e37_79b9 ^ (seed * 32'h85ebca6b);
    if (rs_e == 0) rs_e = 1;
    if (rs_s == 0) rs_s = 1;
    nbt = 0; na = 0; nou = 0; ng = 0; nd = 0; nfree = 0; base = 0;
    $display("pob_part_tb: test %s, seed %0d, period %0.3f ns, NB %0d", test_name, seed, period_ns, NB);
    t_datafn();
    rst_req = 1'b1;
    wait_cyc(10);
    rst_req = 1'b0;
    wait_cyc(1);
    // A list runs its tests in turn, each after a reset with the default
    // controls, because sign-off takes twelve runs of a bench at most.
    rest = test_name;
    first = 1'b1;
    do begin
      int cut;
      string name;
      cut = rest.len();
      for (int k = 0; k < rest.len(); k++) if (rest[k] == ",") begin cut = k; break; end
      name = rest.substr(0, cut - 1);
      rest = (cut < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
      if (!first) begin
        ct_controls();
        do_reset(8);
      end
      first = 1'b0;
      run_test(name);
    end while (rest.len() > 0);
    $display("test %s: %0d batches, %0d cycles", test_name, nbt, cyc);
    finish_run();
  end

  // watchdog in time as well, should the clock stop
  initial begin
    #(real'(WATCHDOG) * 2.5);
    $display("BENCH FAIL: watchdog at cycle %0d", cyc);
    errors++;
    finish_run();
  end
endmodule
