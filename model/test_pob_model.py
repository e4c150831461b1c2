import os
import random
import shutil
import sys
import tempfile
import unittest

sys.dont_write_bytecode = True   # keep the source tree clean
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pob_model as m  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.normpath(os.path.join(HERE, ".."))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")


# test support

class Watch:
    """Per-cycle checks on a running system: every outstanding credit backed
    by a whole free block (plus the kept block), no credit lost or made up,
    no write in the bank the drain reads."""

    def __init__(self, sys_):
        self.faults = []
        self.max_used = [0] * m.NPART
        self.stuck = [0] * m.NPART   # cycles with avail <= 0 and out_r == 0
        sys_.hooks.append(self)

    def __call__(self, s):
        for p, part in enumerate(s.top.parts):
            if len(part.free) < part.backing_need():
                self.faults.append("cycle %d part %d: %d free blocks back "
                                   "%d" % (s.cycle, p, len(part.free),
                                           part.backing_need()))
            bal = s.credit_balance(p)
            if bal != (0, 0):
                self.faults.append("cycle %d part %d: credit balance %r"
                                   % (s.cycle, p, bal))
            if part.last_read_bank is not None and \
                    part.last_read_bank == part.last_write_bank:
                self.faults.append("cycle %d part %d: write in the read bank"
                                   % (s.cycle, p))
            self.max_used[p] = max(self.max_used[p], part.used_blocks())
            if part.avail() <= 0 and part.out_r == 0:
                self.stuck[p] += 1
        del self.faults[20:]


def random_batches(rng, n, clusters=range(8), lens=(1, 64), seq0=0):
    cl = list(clusters)
    return [m.Batch(rng.choice(cl), (seq0 + k) % m.SEQ_MOD,
                    rng.randint(*lens), rng.getrandbits(24))
            for k in range(n)]


def truncated(batches, sys_):
    outs = sys_.output_batches()
    return [(b, len(o[2])) for b, o in zip(batches, outs)
            if len(o[2]) < b.length]


class FirstAloneCluster(m.Cluster):
    """Sends its first batch alone, then mixes the rest at random (mode of
    the base class), so that they are written while the first drains."""

    def __init__(self, cid, first_seq, **kw):
        super().__init__(cid, random.Random(cid), **kw)
        self.first_seq = first_seq

    def step(self, cycle):
        if self.batches and self.batches[0][0].seq == self.first_seq:
            save, self.mode = self.mode, "serial"
            try:
                return super().step(cycle)
            finally:
                self.mode = save
        return super().step(cycle)


class AltCluster(m.Cluster):
    """Adversarial interleave: the first batch alone, then cycle by cycle the
    oldest unfinished batch (even cycles, reserved credits) and a younger one
    (odd cycles, general credits). While an older batch drains, the bank
    steering then sends every beat of the oldest batch into one bank, and
    each of its blocks closes after 2 beats."""

    def __init__(self, cid, first_seq):
        super().__init__(cid, random.Random(cid))
        self.first_seq = first_seq

    def step(self, cycle):
        if not self.batches:
            return None
        h = self.batches[0]
        pick = None
        if h[0].seq == self.first_seq or cycle % 2 == 0:
            if h[2] <= cycle and self.crd_r > 0:
                pick = h
        elif self.crd_g > 0:
            for b in self.batches[1:]:
                if b[2] <= cycle:
                    pick = b
                    break
        if pick is None:
            return None
        rsv = pick is h
        if rsv:
            self.crd_r -= 1
        else:
            self.crd_g -= 1
        batch, idx, _ = pick
        beat = m.make_beat(batch.seq, idx, batch.length, batch.seed)
        pick[1] += 1
        if pick[1] == batch.length:
            self.batches = [b for b in self.batches if b is not pick]
        return beat, rsv


def alt_run(rsv, length, interleave=True, older=400, young=40, ylen=40):
    """Cluster 0: an older batch of `older` beats, then the batch under test
    (seq 1), then `young` younger batches."""
    b = [m.Batch(0, 0, older, 11), m.Batch(0, 1, length, 12)] + \
        [m.Batch(0, 2 + k, ylen, 13 + k) for k in range(young)]
    s = m.System(b, seed=1, rsv=rsv,
                 modes="interleave" if interleave else "serial")
    if interleave:
        s.clusters[0] = AltCluster(0, first_seq=0)
    w = Watch(s)
    ok = s.run(200000)
    return b, s, w, ok


