// every check calls fail() from an explicit comparison, because a Verilator
// build without --assert does not check immediate assertions
`timescale 1ns/1ps
module pob_top_tb;
  import pob_pkg::*;

  // bench constants
  localparam int MAXB  = 4096;     // batches a run can make
  localparam int LEAD  = 10;       // a batch counts as stored when its EOB beat
                                   // entered the block this many cycles before
                                   // (project specification, Figures)
  localparam int MAXC  = 60000;    // watchdog: cycles a run
  localparam int STILL = 6000;     // watchdog: cycles with work and no output
  localparam int EN_LAG = 64;      // cycles from the acknowledge of CTRL.en = 0
                                   // to the last credit it lets out (cfg_* stations)
  localparam logic [31:0] ID_BASE = 32'h0B0B_0001;
  localparam real RST_MIN_NS = 20.0;   // shortest rst_n low time (specification, reset)
  localparam int  XFER_CYCLES = 48;    // clk cycles that a register write spans, and some

  // register map (project specification, Register map)
  localparam int A_CTRL = 'h000, A_ID = 'h001, A_ERR_TOP = 'h002, A_ERR_PART = 'h003;
  localparam int A_CFG_RSV = 'h008, A_BEATS_IN = 'h010, A_BATCHES_OUT = 'h018;
  localparam int A_BEATS_OUT = 'h020, A_STALL = 'h021, A_DISCARDS = 'h028;
  // unmapped addresses, two of them aliases of mapped ones in fewer address bits.
  localparam int UNMAPPED [8] = '{'h004, 'h007, 'h022, 'h027, 'h030, 'h101, 'h208, 'h3FF};
  // CFG_RSV writes and what they read back (clamped to 8..96).
  localparam int RSV_WR [8] = '{0, 7, 8, 96, 97, 127, 50, 9};
  localparam int RSV_RD [8] = '{8, 8, 8, 96, 96, 96, 50, 9};
  localparam int RSV_STEP [3] = '{8, 96, 8};              // DR-4: all partitions, under traffic
  localparam int RSV_END [8] = '{8, 96, 32, 20, 64, 8, 96, 32};

  // clocks and reset
  real   period_ns = 1.111;
  logic  clk = 1'b0, reg_clk = 1'b0, rst_n = 1'b0;
  bit    clk_on = 1'b1, reg_clk_on = 1'b1;   // a stopped clock is held low
  int    cyc = 0;                  // clk cycles since time 0

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      if (clk_on || clk) clk = ~clk;
    end
  end
  // reg_clk: 5.0 ns, started off phase so that the two clocks drift.
  initial begin
    #0.37;
    forever begin
      #2.5;
      if (reg_clk_on || reg_clk) reg_clk = ~reg_clk;
    end
  end

  // ports of pob_top
  logic [7:0]   gc_vld = '0;
  logic [255:0] gc_data [8];
  logic [15:0]  gc_sb   [8];
  wire  [1:0]   gc_crd  [8];
  logic         asg_vld = 1'b0;
  logic [13:0]  asg_seq = '0;
  logic [2:0]   asg_cl = '0;
  wire          asg_rdy;
  wire          ras_vld;
  wire  [255:0] ras_data;
  wire  [15:0]  ras_sb;
  logic         ras_rdy = 1'b0;
  logic         reg_req = 1'b0, reg_wr = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [NC-1:0] scan_in = '0;
  wire  [NC-1:0] scan_out;

  initial for (int c = 0; c < 8; c++) begin gc_data[c] = '0; gc_sb[c] = '0; end

  pob_top dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n),
    .gc0_vld(gc_vld[0]), .gc0_data(gc_data[0]), .gc0_sb(gc_sb[0]), .gc0_crd(gc_crd[0]),
    .gc1_vld(gc_vld[1]), .gc1_data(gc_data[1]), .gc1_sb(gc_sb[1]), .gc1_crd(gc_crd[1]),
    .gc2_vld(gc_vld[2]), .gc2_data(gc_data[2]), .gc2_sb(gc_sb[2]), .gc2_crd(gc_crd[2]),
    .gc3_vld(gc_vld[3]), .gc3_data(gc_data[3]), .gc3_sb(gc_sb[3]), .gc3_crd(gc_crd[3]),
    .gc4_vld(gc_vld[4]), .gc4_data(gc_data[4]), .gc4_sb(gc_sb[4]), .gc4_crd(gc_crd[4]),
    .gc5_vld(gc_vld[5]), .gc5_data(gc_data[5]), .gc5_sb(gc_sb[5]), .gc5_crd(gc_crd[5]),
    .gc6_vld(gc_vld[6]), .gc6_data(gc_data[6]), .gc6_sb(gc_sb[6]), .gc6_crd(gc_crd[6]),
    .gc7_vld(gc_vld[7]), .gc7_data(gc_data[7]), .gc7_sb(gc_sb[7]), .gc7_crd(gc_crd[7]),
    .asg_vld(asg_vld), .asg_seq(asg_seq), .asg_cl(asg_cl), .asg_rdy(asg_rdy),
    .ras_vld(ras_vld), .ras_data(ras_data), .ras_sb(ras_sb), .ras_rdy(ras_rdy),
    .reg_req(reg_req), .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // failure, random numbers, data function
  string test = "workload";

  bit failed = 1'b0;
  function automatic void fail(input string msg);
    if (!failed) $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", msg, test, cyc, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // two xorshift streams, one for what the sequencer makes, one for the
  // per-cycle choices, so that both simulators draw the same numbers.
  bit [31:0] rs_gen = 32'h1234_5679;
  bit [31:0] rs_run = 32'h9E37_79B9;
  function automatic int rg(input int n);
    rs_gen ^= rs_gen << 13; rs_gen ^= rs_gen >> 17; rs_gen ^= rs_gen << 5;
    return int'(rs_gen % n);
  endfunction
  function automatic int rr(input int n);
    rs_run ^= rs_run << 13; rs_run ^= rs_run >> 17; rs_run ^= rs_run << 5;
    return int'(rs_run % n);
  endfunction

  // shared data function of the case files
  function automatic bit [31:0] mix32(input bit [31:0] x);
    x ^= x >> 16; x = x * 32'h7feb352d;
    x ^= x >> 15; x = x * 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction
  function automatic logic [255:0] beat_data(input bit [31:0] seed, input bit [31:0] i);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) d[32*k +: 32] = mix32((seed << 8) ^ (i << 3) ^ k);
    return d;
  endfunction
  function automatic bit beat_eop(input bit [31:0] seed, input int i, input int len);
    if (i == len - 1) return 1'b1;
    return (mix32(seed ^ 32'hA5A5_0000 ^ i) & 32'd7) == 0;
  endfunction

  // batches and the lists that the sequencer fills
  int b_cl [MAXB], b_seq [MAXB], b_len [MAXB], b_seed [MAXB];
  int b_dly [MAXB];                // cycles from acceptance to the first beat (>= 16)
  int b_pace [MAXB];               // least cycles between two beats (0: none)
  bit b_hold [MAXB];               // the cluster holds the EOB beat back
  int b_after [MAXB];              // not begun before this batch's EOB beat is sent (-1: none)
  int b_after_n [MAXB];            // ... or, if not -1, before that batch has sent this many beats
  int b_nout [MAXB];               // beats it had on ras_* (-1: not out yet)
  int b_acc [MAXB];                // cycle of acceptance on asg_*
  int b_sent [MAXB];               // beats sent by its cluster
  int b_last [MAXB];               // cycle of its last beat sent
  int b_fsent [MAXB];              // cycle its first beat was sent (-1: not yet)
  int b_eobc [MAXB];               // cycle its EOB beat was sent (-1: not yet)
  int b_fout [MAXB], b_lout [MAXB];// first and last output beat cycles
  real b_gbps [MAXB];              // its stream figure (-1: not measured)
  int nb = 0;

  int dl [$];                      // batch ids in assignment order
  int dpos = 0;                    // next of dl to offer
  int dlimit = 1 << 30;            // the distributor offers dl[dpos] only while dpos < dlimit
  // expected output, one entry a batch in output order: from the case's
  // .exp.hex, or made with the batch in-bench.
  int e_cl [$], e_seq [$], e_n [$], e_seed [$];

  int next_seq = 100;

  // a batch for the distributor; returns its id
  function automatic int add_batch(input int cl, input int seq, input int len, input int seed,
                                   input int dly, input int pace, input bit hold, input bit with_exp);
    int b = nb;
    if (nb >= MAXB) fail("bench: too many batches");
    nb++;
    b_cl[b] = cl; b_seq[b] = seq & 16'h3FFF; b_len[b] = len; b_seed[b] = seed & 24'hFFFFFF;
    b_dly[b] = dly; b_pace[b] = pace; b_hold[b] = hold; b_after[b] = -1; b_after_n[b] = -1; b_nout[b] = -1;
    b_acc[b] = -1; b_sent[b] = 0; b_last[b] = -1000; b_eobc[b] = -1; b_fsent[b] = -1;
    b_fout[b] = -1; b_lout[b] = -1; b_gbps[b] = -1.0;
    dl.push_back(b);
    if (with_exp) begin
      e_cl.push_back(cl); e_seq.push_back(b_seq[b]); e_n.push_back(len); e_seed.push_back(b_seed[b]);
    end
    return b;
  endfunction

  // a batch with the next sequence number and a random seed.
  int dly_extra = 20;              // random extra dispatch delay, cycles
  function automatic int mk(input int cl, input int len);
    // one draw a statement: the order of arguments is the simulator's.
    int seed = rg(1 << 24);
    int dly = 16 + rg(dly_extra + 1);
    int b = add_batch(cl, next_seq, len, seed, dly, 0, 1'b0, 1'b1);
    next_seq = (next_seq + 1) & 16'h3FFF;
    return b;
  endfunction

  // a batch on a random cluster, 1 to maxlen beats.
  function automatic int mkr(input int maxlen);
    int cl = rg(8);
    int len = 1 + rg(maxlen);
    return mk(cl, len);
  endfunction

  // bench state of the clk domain
  int acc [$];                     // accepted batch ids, in order
  int cq [8][$];                   // per cluster: accepted ids whose EOB is not sent
  int crd_g [8], crd_r [8];        // credits held by each cluster
  int lastb [8];                   // batch each cluster sent last
  int open_c [8], open_t = 0;      // accepted and not yet delivered (EOB on ras)
  int max_open_c [8], max_open_t = 0;
  bit strict = 1'b0;               // the head is held: open counts are exact
  int starve [8], max_starve [8];  // cycles with work to send and no credit for it
  bit en_ok = 1'b0;                // credits may come (CTRL.en set)
  bit base_rev = 1'b1;             // ID says base revision: batches drain whole

  // injected beats: 0 on a general credit with seq inj_seq, 1 beat 0 of
  // inj_b without credit, 2 seq inj_seq without credit
  int inj_kind [8][$], inj_seq [8][$], inj_b [8][$];
  bit inj_eob [8][$];
  int inj_from = 0;

  // counts that the registers must match
  int beats_in [8], drops [8], batches_out [8];
  int beats_out = 0, stall_cnt = 0;

  // per-cluster behaviour
  int p_cl_idle = 10;              // percent of cycles a cluster sends nothing
  int p_stick = 70;                // percent: stay on the batch sent last
  int p_asg_idle = 5;              // percent: distributor leaves a cycle out
  int ras_mode = 0;                // 0 high, 1 random, 2 toggling, 3 long stalls, 4 mostly low
  int ras_p = 50;                  // percent high in mode 1

  // output side
  int out_k = 0, out_i = 0;        // batch index into acc and beat index
  bit prev_stall = 1'b0;
  logic [255:0] prev_data = '0;
  logic [15:0]  prev_sb = '0;
  bit rdy_low_in = 1'b0, rdy_low_eob = 1'b1;
  int last_eob_cyc = -1, first_out_cyc = -1, last_out_cyc = -1, last_progress = 0;
  real min_stream = 1.0e9;
  int  n_stream = 0, max_handoff = -1, n_handoff = 0;

  // DR-1: send cycles of one cluster, recorded while rec_cl >= 0.
  int rec_cl = -1;
  int trace_cl = -1;               // +trace_cl=N prints cluster N every cycle
  int rec_cyc [$];

  function automatic void clear_state();
    dl.delete(); acc.delete(); e_cl.delete(); e_seq.delete(); e_n.delete(); e_seed.delete();
    dpos = 0; dlimit = 1 << 30;
    for (int c = 0; c < 8; c++) begin
      cq[c].delete(); crd_g[c] = 0; crd_r[c] = 0; lastb[c] = -1;
      open_c[c] = 0; max_open_c[c] = 0; starve[c] = 0; max_starve[c] = 0;
      inj_kind[c].delete(); inj_seq[c].delete(); inj_b[c].delete(); inj_eob[c].delete();
      beats_in[c] = 0; drops[c] = 0; batches_out[c] = 0;
    end
    open_t = 0; max_open_t = 0; strict = 1'b0; en_ok = 1'b0;
    beats_out = 0; stall_cnt = 0;
    out_k = 0; out_i = 0; prev_stall = 1'b0; rdy_low_in = 1'b0; rdy_low_eob = 1'b1;
    last_eob_cyc = -1; first_out_cyc = -1; last_out_cyc = -1;
  endfunction

  // clk domain: clusters, distributor, raster engine, scoreboard
  // inputs change by non-blocking assignment at the rising edge, and outputs
  // are read as they stood before it
  int trunc_n = -1;
  function automatic void take_beat();
    int b, n, src, k;
    bit tr, last;
    logic [255:0] d;
    logic [15:0]  sb;
    k = out_k;
    if (k >= acc.size()) fail($sformatf("ras beat with no accepted batch left (sb %h)", ras_sb));
    if (k >= e_seq.size()) fail($sformatf("ras beat beyond the expected list (sb %h)", ras_sb));
    b = acc[k];
    n = e_n[k];
    if (out_i == 0) begin
      // the expected list must name the batch that was assigned k-th.
      if (e_seq[k] != b_seq[b] || e_cl[k] != b_cl[b] || e_seed[k] != b_seed[b])
        fail($sformatf("expected batch %0d is cl %0d seq %0d seed %h, but the %0d-th assignment was cl %0d seq %0d seed %h",
                       k, e_cl[k], e_seq[k], e_seed[k], k, b_cl[b], b_seq[b], b_seed[b]));
      if (n < 0 || n > b_len[b]) fail($sformatf("expected batch %0d: %0d beats out of %0d", k, n, b_len[b]));
      // base revision: a batch drains only when its EOB beat is stored.
      if (base_rev && (b_eobc[b] < 0 || b_eobc[b] >= cyc))
        fail($sformatf("seq %0d leaves before its EOB beat entered the block", b_seq[b]));
      // figure handoff_cycles: from the last EOB on ras to this first beat,
      // with this batch stored and ras_rdy high throughout.
      if (last_eob_cyc >= 0 && !rdy_low_eob && ct_handoff_ok(b)) begin
        if (cyc - last_eob_cyc > max_handoff) max_handoff = cyc - last_eob_cyc;
        n_handoff++;
      end
      b_fout[b] = cyc;
      rdy_low_in = 1'b0;
      if (first_out_cyc < 0) first_out_cyc = cyc;
    end
    // beat out_i of n; a truncated batch (n < length) keeps its first n-1
    // beats and its EOB beat (project specification, Reserve and truncation).
    // With n unknown (0), the EOB beat on ras_* ends it.
    tr = (n == 0);
    last = tr ? ras_sb[SBW-1] : (out_i == n - 1);
    if (tr && !last && out_i >= b_len[b] - 1)
      fail($sformatf("batch %0d (seq %0d): beat %0d without EOB", k, e_seq[k], out_i));
    src = ((tr || n < b_len[b]) && last) ? b_len[b] - 1 : out_i;
    d  = beat_data(e_seed[k], src);
    sb = {last, beat_eop(e_seed[k], src, b_len[b]), 14'(e_seq[k])};
    if (ras_sb !== sb)
      fail($sformatf("batch %0d (seq %0d) beat %0d: ras_sb %h, expected %h", k, e_seq[k], out_i, ras_sb, sb));
    if (ras_data !== d)
      fail($sformatf("batch %0d (seq %0d) beat %0d: ras_data %h, expected %h", k, e_seq[k], out_i, ras_data, d));
    ct_on_ras(b, out_i);
    beats_out++;
    last_out_cyc = cyc;
    last_progress = cyc;
    out_i++;
    if (last) begin
      n = out_i;
      if (tr) begin
        trunc_n = n;
        drops[b_cl[b]] += b_len[b] - n;     // discarded beats count in DISCARDS
      end
      b_lout[b] = cyc;
      b_nout[b] = n;
      // figure stream_gbps: first to last beat, the batch stored, ras_rdy high.
      if (!rdy_low_in && ct_stream_ok(b)) begin
        b_gbps[b] = 256.0 * n / ((cyc - b_fout[b] + 1) * period_ns);
        if (b_gbps[b] < min_stream) min_stream = b_gbps[b];
        n_stream++;
      end
      batches_out[b_cl[b]]++;
      open_c[b_cl[b]]--; open_t--;
      last_eob_cyc = cyc;
      rdy_low_eob = 1'b0;
      out_k++;
      out_i = 0;
    end
  endfunction

  // variables of the clk process, assigned before each use.
  int k_ab, k_kind, k_s, k_ib, k_b, k_i, k_j;
  bit k_eb, k_sent, k_want;
  int cand [$];
  int ras_ph;

  always @(posedge clk) begin
    cyc++;
    if (!rst_n) begin
      gc_vld <= '0;
      asg_vld <= 1'b0;
      prev_stall = 1'b0;
    end else begin
      // raster engine side
      if (prev_stall && (!ras_vld || ras_data !== prev_data || ras_sb !== prev_sb))
        fail($sformatf("ras_* changed while stalled: vld %b sb %h, held sb %h", ras_vld, ras_sb, prev_sb));
      if (ras_vld !== 1'b0 && ras_vld !== 1'b1) fail("ras_vld unknown");
      if (!ras_rdy) begin rdy_low_in = 1'b1; rdy_low_eob = 1'b1; end
      if (ras_vld && !ras_rdy) stall_cnt++;
      prev_stall = ras_vld && !ras_rdy;
      prev_data = ras_data;
      prev_sb = ras_sb;
      if (ras_vld && ras_rdy) take_beat();

      // credits
      for (int c = 0; c < 8; c++) begin
        if (gc_crd[c][0] === 1'b1) begin
          if (!en_ok) fail($sformatf("general credit to cluster %0d while CTRL.en is 0", c));
          crd_g[c]++;
        end
        if (gc_crd[c][1] === 1'b1) begin
          if (!en_ok) fail($sformatf("reserved credit to cluster %0d while CTRL.en is 0", c));
          crd_r[c]++;
        end
        // a cluster never holds more than the partition may have outstanding.
        if (crd_g[c] > CRD_GEN) fail($sformatf("cluster %0d holds %0d general credits", c, crd_g[c]));
        if (crd_r[c] > CRD_RSV) fail($sformatf("cluster %0d holds %0d reserved credits", c, crd_r[c]));
      end

      // distributor
      if (asg_vld && asg_rdy) begin
        k_ab = dl[dpos];
        b_acc[k_ab] = cyc;
        acc.push_back(k_ab);
        cq[b_cl[k_ab]].push_back(k_ab);
        open_c[b_cl[k_ab]]++; open_t++;
        dpos++;
        asg_vld <= 1'b0;
        if (dpos < dl.size() && dpos < dlimit && rr(100) >= p_asg_idle) begin
          asg_vld <= 1'b1; asg_seq <= b_seq[dl[dpos]]; asg_cl <= b_cl[dl[dpos]];
        end
      end else if (!asg_vld && dpos < dl.size() && dpos < dlimit && rr(100) >= p_asg_idle) begin
        asg_vld <= 1'b1; asg_seq <= b_seq[dl[dpos]]; asg_cl <= b_cl[dl[dpos]];
      end
      // DR-2 at the ports
      // the bench's count equals the top's only while the head is held, because
      // EOB beats in the merge lag it otherwise
      for (int c = 0; c < 8; c++) begin
        if (open_c[c] > max_open_c[c]) max_open_c[c] = open_c[c];
        if (open_c[c] > NB - 2 + (strict ? 0 : 16))
          fail($sformatf("cluster %0d has %0d batches accepted and not delivered (NB %0d)", c, open_c[c], NB));
      end
      if (open_t > max_open_t) max_open_t = open_t;
      if (open_t > FIFO_DEPTH - 2 + (strict ? 0 : 16))
        fail($sformatf("%0d batches accepted and not delivered (FIFO %0d)", open_t, FIFO_DEPTH));

      // clusters
      for (int c = 0; c < 8; c++) begin
        k_sent = 1'b0;
        k_want = 1'b0;
        cand.delete();
        gc_vld[c] <= 1'b0;
        if (inj_kind[c].size() > 0 && cyc >= inj_from && (inj_kind[c][0] != 0 || crd_g[c] > 0)) begin
          // an injected beat that the block must drop
          k_kind = inj_kind[c].pop_front();
          k_s = inj_seq[c].pop_front();
          k_ib = inj_b[c].pop_front();
          k_eb = inj_eob[c].pop_front();
          gc_vld[c] <= 1'b1;
          if (k_kind == 1) begin
            gc_data[c] <= beat_data(b_seed[k_ib], 0);
            gc_sb[c] <= {b_len[k_ib] == 1, beat_eop(b_seed[k_ib], 0, b_len[k_ib]), 14'(b_seq[k_ib])};
          end else if (k_kind == 2) begin
            gc_data[c] <= beat_data(32'h00BEEF, k_s);
            gc_sb[c] <= {k_eb, 1'b0, 14'(k_s)};
          end else begin
            gc_data[c] <= beat_data(32'h00DEAD, k_s);
            gc_sb[c] <= {k_eb, 1'b0, 14'(k_s)};
            crd_g[c]--;
          end
          beats_in[c]++; drops[c]++;
          k_sent = 1'b1;
        end else begin
          for (int jj = 0; jj < cq[c].size(); jj++) begin
            k_b = cq[c][jj];
            if (cyc < b_acc[k_b] + b_dly[k_b]) continue;
            if (b_hold[k_b] && b_sent[k_b] == b_len[k_b] - 1) continue;
            if (b_pace[k_b] > 0 && cyc < b_last[k_b] + b_pace[k_b]) continue;
            if (b_after[k_b] >= 0 && (b_after_n[k_b] < 0 ? b_eobc[b_after[k_b]] < 0
                                                        : b_sent[b_after[k_b]] < b_after_n[k_b])) continue;
            k_want = 1'b1;
            // the oldest unfinished batch spends reserved credits, every other general.
            if (jj == 0 ? crd_r[c] == 0 : crd_g[c] == 0) continue;
            cand.push_back(jj);
          end
          if (k_want && cand.size() == 0) starve[c]++; else starve[c] = 0;
          if (starve[c] > max_starve[c]) max_starve[c] = starve[c];
          if (cand.size() > 0 && rr(100) >= p_cl_idle) begin
            k_j = cand[rr(cand.size())];
            for (int q = 0; q < cand.size(); q++)
              if (cq[c][cand[q]] == lastb[c] && rr(100) < p_stick) k_j = cand[q];
            k_b = cq[c][k_j];
            k_i = b_sent[k_b];
            gc_vld[c] <= 1'b1;
            gc_data[c] <= beat_data(b_seed[k_b], k_i);
            gc_sb[c] <= {k_i == b_len[k_b] - 1, beat_eop(b_seed[k_b], k_i, b_len[k_b]), 14'(b_seq[k_b])};
            if (k_j == 0) crd_r[c]--; else crd_g[c]--;
            ct_on_send(k_b, k_i);
            if (k_i == 0) b_fsent[k_b] = cyc;
            b_sent[k_b]++;
            b_last[k_b] = cyc;
            lastb[c] = k_b;
            beats_in[c]++;
            if (b_sent[k_b] == b_len[k_b]) begin
              b_eobc[k_b] = cyc;
              cq[c].delete(k_j);
            end
            k_sent = 1'b1;
          end
        end
        if (k_sent && c == rec_cl) rec_cyc.push_back(cyc);
        if (c == trace_cl)
          $display("TRACE cycle %0d cluster %0d: credits g %0d r %0d, %0d batches open, wants %b, sent %b, crd %b",
                   cyc, c, crd_g[c], crd_r[c], cq[c].size(), k_want, k_sent, gc_crd[c]);
      end

      // raster engine ready
      case (ras_mode)
        0: ras_rdy <= 1'b1;
        1: ras_rdy <= rr(100) < ras_p;
        2: ras_rdy <= cyc[0];
        3: ras_rdy <= (cyc % 97) < 23;
        4: ras_rdy <= rr(100) < 10;
        default: begin
          // all patterns in turn, 1,950 cycles a round
          ras_ph = cyc % 1950;
          if (ras_ph < 500)       ras_rdy <= rr(100) < 50;
          else if (ras_ph < 800)  ras_rdy <= cyc[0];
          else if (ras_ph < 1200) ras_rdy <= (cyc % 97) < 23;
          else if (ras_ph < 1500) ras_rdy <= rr(100) < 10;
          else if (ras_ph < 1800) ras_rdy <= rr(100) < 85;
          else                    ras_rdy <= 1'b1;
        end
      endcase

      // watchdogs
      if (out_k == acc.size() && dpos == dl.size()) last_progress = cyc;
      if (cyc - last_progress > STILL)
        fail($sformatf("watchdog: no output for %0d cycles; %0d of %0d batches out, %0d of %0d assigned",
                       STILL, out_k, acc.size(), dpos, dl.size()));
    end
    if (cyc > MAXC) fail("watchdog: run too long");
  end

  // register host (reg_clk): four-phase handshake of the project
  // specification, Register port. Fields change at the falling edge, the
  // acknowledge is read at the rising edge.
  bit ack_q = 1'b0;
  logic [31:0] rdata_q = '0;
  int reg_count = 0;               // accesses acknowledged since time 0
  real ack_at = 0.0;               // reg_ack rose at the pin
  always @(posedge reg_ack) ack_at = $realtime;
  always @(posedge reg_clk) begin
    if (!rst_n) ack_q <= 1'b0;
    else begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
      if (reg_ack && !ack_q && !reg_req) fail("reg_ack rose with reg_req low");
      if (!reg_ack && ack_q && reg_req) fail("reg_ack fell while reg_req high");
      if (reg_ack && ack_q && !reg_wr && reg_rdata !== rdata_q) fail("reg_rdata changed while reg_ack high");
      ack_q <= reg_ack;
      rdata_q <= reg_rdata;
    end
  end

  task automatic reg_acc(input bit wr, input int addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int t = 0;
    @(negedge reg_clk);
    if (reg_ack) fail("register port: reg_ack high before a request");
    reg_wr = wr; reg_addr = addr[9:0]; reg_wdata = wdata; reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      if (++t > 200) fail($sformatf("register port: no reg_ack for address %h", addr));
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_count++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    t = 0;
    do begin
      @(posedge reg_clk);
      if (++t > 200) fail($sformatf("register port: reg_ack stays high for address %h", addr));
    end while (reg_ack !== 1'b0);
  endtask
  task automatic rd(input int addr, output bit [31:0] v);
    reg_acc(1'b0, addr, '0, v);
  endtask
  task automatic wr(input int addr, input bit [31:0] v);
    bit [31:0] x;
    reg_acc(1'b1, addr, v, x);
  endtask
  task automatic expect_reg(input int addr, input bit [31:0] want, input string what);
    bit [31:0] v;
    rd(addr, v);
    if (v !== want) fail($sformatf("register %h (%s) reads %h, expected %h", addr, what, v, want));
  endtask

  // sequencer helpers
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // until every batch in dl is assigned and delivered.
  task automatic wait_out();
    while (!(dpos == dl.size() && out_k == acc.size() && out_k == dl.size())) @(posedge clk);
  endtask

  // until every injected beat has been sent, then n cycles for it to count.
  task automatic wait_inj(input int n);
    bit busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int c = 0; c < 8; c++) if (inj_kind[c].size() > 0) busy = 1'b1;
      if (busy) @(posedge clk);
    end
    cycles(n);
  endtask

  // until the distributor has offered and had accepted everything below n.
  task automatic wait_accepted(input int n);
    while (dpos < n) @(posedge clk);
  endtask

  // reset: rst_n low for n cycles, changed away from the clock edges.
  task automatic do_reset(input int n);
    @(negedge clk);
    rst_n = 1'b0;
    clear_state();
    repeat (n) @(negedge clk);
    rst_n = 1'b1;
    cycles(30);
  endtask

  // reset values of the register map
  task automatic check_reset_regs(input bit all);
    bit [31:0] v;
    expect_reg(A_ID, ct_id(), "ID");
    expect_reg(A_CTRL, 0, "CTRL after reset");
    expect_reg(A_ERR_TOP, 0, "ERR_TOP after reset");
    expect_reg(A_ERR_PART, 0, "ERR_PART after reset");
    if (all) begin
      for (int p = 0; p < 8; p++) expect_reg(A_CFG_RSV + p, RSV_DEF, "CFG_RSV after reset");
      for (int p = 0; p < 8; p++) begin
        expect_reg(A_BEATS_IN + p, 0, "BEATS_IN after reset");
        expect_reg(A_BATCHES_OUT + p, 0, "BATCHES_OUT after reset");
        expect_reg(A_DISCARDS + p, 0, "DISCARDS after reset");
      end
      expect_reg(A_BEATS_OUT, 0, "BEATS_OUT after reset");
      expect_reg(A_STALL, 0, "STALL_CYCLES after reset");
    end
  endtask

  task automatic enable();
    en_ok = 1'b1;
    wr(A_CTRL, 1);
  endtask

  // end of a run: everything out, credits back, counters and sticky bits.
  int rsv_now [8];                 // R of each partition as written (clamped)
  bit g_exact [8];                 // general credits at rest are known exactly
  int en_off_cyc = 0;              // cycle en_ok last fell

  // most general credits outstanding at rest with R (store empty, out_r = 16):
  // avail after the pulse, NBLK - out_g - CRD_RSV - 1, stays >= R.
  function automatic int gen_cap(input int r);
    int g = NBLK - CRD_RSV - 1 - r;
    return g > CRD_GEN ? CRD_GEN : g;
  endfunction

  // credits issued under a lower R stay out, so the count at rest is exact
  // only while none beyond the new cap is out
  function automatic void set_rsv(input int p, input int r);
    bit quiet = !en_ok && cyc - en_off_cyc >= 100 && crd_g[p] <= gen_cap(r);
    if (gen_cap(r) == CRD_GEN || quiet) g_exact[p] = 1'b1;
    else if (gen_cap(r) < gen_cap(rsv_now[p])) g_exact[p] = 1'b0;
    rsv_now[p] = r;
  endfunction
  task automatic wr_rsv(input int p, input int r);
    wr(A_CFG_RSV + p, r);
    set_rsv(p, r);
  endtask
  bit [31:0] want_err_top = 0, want_err_part = 0;
  task automatic finish_checks();
    bit [31:0] v;
    string more [2] = '{" or more", ""};
    wait_out();
    cycles(200);
    if (ras_vld) fail("ras_vld high after the last expected beat");
    for (int c = 0; c < 8; c++) begin
      int g = gen_cap(rsv_now[c]);
      if (cq[c].size() != 0 || inj_kind[c].size() != 0) fail($sformatf("cluster %0d still has beats to send", c));
      // store empty, so free = NBLK: 16 reserved credits, and general credits
      // while avail = NBLK - out_g - out_r - 1 >= R (project specification, Credit accounting).
      if (crd_r[c] != CRD_RSV || crd_g[c] < g || (g_exact[c] && crd_g[c] != g))
        fail($sformatf("cluster %0d holds %0d general and %0d reserved credits at rest, expected %0d%s and %0d (R %0d)",
                       c, crd_g[c], crd_r[c], g, more[g_exact[c]], CRD_RSV, rsv_now[c]));
      if (!g_exact[c]) $display("NOTE cluster %0d: general credits at rest checked as at least %0d", c, g);
    end
    for (int p = 0; p < 8; p++) begin
      expect_reg(A_BEATS_IN + p, beats_in[p], $sformatf("BEATS_IN[%0d]", p));
      expect_reg(A_BATCHES_OUT + p, batches_out[p], $sformatf("BATCHES_OUT[%0d]", p));
      expect_reg(A_DISCARDS + p, drops[p], $sformatf("DISCARDS[%0d]", p));
    end
    expect_reg(A_BEATS_OUT, beats_out, "BEATS_OUT");
    expect_reg(A_STALL, stall_cnt, "STALL_CYCLES");
    expect_reg(A_ERR_TOP, want_err_top, "ERR_TOP");
    expect_reg(A_ERR_PART, want_err_part, "ERR_PART");
    if (out_k != e_seq.size()) fail($sformatf("%0d batches out, the expected list has %0d", out_k, e_seq.size()));
    $display("NOTE %0d batches and %0d beats out, %0d stall cycles, by cycle %0d", out_k, beats_out, stall_cnt, cyc);
  endtask

  task automatic print_figures();
    if (n_stream < 10 || n_handoff < 10)
      fail($sformatf("figures not measurable: %0d batches and %0d handoffs qualified", n_stream, n_handoff));
    $display("NOTE stream_gbps over %0d batches, handoff_cycles over %0d handoffs", n_stream, n_handoff);
    $display("FIGURE stream_gbps %0.2f", min_stream);
    $display("FIGURE handoff_cycles %0d", max_handoff);
    $display("FIGURE stream_total_gbps %0.2f",
             256.0 * beats_out / ((last_out_cyc - first_out_cyc + 1) * period_ns));
  endtask

  // case files (tests/cases): stimulus and expected output of the model.
  logic [63:0] f_stim [0:2047];
  logic [63:0] f_exp  [0:2047];
  function automatic bit file_there(input string name);
    int fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // loads tests/cases/NAME.stim.hex and .exp.hex into dl and the expected
  // list; returns 0 when the files are not there.
  function automatic bit load_case(input string name);
    string fs = {"tests/cases/", name, ".stim.hex"};
    string fe = {"tests/cases/", name, ".exp.hex"};
    int n = 0, m = 0;
    if (!file_there(fs) || !file_there(fe)) return 1'b0;
    for (int i = 0; i < 2048; i++) begin f_stim[i] = '1; f_exp[i] = '1; end
    $readmemh(fs, f_stim);
    $readmemh(fe, f_exp);
    while (n < 2048 && f_stim[n] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      logic [63:0] w = f_stim[n];
      if (w[63:56] > 7 || w[39:24] < 1 || w[39:24] > 1023 || ^w === 1'bx)
        fail($sformatf("%s line %0d: bad word %h", fs, n, w));
      void'(add_batch(w[63:56], w[55:40], w[39:24], w[23:0], 16 + rg(dly_extra + 1), 0, 1'b0, 1'b0));
      n++;
    end
    while (m < 2048 && f_exp[m] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      logic [63:0] w = f_exp[m];
      if (^w === 1'bx) fail($sformatf("%s line %0d: bad word", fe, m));
      e_cl.push_back(w[63:56]); e_seq.push_back(w[55:40] & 16'h3FFF);
      e_n.push_back(w[39:24]); e_seed.push_back(w[23:0]);
      m++;
    end
    if (n == 0 || n == 2048 || m == 2048) fail($sformatf("%s: no end word", name));
    next_seq = (b_seq[dl[dl.size() - 1]] + 1) & 16'h3FFF;
    $display("NOTE case %s: %0d batches assigned, %0d expected out", name, n, m);
    return 1'b1;
  endfunction

  // traffic made in the bench: nbat batches on random clusters, lengths
  // 1..maxlen, three in four of them within a quarter of maxlen.
  function automatic void gen_traffic(input int nbat, input int maxlen);
    for (int i = 0; i < nbat; i++) begin
      int len = (rg(4) == 0) ? 1 + rg(maxlen) : 1 + rg((maxlen + 3) / 4);
      int cl = rg(8);
      void'(mk(cl, len));
    end
  endfunction

  function automatic void need_case(input string name);
    if (!load_case(name)) fail($sformatf("tests/cases/%s.stim.hex or .exp.hex is missing", name));
  endfunction

  // the bench's copy of the data function against the model's vectors
  // (tests/cases/datafn.vec.hex: seed, beat, word, eop, length, word value).
  logic [95:0] f_vec [0:1023];
  function automatic void check_datafn();
    string fv = "tests/cases/datafn.vec.hex";
    int n = 0;
    if (!file_there(fv)) fail({fv, " is missing"});
    for (int i = 0; i < 1024; i++) f_vec[i] = '1;
    $readmemh(fv, f_vec);
    while (n < 1024 && f_vec[n] !== {96{1'b1}}) begin
      logic [95:0] w = f_vec[n];
      logic [255:0] d = beat_data(w[95:72], w[71:56]);
      if (^w === 1'bx) fail($sformatf("%s line %0d: bad word", fv, n));
      if (d[32*w[55:48] +: 32] !== w[31:0] || beat_eop(w[95:72], w[71:56], w[46:32]) !== w[47])
        fail($sformatf("data function disagrees with %s line %0d: %h", fv, n, w));
      n++;
    end
    if (n < 16 || n == 1024) fail($sformatf("%s: %0d vectors, or no end word", fv, n));
  endfunction

  // reset as the logic sees it, from the synchroniser and station depths
  // each count is the number of reset edges in a row up to this edge
  logic [4:0] core_rs = '0;
  logic [1:0] reg_rs = '0;
  int core_rst_n = 1, part_rst_n = 1, reg_rst_n = 1;
  bit rst_ports = 1'b0;            // hold the ports to the reset

  always @(posedge clk) begin
    core_rst_n = core_rs[3] ? 0 : core_rst_n + 1;
    part_rst_n = core_rs[4] ? 0 : part_rst_n + 1;
    if (rst_ports && core_rst_n > 0) begin
      if (asg_rdy !== 1'b0) fail($sformatf("asg_rdy is %b at reset edge %0d of the core", asg_rdy, core_rst_n));
      if (ras_vld !== 1'b0) fail($sformatf("ras_vld is %b at reset edge %0d of the core", ras_vld, core_rst_n));
    end
    if (rst_ports && part_rst_n > 0)
      for (int c = 0; c < 8; c++)
        if (gc_crd[c] !== 2'b00)
          fail($sformatf("gc%0d_crd is %b at reset edge %0d of the partition", c, gc_crd[c], part_rst_n));
    core_rs <= {core_rs[3:0], rst_n};
  end

  // reg_ack may still show, at the first reset edge, an acknowledge loaded
  // on the edge before it.
  always @(posedge reg_clk) begin
    reg_rst_n = reg_rs[1] ? 0 : reg_rst_n + 1;
    if (rst_ports && reg_rst_n > 1 && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b at reset edge %0d of the register port", reg_ack, reg_rst_n));
    reg_rs <= {reg_rs[0], rst_n};
  end

  // rst_n low for low_ns at the pin, at whatever phase of the clocks. With
  // core set, the bench drops its clk-domain state as the core will.
  real fall_at = 0.0, rise_at = 0.0;
  int  rise_cyc = 0;
  task automatic pin_reset(input real low_ns, input bit core);
    rst_n = 1'b0;
    fall_at = $realtime;
    if (core) core_reset_state();
    #(low_ns);
    rst_n = 1'b1;
    rise_at = $realtime;
    rise_cyc = cyc;
  endtask

  function automatic void core_reset_state();
    clear_state();
    for (int p = 0; p < 8; p++) begin rsv_now[p] = RSV_DEF; g_exact[p] = 1'b1; end
    want_err_top = 0;
    want_err_part = 0;
  endfunction

  // hold one clock low, or let it run again.
  task automatic clock_stop(input bit reg_side);
    if (reg_side) begin
      wait (reg_clk == 1'b0);
      reg_clk_on = 1'b0;
    end else begin
      wait (clk == 1'b0);
      clk_on = 1'b0;
    end
  endtask

  // both domains out of reset, with a margin of a few edges.
  task automatic wait_reset_done();
    while (core_rst_n != 0 || part_rst_n != 0 || reg_rst_n != 0 || !rst_n) #1;
    repeat (3) @(posedge reg_clk);
    cycles(4);
  endtask

  // two batches of one seq and cluster: both whole, the second after the first
  function automatic void check_repeat(input int first, input int second, input bit show);
    if (b_nout[first] != b_len[first] || b_nout[second] != b_len[second] || b_fout[second] <= b_lout[first])
      fail($sformatf("seq %0d: %0d of %0d and %0d of %0d beats out, the second batch from cycle %0d, the first until %0d",
                     b_seq[first], b_nout[first], b_len[first], b_nout[second], b_len[second],
                     b_fout[second], b_lout[first]));
    if (show)
      $display("NOTE seq %0d accepted in cycles %0d and %0d, out in cycles %0d..%0d and %0d..%0d", b_seq[first],
               b_acc[first], b_acc[second], b_fout[first], b_lout[first], b_fout[second], b_lout[second]);
  endfunction

  // runs
  `include "tb/pob_top_ct_cases.svh"

  task automatic t_grant_once();
    // A grant serves one batch (interface description, ras_vld/data/sb,
    // and Where requests meet, a repeated seq). On each cluster c in
    // turn: a one-beat batch of seq s, stored while the head before it is
    // held, so that its drain waits when its grant comes and it is done
    // in the grant's cycle; then seq s+1 on another cluster, which that
    // cluster holds back; then seq s again on cluster c, stored long
    // before seq s+1 is whole. The second batch of s must leave after
    // s+1, on a grant of its own.
    int h, a, x, y, d;
    p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
    for (int c = 0; c < 8; c++) begin
      d = (c + 3) % 8;
      h = mk(d, 2);
      b_hold[h] = 1'b1;
      a = mk(c, 1);
      wait_accepted(dl.size());
      cycles(60);
      if (b_eobc[a] < 0 || b_nout[a] >= 0)
        fail($sformatf("cluster %0d: seq %0d is not stored and waiting before its turn (sent in cycle %0d, out %0d)",
                       c, b_seq[a], b_eobc[a], b_nout[a]));
      b_hold[h] = 1'b0;
      wait_out();
      x = mk(d, 2);
      b_hold[x] = 1'b1;
      y = add_batch(c, b_seq[a], 3, rg(1 << 24), 16, 0, 1'b0, 1'b1);
      wait_accepted(dl.size());
      cycles(80);
      if (b_eobc[y] < 0)
        fail($sformatf("cluster %0d: the second batch of seq %0d is not stored before seq %0d is released",
                       c, b_seq[y], b_seq[x]));
      b_hold[x] = 1'b0;
      wait_out();
      if (b_nout[y] != b_len[y] || b_fout[y] <= b_lout[x])
        fail($sformatf("cluster %0d: the second batch of seq %0d left in cycle %0d, seq %0d's last beat in cycle %0d",
                       c, b_seq[y], b_fout[y], b_seq[x], b_lout[x]));
      $display("NOTE cluster %0d: seq %0d out in cycle %0d, seq %0d in cycles %0d..%0d, seq %0d again in %0d..%0d",
               c, b_seq[a], b_fout[a], b_seq[x], b_fout[x], b_lout[x], b_seq[y], b_fout[y], b_lout[y]);
    end
  endtask

  task automatic t_reset_read();
    // rst_n falls while a read of ID or CFG_RSV is in flight, at 40
    // phases from the request's first reg_clk edge on. An acknowledge
    // before the reset returns the value at the access, one after it the
    // value after the reset.
    int n_before = 0, n_in = 0, n_after = 0;
    bit [31:0] v, want;
    for (int k = 0; k < 80; k++) begin
      automatic int p = k % 8;
      automatic int val = 40 + k / 2;
      automatic bit is_id = k % 2 == 0;
      automatic real delay = 0.25 + 0.5 * (k / 2);
      automatic int addr = is_id ? A_ID : A_CFG_RSV + p;
      if (!is_id) wr_rsv(p, val);
      fork
        rd(addr, v);
        begin
          @(negedge reg_clk);
          @(posedge reg_clk);
          #(delay);
          pin_reset(RST_MIN_NS, 1'b1);
        end
      join
      if (ack_at < rise_at) begin
        want = is_id ? ct_id() : val;
        n_before++;
        if (ack_at > fall_at) n_in++;
      end else begin
        want = is_id ? ct_id() : RSV_DEF;
        n_after++;
      end
      if (v !== want)
        fail($sformatf("read of %h acknowledged %0.2f ns after rst_n fell (%s the reset) returns %h, expected %h",
                       addr, ack_at - fall_at, ack_at < rise_at ? "before" : "after", v, want));
      wait_reset_done();
      if (ack_at < rise_at && reg_rdata !== 0)
        fail($sformatf("reg_rdata is %h after the reset, which clears it", reg_rdata));
      expect_reg(A_CFG_RSV + p, RSV_DEF, "CFG_RSV after the reset");
    end
    $display("NOTE %0d reads acknowledged before the reset (%0d of them after rst_n fell), %0d after it",
             n_before, n_in, n_after);
    if (n_before < 8 || n_in < 8 || n_after < 8)
      fail("the resets did not fall on every side of the acknowledge");
    check_reset_regs(1'b1);
  endtask

  initial begin : sequencer
    int seed;
    bit [31:0] v;
    for (int p = 0; p < 8; p++) begin rsv_now[p] = RSV_DEF; g_exact[p] = 1'b1; end
    clear_state();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("trace_cl=%d", trace_cl));
    if ($value$plusargs("seed=%d", seed)) begin rs_gen ^= seed * 32'h9E3779B1; rs_run ^= seed * 32'h85EBCA6B; end
    if (rs_gen == 0) rs_gen = 1;
    if (rs_run == 0) rs_run = 1;
    $display("NOTE test %s, clk period %0.3f ns", test, period_ns);

    check_datafn();
    if (test == "reset_min") begin
      #0.3;
      pin_reset(RST_MIN_NS, 1'b1);
      wait_reset_done();
    end else begin
      do_reset(40);
    end
    rd(A_ID, v);
    if (v !== ct_id()) fail($sformatf("ID reads %h, expected %h", v, ct_id()));
    base_rev = !ct_final();

    case (test)
      "workload": begin
        // all clusters, random interleave, ras_rdy high: the three figures.
        check_reset_regs(1'b0);
        p_cl_idle = 5; p_stick = 70; p_asg_idle = 3; dly_extra = 24; ras_mode = 0;
        need_case("top_workload");
        enable();
        finish_checks();
        print_figures();
      end
      "short": begin
        // short batches, then DR-1 at the top on cluster 3
        int bl, k;
        p_cl_idle = 5; p_stick = 40; p_asg_idle = 0; dly_extra = 8; ras_mode = 0;
        need_case("top_short");
        enable();
        wait_out();
        // the short batches begin when the long one is whole, so that they are
        // written while it drains; cluster 3 then sends whenever it may.
        dly_extra = 0; p_cl_idle = 0;
        if (ct_final()) k = ct_head(5);
        bl = mk(3, 64);
        if (ct_final()) ct_free_after(k, bl);
        for (int i = 0; i < 28; i++) begin
          automatic int s = mk(3, 1 + 2 * (i % 3));
          b_after[s] = bl;
        end
        rec_cl = 3;
        wait_out();
        p_cl_idle = 5;
        for (int i = 0; i < 24; i++) void'(mkr(5));
        finish_checks();
        k = 0;
        foreach (rec_cyc[i]) if (rec_cyc[i] >= b_fout[bl] && rec_cyc[i] <= b_lout[bl]) k++;
        $display("NOTE DR-1: the 64-beat batch, assigned in cycle %0d and whole in cycle %0d, left in cycles %0d..%0d at %0.2f Gb/s; cluster 3 wrote %0d beats then, %0d in cycles %0d..%0d in all",
                 b_acc[bl], b_eobc[bl], b_fout[bl], b_lout[bl], b_gbps[bl], k, rec_cyc.size(), rec_cyc[0], rec_cyc[rec_cyc.size() - 1]);
        if (b_gbps[bl] < 0.0) fail("DR-1: the long batch's stream could not be measured");
        // ingress one beat a cycle while the long batch drains (DR-1).
        if (k < 60) fail($sformatf("DR-1: only %0d beats written in the 64 cycles of the drain", k));
        if (b_gbps[bl] < 230.0) fail($sformatf("DR-1: long batch streams at %0.2f Gb/s, below 230", b_gbps[bl]));
        print_figures();
      end
      "stalls": begin
        // ras_rdy patterns in turn; ras_* must hold while stalled.
        p_cl_idle = 15; p_stick = 60; p_asg_idle = 5; dly_extra = 20;
        ras_mode = 5;
        gen_traffic(110, 40);
        enable();
        finish_checks();
        if (stall_cnt < 500) fail($sformatf("only %0d stall cycles: the patterns did not stall", stall_cnt));
      end
      "asg": begin
        // DR-2: each cluster's table in turn, then the FIFO
        int h, late, d0;
        p_cl_idle = 0; p_stick = 50; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
        enable();
        cycles(40);
        for (int c0 = 0; c0 < 8; c0++) begin
          automatic int c = (c0 + 5) % 8;          // cluster 5 first
          h = mk((c + 2) % 8, 8);                  // the head, on another cluster, holds its EOB beat
          b_hold[h] = 1'b1;
          d0 = dl.size();
          // one-beat batches, so that cluster c sends each exactly 16 cycles
          // after its assignment, the least the link allows.
          for (int i = 0; i < NB + 2; i++) void'(mk(c, 1));
          for (int p = 0; p < 8; p++) max_open_c[p] = open_c[p];
          strict = 1'b1;
          wait_accepted(d0);
          cycles(140);
          late = 0;
          for (int j = 0; j < acc.size(); j++)
            if (acc[j] >= d0 && b_fsent[acc[j]] != b_acc[acc[j]] + 16) late++;
          if (late > 0) fail($sformatf("DR-2: %0d batches of cluster %0d were not sent 16 cycles after assignment", late, c));
          if (max_open_c[c] != NB - 2)
            fail($sformatf("DR-2: cluster %0d reached %0d open batches; asg_rdy must fall at NB-2 (%0d)", c, max_open_c[c], NB - 2));
          $display("NOTE DR-2: cluster %0d held %0d open batches (NB %0d), %0d of %0d assignments taken",
                   c, max_open_c[c], NB, dpos, dl.size());
          strict = 1'b0;
          b_hold[h] = 1'b0;
          wait_out();
        end
        cycles(20);
        h = mk(2, 8);
        b_hold[h] = 1'b1;
        for (int i = 0; i < FIFO_DEPTH + 24; i++) void'(mk(i % 8, 1 + rg(3)));
        max_open_t = 0;
        strict = 1'b1;
        cycles(600);
        if (max_open_t < FIFO_DEPTH - 2)
          fail($sformatf("DR-2: the FIFO reached %0d batches, asg_rdy fell before %0d", max_open_t, FIFO_DEPTH - 2));
        $display("NOTE DR-2: the FIFO held %0d batches (%0d entries)", max_open_t, FIFO_DEPTH);
        strict = 1'b0;
        b_hold[h] = 1'b0;
        finish_checks();
      end
      "gap": begin
        // DR-5 and second review case 6: seq 10, 11, 15; then a jump to 16380
        // and the wrap from 16383 to 0, which is no gap.
        int b;
        p_cl_idle = 10; p_stick = 60; p_asg_idle = 0; dly_extra = 10; ras_mode = 0;
        enable();
        b = add_batch(3, 10, 12, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        b = add_batch(3, 11, 7, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        dlimit = 2;
        wait_accepted(2);
        cycles(20);
        expect_reg(A_ERR_TOP, 0, "ERR_TOP after seq 10, 11");
        b = add_batch(3, 15, 9, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        next_seq = 16;
        for (int i = 0; i < 30; i++) void'(mkr(24));
        dlimit = dl.size();
        wait_accepted(3);
        cycles(20);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after seq 15 (gap)");
        wr(A_ERR_TOP, 0);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after writing 0");
        wr(A_ERR_TOP, 1);
        expect_reg(A_ERR_TOP, 0, "ERR_TOP after writing 1");
        wait_accepted(dl.size());
        next_seq = 16380;
        b = mkr(24);
        dlimit = dl.size();
        wait_accepted(dl.size());
        cycles(20);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after the jump to 16380");
        wr(A_ERR_TOP, 1);
        expect_reg(A_ERR_TOP, 0, "ERR_TOP cleared");
        wait_out();                   // seq 10 on come round again: the old ones are out
        for (int i = 0; i < 30; i++) void'(mkr(24));   // 16381..16383, 0..26
        dlimit = 1 << 30;
        want_err_top = 0;
        finish_checks();
      end
      "regs": begin
        // register map, W1C, clamp, counters against the bench's counts, and
        // DR-4: cfg_rsv lowered and raised under full traffic.
        int h;
        int hx [8];
        bit [31:0] last_in [8], last_out;
        check_reset_regs(1'b1);
        // unmapped addresses read 0 and ignore writes; no aliasing of the map.
        for (int i = 0; i < 8; i++) begin
          wr(UNMAPPED[i], 32'h0000_0055);
          expect_reg(UNMAPPED[i], 0, "unmapped address");
        end
        expect_reg(A_CFG_RSV, RSV_DEF, "CFG_RSV[0] after writes to 0x208");
        expect_reg(A_CTRL, 0, "CTRL after writes to unmapped addresses");
        // read-only registers ignore writes
        wr(A_ID, 32'h0);
        expect_reg(A_ID, ct_id(), "ID after a write");
        wr(A_BEATS_OUT, 32'hFFFF_FFFF);
        wr(A_STALL, 32'h1234);
        wr(A_BEATS_IN + 2, 32'h77);
        wr(A_BATCHES_OUT + 5, 32'h9);
        wr(A_DISCARDS + 7, 32'h3);
        wr(A_ERR_PART, 32'hFFFF);
        wr(A_ERR_TOP, 32'h1);
        check_reset_regs(1'b1);
        // CFG_RSV: RW, clamped to 8..96, one register a partition.
        for (int p = 0; p < 8; p++) wr(A_CFG_RSV + p, RSV_WR[p]);
        for (int p = 0; p < 8; p++) expect_reg(A_CFG_RSV + p, RSV_RD[p], $sformatf("CFG_RSV[%0d] clamped", p));
        for (int p = 0; p < 8; p++) wr_rsv(p, RSV_DEF);
        // CTRL: RW bit 0; no credit before it is set (second review case 5).
        wr(A_CTRL, 0);
        expect_reg(A_CTRL, 0, "CTRL");
        // traffic of batches within 2R at the least R (16 beats), with the
        // head held a while so that the stores fill under the changes.
        p_cl_idle = 5; p_stick = 50; p_asg_idle = 2; dly_extra = 16; ras_mode = 1; ras_p = 80;
        h = mk(0, 16);
        b_hold[h] = 1'b1;
        gen_traffic(20, 16);
        next_seq = (next_seq + 5) & 16'h3FFF;     // a gap, for ERR_TOP
        gen_traffic(150, 16);
        cycles(100);
        enable();
        expect_reg(A_CTRL, 1, "CTRL after setting en");
        cycles(300);
        // sticky bits: set by a gap and by a beat of a seq never assigned;
        // writing 0 keeps them, writing 1 clears them.
        inj_kind[4].push_back(0); inj_seq[4].push_back(12000); inj_b[4].push_back(0); inj_eob[4].push_back(1'b1);
        wait_inj(40);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after a gap");
        expect_reg(A_ERR_PART, 32'h1 << 8, "ERR_PART after a drop in partition 4");
        wr(A_ERR_TOP, 0);
        wr(A_ERR_PART, 32'hFFFF_FEFF);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after writing 0");
        expect_reg(A_ERR_PART, 32'h1 << 8, "ERR_PART after writing 0 to bit 8");
        wr(A_ERR_TOP, 1);
        wr(A_ERR_PART, 32'h1 << 8);
        expect_reg(A_ERR_TOP, 0, "ERR_TOP after writing 1");
        expect_reg(A_ERR_PART, 0, "ERR_PART after writing 1 to bit 8");
        for (int p = 0; p < 8; p++) last_in[p] = 0;
        last_out = 0;
        for (int round = 0; round < 3; round++) begin
          for (int p = 0; p < 8; p++) wr_rsv(p, RSV_STEP[round]);
          if (round == 1) b_hold[h] = 1'b0;
          // counters under traffic: they only grow, and never pass the bench's count.
          for (int p = 0; p < 8; p++) begin
            rd(A_BEATS_IN + p, v);
            if (v < last_in[p] || v > beats_in[p])
              fail($sformatf("BEATS_IN[%0d] reads %0d under traffic (before %0d, bench %0d)", p, v, last_in[p], beats_in[p]));
            last_in[p] = v;
          end
          rd(A_BEATS_OUT, v);
          if (v < last_out || v > beats_out) fail($sformatf("BEATS_OUT reads %0d under traffic (bench %0d)", v, beats_out));
          last_out = v;
          cycles(250);
        end
        // CTRL.en cleared under traffic: credits stop, then resume
        wr(A_CTRL, 0);
        cycles(EN_LAG);
        en_ok = 1'b0; en_off_cyc = cyc;
        cycles(200);
        enable();
        wait_out();
        // R raised with no general credit out
        wr(A_CTRL, 0);
        cycles(EN_LAG);
        en_ok = 1'b0; en_off_cyc = cyc;
        // each cluster's oldest batch holds its EOB beat back, so that the
        // 20-beat batch behind it spends general credits.
        for (int i = 0; i < 8; i++) begin hx[i] = mk(i, 2); b_hold[hx[i]] = 1'b1; void'(mk(i, 20)); end
        cycles(160);
        for (int c = 0; c < 8; c++)
          if (crd_g[c] != 0) fail($sformatf("regs run: cluster %0d kept %0d general credits with CTRL.en at 0", c, crd_g[c]));
        for (int p = 0; p < 8; p++) wr_rsv(p, RSV_END[p]);
        enable();
        for (int i = 0; i < 8; i++) b_hold[hx[i]] = 1'b0;
        finish_checks();
        for (int p = 0; p < 8; p++) expect_reg(A_CFG_RSV + p, rsv_now[p], "CFG_RSV at the end");
      end
      "reset": begin
        // DR-6: rst_n under traffic while cluster 6 has many open batches,
        // then the same sequence numbers again, to the end, with every check.
        int h, base;
        p_cl_idle = 5; p_stick = 30; p_asg_idle = 0; dly_extra = 30; ras_mode = 0;
        base = next_seq;
        wr_rsv(6, 20);
        h = mk(0, 40);
        b_hold[h] = 1'b1;
        for (int i = 0; i < 24; i++) void'(mk(6, 4 + rg(30)));
        gen_traffic(40, 32);
        enable();
        cycles(700);
        $display("NOTE reset under traffic: cluster 6 has %0d open batches, %0d of %0d assigned",
                 open_c[6], dpos, dl.size());
        if (open_c[6] < 20) fail("reset run: cluster 6 holds fewer than 20 open batches");
        do_reset(20);
        for (int p = 0; p < 8; p++) begin rsv_now[p] = RSV_DEF; g_exact[p] = 1'b1; end
        check_reset_regs(1'b1);
        cycles(100);                  // no credit before CTRL.en, as at power-up
        next_seq = base;
        for (int i = 0; i < 24; i++) void'(mk(6, 4 + rg(30)));
        gen_traffic(100, 32);
        enable();
        finish_checks();
        // reads in flight across a reset, as in reset_read
        t_reset_read();
      end
      "review": begin
        // second review, cases 5 and 1
        int h;
        p_cl_idle = 0; p_stick = 20; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
        h = mk(1, 64);
        b_pace[h] = 24;
        for (int i = 0; i < 6; i++) void'(mk(0, 88));
        gen_traffic(20, 24);
        wait_accepted(dl.size());
        cycles(300);                  // any credit here fails (en_ok is 0)
        enable();
        finish_checks();
        $display("NOTE case 1: cluster 0 waited up to %0d cycles for a credit with beats to send", max_starve[0]);
        if (max_starve[0] < 200)
          fail($sformatf("case 1: cluster 0 never waited for space (%0d cycles): the store did not fill", max_starve[0]));
      end
      "errors": begin
        // beats the block must drop (project specification, Errors)
        int a, done7, t;
        int tl [8];
        p_cl_idle = 5; p_stick = 60; p_asg_idle = 2; dly_extra = 16; ras_mode = 0;
        // beats without credit before CTRL.en, in both classes
        for (int c = 0; c < 8; c++) begin
          tl[c] = mk(c, 6);
          void'(mk(c, 4));
        end
        wait_accepted(16);
        cycles(20);
        for (int c = 0; c < 8; c++)
          for (int k = 0; k < 2; k++) begin
            a = tl[c] + k;                         // the oldest, then the younger
            inj_kind[c].push_back(1); inj_seq[c].push_back(b_seq[a]); inj_b[c].push_back(a); inj_eob[c].push_back(1'b0);
          end
        wait_inj(40);
        expect_reg(A_ERR_PART, 32'h5555, "ERR_PART after beats with no credit (drop of every partition)");
        for (int c = 0; c < 8; c++) begin
          expect_reg(A_DISCARDS + c, 2, $sformatf("DISCARDS[%0d] after two beats with no credit", c));
          expect_reg(A_BEATS_IN + c, 2, $sformatf("BEATS_IN[%0d] after two beats with no credit", c));
        end
        wr(A_ERR_PART, 32'h5555);
        expect_reg(A_ERR_PART, 0, "ERR_PART after W1C");
        gen_traffic(110, 32);
        enable();
        cycles(300);
        // beats with a seq not open in their partition: never assigned (0),
        // assigned to another cluster (5), already finished (7).
        inj_kind[0].push_back(0); inj_seq[0].push_back(9999); inj_b[0].push_back(0); inj_eob[0].push_back(1'b0);
        begin
          automatic int other = -1;
          for (int j = 0; j < cq[6].size(); j++) other = b_seq[cq[6][j]];
          if (other < 0) other = b_seq[acc[acc.size() - 1]];
          inj_kind[5].push_back(0); inj_seq[5].push_back(other); inj_b[5].push_back(0); inj_eob[5].push_back(1'b1);
        end
        done7 = -1;
        for (int j = 0; j < acc.size(); j++) if (b_cl[acc[j]] == 7 && b_eobc[acc[j]] >= 0) done7 = b_seq[acc[j]];
        if (done7 < 0) fail("errors run: cluster 7 has finished no batch yet");
        inj_kind[7].push_back(0); inj_seq[7].push_back(done7); inj_b[7].push_back(0); inj_eob[7].push_back(1'b0);
        wait_inj(40);
        expect_reg(A_ERR_PART, (32'h1 << 0) | (32'h1 << 10) | (32'h1 << 14), "ERR_PART after beats with seq not open");
        // W1C: one bit cleared, the others kept
        wr(A_ERR_PART, 32'h1 << 10);
        expect_reg(A_ERR_PART, (32'h1 << 0) | (32'h1 << 14), "ERR_PART after clearing bit 10");
        // a head batch longer than the store in every partition
        // a younger batch of 40 beats starts after 300 beats of the long one,
        // when general credits have stopped, and spends those still out. The
        // long batch then takes the blocks that backed them, which uses every
        // block but the kept one.
        wait_out();
        for (int c = 0; c < 8; c++) begin
          automatic int y;
          tl[c] = mk(c, 510);
          e_n[e_n.size() - 1] = 0;
          y = mk(c, 40);
          b_after[y] = tl[c];
          b_after_n[y] = 300;
        end
        // traffic after the truncations, begun once the last long batch has ended.
        for (int i = 0; i < 20; i++) begin
          automatic int x = mkr(24);
          b_after[x] = tl[7];
        end
        want_err_part = (32'h1 << 0) | (32'h1 << 14) | (ct_final() ? 32'h0 : 32'hAAAA);
        finish_checks();
        for (int c = 0; c < 8; c++) begin
          t = tl[c];
          $display("NOTE truncation: %0d of %0d beats of seq %0d (cluster %0d) came out", b_nout[t], b_len[t], b_seq[t], c);
          if (ct_final() && b_nout[t] != b_len[t])
            fail($sformatf("truncation: %0d of %0d beats of cluster %0d came out; the final revision delivers the batch whole",
                           b_nout[t], b_len[t], c));
          if (!ct_final() && (b_nout[t] < 2 * RSV_DEF || b_nout[t] >= b_len[t]))
            fail($sformatf("truncation: %0d of %0d beats of cluster %0d came out; expected fewer, and at least 2R = %0d",
                           b_nout[t], b_len[t], c, 2 * RSV_DEF));
        end
      end
      "oldest": begin
        // the oldest unfinished batch after an idle cluster
        // one-beat batches A, B and C leave B the oldest unfinished with C open
        // behind it. A partition that took C for the oldest would return a
        // general credit for B's beat, which the credit counts catch. The
        // rounds step B through every table entry.
        int pa [8];                    // entry of the cluster's next batch (announcements since reset, mod NB)
        int lb [8];                    // the cluster's last batch (-1: none yet)
        int ra [8], rc [8];            // A, held, and C of its round (-1: none held)
        bit cov [8][NB];               // entries in which a B has stood
        int ncov [8], nrnd [8];
        int xa, xb, xc;
        bit busy;
        p_cl_idle = 0; p_stick = 0; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
        for (int c = 0; c < 8; c++) begin
          pa[c] = 0; lb[c] = -1; ra[c] = -1; rc[c] = -1; ncov[c] = 0; nrnd[c] = 0;
          for (int i = 0; i < NB; i++) cov[c][i] = 1'b0;
        end
        enable();
        busy = 1'b1;
        while (busy) begin
          @(posedge clk);
          busy = 1'b0;
          for (int c = 0; c < 8; c++) begin
            // a goes 8 cycles after C's acceptance: C is announced by then.
            if (ra[c] >= 0 && b_acc[rc[c]] >= 0 && cyc >= b_acc[rc[c]] + 8) begin
              b_hold[ra[c]] = 1'b0;
              ra[c] = -1;
            end
            if (ncov[c] < NB || ra[c] >= 0) busy = 1'b1;
            // idle: the last EOB beat was sent 8 cycles ago, so it has
            // reached the partition before the next announcement does.
            if (ncov[c] == NB || (lb[c] >= 0 && (b_eobc[lb[c]] < 0 || cyc < b_eobc[lb[c]] + 8))) continue;
            if (!cov[c][(pa[c] + 1) % NB]) begin
              xa = mk(c, 1);
              xb = mk(c, 1);
              xc = mk(c, 1);
              b_hold[xa] = 1'b1;
              b_after[xb] = xa;
              b_after[xc] = xb;
              ra[c] = xa; rc[c] = xc; lb[c] = xc;
              cov[c][(pa[c] + 1) % NB] = 1'b1;
              ncov[c]++; nrnd[c]++;
              pa[c] = (pa[c] + 3) % NB;
            end else begin
              lb[c] = mk(c, 1);
              pa[c] = (pa[c] + 1) % NB;
            end
          end
        end
        finish_checks();
        for (int c = 0; c < 8; c++)
          $display("NOTE oldest: cluster %0d, %0d rounds, B in all %0d table entries", c, nrnd[c], NB);
      end
      "seq_repeat": begin
        // one seq assigned twice to one cluster, with a 6-beat and a 1-beat
        // batch in table entries 0 and 1, then with 5 and 3 beats in entries
        // NB-1 and 0, then on every cluster in each two neighbouring entries,
        // then on each cluster a one-beat batch stored before its turn and
        // its seq again behind another cluster's batch (t_grant_once).
        // The second batch begins after the first one's EOB beat, so each
        // spends reserved credits as the oldest unfinished batch. R stays at
        // its reset value of 32.
        int first, second, len_a, len_b, seed_b;
        int prev_c [8];
        int pairs [$];
        p_cl_idle = 0; p_stick = 100; p_asg_idle = 0; dly_extra = 0; ras_mode = 0;
        enable();
        cycles(20);
        first = add_batch(7, 4983, 6, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        second = add_batch(7, 4983, 1, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        b_after[second] = first;
        wait_accepted(2);
        if (b_acc[second] != b_acc[first] + 1)
          fail($sformatf("seq 4983 accepted in cycles %0d and %0d, expected back to back", b_acc[first], b_acc[second]));
        cycles(20);
        expect_reg(A_ERR_TOP, 1, "ERR_TOP after seq 4983 assigned twice");
        wait_out();
        if (b_fsent[first] != b_acc[first] + 16 || b_eobc[first] != b_fsent[first] + 5 || b_fsent[second] != b_eobc[first] + 1)
          fail($sformatf("seq 4983 sent in cycles %0d..%0d and %0d, accepted in %0d", b_fsent[first], b_eobc[first],
                         b_fsent[second], b_acc[first]));
        check_repeat(first, second, 1'b1);
        wr(A_ERR_TOP, 1);
        expect_reg(A_ERR_TOP, 0, "ERR_TOP cleared");

        // across the wrap of cluster 7's table
        next_seq = 4984;
        for (int i = 2; i < NB - 1; i++) void'(mk(7, 1));
        first = mk(7, 5);
        second = add_batch(7, b_seq[first], 3, rg(1 << 24), 16, 0, 1'b0, 1'b1);
        b_after[second] = first;
        wait_out();
        check_repeat(first, second, 1'b1);

        // every cluster, a pair at each two neighbouring table entries
        // 24 pairs fill the table once, and the one-beat batch in the middle
        // shifts the next 24 by one entry. Each batch begins after the EOB
        // beat of the one before it on its cluster.
        for (int c = 0; c < 8; c++) prev_c[c] = -1;
        for (int k = 0; k <= NB; k++)
          for (int c = 0; c < 8; c++) begin
            if (k == NB / 2) begin
              first = mk(c, 1);
              second = first;
            end else begin
              len_a = 1 + rg(3);
              len_b = 1 + rg(3);
              seed_b = rg(1 << 24);
              first = mk(c, len_a);
              second = add_batch(c, b_seq[first], len_b, seed_b, 16, 0, 1'b0, 1'b1);
              b_after[second] = first;
              pairs.push_back(first);
            end
            b_after[first] = prev_c[c];
            prev_c[c] = second;
          end
        wait_out();
        foreach (pairs[i]) check_repeat(pairs[i], pairs[i] + 1, 1'b0);
        $display("NOTE %0d pairs of one seq out whole and in order, %0d on each cluster", pairs.size(), pairs.size() / 8);

        // a batch of seq s stored before its turn, then s again on its cluster
        t_grant_once();

        // traffic from the re-based seq on, cluster 7 included
        p_cl_idle = 5; p_stick = 60; dly_extra = 16;
        gen_traffic(40, 24);
        want_err_top = 1;
        finish_checks();
      end
      "grant_once": begin
        // the case of seq_repeat that holds a batch of seq s stored before its
        // turn, run alone
        enable();
        cycles(20);
        t_grant_once();
        want_err_top = 1;
        finish_checks();
      end
      "ct_stream": t_ct_stream();
      "ct_bypass": t_ct_bypass();
      "ct_long": t_ct_long();
      "ct_reserve": t_ct_reserve();
      "ct_reset": t_ct_reset();
      "ct_back_to_back": t_ct_back_to_back();
      "ct": t_ct_all();
      "reset_first": begin
        // both domains at the shortest reset in mid-traffic
        // the beats without credit on cluster 5 are taken on the fourth and
        // fifth clk edges after rst_n rises
        int first;
        bit [31:0] v;
        p_cl_idle = 5; p_stick = 30; p_asg_idle = 0; dly_extra = 20; ras_mode = 0;
        gen_traffic(60, 32);
        enable();
        cycles(400);
        rst_ports = 1'b1;
        inj_from = 1 << 30;
        @(negedge clk);
        fork
          begin
            pin_reset(RST_MIN_NS, 1'b1);
            inj_from = rise_cyc + 3;
          end
          begin
            #1.0;
            gen_traffic(30, 16);
            for (int i = 0; i < 2; i++) begin
              inj_kind[5].push_back(2); inj_seq[5].push_back(3333); inj_b[5].push_back(0); inj_eob[5].push_back(1'b0);
            end
            #7.0;
            wr_rsv(3, 50);
          end
        join
        if (ack_at < rise_at) fail("register write held across the reset was acknowledged before the reset ended");
        wait_reset_done();
        cycles(10);
        if (acc.size() == 0) fail("no assignment taken after the reset");
        first = b_acc[acc[0]] - rise_cyc;
        $display("NOTE first assignment after the reset taken on clk edge %0d after rst_n rose", first);
        if (first != 6) fail($sformatf("first assignment taken on edge %0d after rst_n rose, expected 6", first));
        // the beat on the fourth edge meets the partition in reset and is not counted
        beats_in[5]--;
        drops[5]--;
        want_err_part = 32'h1 << 10;
        expect_reg(A_CFG_RSV + 3, 50, "CFG_RSV[3] written across the reset");
        expect_reg(A_BEATS_IN + 5, 1, "BEATS_IN[5]: one beat taken after the reset");
        enable();
        cycles(300);
        @(negedge clk);
        fork
          pin_reset(RST_MIN_NS, 1'b1);
          gen_traffic(30, 16);
        join
        @(posedge reg_clk);
        @(posedge reg_clk);
        rd(A_ID, v);
        if (v !== ct_id()) fail($sformatf("ID read in the first cycle after the reset: %h", v));
        check_reset_regs(1'b1);
        enable();
        finish_checks();
      end
      "reset_min": begin
        // shortest reset of both domains, stepped through a register write
        // the write takes effect when its acknowledge comes after the reset,
        // and an acknowledge before it means the reset has cleared it
        int n_after = 0, n_before = 0;
        bit after;
        bit [31:0] v;
        rst_ports = 1'b1;
        for (int k = 0; k < XFER_CYCLES; k++) begin
          automatic int p = k % 8;
          automatic int val = 9 + k;
          if (k % 4 >= 2) rd(A_ID, v);
          fork
            wr(A_CFG_RSV + p, val);
            begin
              cycles(k);
              #(0.1 * (k % 5));
              pin_reset(RST_MIN_NS, 1'b1);
            end
          join
          after = ack_at > rise_at;
          wait_reset_done();
          if (after) n_after++; else n_before++;
          expect_reg(A_CTRL, 0, "CTRL after the reset");
          expect_reg(A_CFG_RSV + p, after ? val : RSV_DEF,
                     $sformatf("CFG_RSV[%0d] after a reset %0d cycles into a write of %0d", p, k, val));
          expect_reg(A_CFG_RSV + (p + 7) % 8, RSV_DEF, "CFG_RSV written before the reset");
        end
        $display("NOTE %0d writes acknowledged after the reset, %0d before it", n_after, n_before);
        if (n_after < 8 || n_before < 8) fail("the resets did not fall on both sides of the acknowledge");
        p_cl_idle = 5; p_stick = 30; p_asg_idle = 0; dly_extra = 20; ras_mode = 1; ras_p = 70;
        gen_traffic(60, 32);
        enable();
        cycles(300);
        @(negedge clk);
        pin_reset(RST_MIN_NS, 1'b1);
        wait_reset_done();
        check_reset_regs(1'b0);
        gen_traffic(60, 32);
        enable();
        finish_checks();
      end
      "reset_core": begin
        // the core's reset alone
        // reg_clk is held low while rst_n pulses, so that the register domain
        // keeps its state. An odd number of accesses goes first, so that a
        // handshake that counts accesses in toggles would be left at 1.
        bit [31:0] v;
        bit after;
        p_cl_idle = 5; p_stick = 30; p_asg_idle = 0; dly_extra = 20; ras_mode = 0;
        rst_ports = 1'b1;
        gen_traffic(60, 32);
        if (reg_count % 2 == 1) rd(A_ID, v);
        enable();
        cycles(500);
        clock_stop(1'b1);
        @(negedge clk);
        pin_reset(RST_MIN_NS, 1'b1);
        cycles(20);
        reg_clk_on = 1'b1;
        cycles(100);
        check_reset_regs(1'b1);
        for (int k = 0; k < XFER_CYCLES; k++) begin
          automatic int p = k % 8;
          automatic int val = 9 + k;
          if (k % 4 >= 2) rd(A_ID, v);
          fork
            wr(A_CFG_RSV + p, val);
            begin
              cycles(k);
              clock_stop(1'b1);
              @(negedge clk);
              pin_reset(RST_MIN_NS, 1'b1);
              cycles(20);
              reg_clk_on = 1'b1;
            end
          join
          after = ack_at > rise_at;
          wait_reset_done();
          expect_reg(A_CTRL, 0, "CTRL after the core's reset");
          expect_reg(A_CFG_RSV + p, after ? val : RSV_DEF,
                     $sformatf("CFG_RSV[%0d] after the core's reset %0d cycles into a write of %0d", p, k, val));
          wr_rsv(p, RSV_DEF);
        end
        gen_traffic(60, 32);
        enable();
        finish_checks();
      end
      "reset_reg": begin
        // the register domain's reset alone
        // clk is held low while rst_n pulses, so that the core keeps its state,
        // with the host's fields left at a write of 0 to CTRL
        bit [31:0] v;
        p_cl_idle = 5; p_stick = 30; p_asg_idle = 0; dly_extra = 20; ras_mode = 0;
        rst_ports = 1'b1;
        gen_traffic(120, 32);
        if (reg_count % 2 == 1) rd(A_ID, v);
        enable();
        cycles(500);
        clock_stop(1'b0);
        @(negedge reg_clk);
        reg_wr = 1'b1; reg_addr = A_CTRL; reg_wdata = 0;
        pin_reset(RST_MIN_NS, 1'b0);
        repeat (3) @(posedge reg_clk);
        clk_on = 1'b1;
        cycles(50);
        expect_reg(A_CTRL, 1, "CTRL after the register domain's reset alone");
        for (int k = 0; k < XFER_CYCLES; k++) begin
          automatic int p = k % 8;
          automatic int val = 9 + k;
          if (k % 4 >= 2) rd(A_ID, v);
          fork
            wr_rsv(p, val);
            begin
              cycles(k);
              clock_stop(1'b0);
              #0.3;
              pin_reset(RST_MIN_NS, 1'b0);
              repeat (3) @(posedge reg_clk);
              clk_on = 1'b1;
            end
          join
          expect_reg(A_CFG_RSV + p, val, $sformatf("CFG_RSV[%0d] after the register domain's reset %0d cycles into a write", p, k));
        end
        expect_reg(A_CTRL, 1, "CTRL after the register domain's resets");
        finish_checks();
      end
      "reset_ports": begin
        // ports against the reset from its first edge, six resets at different phases
        p_cl_idle = 0; p_stick = 30; p_asg_idle = 0; dly_extra = 16; ras_mode = 0;
        rst_ports = 1'b1;
        for (int i = 0; i < 6; i++) begin
          gen_traffic(40, 24);
          enable();
          cycles(300 + 37 * i);
          #(0.13 * i);
          pin_reset(RST_MIN_NS, 1'b1);
          wait_reset_done();
        end
        gen_traffic(40, 24);
        enable();
        finish_checks();
      end
      "reset_read": t_reset_read();
      default: fail({"unknown test ", test});
    endcase
    if (!failed) $display("BENCH PASS");
    $finish;
  end
endmodule
