# the RTL's pipeline delays are not modelled, only its rules

import random
from collections import deque, namedtuple

# parameters
NB = 32
SEQW = 14
SEQ_MOD = 1 << SEQW
NPART = 8
NBLK = 128
RSV_DEF = 32
RSV_MIN = 8
RSV_MAX = 96
CRD_RSV = 16
CRD_GEN = 16
FIFO_DEPTH = 128
DISPATCH_GAP = 16          # cycles from dispatch to a batch's first beat
ANN_LIMIT = 4              # cycles from skid-buffer entry to announcement

MASK32 = 0xFFFFFFFF
END_WORD = 0xFFFFFFFFFFFFFFFF
BLOCK_ID = 0x0B0B0001
BLOCK_ID_FINAL = 0x0B0B0002
REVISIONS = ("base", "final")


class ModelError(Exception):
    """A rule of the specification was broken inside the model (overflow,
    a beat from a partition that does not own the output, and so on)."""


# data function and eop rule of the case files

def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def beat_word(seed, i, k):
    return mix32(((seed << 8) ^ (i << 3) ^ k) & MASK32)


def beat_data(seed, i):
    """256 data bits of beat i of a batch with data seed `seed`."""
    d = 0
    for k in range(8):
        d |= beat_word(seed, i, k) << (32 * k)
    return d


def beat_eop(seed, i, length):
    if i == length - 1:
        return 1
    return 1 if (mix32((seed ^ 0xA5A50000 ^ i) & MASK32) & 7) == 0 else 0


def beat_sb(seq, eop, eob):
    return (eob << 15) | (eop << 14) | (seq & (SEQ_MOD - 1))


def pack_word(cl, seq, length, seed):
    """One 64-bit line of a case file (stim or exp)."""
    return ((cl & 0xFF) << 56) | ((seq & 0xFFFF) << 40) | \
           ((length & 0xFFFF) << 24) | (seed & 0xFFFFFF)


def unpack_word(w):
    return (w >> 56) & 0xFF, (w >> 40) & 0xFFFF, (w >> 24) & 0xFFFF, \
        w & 0xFFFFFF


# a beat as the cluster sends it. Data is a function of (seed, idx), so the
# model carries the seed and index, not the 256 bits.
Beat = namedtuple("Beat", "seq idx length seed eop eob")


def make_beat(seq, idx, length, seed):
    return Beat(seq, idx, length, seed, beat_eop(seed, idx, length),
                1 if idx == length - 1 else 0)


Batch = namedtuple("Batch", "cl seq length seed")


# partition

class Block:
    """One 4-slot block: 2 slots in each bank, beats in write order."""
    __slots__ = ("nxt", "order", "used", "beats")

    def __init__(self):
        self.nxt = None
        self.order = []        # bank of each beat, in write order
        self.used = [0, 0]     # slots used in bank 0 and bank 1
        self.beats = []        # the beats, in write order


class Copy:
    """The drain's copy of one link entry (final revision): the bank of each
    beat in write order, and the next block once the block is closed."""
    __slots__ = ("order", "nxt")

    def __init__(self, order, nxt=None):
        self.order = list(order)
        self.nxt = nxt


class Entry:
    """One open-batch table entry."""
    __slots__ = ("seq", "head", "tail", "count", "eob_in", "trunc",
                 "discarded", "kept")

    def __init__(self, seq):
        self.seq = seq
        self.head = None
        self.tail = None
        self.count = 0         # beats stored
        self.eob_in = False    # EOB beat stored: the batch is complete
        self.trunc = False     # truncation rule in force
        self.discarded = 0
        self.kept = False      # its EOB beat took the kept block


PartOut = namedtuple("PartOut",
                     "crd_g crd_r drn sts_beat sts_drop sts_trunc")


