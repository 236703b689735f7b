#!/usr/bin/env python3
# ============================================================================
# cut_scan_chain.py
# Copy of a netlist with one scan flip-flop bypassed
# ============================================================================

import argparse
import re
import sys


def chain_members(path, chain):
    members, current = [], None
    for line in open(path):
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header[1])
        elif current == chain and line.strip():
            members.append(line.strip().replace("\\", ""))
    return members


def instance_span(text, name):
    """Start and end of the instance statement of a cell, by Verilog name."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        escaped = r"\b" + re.escape(name) + r"\s"
    else:
        escaped = re.escape("\\" + name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"cut_scan_chain: no instance {name}")
    return match.start(), match.end()


def main():
    parser = argparse.ArgumentParser(description="Bypasses one flip-flop of a scan chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not 0 < args.position < len(members) - 1:
        sys.exit(f"cut_scan_chain: chain {args.chain} has {len(members)} members")
    text = open(args.netlist).read()

    # The follower takes the scan data of the bypassed flip-flop, so the
    # chain loses exactly one stage.
    start, end = instance_span(text, members[args.position])
    source = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    start, end = instance_span(text, members[args.position + 1])
    follower = text[start:end]
    cut = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({source[1]})", follower, count=1)
    if cut == follower:
        sys.exit("cut_scan_chain: the follower keeps its scan data")

    open(args.out, "w").write(text[:start] + cut + text[end:])
    print(f"chain {args.chain}: {members[args.position]} bypassed, "
          f"{len(members) - 1} flip-flops remain")


if __name__ == "__main__":
    sys.exit(main())
