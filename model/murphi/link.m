const
  -- make rewrites these per run; a stored beat holds one block
  CUT    : false;
  BREAK  : 0;
  NCL    : 2;
  NBAT   : 3;
  NB     : 2;
  MAXLEN : 3;
  NBLK   : 3;
  RSV    : 0;
  CRD_R  : 1;
  CRD_G  : 1;
  BEATQ  : 2;
  MERGEQ : 2;

type
  cl_t   : 0..NCL-1;
  bat_t  : 0..NBAT-1;
  batn_t : 0..NBAT;
  idx_t  : 0..MAXLEN-1;
  len_t  : 0..MAXLEN;
  gen_t  : 0..1;
  ann_t  : enum { A_NONE, A_FLIGHT, A_DONE };

  beat_t : record
    b   : bat_t;
    i   : idx_t;
    e   : boolean;
    rsv : boolean;
  end;

  drn_t : record
    p : cl_t;
    b : bat_t;
    i : idx_t;
    e : boolean;
  end;

  part_t : record
    free   : 0..NBLK;
    out_g  : 0..CRD_G;
    out_r  : 0..CRD_R;
    trunc  : boolean;
    gnt    : batn_t;
    crd_g  : 0..CRD_G;
    crd_r  : 0..CRD_R;
    bq     : array [0..BEATQ-1] of beat_t;
    bq_n   : 0..BEATQ;
    gq     : batn_t;
  end;

var
  gen    : gen_t;
  asg_n  : batn_t;
  cl     : array [bat_t] of cl_t;
  ann    : array [bat_t] of ann_t;
  -- partition's view of each batch
  fin    : array [bat_t] of boolean;
  nst    : array [bat_t] of len_t;
  nrd    : array [bat_t] of len_t;
  eob_i  : array [bat_t] of idx_t;
  drn    : array [bat_t] of boolean;
  -- cluster's view
  sent   : array [bat_t] of len_t;
  eob_s  : array [bat_t] of boolean;
  hcl_g  : array [cl_t] of 0..CRD_G;
  hcl_r  : array [cl_t] of 0..CRD_R;
  part   : array [cl_t] of part_t;
  -- top
  head   : batn_t;
  granted : boolean;
  mq     : array [0..MERGEQ-1] of drn_t;
  mq_n   : 0..MERGEQ;
  -- raster engine
  out_b  : batn_t;
  out_i  : len_t;
  disc   : array [bat_t] of boolean;

procedure reset_all();
begin
  asg_n := 0;
  head := 0;
  granted := false;
  mq_n := 0;
  undefine mq;
  out_b := 0;
  out_i := 0;
  undefine cl;
  for b : bat_t do
    ann[b] := A_NONE;
    fin[b] := false;
    nst[b] := 0;
    nrd[b] := 0;
    undefine eob_i[b];
    drn[b] := false;
    sent[b] := 0;
    eob_s[b] := false;
    disc[b] := false;
  end;
  for p : cl_t do
    hcl_g[p] := 0;
    hcl_r[p] := 0;
    part[p].free := NBLK;
    part[p].out_g := 0;
    part[p].out_r := 0;
    part[p].trunc := false;
    part[p].gnt := NBAT;
    part[p].crd_g := 0;
    part[p].crd_r := 0;
    undefine part[p].bq;
    part[p].bq_n := 0;
    part[p].gq := NBAT;
  end;
end;

-- batches of cluster p that the top counts as open
function top_open(p : cl_t) : 0..NBAT;
var n : 0..NBAT;
begin
  n := 0;
  for b : bat_t do
    if b < asg_n & b >= head & cl[b] = p then n := n + 1; end;
  end;
  return n;
end;

-- entries of partition p's table: announced and not drained
function tab_n(p : cl_t) : 0..NBAT;
var n : 0..NBAT;
begin
  n := 0;
  for b : bat_t do
    if ann[b] = A_DONE & cl[b] = p & !drn[b] then n := n + 1; end;
  end;
  return n;
end;

-- drain head of partition p: its oldest entry
function dh_of(p : cl_t) : batn_t;
begin
  for b : bat_t do
    if ann[b] = A_DONE & cl[b] = p & !drn[b] then return b; end;
  end;
  return NBAT;
end;

-- oldest unfinished batch of partition p: its oldest entry without EOB
function ou_of(p : cl_t) : batn_t;
begin
  for b : bat_t do
    if ann[b] = A_DONE & cl[b] = p & !fin[b] then return b; end;
  end;
  return NBAT;
