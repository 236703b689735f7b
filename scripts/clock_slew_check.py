#!/usr/bin/env python3
# ============================================================================
# clock_slew_check.py
# Verdict on the clock slew reports of both levels
# ============================================================================

import argparse
import re
import sys

from report_lines import figure, read_records

KINDS = {"session", "limit", "pin", "worst", "unannotated", "timer", "end"}
COMMON = ("level", "corner", "mode")
VALUE = re.compile(r"^\d+\.\d+$")
PIN_KINDS = {"port", "register", "memory", "partition", "gate_in", "gate_out",
             "buffer_in", "buffer_out", "inverter_in", "inverter_out",
             "logic_in", "logic_out"}


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_report(path, faults):
    """Returns the records of one report as (kind, fields) pairs."""
    records = read_records(path, KINDS, COMMON, faults)
    if records is None:
        return None
    return [(kind, fields) for _, _, kind, fields in records]


def number(fields, key, where, faults):
    return figure(fields, key, VALUE, "a slew", where, faults)


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
def check_session(path, records, faults, worst, most):
    if not records:
        faults.append(f"{path}: no records")
        return None
    first = records[0][1]
    key = tuple(first[name] for name in COMMON)
    where = f"{path} ({', '.join(key)})"
    if any(tuple(fields[name] for name in COMMON) != key for _, fields in records):
        faults.append(f"{where}: records of more than one session")
        return None

    kinds = [kind for kind, _ in records]
    for kind in ("session", "limit", "pin", "worst", "end"):
        if kind not in kinds:
            faults.append(f"{where}: section '{kind}' is missing")
    if kinds[-1] != "end":
        faults.append(f"{where}: the report does not close with 'end'")
    session = next((fields for kind, fields in records if kind == "session"), {})
    source = session.get("extraction", "unknown")

    limits = {}
    for kind, fields in records:
        if kind != "limit":
            continue
        if fields.get("value") == "none":
            faults.append(f"{where}: clock {fields.get('clock')} has no clock-path slew limit")
            continue
        limit = number(fields, "value", where, faults)
        limits[fields.get("clock")] = limit
        if limit is not None and most is not None and limit > most + 1e-9:
            faults.append(f"{where}: clock {fields.get('clock')} has a limit of {limit:.3f} ns, "
                          f"looser than {most:.3f} ns")

    pins = 0
    registers = {}
    over = set()
    unlimited = set()
    for kind, fields in records:
        if kind == "pin":
            pins += 1
            clock, pin_kind = fields.get("clock"), fields.get("kind")
            slew = number(fields, "slew", where, faults)
            if pin_kind not in PIN_KINDS:
                faults.append(f"{where}: pin {fields.get('pin')} of unknown kind '{pin_kind}'")
            if pin_kind == "register":
                registers[clock] = registers.get(clock, 0) + 1
            if clock not in limits and clock not in unlimited:
                unlimited.add(clock)
                faults.append(f"{where}: clock {clock} has pins but no limit line")
            limit = limits.get(clock)
            if slew is None or limit is None:
                continue
            if slew > limit:
                over.add(fields.get("pin"))
                faults.append(f"{where}: {fields.get('pin')} ({pin_kind}, {clock}) "
                              f"slew {slew:.3f} ns over the limit of {limit:.3f} ns")
            entry = (source, clock)
            if entry not in worst.setdefault(key, {}) or slew > worst[key][entry][0]:
                worst[key][entry] = (slew, limit, fields.get("pin"), pin_kind)
        elif kind == "unannotated":
            faults.append(f"{where}: no parasitics on the net of {fields.get('pin')}")
        elif kind == "timer" and fields.get("pin") not in over:
            faults.append(f"{where}: the timer finds {fields.get('pin')} over its slew limit "
                          f"({fields.get('slew')} against {fields.get('limit')} ns)")
        elif kind == "end":
            if fields.get("pins") != str(pins):
                faults.append(f"{where}: {pins} pin lines, the report counted {fields.get('pins')}")

    for clock in limits:
        if not registers.get(clock):
            faults.append(f"{where}: clock {clock} reaches no register")
    return key


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def parse_clocks(text):
    """Returns {level: [clock]} from 'level=clock,clock level=clock'."""
    clocks = {}
    for item in text.split():
        level, _, names = item.partition("=")
        clocks[level] = [name for name in names.split(",") if name]
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Checks the clock slew reports.")
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--levels", default="mlse_branch mlse_top")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--clocks", default="mlse_branch=clk mlse_top=clk,fe_clk,hclk",
                        help="the clocks that each level's reports must hold, as level=clock,clock")
    parser.add_argument("--limit", type=float, default=None,
                        help="the loosest clock-path limit that the constraints may set, ns")
    args = parser.parse_args()

    levels, corners, modes = args.levels.split(), args.corners.split(), args.modes.split()
    expected = [(level, corner, mode) for level in levels for corner in corners for mode in modes]
    clocks_wanted = parse_clocks(args.clocks)

    faults, worst, seen, clocks_seen = [], {}, {}, {}
    for path in args.reports:
        records = read_report(path, faults)
        if records is None:
            continue
        key = check_session(path, records, faults, worst, args.limit)
        if key is None:
            continue
        if key in seen:
            faults.append(f"{path}: {', '.join(key)} also in {seen[key]}")
        elif key not in expected:
            faults.append(f"{path}: {', '.join(key)} is no level, corner and mode that "
                          f"the check expects")
        seen[key] = path
        clocks_seen[key] = {fields.get("clock") for kind, fields in records
                            if kind in ("limit", "pin")}

    # Every clock of the level in every session, so that a tree whose clock
    # the constraints of one mode lose is not left unread
    for key in expected:
        if key not in seen:
            continue
        for clock in clocks_wanted.get(key[0], []):
            if clock not in clocks_seen[key]:
                faults.append(f"{seen[key]} ({', '.join(key)}): clock {clock} is not reported")

    for key in expected:
        if key not in seen:
            faults.append(f"{key[0]}, corner {key[1]}, mode {key[2]}: no report")

    print(f"expected: {len(levels)} levels x {len(corners)} corners x {len(modes)} modes "
          f"({' '.join(modes)}), {len(expected)} reports")
    for key in expected:
        print(f"  {key[0]:<12} {key[1]:<6} {key[2]:<8} {seen.get(key, 'MISSING')}")
    print(f"{'level':<12} {'corner':<6} {'mode':<8} {'extraction':<10} {'clock':<7} "
          f"{'worst, ns':>9} {'limit, ns':>9}  pin")
    for key in sorted(worst):
        for (source, clock), (slew, limit, pin, kind) in sorted(worst[key].items()):
            print(f"{key[0]:<12} {key[1]:<6} {key[2]:<8} {source:<10} {clock:<7} "
                  f"{slew:>9.3f} {limit:>9.3f}  {pin} ({kind})")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"clock slew: {'FAILED' if faults else 'passed'}, {len(seen)} of {len(expected)} "
          f"reports, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
