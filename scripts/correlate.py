#!/usr/bin/env python3
# ============================================================================
# correlate.py
# Flow against sign-off slack by path group
# ============================================================================

import argparse
import re
import statistics
import sys

from rst_table import simple_table, write_report

GROUPS = ["registers", "inputs", "outputs", "memory inputs", "memory outputs",
          "partition inputs", "partition outputs", "reset"]

MEMORY = re.compile(r"u_macro/")
PARTITION = re.compile(r"^u_branch\d+/")


def plain(name):
    return name.replace("\\", "")


def group_of(end, start):
    if end.endswith("/RESET_B"):
        return "reset"
    if "/" not in start:
        return "inputs"
    if "/" not in end:
        return "outputs"
    if MEMORY.search(end):
        return "memory inputs"
    if MEMORY.search(start):
        return "memory outputs"
    if PARTITION.match(end):
        return "partition inputs"
    if PARTITION.match(start):
        return "partition outputs"
    return "registers"


def read_flow(path, delay):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != delay:
                sys.exit(f"correlate: {path}:{number}: not a {delay} endpoint line")
            slack, end, start = float(fields[1]), plain(fields[2]), plain(fields[3])
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    if not slacks:
        sys.exit(f"correlate: {path} has no endpoints")
    return slacks


# Sign-off's table gives a line for each endpoint and delay
def read_signoff(path, delay):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) != 7:
                sys.exit(f"correlate: {path}: slack line with {len(fields)} fields")
            slack, end, start = float(fields[4]), plain(fields[5]), plain(fields[6])
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    if not slacks:
        sys.exit(f"correlate: {path} has no {delay} slack lines")
    return slacks


def worst_by_group(slacks):
    worst = {}
    for end, (slack, start) in slacks.items():
        group = group_of(end, start)
        worst[group] = min(worst.get(group, slack), slack)
    return worst


def compare(flow, signoff):
    common = [end for end in signoff if end in flow]
    if len(common) < 0.95 * len(signoff):
        sys.exit(f"correlate: only {len(common)} of {len(signoff)} sign-off endpoints "
                 "are in the flow's table")
    differences = sorted(flow[end][0] - signoff[end][0] for end in common)
    return {
        "flow": worst_by_group(flow),
        "signoff": worst_by_group(signoff),
        "median": statistics.median(differences),
        "p95": sorted(abs(value) for value in differences)[int(0.95 * (len(differences) - 1))],
        "count": len(common),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--signoff-slow", required=True)
    parser.add_argument("--signoff-fast", required=True)
    parser.add_argument("--flow", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SLOW", "FAST"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    checks = [("setup", "max", args.signoff_slow, 1), ("hold", "min", args.signoff_fast, 2)]
    results = {}
    for label, *files in args.flow:
        for (check, delay, signoff, index) in checks:
            results[label, check] = compare(read_flow(files[index - 1], delay),
                                            read_signoff(signoff, delay))

    lines = [args.title, "-" * len(args.title), ""]
    for check, delay, _, _ in checks:
        corner = "slow" if check == "setup" else "fast"
        lines.append(f"Worst {check} slack at the {corner} corner by path group, in ns, "
                     "sign-off against the flow's parasitics:")
        lines.append("")
        labels = [label for label, *_ in args.flow]
        header = ["group", "sign-off"] + [f"{label}" for label in labels] + \
                 [f"{label} diff" for label in labels]
        rows = []
        for group in GROUPS + ["all"]:
            first = results[labels[0], check]
            if group == "all":
                reference = min(first["signoff"].values())
                values = [min(results[label, check]["flow"].values()) for label in labels]
            else:
                if group not in first["signoff"]:
                    continue
                reference = first["signoff"][group]
                values = [results[label, check]["flow"].get(group) for label in labels]
            cells = [group, f"{reference:+.3f}"]
            cells += ["-" if value is None else f"{value:+.3f}" for value in values]
            cells += ["-" if value is None else f"{value - reference:+.3f}" for value in values]
            rows.append(cells)
        for label in labels:
            result = results[label, check]
            rows.append([f"endpoints ({label})", str(result["count"]), "median diff",
                         f"{result['median']:+.3f}", "95% within", f"{result['p95']:.3f}"]
                        + [""] * (len(header) - 6))
        lines += simple_table(header, rows) + [""]

    write_report(args.output, lines)


if __name__ == "__main__":
    main()
