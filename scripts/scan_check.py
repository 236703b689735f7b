#!/usr/bin/env python3
# ============================================================================
# scan_check.py
# Verdict on a scan shift run against the chain lists
# ============================================================================

import argparse
import re
import sys

BEGIN = re.compile(r"^SCAN BEGIN level=(\w+) chains=(\d+) window=(\d+) pattern=(\d+) "
                   r"period=([\d.]+)$")
CHAIN = re.compile(r"^SCAN chain=(\d+) length=(\d+|none) unknown=(\d+) mismatches=(\d+)$")
END = re.compile(r"^SCAN END level=(\w+) chains=(\d+) cycles=(\d+)$")
TROUBLE = re.compile(r"\b(error|fatal)\b", re.I)

SHIFT_PERIOD = 40.0
BRANCH_CHAINS = 8


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------
def read_chains(path, faults):
    """Returns {chain: (clock, length)} from the header lines of a list."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return chains
    for line in lines:
        match = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if match:
            chains[int(match[1])] = (match[2], int(match[3]))
    if not chains:
        faults.append(f"{path}: no chains listed")
    return chains


def expected_chains(args, faults):
    chains = dict(read_chains(args.chains, faults))
    if args.partition_chains:
        partition = read_chains(args.partition_chains, faults)
        for instance in range(args.instances):
            for chain, (clock, length) in partition.items():
                top_chain = instance * BRANCH_CHAINS + chain
                if top_chain in chains:
                    faults.append(f"chain {top_chain} is listed by the top and by a partition")
                chains[top_chain] = (f"{clock}@u_branch{instance}", length)
    return chains


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def read_log(path, faults):
    begin, end, measured = None, None, {}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return begin, end, measured
    for number, line in enumerate(lines, 1):
        if TROUBLE.search(line):
            faults.append(f"{path}:{number}: {line.strip()}")
        if not line.startswith("SCAN"):
            continue
        if BEGIN.match(line):
            begin = BEGIN.match(line)
        elif END.match(line):
            end = END.match(line)
        elif CHAIN.match(line):
            match = CHAIN.match(line)
            chain = int(match[1])
            if chain in measured:
                faults.append(f"{path}:{number}: chain {chain} reported twice")
            length = None if match[2] == "none" else int(match[2])
            measured[chain] = (length, int(match[3]), int(match[4]))
        else:
            faults.append(f"{path}:{number}: unparsed line: {line}")
    return begin, end, measured


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks a scan shift run.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the level")
    parser.add_argument("--partition-chains", help="chain list of the partition, for the top")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--max-length", type=int, default=500)
    args = parser.parse_args()

    faults = []
    expected = expected_chains(args, faults)
    begin, end, measured = read_log(args.log, faults)

    if begin is None:
        faults.append(f"{args.log}: no SCAN BEGIN line, so the run never started")
    else:
        if begin[1] != args.level:
            faults.append(f"{args.log}: run of {begin[1]}, not of {args.level}")
        if int(begin[2]) != len(expected):
            faults.append(f"{args.log}: the run drove {begin[2]} chains, the lists hold "
                          f"{len(expected)}")
        if float(begin[5]) != SHIFT_PERIOD:
            faults.append(f"{args.log}: shift period {begin[5]} ns, not {SHIFT_PERIOD}")
        window = int(begin[3])
        for chain, (_, length) in expected.items():
            if length + int(begin[4]) > window:
                faults.append(f"chain {chain}: listed length {length} does not fit the "
                              f"window of {window} shifts")
    if end is None:
        faults.append(f"{args.log}: no SCAN END line, so the log is cut short")

    print(f"{'chain':>5}  {'clock':<18} {'listed':>6} {'measured':>8}  verdict")
    for chain in sorted(set(expected) | set(measured)):
        clock, listed = expected.get(chain, ("-", None))
        length, unknown, mismatches = measured.get(chain, (None, 0, 0))
        if chain not in measured:
            verdict = "missing from the log"
        elif chain not in expected:
            verdict = "unknown chain, in no list"
        elif unknown:
            verdict = f"unknown (X) in {unknown} samples"
        elif length is None:
            verdict = "broken, the pattern never arrived"
        elif mismatches:
            verdict = f"broken, {mismatches} bits differ from the pattern"
        elif length > listed:
            verdict = f"too long by {length - listed}"
        elif length < listed:
            verdict = f"too short by {listed - length}"
        elif length > args.max_length:
            verdict = f"longer than {args.max_length}"
        else:
            verdict = "ok"
        if verdict != "ok":
            faults.append(f"chain {chain}: {verdict}")
        listed_text = "-" if listed is None else str(listed)
        length_text = "-" if length is None else str(length)
        print(f"{chain:>5}  {clock:<18} {listed_text:>6} {length_text:>8}  {verdict}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan shift {args.level}: {'FAILED' if faults else 'passed'}, "
          f"{len(expected)} chains listed, {len(measured)} measured, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
