#!/usr/bin/env python3
"""Write a copy of rtl/, or of the final revision's build/rtl/final, with one
of the surviving mutants of sign-off's draws, or with one of the changes on
which a check of theirs must fail.

usage: mutate.py NAME OUT, or mutate.py list

Each edit of a survivor stands for exactly the drawn change
(mutants/mutants.csv of the run), and every edit must match its text once,
or the copy is refused. OUT/part holds the whole RTL with the edit in place;
for a mutant drawn in one partition of the top it serves the checks at the
partition. OUT/unit holds the edited unit alone under the name UNIT_mut, for
a check beside the design's own.
"""
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

MUTANTS = {
    # pob_credit.sv:69, '~trunc_q & h_vld' stuck at 1 in t_start, u_part0
    "top3": dict(
        unit="pob_credit",
        edits=[("rtl/pob_credit/pob_credit.sv",
                "assign t_start = ~trunc_q & h_vld & h_is_dh & dh_granted &",
                "assign t_start = 1'b1 & h_is_dh & dh_granted &")]),
    # pob_alloc.sv:84, fmap_q[53]: the value of the else-if branch stuck at 0, u_part7
    "top23": dict(
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;",
                "else if (b == 53)                   fmap_q[b] <= 1'b0;\n"
                "        else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;")]),
    # pob_alloc.sv:60, ffs_tree.a[101] stuck at 0 in 'a[2*k] | a[2*k+1]', u_part7
    "top100": dict(
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "a[k]  = a[2*k] | a[2*k+1];",
                "a[k]  = a[2*k] | ((l == 0 && k == 50) ? 1'b0 : a[2*k+1]);")]),
    # pob_alloc.sv:124, g_lt[109].ob_r[3] inverted on the hold path of 'if (posm[i])'
    "part16": dict(
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "          eop_r[i] <= lk_eop;\n        end\n",
                "          eop_r[i] <= lk_eop;\n        end else if (b == 109 && i == 3) begin\n"
                "          ob_r[i]  <= ~ob_r[i];\n        end\n")]),
    # not drawn: bit 0 of the same entry inverted on its hold path, which
    # the drain reads in every block, so the miter of part 16 must fail on it
    "part16_bit0": dict(
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "          eop_r[i] <= lk_eop;\n        end\n",
                "          eop_r[i] <= lk_eop;\n        end else if (b == 109 && i == 0) begin\n"
                "          ob_r[i]  <= ~ob_r[i];\n        end\n")]),
    # not drawn: top 23's edit for every block from 2 up, which leaves two
    # blocks to hand out; the lost-block proof must fail on it within a few
    # allocations
    "lost126": dict(
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;",
                "else if (b >= 2)                    fmap_q[b] <= 1'b0;\n"
                "        else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;")]),
    # not drawn: the reserved credits' floor one block lower, so that the kept
    # block is handed out; the spare check of the bench runs must fail on it.
    # The unit's own assertions go, or its check of the kept block stops the
    # run first.
    "spare_floor": dict(
        unit="pob_credit",
        strip=True,
        edits=[("rtl/pob_credit/pob_credit.sv",
                "(trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd2));",
                "(trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd1));")]),
    # final revision (build/rtl/final, from make rtl-final)
    # pob_drain.sv:195, 'st_q == IDLE' inverted as the condition of b_cmp alone, u_part1
    "final102": dict(
        unit="pob_drain",
        source="final",
        edits=[("rtl/pob_drain/pob_drain.sv",
                "      b_cmp <= dh_cmp | (w1_head & w1_eob);\n",
                ""),
               ("rtl/pob_drain/pob_drain.sv",
                "      if (w1_head && w1_eob) b_cmp <= 1'b1;\n",
                ""),
               ("rtl/pob_drain/pob_drain.sv",
                "  // cursor, copy of its link entry, read address\n",
                "  always_ff @(posedge ch_gclk) begin\n"
                "    if (st_q != IDLE) b_cmp <= dh_cmp | (w1_head & w1_eob);\n"
                "    else if (w1_head && w1_eob) b_cmp <= 1'b1;\n"
                "  end\n\n"
                "  // cursor, copy of its link entry, read address\n")]),
    # pob_drain.sv:246, bit 2 of the value after 'else if (r_w1 || fwd)'
    # stuck at 0 in the to_w1 branch's multiplexer of a_j, u_part6: the
    # branches below to_w1 write a_j with bit 2 at 0, the hold branch too
    "final108": dict(
        unit="pob_drain",
        source="final",
        edits=[("rtl/pob_drain/pob_drain.sv",
                "      rv      <= 1'b0;\n      a_j     <= a_j + 3'd1;\n",
                "      rv      <= 1'b0;\n      a_j     <= (a_j + 3'd1) & 3'b011;\n"),
               ("rtl/pob_drain/pob_drain.sv",
                "    end else begin                   // hold\n",
                "    end else begin                   // hold\n      a_j     <= a_j & 3'b011;\n")]),
    # not drawn: the same with bit 1 instead of bit 2, which shows at the
    # ports, so the miter of final 108 must fail on it
    "final108_bit1": dict(
        unit="pob_drain",
        source="final",
        edits=[("rtl/pob_drain/pob_drain.sv",
                "      a_j     <= {1'b0, w1_pos};\n",
                "      a_j     <= {1'b0, 1'b0, w1_pos[0]};\n"),
               ("rtl/pob_drain/pob_drain.sv",
                "      rv      <= 1'b0;\n      a_j     <= a_j + 3'd1;\n",
                "      rv      <= 1'b0;\n      a_j     <= (a_j + 3'd1) & 3'b101;\n"),
               ("rtl/pob_drain/pob_drain.sv",
                "    end else begin                   // hold\n",
                "    end else begin                   // hold\n      a_j     <= a_j & 3'b101;\n")]),
    # not drawn: sts_beat inverted, which shows at the port in the first
    # cycle after reset; the equivalence check must find the difference
    "sts_beat": dict(
        unit="pob_ingress",
        edits=[("rtl/pob_ingress/pob_ingress.sv",
                "      sts_beat  <= v;",
                "      sts_beat  <= ~v;")]),
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutate: '{old}' found {text.count(old)} times in {where}, expected once")
    return text.replace(old, new)


