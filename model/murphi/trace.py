#!/usr/bin/env python3
# usage: trace.py LOG

import re
import sys

COLUMNS = [
    ("in", None), ("I1", "P.i_tag"), ("W0", "P.w0_tag"), ("W1", "P.w1_tag"),
    ("W1 blk", None), ("st", "P.st"), ("stop", "P.stop_r"),
    ("a_blk", "P.a_blk"), ("a_j", "P.a_j"), ("cur n", "P.cur.n"),
    ("cur_cl", "P.cur_cl"), ("pf", "P.pf"), ("nx n", "P.nx.n"),
    ("nx_cl", "P.nx_cl"), ("rv", "P.rv"), ("rd", None), ("drn", "P.p_tag"),
    ("out", "P.d_tag"),
]


def beat(state, prefix, valid):
    if state.get(valid) != "true":
        return "."
    if state.get(prefix + ".b") in (None, "Undefined"):
        return "undef"
    tag = "b%s.%s" % (state[prefix + ".b"], state.get(prefix + ".i", "?"))
    return tag + ("e" if state.get(prefix + ".e") == "true" else "")


def short(value):
    return {"true": "1", "false": "0", "Undefined": "-", None: "-"}.get(value, value)


def row(state, rule):
    cells = []
    for name, key in COLUMNS:
        if name == "in":
            m = re.search(r"snd: (\d+), eob: (\w+), g: (\w+), a: (\w+), s: (\w+)", rule)
            if not m:
                cells.append(rule)
                continue
            snd, eob, g, a, s = m.groups()
            text = "" if int(snd) >= int(state.get("NBAT", 99)) else "b" + snd + ("e" if eob == "true" else "")
            text += " gnt" if g == "true" else ""
            text += " ann" if a == "true" else ""
            text += " stop" if s == "true" else ""
            cells.append(text.strip() or ".")
        elif name == "I1":
            cells.append(beat(state, key, "P.i_vld"))
        elif name == "W0":
            cells.append(beat(state, key, "P.w0_vld"))
        elif name == "W1":
            cells.append(beat(state, key, "P.w1_vld"))
        elif name == "W1 blk":
            cells.append(short(state.get("P.w1_tb")) if state.get("P.w1_has") == "true" else "-")
        elif name == "drn":
            kind = "byp " if state.get("P.p_byp") == "true" else ""
            cells.append(kind + beat(state, key, "P.p_vld"))
        elif name == "out":
            cells.append(beat(state, key, "P.d_vld"))
        elif name == "rd":
            if state.get("P.rv") == "true":
                cells.append("%s/%s/%s" % (short(state.get("P.rr_b")), short(state.get("P.rb")),
                                            short(state.get("P.rr_s"))))
            else:
                cells.append("-")
        else:
            cells.append(short(state.get(key)))
    return cells


def main():
    lines = open(sys.argv[1]).read().splitlines()
    state = {}
    src = re.sub(r"\.log$", ".m", sys.argv[1])
    try:
        text = open(src).read()
        state["NBAT"] = re.search(r"^  NBAT *: *(\d+);", text, re.M).group(1)
    except (OSError, AttributeError):
        pass
    rows = []
    rule = None
    changed = 0
    error = ""
    for line in lines:
        if line.startswith("Startstate") or line.startswith("Rule "):
            rule = line
            changed = 0
        elif line.startswith("----------") and rule is not None:
            cells = row(state, rule)
            if not changed:
                # the rule that raised the error has no state after it
                cells = cells[:1] + ["error"] + [""] * (len(cells) - 2)
            rows.append(cells)
            rule = None
        elif ":" in line and rule is not None and not line.startswith("\t"):
            key, _, value = line.partition(":")
            state[key.strip()] = value.strip()
            changed += 1
        elif "Assertion failed" in line or "read of undefined" in line or "failed" in line:
            error = error or line.strip()
    rows = [[str(k)] + r for k, r in enumerate(rows)]
    head = ["cyc"] + [name for name, _ in COLUMNS]
    width = [max(len(x) for x in col) for col in zip(head, *rows)]
    for r in [head] + rows:
        print("  ".join(x.ljust(w) for x, w in zip(r, width)).rstrip())
    print(error)


if __name__ == "__main__":
    main()
