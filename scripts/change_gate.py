#!/usr/bin/env python3
# ============================================================================
# change_gate.py
# Copy of a netlist with one gate of another cell
# ============================================================================

import argparse
import re
import sys

KEYS = ("cell", "becomes", "pins")


def read_change(path):
    change = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in KEYS or len(words) < 2:
            sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
        change[words[0]] = words[1:]
    for key in KEYS:
        if key not in change:
            sys.exit(f"FAIL {path}: no '{key}' line")
    pins = {}
    for pair in change["pins"]:
        old, _, new = pair.partition("=")
        if not old or not new:
            sys.exit(f"FAIL {path}: pin pair '{pair}' is not OLD=NEW")
        pins[old] = new
    return change["cell"][0], change["becomes"][0], pins


def main():
    parser = argparse.ArgumentParser(description="Changes the cell of one gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True, help="cell, becomes and pins lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, becomes, pins = read_change(args.change)
    text = open(args.netlist).read()

    # The first instance of the cell in the file is the one changed, so a
    # rebuilt netlist still gives a case.
    match = re.search(r"^(\s*)" + re.escape(cell) + r"(\s+(?:\\\S+|\w+)\s*\()(.*?\);)",
                      text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL {args.netlist}: no instance of {cell}")
    name = match[2].strip(" (\n")
    body = match[3]
    for old, new in pins.items():
        body, count = re.subn(r"\." + re.escape(old) + r"\(", f".{new}(", body)
        if count != 1:
            sys.exit(f"FAIL {args.netlist}: {name} has no pin {old}")

    changed = text[:match.start()] + match[1] + becomes + match[2] + body + text[match.end():]
    open(args.out, "w").write(changed)
    print(f"{name}: {cell} became {becomes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
