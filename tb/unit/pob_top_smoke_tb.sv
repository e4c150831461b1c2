`timescale 1ns/1ps
module pob_top_smoke_tb;
  import pob_pkg::*;

  real period_ns = 1.111;
  localparam real REG_NS = 5.0;
  localparam int  MAXB   = 512;      // batches a run at most

  logic clk = 1'b0, reg_clk = 1'b0, rst_n = 1'b0;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  always #(REG_NS / 2.0) reg_clk = ~reg_clk;

  logic [7:0]     gc_vld;
  logic [DW-1:0]  gc_data [8];
  logic [SBW-1:0] gc_sb   [8];
  logic [1:0]     gc_crd  [8];
  logic           asg_vld, asg_rdy;
  logic [SEQW-1:0] asg_seq;
  logic [CLW-1:0]  asg_cl;
  logic           ras_vld, ras_rdy;
  logic [DW-1:0]  ras_data;
  logic [SBW-1:0] ras_sb;
  logic           reg_req, reg_wr, reg_ack;
  logic [9:0]     reg_addr;
  logic [31:0]    reg_wdata, reg_rdata;
  logic [NC-1:0]  scan_in, scan_out;

  pob_top dut (
    .clk, .reg_clk, .rst_n,
    .gc0_vld(gc_vld[0]), .gc0_data(gc_data[0]), .gc0_sb(gc_sb[0]), .gc0_crd(gc_crd[0]),
    .gc1_vld(gc_vld[1]), .gc1_data(gc_data[1]), .gc1_sb(gc_sb[1]), .gc1_crd(gc_crd[1]),
    .gc2_vld(gc_vld[2]), .gc2_data(gc_data[2]), .gc2_sb(gc_sb[2]), .gc2_crd(gc_crd[2]),
    .gc3_vld(gc_vld[3]), .gc3_data(gc_data[3]), .gc3_sb(gc_sb[3]), .gc3_crd(gc_crd[3]),
    .gc4_vld(gc_vld[4]), .gc4_data(gc_data[4]), .gc4_sb(gc_sb[4]), .gc4_crd(gc_crd[4]),
    .gc5_vld(gc_vld[5]), .gc5_data(gc_data[5]), .gc5_sb(gc_sb[5]), .gc5_crd(gc_crd[5]),
    .gc6_vld(gc_vld[6]), .gc6_data(gc_data[6]), .gc6_sb(gc_sb[6]), .gc6_crd(gc_crd[6]),
    .gc7_vld(gc_vld[7]), .gc7_data(gc_data[7]), .gc7_sb(gc_sb[7]), .gc7_crd(gc_crd[7]),
    .asg_vld, .asg_seq, .asg_cl, .asg_rdy,
    .ras_vld, .ras_data, .ras_sb, .ras_rdy,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .scan_in, .scan_out
  );
  assign scan_in = '0;

  // bookkeeping
  int unsigned cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  int errors = 0;
  task automatic fail(string m);
    errors++;
    $error("SMOKE: %s", m);
  endtask

  // batch table, in assignment order (the expected output order)
  int          n_b = 0;                       // batches given to the distributor
  logic [SEQW-1:0] b_seq [MAXB];
  int          b_cl  [MAXB];
  int          b_len [MAXB];
  int unsigned b_acc [MAXB];                  // cycle of the transfer on asg_*
  int unsigned b_first [MAXB], b_eob [MAXB];  // cycles of first and EOB beat on ras_*
  bit          b_done [MAXB];                 // EOB sent by the cluster

  function automatic logic [DW-1:0] beat_data(logic [SEQW-1:0] s, int k, int c);
    return {8{s, 10'(k), 3'(c), 5'h15}};
  endfunction
  function automatic logic [SBW-1:0] beat_sb(logic [SEQW-1:0] s, int k, int len);
    return {1'(k == len - 1), 1'(k % 4 == 3 || k == len - 1), s};
  endfunction

  // distributor
  int  pend [$];                  // batch indices to assign
  int  n_acc = 0;
  int  asg_gap_pct = 20;
  int  rdy_low_cycles = 0;        // cycles with asg_vld 1 and asg_rdy 0
  int  cq [8][$];                 // each cluster's batches, in order
  always @(posedge clk) begin
    if (!rst_n) begin
      asg_vld <= 1'b0;
    end else begin
      if (asg_vld && asg_rdy) begin
        b_acc[pend[0]] = cyc;
        cq[b_cl[pend[0]]].push_back(pend[0]);
        void'(pend.pop_front());
        n_acc++;
      end
      if (asg_vld && !asg_rdy) rdy_low_cycles++;
      if (pend.size() > 0 && ($urandom % 100) >= asg_gap_pct) begin
        asg_vld <= 1'b1;
        asg_seq <= b_seq[pend[0]];
        asg_cl  <= 3'(b_cl[pend[0]]);
      end else begin
        asg_vld <= 1'b0;
        asg_seq <= 'x;
        asg_cl  <= 'x;
      end
    end
  end

  // clusters
  bit [7:0] cl_hold = '0;         // a held cluster sends nothing
  int cl_sent [8];                // beats sent
  for (genvar c = 0; c < 8; c++) begin : g_cl
    int cr = 0;                   // reserved credits held
    int k  = 0;                   // next beat of the current batch
    always @(posedge clk) begin
      int cr_now;
      int b;
      if (!rst_n) begin
        gc_vld[c] <= 1'b0;
        cr = 0;
        k  = 0;
      end else begin
        cr_now = cr + int'(gc_crd[c][1]);
        gc_vld[c]  <= 1'b0;
        gc_data[c] <= 'x;
        gc_sb[c]   <= 'x;
        if (cq[c].size() > 0 && !cl_hold[c] && cr_now > 0 && ($urandom % 100) < 85) begin
          b = cq[c][0];
          if (cyc >= b_acc[b] + 16) begin
            gc_vld[c]  <= 1'b1;
            gc_data[c] <= beat_data(b_seq[b], k, c);
            gc_sb[c]   <= beat_sb(b_seq[b], k, b_len[b]);
            cr_now--;
            cl_sent[c]++;
            k++;
            if (k == b_len[b]) begin
              b_done[b] = 1'b1;
              k = 0;
              void'(cq[c].pop_front());
            end
          end
        end
        cr = cr_now;
        if (cr > CRD_RSV) fail($sformatf("cluster %0d holds %0d reserved credits", c, cr));
      end
    end
  end

  // raster output
  int  ras_mode = 0;              // 0: random ready, 1: held low, 2: held high
  int  n_out = 0;                 // batches delivered
  int  kout = 0;                  // next beat of the head batch
  int  beats_out = 0, stalls = 0;
  int  batches_of [8];
  always @(posedge clk) begin
    int b;
    if (!rst_n) begin
      ras_rdy <= 1'b0;
    end else begin
      if (ras_vld && !ras_rdy) stalls++;
      if (ras_vld && ras_rdy) begin
        beats_out++;
        if (n_out >= n_b) fail("beat with no batch expected");
        else begin
          b = n_out;
          if (kout == 0) b_first[b] = cyc;
          if (ras_sb !== beat_sb(b_seq[b], kout, b_len[b]) ||
              ras_data !== beat_data(b_seq[b], kout, b_cl[b]))
            fail($sformatf("batch %0d (seq %0d) beat %0d: sb %h data %h", b, b_seq[b], kout, ras_sb, ras_data[31:0]));
          kout++;
          if (kout == b_len[b]) begin
            b_eob[b] = cyc;
            batches_of[b_cl[b]]++;
            kout = 0;
            n_out++;
          end
        end
      end
      case (ras_mode)
        0:       ras_rdy <= ($urandom % 100) < 70;
        1:       ras_rdy <= 1'b0;
        default: ras_rdy <= 1'b1;
      endcase
    end
  end

  // register port
  task automatic reg_acc(input bit wr, input int addr, input logic [31:0] wd, output logic [31:0] rd);
    int n;
    @(posedge reg_clk);
    reg_req <= 1'b1; reg_wr <= wr; reg_addr <= 10'(addr); reg_wdata <= wd;
    n = 0;
    do begin @(posedge reg_clk); n++; end while (!reg_ack && n < 100);
    if (!reg_ack) fail($sformatf("register access to %h has no acknowledge", addr));
    rd = reg_rdata;
    reg_req <= 1'b0; reg_wr <= 1'bx; reg_addr <= 'x; reg_wdata <= 'x;
    n = 0;
    do begin @(posedge reg_clk); n++; end while (reg_ack && n < 100);
  endtask
  task automatic reg_wr32(int addr, logic [31:0] wd);
    logic [31:0] d;
    reg_acc(1'b1, addr, wd, d);
  endtask
  task automatic reg_expect(int addr, logic [31:0] exp, string what);
    logic [31:0] d;
    reg_acc(1'b0, addr, 'x, d);
    if (d !== exp) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, d, exp));
    else $display("SMOKE reg %03h = %08h (%s)", addr, d, what);
  endtask

  // stimulus helpers
  logic [SEQW-1:0] next_seq = 14'd16300;     // runs across the wrap at 2^14
  task automatic add_batch(int cl, int len);
    b_seq[n_b] = next_seq; b_cl[n_b] = cl; b_len[n_b] = len;
    next_seq++;
    pend.push_back(n_b);
    n_b++;
  endtask
  task automatic wait_out(int n, int limit, string what);
    int t;
    t = 0;
    while (n_out < n && t < limit) begin @(posedge clk); t++; end
    if (n_out < n) fail($sformatf("%s: %0d of %0d batches out after %0d cycles", what, n_out, n, limit));
  endtask

  // figures
  int  handoff_max = 0;
  real stream_min = 1.0e9;
  task automatic measure(int from, int to);
    real g;
    for (int b = from; b < to; b++) begin
      g = 256.0 * b_len[b] / ((b_eob[b] - b_first[b] + 1) * period_ns);
      if (b_len[b] > 1 && g < stream_min) stream_min = g;
      if (b > from && b_first[b] - b_eob[b-1] > handoff_max) handoff_max = b_first[b] - b_eob[b-1];
    end
  endtask

  // the run
  initial begin : main
    int seed, a0, b0, nb, sum;
    logic [31:0] d;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    reg_req = 1'b0; reg_wr = 1'b0; reg_addr = '0; reg_wdata = '0;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // register port across the crossing
    reg_expect(10'h001, 32'h0B0B_0001, "ID");
    reg_expect(10'h000, 32'd0, "CTRL after reset");
    reg_expect(10'h00B, 32'd32, "CFG_RSV[3] after reset");
    reg_wr32(10'h00B, 32'd4);    reg_expect(10'h00B, 32'd8,  "CFG_RSV[3] written 4");
    reg_wr32(10'h00B, 32'd200);  reg_expect(10'h00B, 32'd96, "CFG_RSV[3] written 200");
    reg_wr32(10'h00B, 32'd40);   reg_expect(10'h00B, 32'd40, "CFG_RSV[3] written 40");
    reg_wr32(10'h3FF, 32'hFFFF_FFFF); reg_expect(10'h3FF, 32'd0, "unmapped");
    reg_expect(10'h00C, 32'd32, "CFG_RSV[4] untouched");
    reg_wr32(10'h000, 32'd1);    reg_expect(10'h000, 32'd1, "CTRL.en set");

    // A: random clusters and lengths, random ready
    ras_mode = 0;
    a0 = n_b;
    for (int i = 0; i < 60; i++) add_batch($urandom % 8, 1 + $urandom % 20);
    wait_out(n_b, 20000, "random phase");
    $display("SMOKE phase A: %0d batches in order, %0d stall cycles so far", n_b - a0, stalls);

    // B: batches stored first, then ras_rdy high: handoff and stream figures
    ras_mode = 1;
    b0 = n_b;
    add_batch(0, 24); add_batch(7, 12); add_batch(3, 5); add_batch(4, 16); add_batch(4, 3);
    add_batch(1, 20); add_batch(6, 1);  add_batch(2, 9); add_batch(5, 24); add_batch(0, 7);
    wait (n_acc == n_b);
    for (int t = 0; t < 2000; t++) begin
      sum = 0;
      for (int b = b0; b < n_b; b++) sum += int'(b_done[b]);
      if (sum == n_b - b0) break;
      @(posedge clk);
    end
    repeat (40) @(posedge clk);
    @(negedge clk) ras_mode = 2;
    wait_out(n_b, 5000, "stored phase");
    measure(b0, n_b);
    $display("SMOKE phase B: batches %0d to %0d out, handoff at most %0d cycles", b0, n_b - 1, handoff_max);

    // C: one cluster held: asg_rdy falls with NB-2 open batches of it
    ras_mode = 0;
    asg_gap_pct = 0;
    a0 = n_b;
    cl_hold[5] = 1'b1;
    for (int i = 0; i < NB + 4; i++) add_batch(5, 2);
    rdy_low_cycles = 0;
    repeat (300) @(posedge clk);
    nb = n_acc - a0;
    if (nb != NB - 2) fail($sformatf("cluster 5 held: %0d assignments accepted, expected NB-2 = %0d", nb, NB - 2));
    if (rdy_low_cycles < 200) fail($sformatf("asg_rdy low only %0d cycles", rdy_low_cycles));
    $display("SMOKE phase C: %0d accepted for the held cluster, asg_rdy low %0d cycles", nb, rdy_low_cycles);
    cl_hold[5] = 1'b0;
    asg_gap_pct = 20;
    wait_out(n_b, 20000, "held-cluster phase");

    // D: a gap in the seq: ERR_TOP.seq_gap, batches still in order
    reg_expect(10'h002, 32'd0, "ERR_TOP before the gap");
    add_batch(2, 4);
    next_seq = next_seq + 14'd3;
    add_batch(6, 4); add_batch(1, 3);
    wait_out(n_b, 5000, "gap phase");
    reg_expect(10'h002, 32'd1, "ERR_TOP after the gap");
    reg_wr32(10'h002, 32'd1);
    reg_expect(10'h002, 32'd0, "ERR_TOP cleared (W1C)");

    // counters
    repeat (10) @(posedge clk);
    reg_expect(10'h020, 32'(beats_out), "BEATS_OUT");
    reg_expect(10'h021, 32'(stalls), "STALL_CYCLES");
    for (int p = 0; p < 8; p++) begin
      reg_expect(10'h010 + p, 32'(cl_sent[p]), $sformatf("BEATS_IN[%0d]", p));
      reg_expect(10'h018 + p, 32'(batches_of[p]), $sformatf("BATCHES_OUT[%0d]", p));
      reg_expect(10'h028 + p, 32'd0, $sformatf("DISCARDS[%0d]", p));
    end
    reg_expect(10'h003, 32'd0, "ERR_PART");

    if (n_out != n_b) fail($sformatf("%0d of %0d batches out", n_out, n_b));
    $display("SMOKE %0d batches, %0d beats out in order, %0d stall cycles", n_out, beats_out, stalls);
    $display("FIGURE handoff_cycles %0d", handoff_max);
    $display("FIGURE stream_gbps %0.1f", stream_min);
    if (handoff_max > 8) fail("handoff_cycles above 8");
    if (stream_min < 230.0) fail("stream_gbps below 230");
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(400000.0);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end
endmodule
