#!/usr/bin/env python3
# ============================================================================
# feed_points.py
# Edge-fed supply sources for the static drop check
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")

STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
VIA = re.compile(
    r"(?:ROUTED|NEW)\s+\S+\s+0\s+\+\s+SHAPE\s+STRIPE\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+"
    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


class FeedError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise FeedError(f"{path}: no {name} section")
    return match.group(0)


def read_def(path):
    text = Path(path).read_text()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise FeedError(f"{path}: no UNITS or rectangular DIEAREA")

    # Vias that join TopMetal1 and TopMetal2
    top_vias = set()
    vias = re.search(r"^VIAS\b.*?^END VIAS\b", text, re.M | re.S)
    if vias:
        for line in vias.group(0).splitlines():
            fields = line.split()
            if fields[:1] == ["-"] and "LAYERS" in fields:
                at = fields.index("LAYERS")
                if {"TopMetal1", "TopMetal2"} <= set(fields[at + 1:at + 4]):
                    top_vias.add(fields[1])

    # Supply wiring, split by net
    stripes = {net: [] for net in NETS}
    via_points = {net: [] for net in NETS}
    special = section(text, "SPECIALNETS", path)
    for block in re.split(r"^\s*-\s+", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes[net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
        for x, y, name in VIA.findall(block):
            if name in top_vias:
                via_points[net].append((int(x), int(y)))

    return {
        "path": str(path),
        "scale": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "stripes": stripes,
        "vias": via_points,
        "components": COMPONENT.findall(section(text, "COMPONENTS", path)),
    }


def straps(design, net, layer):
    found = [s for s in design["stripes"][net] if s[0] == layer and s[1] > 0]
    if not found:
        raise FeedError(f"{design['path']}: net {net} has no {layer} straps")
    return found


# ----------------------------------------------------------------------------
# Top: both ends of every TopMetal2 strap
# ----------------------------------------------------------------------------
def top_points(top):
    die_x0, die_y0, die_x1, die_y1 = top["die"]
    points = {}
    for net in NETS:
        points[net] = []
        for _, _, x0, y0, x1, y1 in straps(top, net, "TopMetal2"):
            ends = sorted([(x0, y0), (x1, y1)])
            if y0 == y1:
                reaches = ends[0][0] == die_x0 and ends[1][0] == die_x1
            else:
                reaches = ends[0][1] == die_y0 and ends[1][1] == die_y1
            if not reaches:
                raise FeedError(
                    f"{top['path']}: {net} TopMetal2 strap ({x0} {y0}) ({x1} {y1}) "
                    "does not run from one die edge to the other")
            points[net].extend(ends)
        points[net] = sorted(set(points[net]))
    return points


# ----------------------------------------------------------------------------
# Partition: crossings of the top's straps with its own
# ----------------------------------------------------------------------------
def to_top(x, y, origin, orient, size):
    width, height = size
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    if orient not in ("N", "S", "FN", "FS"):
        raise FeedError(f"orientation {orient} is not handled")
    return origin[0] + x, origin[1] + y


def crossings(top, block, cell):
    bx0, by0, bx1, by1 = block["die"]
    if (bx0, by0) != (0, 0):
        raise FeedError(f"{block['path']}: die does not start at the origin")
    size = (bx1, by1)

    instances = [(name, (int(x), int(y)), orient)
                 for name, master, x, y, orient in top["components"] if master == cell]
    if not instances:
        raise FeedError(f"{top['path']}: no instance of {cell}")

    result = {}
    for name, origin, orient in instances:
        points = {}
        for net in NETS:
            vias = set(top["vias"][net])
            top_straps = straps(top, net, "TopMetal2")
            points[net] = []
            missing = 0
            for _, width, sx0, sy0, sx1, sy1 in straps(block, net, "TopMetal1"):
                if sx0 != sx1:
                    raise FeedError(f"{block['path']}: {net} TopMetal1 strap at x {sx0} is not upright")
                for _, _, tx0, ty0, tx1, ty1 in top_straps:
                    if ty0 != ty1:
                        raise FeedError(f"{top['path']}: {net} TopMetal2 strap at x {tx0} is not horizontal")
                    # The crossing in the partition's own coordinates
                    y = ty0 - origin[1]
                    if orient in ("S", "FS"):
                        y = by1 - y
                    if not min(sy0, sy1) <= y <= max(sy0, sy1):
                        continue
                    x_top, y_top = to_top(sx0, y, origin, orient, size)
                    if not min(tx0, tx1) <= x_top <= max(tx0, tx1):
                        continue
                    if (x_top, y_top) in vias:
                        points[net].append((sx0, y))
                    else:
                        missing += 1
            if missing:
                print(f"{name} {net}: {missing} crossings have no TopMetal2 via, left out",
                      file=sys.stderr)
            if not points[net]:
                raise FeedError(f"{name}: no {net} crossing of the top's TopMetal2 straps "
                                "with the partition's TopMetal1 straps")
            points[net] = sorted(set(points[net]))
        result[name] = (orient, origin, points)
    return result


# ----------------------------------------------------------------------------
# Partition power
# ----------------------------------------------------------------------------
# The top's power check takes each partition's power from a whole run in the
# folder beside its own, and counts the partition at 0 mW if there is none,
# with no more than a note. So the power is read here, from a whole run on
# this layout, and written out as macro_mw, which the check takes instead.
def block_power(path, block_def, cell):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise FeedError(f"{path}: {error.strerror}; the partition's whole sign-off "
                        "must run first")
    except ValueError as error:
        raise FeedError(f"{path}: not a sign-off report ({error})")

    if report.get("top") != cell:
        raise FeedError(f"{path}: a report of {report.get('top')}, not of {cell}")
    if report.get("verdict") != "PASS" or report.get("not_run"):
        raise FeedError(f"{path}: verdict {report.get('verdict')}, but only a whole "
                        "run that passed gives the partition's power")

    digest = hashlib.sha256(Path(block_def).read_bytes()).hexdigest()
    inputs = {os.path.normpath(name): value
              for name, value in report.get("inputs", {}).items()}
    if inputs.get(os.path.normpath(block_def)) != digest:
        raise FeedError(f"{path}: not made on {block_def} as it is now")

    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise FeedError(f"{path}: no power_mw figure")
    return float(power)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_sources(path, header, layer, points, scale, extra=()):
    lines = [f"# {line}" for line in header]
    lines += ["", "[power]", *extra]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'    ["{layer}", {x / scale:.3f}, {y / scale:.3f}],')
        lines.append("]")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{path}: " + ", ".join(f"{len(points[net])} {net}" for net in NETS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", default="mlse_branch")
    parser.add_argument("--block-report", required=True,
                        help="report.json of the partition's whole sign-off run")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--block-out", required=True,
                        help="pattern with {instance}, one file for each distinct point set")
    args = parser.parse_args()

    try:
        top = read_def(args.top_def)
        block = read_def(args.block_def)

        edge = top_points(top)
        placed = crossings(top, block, args.block)
        power = block_power(args.block_report, args.block_def, args.block)

        # Instances with equal point sets share one file, named after the first
        groups = {}
        for name, (orient, origin, points) in sorted(placed.items()):
            key = tuple(tuple(points[net]) for net in NETS)
            groups.setdefault(key, []).append((name, orient, origin, points))

        generated = f"Generated by scripts/feed_points.py from {args.top_def}"
        write_sources(args.top_out,
                      [f"{generated} and {args.block_report}. Do not edit.",
                       "Both ends of each TopMetal2 strap on the die boundary.",
                       f"Each {args.block} copy counts with the {power:.2f} mW of its whole run."],
                      "TopMetal2", edge, top["scale"],
                      [f"macro_mw.{args.block} = {power!r}"])
        for members in groups.values():
            first = members[0][0]
            where = ", ".join(f"{name} {orient} at ({origin[0] / top['scale']:.2f} "
                              f"{origin[1] / top['scale']:.2f})"
                              for name, orient, origin, _ in members)
            write_sources(args.block_out.format(instance=first),
                          [f"{generated} and {args.block_def}. Do not edit.",
                           "Crossings of the top's TopMetal2 straps with the partition's",
                           f"TopMetal1 straps, in partition coordinates, for {where}."],
                          "TopMetal1", members[0][3], block["scale"])
    except (FeedError, OSError) as error:
        sys.exit(f"feed_points: {error}")


if __name__ == "__main__":
    main()
