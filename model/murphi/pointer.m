const
  -- make rewrites these per run
  CUT    : false;
  BREAK  : 0;
  NBLK   : 5;
  NE     : 2;
  NBAT   : 3;
  MAXLEN : 3;
  RSV    : 0;
  CRD_R  : 2;
  CRD_G  : 1;

type
  blk_t  : 0..NBLK-1;
  ent_t  : 0..NE-1;
  bat_t  : 0..NBAT-1;
  own_t  : 0..NBAT;
  idx_t  : 0..MAXLEN-1;
  len_t  : 0..MAXLEN;
  pos_t  : 0..3;
  cnt_t  : 0..4;
  use_t  : 0..2;
  bank_t : 0..1;
  slot_t : 0..1;
  gen_t  : 0..1;
  dst_t  : enum { IDLE, P1, P2, ARM, ACT };

  tag_t : record
    g : gen_t;
    b : bat_t;
    i : idx_t;
    e : boolean;
  end;

  lnk_t : record
    nxt : blk_t;
    ob  : array [pos_t] of bank_t;
    n   : cnt_t;
  end;

  ent_r : record
    vld : boolean;
    fin : boolean;
    cmp : boolean;
    has : boolean;
    bat : bat_t;
    hd  : blk_t;
    tb  : blk_t;
    u   : array [bank_t] of use_t;
  end;

  part_t : record
    i_vld  : boolean;
    i_tag  : tag_t;
    i_rsv  : boolean;
    w0_vld : boolean;
    w0_ent : ent_t;
    w0_tag : tag_t;
    w1_vld : boolean;
    w1_ent : ent_t;
    w1_tag : tag_t;
    w1_tb  : blk_t;
    w1_u   : array [bank_t] of use_t;
    w1_has : boolean;
    ent    : array [ent_t] of ent_r;
    at     : ent_t;
    dh     : ent_t;
    fmap   : array [blk_t] of boolean;
    nf     : blk_t;
    nf_vld : boolean;
    fcnt   : 0..NBLK;
    lnk    : array [blk_t] of lnk_t;
    mem    : array [blk_t] of array [bank_t] of array [slot_t] of tag_t;
    out_g  : 0..CRD_G;
    out_r  : 0..CRD_R;
    trunc  : boolean;
    gnt_r  : boolean;
    gnt_b  : bat_t;
    stop_r : boolean;
    st     : dst_t;
    gv     : boolean;
    gs     : bat_t;
    dhg    : boolean;
    b_bat  : bat_t;
    b_cmp  : boolean;
    b_tb   : blk_t;
    cb     : boolean;
    a_blk  : blk_t;
    a_j    : cnt_t;
    cur    : lnk_t;
    cur_cl : boolean;
    pf     : blk_t;
    nx     : lnk_t;
    nx_cl  : boolean;
    rv     : boolean;
    rb     : bank_t;
    rr_b   : blk_t;
    rr_s   : slot_t;
    last   : boolean;
    rel1   : boolean;
    rel1_b : blk_t;
    rel2   : boolean;
    rel2_b : blk_t;
    p_vld  : boolean;
    p_byp  : boolean;
    p_tag  : tag_t;
    d_vld  : boolean;
    d_tag  : tag_t;
  end;

var
  P      : part_t;
  -- cluster and top
  gen    : gen_t;
  ann_n  : 0..NBAT;
  sent   : array [bat_t] of len_t;
  eob_s  : array [bat_t] of boolean;
  cl_g   : 0..CRD_G;
  cl_r   : 0..CRD_R;
  gnt_n  : 0..NBAT;
  -- checks
  out_b  : 0..NBAT;
  out_i  : len_t;
  disc   : array [bat_t] of boolean;
  own    : array [blk_t] of own_t;
  nx_for : 0..NBLK;

function inc_e(e : ent_t) : ent_t;
begin
  if e = NE - 1 then return 0; else return e + 1; end;
end;