end;

-- oldest unfinished batch as cluster p counts it
function cl_oldest(p : cl_t) : batn_t;
begin
  for b : bat_t do
    if b < asg_n & cl[b] = p & !eob_s[b] then return b; end;
  end;
  return NBAT;
end;

-- blocks of partition p that hold a beat not yet drained
function stored(p : cl_t) : 0..NBAT * MAXLEN;
var n : 0..NBAT * MAXLEN;
begin
  n := 0;
  for b : bat_t do
    if b < asg_n & cl[b] = p then n := n + nst[b] - nrd[b]; end;
  end;
  return n;
end;

function avail(p : cl_t) : -4..4;
begin
  return part[p].free - part[p].out_g - part[p].out_r - 1;
end;

startstate "reset"
begin
  reset_all();
  gen := 0;
end;

-- distributor writes an assignment; the top counts it against the FIFO and
-- its cluster as it is taken
ruleset c : cl_t do
  rule "assignment"
    asg_n < NBAT & top_open(c) < NB
  ==>
  begin
    cl[asg_n] := c;
    ann[asg_n] := A_FLIGHT;
    asg_n := asg_n + 1;
  end;
end;

-- announcements reach a partition in assignment order
ruleset b : bat_t do
  rule "announcement"
    ann[b] = A_FLIGHT & forall k : bat_t do (k < b & cl[k] = cl[b]) -> ann[k] != A_FLIGHT end
  ==>
  begin
    assert tab_n(cl[b]) < NB "announcement into a full table";
    ann[b] := A_DONE;
  end;
end;

-- credits: a partition issues, the link carries, the cluster counts
ruleset p : cl_t do
  rule "reserved credit issued"
    part[p].out_r < CRD_R &
    (part[p].trunc ? part[p].out_r = 0 : avail(p) >= 1)
  ==>
  begin
    part[p].out_r := part[p].out_r + 1;
    part[p].crd_r := part[p].crd_r + 1;
  end;

  rule "general credit issued"
    !part[p].trunc & part[p].out_g < CRD_G &
    avail(p) - 1 >= (BREAK = 1 ? 0 : RSV + CRD_R - part[p].out_r)
  ==>
  begin
    part[p].out_g := part[p].out_g + 1;
    part[p].crd_g := part[p].crd_g + 1;
  end;

  rule "reserved credit received"
    part[p].crd_r > 0
  ==>
  begin
    part[p].crd_r := part[p].crd_r - 1;
    hcl_r[p] := hcl_r[p] + 1;
  end;

  rule "general credit received"
    part[p].crd_g > 0
  ==>
  begin
    part[p].crd_g := part[p].crd_g - 1;
    hcl_g[p] := hcl_g[p] + 1;
  end;
end;

-- a cluster sends a beat of a batch whose announcement has landed (the
-- dispatch gap covers the announcement)
ruleset p : cl_t; b : bat_t; e : boolean do
  rule "beat sent"
    b < asg_n & cl[b] = p & ann[b] = A_DONE & !eob_s[b] &
    sent[b] < MAXLEN & (sent[b] = MAXLEN - 1 -> e) &
    part[p].bq_n < BEATQ &
    (cl_oldest(p) = b ? hcl_r[p] > 0 : hcl_g[p] > 0)
  ==>
  var rsv : boolean;
  begin
    rsv := cl_oldest(p) = b;
    if rsv then hcl_r[p] := hcl_r[p] - 1; else hcl_g[p] := hcl_g[p] - 1; end;
    part[p].bq[part[p].bq_n].b := b;
    part[p].bq[part[p].bq_n].i := sent[b];
    part[p].bq[part[p].bq_n].e := e;
    part[p].bq[part[p].bq_n].rsv := rsv;
    part[p].bq_n := part[p].bq_n + 1;
    sent[b] := sent[b] + 1;
    if e then eob_s[b] := true; end;
  end;
end;

