module pob_regs
  import pob_pkg::*;
(
  // register port, reg_clk domain
  input  logic                  reg_clk,
  input  logic                  rst_r,        // reg_clk reset, synchronous, high active
  input  logic                  reg_req,
  input  logic                  reg_wr,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  // core domain
  input  logic                  clk,
  input  logic                  rst,          // core reset, synchronous, high active
  input  logic                  scan_en,
  output logic                  cfg_en,
  output logic [NPART-1:0][RSVW-1:0] cfg_rsv,
  // events, one-cycle pulses
  input  logic                  ev_seq_gap,
  input  logic [NPART-1:0]      ev_beat_in,
  input  logic [NPART-1:0]      ev_drop,
  input  logic [NPART-1:0]      ev_trunc,
  input  logic [NPART-1:0]      ev_batch_out,
  input  logic                  ev_beat_out,
  input  logic                  ev_stall
);
  localparam logic [31:0] ID_VAL = 32'h0B0B_0001;   // block id, base revision

  // reg_clk side
  // busy is the request level and req_seen the acknowledge level of a
  // four-phase handshake. The request fields stay stable from before busy
  // rises until the acknowledge, so the core reads them without a
  // synchronizer.
  logic        busy;        // a request is out, its acknowledge not back
  logic        start;
  logic        ack_s2;
  logic        ack_evt;
  logic        f_wr;
  logic [9:0]  f_addr;
  logic [31:0] f_wdata;
  logic [31:0] rd_hold;     // clk register, read here only after the acknowledge
  logic        req_seen;    // clk register, synchronised here

  // a new request waits until the last acknowledge has fallen
  assign start   = reg_req && !busy && !reg_ack && !ack_s2;
  assign ack_evt = busy && ack_s2;

  logic f_gclk, r_gclk;
  pob_cg u_cg_f (.clk(reg_clk), .en(start),   .rst(rst_r), .scan_en, .gclk(f_gclk));
  pob_cg u_cg_r (.clk(reg_clk), .en(ack_evt), .rst(rst_r), .scan_en, .gclk(r_gclk));

  always_ff @(posedge f_gclk) begin
    f_wr    <= reg_wr;
    f_addr  <= reg_addr;
    f_wdata <= reg_wdata;
  end

  always_ff @(posedge r_gclk) begin
    if (rst_r) reg_rdata <= '0;
    else       reg_rdata <= rd_hold;
  end

  pob_sync u_sync_ack (.clk(reg_clk), .d(req_seen), .q(ack_s2));

  always_ff @(posedge reg_clk) begin
    if (rst_r) begin
      busy     <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      if (start) begin
        busy    <= 1'b1;
      end else if (ack_evt) begin
        busy    <= 1'b0;
      end
      if (ack_evt)                 reg_ack <= 1'b1;
      else if (reg_ack && !reg_req) reg_ack <= 1'b0;
    end
  end

  // clk side
  // a core reset clears req_seen, so that a request still held is served
  // again after it
  logic req_s2;
  logic acc;                 // the access happens this cycle
  logic wr;

  assign acc = req_s2 && !req_seen;
  assign wr  = acc && f_wr;

  pob_sync u_sync_req (.clk, .d(busy), .q(req_s2));

  always_ff @(posedge clk) begin
    if (rst) req_seen <= 1'b0;
    else     req_seen <= req_s2;
  end

  // decode
  logic w_ctrl, w_err_top, w_err_part;
  logic [NPART-1:0] w_rsv;
  assign w_ctrl     = wr && (f_addr == 10'h000);
  assign w_err_top  = wr && (f_addr == 10'h002);
  assign w_err_part = wr && (f_addr == 10'h003);
  for (genvar p = 0; p < NPART; p++) begin : g_wdec
    assign w_rsv[p] = wr && (f_addr == 10'(8 + p));
  end

  // CTRL, CFG_RSV
  // CFG_RSV is clamped to 8 to 96 on the whole written word
  logic [RSVW-1:0] rsv_w;
  assign rsv_w = (f_wdata < 32'(RSV_MIN)) ? RSVW'(RSV_MIN) :
                 (f_wdata > 32'(RSV_MAX)) ? RSVW'(RSV_MAX) : f_wdata[RSVW-1:0];

  logic cfg_gclk;
  pob_cg u_cg_cfg (.clk, .en(w_ctrl || (|w_rsv)), .rst, .scan_en, .gclk(cfg_gclk));
  always_ff @(posedge cfg_gclk) begin
    if (rst) begin
      cfg_en <= 1'b0;
      for (int p = 0; p < NPART; p++) cfg_rsv[p] <= RSVW'(RSV_DEF);
    end else begin
      if (w_ctrl) cfg_en <= f_wdata[0];
      for (int p = 0; p < NPART; p++) if (w_rsv[p]) cfg_rsv[p] <= rsv_w;
    end
  end

  // sticky errors
  // an event wins over a clear in the same cycle
  logic                 err_seq_gap;
  logic [2*NPART-1:0]   err_part, err_ev;
  for (genvar p = 0; p < NPART; p++) begin : g_errev
    assign err_ev[2*p]   = ev_drop[p];
    assign err_ev[2*p+1] = ev_trunc[p];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_seq_gap <= 1'b0;
      err_part    <= '0;
    end else begin
      err_seq_gap <= ev_seq_gap || (err_seq_gap && !(w_err_top && f_wdata[0]));
      err_part    <= err_ev | (err_part & ~(w_err_part ? f_wdata[2*NPART-1:0] : '0));
    end
  end

  // counters
  logic [31:0] beats_in    [NPART];
  logic [31:0] batches_out [NPART];
  logic [31:0] discards    [NPART];
  logic [31:0] beats_out, stall_cycles;

  for (genvar p = 0; p < NPART; p++) begin : g_cnt
    logic g_bi, g_bo, g_dc;
    pob_cg u_cg_bi (.clk, .en(ev_beat_in[p]),               .rst, .scan_en, .gclk(g_bi));
    pob_cg u_cg_bo (.clk, .en(ev_batch_out[p]),             .rst, .scan_en, .gclk(g_bo));
    pob_cg u_cg_dc (.clk, .en(ev_drop[p] || ev_trunc[p]),   .rst, .scan_en, .gclk(g_dc));
    logic [31:0] bi, bo, dc;
    always_ff @(posedge g_bi) bi <= rst ? '0 : bi + 32'd1;
    always_ff @(posedge g_bo) bo <= rst ? '0 : bo + 32'd1;
    always_ff @(posedge g_dc) dc <= rst ? '0 : dc + 32'(ev_drop[p]) + 32'(ev_trunc[p]);
    assign beats_in[p]    = bi;
    assign batches_out[p] = bo;
    assign discards[p]    = dc;
  end

  logic g_out, g_stall;
  pob_cg u_cg_out   (.clk, .en(ev_beat_out), .rst, .scan_en, .gclk(g_out));
  pob_cg u_cg_stall (.clk, .en(ev_stall),    .rst, .scan_en, .gclk(g_stall));
  always_ff @(posedge g_out)   beats_out    <= rst ? '0 : beats_out + 32'd1;
  always_ff @(posedge g_stall) stall_cycles <= rst ? '0 : stall_cycles + 32'd1;

  // read
  logic [31:0] rd;
  always_comb begin
    rd = '0;
    casez (f_addr)
      10'h000: rd = {31'd0, cfg_en};
      10'h001: rd = ID_VAL;
      10'h002: rd = {31'd0, err_seq_gap};
      10'h003: rd = {{(32 - 2*NPART){1'b0}}, err_part};
      10'b00_0000_1???: rd = {{(32 - RSVW){1'b0}}, cfg_rsv[f_addr[2:0]]};
      10'b00_0001_0???: rd = beats_in[f_addr[2:0]];
      10'b00_0001_1???: rd = batches_out[f_addr[2:0]];
      10'h020: rd = beats_out;
      10'h021: rd = stall_cycles;
      10'b00_0010_1???: rd = discards[f_addr[2:0]];
      default: rd = '0;
    endcase
  end

  // rd_hold has no reset and loads only at an access made out of reset,
  // because reg_clk may still copy it into reg_rdata on an acknowledge that
  // was in flight when the core reset began
  logic h_gclk;
  pob_cg u_cg_hold (.clk, .en(acc && !rst), .rst(1'b0), .scan_en, .gclk(h_gclk));
  always_ff @(posedge h_gclk) rd_hold <= rd;
endmodule
