`timescale 1ns/1ps
module pob_top_fourstate_tb;
  import pob_pkg::*;

  // shortest reset of both domains
  localparam real RST_NS = 20.0;

  logic clk = 1'b0, reg_clk = 1'b0, rst_n = 1'b0;
  always #0.5555 clk = ~clk;
  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  logic [7:0]    gc_vld = '0;
  logic [255:0]  gc_data [8];
  logic [15:0]   gc_sb [8];
  wire  [1:0]    gc_crd [8];
  logic          asg_vld = 1'b0;
  logic [13:0]   asg_seq = '0;
  logic [2:0]    asg_cl = '0;
  wire           asg_rdy, ras_vld, reg_ack;
  wire  [255:0]  ras_data;
  wire  [15:0]   ras_sb;
  logic          ras_rdy = 1'b1;
  logic          reg_req = 1'b0, reg_wr = 1'b0;
  logic [9:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  wire  [31:0]   reg_rdata;
  wire  [NC-1:0] scan_out;

  initial for (int c = 0; c < 8; c++) begin gc_data[c] = '0; gc_sb[c] = '0; end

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
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  int errors = 0, cyc = 0;
  bit checking = 1'b0;

  task automatic unknown(input string name, input logic [255:0] value, input int bits);
    for (int i = 0; i < bits; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (errors < 20) $display("FOURSTATE unknown: %s bit %0d at cycle %0d (%0t)", name, i, cyc, $realtime);
        errors++;
        return;
      end
  endtask

  // control outputs of the top and of every partition, each clk cycle
  logic [7:0] p_drn_vld, p_sts_beat, p_sts_drop, p_sts_trunc;
  assign p_drn_vld   = {dut.u_part7.drn_vld, dut.u_part6.drn_vld, dut.u_part5.drn_vld, dut.u_part4.drn_vld,
                        dut.u_part3.drn_vld, dut.u_part2.drn_vld, dut.u_part1.drn_vld, dut.u_part0.drn_vld};
  assign p_sts_beat  = {dut.u_part7.sts_beat, dut.u_part6.sts_beat, dut.u_part5.sts_beat, dut.u_part4.sts_beat,
                        dut.u_part3.sts_beat, dut.u_part2.sts_beat, dut.u_part1.sts_beat, dut.u_part0.sts_beat};
  assign p_sts_drop  = {dut.u_part7.sts_drop, dut.u_part6.sts_drop, dut.u_part5.sts_drop, dut.u_part4.sts_drop,
                        dut.u_part3.sts_drop, dut.u_part2.sts_drop, dut.u_part1.sts_drop, dut.u_part0.sts_drop};
  assign p_sts_trunc = {dut.u_part7.sts_trunc, dut.u_part6.sts_trunc, dut.u_part5.sts_trunc, dut.u_part4.sts_trunc,
                        dut.u_part3.sts_trunc, dut.u_part2.sts_trunc, dut.u_part1.sts_trunc, dut.u_part0.sts_trunc};

  always @(posedge clk) begin
    cyc++;
    if (checking) begin
      for (int c = 0; c < 8; c++) unknown($sformatf("gc%0d_crd", c), 256'(gc_crd[c]), 2);
      unknown("asg_rdy", 256'(asg_rdy), 1);
      unknown("ras_vld", 256'(ras_vld), 1);
      if (ras_vld === 1'b1) unknown("ras_sb", 256'(ras_sb), 16);
      unknown("scan_out", 256'(scan_out), NC);
      unknown("partition drn_vld", 256'(p_drn_vld), 8);
      unknown("partition sts_beat", 256'(p_sts_beat), 8);
      unknown("partition sts_drop", 256'(p_sts_drop), 8);
      unknown("partition sts_trunc", 256'(p_sts_trunc), 8);
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      unknown("reg_ack", 256'(reg_ack), 1);
      unknown("reg_rdata", 256'(reg_rdata), 32);
    end
  end

  // register host
  task automatic reg_access(input bit write, input int addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int t = 0;
    @(negedge reg_clk);
    reg_wr = write; reg_addr = addr[9:0]; reg_wdata = wdata; reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      if (++t > 100) begin $display("FOURSTATE FAIL: no reg_ack at address %h", addr); $finish; end
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(posedge reg_clk);
  endtask

  // one batch from cluster 2, sent on reserved credits
  int credits = 0, sent = 0, beats_out = 0, send_from = 1 << 30;
  localparam int SEQ = 77, LEN = 6;
  always @(posedge clk) begin
    gc_vld[2] <= 1'b0;
    if (checking) begin
      if (gc_crd[2][1] === 1'b1) credits++;
      if (asg_vld && asg_rdy) begin
        asg_vld <= 1'b0;
        send_from = cyc + 16;
      end
      if (sent < LEN && credits > 0 && cyc >= send_from) begin
        gc_vld[2] <= 1'b1;
        gc_data[2] <= {8{32'(sent)}};
        gc_sb[2] <= {sent == LEN - 1, sent == LEN - 1, 14'(SEQ)};
        credits--;
        sent++;
      end
      if (ras_vld === 1'b1 && ras_rdy) beats_out++;
    end
  end

  initial begin
    bit [31:0] v;
    #(RST_NS + 0.3);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (40) @(posedge clk);
    reg_access(1'b1, 'h000, 1, v);
    @(negedge clk);
    asg_seq = SEQ; asg_cl = 3'd2; asg_vld = 1'b1;
    repeat (300) @(posedge clk);
    for (int a = 0; a < 'h30; a++) begin
      reg_access(1'b0, a, 0, v);
      if (^v === 1'bx) begin $display("FOURSTATE unknown: register %h reads %h", a, v); errors++; end
    end
    if (beats_out != LEN) begin
      $display("FOURSTATE FAIL: %0d of %0d beats out", beats_out, LEN);
      errors++;
    end
    if (errors == 0) $display("FOURSTATE PASS: no unknown control output in %0d cycles after a %0.1f ns reset", cyc, RST_NS);
    else $display("FOURSTATE FAIL: %0d unknown outputs", errors);
    $finish;
  end
endmodule
