#!/usr/bin/env python3
# ============================================================================
# synth_summary.py
# Cell counts by kind from a flat synthesis report
# ============================================================================

import argparse
import re
import sys

# Kinds by cell name, tried in order. Delay cells count as buffers.
KINDS = {
    "sky130": [
        ("memory macro",  r"sky130_sram_"),
        ("clock gate",    r"sky130_fd_sc_hd__s?dlclkp_"),
        ("flip-flop",     r"sky130_fd_sc_hd__s?e?df"),
        ("latch",         r"sky130_fd_sc_hd__dl[rx]"),
        ("buffer",        r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlygate|dlymetal)"),
        ("inverter",      r"sky130_fd_sc_hd__(inv_|clkinv|bufinv_)"),
        ("tie",           r"sky130_fd_sc_hd__conb_"),
        ("logic",         r"sky130_fd_sc_hd__"),
    ],
    "ihp": [
        ("memory macro",  r"RM_IHPSG13_"),
        ("clock gate",    r"sg13g2_s?lgcp_"),
        ("flip-flop",     r"sg13g2_s?df"),
        ("latch",         r"sg13g2_dl[hl]"),
        ("buffer",        r"sg13g2_(buf_|dlygate)"),
        ("inverter",      r"sg13g2_inv_"),
        ("tie",           r"sg13g2_tie"),
        ("logic",         r"sg13g2_"),
    ],
}

ORDER = ["logic", "flip-flop", "latch", "buffer", "inverter", "tie",
         "clock gate", "memory macro"]


def read_cells(path):
    """Count and area of each cell from the flat cell report."""
    cells = {}
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            count, area, name = match.groups()
            cells[name] = (int(count), float(area))
    return cells


def kind_of(kit, name):
    for kind, pattern in KINDS[kit]:
        if re.match(pattern, name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(KINDS))
    parser.add_argument("--cells", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    if not cells:
        sys.exit(f"synth_summary: no cells in {args.cells}")

    totals = {kind: [0, 0.0] for kind in ORDER}
    unknown = []
    for name, (count, area) in cells.items():
        kind = kind_of(args.kit, name)
        if kind is None:
            unknown.append(name)
            continue
        totals[kind][0] += count
        totals[kind][1] += area
    if unknown:
        sys.exit(f"synth_summary: cells of no known kind: {', '.join(sorted(unknown))}")

    lines = [f"Synthesis summary, kit {args.kit}", ""]
    lines.append(f"{'Kind':<14} {'Cells':>8} {'Area (um2)':>14}")
    for kind in ORDER:
        count, area = totals[kind]
        lines.append(f"{kind:<14} {count:>8} {area:>14.1f}")
    count = sum(value[0] for value in totals.values())
    area = sum(value[1] for value in totals.values())
    lines.append(f"{'total':<14} {count:>8} {area:>14.1f}")
    lines.append("")

    # Memory and clock-gate cells by name
    for kind in ("memory macro", "clock gate"):
        for name in sorted(cells):
            if kind_of(args.kit, name) == kind:
                lines.append(f"{kind:<14} {cells[name][0]:>8} {name}")
    lines.append("")

    for line in open(args.results):
        if not line.startswith("#"):
            lines.append(line.rstrip())

    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
