#!/usr/bin/env python3
# ============================================================================
# compare_streams.py
# Decision streams of two testbench runs compared
# ============================================================================

import argparse
import os
import re
import sys

DECISION = re.compile(r"^DECISION (\d+) (\S+)\s*$")
TRANSFERS = re.compile(r"^INFO\s+\S+ ns: (\d+) decisions transferred\s*$")
SHOWN = 10


def read_stream(path, least):
    """Returns the decisions of one log and the faults that spoil it."""
    if not os.path.isfile(path):
        return [], [f"{path}: no such log"]

    stream, faults, transfers = [], [], None
    for number, line in enumerate(open(path, errors="replace"), 1):
        match = DECISION.match(line)
        if match:
            index, data = int(match.group(1)), match.group(2).lower()
            if index != len(stream) + 1:
                faults.append(f"{path}:{number}: decision {index} where {len(stream) + 1} is due")
            if not re.fullmatch(r"[0-9a-f]{3}", data):
                faults.append(f"{path}:{number}: decision {index} is {data}, not three hex digits")
            stream.append(data)
            continue
        match = TRANSFERS.match(line)
        if match:
            transfers = int(match.group(1))

    # The bench prints its transfer count at its end, so a log without it was
    # cut short, and one whose count differs has lost decision lines.
    if not stream:
        faults.append(f"{path}: empty stream")
    if transfers is None:
        faults.append(f"{path}: the run did not finish (no transfer count)")
    elif transfers != len(stream):
        faults.append(f"{path}: short stream, {len(stream)} decisions printed of {transfers} transferred")
    if stream and len(stream) < least:
        faults.append(f"{path}: short stream, {len(stream)} decisions, at least {least} required")
    return stream, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="log of the reference run")
    parser.add_argument("other", help="log of the run under comparison")
    parser.add_argument("--min", type=int, default=1, dest="least",
                        help="fewest decisions a stream must hold")
    args = parser.parse_args()

    reference, faults = read_stream(args.reference, args.least)
    other, other_faults = read_stream(args.other, args.least)
    faults += other_faults

    if reference and other:
        if len(reference) != len(other):
            faults.append(f"lengths differ: {len(reference)} against {len(other)}")
        differences = [index for index in range(min(len(reference), len(other)))
                       if reference[index] != other[index]]
        for index in differences[:SHOWN]:
            faults.append(f"decision {index + 1}: {reference[index]} against {other[index]}")
        if len(differences) > SHOWN:
            faults.append(f"{len(differences) - SHOWN} more decisions differ")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"streams differ: {args.reference} {args.other}")
        return 1
    print(f"streams equal: {len(reference)} decisions, {args.reference} {args.other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
