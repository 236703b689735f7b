#!/usr/bin/env python3
# ============================================================================
# remap_check.py
# Memory and clock-cell instances matched across kits
# ============================================================================

import argparse
import os
import re
import sys

SECTION = "Memory and clock-cell map"

# Cells that the check must account for, by kit
WATCHED = {
    "ihp":    re.compile(r"^(RM_IHPSG13_\w+|sg13g2_s?lgcp_\w+)$"),
    "sky130": re.compile(r"^(sky130_sram_\w+|sky130_fd_sc_hd__s?dlclkp_\w+)$"),
}

COLUMNS = ("role", "instance pattern", "ihp cell", "sky130 cell")


def count_column(kit, lanes):
    return f"{kit} at {lanes} lanes"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def split_row(line):
    return [cell.strip().strip("`").strip() for cell in line.strip().strip("|").split("|")]


def read_table(path, lanes):
    """Rows of the first table under the map's heading, with the grade's counts."""
    lines = open(path).read().splitlines()
    start = None
    for number, line in enumerate(lines):
        if re.match(r"^#+\s+" + re.escape(SECTION) + r"\s*$", line.strip()):
            start = number
            break
    if start is None:
        raise ValueError(f"{path}: no section '{SECTION}'")

    table = []
    for line in lines[start + 1:]:
        if re.match(r"^#+\s", line):
            break
        if line.lstrip().startswith("|"):
            table.append(line)
        elif table:
            break
    if len(table) < 3:
        raise ValueError(f"{path}: no table under '{SECTION}'")

    header = [name.lower() for name in split_row(table[0])]
    places = {}
    for name in COLUMNS + tuple(count_column(kit, lanes) for kit in WATCHED):
        if name not in header:
            raise ValueError(f"{path}: the table has no column '{name}'")
        places[name] = header.index(name)

    rows = []
    for line in table[2:]:
        cells = split_row(line)
        if len(cells) != len(header):
            raise ValueError(f"{path}: row of {len(cells)} columns: {line.strip()}")
        row = {key: cells[place] for key, place in places.items()}
        row["cells"] = {
            kit: {name.strip().strip("`") for name in row[f"{kit} cell"].split(",") if name.strip()}
            for kit in WATCHED
        }
        row["counts"] = {}
        for kit in WATCHED:
            text = row[count_column(kit, lanes)].replace(",", "")
            if not text.isdigit():
                raise ValueError(f"{path}: count '{text}' of row {row['role']} at {lanes} lanes is no number")
            row["counts"][kit] = int(text)
        # Only * is special; brackets and dots are literal.
        row["match"] = re.compile("^" + ".*".join(re.escape(part) for part in row["instance pattern"].split("*")) + "$")
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam"}


def read_netlist(path):
    """Modules of a structural netlist, each a list of (cell, instance, pins)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", open(path, errors="replace").read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        items = []
        for statement in match.group(2).split(";"):
            found = STATEMENT.match(statement)
            if found and found.group(1) not in KEYWORDS:
                pins = dict(PIN.findall(found.group(3)))
                items.append((found.group(1), found.group(2).lstrip("\\"), pins))
        modules[match.group(1).lstrip("\\")] = items
    return modules


def flatten(modules, top):
    """Every leaf instance below the top with its full path."""
    leaves = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        ties = {pins.get("L_LO", "").strip() for cell, _, pins in modules[module] if cell == "sg13g2_tielo"}
        for cell, name, pins in modules[module]:
            path = prefix + name
            if cell in modules:
                stack.append((cell, path + "."))
            else:
                leaves.append((cell, path, pins, ties))
    return leaves


def find_top(modules, top):
    if top:
        if top not in modules:
            raise ValueError(f"no module {top}")
        return top
    used = {cell for items in modules.values() for cell, _, _ in items}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules; name one with --top")
    return tops[0]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def is_low(connection, ties):
    """True where every bit of a pin's connection is a constant 0."""
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        parts = [part.strip() for part in connection[1:-1].split(",")]
    else:
        parts = [connection]
    for part in parts:
        if part in ties:
            continue
        match = re.fullmatch(r"(\d*)'[bhd]([0_]+)", part)
        if not match:
            return False
    return bool(parts)


