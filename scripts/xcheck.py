#!/usr/bin/env python3
# ============================================================================
# xcheck.py
# Unknown control outputs in a four-state run's log
# ============================================================================

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^XCHECK SUMMARY (.*)$")
FIELD = re.compile(r"(\w+)=(\d+)")
SIMULATOR_ERROR = re.compile(r"\berror\b|\bfatal\b", re.IGNORECASE)


def check(text, min_cycles, min_reads):
    problems = []
    lines = text.splitlines()

    # Unknowns, as printed by the testbench
    unknown_lines = [line for line in lines if line.startswith("XCHECK UNKNOWN")]
    for line in unknown_lines[:10]:
        problems.append(f"unknown output: {line[len('XCHECK UNKNOWN '):]}")
    if len(unknown_lines) > 10:
        problems.append(f"{len(unknown_lines) - 10} more unknown outputs")

    # Simulator errors and the watchdog
    for line in lines:
        if line.startswith("XCHECK WATCHDOG"):
            problems.append("the watchdog ended the run")
        elif not line.startswith("XCHECK") and SIMULATOR_ERROR.search(line):
            problems.append(f"simulator: {line.strip()}")

    # End of the run and its counts
    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]
    if not summaries or "XCHECK END" not in lines:
        problems.append("the run did not reach its end")
        return problems
    counts = {key: int(value) for key, value in FIELD.findall(summaries[-1].group(1))}
    for key in ("clk_cycles", "hclk_cycles", "reads", "decisions", "expected", "unknown"):
        if key not in counts:
            problems.append(f"summary lacks {key}")
    if problems:
        return problems
    if counts["unknown"] != 0 and not unknown_lines:
        problems.append(f"summary counts {counts['unknown']} unknown outputs")
    if counts["clk_cycles"] < min_cycles or counts["hclk_cycles"] < min_cycles:
        problems.append(f"short run: {counts['clk_cycles']} clk and {counts['hclk_cycles']} hclk cycles "
                        f"checked, want at least {min_cycles}")
    if counts["reads"] < min_reads:
        problems.append(f"short run: {counts['reads']} reads checked, want at least {min_reads}")
    if counts["expected"] == 0 or counts["decisions"] < counts["expected"]:
        problems.append(f"short run: {counts['decisions']} of {counts['expected']} decisions")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Checks a four-state run's log for unknown outputs.")
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--min-cycles", type=int, default=2000)
    parser.add_argument("--min-reads", type=int, default=50)
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"xcheck: FAIL {args.log}: no log")
        return 1
    text = args.log.read_text(errors="replace")
    problems = check(text, args.min_cycles, args.min_reads)
    if problems:
        for problem in problems:
            print(f"xcheck: FAIL {args.log}: {problem}")
        return 1
    summary = next(line for line in text.splitlines() if line.startswith("XCHECK SUMMARY"))
    print(f"xcheck: PASS {args.log}: {summary[len('XCHECK SUMMARY '):]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
