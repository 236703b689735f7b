#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold buffers of routed levels by the endpoints they delay
# ============================================================================

import argparse
import collections
import re
import sys

from rst_table import simple_table, write_report

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD = re.compile(r"hold\d")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

# Endpoint kinds, by the pin that a hold buffer's chain ends on, with the
# mode whose paths end there. Hold does not depend on the period, so the
# timer checks the same paths in every mode, a scan input with scan_en
# held at 0 too, but only the chains need them in shift.
KINDS = [
    ("scan inputs of flip-flops",  "shift", lambda inst, pin: pin == "SCD"),
    ("memory inputs",              "func",  lambda inst, pin: "u_macro" in inst),
    ("partition inputs",           "func",  lambda inst, pin: re.match(r"u_branch\d+$", inst)),
    ("output ports",               "func",  lambda inst, pin: inst == "PIN"),
    ("data inputs of flip-flops",  "func",  lambda inst, pin: pin in ("D", "RESET_B")),
    ("clock gate enables",         "func",  lambda inst, pin: pin == "GATE"),
]


def read_def(path):
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                if net is None or stripped.startswith(("+ ROUTED", "+ FIXED", "NEW")):
                    net = None
                    continue
                for inst, pin in CONNECTION.findall(line.split("+")[0]):
                    if not re.fullmatch(r"-?\d+|\*", pin):
                        nets[net].append((inst.replace("\\", ""), pin))
                if "+" in line or stripped.endswith(";"):
                    net = None
    if not masters or not nets:
        sys.exit(f"hold_buffers: {path} has no COMPONENTS or no NETS")
    return masters, nets


def classify(path):
    masters, nets = read_def(path)
    driven = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUTS:
                driven[inst] = name
    counts = collections.Counter()
    buffers = [name for name in masters if HOLD.match(name)]
    for buffer in buffers:
        ends = set()
        todo = [buffer]
        seen = set()
        while todo:
            inst = todo.pop()
            if inst in seen or inst not in driven:
                continue
            seen.add(inst)
            for load, pin in nets[driven[inst]]:
                if load == inst:
                    continue
                if HOLD.match(load):
                    todo.append(load)
                else:
                    ends.add((load, pin))
        kinds = set()
        for load, pin in ends:
            for kind, _, test in KINDS:
                if test(load, pin):
                    kinds.add(kind)
                    break
            else:
                kinds.add("other logic")
        counts[" and ".join(sorted(kinds)) or "no load"] += 1
    return len(buffers), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modes = {kind: modes for kind, modes, _ in KINDS}
    lines = ["The following table gives the hold buffers of each routed level by the",
             "endpoints that their chains end on, and the mode whose paths end there.", ""]
    rows = []
    for name, path in args.level:
        total, counts = classify(path)
        for kind, count in counts.most_common():
            reach = ", ".join(sorted({mode for part in kind.split(" and ")
                                      for mode in [modes.get(part, "func")]}))
            rows.append((name, kind, str(count), reach))
        rows.append((name, "all", str(total), ""))
    header = ("Level", "Endpoints", "Buffers", "Mode")
    lines += simple_table(header, rows) + [""]
    write_report(args.output, lines)


if __name__ == "__main__":
    main()
