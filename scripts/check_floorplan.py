#!/usr/bin/env python3
"""Check a placed fde layout against the floorplan rules of the flow settings."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "core_width", "core_height", "core_margin", "keepout_share", "target_utilization",
    "utilization_tolerance", "chain_length_tolerance", "signal_layers", "clock_layers",
    "tech_lef", "cell_lefs", "platform_dir", "macro_masters", "scan_chains",
]

NORTH_PINS = re.compile(r"^(s_axi_.*|clk|axi_clk|rst_n|axi_rst_n)$")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
EDGE_TOLERANCE = 1.0


def read_settings(path):
    names = " ".join(SETTINGS)
    script = f"source {{{path}}}\nforeach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def statements(lines):
    """Join the lines of a DEF section into statements that start with '-' and end with ';'."""
    current = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if text.startswith("- ") and current:
            yield " ".join(current)
            current = []
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        yield " ".join(current)


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": []}
    sections = defaultdict(list)
    section = None
    with open(path, encoding="utf-8", errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            sections[section].append(line)

    dbu = design["dbu"]
    design["die"] = [value / dbu for value in design["die"]]
    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            location = None
            if place:
                location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
            design["components"][match.group(1)] = (match.group(2), location)

    for text in statements(sections["PINS"]):
        match = re.match(r"- (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        layers = re.findall(r"\+ LAYER (\S+)", text)
        if match and "+ SPECIAL" not in text:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None
            design["pins"][match.group(1)] = (location, layers)

    for text in statements(sections["BLOCKAGES"]):
        rect = [int(v) / dbu for v in re.findall(r"-?\d+", text.split("RECT", 1)[-1])[:4]]
        layer = re.search(r"- LAYER (\S+)", text)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in text else "OTHER")
        design["blockages"].append((kind, rect))

    for text in statements(sections["NETS"]):
        match = re.match(r"- (\S+)", text)
        if not match:
            continue
        head = text.split("+", 1)[0]
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
        for routed in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) | NEW ", text)[1:]:
            words = routed.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", " ".join(words))
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else int(x_text) / dbu
                y = last[1] if y_text == "*" else int(y_text) / dbu
                end = (x, y)
                start = last or end
                design["wires"].append((match.group(1), layer, start, end))
                last = end
    return design


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


def component_box(master, location, sizes):
    x, y, orient = location
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


class Report:
    def __init__(self):
        self.failed = False

    def result(self, name, good, detail):
        self.failed |= not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")


def check_utilization(report, settings, design, sizes, classes):
    cells = 0.0
    macros = 0.0
    for master, _ in design["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "WELLTAP" not in kind and "ENDCAP" not in kind and "SPACER" not in kind:
            cells += width * height
    side = float(settings["core_height"]) * float(settings["keepout_share"])
    usable = float(settings["core_width"]) * float(settings["core_height"]) - side * side
    utilization = (cells + macros) / usable
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.3f} at the start ({cells:.0f} um2 of cells, {macros:.0f} um2 of macros), "
                  f"target {target} +/- {tolerance}")


def check_keepout(report, design, sizes, keepout):
    inside = []
    for name, (master, location) in design["components"].items():
        if location and overlaps(component_box(master, location, sizes), keepout):
            inside.append(name)
    report.result("keepout_cells", not inside,
                  f"{len(inside)} cells or macros in the keep-out {fmt_box(keepout)}"
                  + (f", such as {inside[0]}" if inside else ""))

    wires = [w for w in design["wires"] if layer_number(w[1]) <= 3 and overlaps(wire_box(w), keepout)]
    report.result("keepout_wires", not wires,
                  f"{len(wires)} signal shapes on M1 to M3 in the keep-out"
                  + (f", such as net {wires[0][0]} on {wires[0][1]}" if wires else ""))

    missing = [kind for kind in ("PLACEMENT", "M1", "M2", "M3")
               if not any(k == kind and covers(rect, keepout) for k, rect in design["blockages"])]
    report.result("keepout_blockage", not missing,
                  "placement and M1 to M3 blockages cover the keep-out" if not missing
                  else "no blockage over the keep-out for " + ", ".join(missing))


def wire_box(wire):
    _, _, (x1, y1), (x2, y2) = wire
    grow = 0.001
    return (min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow)


def fmt_box(box):
    return "(" + " ".join(f"{v:.2f}" for v in box) + ")"


def pin_side(location, die):
    x, y = location
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    return "inside"


def check_pins(report, design, keepout):
    wrong = []
    for name, (location, _) in sorted(design["pins"].items()):
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(location, design["die"])
        if name.startswith("br_"):
            good = side == "west" and location[1] >= keepout[3]
            rule = "west above the keep-out"
        elif name.startswith("sym_"):
            good, rule = side == "east", "east"
        elif NORTH_PINS.match(name):
            good, rule = side == "north", "north"
        elif name.startswith("scan_"):
            good = side == "south" and location[0] >= keepout[2]
            rule = "south east of the keep-out"
        else:
            continue
        if not good:
            wrong.append(f"{name} on the {side} side at ({location[0]:.2f} {location[1]:.2f}), wants {rule}")
    report.result("pins", not wrong,
                  f"{len(design['pins'])} signal pins on their sides" if not wrong
                  else f"{len(wrong)} pins misplaced: " + "; ".join(wrong[:5]))


def check_macros(report, design, classes):
    macros = [(name, location[2] if location else "unplaced")
              for name, (master, location) in design["components"].items()
              if classes.get(master, "").startswith("BLOCK")]
    wrong = [f"{name} {orient}" for name, orient in macros if orient not in ("N", "FN")]
    report.result("macro_orientation", macros and not wrong,
                  f"{len(macros)} macros, all N or FN" if not wrong
                  else f"{len(wrong)} macros in other orientations: " + "; ".join(wrong[:5]))


def trace_chain(start_net, design, pin_nets):
    """Follow a chain from a scan input net to the scan output it reaches; count the scan flops."""
    flops = 0
    net = start_net
    seen = set()
    while net and net not in seen:
        seen.add(net)
        sinks = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        sinks.append(("out", pin))
                    continue
                master = design["components"].get(instance, ("", None))[0]
                if master.startswith("SDF") and pin == "SI":
                    sinks.append(("flop", instance))
                elif master.startswith("DLL") and pin == "D":
                    sinks.append(("latch", instance))
                elif BUFFERS.match(master) and pin == "A":
                    frontier.append(pin_nets.get((instance, "Y")))
        if len(sinks) != 1:
            return flops, None
        kind, name = sinks[0]
        if kind == "out":
            return flops, name
        if kind == "flop":
            flops += 1
            net = pin_nets.get((name, "QN"))
        else:
            net = pin_nets.get((name, "Q"))
    return flops, None


def check_chains(report, settings, design):
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    count = int(settings["scan_chains"])
    lengths = []
    broken = []
    for chain in range(count):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        flops, end = trace_chain(start, design, pin_nets)
        if end != f"scan_out[{chain}]" or flops == 0:
            broken.append(f"scan_in[{chain}] reaches {end or 'no scan output'} after {flops} flops")
        else:
            lengths.append(flops)
    tolerance = float(settings["chain_length_tolerance"])
    even = bool(lengths) and max(lengths) <= min(lengths) * (1 + tolerance) + 1
    detail = (f"{len(lengths)} of {count} chains stitched, "
              f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    if broken:
        detail += "; " + "; ".join(broken[:3])
    report.result("scan_chains", not broken and even, detail)


def check_layers(report, settings, design):
    highest = 7
    wrong = []
    for name in ("signal_layers", "clock_layers"):
        top = max(layer_number(layer) for layer in re.split(r"[-\s]+", settings[name]) if layer)
        if top > highest:
            wrong.append(f"{name} reach M{top}")
    wires = [w for w in design["wires"] if layer_number(w[1]) > highest]
    if wires:
        wrong.append(f"{len(wires)} signal shapes above M{highest}, such as net {wires[0][0]} on {wires[0][1]}")
    pins = [name for name, (_, layers) in design["pins"].items()
            if any(layer_number(layer) > highest for layer in layers)]
    if pins:
        wrong.append(f"{len(pins)} signal pins above M{highest}, such as {pins[0]}")
    report.result("routing_layers", not wrong,
                  f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}" if not wrong
                  else "; ".join(wrong))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", help="floorplan DEF for the starting utilization (default: the placed DEF)")
    parser.add_argument("def_file", help="placed DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split()]
    lefs += [f"{settings['platform_dir']}/lef/{name}.lef" for name in settings["macro_masters"].split()]
    sizes, classes = read_lef_sizes(lefs)

    design = read_def(args.def_file)
    start = read_def(args.start) if args.start else design
    margin = float(settings["core_margin"])
    side = float(settings["core_height"]) * float(settings["keepout_share"])
    keepout = tuple(round(v * design["dbu"]) / design["dbu"] for v in (margin, margin, margin + side, margin + side))

    report = Report()
    check_utilization(report, settings, start, sizes, classes)
    check_keepout(report, design, sizes, keepout)
    check_pins(report, design, keepout)
    check_macros(report, design, classes)
    check_chains(report, settings, design)
    check_layers(report, settings, design)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