class Partition:
    """pob_part at the level of its rules, one call of step() a cycle."""

    def __init__(self, pid=0, nb=NB, rsv=RSV_DEF, rev="base"):
        assert rev in REVISIONS
        self.pid = pid
        self.nb = nb
        self.rsv = rsv
        self.rev = rev
        self.cut = rev == "final"
        self.en = 0
        self.free = deque(range(NBLK))
        self.blocks = {}
        self.table = []          # entries in announcement order
        self.out_g = 0
        self.out_r = 0
        self.gnt_seq = None
        self.drain = None        # [entry, block id, position]
        # final revision: copies of the link entries at the cursor (cur)
        # and of the next block (nx at pf), the batch's EOB seen, and the
        # roles of the copies at the start of the cycle
        self.cur = self.nx = self.pf = None
        self.b_eob = False
        self.prep = False
        self.roles = None
        self.kept_taken = False  # a truncated EOB holds the kept block
        # statistics for the tests
        self.cycle = 0
        self.bank_conflicts = 0
        self.peak_used = 0
        self.n_beat = self.n_drop = self.n_trunc = 0
        self.last_read_bank = None
        self.last_write_bank = None
        self.gen_issue_log = []  # (cycle, avail after, out_r after, rsv)
        self.n_bypass = 0
        self.write_log = {}      # (seq, idx) -> cycle written
        self.drain_log = {}      # (seq, idx) -> cycle sent on the drain

    def reset(self):
        """Core reset: everything goes, including the drain's cursor."""
        self.__init__(self.pid, self.nb, self.rsv, self.rev)

    # queries
    def avail(self):
        """Free blocks that back no credit."""
        return len(self.free) - self.out_g - self.out_r - 1

    def oldest_unfinished(self):
        for e in self.table:
            if not e.eob_in:
                return e
        return None

    def lookup(self, seq):
        """The oldest open entry of the seq, which a repeated assignment can
        leave open beside a younger one."""
        for e in self.table:
            if e.seq == seq and not e.eob_in:
                return e
        return None

    def used_blocks(self):
        return NBLK - len(self.free)

    def backing_need(self):
        """Free blocks that the outstanding credits and the kept block need.
        Every outstanding credit is backed by one whole free block; the kept
        block backs the one credit of a truncated batch, or is held back."""
        h = self.oldest_unfinished()
        if self.kept_taken:
            return self.out_g + self.out_r
        if h is not None and h.trunc:
            return self.out_g + max(self.out_r, 1)
        return self.out_g + self.out_r + 1

    # rules that the tests break one at a time
    def reserved_ok(self, avail, h):
        if h is not None and h.trunc:
            return self.out_r == 0          # one at a time, the kept block
        return self.out_r < CRD_RSV and avail >= 1

    def general_ok(self, avail_after, out_r_after):
        return (self.out_g < CRD_GEN and
                avail_after >= self.rsv + (CRD_RSV - out_r_after))

    def credit_enabled(self):
        return self.en == 1

    def may_drain(self, e):
        """Base revision: granted with its seq, and complete. Final
        revision: granted with its seq, complete or not."""
        if self.cut:
            return e.seq == self.gnt_seq
        return e.seq == self.gnt_seq and e.eob_in

    def copies_take_after_pf(self):
        """A beat that opens a block after pf writes the next pointer of
        the nx copy on the same edge."""
        return True

    def prep_takes_w1(self):
        """W1's write in the cycle in which the drain loads its batch goes
        into the loaded copies, and its EOB flag is kept."""
        return True

    def roles_after_edge(self):
        """The copies take W1's write by the roles that they have after the
        cursor's move on the same edge."""
        return True

    def bypass_allowed(self):
        """Final revision: a beat of the head batch written while the drain
        has read every stored beat of it leaves in the same cycle."""
        return True

    def truncation_exists(self):
        """The final revision has no truncation."""
        return not self.cut

    def drop_not_open(self):
        """A beat that is not open returns its credit to the general pool."""
        if self.out_g > 0:
            self.out_g -= 1

    def may_truncate(self, h):
        return (h.seq == self.gnt_seq and self.table and self.table[0] is h
                and self.avail() <= 0 and self.out_r == 0)

    def write_bank(self, e, drain_bank):
        """DR-1: the write takes the bank that the drain leaves free; with
        the drain idle, the bank that keeps the tail block fullest."""
        if drain_bank is not None:
            return 1 - drain_bank
        if e.tail is None:
            return 0
        u = self.blocks[e.tail].used
        if u[0] < 2 and u[1] < 2:
            return 0 if u[0] <= u[1] else 1
        if u[0] < 2:
            return 0
        if u[1] < 2:
            return 1
        return 0

    # one cycle
    def step(self, beat=None, ann=None, gnt=None, stop=False):
        """One cycle, in this order: announcement, grant, drain read (which
        fixes the bank the write may not take), arrival of a beat, release
        of the block the drain finished, truncation rule, credit issue.
        beat, ann and gnt are what reaches ingress stage I1 and the table
        this cycle; the RTL's pipeline delays are not modelled."""
        self.cycle += 1
        sts_beat = sts_drop = sts_trunc = 0
        if ann is not None:
            if len(self.table) >= self.nb:
                raise ModelError("part %d: announcement beyond NB" % self.pid)
            self.table.append(Entry(ann))
        if gnt is not None:
            self.gnt_seq = gnt

        # drain: one read a cycle from the granted, complete drain head.
        drn = None
        drain_bank = None
        release = None
        releases = []
        if self.cut:
            self._ct_prepare()
            if self.drain is not None and self.may_drain(self.drain[0]):
                releases += self._ct_advance()
                if not stop and self._ct_ready():
                    drn, drain_bank, rel = self._ct_read()
                    releases += rel
            self._ct_reload()
            self.last_read_bank = drain_bank
        else:
            if self.drain is None and self.table:
                e = self.table[0]
                if self.may_drain(e):
                    self.drain = [e, e.head, 0]
            self.last_read_bank = None
            if self.drain is not None and not stop:
                e, bid, pos = self.drain
                blk = self.blocks[bid]
                drn = blk.beats[pos]
                drain_bank = blk.order[pos]
                self.last_read_bank = drain_bank
                pos += 1
                if pos == len(blk.beats):
                    release = bid
                    bid = blk.nxt
                    pos = 0
                self.drain[1:] = [bid, pos]
                if drn.eob:
                    if bid is not None:
                        raise ModelError("part %d: blocks after EOB"
                                         % self.pid)
                    self.table.pop(0)
                    if e.kept:
                        self.kept_taken = False
                    self.drain = None

        # arrival of a beat
        self.last_write_bank = None
        written = None
        if beat is not None:
            sts_beat = 1
            self.n_beat += 1
            e = self.lookup(beat.seq)
            h = self.oldest_unfinished()
            if e is None:
                sts_drop = 1
                self.drop_not_open()
            else:
                rsv_class = e is h
                if rsv_class and self.out_r == 0 or \
                        not rsv_class and self.out_g == 0:
                    sts_drop = 1
                else:
                    if rsv_class:
                        self.out_r -= 1
                    else:
                        self.out_g -= 1
                    if e.trunc and not beat.eob:
                        sts_trunc = 1
                        e.discarded += 1
                    else:
                        self._write(e, beat, drain_bank)
                        written = e
            if sts_drop:
                self.n_drop += 1
            if sts_trunc:
                self.n_trunc += 1

        # bypass: the beat just written is the next one of the head batch,
        # and the drain has read every stored beat of it.
        if self.cut and drn is None and not stop and written is not None \
                and self.drain is not None and self.drain[0] is written \
                and self.may_drain(written) and self.bypass_allowed():
            releases += self._ct_advance(bypass=True)
            if self._ct_ready():
                drn, _, rel = self._ct_read()
                releases += rel
                self.n_bypass += 1

        if release is not None:
            releases.append(release)
        for r in releases:
            del self.blocks[r]
            self.free.append(r)

        # truncation rule
        h = self.oldest_unfinished()
        if h is not None and not h.trunc and self.truncation_exists() and \
                self.may_truncate(h):
            h.trunc = True

        # credit issue
        crd_g = crd_r = 0
        if self.credit_enabled():
            avail = self.avail()
            if self.reserved_ok(avail, h):
                crd_r = 1
                self.out_r += 1
                avail -= 1
            if self.general_ok(avail - 1, self.out_r):
                crd_g = 1
                self.out_g += 1
                self.gen_issue_log.append(
                    (self.cycle, self.avail(), self.out_r, self.rsv))
        self.peak_used = max(self.peak_used, self.used_blocks())
        if drn is not None:
            self.drain_log[(drn.seq, drn.idx)] = self.cycle
        return PartOut(crd_g, crd_r, drn, sts_beat, sts_drop, sts_trunc)

    # final revision: the drain follows the writer
    def _copy(self, bid):
        blk = self.blocks[bid]
        return Copy(blk.order, blk.nxt)

    def _ct_prepare(self):
        """Loads the drain-head batch as soon as its entry is valid, grant or
        not, with a copy of its first link entry. It reads the link table
        before this cycle's write."""
        self.prep = False
        if self.drain is None and self.table:
            e = self.table[0]
            self.drain = [e, e.head, 0]
            self.b_eob = e.eob_in
            self.prep = True
            self.cur = self.nx = self.pf = None
            if e.head is not None:
                self.cur = self._copy(e.head)
                self.pf = self.cur.nxt
        self.roles = None
        if self.drain is not None:
            self.roles = (self.drain[1], self.cur, self.pf, self.nx)

    def _ct_reload(self):
        """nx is reloaded from the link table at pf in every cycle in which
        the cursor's block is closed. The value read is that of the link
        table before this cycle's write, and the cursor moves on it in the
        next cycle."""
        if self.cur is not None and self.cur.nxt is not None:
            self.pf = self.cur.nxt
            self.nx = self._copy(self.pf)

    def _ct_advance(self, bypass=False):
        """Moves the cursor past its block once it has read every beat of
        it and the block is closed, taking cur from nx. Returns the blocks
        so left, which are released. The open tail block is kept, because
        the writer can still append to it."""
        e, bid, pos = self.drain
        rel = []
        while bid is not None and self.cur is not None and \
                pos == len(self.cur.order) and self.cur.nxt is not None:
            rel.append(bid)
            bid, pos = self.cur.nxt, 0
            if bypass and not self.roles_after_edge():
                continue
            if self.nx is None:
                raise ModelError("part %d: cursor left block %d before nx "
                                 "was loaded" % (self.pid, rel[-1]))
            self.cur = Copy(self.nx.order, self.nx.nxt)
            self.pf = self.cur.nxt
            self.nx = None
        self.drain[1:] = [bid, pos]
        return rel

    def _ct_ready(self):
        if self.drain is None or self.cur is None:
            return False
        _, bid, pos = self.drain
        return bid is not None and pos < len(self.cur.order)

    def _stored(self, bid, bank, slot):
        blk = self.blocks.get(bid)
        if blk is not None:
            for k, b in enumerate(blk.order):
                if b == bank and blk.order[:k].count(bank) == slot:
                    return blk.beats[k]
        raise ModelError("part %d: read of an unwritten slot (block %s, "
                         "bank %d, slot %d)" % (self.pid, bid, bank, slot))

    def _ct_read(self):
        """Sends the beat at the cursor, at the address that the copies
        give. Returns (beat, bank, releases)."""
        e, bid, pos = self.drain
        bank = self.cur.order[pos]
        beat = self._stored(bid, bank, self.cur.order[:pos].count(bank))
        pos += 1
        self.drain[1:] = [bid, pos]
        rel = []
        if self.b_eob and bid == e.tail and pos == len(self.cur.order):
            if not beat.eob:
                raise ModelError("part %d: beat %d of seq %d sent as the "
                                 "EOB" % (self.pid, beat.idx, beat.seq))
            rel.append(bid)
            self.table.pop(0)
            self.drain = None
            self.cur = self.nx = self.pf = None
        else:
            rel += self._ct_advance()
        return beat, bank, rel

    def _ct_merge(self, e, bid, bank, prev, eob):
        """W1's write of the drain-head batch goes into the copies on its
        own edge: an append to the block that it is in, a new block to the
        copy of the block before it, an empty cursor to the batch's first
        beat."""
        if self.drain is None or self.drain[0] is not e:
            return
        if self.prep and not self.prep_takes_w1():
            return
        if eob:
            self.b_eob = True
        at, cur, pf, nx = self.drain[1], self.cur, self.pf, self.nx
        if not self.roles_after_edge():
            at, old_cur, pf, old_nx = self.roles
            if self.drain[1] != at:
                cur = old_cur
            if self.pf != pf:
                nx = old_nx
        if at is None:
            blk = self.blocks[bid]
            self.drain[1:] = [bid, len(blk.order) - 1]
            self.cur = Copy(blk.order)
        elif bid != prev and prev == at:
            cur.nxt = bid
            self.pf = bid
            self.nx = Copy([bank])
        elif bid != prev and prev == pf:
            if nx is not None and self.copies_take_after_pf():
                nx.nxt = bid
        elif bid == at:
            cur.order.append(bank)
        elif bid == pf and nx is not None:
            nx.order.append(bank)

    def _write(self, e, beat, drain_bank):
        if e.tail is not None and e.tail not in self.blocks:
            raise ModelError("part %d: write to released block %d"
                             % (self.pid, e.tail))
        bank = self.write_bank(e, drain_bank)
        if drain_bank is not None and bank == drain_bank:
            self.bank_conflicts += 1
        prev = e.tail
        t = self.blocks[e.tail] if e.tail is not None else None
        if t is None or t.used[bank] >= 2:
            if not self.free:
                raise ModelError("part %d: overflow, no free block for seq %d"
                                 % (self.pid, beat.seq))
            bid = self.free.popleft()
            nblk = Block()
            self.blocks[bid] = nblk
            if t is None:
                e.head = bid
            else:
                t.nxt = bid
            e.tail = bid
            t = nblk
            if e.trunc:
                e.kept = True
                self.kept_taken = True
        t.order.append(bank)
        t.used[bank] += 1
        t.beats.append(beat)
        e.count += 1
        self.write_log[(beat.seq, beat.idx)] = self.cycle
        self.last_write_bank = bank
        if beat.eob:
            e.eob_in = True
        if self.cut:
            self._ct_merge(e, e.tail, bank, prev, beat.eob)


