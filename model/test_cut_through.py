import os
import random
import sys
import unittest

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pob_model as m  # noqa: E402
from test_pob_model import Watch, random_batches  # noqa: E402


def first_cycles(sys_, seq):
    """Cycles at which the beats of `seq` left on ras_*."""
    return [c for c, _, b in sys_.delivered if b.seq == seq]


class Scaled:
    """The model at the protocol model's size: 4 blocks, one credit in each
    pool, R free to go down to 0."""

    def __enter__(self):
        self.save = (m.NBLK, m.CRD_RSV, m.CRD_GEN, m.RSV_MIN)
        m.NBLK, m.CRD_RSV, m.CRD_GEN, m.RSV_MIN = 4, 1, 1, 0
        return self

    def __exit__(self, *exc):
        m.NBLK, m.CRD_RSV, m.CRD_GEN, m.RSV_MIN = self.save


class Bench:
    """One partition of the final revision driven cycle by cycle, with its
    credit pools filled first."""

    def __init__(self, test):
        self.test = test
        self.part = m.Partition(0, rev="final")
        self.part.en = 1
        self.sent = []
        self.cycle = 0
        for _ in range(40):
            self.step()

    def step(self, seq=None, idx=None, length=None, ann=None, gnt=None,
             stop=False):
        beat = None
        if seq is not None:
            beat = m.make_beat(seq, idx, length, 11 + seq)
        try:
            out = self.part.step(beat, ann, gnt, stop)
        except m.ModelError as err:
            self.test.fail("cycle %d: %s" % (self.cycle, err))
        self.test.assertEqual(out.sts_drop, 0)
        if out.drn is not None:
            self.sent.append((out.drn.seq, out.drn.idx, self.cycle))
        self.cycle += 1
        return out

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def order(self):
        return [(seq, idx) for seq, idx, _ in self.sent]


