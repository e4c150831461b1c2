import argparse
import os
import subprocess
import sys
import unittest

sys.dont_write_bytecode = True   # keep the source tree clean
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import pob_model as m  # noqa: E402


# mutants: name -> (what is broken, patch, target tests)

def _grant_by_counter():
    # the FIFO holds clusters only; the grant's seq is counted (DR-5).
    def grant_seq(self):
        if not hasattr(self, "_ctr"):
            self._ctr = self.fifo[0][0]
        else:
            self._ctr = (self._ctr + 1) % m.SEQ_MOD
        return self._ctr
    m.Top.grant_seq = grant_seq


def _backing_slots():
    # a credit backed by a slot, not by a whole block (second review, case 2)
    m.Partition.avail = lambda self: \
        4 * len(self.free) - self.out_g - self.out_r - 4


def _no_kept_block():
    m.Partition.avail = lambda self: len(self.free) - self.out_g - self.out_r


def _no_r_floor():
    m.Partition.general_ok = lambda self, a, r: \
        self.out_g < m.CRD_GEN and a >= m.CRD_RSV - r


def _r_ceiling():
    # DR-3: the reserve as a ceiling on the oldest batch.
    orig = m.Partition.reserved_ok

    def reserved_ok(self, avail, h):
        held = 0
        if h is not None and h.head is not None:
            b = h.head
            while b is not None:
                held += 1
                b = self.blocks[b].nxt
        return orig(self, avail, h) and held + self.out_r < self.rsv
    m.Partition.reserved_ok = reserved_ok


def _pool_8():
    orig = m.Partition.reserved_ok
    m.Partition.reserved_ok = lambda self, a, h: \
        orig(self, a, h) and self.out_r < 8


def _no_truncation():
    m.Partition.may_truncate = lambda self, h: False


def _trunc_not_head():
    m.Partition.may_truncate = lambda self, h: \
        self.avail() <= 0 and self.out_r == 0


def _rsv_latched():
    # DR-4: general issue keeps the R it saw first.
    orig = m.Partition.general_ok

    def general_ok(self, a, r):
        if not hasattr(self, "_r0"):
            self._r0 = self.rsv
        save, self.rsv = self.rsv, self._r0
        try:
            return orig(self, a, r)
        finally:
            self.rsv = save
    m.Partition.general_ok = general_ok


def _steer_ignores_drain():
    orig = m.Partition.write_bank
    m.Partition.write_bank = lambda self, e, d: orig(self, e, None)


def _gap_no_rebase():
    m.Top.expect_next = lambda self, seq: \
        (seq + 1) % m.SEQ_MOD if self.exp_seq is None else \
        (self.exp_seq + 1) % m.SEQ_MOD


def _lookup_youngest():
    # a beat joins the youngest open entry of its seq
    def lookup(self, seq):
        for e in reversed(self.table):
            if e.seq == seq and not e.eob_in:
                return e
        return None
    m.Partition.lookup = lookup


def _credit_before_en():
    m.Partition.credit_enabled = lambda self: True


def _drop_no_return():
    m.Partition.drop_not_open = lambda self: None


def _w1c_wins():
    # the W1C write lands after the events of its cycle.
    orig = m.Top.step

    def step(self, asg=None, beats=None, ras_rdy=1, reg=None):
        if reg is not None and reg[0] == "w":
            out = orig(self, asg, beats, ras_rdy, None)
            self.regs.write(reg[1], reg[2])
            return out
        return orig(self, asg, beats, ras_rdy, reg)
    m.Top.step = step


def _no_clamp():
    m.Regs.clamp_rsv = staticmethod(lambda v: v & 0x7F)


def _count_at_announce():
    # DR-2: an assignment counts only when announced
    orig = m.Top.asg_rdy_next

    def asg_rdy_next(self):
        pend = [0] * m.NPART
        for _, p, _, _ in self.ann_pipe:
            pend[p] += 1
        save_f, save_o = self.fifo, self.open_cnt
        self.fifo = list(save_f)[:len(save_f) - len(self.ann_pipe)]
        self.open_cnt = [c - d for c, d in zip(save_o, pend)]
        try:
            return orig(self)
        finally:
            self.fifo, self.open_cnt = save_f, save_o
    m.Top.asg_rdy_next = asg_rdy_next


