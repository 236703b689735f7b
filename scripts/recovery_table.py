#!/usr/bin/env python3
# ============================================================================
# recovery_table.py
# Before and after figures of two builds
# ============================================================================

import argparse
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count
import check_floorplan

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRADES = [("four-lane", ""), ("eight-lane", "lanes8")]
LEVELS = [("partition", "mlse_branch"), ("top", "mlse_top")]

# Repair buffers of cell_count.py, split by the step that adds them
REPAIR = [
    ("timing rebuffers, ``rebuffer*``",  r"rebuffer\d"),
    ("gate remaps, ``remap*``",          r"remap\d"),
    ("fanout repair, ``fanout*``",       r"fanout\d"),
    ("slew repair, ``load_slew*``",      r"load_slew\d"),
    ("capacitance repair, ``max_cap*``", r"max_cap\d"),
    ("length repair, ``max_length*``",   r"max_length\d"),
    ("wire repair, ``wire*``",           r"wire\d"),
    ("load splitting, ``split*``",       r"split\d"),
]
LABELS = {
    "synthesized":    "synthesized, kept in layout",
    "hold buffers":   "hold buffers, ``hold*``",
    "fanout trees":   "reset and scan enable trees, ``fanout_tree_*``",
    "tie cells":      "tie cells, ``sg13g2_tielo``, ``sg13g2_tiehi``",
    "port buffers":   "port buffers, ``input*``, ``output*``, ``port*``",
    "clock tree":     "clock tree, ``clkbuf*``, ``clkload*``, ``clk_memory_*``, ``clk_root_*``",
    "antenna diodes": "antenna diodes, ``ANTENNA_*``, ``port_diode_*``",
    "fill":           "fill, ``FILLER_*``",
    "spare cells":    "spare cells and their ties, ``spare_c*``",
}
CLASSES = (["synthesized"] + [label for label, _ in REPAIR]
           + ["fanout trees", "hold buffers", "tie cells", "port buffers", "clock tree", "spare cells"])
UNPLACED = ["antenna diodes", "fill"]
TIES = ("sg13g2_tielo", "sg13g2_tiehi")

# Sign-off figures by their report.json key: label, key, decimals. The power
# split is the one that sign-off's power check gives on the workload.
FIGURES = [
    ("standard-cell area, um2",    "cell_area_um2",          0),
    ("die area, um2",              "die_area_um2",           0),
    ("setup slack, ns",            "setup_slack_ns",         3),
    ("hold slack, ns",             "hold_slack_ns",          3),
    ("power, clock network, mW",   "clock_power_mw",         2),
    ("power, registers, mW",       "sequential_power_mw",    2),
    ("power, logic, mW",           "combinational_power_mw", 2),
    ("power, memories, mW",        "macro_power_mw",         2),
    ("power, total, mW",           "power_mw",               2),
    ("power, leakage, mW",         "leakage_power_mw",       3),
    ("static drop, %",             "ir_drop_pct",            2),
    ("clock skew, ns",             "clock_skew_ns",          3),
    ("clock insertion delay, ns",  "clock_latency_ns",       3),
]

# Worst slack of each mode over the corners
MODE_FIGURES = [(f"{check} slack, {mode}, ns", f"{check}_slack_{mode}_")
                for mode in ("func", "shift", "capture") for check in ("setup", "hold")]

# Utilization as the floorplan check measures it. The core margins come from
# this checkout's level settings, whichever build the DEF belongs to.
STAGES = [("utilization placed, %", "6_place.def", True), ("utilization routed, %", "final/final.def", True),
          ("utilization placed, no spares, %", "6_place.def", False),
          ("utilization routed, no spares, %", "final/final.def", False)]
UTILIZATION = re.compile(r"(?:utilization|cover) (\d+(?:\.\d+)?)% of")