-- a partition takes the beat at the head of its link
ruleset p : cl_t do
  rule "beat received"
    part[p].bq_n > 0
  ==>
  var x : beat_t;
      h : batn_t;
  begin
    x := part[p].bq[0];
    for k : 0..BEATQ-2 do part[p].bq[k] := part[p].bq[k + 1]; end;
    undefine part[p].bq[BEATQ-1];
    part[p].bq_n := part[p].bq_n - 1;
    assert cl[x.b] = p & ann[x.b] = A_DONE & !fin[x.b] "beat of a batch that is not open";
    h := ou_of(p);
    if BREAK = 2 then h := dh_of(p); end;
    assert x.rsv = (h = x.b) "beat class differs between cluster and partition";
    if x.rsv then
      assert part[p].out_r > 0 "reserved beat without a reserved credit";
      part[p].out_r := part[p].out_r - 1;
    else
      assert part[p].out_g > 0 "general beat without a general credit";
      part[p].out_g := part[p].out_g - 1;
    end;
    if part[p].trunc & x.rsv & !x.e then
      disc[x.b] := true;
    else
      assert part[p].free > 0 "beat finds no free block";
      part[p].free := part[p].free - 1;
      nst[x.b] := nst[x.b] + 1;
      if x.e then
        fin[x.b] := true;
        eob_i[x.b] := x.i;
        if x.rsv then part[p].trunc := false; end;
      end;
    end;
  end;

  -- base revision: the oldest unfinished batch, head of order and drain head,
  -- with no block left to back a credit, is truncated
  rule "truncation starts"
    !CUT & !part[p].trunc & ou_of(p) != NBAT & ou_of(p) = dh_of(p) &
    part[p].gnt = ou_of(p) & avail(p) <= 0 & part[p].out_r = 0
  ==>
  begin
    part[p].trunc := true;
  end;
end;

-- head of order: the top grants the head's partition once its announcement
-- has landed
rule "grant sent"
  head < asg_n & !granted & ann[head] = A_DONE & part[cl[head]].gq = NBAT
==>
begin
  part[cl[head]].gq := head;
  granted := true;
end;

ruleset p : cl_t do
  rule "grant received"
    part[p].gq != NBAT
  ==>
  begin
    assert part[p].gq = dh_of(p) "grant for a batch that is not the drain head";
    assert part[p].gnt = NBAT "grant while another is held";
    part[p].gnt := part[p].gq;
    part[p].gq := NBAT;
  end;

  -- the drain sends the next stored beat of the granted drain head; the base
  -- revision waits for the whole batch
  rule "drain"
    part[p].gnt != NBAT & nrd[part[p].gnt] < nst[part[p].gnt] &
    (CUT | fin[part[p].gnt]) & mq_n < MERGEQ
  ==>
  var b : bat_t;
      x : drn_t;
  begin
    b := part[p].gnt;
    x.p := p;
    x.b := b;
    if fin[b] & nrd[b] = nst[b] - 1 then
      x.i := eob_i[b];
      x.e := true;
    else
      x.i := nrd[b];
      x.e := false;
    end;
    nrd[b] := nrd[b] + 1;
    part[p].free := part[p].free + 1;
    -- merge input: only the owner of the head drives its bus
    assert head < asg_n & x.p = cl[head] & x.b = head "drained beat from a partition that is not the owner";
    mq[mq_n] := x;
    mq_n := mq_n + 1;
    if x.e then
      drn[b] := true;
      part[p].gnt := NBAT;
      head := head + 1;
      granted := false;
    end;
  end;
end;

rule "raster engine takes a beat"
  mq_n > 0
==>
var x : drn_t;
begin
  x := mq[0];
  for k : 0..MERGEQ-2 do mq[k] := mq[k + 1]; end;
  undefine mq[MERGEQ-1];
  mq_n := mq_n - 1;
  assert x.b = out_b "batch out of order";
  assert x.i = out_i | (disc[x.b] & x.e) "beat lost or out of order in its batch";
  if x.e then
    out_b := out_b + 1;
    out_i := 0;
  else
    out_i := out_i + 1;
  end;
end;

rule "reset in mid-stream"
  gen = 0 & out_b < NBAT
==>
begin
  reset_all();
  gen := 1;
end;

invariant "every credit has a block behind it"
  forall p : cl_t do
    part[p].free >= part[p].out_g + part[p].out_r
  end;

invariant "blocks are free or hold a stored beat"
  forall p : cl_t do
    part[p].free + stored(p) = NBLK
  end;

cover "a truncated batch"
  CUT | exists p : cl_t do part[p].trunc end;

cover "a head batch drained while its cluster writes it"
  !CUT | exists b : bat_t do nrd[b] > 0 & !fin[b] end;

liveness "every batch can still be delivered"
  out_b = NBAT;
