`timescale 1ns/1ps
module scan_flush_tb;
  import pob_pkg::*;
`ifdef POB_TOP
  localparam int N = NC;
`else
  localparam int N = S;
`endif
  localparam realtime HALF = 5.0ns;   // shift period 10 ns
  localparam int MAXLEN = 5000;       // bounds the run

  logic clk = 1'b0, reg_clk = 1'b0;
  logic scan_en = 1'b1, rst_n = 1'b1;
  logic [N-1:0] scan_in = '0;
  wire  [N-1:0] scan_out;

`ifdef POB_TOP
  pob_top dut (.clk, .reg_clk, .rst_n, .scan_en, .scan_in, .scan_out);
`else
  pob_part dut (.clk, .rst_n, .scan_en, .scan_in, .scan_out);
`endif

  // shift clocks
  // the functional inputs are left open, because in shift every flop takes SI
  // and every clock gate is open
  always #HALF clk = ~clk;
  always #HALF reg_clk = ~reg_clk;

  int exp_len [N];
  int exp_par [N];
  bit got [N];
  bit [N-1:0] sin_h [];
  bit [N-1:0] sout_h [];

  // flush, then a walking one staggered by chain, so that a chain fed from
  // another chain's input comes out late, then 0011 from phase k
  function automatic bit stim(int k, int c, int w, int c2);
    if (c < w) return 1'b0;
    if (c < c2) return (c == w + k % 16);
    return ((c + k) % 4) >= 2;          // 0011 repeated, phase k
  endfunction

  initial begin : run
    string file, mark;
    int fd, k, l, p, nerr, maxlen, w, c2, t, cin, cd, len, par, mism, first_bad;
    nerr = 0;
    if (!$value$plusargs("expect=%s", file)) $fatal(1, "no +expect=FILE");
    fd = $fopen(file, "r");
    if (fd == 0) $fatal(1, "cannot read %s", file);
    while ($fscanf(fd, "%d %d %d", k, l, p) == 3) begin
      if (k < 0 || k >= N) $fatal(1, "%s: chain %0d outside 0..%0d", file, k, N - 1);
      exp_len[k] = l; exp_par[k] = p; got[k] = 1'b1;
    end
    $fclose(fd);
    maxlen = 0;
    for (int i = 0; i < N; i++) begin
      if (!got[i] || exp_len[i] <= 0) begin
        $display("FAIL chain %0d: no expected length in %s", i, file); nerr++;
      end else if (exp_len[i] > maxlen) maxlen = exp_len[i];
    end
    if (maxlen == 0 || maxlen > MAXLEN) $fatal(1, "expected lengths out of range (longest %0d)", maxlen);
    w  = maxlen + 16;
    c2 = 2 * w + 32;
    t  = c2 + 2 * w;
    sin_h  = new[t];
    sout_h = new[t];

    // shift
    for (int c = 0; c < t; c++) begin
      for (int i = 0; i < N; i++) sin_h[c][i] = stim(i, c, w, c2);
      scan_in = sin_h[c];
      @(posedge clk);
      @(negedge clk);
      sout_h[c] = scan_out;
    end

    for (int i = 0; i < N; i++) begin
      if (!got[i]) continue;
      par = sout_h[w - 1][i];
      cin = w + i % 16;
      cd = -1;
      for (int c = w; c < c2; c++) if (sout_h[c][i] != par) begin cd = c; break; end
      if (cd < 0) begin
        $display("FAIL chain %0d: the walking one never came out (chain cut, stuck or longer than %0d)",
                 i, c2 - cin);
        nerr++;
        continue;
      end
      len = cd - cin + 1;
      mism = 0; first_bad = -1;
      if (len >= 1) for (int c = len - 1; c < t; c++)
        if (sout_h[c][i] != (sin_h[c - len + 1][i] ^ par[0])) begin
          mism++; if (first_bad < 0) first_bad = c;
        end
      mark = (len == exp_len[i] && par == exp_par[i] && mism == 0) ? "" : "  FAIL";
      $display("CHAIN %0d length %0d (flow %0d) parity %0d (netlist %0d) mismatches %0d%s",
               i, len, exp_len[i], par, exp_par[i], mism, mark);
      if (len != exp_len[i]) begin
        $display("FAIL chain %0d: %0d flops between scan_in and scan_out, the flow reports %0d", i, len, exp_len[i]);
        nerr++;
      end
      if (par != exp_par[i]) begin
        $display("FAIL chain %0d: parity %0d, the netlist gives %0d", i, par, exp_par[i]);
        nerr++;
      end
      if (mism != 0) begin
        $display("FAIL chain %0d: %0d cycles differ from the input %0d cycles before, first at cycle %0d",
                 i, mism, len - 1, first_bad);
        nerr++;
      end
    end
    $display("FLUSH chains %0d cycles %0d shift_period_ns 10", N, t);
    if (nerr != 0) begin
      $display("BENCH FAIL: %0d faults", nerr);
      $fatal(1, "scan flush failed");
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