-- oldest unfinished entry: the first valid entry without fin from dh on
function ou_of(Q : part_t) : ent_t;
var e : ent_t;
begin
  e := Q.dh;
  for k : ent_t do
    if Q.ent[e].vld & !Q.ent[e].fin then return e; end;
    e := inc_e(e);
  end;
  return Q.at;
end;

function free_count(Q : part_t) : 0..NBLK;
var n : 0..NBLK;
begin
  n := (Q.nf_vld ? 1 : 0);
  for b : blk_t do
    if Q.fmap[b] then n := n + 1; end;
  end;
  return n;
end;

function slot_of(l : lnk_t; j : pos_t) : slot_t;
var s : 0..3;
begin
  s := 0;
  for i : pos_t do
    if i < j & l.ob[i] = l.ob[j] then s := s + 1; end;
  end;
  assert s <= 1 "three beats of one block in one bank";
  return s;
end;

procedure clear_link(var l : lnk_t);
begin
  undefine l;
end;

-- the cursor moves into the block that W1 opens; BREAK 5 updates the copies
-- by the roles before the edge, so cur keeps the block just left
procedure leave_for(var Q : part_t; l : lnk_t);
begin
  if BREAK = 5 then
    Q.cur_cl := true;
    Q.cur.nxt := Q.nf;
    Q.pf := Q.nf;
    Q.nx := l;
    Q.nx_cl := false;
    nx_for := Q.nf;
  else
    Q.cur := l;
    Q.cur_cl := false;
  end;
end;

procedure reset_part(var Q : part_t);
begin
  undefine Q;
  Q.i_vld := false;
  Q.w0_vld := false;
  Q.w1_vld := false;
  for e : ent_t do
    Q.ent[e].vld := false;
    Q.ent[e].fin := false;
    Q.ent[e].cmp := false;
    Q.ent[e].has := false;
  end;
  Q.at := 0;
  Q.dh := 0;
  for b : blk_t do Q.fmap[b] := true; end;
  Q.nf := 0;
  Q.nf_vld := false;
  Q.fcnt := NBLK;
  Q.out_g := 0;
  Q.out_r := 0;
  Q.trunc := false;
  Q.gnt_r := false;
  Q.stop_r := false;
  Q.st := IDLE;
  Q.gv := false;
  Q.dhg := false;
  Q.rel1 := false;
  Q.rel2 := false;
  Q.p_vld := false;
  Q.p_byp := false;
  Q.d_vld := false;
end;

procedure reset_env();
begin
  ann_n := 0;
  gnt_n := 0;
  cl_g := 0;
  cl_r := 0;
  out_b := 0;
  out_i := 0;
  for b : bat_t do
    sent[b] := 0;
    eob_s[b] := false;
    disc[b] := false;
  end;
  for b : blk_t do own[b] := NBAT; end;
  nx_for := NBLK;
end;

-- oldest batch whose EOB the cluster has not sent
function cl_oldest() : own_t;
begin
  for b : bat_t do
    if !eob_s[b] then return b; end;
  end;
  return NBAT;
end;

procedure cycle(snd : own_t; eob : boolean; g : boolean; a : boolean; s : boolean);
var
  N : part_t;
  dh : ent_t;
  ou : ent_t;
  h_vld : boolean;
  hit : boolean;
  me : ent_t;
  is_h, acc, wr, dec_g, dec_r : boolean;
  -- write stage W1
  wb : bank_t;
  pref : bank_t;
  need_new : boolean;
  blk : blk_t;
  wslot : slot_t;
  wpos : pos_t;
  hw, w_app, w_new, w_lnk : boolean;
  t_tb : blk_t;
  t_u : array [bank_t] of use_t;
  t_has : boolean;
  -- drain
  granted, go, fire_s, fire_b, done : boolean;
  j1 : cnt_t;
  l : lnk_t;
  newl : lnk_t;
  -- credits
  pend : 0..2;
  fpg, fpgr : -8..8;
  iss_g, iss_r, t_start : boolean;
  take : boolean;
  ff : blk_t;
  any : boolean;
  alloc : boolean;
  nrel : 0..2;
  c_close, c_follow, c_catch, c_fwd, c_merge : boolean;
  after_pf, w_prep, enter_lnk : boolean;
  c_enter : boolean;
