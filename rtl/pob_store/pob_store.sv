module pob_store import pob_pkg::*; (
  input  logic          clk,
  input  logic          rst,
  // read (drain)
  input  logic          rd_fire,
  input  logic          rd_bank,
  input  logic [7:0]    rd_row,
  input  logic          rp_bank,     // bank of last cycle's read
  output logic [DW-1:0] rd_data,
  // write (write stage W1)
  input  logic          wr_en,
  input  logic          wr_bank,
  input  logic [7:0]    wr_row,
  input  logic [DW-1:0] wr_data,
  // macro pins
  output logic [7:0]    b0_addr,
  output logic          b0_ce,
  output logic          b0_we,
  output logic [7:0]    b1_addr,
  output logic          b1_ce,
  output logic          b1_we,
  output logic [127:0]  wd_lo,
  output logic [127:0]  wd_hi,
  input  logic [127:0]  b0_lo_rd,
  input  logic [127:0]  b0_hi_rd,
  input  logic [127:0]  b1_lo_rd,
  input  logic [127:0]  b1_hi_rd
);

  logic r0, r1, w0, w1;
  assign r0 = rd_fire & ~rd_bank;
  assign r1 = rd_fire &  rd_bank;
  assign w0 = wr_en & ~wr_bank;
  assign w1 = wr_en &  wr_bank;

  assign b0_ce   = r0 | w0;
  assign b1_ce   = r1 | w1;
  assign b0_we   = w0;
  assign b1_we   = w1;
  assign b0_addr = r0 ? rd_row : wr_row;
  assign b1_addr = r1 ? rd_row : wr_row;
  // both banks share the write data, and only the written bank has we_in set
  assign wd_lo   = wr_data[127:0];
  assign wd_hi   = wr_data[255:128];

  assign rd_data = rp_bank ? {b1_hi_rd, b1_lo_rd} : {b0_hi_rd, b0_lo_rd};

  // assertions
  // the assertions wait for chk_q, a 16-bit pattern loaded in reset, because
  // one flag bit can start at 1 in gate-level runs from a random state
  logic [15:0] chk_q;
  always_ff @(posedge clk) if (rst) chk_q <= 16'hA5C3;
  wire chk = (chk_q == 16'hA5C3);
  // one access a bank (DR-1)
  a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || chk !== 1'b1)
    !(r0 && w0) && !(r1 && w1))
    else $error("pob_store: read and write in one bank in one cycle");

endmodule