def _drain_without_grant():
    # partitions drain complete batches ungranted; the merge takes them as
    # they come and retires their FIFO entries wherever they stand.
    m.Partition.may_drain = lambda self, e: e.eob_in

    def merge_take(self, p, b):
        self.queue.append((p, b))
        if b.eob:
            for k, (q, c) in enumerate(self.fifo):
                if (q, c) == (b.seq, p):
                    del self.fifo[k]
                    break
            self.open_cnt[p] -= 1
            self.granted = False
    m.Top.merge_take = merge_take


def _mix32_typo():
    def mix32(x):
        x &= m.MASK32
        x ^= x >> 16
        x = (x * 0x7FEB352D) & m.MASK32
        x ^= x >> 15
        x = (x * 0x846CA68D) & m.MASK32
        x ^= x >> 16
        return x
    m.mix32 = mix32


def _ct_wait_complete():
    m.Partition.may_drain = lambda self, e: \
        e.seq == self.gnt_seq and e.eob_in


def _ct_no_bypass():
    m.Partition.bypass_allowed = lambda self: False


def _ct_release_open_tail():
    # the drain gives back its block as soon as it has read every beat in
    # it, even while the writer can still append to it.
    orig = m.Partition._ct_advance

    def advance(self, *args, **kw):
        rel = orig(self, *args, **kw)
        if self.drain is not None:
            e, bid, pos = self.drain
            if bid is not None and bid in self.blocks and \
                    pos == len(self.blocks[bid].beats) and \
                    bid not in self.free and bid not in rel:
                rel.append(bid)
        return rel
    m.Partition._ct_advance = advance


def _ct_truncates():
    m.Partition.truncation_exists = lambda self: True


def _ct_floor_off():
    m.Partition.general_ok = lambda self, a, r: \
        self.out_g < m.CRD_GEN and a >= m.CRD_RSV - r


def _ct_after_pf_missed():
    m.Partition.copies_take_after_pf = lambda self: False


def _ct_prep_ignores_w1():
    m.Partition.prep_takes_w1 = lambda self: False


def _ct_roles_before_edge():
    m.Partition.roles_after_edge = lambda self: False


def _reset_keeps_drain():
    orig = m.Partition.reset

    def reset(self):
        keep = self.drain
        orig(self)
        self.drain = keep
    m.Partition.reset = reset


MUTANTS = {
    "grant_by_counter": ("grant seq counted, not read from the FIFO",
                         _grant_by_counter,
                         ["test_case6_grant_from_fifo"]),
    "backing_slots": ("a credit backed by a slot, not a block",
                      _backing_slots,
                      ["test_credit_backing_random",
                       "test_case2_one_beat_batches"]),
    "no_kept_block": ("no block kept for a truncated EOB",
                      _no_kept_block, ["test_credit_backing_random"]),
    "no_r_floor": ("general credits ignore R", _no_r_floor,
                   ["test_r_floor", "test_case3_guaranteed_length"]),
    "r_ceiling": ("R a ceiling on the oldest batch", _r_ceiling,
                  ["test_dr3_case_a_one_batch_fills_store"]),
    "pool_8": ("reserved pool of 8, not 16", _pool_8, ["test_r_floor"]),
    "no_truncation": ("no truncation rule", _no_truncation,
                      ["test_dr3_case_b_long_batch_truncated"]),
    "trunc_not_head": ("truncation without grant or drain head",
                       _trunc_not_head,
                       ["test_case1_wait_not_discard"]),
    "rsv_latched": ("general issue keeps its first R", _rsv_latched,
                    ["test_rsv_change"]),
    "steer_ignores_drain": ("write bank chosen without the drain",
                            _steer_ignores_drain,
                            ["test_dr1_bank_steering",
                             "test_case3_4r_not_guaranteed"]),
    "gap_no_rebase": ("expected seq not re-based after a gap",
                      _gap_no_rebase, ["test_seq_gap"]),
    "lookup_youngest": ("a beat joins the youngest open entry of its seq",
                        _lookup_youngest, ["test_seq_repeat"]),
    "credit_before_en": ("credits sent with CTRL.en at 0",
                         _credit_before_en,
                         ["test_case5_no_credit_before_enable"]),
    "drop_no_return": ("a beat not open keeps its credit", _drop_no_return,
                       ["test_drop_rules"]),
    "w1c_wins": ("W1C beats the event of its cycle", _w1c_wins,
                 ["test_registers"]),
    "no_clamp": ("CFG_RSV not clamped", _no_clamp, ["test_registers"]),
    "count_at_announce": ("assignment counted at announcement",
                          _count_at_announce, ["test_dr2_asg_rdy_limits"]),
    "drain_without_grant": ("drain without the grant",
                            _drain_without_grant,
                            ["test_order_across_clusters"]),
    "mix32_typo": ("a constant of mix32 wrong", _mix32_typo,
                   ["test_data_function", "test_case_files"]),
    "ct_wait_complete": ("final revision drains complete batches only",
                         _ct_wait_complete,
                         ["test_ct_drained_while_written"]),
    "ct_no_bypass": ("no write-to-read bypass", _ct_no_bypass,
                     ["test_ct_bypass_at_empty_store"]),
    "ct_release_open_tail": ("open tail block released once read",
                             _ct_release_open_tail,
                             ["test_ct_cluster_stalls_mid_batch"]),
    "ct_truncates": ("truncation left in the final revision",
                     _ct_truncates, ["test_ct_reserve"]),
    "ct_floor_off": ("general credits ignore R", _ct_floor_off,
                     ["test_ct_reserve_holds_open_tail"]),
    "ct_after_pf_missed": ("copies miss a block opened after pf",
                           _ct_after_pf_missed,
                           ["test_ct_block_opened_after_pf"]),
    "ct_prep_ignores_w1": ("W1's write lost while the drain loads",
                           _ct_prep_ignores_w1,
                           ["test_ct_back_to_back_batches"]),
    "ct_roles_before_edge": ("copies take W1 by the roles before the edge",
                             _ct_roles_before_edge,
                             ["test_ct_cursor_moves_into_new_block"]),
    "reset_keeps_drain": ("reset leaves the drain's cursor",
                          _reset_keeps_drain,
                          ["test_ct_reset_mid_stream"]),
}


