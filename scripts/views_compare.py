#!/usr/bin/env python3
# ============================================================================
# views_compare.py
# Timing views and their parasitics against the level's own
# ============================================================================

import argparse
import os
import re
import sys

from report_lines import read_records

KINDS = {"session", "annotation", "input", "output", "end"}
COMMON = ("level", "model", "corner")
FIGURE = re.compile(r"^-?\d+\.\d+$")
BIT = re.compile(r"^(.+)\[\d+\]$")


# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
def read_figures(path, model, faults):
    """Returns the session fields and {(direction, port): figure or None}."""
    records = read_records(path, KINDS, COMMON, faults)
    if records is None:
        return None, {}
    session, figures, kinds = None, {}, []
    for number, line, kind, fields in records:
        kinds.append(kind)
        if fields["model"] != model:
            faults.append(f"{path}:{number}: model {fields['model']}, not {model}")
        if kind == "session":
            session = fields
        elif kind == "annotation":
            if fields.get("timed_unannotated") != "0" or fields.get("partial") != "0":
                faults.append(f"{path}: {fields.get('timed_unannotated')} drivers on timed paths "
                              f"without parasitics, {fields.get('partial')} in part")
        elif kind in ("input", "output"):
            key = "setup" if kind == "input" else "delay"
            value = fields.get(key, "")
            if "port" not in fields or not (value == "none" or FIGURE.match(value)):
                faults.append(f"{path}:{number}: unparsed line: {line}")
                continue
            figures[(kind, fields["port"])] = None if value == "none" else float(value)
    if session is None:
        faults.append(f"{path}: no session line")
    if not kinds or kinds[-1] != "end":
        faults.append(f"{path}: the report does not close with 'end'")
    if model == "level" and "annotation" not in kinds:
        faults.append(f"{path}: no annotation line")
    if not figures:
        faults.append(f"{path}: no port figures")
    return session, figures


def group_of(port):
    match = BIT.match(port)
    return match.group(1) if match else port


def compare_arcs(args):
    faults = []
    level_session, level = read_figures(args.level, "level", faults)
    view_session, view = read_figures(args.view, "view", faults)
    if level_session and view_session:
        for key in ("level", "corner", "clock", "period"):
            if level_session.get(key) != view_session.get(key):
                faults.append(f"{key} {level_session.get(key)} of the level, "
                              f"{view_session.get(key)} of the view")

    for direction, port in sorted(set(level) ^ set(view)):
        side = "level" if (direction, port) in level else "view"
        faults.append(f"{direction} {port} only in the {side}")

    # Worst figure of each group, and the port that sets it. Each port is
    # also held to the tolerance on its own.
    groups = {}
    untimed = 0
    worst_port, beyond = (0.0, None), []
    for key in sorted(set(level) & set(view)):
        direction, port = key
        ours, theirs = view[key], level[key]
        if ours is None and theirs is None:
            untimed += 1
            continue
        if ours is None or theirs is None:
            side = "view" if ours is None else "level"
            faults.append(f"{direction} {port} has no path in the {side}")
            continue
        if abs(ours - theirs) > abs(worst_port[0]):
            worst_port = (ours - theirs, port)
        if abs(ours - theirs) > args.tolerance:
            beyond.append(f"{direction} {port}: view {ours:.4f} ns against level {theirs:.4f} ns")
        entry = groups.setdefault((direction, group_of(port)), [None, None, 0])
        if entry[0] is None or theirs > entry[0][0]:
            entry[0] = (theirs, port)
        if entry[1] is None or ours > entry[1][0]:
            entry[1] = (ours, port)
        entry[2] += 1

    print(f"{'direction':<9} {'group':<14} {'ports':>5} {'level, ns':>10} {'view, ns':>9} "
          f"{'view-level':>10}  worst port (level)")
    worst = 0.0
    for (direction, group), (theirs, ours, count) in sorted(groups.items()):
        difference = ours[0] - theirs[0]
        worst = max(worst, abs(difference))
        print(f"{direction:<9} {group:<14} {count:>5} {theirs[0]:>10.4f} {ours[0]:>9.4f} "
              f"{difference:>+10.4f}  {theirs[1]}")
        if abs(difference) > args.tolerance:
            faults.append(f"{direction} group {group}: view {ours[0]:.4f} ns against level "
                          f"{theirs[0]:.4f} ns, {difference:+.4f} ns beyond {args.tolerance:.4f}")
    if not groups:
        faults.append("no port group is timed in both")
    faults += beyond[:5]
    if beyond:
        faults.append(f"{len(beyond)} ports beyond {args.tolerance:.4f} ns")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views compare: {'FAILED' if faults else 'passed'}, {len(groups)} groups, "
          f"{untimed} ports untimed in both, worst difference {worst:.4f} ns by group, "
          f"{abs(worst_port[0]):.4f} ns by port ({worst_port[1]}), "
          f"tolerance {args.tolerance:.4f} ns, {len(faults)} faults")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Top through the views against flat timing
