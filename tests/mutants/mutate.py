#!/usr/bin/env python3
"""Write a copy of rtl/ with one of the surviving mutants of sign-off's draw.

usage: mutate.py NAME OUT      (NAME: top3, top22, top100, part16, or 'list')

Each edit stands for exactly the drawn change (mutants/mutants.csv of the
run) and must match its text once, or the copy is refused. A mutant drawn in
one partition of the top is placed in that partition alone: the edited unit
and pob_part are copied under new module names, and only that instance of
pob_top takes them. The copy for the partition (OUT/part) has the edit in
pob_part itself, and OUT/unit holds the edited unit alone under the name
UNIT_mut, for a check of the unit against the design's own.
"""
import pathlib
import re
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

MUTANTS = {
    # pob_credit.sv:69, '~trunc_q & h_vld' stuck at 1 in t_start, u_part0
    "top3": dict(
        partition=0,
        unit="pob_credit",
        edits=[("rtl/pob_credit/pob_credit.sv",
                "assign t_start = ~trunc_q & h_vld & h_is_dh & dh_granted &",
                "assign t_start = 1'b1 & h_is_dh & dh_granted &")]),
    # pob_alloc.sv:84, fmap_q[53]: the value of the else-if branch stuck at 0, u_part7
    "top22": dict(
        partition=7,
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;",
                "else if (b == 53)                   fmap_q[b] <= 1'b0;\n"
                "        else if (take && ff == BLKW'(b))    fmap_q[b] <= 1'b0;")]),
    # pob_alloc.sv:60, ffs_tree.a[101] stuck at 0 in 'a[2*k] | a[2*k+1]', u_part7
    "top100": dict(
        partition=7,
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "a[k]  = a[2*k] | a[2*k+1];",
                "a[k]  = a[2*k] | ((l == 0 && k == 50) ? 1'b0 : a[2*k+1]);")]),
    # pob_alloc.sv:124, g_lt[109].ob_r[3] inverted on the hold path of 'if (posm[i])'
    "part16": dict(
        partition=None,
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "          eop_r[i] <= lk_eop;\n        end\n",
                "          eop_r[i] <= lk_eop;\n        end else if (b == 109 && i == 3) begin\n"
                "          ob_r[i]  <= ~ob_r[i];\n        end\n")]),
    # not drawn: bit 0 of the same entry inverted on its hold path, which
    # the drain reads in every block, so the miter of part 16 must fail on it
    "part16_bit0": dict(
        partition=None,
        unit="pob_alloc",
        edits=[("rtl/pob_alloc/pob_alloc.sv",
                "          eop_r[i] <= lk_eop;\n        end\n",
                "          eop_r[i] <= lk_eop;\n        end else if (b == 109 && i == 0) begin\n"
                "          ob_r[i]  <= ~ob_r[i];\n        end\n")]),
    # not drawn: the reserved credits' floor one block lower, so that the kept
    # block is handed out; the spare check of the bench runs must fail on it
    "spare_floor": dict(
        partition=None,
        unit="pob_credit",
        edits=[("rtl/pob_credit/pob_credit.sv",
                "(trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd2));",
                "(trunc_q ? (out_r == 5'd0) : (fpgr >= 10'sd1));")]),
    # not drawn: the top admits NB open batches to a cluster, not NB - 2;
    # the table check of the top's bench runs must fail on it
    "table_full": dict(
        partition=None,
        unit="pob_asg",
        edits=[("rtl/pob_asg/pob_asg.sv",
                "? (b < CCW'(NB - 3)) : (b < CCW'(NB - 2));",
                "? (b < CCW'(NB - 1)) : (b < CCW'(NB));")]),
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
    shutil.copytree(ROOT / "rtl", part / "rtl")
    for path, old, new in spec["edits"]:
        target = part / path
        target.write_text(replace_once(target.read_text(), old, new, path))

    # the edited unit alone, under a new name, beside the design's own
    unit = spec["unit"]
    text = (part / "rtl" / unit / f"{unit}.sv").read_text()
    text = rename(text, unit)
    (out / "unit").mkdir()
    (out / "unit" / f"{unit}_mut.sv").write_text(text)

    # top level: the edited unit and the partition under new names, in one instance
    top = out / "top"
    shutil.copytree(ROOT / "rtl", top / "rtl")
    if spec["partition"] is None:
        shutil.copytree(part / "rtl", top / "rtl", dirs_exist_ok=True)
        return
    (top / "rtl" / unit / f"{unit}_mut.sv").write_text(text)
    text = (ROOT / "rtl/pob_part/pob_part.sv").read_text()
    text = rename(text, "pob_part")
    text = replace_once(text, f"  {unit} u_", f"  {unit}_mut u_", "pob_part")
    (top / "rtl/pob_part/pob_part_mut.sv").write_text(text)
    top_file = top / "rtl/pob_top/pob_top.sv"
    index = spec["partition"]
    top_file.write_text(replace_once(top_file.read_text(), f"  pob_part u_part{index} (",
                                     f"  pob_part_mut u_part{index} (", "pob_top"))


if __name__ == "__main__":
    if len(sys.argv) == 2 and sys.argv[1] == "list":
        print(" ".join(MUTANTS))
    elif len(sys.argv) == 3 and sys.argv[1] in MUTANTS:
        write_copy(sys.argv[1], sys.argv[2])
    else:
        sys.exit(__doc__)