def fail(text):
    sys.exit(f"recovery_table: {text}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def figures(path):
    with open(need(path)) as file:
        try:
            found = json.load(file).get("figures")
        except json.JSONDecodeError as error:
            fail(f"{path} is no JSON report: {error}")
    if not isinstance(found, dict):
        fail(f"no figures in {path}")
    values = {}
    for _, key, _ in FIGURES:
        if not isinstance(found.get(key), (int, float)):
            fail(f"no figure {key} in {path}")
        values[key] = found[key]
    for label, prefix_key in MODE_FIGURES:
        found_values = [value for key, value in found.items()
                        if key.startswith(prefix_key) and isinstance(value, (int, float))]
        if not found_values:
            fail(f"no figure {prefix_key}CORNER_ns in {path}")
        values[label] = min(found_values)
    return values


def prefix(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return match.group(0) if match else name


def cells(def_file, names):
    counts = dict.fromkeys(CLASSES + UNPLACED, 0)
    for name, master in cell_count.components(need(def_file), fail):
        if name in names:
            kind = "synthesized"
        else:
            kind = next((kind for kind, pattern in cell_count.ADDED if re.match(pattern, name)), None)
            if kind == "repair buffers":
                kind = next((label for label, pattern in REPAIR if re.match(pattern, name)), None)
            elif kind is None and master in TIES:
                kind = "tie cells"
            if kind is None:
                kind = f"unknown prefix ``{prefix(name)}*``"
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def utilization(level, def_file, lefs, spares=True):
    settings = check_floorplan.read_settings(need(os.path.join(ROOT, "flow", f"{level}.cfg.tcl")))
    design = check_floorplan.read_def(need(def_file))
    if not spares:
        design["components"] = {name: value for name, value in design["components"].items()
                                if not name.startswith("spare_")}
    if not design["components"] or "die" not in design or "dbu" not in design:
        fail(f"no COMPONENTS section, DIEAREA or UNITS in {def_file}")
    sizes, _ = check_floorplan.read_sizes([need(lef) for lef in lefs])
    report = check_floorplan.Report()
    check_floorplan.check_utilization(design, settings, sizes, report)
    if report.faults and not report.notes:
        fail(f"{def_file}: {report.faults[0]}")
    match = UTILIZATION.search(" ".join(report.notes))
    if not match:
        fail(f"no utilization from the floorplan check of {def_file}")
    return float(match.group(1))


def read_build(build):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    kit = [os.path.join(platform, "sg13g2_stdcell.lef"),
           os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
           os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    data = {}
    for grade, folder in GRADES:
        base = os.path.join(build, folder)
        block_lef = os.path.join(base, "mlse_branch", "views", "mlse_branch.lef")
        for level, design in LEVELS:
            entry = figures(os.path.join(base, "signoff", design, "report.json"))
            names = cell_count.synthesized(need(os.path.join(base, design, "synth", "netlist.v")))
            entry["netlist"] = len(names)
            entry["cells"] = cells(os.path.join(base, design, "final", "final.def"), names)
            entry["placed"] = sum(count for kind, count in entry["cells"].items() if kind not in UNPLACED)
            lefs = kit + ([block_lef] if level == "top" else [])
            for label, stage, spares in STAGES:
                entry[label] = utilization(design, os.path.join(base, design, stage), lefs, spares)
            data[grade, level] = entry
    return data


def number(value, decimals, signed=False):
    value = round(value, decimals) + 0.0
    return f"{value:{'+' if signed and value else ''},.{decimals}f}"


def paragraph(text):
    return [textwrap.fill(text, 78), ""]


def table(headers, rows, labels=1):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) if index < labels else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, metavar="DIR")
    parser.add_argument("--after", required=True, metavar="DIR")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--estimate-partition", type=int, default=17000)
    parser.add_argument("--estimate-top", type=int, default=16000)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    builds = {"before": read_build(args.before), "after": read_build(args.after)}
    estimate = args.copies * args.estimate_partition + args.estimate_top
    columns = ["Partition, before", "Partition, after", "Change", "Top, before", "Top, after", "Change"]

    def compare(get, decimals):
        row = []
        for level, _ in LEVELS:
            before, after = (round(get(builds[build], level), decimals) for build in ("before", "after"))
            row += [number(before, decimals), number(after, decimals), number(after - before, decimals, True)]
        return row

    lines = [".. " + "=" * 75,
             f".. {os.path.basename(args.out)}",
             ".. Before and after figures of two builds",
             ".. " + "=" * 75,
             ""]
    lines += paragraph(f"The figures are those of the build in ``{args.before}`` before and of the build "
                       f"in ``{args.after}`` after.")

    # Cells by origin
    for grade, _ in GRADES:
        extra = sorted({kind for data in builds.values() for level, _ in LEVELS
                        for kind in data[grade, level]["cells"] if kind not in CLASSES + UNPLACED})
        rows = [["synthesized, in netlist"] + compare(lambda data, level: data[grade, level]["netlist"], 0)]
        for kind in CLASSES + extra:
            rows.append([LABELS.get(kind, kind)]
                        + compare(lambda data, level: data[grade, level]["cells"].get(kind, 0), 0))
        rows.append(["placed, without fill or diodes"]
                    + compare(lambda data, level: data[grade, level]["placed"], 0))
        for kind in UNPLACED:
            rows.append([LABELS[kind]] + compare(lambda data, level: data[grade, level]["cells"][kind], 0))
        lines += paragraph(f"The following table gives the cells of the {grade} grade by origin in the "
                           "routed layout of each level, counting the top's own cells and no memories.")
        lines += table(["Cells"] + columns, rows)

    # Cells in all
    rows = []
    for grade, _ in GRADES:
        totals = {}
        for build, data in builds.items():
            for figure in ("netlist", "placed"):
                totals[build, figure] = (args.copies * data[grade, "partition"][figure]
                                         + data[grade, "top"][figure])
        rows.append([grade, number(estimate, 0),
                     number(totals["before", "netlist"], 0), number(totals["after", "netlist"], 0),
                     number(totals["before", "placed"], 0), number(totals["after", "placed"], 0),
                     number(totals["after", "placed"] - totals["before", "placed"], 0, True)])
    lines += paragraph(f"The following table sets the cells of {args.copies} partitions and the top's own, "
                       "without fill or antenna diodes when placed, against the requirements' estimate.")
    lines += table(["Grade", "Estimate", "Synthesized, before", "Synthesized, after",
                    "Placed, before", "Placed, after", "Change"], rows)

    # Sign-off figures and utilization
    for grade, _ in GRADES:
        rows = [[label, f"``{key}``"] + compare(lambda data, level: data[grade, level][key], decimals)
                for label, key, decimals in FIGURES]
        rows[2:2] = [[label, "worst over the corners"]
                     + compare(lambda data, level: data[grade, level][label], 3) for label, _ in MODE_FIGURES]
        rows[2:2] = [[label, f"floorplan check, ``{stage}``"]
                     + compare(lambda data, level: data[grade, level][label], 1) for label, stage, _ in STAGES]
        lines += paragraph(f"The following table gives the {grade} grade's sign-off figures by their "
                           "report key, in which the top's power holds its partitions at the power of "
                           "their own run.")
        lines += table(["Figure", "Source"] + columns, rows, labels=2)

    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
