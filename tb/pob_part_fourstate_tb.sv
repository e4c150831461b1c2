`timescale 1ns/1ps
module pob_part_fourstate_tb;
  import pob_pkg::*;

  // the outputs are checked from the second edge after reset, because the
  // partition retimes rst_n once
  localparam int RST_CYCLES = 2;
  localparam int SEQ = 300, LEN = 9;

  logic clk = 1'b0, rst_n = 1'b0;
  always #0.5555 clk = ~clk;

  logic            gc_vld = 1'b0, ann_vld = 1'b0, gnt_vld = 1'b0, drn_stop = 1'b0, cfg_en = 1'b0;
  logic [DW-1:0]   gc_data = '0;
  logic [SBW-1:0]  gc_sb = '0;
  logic [SEQW-1:0] ann_seq = '0, gnt_seq = '0;
  logic [RSVW-1:0] cfg_rsv = 7'(RSV_DEF);
  wire  [1:0]      gc_crd;
  wire             drn_vld, sts_beat, sts_drop, sts_trunc;
  wire  [DW-1:0]   drn_data;
  wire  [SBW-1:0]  drn_sb;
  wire  [S-1:0]    scan_out;

  pob_part dut (
    .clk, .rst_n, .scan_en(1'b0), .scan_in('0), .scan_out,
    .gc_vld, .gc_data, .gc_sb, .gc_crd,
    .ann_vld, .ann_seq, .gnt_vld, .gnt_seq,
    .drn_vld, .drn_data, .drn_sb, .drn_stop,
    .cfg_en, .cfg_rsv, .sts_beat, .sts_drop, .sts_trunc
  );

  int errors = 0, cyc = 0;
  bit checking = 1'b0;

  task automatic unknown(input string name, input logic [63:0] value, input int bits);
    for (int i = 0; i < bits; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (errors < 20) $display("FOURSTATE unknown: %s bit %0d at cycle %0d (%0t)", name, i, cyc, $realtime);
        errors++;
        return;
      end
  endtask

  always @(posedge clk) begin
    cyc++;
    if (checking) begin
      unknown("gc_crd", 64'(gc_crd), 2);
      unknown("drn_vld", 64'(drn_vld), 1);
      unknown("sts_beat", 64'(sts_beat), 1);
      unknown("sts_drop", 64'(sts_drop), 1);
      unknown("sts_trunc", 64'(sts_trunc), 1);
      unknown("scan_out", 64'(scan_out), S);
      if (drn_vld === 1'b1) unknown("drn_sb", 64'(drn_sb), SBW);
    end
  end

  // cluster and top: one batch on reserved credits, a beat with no open seq,
  // the grant once the batch is whole
  int credits = 0, sent = 0, beats_out = 0, drops = 0;
  always @(posedge clk) begin
    gc_vld <= 1'b0;
    if (checking) begin
      if (gc_crd[1] === 1'b1) credits++;
      if (sts_drop === 1'b1) drops++;
      if (drn_vld === 1'b1) beats_out++;
      if (cyc > 40 && sent < LEN && credits > 0) begin
        gc_vld <= 1'b1;
        gc_data <= {8{32'(sent)}};
        gc_sb <= {sent == LEN - 1, 1'b0, 14'(SEQ)};
        credits--;
        sent++;
      end else if (sent == LEN && credits > 0) begin
        gc_vld <= 1'b1;
        gc_sb <= {2'b10, 14'(SEQ + 1)};
        credits--;
        sent++;
      end
    end
  end

  initial begin
    repeat (RST_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    repeat (3) @(negedge clk);
    cfg_en = 1'b1;
    ann_vld = 1'b1; ann_seq = SEQ;
    @(negedge clk);
    ann_vld = 1'b0;
    while (sent <= LEN) @(negedge clk);
    repeat (10) @(negedge clk);
    gnt_vld = 1'b1; gnt_seq = SEQ;
    @(negedge clk);
    gnt_vld = 1'b0;
    repeat (60) @(negedge clk);
    drn_stop = 1'b1;
    repeat (4) @(negedge clk);
    if (beats_out != LEN || drops != 1) begin
      $display("FOURSTATE FAIL: %0d of %0d beats out, %0d of 1 drop", beats_out, LEN, drops);
      errors++;
    end
    if (errors == 0) $display("FOURSTATE PASS: no unknown control output in %0d cycles after a %0d-cycle reset", cyc, RST_CYCLES);
    else $display("FOURSTATE FAIL: %0d unknown outputs", errors);
    $finish;
  end
endmodule
