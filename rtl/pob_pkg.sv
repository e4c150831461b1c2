package pob_pkg;
  parameter int NB      = 48;            // open batches per cluster (16 to 48)
  parameter int SEQW    = 14;            // sequence-number bits
  parameter int DW      = 256;           // data bits a beat
  parameter int SBW     = 16;            // sideband {eob, eop, seq}
  parameter int BEATW   = DW + SBW;      // 272
  parameter int NPART   = 8;             // partitions and clusters
  parameter int CLW     = 3;             // cluster-id bits
  parameter int NBLK    = 128;           // 4-beat blocks a partition
  parameter int BLKW    = 7;             // block-number bits
  parameter int RSVW    = 7;             // cfg_rsv bits
  parameter int RSV_DEF = 32;            // reset value of cfg_rsv
  parameter int RSV_MIN = 8;             // least cfg_rsv
  parameter int RSV_MAX = 96;            // largest cfg_rsv
  parameter int CRD_RSV = 16;            // reserved credits kept outstanding
  parameter int CRD_GEN = 16;            // most general credits outstanding
  parameter int FIFO_DEPTH = 128;        // assignment FIFO entries
  parameter int S       = 4;             // scan chains a partition (DR-9)
  parameter int NT      = 8;             // top chains, 7 on clk and 1 on reg_clk
  parameter int NC      = NPART*S + NT;  // scan ports of the top
endpackage