# data function and case files

def mix32_ref(x):
    """Second, independent writing of mix32 (shared case format)."""
    x = x % 2 ** 32
    x = x ^ (x // 2 ** 16)
    x = (x * 2146121005) % 2 ** 32
    x = x ^ (x // 2 ** 15)
    x = (x * 2221713035) % 2 ** 32
    return x ^ (x // 2 ** 16)


def read_hex(path):
    with open(path) as f:
        lines = f.read().split("\n")
    head = lines[0]
    words = [int(x, 16) for x in lines[1:] if x.strip()]
    return head, words


class TestDataAndCases(unittest.TestCase):

    def test_data_function(self):
        rng = random.Random(5)
        for _ in range(2000):
            x = rng.getrandbits(32)
            self.assertEqual(m.mix32(x), mix32_ref(x))
        s, i = 0xABCDEF, 37
        d = m.beat_data(s, i)
        for k in range(8):
            self.assertEqual((d >> (32 * k)) & m.MASK32,
                             mix32_ref((s << 8) ^ (i << 3) ^ k))
        for n in (1, 2, 17, 1023):
            beats = [m.make_beat(9, i, n, s) for i in range(n)]
            self.assertEqual([b.eob for b in beats], [0] * (n - 1) + [1])
            self.assertEqual(beats[-1].eop, 1)
            for b in beats[:-1]:
                want = 1 if mix32_ref(s ^ 0xA5A50000 ^ b.idx) & 7 == 0 else 0
                self.assertEqual(b.eop, want)
        self.assertEqual(m.beat_sb(0x3FFF, 1, 1), 0xFFFF)
        self.assertEqual(m.beat_sb(5, 1, 0), 0x4005)

    def test_case_files(self):
        """The committed files are what the generator writes now, and each
        meets its case's description."""
        os.makedirs(BUILD, exist_ok=True)
        tmp = tempfile.mkdtemp(dir=BUILD)
        try:
            gen_cases.main_args(["--out", tmp, "--quiet"])
            names = sorted(os.listdir(tmp))
            self.assertIn("part_workload.stim.hex", names)
            for n in names:
                with open(os.path.join(tmp, n)) as f1, \
                        open(os.path.join(CASES, n)) as f2:
                    self.assertEqual(f1.read(), f2.read(),
                                     "%s differs from the generator" % n)
        finally:
            shutil.rmtree(tmp)
        spec = {"part_workload": (150, {0}, 1, 64),
                "top_workload": (320, set(range(8)), 1, 64),
                "top_short": (64, set(range(8)), 1, 5)}
        for name, (count, cls, lo, hi) in spec.items():
            h1, stim = read_hex(os.path.join(CASES, name + ".stim.hex"))
            h2, exp = read_hex(os.path.join(CASES, name + ".exp.hex"))
            for h in (h1, h2):
                self.assertTrue(h.startswith("// generated by "
                                             "model/gen_cases.py"))
                self.assertIn("seed", h)
            self.assertEqual(stim[-1], m.END_WORD)
            self.assertEqual(exp[-1], m.END_WORD)
            stim, exp = stim[:-1], exp[:-1]
            self.assertEqual(len(stim), count)
            # no truncation in these cases: the output is the stimulus
            self.assertEqual(stim, exp)
            seqs = [m.unpack_word(w)[1] for w in stim]
            for a, b in zip(seqs, seqs[1:]):
                self.assertEqual(b, (a + 1) % m.SEQ_MOD)
            self.assertEqual({m.unpack_word(w)[0] for w in stim}, cls)
            for w in stim:
                ln = m.unpack_word(w)[2]
                self.assertTrue(lo <= ln <= hi)
        # DR-11: runs of 16-beat batches alternating between two clusters
        _, stim = read_hex(os.path.join(CASES, "top_workload.stim.hex"))
        f = [m.unpack_word(w) for w in stim[:-1]]
        runs = 0
        for k in range(len(f) - 7):
            win = f[k:k + 8]
            if all(x[2] == 16 for x in win) and \
                    all(win[j][0] != win[j + 1][0] for j in range(7)):
                runs += 1
        self.assertGreater(runs, 0)
        # the data-function vectors
        _, vec = read_hex(os.path.join(CASES, "datafn.vec.hex"))
        self.assertEqual(vec[-1], (1 << 96) - 1)
        for w in vec[:-1]:
            s, i, k = w >> 72, (w >> 56) & 0xFFFF, (w >> 48) & 0xFF
            eop, n, word = (w >> 47) & 1, (w >> 32) & 0x7FFF, w & m.MASK32
            self.assertEqual(word, mix32_ref((s << 8) ^ (i << 3) ^ k))
            want = 1 if i == n - 1 or \
                mix32_ref(s ^ 0xA5A50000 ^ i) & 7 == 0 else 0
            self.assertEqual(eop, want)


# order

class TestOrder(unittest.TestCase):

    def test_order_across_clusters(self):
        """Batches of eight clusters, finished out of order, come out in
        assignment order, whole, with their data and sideband."""
        for seed in (1, 2):
            rng = random.Random(seed)
            b = random_batches(rng, 200, seq0=16300)
            # slow clusters finish late: out-of-order completion
            s = m.System(b, seed=seed, p_ras=0.8,
                         p_send=[0.3, 1, 0.6, 1, 0.2, 1, 0.9, 0.5])
            w = Watch(s)
            self.assertTrue(s.run(100000), "no progress")
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            self.assertEqual(w.faults, [])
            for c in range(8):
                self.assertEqual(s.top.regs.batches_out[c],
                                 sum(1 for x in b if x.cl == c))


# credits

class TestCredits(unittest.TestCase):

    def test_credit_backing_random(self):
        """Random runs under pressure, some batches longer than the store:
        every outstanding credit is backed by a whole free block, no credit
        is lost, no beat finds the store full, no beat is dropped."""
        pressure = 0
        for seed in (3, 4, 5):
            rng = random.Random(seed)
            b = []
            for k in range(160):
                ln = rng.choice([rng.randint(1, 5), rng.randint(1, 64),
                                 rng.randint(100, 700)])
                b.append(m.Batch(rng.randrange(4), k, ln, rng.getrandbits(24)))
            s = m.System(b, seed=seed, p_ras=0.5,
                         rsv=rng.choice([8, 32, 96]))
            w = Watch(s)
            self.assertTrue(s.run(300000), "hang")
            self.assertEqual(w.faults, [])
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            self.assertEqual(sum(p.n_drop for p in s.top.parts), 0)
            pressure += sum(w.stuck)
        self.assertGreater(pressure, 0, "the runs never filled a store")

    def test_r_floor(self):
        """General credits never take the unbacked free store below R plus
        what the reserved pool lacks of 16, and a reserved credit goes
        out every cycle that the pool is below 16 and a block backs it."""
        for rsv in (8, 32, 96):
            rng = random.Random(rsv)
            b = random_batches(rng, 120, clusters=[0], lens=(1, 40))
            s = m.System(b, seed=rsv, rsv=rsv, modes="young",
                         start=[400] + [0] * 7)
            part = s.top.parts[0]
            seen = {"floor": 0, "pool": 0}

            def hook(sy, part=part):
                # below 16 with a block to back one more: a reserved credit
                # must have gone out this cycle
                if part.en and part.out_r < m.CRD_RSV and part.avail() >= 1:
                    if not any(x[0] == sy.cycle and x[1] == 0 and x[3]
                               for x in sy.crd_log[-8:]):
                        seen["pool"] += 1
            s.hooks.append(hook)
            self.assertTrue(s.run(200000))
            self.assertGreater(len(part.gen_issue_log), 0)
            for cyc, avail, out_r, r in part.gen_issue_log:
                self.assertGreaterEqual(avail, r + m.CRD_RSV - out_r,
                                        "cycle %d R %d" % (cyc, r))
                if avail == r + m.CRD_RSV - out_r:
                    seen["floor"] += 1
            self.assertGreater(seen["floor"], 0, "floor never reached")
            self.assertEqual(seen["pool"], 0)

    def test_case5_no_credit_before_enable(self):
        """Second review, case 5: a cluster leaves reset with no credits and
        the block sends none while CTRL.en is 0."""
        rng = random.Random(7)
        b = random_batches(rng, 40, lens=(1, 8))
        s = m.System(b, seed=7, en_cycle=500)
        self.assertTrue(all(c.crd_g == 0 and c.crd_r == 0
                            for c in s.clusters))
        for _ in range(499):
            s.step()
        self.assertEqual(s.crd_log, [])
        self.assertEqual(sum(c.sent for c in s.clusters), 0)
        self.assertTrue(s.run(50000))
        self.assertGreater(min(x[0] for x in s.crd_log), 499)
        self.assertEqual(m.check_stream(b, s.output_batches()), [])

    def test_drop_rules(self):
        """Arrival of a beat, Errors: a beat whose seq is not open is dropped
        and returns its general credit, and a beat whose class has no credit
        is dropped."""
        part = m.Partition(0)
        part.en = 1
        part.step(ann=5)
        for _ in range(40):
            part.step()
        self.assertEqual((part.out_g, part.out_r), (16, 16))
        o = part.step(beat=m.make_beat(9, 0, 3, 1))        # not open
        self.assertEqual((o.sts_beat, o.sts_drop), (1, 1))
        self.assertEqual(part.out_g, 15 + o.crd_g)
        part.en = 0
        for _ in range(16):                                 # spend reserved
            o = part.step(beat=m.make_beat(5, 0, 40, 1))
            self.assertEqual(o.sts_drop, 0)
        self.assertEqual(part.out_r, 0)
        o = part.step(beat=m.make_beat(5, 16, 40, 1))       # no credit
        self.assertEqual(o.sts_drop, 1)
        self.assertEqual(part.lookup(5).count, 16)
        # at the top: ERR_PART.drop and DISCARDS of the partition
        top = m.Top()
        top.step(reg=("w", 0x000, 1))
        top.step(asg=(3, 2))
        for _ in range(30):
            top.step()
        beats = [None] * 8
        beats[2] = m.make_beat(4, 0, 1, 1)
        top.step(beats=beats)
        self.assertEqual(top.regs.read(0x003), 1 << 4)
        self.assertEqual(top.regs.read(0x028 + 2), 1)
        self.assertEqual(top.regs.read(0x010 + 2), 1)


# reserve and truncation, DR-1, DR-3, DR-4

class TestReserve(unittest.TestCase):

    def test_dr3_case_a_one_batch_fills_store(self):
        """DR-3 case A: a cluster that works one batch at a time fills more
        than three quarters of the store; R is a floor, not a ceiling."""
        b = [m.Batch(0, 0, 420, 1), m.Batch(0, 1, 3, 2)]
        s = m.System(b, seed=1, modes="serial",
                     ras_pattern=lambda c: 0 if c < 800 else 1)
        w = Watch(s)
        self.assertTrue(s.run(20000), "hang")
        self.assertEqual(w.faults, [])
        self.assertEqual(truncated(b, s), [])
        self.assertGreater(w.max_used[0], 96)

    def test_dr3_case_b_long_batch_truncated(self):
        """DR-3 case B: a batch longer than the free store is truncated: the
        error is set, it ends in its EOB beat, nothing hangs, and the next
        batches come out whole."""
        b = [m.Batch(0, 0, 1000, 1)] + \
            [m.Batch(0, k, 20, k) for k in range(1, 6)]
        s = m.System(b, seed=2, modes="serial")
        w = Watch(s)
        self.assertTrue(s.run(30000), "hang")
        self.assertEqual(w.faults, [])
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        t = truncated(b, s)
        self.assertEqual(len(t), 1)
        self.assertEqual(t[0][0].seq, 0)
        n = t[0][1]
        self.assertTrue(400 < n < 1000)
        rg = s.top.regs
        self.assertEqual(rg.read(0x003) & 2, 2)
        self.assertEqual(rg.read(0x028), 1000 - n)
        self.assertEqual(rg.read(0x010), sum(x.length for x in b))

    def test_case1_wait_not_discard(self):
        """Second review, case 1: while the oldest unfinished batch of a
        partition is not head of order, the partition withholds credits and
        waits, discarding nothing; once it is head and the drain head, it is
        truncated."""
        b = [m.Batch(1, 0, 10, 1),       # head of order, its cluster late
             m.Batch(0, 1, 100, 2),      # older, complete, in partition 0
             m.Batch(0, 2, 900, 3)]      # the oldest unfinished of part 0
        s = m.System(b, seed=3, modes="serial", start=[0, 3000] + [0] * 6)
        w = Watch(s)
        first = {}

        def hook(sy):
            if sy.top.parts[0].n_trunc and "trunc" not in first:
                first["trunc"] = sy.cycle
            if sy.n_out_batches >= 1 and "head" not in first:
                first["head"] = sy.cycle
        s.hooks.append(hook)
        self.assertTrue(s.run(40000), "hang")
        self.assertEqual(w.faults, [])
        self.assertGreater(w.stuck[0], 1000, "partition 0 never waited")
        self.assertIn("trunc", first)
        self.assertGreater(first["trunc"], first["head"])
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        self.assertEqual([len(o[2]) for o in s.output_batches()][:2],
                         [10, 100])

    def test_case2_one_beat_batches(self):
        """Second review, case 2: cfg_rsv = 8, the store at its general
        floor, then sixteen one-beat batches, each the oldest in turn and
        each opening a block: nothing is lost."""
        b = [m.Batch(1, 0, 4, 1)]                       # head, late
        b += [m.Batch(0, 1 + k, 1, 10 + k) for k in range(16)]
        b += [m.Batch(0, 17 + k, 60, 40 + k) for k in range(12)]
        s = m.System(b, seed=4, rsv=8, modes="young",
                     start=[0, 2500] + [0] * 6)
        w = Watch(s)
        self.assertTrue(s.run(40000), "hang")
        self.assertEqual(w.faults, [])
        self.assertEqual(truncated(b, s), [])
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        self.assertEqual(sum(p.n_drop for p in s.top.parts), 0)
        self.assertGreater(w.max_used[0], 100)

    def test_case3_guaranteed_length(self):
        """Second review, case 3: a batch of 2R beats is stored whole, over
        random runs at R = 8, 32 and 96 with interleaving and store pressure
        that truncates longer batches."""
        trunc_long = 0
        for rsv in (8, 32, 96):
            for seed in (1, 2):
                rng = random.Random(seed * 1000 + rsv)
                b = []
                for k in range(70):
                    x = rng.random()
                    ln = 2 * rsv if x < 0.5 else (
                        rng.randint(400, 900) if x < 0.65 else
                        rng.randint(1, 2 * rsv))
                    b.append(m.Batch(rng.randrange(2), k, ln,
                                     rng.getrandbits(24)))
                s = m.System(b, seed=seed, rsv=rsv, p_ras=0.6, stick=0.3)
                w = Watch(s)
                self.assertTrue(s.run(200000), "hang")
                self.assertEqual(w.faults, [])
                for bt, n in truncated(b, s):
                    self.assertGreater(bt.length, 2 * rsv,
                                       "R %d: %d-beat batch cut to %d"
                                       % (rsv, bt.length, n))
                    trunc_long += 1
        self.assertGreater(trunc_long, 0)
        # the adversarial interleave at R = 32 with 2R beats
        b, s, w, ok = alt_run(32, 64)
        self.assertTrue(ok)
        self.assertEqual(truncated(b, s), [])

    def test_case3_4r_not_guaranteed(self):
        """Second review, case 3: 4R is not guaranteed. At R = 96, a batch
        of 3R = 288 beats written while an older batch drains, interleaved
        beat by beat with younger batches, has its blocks closed after 2
        beats and is truncated; the same batch written alone is stored
        whole."""
        b, s, w, ok = alt_run(96, 288)
        self.assertTrue(ok)
        self.assertEqual(w.faults, [])
        t = truncated(b, s)
        self.assertEqual([x[0].seq for x in t], [1])
        self.assertGreater(t[0][1], 2 * 96)
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        b, s, w, ok = alt_run(96, 288, interleave=False)
        self.assertTrue(ok)
        self.assertEqual(truncated(b, s), [])

    def test_dr1_bank_steering(self):
        """DR-1: 1-, 3- and 5-beat batches and interleaved batches written
        while a long batch drains: each write takes the bank that the drain
        leaves free, ingress takes a beat every cycle, nothing is lost."""
        b = [m.Batch(3, 0, 300, 1)]
        rng = random.Random(8)
        b += [m.Batch(3, k, rng.choice([1, 3, 5]), k) for k in range(1, 29)]
        s = m.System(b, seed=8)
        s.clusters[3] = FirstAloneCluster(3, 0, mode="interleave", stick=0.0)
        part = s.top.parts[3]
        both = [0]

        def hook(sy):
            if part.last_read_bank is not None and \
                    part.last_write_bank is not None:
                both[0] += 1
        s.hooks.append(hook)
        w = Watch(s)
        self.assertTrue(s.run(20000))
        self.assertEqual(w.faults, [])
        self.assertEqual(part.bank_conflicts, 0)
        self.assertGreater(both[0], 50)
        self.assertEqual(m.check_stream(b, s.output_batches()), [])

    def test_rsv_change(self):
        """DR-4: cfg_rsv lowered and raised under full traffic: every
        credited beat is stored, no credit is lost, and after a rise no
        general credit goes out until the floor holds again."""
        rng = random.Random(9)
        b = random_batches(rng, 400, lens=(1, 24))
        script = []
        for k, v in enumerate([8, 96, 8, 60, 96, 8, 32] * 2):
            for p in range(8):
                script.append((300 + 500 * k, ("w", 0x008 + p, v)))
        s = m.System(b, seed=9, script=script, p_ras=0.6, modes="young",
                     p_send=0.3)
        w = Watch(s)
        self.assertTrue(s.run(100000), "hang")
        self.assertEqual(w.faults, [])
        self.assertEqual(sum(p.n_drop for p in s.top.parts), 0)
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        rises = 0
        for part in s.top.parts:
            for cyc, avail, out_r, r in part.gen_issue_log:
                self.assertGreaterEqual(avail, r + m.CRD_RSV - out_r,
                                        "part %d cycle %d" % (part.pid, cyc))
            rises += sum(1 for x in part.gen_issue_log if x[3] >= 60)
        self.assertGreater(rises, 0)


# assignment, head of order and registers, DR-2, DR-5

class TestTop(unittest.TestCase):

    def gap_batches(self):
        seqs = [100, 101, 104, 105, 106, 16383, 0, 1, 2]
        rng = random.Random(10)
        return [m.Batch(rng.randrange(8), q, rng.randint(1, 9), q)
                for q in seqs]

    def test_seq_gap(self):
        """DR-5: a gap sets ERR_TOP.seq_gap and re-bases the expected seq;
        every assigned batch comes out, in order; the flag clears by W1C
        and stays clear while the seq runs on, through the wrap at 2^14."""
        b = self.gap_batches()
        s = m.System(b, seed=10, script=[(400, ("r", 0x002))])
        self.assertTrue(s.run(20000))
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        self.assertEqual([x[2] for x in s.reads], [1])
        top = m.Top()
        top.step()
        flags = []
        for q in [100, 101, 104, None, 105, 106, 16383, None, 0, 1]:
            if q is None:
                top.step(reg=("w", 0x002, 1))
            else:
                top.step(asg=(q, 0))
            flags.append(top.regs.read(0x002))
        self.assertEqual(flags, [0, 0, 1, 0, 0, 0, 1, 0, 0, 0])

    def test_seq_repeat(self):
        """A seq assigned twice to one cluster sets ERR_TOP.seq_gap. The
        cluster sends the two batches one after the other, and both come
        out whole in assignment order, with every credit accounted for."""
        b = [m.Batch(7, 4983, 6, 11), m.Batch(7, 4983, 1, 12),
             m.Batch(7, 4984, 3, 13), m.Batch(2, 4985, 4, 14)]
        s = m.System(b, seed=13, modes="serial",
                     script=[(300, ("r", 0x002))])
        w = Watch(s)
        held = []
        s.hooks.append(lambda x: held.append((x.clusters[7].crd_g,
                                              x.clusters[7].crd_r)))
        self.assertTrue(s.run(20000))
        self.assertEqual(w.faults, [])
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        self.assertEqual([x[2] for x in s.reads], [1])
        self.assertLessEqual(max(g for g, _ in held), m.CRD_GEN)
        self.assertLessEqual(max(r for _, r in held), m.CRD_RSV)
        self.assertEqual(sum(p.n_drop for p in s.top.parts), 0)

    def test_case6_grant_from_fifo(self):
        """Second review, case 6: the grant carries the seq at the FIFO
        head, so after a gap it names the right batch."""
        b = self.gap_batches()
        s = m.System(b, seed=11)
        self.assertTrue(s.run(20000))
        self.assertEqual([(x[1], x[2]) for x in s.top.gnt_log],
                         [(x.cl, x.seq) for x in b])

    def test_dr2_asg_rdy_limits(self):
        """DR-2: with the output stopped, the distributor keeps writing;
        asg_rdy holds the FIFO and each cluster's table within their size,
        every accepted assignment is announced within 4 cycles, and no beat
        is dropped."""
        for cls, limit, key in (([5], m.NB, "peak_open"),
                                (list(range(8)), m.FIFO_DEPTH, "peak_fifo")):
            rng = random.Random(12)
            b = random_batches(rng, 300, clusters=cls, lens=(1, 3))
            s = m.System(b, seed=12, top_kw=dict(ann_delay=4),
                         ras_pattern=lambda c: 0 if c < 3000 else 1)
            self.assertTrue(s.run(50000))
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            self.assertEqual(sum(p.n_drop for p in s.top.parts), 0)
            peak = getattr(s.top, key)
            self.assertLessEqual(peak, limit)
            self.assertGreaterEqual(peak, limit - 2)
            for t0, t1, _, _ in s.top.ann_log:
                self.assertLessEqual(t1 - t0, m.ANN_LIMIT)

    def test_registers(self):
        """Register map: ID, CTRL, CFG_RSV clamp, W1C with the event winning,
        unmapped addresses, and the counters."""
        rg = m.Regs()
        self.assertEqual(rg.read(0x001), 0x0B0B0001)
        self.assertEqual(rg.read(0x000), 0)
        for v, want in ((3, 8), (200, 96), (50, 50), (0, 8), (96, 96)):
            rg.write(0x00A, v)
            self.assertEqual(rg.read(0x00A), want)
        rg.write(0x3FF, 5)
        self.assertEqual(rg.read(0x3FF), 0)
        self.assertEqual(rg.read(0x004), 0)
        rg.write(0x001, 0)
        self.assertEqual(rg.read(0x001), 0x0B0B0001)
        rg.beats_out = m.MASK32
        rg.count("beats_out")
        self.assertEqual(rg.read(0x020), 0)
        # W1C at the top, with an event in the same cycle
        top = m.Top()
        top.step(reg=("w", 0x000, 1))
        top.step(asg=(7, 1))
        top.step(asg=(9, 1))                      # gap: event
        self.assertEqual(top.regs.read(0x002), 1)
        top.step(asg=(20, 2), reg=("w", 0x002, 1))  # gap and clear: event wins
        self.assertEqual(top.regs.read(0x002), 1)
        top.step(reg=("w", 0x002, 1))
        self.assertEqual(top.regs.read(0x002), 0)
        # counters over a run with output stalls
        rng = random.Random(13)
        b = random_batches(rng, 60, lens=(1, 12))
        s = m.System(b, seed=13, p_ras=0.5)
        self.assertTrue(s.run(20000))
        rg = s.top.regs
        total = sum(x.length for x in b)
        self.assertEqual(rg.read(0x020), total)
        self.assertEqual(sum(rg.read(0x010 + p) for p in range(8)), total)
        for p in range(8):
            self.assertEqual(rg.read(0x018 + p),
                             sum(1 for x in b if x.cl == p))
            self.assertEqual(rg.read(0x028 + p), 0)
        self.assertEqual(rg.read(0x021), s.stall_count)
        self.assertGreater(rg.read(0x021), 0)


if __name__ == "__main__":
    unittest.main()