# ----------------------------------------------------------------------------
TOP_KINDS = {"session", "constraints", "budget", "annotation", "clock", "crossing", "end"}


def read_slacks(path, model, faults):
    """Returns the corner, {(kind, check, name): slack or None} and the
    constraints as applied: their digest and {clock: budget references}."""
    records = read_records(path, TOP_KINDS, COMMON, faults)
    if records is None:
        return None, {}, None
    corner, slacks, seen = None, {}, []
    applied = {"digest": None, "budgets": {}}
    for number, line, kind, fields in records:
        seen.append(kind)
        if fields["model"] != model:
            faults.append(f"{path}:{number}: model {fields['model']}, not {model}")
        corner = corner or fields["corner"]
        if fields["corner"] != corner:
            faults.append(f"{path}:{number}: corner {fields['corner']}, not {corner}")
        if kind == "annotation" and (fields.get("timed_unannotated") != "0"
                                     or fields.get("partial") != "0"):
            faults.append(f"{path}: {fields.get('timed_unannotated')} drivers on timed paths "
                          f"without parasitics, {fields.get('partial')} in part")
        if kind == "constraints":
            applied["digest"] = f"{fields.get('digest')} of {fields.get('lines')} lines"
            continue
        if kind == "budget":
            applied["budgets"].setdefault(fields.get("clock"), set()).add(fields.get("reference"))
            continue
        if kind == "clock":
            key, value = ("clock", fields.get("check"), fields.get("clock")), fields.get("wns", "")
        elif kind == "crossing":
            key = ("crossing", fields.get("check"),
                   f"{fields.get('instance')} {fields.get('direction')}s")
            value = fields.get("slack", "")
        else:
            continue
        if not (value == "none" or FIGURE.match(value)):
            faults.append(f"{path}:{number}: unparsed line: {line}")
            continue
        slacks[key] = None if value == "none" else float(value)
    if not seen or seen[-1] != "end":
        faults.append(f"{path}: the report does not close with 'end'")
    if not any(key[0] == "crossing" for key in slacks):
        faults.append(f"{path}: no paths across the partitions")
    if applied["digest"] is None:
        faults.append(f"{path}: no constraints line")
    return corner, slacks, applied


def compare_top(args):
    faults = []
    print(f"{'corner':<6} {'check':<5} {'clock or path':<22} {'flat, ns':>9} {'views, ns':>10} "
          f"{'views-flat':>10}")
    compared = 0
    for views_path, flat_path in args.pair:
        corner, views, views_applied = read_slacks(views_path, "top", faults)
        flat_corner, flat, flat_applied = read_slacks(flat_path, "flat", faults)
        if corner != flat_corner:
            faults.append(f"{views_path} is of corner {corner}, {flat_path} of {flat_corner}")

        # Port budgets that count from other registers move every port path
        # and any whole-clock row that such a path sets.
        if views_applied and flat_applied:
            ours, theirs = views_applied["budgets"], flat_applied["budgets"]
            for clock in sorted(set(ours) | set(theirs)):
                if ours.get(clock) != theirs.get(clock):
                    views_pins = ",".join(sorted(ours.get(clock, ()))) or "no register"
                    flat_pins = ",".join(sorted(theirs.get(clock, ()))) or "no register"
                    faults.append(f"{corner} budgets of {clock} count from {views_pins} "
                                  f"through the views and from {flat_pins} flat")
            if views_applied["digest"] != flat_applied["digest"]:
                faults.append(f"{corner} constraints as applied differ, {views_applied['digest']} "
                              f"through the views against {flat_applied['digest']} flat")
        for key in sorted(set(views) | set(flat), key=lambda key: (key[1] != "setup", key)):
            kind, check, name = key
            ours, theirs = views.get(key), flat.get(key)
            if ours is None or theirs is None:
                if kind == "crossing":
                    faults.append(f"{corner} {check} {name}: no slack through the views "
                                  f"or flat ({ours}, {theirs})")
                continue
            difference = ours - theirs
            print(f"{corner:<6} {check:<5} {name:<22} {theirs:>9.3f} {ours:>10.3f} "
                  f"{difference:>+10.3f}")
            if kind == "crossing":
                compared += 1
                if abs(difference) > args.tolerance:
                    faults.append(f"{corner} {check} {name}: {ours:.3f} ns through the views "
                                  f"against {theirs:.3f} ns flat, {difference:+.3f} ns beyond "
                                  f"{args.tolerance:.3f}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views against flat: {'FAILED' if faults else 'passed'}, {compared} paths across "
          f"the partitions, tolerance {args.tolerance:.3f} ns, {len(faults)} faults")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