# running

def all_tests():
    suite = unittest.defaultTestLoader.discover(HERE, pattern="test_*.py")
    out = []

    def walk(s):
        for t in s:
            if isinstance(t, unittest.TestSuite):
                walk(t)
            else:
                out.append(t)
    walk(suite)
    return out


def run(only=None):
    tests = all_tests()
    if only:
        tests = [t for t in tests if t.id().split(".")[-1] in only]
        missing = set(only) - {t.id().split(".")[-1] for t in tests}
        if missing:
            print("no such test: %s" % ", ".join(sorted(missing)))
            return 0, len(missing)
    if not tests:
        print("no test found")
        return 0, 1
    passed = failed = 0
    for t in tests:
        res = unittest.TestResult()
        t.run(res)
        bad = res.failures + res.errors
        name = t.id().split(".")[-1]
        if bad or not res.testsRun:
            failed += 1
            msg = bad[0][1].strip().splitlines()[-1] if bad else "not run"
            print("FAIL %s: %s" % (name, msg[:160]))
        else:
            passed += 1
            print("ok   %s" % name)
        sys.stdout.flush()
    return passed, failed


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--mutant")
    ap.add_argument("--mutants", action="store_true")
    ap.add_argument("--list", action="store_true")
    ap.add_argument("--only", nargs="*")
    args = ap.parse_args()
    if args.list:
        for k, (what, _, tgt) in MUTANTS.items():
            print("%-20s %-45s %s" % (k, what, ", ".join(tgt)))
        return 0
    if args.mutants:
        caught = missed = 0
        for k, (what, _, tgt) in MUTANTS.items():
            r = subprocess.run([sys.executable, os.path.abspath(__file__),
                                "--mutant", k, "--only"] + tgt,
                               capture_output=True, text=True)
            fails = [ln.split(":")[0][5:] for ln in r.stdout.splitlines()
                     if ln.startswith("FAIL ")]
            if r.returncode != 0 and fails:
                caught += 1
                print("ok   mutant %s (%s): failed %s"
                      % (k, what, ", ".join(fails)))
            else:
                missed += 1
                print("FAIL mutant %s (%s): no target test failed"
                      % (k, what))
            sys.stdout.flush()
        print("%d passed, %d failed" % (caught, missed))
        return 1 if missed or not caught else 0
    if args.mutant:
        if args.mutant not in MUTANTS:
            print("no such mutant: %s" % args.mutant)
            print("0 passed, 1 failed")
            return 1
        print("mutant %s: %s" % (args.mutant, MUTANTS[args.mutant][0]))
        MUTANTS[args.mutant][1]()
    passed, failed = run(args.only)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
