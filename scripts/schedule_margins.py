#!/usr/bin/env python3
# ============================================================================
# schedule_margins.py
# Least schedule margins in the monitor's run logs
# ============================================================================

import argparse
import pathlib
import re
import sys

FIELD = re.compile(r"(\w+)=(\S+)")
SIMULATOR_ERROR = re.compile(r"\berror\b|\bfatal\b|assertion failed|BENCH FAIL", re.IGNORECASE)

BRANCH_FIGURES = ("tap_write_read", "hold_fields", "hold_taps", "hold_symbols", "hold_next_symbol")
FIGURES = BRANCH_FIGURES + ("traceback_slack",)
BRANCHES = 4


def read_log(path, lanes, least, counts, traceback, faults):
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        faults.append(f"{path}: cannot be read ({error.strerror})")
        return

    for line in lines:
        if SIMULATOR_ERROR.search(line):
            faults.append(f"{path}: {line.strip()}")
            break
    if "BENCH PASS" not in lines:
        faults.append(f"{path}: no BENCH PASS")

    records = [dict(FIELD.findall(line)) for line in lines if line.startswith("SCHEDULE ")]
    grade = [record for record in records if "lanes" in record]
    if not grade:
        faults.append(f"{path}: no schedule monitor output")
        return
    if grade[0]["lanes"] != str(lanes):
        faults.append(f"{path}: run at {grade[0]['lanes']} lanes, want {lanes}")
        return
    period = int(grade[0]["period"])

    seen = set()
    for record in records:
        figure = record.get("figure")
        if figure in BRANCH_FIGURES:
            seen.add((figure, record["branch"]))
            if record["least"] != "none":
                value = int(record["least"])
                least[figure] = value if figure not in least else min(least[figure], value)
                counts[figure] = counts.get(figure, 0) + int(record["count"])
        elif figure == "unmatched_reads":
            seen.add((figure, record["branch"]))
            if record["count"] != "0":
                faults.append(f"{path}: partition {record['branch']} read {record['count']} tap entries "
                              "with no write since their last read")
        elif figure == "traceback":
            seen.add((figure, "top"))
            if int(record["back_to_back"]) > 0:
                cycles = int(record["cycles"])
                if cycles > traceback.get("cycles", -1):
                    traceback.update(cycles=cycles, period=period, writes=int(record["writes"]))
                traceback["count"] = traceback.get("count", 0) + int(record["back_to_back"])

    wanted = {(figure, str(branch)) for figure in BRANCH_FIGURES + ("unmatched_reads",)
              for branch in range(BRANCHES)} | {("traceback", "top")}
    for figure, branch in sorted(wanted - seen):
        faults.append(f"{path}: no {figure} line for {'the top' if branch == 'top' else 'partition ' + branch}")


def main():
    parser = argparse.ArgumentParser(description="Checks the schedule monitor's least margins against minima.")
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--least", action="append", default=[], metavar="FIGURE=CYCLES",
                        help="least margin allowed for a figure; every figure needs one")
    args = parser.parse_args()

    faults = []
    minima = {}
    for item in args.least:
        name, _, value = item.partition("=")
        if name not in FIGURES or not re.fullmatch(r"-?\d+", value):
            faults.append(f"minimum {item} is not FIGURE=CYCLES for a known figure")
            continue
        minima[name] = int(value)
    for name in FIGURES:
        if name not in minima:
            faults.append(f"no minimum given for {name}")

    least = {}
    counts = {}
    traceback = {}
    for path in args.logs:
        read_log(path, args.lanes, least, counts, traceback, faults)

    if traceback:
        least["traceback_slack"] = traceback["period"] - traceback["cycles"]
        counts["traceback_slack"] = traceback["count"]
        print(f"traceback at depth 64, symbols back to back: {traceback['cycles']} of "
              f"{traceback['period']} cycles, {traceback['writes']} survivor writes in between")

    for name in FIGURES:
        if name not in minima:
            continue
        if name not in least:
            faults.append(f"{name}: not measured in any run")
            continue
        print(f"{name:<18} least {least[name]:>4}   minimum {minima[name]:>4}   measured {counts[name]}")
        if least[name] < minima[name]:
            faults.append(f"{name}: least {least[name]} below the minimum {minima[name]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"schedule margins, {len(args.logs)} runs at {args.lanes} lanes: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