begin
  c_close := false;
  c_enter := false;
  enter_lnk := false;
  c_follow := false;
  c_catch := false;
  c_fwd := false;
  c_merge := false;
  N := P;
  N.rel1 := false;
  N.rel2 := false;
  undefine N.rel1_b;
  undefine N.rel2_b;
  is_h := false;
  dh := P.dh;
  ou := ou_of(P);
  h_vld := P.ent[ou].vld & !P.ent[ou].fin;

  -- ingress I1
  dec_g := false;
  dec_r := false;
  wr := false;
  if P.i_vld then
    hit := false;
    for e : ent_t do
      if P.ent[e].vld & !P.ent[e].fin & P.ent[e].bat = P.i_tag.b then
        hit := true;
        me := e;
      end;
    end;
    assert hit "beat of a batch that is not open";
    is_h := h_vld & me = ou;
    assert is_h = P.i_rsv "beat class differs between cluster and partition";
    if is_h then
      assert P.out_r > 0 "reserved beat without a reserved credit";
      dec_r := true;
    else
      assert P.out_g > 0 "general beat without a general credit";
      dec_g := true;
    end;
    if P.trunc & is_h & !P.i_tag.e then
      disc[P.i_tag.b] := true;
    else
      wr := true;
      if P.i_tag.e then N.ent[me].fin := true; end;
    end;
  end;
  N.w0_vld := wr;
  if wr then
    N.w0_ent := me;
    N.w0_tag := P.i_tag;
  else
    undefine N.w0_ent;
    undefine N.w0_tag;
  end;

  -- drain: grant and read decision, from registers alone
  granted := P.st = ARM & ((P.gv & P.gs = P.b_bat) | (P.gnt_r & P.gnt_b = P.b_bat));
  go := !P.stop_r & (P.st = ACT | (P.st = ARM & granted));
  hw := P.w1_vld & P.w1_ent = dh;
  fire_b := CUT & go & hw & (!P.rv | BREAK = 1);
  fire_s := go & P.rv & !fire_b;

  -- write stage W1: steering against the drain's read of this cycle
  w_app := false;
  w_new := false;
  w_lnk := false;
  need_new := false;
  if P.w1_vld then
    if P.w1_has & P.w1_u[0] > P.w1_u[1] then pref := 1; else pref := 0; end;
    if fire_s then wb := 1 - P.rb; else wb := pref; end;
    need_new := !P.w1_has | P.w1_u[wb] = 2;
    if need_new then
      assert P.nf_vld "allocation with an empty free list";
      assert own[P.nf] = NBAT "allocated block is owned";
      blk := P.nf;
      wslot := 0;
      wpos := 0;
    else
      assert own[P.w1_tb] = P.w1_tag.b "write into a block of another owner";
      blk := P.w1_tb;
      wslot := P.w1_u[wb];
      wpos := P.w1_u[0] + P.w1_u[1];
    end;
    assert !(fire_s & wb = P.rb) "write in the bank that the drain reads";
    w_app := hw & !need_new;
    w_new := hw & need_new;
    w_lnk := w_new & P.w1_has;
  end;

  -- BREAK 3 drops the copy rule for a block opened after pf, BREAK 4 leaves
  -- W1 out of IDLE, P1 and P2
  after_pf := BREAK != 3 & w_lnk & (P.st = P2 | P.st = ARM | P.st = ACT) &
              P.cb & P.cur_cl & P.w1_tb = P.pf;
  w_prep := hw & BREAK != 4;

  -- link copy of the block just opened by W1
  if P.w1_vld then
    undefine newl;
    newl.ob[0] := wb;
    newl.n := 1;
  end;

  done := false;

  -- W1 writes: store, link table, table, allocator
  if P.w1_vld then
    N.mem[blk][wb][wslot] := P.w1_tag;
    if need_new then
      own[P.nf] := P.w1_tag.b;
      N.lnk[P.nf] := newl;
      if P.w1_has then N.lnk[P.w1_tb].nxt := P.nf; end;
      N.ent[P.w1_ent].tb := P.nf;
      N.ent[P.w1_ent].u[wb] := 1;
      N.ent[P.w1_ent].u[1 - wb] := 0;
      if !P.w1_has then N.ent[P.w1_ent].hd := P.nf; end;
    else
      N.lnk[blk].ob[wpos] := wb;
      N.lnk[blk].n := wpos + 1;
      N.ent[P.w1_ent].tb := blk;
      N.ent[P.w1_ent].u[wb] := P.w1_u[wb] + 1;
      N.ent[P.w1_ent].u[1 - wb] := P.w1_u[1 - wb];
    end;
    N.ent[P.w1_ent].has := true;
    if P.w1_tag.e then N.ent[P.w1_ent].cmp := true; end;
  end;
  alloc := P.w1_vld & need_new;

  -- W0: tail of the batch from the table, or forwarded from W1
  if P.w0_vld then
    if P.w1_vld & P.w1_ent = P.w0_ent & BREAK != 2 then
      t_tb := blk;
      t_has := true;
      if need_new then
        t_u[wb] := 1;
        t_u[1 - wb] := 0;
      else
        t_u[wb] := P.w1_u[wb] + 1;
        t_u[1 - wb] := P.w1_u[1 - wb];
      end;
    else
      t_has := P.ent[P.w0_ent].has;
      if t_has then
        t_tb := P.ent[P.w0_ent].tb;
        t_u := P.ent[P.w0_ent].u;
      end;
    end;
    N.w1_vld := true;
    N.w1_ent := P.w0_ent;
    N.w1_tag := P.w0_tag;
    N.w1_has := t_has;
    if t_has then
      N.w1_tb := t_tb;
      N.w1_u := t_u;
    else
      undefine N.w1_tb;
      undefine N.w1_u;
    end;
  else
    N.w1_vld := false;
    undefine N.w1_ent;
    undefine N.w1_tag;
    undefine N.w1_tb;
    undefine N.w1_u;
    undefine N.w1_has;
  end;

  -- drain: EOB of the batch seen in W1
  if hw & P.w1_tag.e & P.st != IDLE & (BREAK != 4 | P.st = ARM | P.st = ACT) then
    N.b_cmp := true;
    N.b_tb := blk;
  end;

  -- drain: prefetch of the next block, every cycle while the current one is closed
  if (P.st = P2 | P.st = ARM | P.st = ACT) & P.cb & P.cur_cl then
    l := P.lnk[P.pf];
    if w_app & blk = P.pf then
      l.ob[wpos] := wb;
      l.n := wpos + 1;
    end;
    N.nx := l;
    N.nx_cl := P.pf != P.ent[dh].tb | after_pf;
    if after_pf then N.nx.nxt := P.nf; end;
    nx_for := P.pf;
  end;

  N.p_vld := false;
  N.p_byp := fire_b;
  undefine N.p_tag;

  switch P.st
  case IDLE:
    if P.ent[dh].vld & (CUT | P.ent[dh].cmp) then
      N.b_bat := P.ent[dh].bat;
      N.b_cmp := P.ent[dh].cmp;
      if P.ent[dh].cmp then N.b_tb := P.ent[dh].tb; else undefine N.b_tb; end;
      if w_prep & P.w1_tag.e then
        N.b_cmp := true;
        N.b_tb := blk;
      end;
      if P.ent[dh].has then
        N.pf := P.ent[dh].hd;
        N.st := P1;
      else
        N.st := ARM;
        N.cb := false;
        N.rv := false;
        undefine N.a_blk;
        undefine N.a_j;
        undefine N.cur;
        undefine N.cur_cl;
        undefine N.pf;
        if w_prep then
          N.cb := true;
          N.a_blk := blk;
          N.a_j := 0;
          N.cur := newl;
          N.cur_cl := false;
          N.rv := true;
          N.rb := wb;
          N.rr_b := blk;
          N.rr_s := 0;
          N.last := P.w1_tag.e;
        end;
      end;
    end;

  case P1:
    l := P.lnk[P.pf];
    if w_app & blk = P.pf & BREAK != 4 then
      l.ob[wpos] := wb;
      l.n := wpos + 1;
    end;
    N.cb := true;
    N.a_blk := P.pf;
    N.a_j := 0;
    N.cur := l;
    N.cur_cl := P.pf != P.ent[dh].tb | (w_prep & w_lnk & P.w1_tb = P.pf);
    if w_prep & w_lnk & P.w1_tb = P.pf then
      N.cur.nxt := P.nf;
      N.pf := P.nf;
    elsif N.cur_cl then
      N.pf := l.nxt;
    else
      undefine N.pf;
    end;
    N.rv := true;
    N.rb := l.ob[0];
    N.rr_b := P.pf;
    N.rr_s := 0;
    N.last := P.b_cmp & P.pf = P.b_tb & P.lnk[P.pf].n = 1;
    N.st := P2;

  case P2, ARM, ACT:
    if P.st = ARM & go then N.st := ACT; end;
    if P.st = P2 then N.st := ARM; end;

    if fire_s then
      assert own[P.rr_b] = P.b_bat "drain reads a block of another owner";
      assert P.rr_b = P.a_blk "read address off the cursor";
      assert !isundefined(P.mem[P.rr_b][P.rb][P.rr_s].b) "read of a slot that holds no beat";
      N.p_vld := true;
      N.p_tag := P.mem[P.rr_b][P.rb][P.rr_s];
      undefine N.mem[P.rr_b][P.rb][P.rr_s];
      if P.last then
        done := true;
        own[P.a_blk] := NBAT;
        N.rel1 := true;
        N.rel1_b := P.a_blk;
      else
        j1 := P.a_j + 1;
        if j1 < P.cur.n then
          N.a_j := j1;
          N.rb := P.cur.ob[j1];
          N.rr_b := P.a_blk;
          N.rr_s := slot_of(P.cur, j1);
          N.rv := true;
          N.last := P.b_cmp & P.a_blk = P.b_tb & j1 = P.cur.n - 1;
          if w_app & blk = P.a_blk then
            N.cur.ob[wpos] := wb;
            N.cur.n := wpos + 1;
          end;
          if w_lnk & P.w1_tb = P.a_blk then
            N.cur_cl := true;
            N.cur.nxt := P.nf;
            N.pf := P.nf;
            N.nx := newl;
            N.nx_cl := false;
            nx_for := P.nf;
          end;
        elsif P.cur_cl then
          c_close := true;
          assert nx_for = P.pf "prefetch of the next block has not landed";
          own[P.a_blk] := NBAT;
          N.rel1 := true;
          N.rel1_b := P.a_blk;
          l := P.nx;
          if w_app & blk = P.pf & BREAK != 5 then
            l.ob[wpos] := wb;
            l.n := wpos + 1;
          end;
          enter_lnk := w_lnk & P.w1_tb = P.pf & BREAK != 3 & BREAK != 5;
          c_enter := (w_app & blk = P.pf) | (w_lnk & P.w1_tb = P.pf);
          N.a_blk := P.pf;
          N.a_j := 0;
          N.cur := l;
          N.cur_cl := P.nx_cl | enter_lnk;
          if enter_lnk then
            N.cur.nxt := P.nf;
            N.pf := P.nf;
            N.nx := newl;
            N.nx_cl := false;
            nx_for := P.nf;
          elsif N.cur_cl then
            N.pf := P.nx.nxt;
            nx_for := NBLK;
          else
            undefine N.pf;
            nx_for := NBLK;
          end;
          N.rb := P.nx.ob[0];
          N.rr_b := P.pf;
          N.rr_s := 0;
          N.rv := true;
          N.last := P.b_cmp & P.pf = P.b_tb & P.nx.n = 1;
        elsif hw then
          c_follow := true;
          if w_app then
            assert blk = P.a_blk & wpos = j1 "forwarded beat is not the next one";
            N.a_j := j1;
            N.cur.ob[wpos] := wb;
            N.cur.n := wpos + 1;
            N.rr_b := P.a_blk;
          else
            assert w_lnk & P.w1_tb = P.a_blk "forwarded block does not follow the cursor";
            own[P.a_blk] := NBAT;
            N.rel1 := true;
            N.rel1_b := P.a_blk;
            N.a_blk := blk;
            N.a_j := 0;
            leave_for(N, newl);
            N.rr_b := blk;
          end;
          N.rb := wb;
          N.rr_s := wslot;
          N.rv := true;
          N.last := P.w1_tag.e;
        else
          c_catch := true;
          N.a_j := j1;
          N.rv := false;
        end;
      end;

    elsif fire_b then
      N.p_vld := true;
      N.p_tag := P.w1_tag;
      undefine N.mem[blk][wb][wslot];
      if !P.cb then
        assert w_new & !P.w1_has "bypassed first beat does not open the batch";
        if P.w1_tag.e then
          done := true;
          own[blk] := NBAT;
          N.rel1 := true;
          N.rel1_b := blk;
        else
          N.cb := true;
          N.a_blk := blk;
          N.a_j := 1;
          N.cur := newl;
          N.cur_cl := false;
        end;
      elsif w_app then
        assert blk = P.a_blk & wpos = P.a_j "bypassed beat is not the next one";
        if P.w1_tag.e then
          done := true;
          own[P.a_blk] := NBAT;
          N.rel1 := true;
          N.rel1_b := P.a_blk;
        else
          N.a_j := P.a_j + 1;
          N.cur.ob[wpos] := wb;
          N.cur.n := wpos + 1;
        end;
      else
        assert w_lnk & P.w1_tb = P.a_blk "bypassed block does not follow the cursor";
        own[P.a_blk] := NBAT;
        N.rel1 := true;
        N.rel1_b := P.a_blk;
        if P.w1_tag.e then
          done := true;
          own[blk] := NBAT;
          N.rel2 := true;
          N.rel2_b := blk;
        else
          N.a_blk := blk;
          N.a_j := 1;
          leave_for(N, newl);
        end;
      end;

    elsif !P.rv & hw & P.st != P2 then
      -- caught up: the beat in W1 is the next to read
      c_fwd := true;
      if !P.cb then
        N.cb := true;
        N.a_blk := blk;
        N.a_j := 0;
        N.cur := newl;
        N.cur_cl := false;
      elsif w_app then
        assert blk = P.a_blk & wpos = P.a_j "forwarded beat is not the next one";
        N.cur.ob[wpos] := wb;
        N.cur.n := wpos + 1;
      else
        assert w_lnk & P.w1_tb = P.a_blk "forwarded block does not follow the cursor";
        own[P.a_blk] := NBAT;
        N.rel1 := true;
        N.rel1_b := P.a_blk;
        N.a_blk := blk;
        N.a_j := 0;
        leave_for(N, newl);
      end;
      N.rv := true;
      N.rb := wb;
      N.rr_b := blk;
      N.rr_s := wslot;
      N.last := P.w1_tag.e;

    else
      -- the cursor holds: W1 writes merge into the copy of its block
      if P.st = P2 & BREAK = 4 then
      elsif w_app & P.cb & blk = P.a_blk then
        c_merge := true;
        N.cur.ob[wpos] := wb;
        N.cur.n := wpos + 1;
      elsif w_lnk & P.cb & P.w1_tb = P.a_blk then
        N.cur_cl := true;
        N.cur.nxt := P.nf;
        N.pf := P.nf;
        N.nx := newl;
        N.nx_cl := false;
        nx_for := P.nf;
      end;
    end;
  end;

  -- drain done: the entry is freed and the cursor cleared
  if done then
    N.st := IDLE;
    N.ent[dh].vld := false;
    undefine N.ent[dh].bat;
    undefine N.ent[dh].hd;
    undefine N.ent[dh].tb;
    undefine N.ent[dh].u;
    N.ent[dh].fin := false;
    N.ent[dh].cmp := false;
    N.ent[dh].has := false;
    N.dh := inc_e(dh);
    undefine N.b_bat;
    undefine N.b_cmp;
    undefine N.b_tb;
    undefine N.cb;
    undefine N.a_blk;
    undefine N.a_j;
    undefine N.cur;
    undefine N.cur_cl;
    undefine N.pf;
    undefine N.nx;
    undefine N.nx_cl;
    undefine N.rv;
    undefine N.rb;
    undefine N.rr_b;
    undefine N.rr_s;
    undefine N.last;
    nx_for := NBLK;
  end;

  -- grant holder
  if P.gnt_r then
    N.gv := true;
    N.gs := P.gnt_b;
  elsif done then
    N.gv := false;
  end;
  N.dhg := P.gv & P.ent[dh].vld & P.gs = P.ent[dh].bat & !done;

  -- allocator: releases registered by the drain, nf refill
  nrel := 0;
  any := false;
  for b : blk_t do
    if P.fmap[b] & !any then
      any := true;
      ff := b;
    end;
  end;
  take := (!P.nf_vld | alloc) & any;
  if P.rel1 then
    assert !P.fmap[P.rel1_b] & !(P.nf_vld & P.nf = P.rel1_b) "block released twice";
    N.fmap[P.rel1_b] := true;
    undefine N.lnk[P.rel1_b];
    undefine N.mem[P.rel1_b];
    nrel := nrel + 1;
  end;
  if P.rel2 then
    assert !P.fmap[P.rel2_b] & !(P.nf_vld & P.nf = P.rel2_b) "block released twice";
    N.fmap[P.rel2_b] := true;
    undefine N.lnk[P.rel2_b];
    undefine N.mem[P.rel2_b];
    nrel := nrel + 1;
  end;
  if take then
    N.fmap[ff] := false;
    N.nf := ff;
    N.nf_vld := true;
  elsif alloc then
    N.nf_vld := false;
  end;
  N.fcnt := P.fcnt + nrel - (alloc ? 1 : 0);

  -- credits
  pend := (P.w0_vld ? 1 : 0) + (P.w1_vld ? 1 : 0);
  fpg := P.fcnt - pend - P.out_g;
  fpgr := fpg - P.out_r;
  assert fpgr >= 0 "credits over-commit the store";
  iss_r := P.out_r < CRD_R & (P.trunc ? P.out_r = 0 : fpgr >= 2);
  iss_g := P.out_g < CRD_G & fpg >= RSV + CRD_R + 2;
  t_start := !CUT & !P.trunc & h_vld & ou = dh & P.dhg & fpgr <= 1 &
             P.out_r = 0 & pend = 0 & !P.i_vld;
  N.out_g := P.out_g + (iss_g ? 1 : 0) - (dec_g ? 1 : 0);
  N.out_r := P.out_r + (iss_r ? 1 : 0) - (dec_r ? 1 : 0);
  if t_start then
    N.trunc := true;
  elsif P.i_vld & wr & P.i_tag.e & is_h then
    N.trunc := false;
  end;

  -- output register and its check
  N.d_vld := P.p_vld;
  N.d_tag := P.p_tag;
  if P.d_vld then
    assert P.d_tag.g = gen & P.d_tag.b = out_b "beat of the wrong batch at the output";
    assert P.d_tag.i = out_i | (disc[out_b] & P.d_tag.e) "beat out of order or lost";
    if P.d_tag.e then
      out_b := out_b + 1;
      out_i := 0;
    else
      out_i := out_i + 1;
    end;
  end;

  -- ports: beat, announcement, grant, stop
  if snd < NBAT then
    N.i_vld := true;
    N.i_tag.g := gen;
    N.i_tag.b := snd;
    N.i_tag.i := sent[snd];
    N.i_tag.e := eob;
    N.i_rsv := cl_oldest() = snd;
    if N.i_rsv then cl_r := cl_r - 1; else cl_g := cl_g - 1; end;
    sent[snd] := sent[snd] + 1;
    if eob then
      eob_s[snd] := true;
      sent[snd] := 0;
    end;
  else
    N.i_vld := false;
    undefine N.i_tag;
    undefine N.i_rsv;
  end;
  if iss_g then cl_g := cl_g + 1; end;
  if iss_r then cl_r := cl_r + 1; end;

  if a then
    assert !P.ent[P.at].vld "announcement into a full table";
    N.ent[P.at].vld := true;
    N.ent[P.at].bat := ann_n;
    N.at := inc_e(P.at);
    ann_n := ann_n + 1;
  end;

  N.gnt_r := g;
  if g then
    N.gnt_b := gnt_n;
    gnt_n := gnt_n + 1;
  else
    undefine N.gnt_b;
  end;
  N.stop_r := s;

  if !N.gv then undefine N.gs; end;

  -- idle fields
  if N.st = P2 | N.st = ARM | N.st = ACT then
    if !N.rv then
      undefine N.rb;
      undefine N.rr_b;
      undefine N.rr_s;
      undefine N.last;
    end;
    if !N.cb then
      undefine N.a_blk;
      undefine N.a_j;
      undefine N.cur;
      undefine N.cur_cl;
    end;
    if !N.cb then
      undefine N.pf;
      undefine N.nx;
      undefine N.nx_cl;
      nx_for := NBLK;
    elsif !N.cur_cl then
      undefine N.pf;
      undefine N.nx;
      undefine N.nx_cl;
      nx_for := NBLK;
    end;
  end;

  cover "read, block closed" c_close;
  cover "read, then W1's beat follows" !CUT | c_follow;
  cover "read catches the writer" !CUT | c_catch;
  cover "forward while the drain does not send" !CUT | c_fwd;
  cover "a held cursor takes W1's write into its copy" !CUT | c_merge;
  cover "W1 writes the batch that the drain prepares" !CUT | NBAT < 2 | (hw & (P.st = IDLE | P.st = P1 | P.st = P2));
  cover "W1 writes the EOB beat while the drain prepares" !CUT | NBAT < 2 | (hw & P.w1_tag.e & (P.st = P1 | P.st = P2));
  cover "W1 opens a block after pf" !CUT | MAXLEN < 8 | after_pf | (w_lnk & BREAK = 3);
  cover "the cursor enters pf as W1 writes it" !CUT | MAXLEN < 8 | c_enter;

  P := N;
