#!/usr/bin/env python3
"""Hand-off views against the routed DEF."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE_UM = 0.0005
CORNER_VOLTAGES = {"ss": 0.63, "ff": 0.77}


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def expect(self, condition, text):
        if not condition:
            self.add(text)


def same(a, b):
    return all(abs(x - y) <= TOLERANCE_UM for x, y in zip(a, b))


def read_def(path):
    """Die, signal and supply pins, and blockages of the routed DEF."""
    design = None
    units = None
    die = None
    pins = {}
    blockages = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers]
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "BLOCKAGES":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "origin": None}
                    pins[words[1]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    pin["shapes"].append((match.group(1), [int(n) / units for n in match.group(2, 3, 4, 5)]))
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    if match.group(3) != "N":
                        raise ValueError(f"pin {pin['name']} has orientation {match.group(3)}")
                    pin["origin"] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "BLOCKAGES":
                match = re.search(r"- (LAYER (\S+)|PLACEMENT) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    layer = match.group(2) or "PLACEMENT"
                    blockages.setdefault(layer, []).append([int(n) / units for n in match.group(3, 4, 5, 6)])
    for pin in pins.values():
        x, y = pin["origin"]
        pin["shapes"] = [(layer, [r[0] + x, r[1] + y, r[2] + x, r[3] + y]) for layer, r in pin["shapes"]]
    return design, die, pins, blockages


def read_lef(path):
    """Macro name, size, pins and obstructions of an abstract."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, [float(n) for n in found.groups()]))
        pins[match.group(1)] = {"use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                obstructions[layer] = []
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                obstructions[layer].append([float(n) for n in found.groups()])
    return {
        "header": text.splitlines()[0] if text else "",
        "macro": macro.group(1) if macro else None,
        "size": [float(size.group(1)), float(size.group(2))] if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def check_lef(path, design, die, pins, blockages, layers, faults):
    lef = read_lef(path)
    faults.expect("written by scripts/handoff_abstract.tcl" in lef["header"], f"{path}: header names no generator")
    faults.expect(lef["macro"] == design, f"{path}: macro {lef['macro']}, design {design}")
    width, height = die[2] - die[0], die[3] - die[1]
    faults.expect(lef["size"] is not None and same(lef["size"], [width, height]),
                  f"{path}: size {lef['size']}, die {width} x {height}")
    missing = sorted(set(pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(pins))
    faults.expect(not missing, f"{path}: {len(missing)} pins missing, first {missing[:3]}")
    faults.expect(not extra, f"{path}: {len(extra)} pins not in the layout, first {extra[:3]}")
    for name in sorted(set(pins) & set(lef["pins"])):
        expected = sorted((layer, tuple(rect)) for layer, rect in pins[name]["shapes"])
        found = sorted((layer, tuple(rect)) for layer, rect in lef["pins"][name]["shapes"])
        matched = len(expected) == len(found) and all(
            a[0] == b[0] and same(a[1], b[1]) for a, b in zip(expected, found))
        faults.expect(matched, f"{path}: pin {name} shapes {found[:2]} differ from the layout's {expected[:2]}")
        faults.expect(lef["pins"][name]["use"] == pins[name]["use"],
                      f"{path}: pin {name} use {lef['pins'][name]['use']}, layout {pins[name]['use']}")
    supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    faults.expect(sorted(supplies.values()) == ["GROUND", "POWER"], f"{path}: supply pins {supplies}")
    top = layers[-1]
    for name in supplies:
        faults.expect(all(layer == top for layer, _ in lef["pins"][name]["shapes"]),
                      f"{path}: supply pin {name} has shapes off {top}")
    obstructions = lef["obstructions"]
    for layer in layers:
        rects = obstructions.get(layer, [])
        faults.expect(len(rects) == 1 and same(rects[0], die), f"{path}: {layer} is not blocked over the die: {rects}")
    keepout = blockages.get("PLACEMENT", [])
    faults.expect(len(keepout) == 1, f"{path}: the layout has {len(keepout)} placement blockages, one keep-out expected")
    above = [layer for layer in blockages if layer not in layers and layer != "PLACEMENT"]
    faults.expect(bool(above), f"{path}: the layout has no keep-out above {top}")
    for layer in above:
        rects = obstructions.get(layer, [])
        faults.expect(len(rects) == len(blockages[layer]) and all(same(a, b) for a, b in zip(rects, blockages[layer])),
                      f"{path}: {layer} obstructions {rects}, keep-out {blockages[layer]}")
        faults.expect(not keepout or all(same(rect, keepout[0]) for rect in rects),
                      f"{path}: {layer} obstruction is not the placement keep-out {keepout}")
    others = sorted(set(obstructions) - set(layers) - set(above))
    faults.expect(not others, f"{path}: obstructions on other layers {others}")
    return len(lef["pins"]), sorted(obstructions)


def check_pins(path, die, pins, faults):
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    faults.expect(rows and rows[0] == ["edge", "order", "name", "layer", "x_um", "y_um"], f"{path}: header {rows[:1]}")
    rows = rows[1:]
    names = [row[2] for row in rows]
    faults.expect(sorted(names) == sorted(signals),
                  f"{path}: {len(names)} rows for {len(signals)} signal pins, "
                  f"missing {sorted(set(signals) - set(names))[:3]}, extra {sorted(set(names) - set(signals))[:3]}")
    edges = {}
    for edge, order, name, layer, x, y in rows:
        edges.setdefault(edge, []).append((int(order), float(x), float(y), name))
        if name not in signals:
            continue
        shape_layer, rect = signals[name]["shapes"][0]
        centre = [(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2]
        faults.expect(layer == shape_layer and same([float(x), float(y)], centre),
                      f"{path}: {name} at {layer} {x} {y}, layout {shape_layer} {centre}")
        side = {"north": rect[3] == die[3], "south": rect[1] == die[1],
                "west": rect[0] == die[0], "east": rect[2] == die[2]}
        faults.expect(side.get(edge, False), f"{path}: {name} is not on the {edge} edge")
    for edge, entries in edges.items():
        faults.expect([entry[0] for entry in entries] == list(range(1, len(entries) + 1)),
                      f"{path}: {edge} order is not 1 to {len(entries)} in sequence")
        along = [entry[1] for entry in entries] if edge in ("north", "south") else [-entry[2] for entry in entries]
        faults.expect(all(a <= b for a, b in zip(along, along[1:])), f"{path}: {edge} pins out of order")
    return {edge: len(entries) for edge, entries in edges.items()}


def check_liberty(path, corner, design, pins, faults):
    text = Path(path).read_text()
    faults.expect(text.startswith("/* Finfoot-SSC timing model") and "scripts/handoff_model.tcl" in text.splitlines()[0],
                  f"{path}: header names no generator")
    faults.expect(f'cell ("{design}")' in text, f"{path}: no cell {design}")
    voltage = re.search(r"nom_voltage : (\S+);", text)
    faults.expect(voltage and abs(float(voltage.group(1)) - CORNER_VOLTAGES[corner]) < 1e-6,
                  f"{path}: nominal voltage {voltage.group(1) if voltage else None}, {CORNER_VOLTAGES[corner]} expected at {corner}")
    found = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)) | set(re.findall(r'^\s*pg_pin\("([^"]+)"\)', text, re.M))
    faults.expect(found == set(pins), f"{path}: {len(found)} pins for {len(pins)} in the layout")
    checks = len(re.findall(r"timing_type : (setup|hold)_rising;", text))
    faults.expect(checks > 0, f"{path}: no setup or hold arc")
    clock = re.search(r'pin\("core_clk"\).*?timing_type : max_clock_tree_path;.*?values\("([^"]+)"', text, re.S)
    faults.expect(clock is not None, f"{path}: no clock tree delay of core_clk")
    return float(clock.group(1).split(",")[0]) if clock else None, checks


def check_gds(path, design, die, faults):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    faults.expect(tops == [design], f"{path}: top cells {tops}")
    if tops:
        box = layout.top_cells()[0].dbbox()
        faults.expect(box.left >= die[0] - TOLERANCE_UM and box.bottom >= die[1] - TOLERANCE_UM
                      and box.right <= die[2] + TOLERANCE_UM and box.top <= die[3] + TOLERANCE_UM,
                      f"{path}: extent {box} beyond the die {die}")
        return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="CORNER=FILE")
    parser.add_argument("--gds")
    parser.add_argument("--netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    faults = Faults()
    for path in [arguments.def_file, arguments.lef, arguments.pins, arguments.settings, arguments.gds,
                 arguments.netlist, *arguments.spef, *[item.split("=", 1)[1] for item in arguments.liberty]]:
        if path and not Path(path).is_file():
            print(f"handoff check: missing {path}")
            print("HANDOFF CHECK FAIL")
            return 1

    settings = Path(arguments.settings).read_text()
    low = re.search(r"^set min_routing_layer M(\d+)", settings, re.M)
    high = re.search(r"^set max_routing_layer M(\d+)", settings, re.M)
    if not (low and high):
        print(f"handoff check: no routing layers in {arguments.settings}")
        print("HANDOFF CHECK FAIL")
        return 1
    layers = [f"M{n}" for n in range(int(low.group(1)), int(high.group(1)) + 1)]

    design, die, pins, blockages = read_def(arguments.def_file)
    print(f"handoff check: {arguments.def_file}: {design}, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
          f"{len(pins)} pins, blockages on {', '.join(sorted(blockages))}")

    count, blocked = check_lef(arguments.lef, design, die, pins, blockages, layers, faults)
    print(f"handoff check: {arguments.lef}: {count} pins, obstructions on {', '.join(blocked)}")

    edges = check_pins(arguments.pins, die, pins, faults)
    print(f"handoff check: {arguments.pins}: " + ", ".join(f"{n} {edge}" for edge, n in edges.items()))

    clock_delays = {}
    for item in arguments.liberty:
        corner, path = item.split("=", 1)
        clock_delays[corner], checks = check_liberty(path, corner, design, pins, faults)
        print(f"handoff check: {path}: {checks} setup and hold arcs, core_clk tree delay {clock_delays[corner]} ps at the least slew")
    if "ss" in clock_delays and "ff" in clock_delays and None not in clock_delays.values():
        faults.expect(clock_delays["ff"] < clock_delays["ss"],
                      f"the FF model's clock tree ({clock_delays['ff']} ps) is not faster than SS's ({clock_delays['ss']} ps)")

    if arguments.gds:
        box = check_gds(arguments.gds, design, die, faults)
        print(f"handoff check: {arguments.gds}: top cell extent {box}")
    if arguments.netlist:
        text = Path(arguments.netlist).read_text()
        faults.expect(re.search(rf"^module {re.escape(design)} \(", text, re.M) is not None,
                      f"{arguments.netlist}: no module {design}")
        print(f"handoff check: {arguments.netlist}: {len(re.findall(r'^module ', text, re.M))} modules")
    for path in arguments.spef:
        with open(path) as handle:
            head = handle.read(4096)
        faults.expect(f'*DESIGN "{design}"' in head, f"{path}: not the SPEF of {design}")

    for line in faults.lines[:20]:
        print(f"handoff check: {line}")
    if faults.lines:
        print(f"HANDOFF CHECK FAIL: {len(faults.lines)} faults")
        return 1
    print("HANDOFF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