# cluster

class Cluster:
    """A geometry cluster: zero credits at reset, reserved credits only on
    its oldest unfinished batch, general credits on every other batch.

    mode 'serial' sends one batch at a time (its oldest unfinished);
    'interleave' mixes the ready batches at random, keeping runs of
    `stick` probability on one batch; 'young' sends younger batches
    whenever it holds a general credit, the oldest only when it holds none.
    Nothing is sent before cycle `start`."""

    def __init__(self, cid, rng, mode="interleave", p_send=1.0, stick=0.7,
                 start=0):
        self.cid = cid
        self.start = start
        self.rng = rng
        self.mode = mode
        self.p_send = p_send
        self.stick = stick
        self.crd_g = 0
        self.crd_r = 0
        self.batches = []      # [Batch, next beat index, ready cycle]
        self.cur = None
        self.sent = 0

    def dispatch(self, batch, cycle):
        self.batches.append([batch, 0, cycle + DISPATCH_GAP])

    def credit(self, g, r):
        self.crd_g += g
        self.crd_r += r

    def pending(self):
        return len(self.batches)

    def step(self, cycle):
        """Returns (beat, reserved class) or None."""
        if not self.batches or cycle < self.start or \
                self.rng.random() >= self.p_send:
            return None
        opts = []
        h = self.batches[0]
        if h[2] <= cycle and self.crd_r > 0:
            opts.append(h)
        if self.mode != "serial" and self.crd_g > 0:
            young = [b for b in self.batches[1:] if b[2] <= cycle]
            if self.mode == "young" and young:
                opts = young
            else:
                opts += young
        if not opts:
            return None
        if self.cur is not None and any(o is self.cur for o in opts) and \
                self.rng.random() < self.stick:
            pick = self.cur
        else:
            pick = self.rng.choice(opts)
        self.cur = pick
        batch, idx, _ = pick
        rsv = pick is h
        if rsv:
            self.crd_r -= 1
        else:
            self.crd_g -= 1
        beat = make_beat(batch.seq, idx, batch.length, batch.seed)
        pick[1] += 1
        if pick[1] == batch.length:
            self.batches = [b for b in self.batches if b is not pick]
            self.cur = None
        self.sent += 1
        return beat, rsv


