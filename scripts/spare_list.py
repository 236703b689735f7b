#!/usr/bin/env python3
# ============================================================================
# spare_list.py
# Spare cells of a routed level, listed and checked
# ============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = {"tielo": "lo", "tiehi": "hi"}
CLOCK_PIN = "CLK"
HIGH_PINS = {"RESET_B"}


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths, faults):
    """Returns {master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            faults.append(f"{path}: cannot be read ({error.strerror})")
            continue
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro[2], re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                use = re.search(r"USE (\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                pins[pin[1]] = direction[1] if direction else "INPUT"
            masters[macro[1]] = pins
    return masters


def read_def(path, faults):
    """Returns the spare components and the nets on their pins."""
    components = {}
    pins = defaultdict(dict)
    section = None
    statement = ""
    units = 1000
    try:
        handle = open(path)
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return components, pins, units
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "components":
                match = re.match(r"^- (\S+) (\S+)\s+\+ (\w+) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and unescape(match[1]).startswith("spare_"):
                    components[unescape(match[1])] = {
                        "cell": match[2], "status": match[3],
                        "x": int(match[4]), "y": int(match[5]), "orient": match[6]}
                elif text.startswith("- ") and unescape(text.split()[1]).startswith("spare_"):
                    faults.append(f"{path}: component statement not read: {text[:80]}")
            else:
                head = text.split("+", 1)[0]
                net = unescape(head.split()[1])
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    inst = unescape(inst)
                    if inst.startswith("spare_"):
                        pins[inst][pin] = net
    if not components:
        faults.append(f"{path}: no spare cells")
    return components, pins, units


def check(components, pins, masters, faults):
    """Each spare is fixed, its inputs tied in its cluster or clocked, its outputs open."""
    rows = []
    for name in sorted(components):
        info = components[name]
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name}: name is not spare_<cluster>_<kind>_<n>")
            continue
        cluster, kind, _ = match.groups()
        if info["status"] != "FIXED":
            faults.append(f"{name}: placement {info['status']}, not FIXED")
        master = masters.get(info["cell"])
        if master is None:
            faults.append(f"{name}: cell {info['cell']} is in no LEF read")
            continue
        connected = pins.get(name, {})
        clock = ""
        if kind in TIE_KINDS:
            nets = [net for net in connected.values()]
            wanted = f"spare_{cluster}_{TIE_KINDS[kind]}_"
            if len(nets) != 1 or not nets[0].startswith(wanted):
                faults.append(f"{name}: drives {nets or 'nothing'}, not one {wanted}N net")
        else:
            for pin, direction in sorted(master.items()):
                net = connected.get(pin)
                if direction == "OUTPUT":
                    if net is not None:
                        faults.append(f"{name}/{pin}: output drives {net}")
                elif pin == CLOCK_PIN:
                    if net is None or net.startswith("spare_"):
                        faults.append(f"{name}/{pin}: on {net or 'no net'}, not a clock net")
                    clock = net or ""
                else:
                    level = "hi" if pin in HIGH_PINS else "lo"
                    if net is None or not net.startswith(f"spare_{cluster}_{level}_"):
                        faults.append(f"{name}/{pin}: on {net or 'no net'}, not tied {level} in {cluster}")
        rows.append([name, cluster, kind, info["cell"], info["x"], info["y"], info["orient"], clock])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lists and checks the spare cells of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--level", required=True)
    parser.add_argument("-o", "--out", help="CSV list of the spare cells")
    args = parser.parse_args()

    faults = []
    masters = read_lef_pins(args.lef, faults)
    components, pins, units = read_def(args.def_file, faults)
    rows = check(components, pins, masters, faults)

    kinds = Counter(row[2] for row in rows)
    clusters = sorted({row[1] for row in rows})
    functional = sum(count for kind, count in kinds.items() if kind not in TIE_KINDS)
    clocks = Counter(row[7] for row in rows if row[7])
    print(f"{args.level}: {len(clusters)} clusters, {functional} spare cells and "
          f"{len(rows) - functional} ties")
    print("  " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if clocks:
        print("  flip-flop clocks: " + ", ".join(f"{net} {count}" for net, count in sorted(clocks.items())))

    if args.out and rows:
        with open(args.out, "w", newline="") as out:
            out.write(f"# Generated by scripts/spare_list.py from {args.def_file}\n")
            writer = csv.writer(out)
            writer.writerow(["instance", "cluster", "kind", "cell", "x_um", "y_um", "orient", "clock_net"])
            for row in rows:
                writer.writerow(row[:4] + [f"{row[4] / units:.2f}", f"{row[5] / units:.2f}"] + row[6:])

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spare cells: {'FAILED' if faults else 'passed'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
