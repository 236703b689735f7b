#!/usr/bin/env python3
# ============================================================================
# tree_depth.py
# Buffer stages from a root net to its loads
# ============================================================================

import argparse
import re
import sys
from collections import Counter

BUFFERS = ("sg13g2_buf_", "sg13g2_inv_")
DIODES = ("sg13g2_antennanp",)
OUTPUTS = ("X", "Y")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS .*?^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit(f"FAIL {path}: no COMPONENTS or NETS section")
    masters = {plain(name): master for name, master in
               re.findall(r"^\s*- (\S+) (\S+)", components[0], re.M)}
    loads, drives = {}, {}
    for statement in re.findall(r"^\s*- (.*?);", nets[0], re.S | re.M):
        head = statement.split("+")[0]
        name = plain(head.split()[0])
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        loads[name] = [(inst, pin) for inst, pin in pins if pin not in OUTPUTS and inst != "PIN"]
        for inst, pin in pins:
            if pin in OUTPUTS:
                drives[inst] = name
    return masters, loads, drives


def walk(root, masters, loads, drives):
    """Returns {stages: pins} and the buffers met, by kind of name."""
    depths, kinds = Counter(), Counter()
    queue = [(root, 0)]
    while queue:
        net, stages = queue.pop()
        for inst, pin in loads.get(net, []):
            if masters.get(inst, "").startswith(DIODES):
                continue
            if masters.get(inst, "").startswith(BUFFERS) and inst in drives:
                kinds[re.sub(r"\d+_?$", "", inst) or inst] += 1
                queue.append((drives[inst], stages + 1))
            else:
                depths[stages] += 1
    return depths, kinds


def main():
    parser = argparse.ArgumentParser(description="Counts the buffer stages of high-fanout trees.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--root", action="append", required=True, help="root net, once a tree")
    args = parser.parse_args()

    masters, loads, drives = read_def(args.def_file)
    status = 0
    for root in args.root:
        if root not in loads:
            print(f"FAIL {root}: no such net in {args.def_file}")
            status = 1
            continue
        depths, kinds = walk(root, masters, loads, drives)
        if not depths:
            print(f"FAIL {root}: no load reached")
            status = 1
            continue
        buffers = sum(kinds.values())
        print(f"{root}: {sum(depths.values())} loads, {buffers} buffers, "
              f"{min(depths)} to {max(depths)} stages; "
              + ", ".join(f"{kind}* {count}" for kind, count in sorted(kinds.items())))
    return status


if __name__ == "__main__":
    sys.exit(main())