# register map

class Regs:
    def __init__(self, rev="base"):
        self.block_id = BLOCK_ID_FINAL if rev == "final" else BLOCK_ID
        self.ctrl_en = 0
        self.err_top = 0
        self.err_part = 0
        self.cfg_rsv = [RSV_DEF] * NPART
        self.beats_in = [0] * NPART
        self.batches_out = [0] * NPART
        self.beats_out = 0
        self.stall_cycles = 0
        self.discards = [0] * NPART

    @staticmethod
    def clamp_rsv(v):
        # the whole written word is compared: a write of 200 stores 96.
        return min(max(v, RSV_MIN), RSV_MAX)

    def read(self, addr):
        if addr == 0x000:
            return self.ctrl_en
        if addr == 0x001:
            return self.block_id
        if addr == 0x002:
            return self.err_top
        if addr == 0x003:
            return self.err_part
        if 0x008 <= addr < 0x010:
            return self.cfg_rsv[addr - 0x008]
        if 0x010 <= addr < 0x018:
            return self.beats_in[addr - 0x010]
        if 0x018 <= addr < 0x020:
            return self.batches_out[addr - 0x018]
        if addr == 0x020:
            return self.beats_out
        if addr == 0x021:
            return self.stall_cycles
        if 0x028 <= addr < 0x030:
            return self.discards[addr - 0x028]
        return 0

    def write(self, addr, data):
        """Applied before the events of the same cycle: an event wins."""
        data &= MASK32
        if addr == 0x000:
            self.ctrl_en = data & 1
        elif addr == 0x002:
            self.err_top &= ~data & 0x1
        elif addr == 0x003:
            self.err_part &= ~data & 0xFFFF
        elif 0x008 <= addr < 0x010:
            self.cfg_rsv[addr - 0x008] = self.clamp_rsv(data)

    def count(self, name, p=None, n=1):
        if p is None:
            setattr(self, name, (getattr(self, name) + n) & MASK32)
        else:
            lst = getattr(self, name)
            lst[p] = (lst[p] + n) & MASK32