def rename(text, module):
    text, count = re.subn(rf"\bmodule {module}\b", f"module {module}_mut", text)
    if count != 1:
        sys.exit(f"mutate: module {module} found {count} times, expected once")
    return text


def write_copy(name, out):
    spec = MUTANTS[name]
    out = pathlib.Path(out)
    if out.exists():
        shutil.rmtree(out)

    # partition level: the edit in place
    part = out / "part"
    source = ROOT / "rtl"
    if spec.get("source") == "final":
        source = ROOT / "build" / "rtl" / "final"
        if not (source / "patch.done").exists():
            sys.exit("mutate: build/rtl/final is missing; run make rtl-final first")
    shutil.copytree(source, part / "rtl", ignore=shutil.ignore_patterns("patch.done"))
    for path, old, new in spec["edits"]:
        target = part / path
        text = replace_once(target.read_text(), old, new, path)
        if spec.get("strip"):
            text = re.sub(r"\n  // assertions\n.*?(?=\nendmodule)", "\n", text, flags=re.S)
        target.write_text(text)

    # the edited unit alone, under a new name, beside the design's own
    unit = spec["unit"]
    text = (part / "rtl" / unit / f"{unit}.sv").read_text()
    text = rename(text, unit)
    (out / "unit").mkdir()
    (out / "unit" / f"{unit}_mut.sv").write_text(text)


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "list":
        print(" ".join(MUTANTS))
    elif len(sys.argv) == 3 and sys.argv[1] in MUTANTS:
        write_copy(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)