def read_spef(path, faults):
    """Returns {net: [capacitance in F, resistance in ohm, resistors]}."""
    try:
        handle = open(path)
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return {}
    names, nets = {}, {}
    capacitance_unit = resistance_unit = None
    section, net = None, None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            try:
                if head == "*C_UNIT":
                    capacitance_unit = float(words[1]) * UNITS[words[2]]
                elif head == "*R_UNIT":
                    resistance_unit = float(words[1]) * UNITS[words[2]]
                elif head in HEADER:
                    pass
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif head == "*D_NET":
                    name = names.get(words[1], words[1])
                    net = nets[name] = [float(words[2]) * capacitance_unit, 0.0, 0]
                    section = head
                elif head in ("*CONN", "*CAP"):
                    section = head
                elif head == "*RES":
                    section = head
                elif head == "*END":
                    section, net = None, None
                elif section == "*NAME_MAP" and len(words) == 2 and head.startswith("*"):
                    names[head] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    pass
                elif section == "*CONN" and head in ("*I", "*P"):
                    pass
                elif section == "*CAP" and len(words) in (3, 4):
                    float(words[-1])
                elif section == "*RES" and len(words) == 4:
                    net[1] += float(words[3]) * resistance_unit
                    net[2] += 1
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError, TypeError):
                faults.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
                if len(faults) > 20:
                    return nets
    if capacitance_unit is None or resistance_unit is None:
        faults.append(f"{path}: no capacitance or resistance unit")
    if not nets:
        faults.append(f"{path}: no nets")
    return nets


def compare_spef(args):
    faults = []
    print(f"{'file':<26} {'nets':>6} {'C ratio':>8} {'R ratio':>8} {'worst':>10}")
    for ours_path, theirs_path in args.pair:
        pair_faults = []
        ours = read_spef(ours_path, pair_faults)
        theirs = read_spef(theirs_path, pair_faults)
        if not ours or not theirs:
            faults += [f"{ours_path}: {fault}" for fault in pair_faults]
            continue
        for name in sorted(set(ours) ^ set(theirs))[:5]:
            side = ours_path if name in ours else theirs_path
            pair_faults.append(f"net {name} only in {side}")
        if set(ours) ^ set(theirs):
            pair_faults.append(f"{len(set(ours) ^ set(theirs))} nets in one file alone")

        worst, beyond = 0.0, 0
        for name in sorted(set(ours) & set(theirs)):
            mine, signed = ours[name], theirs[name]
            errors = [abs(mine[index] - signed[index]) / max(abs(signed[index]), floor)
                      for index, floor in ((0, 1e-18), (1, 1e-3))]
            worst = max(worst, *errors)
            if max(errors) > args.tolerance or mine[2] != signed[2]:
                beyond += 1
                if beyond <= 5:
                    pair_faults.append(f"net {name}: {mine[0]:.4e} F, {mine[1]:.3f} ohm, "
                                       f"{mine[2]} resistors against {signed[0]:.4e} F, "
                                       f"{signed[1]:.3f} ohm, {signed[2]} resistors")
        if beyond:
            pair_faults.append(f"{beyond} nets beyond {args.tolerance:.0e} of {theirs_path}")

        common = set(ours) & set(theirs)
        total = [sum(side[name][index] for name in common) for side in (ours, theirs) for index in (0, 1)]
        capacitance = total[0] / total[2] if total[2] else 0.0
        resistance = total[1] / total[3] if total[3] else 0.0
        print(f"{os.path.basename(ours_path):<26} {len(common):>6} {capacitance:>8.5f} "
              f"{resistance:>8.5f} {worst:>10.1e}")
        faults += [f"{ours_path}: {fault}" for fault in pair_faults]

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views parasitics: {'FAILED' if faults else 'passed'}, {len(args.pair)} files, "
          f"tolerance {args.tolerance:.0e} of each net, {len(faults)} faults")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks timing views and their parasitics.")
    commands = parser.add_subparsers(dest="command", required=True)

    arcs = commands.add_parser("arcs", help="port figures of a view against its level")
    arcs.add_argument("--level", required=True, help="figures of the routed level")
    arcs.add_argument("--view", required=True, help="figures of the timing view")
    arcs.add_argument("--tolerance", type=float, required=True, help="ns")

    top = commands.add_parser("top", help="top through the views against flat timing")
    top.add_argument("--pair", nargs=2, action="append", required=True,
                     metavar=("VIEWS", "FLAT"), help="reports of one corner")
    top.add_argument("--tolerance", type=float, required=True, help="ns")

    spef = commands.add_parser("spef", help="parasitics against sign-off's, net by net")
    spef.add_argument("--pair", nargs=2, action="append", required=True,
                      metavar=("OURS", "SIGNOFF"))
    spef.add_argument("--tolerance", type=float, required=True, help="share of each net's value")

    args = parser.parse_args()
    command = {"arcs": compare_arcs, "top": compare_top, "spef": compare_spef}[args.command]
    return command(args)


if __name__ == "__main__":
    sys.exit(main())