# top

TopOut = namedtuple("TopOut", "asg_rdy crd ras_vld ras rdata")


class Top:
    """pob_top with its eight partitions. Delays are parameters of the
    model, not of the specification; the rules do not depend on them."""

    def __init__(self, nb=NB, ann_delay=2, gnt_delay=2, drn_delay=2,
                 stop_level=4, rev="base"):
        assert 0 <= ann_delay <= ANN_LIMIT
        self._kw = dict(nb=nb, ann_delay=ann_delay, gnt_delay=gnt_delay,
                        drn_delay=drn_delay, stop_level=stop_level, rev=rev)
        self.nb = nb
        self.rev = rev
        self.parts = [Partition(p, nb, rev=rev) for p in range(NPART)]
        self.regs = Regs(rev)
        self.fifo = deque()
        self.exp_seq = None
        self.open_cnt = [0] * NPART
        self.asg_rdy = 0
        self.ann_delay = ann_delay
        self.gnt_delay = gnt_delay
        self.drn_delay = drn_delay
        self.stop_level = stop_level
        self.cycle = 0
        self.ann_pipe = deque()      # (due cycle, partition, seq, entry cycle)
        self.gnt_pipe = deque()      # (due cycle, partition, seq)
        self.drn_pipe = [deque() for _ in range(NPART)]
        self.granted = False
        self.queue = deque()         # merge skid buffer of (cl, beat)
        self.stop = [False] * NPART
        self.gnt_log = []            # (cycle, partition, seq)
        self.ann_log = []            # (entry cycle, announce cycle, p, seq)
        self.peak_queue = 0
        self.peak_fifo = 0
        self.peak_open = 0

    def reset(self):
        """Core reset of the block: the top's state and every partition."""
        parts = self.parts
        self.__init__(**self._kw)
        for p in parts:
            p.reset()
        self.parts = parts

    # rules that the tests break one at a time
    def asg_rdy_next(self):
        if FIFO_DEPTH - len(self.fifo) <= 2:
            return 0
        if any(self.nb - c <= 2 for c in self.open_cnt):
            return 0
        return 1

    def seq_check(self, seq):
        if self.exp_seq is not None and seq != self.exp_seq:
            return True
        return False

    def expect_next(self, seq):
        """Re-base: the expected seq follows the seq just taken."""
        return (seq + 1) % SEQ_MOD

    def grant_seq(self):
        return self.fifo[0][0]

    def merge_take(self, p, b):
        """A beat enters the merge: it must come from the head of order.
        Its EOB pops the FIFO and advances the head."""
        if not self.fifo or self.fifo[0][1] != p or self.fifo[0][0] != b.seq:
            raise ModelError("merge: beat of seq %d from part %d, not the "
                             "head of order" % (b.seq, p))
        self.queue.append((p, b))
        if b.eob:
            self.fifo.popleft()
            self.open_cnt[p] -= 1
            self.granted = False

    def step(self, asg=None, beats=None, ras_rdy=1, reg=None):
        """asg: (seq, cl) when asg_vld is 1; beats: list of NPART beats (or
        None) arriving at the partitions' ingress; reg: ('r', addr) or
        ('w', addr, data)."""
        self.cycle += 1
        cyc = self.cycle
        rg = self.regs
        rdata = None
        if reg is not None:
            if reg[0] == "w":
                rg.write(reg[1], reg[2])
            else:
                rdata = rg.read(reg[1])
        ev_top = 0
        ev_part = 0

        # assignment link: a transfer when asg_vld and asg_rdy are both 1.
        rdy = self.asg_rdy
        if asg is not None and rdy:
            seq, cl = asg
            seq &= SEQ_MOD - 1
            if self.seq_check(seq):
                ev_top |= 1
            self.exp_seq = self.expect_next(seq)
            self.fifo.append((seq, cl))
            self.open_cnt[cl] += 1
            if len(self.fifo) > FIFO_DEPTH or self.open_cnt[cl] > self.nb:
                raise ModelError("assignment beyond FIFO or NB")
            self.ann_pipe.append((cyc + self.ann_delay, cl, seq, cyc))
            self.peak_fifo = max(self.peak_fifo, len(self.fifo))
            self.peak_open = max(self.peak_open, self.open_cnt[cl])

        # head of order: grant the FIFO head's partition once.
        if self.fifo and not self.granted:
            hseq = self.grant_seq()
            self.gnt_pipe.append((cyc + self.gnt_delay, self.fifo[0][1], hseq))
            self.gnt_log.append((cyc, self.fifo[0][1], hseq))
            self.granted = True

        anns = [None] * NPART
        while self.ann_pipe and self.ann_pipe[0][0] <= cyc:
            _, p, seq, t0 = self.ann_pipe.popleft()
            if anns[p] is not None:
                raise ModelError("two announcements in one cycle")
            anns[p] = seq
            self.ann_log.append((t0, cyc, p, seq))
        gnts = [None] * NPART
        while self.gnt_pipe and self.gnt_pipe[0][0] <= cyc:
            _, p, seq = self.gnt_pipe.popleft()
            gnts[p] = seq

        # partitions
        outs = []
        for p, part in enumerate(self.parts):
            part.en = rg.ctrl_en
            part.rsv = rg.cfg_rsv[p]
            b = beats[p] if beats else None
            o = part.step(b, anns[p], gnts[p], self.stop[p])
            outs.append(o)
            if o.sts_beat:
                rg.count("beats_in", p)
            if o.sts_drop:
                ev_part |= 1 << (2 * p)
            if o.sts_trunc:
                ev_part |= 1 << (2 * p + 1)
            if o.sts_drop or o.sts_trunc:
                rg.count("discards", p)
            if o.drn is not None:
                self.drn_pipe[p].append((cyc + self.drn_delay, o.drn))

        # merge input registers: only the owner drives its bus.
        for p in range(NPART):
            dp = self.drn_pipe[p]
            while dp and dp[0][0] <= cyc:
                _, b = dp.popleft()
                self.merge_take(p, b)
        self.peak_queue = max(self.peak_queue, len(self.queue))

        # raster output
        ras = None
        ras_vld = 1 if self.queue else 0
        if self.queue:
            if ras_rdy:
                ras = self.queue.popleft()
                rg.count("beats_out")
                if ras[1].eob:
                    rg.count("batches_out", ras[0])
            else:
                rg.count("stall_cycles")
        for p in range(NPART):
            self.stop[p] = len(self.queue) >= self.stop_level

        rg.err_top |= ev_top
        rg.err_part |= ev_part
        self.asg_rdy = self.asg_rdy_next()
        crd = [(o.crd_g, o.crd_r) for o in outs]
        return TopOut(rdy, crd, ras_vld, ras, rdata)