class TestCutThrough(unittest.TestCase):

    def test_ct_drained_while_written(self):
        """A head batch leaves while its cluster still writes it, and its
        blocks return as they are read: its first beat is on ras_* before
        the cluster sends its EOB, and a 300-beat batch never holds more
        than three blocks. The base revision waits for the EOB."""
        b = [m.Batch(0, 0, 300, 5)] + \
            [m.Batch(1 + k % 3, 1 + k, 6, 9 + k) for k in range(6)]
        seen = {}
        for rev in m.REVISIONS:
            s = m.System(b, seed=3, modes="serial", rev=rev)
            w = Watch(s)
            eob = {}

            def hook(sy, eob=eob):
                if sy.clusters[0].sent == 300 and "t" not in eob:
                    eob["t"] = sy.cycle
            s.hooks.append(hook)
            self.assertTrue(s.run(20000), "hang")
            self.assertEqual(w.faults, [])
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            seen[rev] = (first_cycles(s, 0)[0], eob["t"],
                         s.top.parts[0].peak_used)
        first, eob, peak = seen["final"]
        self.assertLess(first, eob)
        self.assertLessEqual(peak, 3)
        first, eob, peak = seen["base"]
        self.assertGreater(first, eob)
        self.assertGreaterEqual(peak, 75)

    def test_ct_bypass_at_empty_store(self):
        """When the store holds no unread beat of the head batch, the beat
        that the write stage writes is sent in the same cycle: with the
        drain armed before the first beat, every beat of a 40-beat batch
        goes by the bypass and leaves the partition in the cycle in which
        it is written."""
        b = [m.Batch(2, 0, 40, 7)]
        s = m.System(b, seed=4, modes="serial", rev="final")
        w = Watch(s)
        self.assertTrue(s.run(5000))
        self.assertEqual(w.faults, [])
        self.assertEqual(m.check_stream(b, s.output_batches()), [])
        part = s.top.parts[2]
        late = [k for k in part.write_log
                if part.drain_log[k] != part.write_log[k]]
        self.assertEqual(late, [])
        self.assertEqual(len(part.write_log), 40)
        self.assertEqual(part.n_bypass, 40)
        self.assertLessEqual(part.peak_used, 2)

    def test_ct_cluster_stalls_mid_batch(self):
        """The cluster of the head batch stalls mid-batch: the drain catches
        the writer and waits, keeping the open tail block, and the raster
        engine sees gaps inside the batch. Nothing is lost, reordered or
        truncated."""
        gaps = 0
        for seed in (5, 6, 7):
            rng = random.Random(seed)
            b = [m.Batch(1, 0, 150, 3)] + \
                random_batches(rng, 40, clusters=[1, 2, 5], lens=(1, 30),
                               seq0=1)
            s = m.System(b, seed=seed, p_send=[1, 0.25, 1, 1, 1, 0.5, 1, 1],
                         rev="final")
            w = Watch(s)
            self.assertTrue(s.run(60000), "hang")
            self.assertEqual(w.faults, [])
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            self.assertEqual(sum(p.n_trunc for p in s.top.parts), 0)
            cyc = first_cycles(s, 0)
            gaps += sum(1 for x, y in zip(cyc, cyc[1:]) if y - x > 1)
        self.assertGreater(gaps, 20)

    def test_ct_reserve(self):
        """Reserve under cut-through: a 1000-beat head batch, younger
        batches of its cluster taking general credits, the raster engine
        slow. The store fills, the general floor holds, no batch is
        truncated, and the truncation error and discard count stay 0."""
        for rsv in (8, 32):
            b = [m.Batch(0, 0, 1000, 1)] + \
                [m.Batch(0, k, 40, k) for k in range(1, 12)]
            s = m.System(b, seed=rsv, modes="young", p_ras=0.3, rsv=rsv,
                         rev="final")
            w = Watch(s)
            self.assertTrue(s.run(40000), "hang")
            self.assertEqual(w.faults, [])
            self.assertEqual(m.check_stream(b, s.output_batches()), [])
            part = s.top.parts[0]
            self.assertEqual(part.n_trunc, 0)
            self.assertEqual(s.top.regs.read(0x003), 0)
            self.assertEqual(s.top.regs.read(0x028), 0)
            self.assertGreater(w.max_used[0], 100)
            self.assertGreater(sum(w.stuck), 0)
            for cyc, avail, out_r, r in part.gen_issue_log:
                self.assertGreaterEqual(avail, r + m.CRD_RSV - out_r)

    def test_ct_reserve_holds_open_tail(self):
        """Protocol model counterexample: at 4 blocks with one credit in each
        pool and R = 0, the head batch keeps its open tail block while it is
        caught up, a younger finished batch holds a block and the cluster a
        general credit it cannot spend, and the head waits for ever. R = 1
        removes it; at full size R >= 8 does."""
        with Scaled():
            hang = {0: 0, 1: 0}
            for rsv in (0, 1):
                for seed in range(40):
                    rng = random.Random(seed)
                    b = [m.Batch(0, k, rng.randint(1, 5), k)
                         for k in range(4)]
                    s = m.System(b, seed=seed, modes="young", rsv=rsv,
                                 p_send=0.7, p_ras=0.7, rev="final")
                    if not s.run(3000):
                        hang[rsv] += 1
                    elif rsv:
                        self.assertEqual(
                            m.check_stream(b, s.output_batches()), [])
        self.assertGreater(hang[0], 0)
        self.assertEqual(hang[1], 0)

    def test_ct_reset_mid_stream(self):
        """Reset in mid-stream while a head batch streams: the raster engine
        has seen the start of a batch with no EOB; after reset the new
        stream comes out whole and in order, and the counters restart. In
        the final revision ID reads 0x0B0B0002."""
        for rev in m.REVISIONS:
            b = [m.Batch(3, 0, 500, 2), m.Batch(4, 1, 20, 3)]
            s = m.System(b, seed=8, modes="serial", rev=rev)
            for _ in range(900 if rev == "base" else 300):
                s.step()
            before = list(s.delivered)
            self.assertTrue(before, "nothing left before the reset")
            self.assertFalse(any(x[2].eob for x in before))
            rng = random.Random(9)
            b2 = random_batches(rng, 30, lens=(1, 40), seq0=40)
            s.reset(b2)
            w = Watch(s)
            self.assertTrue(s.run(40000), "hang after reset")
            self.assertEqual(w.faults, [])
            self.assertEqual(s.delivered_before_reset, before)
            self.assertEqual(m.check_stream(b2, s.output_batches()), [])
            rg = s.top.regs
            self.assertEqual(rg.read(0x020), sum(x.length for x in b2))
            self.assertEqual(rg.read(0x001), 0x0B0B0002 if rev == "final"
                             else 0x0B0B0001)

    def test_ct_block_opened_after_pf(self):
        """The copies take a block that W1 opens after pf. Beats 0 to 5 are
        stored before the grant (block A holds 0 to 3, block B 4 and 5), and
        the cluster goes on at one beat a cycle from the grant. The reads of
        A steer beats 6 to 8 so that beat 8 opens block C two cycles after
        the grant, and the cursor leaves A in the next cycle on the nx copy.
        Every beat of the 14 leaves once and in order."""
        bench = Bench(self)
        bench.step(ann=0)
        for idx in range(6):
            bench.step(0, idx, 14)
        bench.step(0, 6, 14, gnt=0)
        for idx in range(7, 14):
            bench.step(0, idx, 14)
        bench.idle(20)
        self.assertEqual(bench.order(), [(0, k) for k in range(14)])
        self.assertEqual(bench.part.table, [])
        self.assertEqual(len(bench.part.free), m.NBLK)

    def test_ct_back_to_back_batches(self):
        """The drain loads the next batch in the cycle after the previous
        one's EOB beat left by the bypass, and W1 writes that batch's first
        beat in the same cycle. The write goes into the loaded copies, so the
        stored first beat is sent first. With a one-beat batch the EOB flag
        is kept as well, and the drain ends the batch."""
        for length in (3, 1):
            bench = Bench(self)
            bench.step(ann=0)
            bench.step(ann=1, gnt=0)
            bench.step(0, 0, 1)
            for idx in range(length):
                bench.step(1, idx, length)
            bench.idle(5)
            bench.step(gnt=1)
            bench.idle(10)
            order = [(0, 0)] + [(1, k) for k in range(length)]
            self.assertEqual(bench.order(), order, "length %d" % length)
            self.assertEqual(bench.part.table, [])
            self.assertEqual(bench.part.n_bypass, 1)

    def test_ct_cursor_moves_into_new_block(self):
        """The copies take W1's write by the roles after the cursor's move.
        A granted batch goes by the bypass from an empty store. Beat 4 opens
        block B, is bypassed, and the cursor moves into B on that edge. The
        cluster then pauses, and the drain must wait for beat 5 instead of
        reading B at the positions of A's copy."""
        bench = Bench(self)
        bench.step(ann=0, gnt=0)
        for idx in range(5):
            bench.step(0, idx, 8)
        bench.idle(3)
        bench.step(0, 5, 8)
        bench.idle(2)
        for idx in (6, 7):
            bench.step(0, idx, 8)
        bench.idle(5)
        self.assertEqual(bench.order(), [(0, k) for k in range(8)])
        self.assertEqual(bench.part.n_bypass, 8)
        self.assertEqual(bench.part.table, [])


if __name__ == "__main__":
    unittest.main()
