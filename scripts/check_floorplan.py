#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
           "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Edge of the macro that holds its pins, by orientation. The memories have
# their pins on the bottom edge in R0.
PIN_EDGE = {"R0": "bottom", "MY": "bottom", "MX": "top", "R180": "top"}

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                  "TopMetal1", "TopMetal2"]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    """Reads the plain 'set name value' lines of a flow settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}|\S+)",
                             text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1]
        settings[name] = value
    return settings


def tcl_list(text):
    """Splits a Tcl list of words and braced groups."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def tcl_dict(text):
    items = tcl_list(text)
    return dict(zip(items[0::2], items[1::2]))


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_sizes(paths):
    """Size of each LEF macro, and the x extent of the signal pins of blocks."""
    sizes, windows = {}, {}
    for path in paths:
        name, pin, signal = None, None, False
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin, signal = words[1], True
            elif pin and words[:2] == ["USE", "POWER"] or pin and words[:2] == ["USE", "GROUND"]:
                signal = False
            elif pin and signal and words and words[0] == "RECT":
                x0, x1 = float(words[1]), float(words[3])
                low, high = windows.get(name, (x0, x1))
                windows[name] = (min(low, x0), max(high, x1))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return sizes, windows


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {},
              "rows": []}
    section = None
    statement = ""
    for line in open(path, errors="replace"):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]),
                                       int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS",
                              "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            parse_component(design, text)
        elif section == "PINS":
            parse_pin(design, text)
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["blockages"].append(numbers[-4:])
        elif section == "NETS":
            parse_net(design, text)
    return design


def parse_component(design, text):
    words = text.split()
    name, master = unescape(words[1]), words[2]
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    component = {"master": master, "status": None}
    if place:
        component.update(status=place.group(1), x=int(place.group(2)),
                         y=int(place.group(3)), orient=ORIENTS[place.group(4)])
    design["components"][name] = component


def parse_pin(design, text):
    words = text.split()
    name = unescape(words[1])
    if "+ USE POWER" in text or "+ USE GROUND" in text or "+ SPECIAL" in text:
        return
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    pin = {"net": unescape(words[4]) if words[2:4] == ["+", "NET"] else name,
           "layer": layer.group(1) if layer else None}
    if place:
        pin["x"], pin["y"] = int(place.group(2)), int(place.group(3))
    design["pins"][name] = pin


def parse_net(design, text):
    words = text.split()
    name = unescape(words[1])
    body = text.split("+", 1)[0]
    terminals = [(unescape(inst), pin) for inst, pin in
                 re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text))
    design["nets"][name] = {"terms": terminals, "layers": layers}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)


def edge_of(pin, die, tolerance):
    x, y = pin["x"], pin["y"]
    lx, ly, ux, uy = die
    if abs(y - ly) <= tolerance:
        return "bottom"
    if abs(y - uy) <= tolerance:
        return "top"
    if abs(x - lx) <= tolerance:
        return "left"
    if abs(x - ux) <= tolerance:
        return "right"
    return "inside"


def check_utilization(design, settings, sizes, report):
    dbu = design["dbu"]
    lx, ly, ux, uy = design["die"]
    margin_x = float(settings.get("core_margin_x", 0))
    margin_y = float(settings.get("core_margin_y", 0))
    core = ((ux - lx) / dbu - 2 * margin_x) * ((uy - ly) / dbu - 2 * margin_y)
    used = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            report.fault(f"utilization: no LEF size for {master}")
            return
        if re.match(r".*(fill|decap)", master):
            continue
        width, height = sizes[master]
        used += width * height
    if "utilization" not in settings:
        report.note(f"cells and macros cover {100 * used / core:.1f}% of the die, no target")
        return
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    share = used / core
    report.note(f"utilization {100 * share:.1f}% of a {core:.0f} um2 core "
                f"(target {100 * target:.0f}% +- {100 * tolerance:.1f})")
    if abs(share - target) > tolerance:
        report.fault(f"utilization {100 * share:.1f}% is off the target "
                     f"{100 * target:.0f}% by more than {100 * tolerance:.1f} points")


def check_macros(design, settings, sizes, report):
    dbu = design["dbu"]
    halo = float(settings["macro_halo"]) * dbu
    expected = tcl_dict(settings.get("macro_orients", ""))
    for master, orients in expected.items():
        orients = tcl_list(orients)
        names = sorted((name for name, component in design["components"].items()
                        if component["master"] == master), key=str.lower)
        if len(names) != len(orients):
            report.fault(f"macros: {len(names)} of {master}, expected {len(orients)}")
            continue
        for name, orient in zip(names, orients):
            component = design["components"][name]
            if component.get("orient") != orient:
                report.fault(f"macro {name}: {component.get('orient')}, expected {orient}")
            if component["status"] not in ("FIXED", "FIRM"):
                report.fault(f"macro {name}: {component['status']}, not fixed")
            check_halo(design, name, component, sizes, halo, report)