# system: distributor, clusters, links, top and raster engine

class System:
    """Runs a list of batches (assignment order) through the top.

    beat_delay and crd_delay are the link delays each way; hooks are called
    after every cycle with the system, for the tests' own checks."""

    def __init__(self, batches, seed=1, nb=NB, modes=None, p_send=1.0,
                 p_asg=1.0, p_ras=1.0, en_cycle=1, rsv=None, script=None,
                 beat_delay=2, crd_delay=3, stick=0.7, top_kw=None,
                 ras_pattern=None, start=None, rev="base"):
        self.rng = random.Random(seed)
        self.seed = seed
        self.top = Top(nb=nb, rev=rev, **(top_kw or {}))
        self.batches = list(batches)
        self._cl_kw = (modes, p_send, stick, start)
        self.clusters = self.make_clusters(0)
        self.p_asg = p_asg
        self.p_ras = p_ras
        self.ras_pattern = ras_pattern
        self.script = {}
        if en_cycle is not None:
            self.script.setdefault(en_cycle, []).append(("w", 0x000, 1))
        if rsv is not None:
            for p in range(NPART):
                self.script.setdefault(1, []).append(("w", 0x008 + p, rsv))
        for cyc, op in (script or []):
            self.script.setdefault(cyc, []).append(op)
        self.beat_delay = beat_delay
        self.crd_delay = crd_delay
        self.beat_pipe = [deque() for _ in range(NPART)]   # (due, beat, rsv)
        self.crd_pipe = [deque() for _ in range(NPART)]    # (due, g, r)
        self.next_asg = 0
        self.delivered = []       # (cycle, cl, beat)
        self.reads = []           # (cycle, addr, data)
        self.crd_log = []         # (cycle, p, g, r)
        self.hooks = []
        self.cycle = 0
        self.pending_ops = deque()
        self.n_out_batches = 0
        self.stall_count = 0      # ras_vld at 1 and ras_rdy at 0
        self.delivered_before_reset = []

    def make_clusters(self, salt):
        modes, p_send, stick, start = self._cl_kw
        out = []
        for c in range(NPART):
            mode = modes[c] if isinstance(modes, (list, tuple)) else \
                (modes or "interleave")
            ps = p_send[c] if isinstance(p_send, (list, tuple)) else p_send
            st = start[c] if start else 0
            out.append(Cluster(c, random.Random(self.seed * 131 + c + salt),
                               mode, ps, stick, st))
        return out

    def reset(self, batches):
        """A core reset in mid-stream, with the clusters, the distributor and
        the raster engine reset alike; `batches` is the stream after it.
        CTRL.en is written again in the next cycle."""
        self.delivered_before_reset += self.delivered
        self.delivered = []
        self.top.reset()
        self.batches = list(batches)
        self.clusters = self.make_clusters(1000)
        for c in self.clusters:
            c.start = self.cycle
        self.beat_pipe = [deque() for _ in range(NPART)]
        self.crd_pipe = [deque() for _ in range(NPART)]
        self.next_asg = 0
        self.n_out_batches = 0
        self.pending_ops = deque()
        self.script = {k: v for k, v in self.script.items() if k <= self.cycle}
        self.script.setdefault(self.cycle + 1, []).append(("w", 0x000, 1))

    def done(self):
        return self.n_out_batches == len(self.batches) and not self.top.queue

    def step(self):
        self.cycle += 1
        cyc = self.cycle
        top = self.top
        for op in self.script.get(cyc, []):
            self.pending_ops.append(op)
        reg = self.pending_ops.popleft() if self.pending_ops else None
        asg = None
        if self.next_asg < len(self.batches) and \
                self.rng.random() < self.p_asg:
            b = self.batches[self.next_asg]
            asg = (b.seq, b.cl)
        beats = [None] * NPART
        for p in range(NPART):
            bp = self.beat_pipe[p]
            if bp and bp[0][0] <= cyc:
                beats[p] = bp.popleft()[1]
        if self.ras_pattern is not None:
            ras_rdy = self.ras_pattern(cyc)
        else:
            ras_rdy = 1 if self.rng.random() < self.p_ras else 0
        out = top.step(asg, beats, ras_rdy, reg)
        if reg is not None and reg[0] == "r":
            self.reads.append((cyc, reg[1], out.rdata))
        if asg is not None and out.asg_rdy:
            b = self.batches[self.next_asg]
            self.clusters[b.cl].dispatch(b, cyc)
            self.next_asg += 1
        if out.ras_vld and not ras_rdy:
            self.stall_count += 1
        if out.ras is not None:
            self.delivered.append((cyc, out.ras[0], out.ras[1]))
            if out.ras[1].eob:
                self.n_out_batches += 1
        for p in range(NPART):
            g, r = out.crd[p]
            if g or r:
                self.crd_pipe[p].append((cyc + self.crd_delay, g, r))
                self.crd_log.append((cyc, p, g, r))
            cp = self.crd_pipe[p]
            while cp and cp[0][0] <= cyc:
                _, g2, r2 = cp.popleft()
                self.clusters[p].credit(g2, r2)
            sent = self.clusters[p].step(cyc)
            if sent is not None:
                self.beat_pipe[p].append((cyc + self.beat_delay,) + sent)
        for h in self.hooks:
            h(self)

    def run(self, max_cycles=200000):
        while not self.done() and self.cycle < max_cycles:
            self.step()
        # let the scripted register operations finish
        last = max(self.script) if self.script else 0
        while (self.pending_ops or self.cycle < last) and \
                self.cycle < max_cycles + last:
            self.step()
        return self.done()

    # checks used by the tests and the case generator
    def credit_balance(self, p):
        """(partition out_g - held - in flight, same for out_r): zero when
        no credit is lost or made up."""
        part = self.top.parts[p]
        cl = self.clusters[p]
        fg = sum(x[1] for x in self.crd_pipe[p])
        fr = sum(x[2] for x in self.crd_pipe[p])
        bg = sum(1 for x in self.beat_pipe[p] if not x[2])
        br = sum(1 for x in self.beat_pipe[p] if x[2])
        return (part.out_g - cl.crd_g - fg - bg,
                part.out_r - cl.crd_r - fr - br)

    def output_batches(self):
        """The delivered stream cut into batches: list of (cl, seq, beats)."""
        res = []
        cur = []
        for _, cl, b in self.delivered:
            cur.append(b)
            if b.eob:
                res.append((cl, b.seq, cur))
                cur = []
        return res

    def expected_words(self):
        """exp.hex words from what the model delivered."""
        words = []
        by_seq = {}
        for b in self.batches:
            by_seq.setdefault(b.seq, []).append(b)
        for cl, seq, beats in self.output_batches():
            b = by_seq[seq].pop(0)
            words.append(pack_word(cl, seq, len(beats), b.seed))
        return words