end;

startstate "reset"
begin
  reset_part(P);
  reset_env();
  gen := 0;
end;

ruleset snd : own_t; eob : boolean; g : boolean; a : boolean; s : boolean do
  rule "cycle"
    (snd = NBAT ->
      !eob)
    & (snd < NBAT ->
      snd < ann_n & !eob_s[snd] & sent[snd] < MAXLEN
      & (sent[snd] = MAXLEN - 1 -> eob)
      & (cl_oldest() = snd ? cl_r > 0 : cl_g > 0))
    & (g -> gnt_n < ann_n & gnt_n = out_b & !P.gnt_r)
    & (a -> ann_n < NBAT & ann_n - out_b < NE)
  ==>
  begin
    cycle(snd, eob, g, a, s);
  end;
end;

rule "reset in mid-stream"
  gen = 0 & out_b < NBAT
==>
begin
  reset_part(P);
  reset_env();
  gen := 1;
end;

invariant "a block has one owner"
  forall b : blk_t do
    (own[b] = NBAT) =
      (P.fmap[b] | (P.nf_vld & P.nf = b) | (P.rel1 & P.rel1_b = b) | (P.rel2 & P.rel2_b = b))
  end;

invariant "free count matches the free list"
  P.fcnt = free_count(P);

cover "a beat sent by the bypass"
  !CUT | P.p_byp;

cover "the drain caught up at an open tail block"
  !CUT | (P.st = ACT & !P.rv & P.cb);

cover "two blocks released in one cycle"
  !CUT | MAXLEN < 5 | P.rel2;

cover "W0 takes the tail from W1"
  CRD_R < 2 | (P.w0_vld & P.w1_vld & P.w0_ent = P.w1_ent);

cover "a truncated batch"
  CUT | MAXLEN < 5 | P.trunc;

liveness "every batch can still be delivered"
  out_b = NBAT;