def check_halo(design, name, component, sizes, halo, report):
    if "orient" not in component or component["orient"] not in PIN_EDGE:
        report.fault(f"macro {name}: no pin edge known for {component.get('orient')}")
        return
    dbu = design["dbu"]
    width, height = (round(value * dbu) for value in sizes[component["master"]])
    x, y = component["x"], component["y"]
    if PIN_EDGE[component["orient"]] == "bottom":
        wanted = (x, y - halo, x + width, y)
    else:
        wanted = (x, y + height, x + width, y + height + halo)
    covered = any(bx0 <= wanted[0] and by0 <= wanted[1] + 1 and
                  bx1 >= wanted[2] and by1 >= wanted[3] - 1
                  for bx0, by0, bx1, by1 in design["blockages"])
    if not covered:
        report.fault(f"macro {name}: no {halo / dbu:.0f} um keep-out on its pin edge")
        return
    for other, cell in design["components"].items():
        if cell["master"].startswith("RM_") or "x" not in cell:
            continue
        if wanted[0] < cell["x"] < wanted[2] and wanted[1] < cell["y"] < wanted[3] - 1:
            report.fault(f"macro {name}: cell {other} stands in the keep-out")
            break


def check_partitions(design, settings, sizes, windows, report):
    """Partition orientations, channels and north strip, and the band
    memories clear of the partitions' pin windows."""
    expected = tcl_dict(settings.get("partition_orients", ""))
    if not expected:
        return
    dbu = design["dbu"]
    die = design["die"]
    boxes, pin_spans = {}, []
    for name, orient in expected.items():
        component = design["components"].get(name)
        if component is None or "x" not in component:
            report.fault(f"partition {name}: not placed")
            continue
        if component["orient"] != orient:
            report.fault(f"partition {name}: {component['orient']}, expected {orient}")
        width, height = (round(value * dbu) for value in sizes[component["master"]])
        x, y = component["x"], component["y"]
        boxes[name] = (x, y, x + width, y + height)
        low, high = (round(value * dbu) for value in windows.get(component["master"], (0, 0)))
        if component["orient"] in ("MY", "R180"):
            low, high = width - high, width - low
        pin_spans.append((x + low, x + high))

    channel = float(settings["channel_width"]) * dbu
    strip = float(settings["north_strip"]) * dbu
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[1] < b[3] and b[1] < a[3]:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                if gap > channel + 1:
                    report.fault(f"partitions {first} and {second}: channel "
                                 f"{gap / dbu:.1f} um, over {channel / dbu:.0f} um")
    top = max(box[3] for box in boxes.values())
    if abs(die[3] - top - strip) > 0.02 * dbu:
        report.fault(f"partitions: north strip {(die[3] - top) / dbu:.2f} um, "
                     f"expected {strip / dbu:.0f} um")
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    report.note(f"die {width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    for name, component in design["components"].items():
        if not component["master"].startswith("RM_") or "x" not in component:
            continue
        macro_width = round(sizes[component["master"]][0] * dbu)
        left, right = component["x"], component["x"] + macro_width
        for low, high in pin_spans:
            if left < high and low < right:
                report.fault(f"macro {name}: stands in front of a partition's pin window")
                break


def check_pins(design, settings, report):
    dbu = design["dbu"]
    die = design["die"]
    window = float(settings.get("pin_window", 0)) * dbu
    for group, place in tcl_dict(settings["pin_groups"]).items():
        edge, patterns = tcl_list(place)
        patterns = tcl_list(patterns)
        pins = [name for name in design["pins"]
                if any(fnmatch.fnmatchcase(name.split("[")[0], pattern.split("[")[0])
                       or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not pins:
            report.fault(f"pins {group}: none found")
            continue
        for name in pins:
            pin = design["pins"][name]
            if "x" not in pin:
                report.fault(f"pin {name}: not placed")
                continue
            side = edge_of(pin, die, 2 * dbu)
            if side != edge:
                report.fault(f"pin {name} ({group}): on the {side} edge, expected {edge}")
            elif window and edge in ("bottom", "top") and pin["x"] < die[2] - window:
                report.fault(f"pin {name} ({group}): {(die[2] - pin['x']) / dbu:.0f} um "
                             f"from the east end, beyond the {window / dbu:.0f} um window")


def check_layers(design, settings, report):
    top = settings["max_route_layer"]
    if top not in ROUTING_LAYERS or ROUTING_LAYERS.index(top) > ROUTING_LAYERS.index("Metal5"):
        report.fault(f"routing: signals may reach {top}, above Metal5")
        return
    limit = ROUTING_LAYERS.index(top)
    for name, pin in design["pins"].items():
        layer = pin["layer"]
        if layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > limit:
            report.fault(f"routing: pin {name} on {layer}, above {top}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"]
                if layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > limit]
        if high:
            report.fault(f"routing: net {name} on {', '.join(sorted(high))}, above {top}")


def scan_loads(design, by_pin, net, seen=None):
    """Scan inputs and ports that a net reaches, through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net in seen:
        return [], []
    seen.add(net)
    loads, ports = [], []
    for inst, pin in design["nets"].get(net, {"terms": []})["terms"]:
        if inst == "PIN":
            ports.append(pin)
        elif pin == "SCD":
            loads.append(inst)
        elif re.match(r"sg13g2_(buf|inv|dlygate)", design["components"].get(inst, {}).get("master", "")):
            output = by_pin.get((inst, "X")) or by_pin.get((inst, "Y"))
            more_loads, more_ports = scan_loads(design, by_pin, output, seen)
            loads += more_loads
            ports += more_ports
    return loads, ports


def check_chains(design, settings, report):
    chain_max = int(settings["chain_max"])
    # Tcl's escaped brackets become fnmatch's one-character classes.
    sync_stage = settings.get("sync_first_stage", "").replace("\\[", "[[]").replace("\\]", "]")
    chains = tcl_dict(settings["scan_chains"])
    by_pin = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            by_pin[(inst, pin)] = name
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}

    if not chains:
        report.fault("chains: none configured")
    for clock, ports in chains.items():
        for port in tcl_list(ports):
            net = pin_net.get(f"scan_in[{port}]")
            end = f"scan_out[{port}]"
            if net is None or end not in pin_net:
                report.fault(f"chain {port}: scan ports missing")
                continue
            length, last, seen, broken = 0, None, set(), False
            while True:
                loads, ports_reached = scan_loads(design, by_pin, net)
                if end in ports_reached and not loads:
                    break
                if len(loads) != 1 or loads[0] in seen:
                    report.fault(f"chain {port}: broken after {length} flip-flops "
                                 f"(net {net} feeds {len(loads)} scan inputs)")
                    broken = True
                    break
                last = loads[0]
                seen.add(last)
                length += 1
                net = by_pin.get((last, "Q"))
            if broken:
                continue
            if last is None:
                report.fault(f"chain {port}: holds no flip-flop")
                continue
            report.note(f"chain {port} ({clock}): {length} flip-flops")
            if length > chain_max:
                report.fault(f"chain {port}: {length} flip-flops, more than {chain_max}")
            if sync_stage and fnmatch.fnmatchcase(last, sync_stage):
                report.fault(f"chain {port}: ends on synchronizer stage {last}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", help="level, whose settings are flow/LEVEL.cfg.tcl")
    parser.add_argument("--def", dest="def_file", help="placed design")
    parser.add_argument("--settings", help="settings file, in place of the level's")
    parser.add_argument("--case", help="folder with case.def and settings.tcl")
    parser.add_argument("--block-lef", action="append", default=[],
                        help="LEF of a hardened block that the level places")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.case:
        def_file = os.path.join(args.case, "case.def")
        settings_file = os.path.join(args.case, "settings.tcl")
    else:
        if not (args.level and args.def_file):
            parser.error("give --level and --def, or --case")
        def_file = args.def_file
        settings_file = args.settings or os.path.join(root, "flow", f"{args.level}.cfg.tcl")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
            os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
    lefs += args.block_lef

    for path in [def_file, settings_file] + lefs:
        if not os.path.exists(path):
            print(f"check_floorplan: missing {path}")
            return 2

    settings = read_settings(settings_file)
    design = read_def(def_file)
    sizes, windows = read_sizes(lefs)
    report = Report()

    check_utilization(design, settings, sizes, report)
    check_macros(design, settings, sizes, report)
    check_partitions(design, settings, sizes, windows, report)
    check_pins(design, settings, report)
    check_layers(design, settings, report)
    check_chains(design, settings, report)

    for note in report.notes:
        print(f"  {note}")
    for fault in report.faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {os.path.basename(def_file)}: "
          f"{len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
