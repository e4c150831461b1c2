#!/usr/bin/env python3
"""usage: python3 eco/logic_depth.py NETLIST PREFIX..."""
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
STATE = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")

instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
assign_re = re.compile(r"assign\s+(\S+)\s*=\s*(\S+?)\s*;")


# counted in cells from any flop, macro or port; buffers that synthesis leaves
# to layout are not in the netlist and do not count
def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    text = open(argv[1]).read()
    driver = {}
    inputs = defaultdict(list)
    state = set()
    for cell, name, body in instance_re.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell.startswith(STATE):
            state.add(name)
        for pin, net in pin_re.findall(body):
            if pin in OUTPUTS:
                driver[net.strip()] = name
            else:
                inputs[name].append((pin, net.strip()))
    alias = dict(assign_re.findall(text))
    if not state:
        sys.exit(f"{argv[1]}: no flops found")

    # depth of the cone behind a net, and where its deepest chain starts
    sys.setrecursionlimit(200000)
    memo = {}

    def depth(net):
        net = alias.get(net, net)
        cell = driver.get(net)
        if cell is None or cell in state:
            return 0, cell or net
        if cell not in memo:
            best = None
            for _, source in inputs[cell]:
                d = depth(source)
                if best is None or d[0] > best[0]:
                    best = d
            best = best or (0, net)
            memo[cell] = (best[0] + 1, best[1])
        return memo[cell]

    failed = False
    for prefix in argv[2:]:
        worst = None
        for flop in state:
            if not flop.lstrip("\\").startswith(prefix):
                continue
            for pin, net in inputs[flop]:
                if pin == "D":
                    d = depth(net)
                    if worst is None or d[0] > worst[0]:
                        worst = (d[0], flop, d[1])
        if worst is None:
            print(f"{prefix}: no flop")
            failed = True
        else:
            print(f"{prefix}: {worst[0]} levels into {worst[1].lstrip(chr(92))} from {worst[2].lstrip(chr(92))}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
