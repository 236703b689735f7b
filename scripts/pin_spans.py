#!/usr/bin/env python3
# ============================================================================
# pin_spans.py
# Pin edges, pitches and spans of a LEF abstract
# ============================================================================

import argparse
import sys
from collections import defaultdict

EDGES = ["north", "west", "east", "south"]


def read_lef(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins.append(pin)
            elif pin is None:
                continue
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
    if size is None:
        sys.exit(f"pin_spans: no SIZE in {path}")
    return size, pins


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if y1 == height:
        return "north", (x0 + x1) / 2
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    return None, None


def contained(rect, other):
    return (rect[0] == other[0] and other[1] <= rect[1] and other[2] <= rect[2]
            and rect[3] <= other[3] and rect[4] <= other[4])


def shapes(rects):
    kept = []
    for index, rect in enumerate(rects):
        if not any(index != other_index and contained(rect, other)
                   and (rect != other or other_index < index)
                   for other_index, other in enumerate(rects)):
            kept.append(rect)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()

    (width, height), pins = read_lef(args.lef)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not signals:
        sys.exit(f"pin_spans: no signal pins in {args.lef}")

    # Signal pins by edge
    edges = defaultdict(list)
    sizes = set()
    for pin in signals:
        if not pin["rects"]:
            sys.exit(f"pin_spans: pin {pin['name']} has no shape in {args.lef}")
        for rect in pin["rects"]:
            edge, centre = edge_of(rect, width, height)
            if edge is None:
                sys.exit(f"pin_spans: pin {pin['name']} is off the die edge in {args.lef}")
            edges[edge].append((centre, rect[0]))
            across = rect[3] - rect[1] if edge in ("north", "south") else rect[4] - rect[2]
            along = rect[4] - rect[2] if edge in ("north", "south") else rect[3] - rect[1]
            sizes.add((round(across, 3), round(along, 3)))

    print(f"{args.lef}: die {width:.2f} x {height:.2f} um, {width * height:,.0f} um2")
    print(f"{'Edge':<8}{'Layer':<10}{'Pins':>6}{'Pitch':>10}{'Span from':>12}{'to':>12}")
    for edge in EDGES:
        if edge not in edges:
            continue
        centres = sorted(centre for centre, _ in edges[edge])
        layers = "/".join(sorted({layer for _, layer in edges[edge]}))
        pitch = min((b - a for a, b in zip(centres, centres[1:])), default=0.0)
        print(f"{edge:<8}{layers:<10}{len(centres):>6}{pitch:>10.2f}"
              f"{centres[0]:>12.2f}{centres[-1]:>12.2f}")
    print("Pin shapes " + ", ".join(f"{a:.2f} x {b:.2f} um" for a, b in sorted(sizes)))

    # Supply pins
    if supplies:
        print(f"{'Supply':<8}{'Layer':<10}{'Shapes':>8}")
    for pin in supplies:
        by_layer = defaultdict(list)
        for rect in shapes(pin["rects"]):
            by_layer[rect[0]].append(rect)
        for layer in sorted(by_layer):
            print(f"{pin['name']:<8}{layer:<10}{len(by_layer[layer]):>8}")
            for rect in by_layer[layer]:
                edge, _ = edge_of(rect, width, height)
                full = (rect[1] == 0 and rect[3] == width) or (rect[2] == 0 and rect[4] == height)
                if not full:
                    print(f"{'':<18}stub {rect[3] - rect[1]:.2f} x {rect[4] - rect[2]:.2f} um "
                          f"at x = {rect[1]:.2f} to {rect[3]:.2f}, {edge} edge")


if __name__ == "__main__":
    main()