def check_kit(kit, rows, leaves, lanes):
    faults = []
    watched = [leaf for leaf in leaves if WATCHED[kit].match(leaf[0])]
    if not watched:
        faults.append(f"{kit}: no memory or clock-gate instance in the netlist")

    found = {id(row): 0 for row in rows}
    for cell, path, pins, ties in sorted(watched, key=lambda item: item[1]):
        hits = [row for row in rows if row["match"].match(path)]
        if not hits:
            faults.append(f"{kit}: {path} ({cell}) is matched by no row")
            continue
        if len(hits) > 1:
            roles = ", ".join(row["role"] for row in hits)
            faults.append(f"{kit}: {path} is matched by several rows ({roles})")
            continue
        row = hits[0]
        found[id(row)] += 1
        if cell not in row["cells"][kit]:
            faults.append(f"{kit}: {path} is {cell}, row {row['role']} gives {', '.join(sorted(row['cells'][kit]))}")

        # BIST ports of the IHP macros must be held at 0 inside the wrappers.
        bist = sorted(pin for pin in pins if "_BIST_" in pin)
        if kit == "ihp" and cell.startswith("RM_IHPSG13_"):
            if not bist:
                faults.append(f"{kit}: {path} shows no BIST pin")
            for pin in bist:
                if not is_low(pins[pin], ties):
                    faults.append(f"{kit}: {path} pin {pin} is not tied to 0 ({pins[pin].strip()})")

    # A row may be empty in one grade, but only where its count there is 0.
    for row in rows:
        count, given = found[id(row)], row["counts"][kit]
        if count != given:
            faults.append(f"{kit}: row {row['role']} ({row['instance pattern']}) has {count} instances, "
                          f"the table gives {given} at {lanes} lanes")
    return faults, len(watched), sum(found.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="Markdown file that holds the map")
    parser.add_argument("--ihp", required=True, help="IHP netlist")
    parser.add_argument("--sky130", required=True, help="sky130 netlist")
    parser.add_argument("--lanes", required=True, type=int, help="lane count of the netlists' grade")
    parser.add_argument("--top", default="mlse_top")
    parser.add_argument("--counts-out", help="where a map that holds is written with the grade's counts")
    args = parser.parse_args()

    faults = []
    try:
        rows = read_table(args.table, args.lanes)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    for kit, path in (("ihp", args.ihp), ("sky130", args.sky130)):
        if not os.path.isfile(path):
            faults.append(f"{kit}: no netlist {path}")
            continue
        try:
            modules = read_netlist(path)
            leaves = flatten(modules, find_top(modules, args.top))
        except ValueError as error:
            faults.append(f"{kit}: {path}: {error}")
            continue
        kit_faults, count, matched = check_kit(kit, rows, leaves, args.lanes)
        faults += kit_faults
        print(f"{kit}: {count} memory and clock-gate instances in {path}, {matched} matched by one row")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"map does not hold at {args.lanes} lanes: {len(faults)} faults")
        return 1
    empty = sum(1 for row in rows if not any(row["counts"].values()))
    print(f"map holds at {args.lanes} lanes: {len(rows)} rows, {empty} of them empty in this grade")
    if args.counts_out:
        write_counts(args.counts_out, rows, args.lanes)
    return 0


# ----------------------------------------------------------------------------
# Counts of the grade
# ----------------------------------------------------------------------------
def write_counts(path, rows, lanes):
    """The map with the counts that this check matched, as a table of its own."""
    headers = ("Role", "Instance pattern", "IHP cell", "sky130 cell", "IHP", "sky130")
    table = [(row["role"], row["instance pattern"], ", ".join(sorted(row["cells"]["ihp"])),
              ", ".join(sorted(row["cells"]["sky130"])), str(row["counts"]["ihp"]),
              str(row["counts"]["sky130"])) for row in rows]
    totals = ("Total", "", "", "", str(sum(row["counts"]["ihp"] for row in rows)),
              str(sum(row["counts"]["sky130"] for row in rows)))
    widths = [max(len(line[index]) for line in table + [headers, totals]) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    title = f"Memory and clock-cell map at {lanes} lanes"
    text = [title, "=" * len(title), "",
            "Generated by scripts/remap_check.py from the README's map, after both netlists",
            f"of the {lanes}-lane grade matched it. Do not edit.", "",
            "Each memory and clock-gate instance by role, with its count on each kit.", "",
            rule, line(headers), rule] + [line(cells) for cells in table] + [rule, line(totals), rule, ""]
    with open(path, "w") as stream:
        stream.write("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
