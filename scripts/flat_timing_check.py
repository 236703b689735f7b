#!/usr/bin/env python3
# ============================================================================
# flat_timing_check.py
# Verdict on the flat timing reports of the top
# ============================================================================

import argparse
import re
import sys

from report_lines import figure, read_records

KINDS = {"session", "constraints", "budget", "annotation", "unannotated", "clock",
         "design", "crossing", "port", "end"}
COMMON = ("corner", "mode", "parasitics")
SLACK = re.compile(r"^-?\d+\.\d+$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_report(path, faults):
    """Returns the records of one report as (kind, fields) pairs."""
    records = read_records(path, KINDS, COMMON, faults) or []
    return [(kind, fields) for _, _, kind, fields in records]


def slack(fields, key, where, faults):
    return figure(fields, key, SLACK, "a slack", where, faults)


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
def check_session(path, records, clocks_wanted, faults, lines):
    kinds = [kind for kind, _ in records]
    if not records:
        faults.append(f"{path}: no records")
        return None
    first = records[0][1]
    key = (first["corner"], first["mode"])
    where = f"{path} ({first['corner']}, {first['mode']})"
    for _, fields in records:
        if (fields["corner"], fields["mode"], fields["parasitics"]) != \
                (first["corner"], first["mode"], first["parasitics"]):
            faults.append(f"{where}: records of more than one session")
            return None

    # Port budgets name a reference register only behind the clock trees.
    wanted = ["session", "constraints", "annotation", "design", "crossing", "port", "end"]
    if first["parasitics"] == "extracted":
        wanted.insert(2, "budget")
    for kind in wanted:
        if kind not in kinds:
            faults.append(f"{where}: section '{kind}' is missing")
    if kinds and kinds[-1] != "end":
        faults.append(f"{where}: the report does not close with 'end'")

    instances = []
    for kind, fields in records:
        if kind == "session":
            instances = fields.get("instances", "").split(",")
            if len(instances) != 4:
                faults.append(f"{where}: {fields.get('instances')} are not four partitions")
        if kind == "constraints" and fields.get("warnings") != "0":
            faults.append(f"{where}: {fields.get('warnings')} warnings from the constraints")
        if kind == "annotation":
            if fields.get("timed_unannotated") != "0" or fields.get("partial") != "0":
                faults.append(f"{where}: {fields.get('timed_unannotated')} drivers on timed paths "
                              f"without parasitics, {fields.get('partial')} in part")

    # The budgets must count from the top's own registers, as the top
    # through the partitions' views has them.
    budgeted = set()
    for kind, fields in records:
        if kind != "budget":
            continue
        clock, reference = fields.get("clock"), fields.get("reference", "")
        budgeted.add(clock)
        owner = reference.split("/")[0]
        if owner in instances:
            faults.append(f"{where}: port budgets of {clock} count from {reference}, "
                          f"a register of {owner}")
    if "budget" in wanted and "budget" in kinds:
        for clock in clocks_wanted:
            if clock not in budgeted:
                faults.append(f"{where}: no port budget of clock {clock}")

    for check in ("setup", "hold"):
        clocks = [f for k, f in records if k == "clock" and f.get("check") == check]
        design = [f for k, f in records if k == "design" and f.get("check") == check]
        named = {f.get("clock") for f in clocks}
        for clock in clocks_wanted:
            if clock not in named:
                faults.append(f"{where}: no {check} slack of clock {clock}")
        if len(design) != 1:
            faults.append(f"{where}: {check} summary missing")
            continue
        for fields in clocks:
            if fields.get("wns") == "none":
                faults.append(f"{where}: clock {fields.get('clock')} has no {check} endpoint")
                continue
            wns = slack(fields, "wns", where, faults)
            tns = slack(fields, "tns", where, faults)
            lines.append((first["corner"], first["mode"], first["parasitics"], fields.get("clock"),
                          check, wns, tns, fields.get("failing")))
            if wns is not None and wns < 0:
                faults.append(f"{where}: {check} of {fields.get('clock')} fails, "
                              f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, "
                              f"{fields.get('failing')} endpoints")
        total = slack(design[0], "wns", where, faults)
        by_clock = slack(design[0], "clock_wns", where, faults)
        if total is not None and total < 0:
            faults.append(f"{where}: design {check} WNS {total:.3f} ns")
        if None not in (total, by_clock) and abs(total - by_clock) > 0.0015:
            faults.append(f"{where}: design {check} WNS {total:.3f} ns lies outside every clock "
                          f"({by_clock:.3f} ns)")

        paths = {(f.get("instance"), f.get("direction")): f
                 for k, f in records if k == "crossing" and f.get("check") == check}
        for instance in instances:
            for direction in ("input", "output"):
                fields = paths.get((instance, direction))
                if fields is None or fields.get("slack") == "none":
                    faults.append(f"{where}: no {check} path through the {direction}s of {instance}")
                    continue
                value = slack(fields, "slack", where, faults)
                if ">" not in fields.get("units", ""):
                    faults.append(f"{where}: path to {fields.get('end')} through {instance} "
                                  f"stays in one unit")
                if value is not None and value < 0:
                    faults.append(f"{where}: {check} across {fields.get('units')} fails by "
                                  f"{value:.3f} ns at {fields.get('end')}")
                lines.append((first["corner"], first["mode"], first["parasitics"],
                              f"{instance} {direction}s", check, value, None, None))

        if "port" not in kinds:
            continue
        ports = {(f.get("clock"), f.get("direction")): f
                 for k, f in records if k == "port" and f.get("check") == check}
        for clock in clocks_wanted:
            for direction in ("input", "output"):
                fields = ports.get((clock, direction))
                if fields is None or fields.get("slack") == "none":
                    faults.append(f"{where}: no {check} path of clock {clock} "
                                  f"through the {direction} ports")
                    continue
                value = slack(fields, "slack", where, faults)
                if value is not None and value < 0:
                    faults.append(f"{where}: {check} of {clock} at the {direction} ports fails by "
                                  f"{value:.3f} ns at {fields.get('end')}")
                lines.append((first["corner"], first["mode"], first["parasitics"],
                              f"{clock} {direction} ports", check, value, None, None))
    return key


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the flat timing reports.")
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--clocks", default="clk fe_clk hclk")
    parser.add_argument("--parasitics", default="",
                        help="the parasitics every report must rest on")
    args = parser.parse_args()

    corners, modes = args.corners.split(), args.modes.split()
    expected = [(corner, mode) for corner in corners for mode in modes]

    faults, lines, seen = [], [], {}
    for path in args.reports:
        records = read_report(path, faults)
        key = check_session(path, records, args.clocks.split(), faults, lines)
        if key is None:
            continue
        if key in seen:
            faults.append(f"{path}: corner {key[0]} and mode {key[1]} also in {seen[key]}")
        elif key not in expected:
            faults.append(f"{path}: corner {key[0]} and mode {key[1]} is no corner and mode "
                          f"that the check expects")
        seen[key] = path
        source = records[0][1]["parasitics"]
        if args.parasitics and source != args.parasitics:
            faults.append(f"{path}: rests on {source} parasitics, not {args.parasitics}")

    for corner, mode in expected:
        if (corner, mode) not in seen:
            faults.append(f"corner {corner}, mode {mode}: no report")

    print(f"expected: {len(corners)} corners x {len(modes)} modes ({' '.join(modes)}), "
          f"{len(expected)} reports")
    for key in expected:
        print(f"  {key[0]:<6} {key[1]:<8} {seen.get(key, 'MISSING')}")
    print(f"{'corner':<6} {'mode':<8} {'parasitics':<10} {'clock or path':<28} "
          f"{'check':<5} {'WNS, ns':>8} {'TNS, ns':>9} {'failing':>7}")
    for corner, mode, source, name, check, wns, tns, failing in lines:
        wns_text = "-" if wns is None else f"{wns:.3f}"
        tns_text = "-" if tns is None else f"{tns:.3f}"
        print(f"{corner:<6} {mode:<8} {source:<10} {name:<28} {check:<5} "
              f"{wns_text:>8} {tns_text:>9} {failing or '-':>7}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flat timing: {'FAILED' if faults else 'passed'}, {len(seen)} of {len(expected)} "
          f"sessions, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