def check_stream(batches, out_batches):
    """Checks the delivered stream against the assignment order and the data
    rule: each batch comes out in order, whole, or truncated as stored
    beats 0..n-2 followed by its EOB beat. Returns a list of faults."""
    faults = []
    if len(out_batches) != len(batches):
        faults.append("%d batches out, %d assigned"
                      % (len(out_batches), len(batches)))
    for k, (exp, got) in enumerate(zip(batches, out_batches)):
        cl, seq, beats = got
        if (cl, seq) != (exp.cl, exp.seq):
            faults.append("batch %d: got cl %d seq %d, expected cl %d seq %d"
                          % (k, cl, seq, exp.cl, exp.seq))
            continue
        n = len(beats)
        want = list(range(n - 1)) + [exp.length - 1]
        if n > exp.length:
            faults.append("batch %d: %d beats of %d" % (k, n, exp.length))
        for j, b in enumerate(beats):
            if j >= len(want):
                break
            ok = (b.seq == exp.seq and b.seed == exp.seed and
                  b.idx == want[j] and
                  b.eob == (1 if j == n - 1 else 0) and
                  b.eop == beat_eop(exp.seed, b.idx, exp.length))
            if not ok:
                faults.append("batch %d beat %d: %r" % (k, j, b))
                break
    return faults
