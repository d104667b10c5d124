#!/usr/bin/env python3
"""Check a placed fde layout against the floorplan rules of the flow settings."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "core_width", "core_height", "core_margin", "keepout_share", "target_utilization",
    "utilization_tolerance", "chain_length_tolerance", "signal_layers", "clock_layers",
    "tech_lef", "cell_lefs", "platform_dir", "macro_masters", "scan_chains", "pin_hor_layer",
]
OPTIONAL_SETTINGS = ["block_masters", "lane_views", "lane_segment_flops", "row_height", "lane_pin_strip"]

NORTH_PINS = re.compile(r"^(s_axi_.*|clk|axi_clk|rst_n|axi_rst_n)$")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
EDGE_TOLERANCE = 1.0


def read_settings(path, level=""):
    names = " ".join(SETTINGS)
    optional = " ".join(OPTIONAL_SETTINGS)
    script = (f"source {{{path}}}\nforeach name {{{names}}} {{ puts \"$name\\t[set $name]\" }}\n"
              f"foreach name {{{optional}}} {{ if {{[info exists $name]}} {{ puts \"$name\\t[set $name]\" }} }}\n"
              "if {[info exists lane_segments]} {\n"
              "  puts \"lane_segments\\t[join [lmap {path chains} $lane_segments {string cat $path = [join $chains ,]}]]\"\n"
              "}\n")
    environment = dict(os.environ, FDE_LEVEL=level)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False, env=environment)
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


def read_lef_pins(paths):
    pins = defaultdict(list)
    for path in paths:
        master = pin = layer = None
        with open(path, encoding="utf-8", errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    pins[master].append((pin, layer, tuple(float(v) for v in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
    return pins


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
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": [], "rows": []}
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
                elif words[0] == "ROW" and len(words) >= 12:
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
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


def plain(name):
    return name.replace("\\", "")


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


def check_utilization(report, settings, design, sizes, classes, side=None):
    cells = 0.0
    macros = 0.0
    for master, _ in design["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "WELLTAP" not in kind and "ENDCAP" not in kind and "SPACER" not in kind:
            cells += width * height
    if side is None:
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


def check_macros(report, design, classes, lanes=()):
    macros = [(name, location[2] if location else "unplaced")
              for name, (master, location) in design["components"].items()
              if classes.get(master, "").startswith("BLOCK")]
    wrong = [f"{plain(name) if plain(name) in lanes else name} {orient}" for name, orient in macros
             if orient not in (("N",) if plain(name) in lanes else ("N", "FN"))]
    wrong += [f"{lane} missing" for lane in lanes if lane not in {plain(name) for name, _ in macros}]
    detail = f"{len(macros)} macros, all N or FN"
    if lanes:
        detail += ", the lanes " + " and ".join(lanes) + " in N"
    report.result("macro_orientation", macros and not wrong,
                  detail if not wrong
                  else f"{len(wrong)} macros in other orientations: " + "; ".join(wrong[:5]))


def trace_chain(start_net, design, pin_nets, lanes=None, visits=None):
    """Follow a chain from a scan input net to the scan output it reaches; count the scan flops.

    A chain that enters the scan_in pin of a lane in lanes goes on from the matching scan_out pin,
    and counts the lane segment's flops; each entry is added to visits with the element before it.
    """
    flops = 0
    last = None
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
                segment = re.match(r"^scan_in\\?\[(\d+)\\?\]$", pin)
                if lanes and segment and plain(instance) in lanes:
                    sinks.append(("lane", (instance, int(segment.group(1)))))
                elif master.startswith("SDF") and pin == "SI":
                    sinks.append(("flop", instance))
                elif master.startswith("DLL") and pin == "D":
                    sinks.append(("latch", instance))
                elif BUFFERS.match(master) and pin == "A":
                    frontier.append(pin_nets.get((instance, "Y")))
        if len(sinks) != 1:
            return flops, None, last
        kind, name = sinks[0]
        if kind == "out":
            return flops, name, last
        if kind == "lane":
            instance, segment = name
            lengths = lanes[plain(instance)]
            flops += lengths[segment] if segment < len(lengths) else lengths[-1]
            visits.append((plain(instance), segment, last))
            net = pin_nets.get((instance, f"scan_out[{segment}]")) or pin_nets.get((instance, f"scan_out\\[{segment}\\]"))
        elif kind == "flop":
            flops += 1
            net = pin_nets.get((name, "QN"))
        else:
            net = pin_nets.get((name, "Q"))
        last = kind
    return flops, None, last


def check_chains(report, settings, design, lanes=None, segment_chains=None):
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    count = int(settings["scan_chains"])
    lengths = []
    broken = []
    entries = []
    for chain in range(count):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        visits = []
        flops, end, _ = trace_chain(start, design, pin_nets, lanes, visits)
        if end != f"scan_out[{chain}]" or flops == 0:
            broken.append(f"scan_in[{chain}] reaches {end or 'no scan output'} after {flops} flops")
        else:
            lengths.append(flops)
        for lane, segment, before in visits:
            entries.append((lane, segment))
            if segment_chains and segment_chains.get((lane, segment)) != chain:
                broken.append(f"chain {chain} runs through {lane} segment {segment}")
            if before is not None:
                broken.append(f"chain {chain} enters {lane} segment {segment} after a {before}, not at its scan_in port")
    for (lane, segment), chain in sorted((segment_chains or {}).items(), key=lambda item: item[1]):
        if entries.count((lane, segment)) != 1:
            broken.append(f"{lane} segment {segment} is in {entries.count((lane, segment))} chains, wants chain {chain}")
    tolerance = float(settings["chain_length_tolerance"])
    even = bool(lengths) and max(lengths) <= min(lengths) * (1 + tolerance) + 1
    detail = (f"{len(lengths)} of {count} chains stitched, "
              f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops")
    if segment_chains and not broken:
        chains = sorted(segment_chains.values())
        sizes = [size for lane in lanes.values() for size in lane]
        detail += (f", {len(entries)} lane segments of {min(sizes)} to {max(sizes)} flops in chains "
                   f"{chains[0]} to {chains[-1]}, each at the start of its chain")
    if broken:
        detail += "; " + "; ".join(broken[:3])
    report.result("scan_chains", not broken and even, detail)


def check_layers(report, settings, design, highest=7):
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


def check_lane_wires(report, design, sizes, lane_pins, lanes, highest=5, strip=0.0):
    """Signal wires of the top on M1 to M<highest> whose centre line enters a lane's outline away from its pins.

    The strip along a lane's west and east edges, where its pins stand, is left to the wires that reach them.
    """
    grow = 0.05
    over = []
    for name, (master, location) in design["components"].items():
        if plain(name) not in lanes or not location:
            continue
        box = component_box(master, location, sizes)
        pins = defaultdict(list)
        for pin, layer, rect in lane_pins.get(master, []):
            placed = place_rect(rect, location, sizes[master])
            pins[layer].append((placed[0] - grow, placed[1] - grow, placed[2] + grow, placed[3] + grow))
        for net, layer, (x1, y1), (x2, y2) in design["wires"]:
            if not 1 <= layer_number(layer) <= highest:
                continue
            line = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if not (line[0] < box[2] and line[2] > box[0] and line[1] < box[3] and line[3] > box[1]):
                continue
            inside = (max(line[0], box[0]), max(line[1], box[1]), min(line[2], box[2]), min(line[3], box[3]))
            if inside[2] <= box[0] + strip or inside[0] >= box[2] - strip:
                continue
            if not any(covers(pin, inside) for pin in pins[layer]):
                depth = min(reach(inside[0], inside[2], box[0], box[2]), reach(inside[1], inside[3], box[1], box[3]))
                over.append((depth, net, layer, plain(name)))
    if not over:
        report.result("lane_wires", True,
                      f"no top signal shapes on M1 to M{highest} over the lanes {' and '.join(lanes)}")
        return
    depth, net, layer, lane = max(over)
    report.result("lane_wires", False,
                  f"{len(over)} top signal shapes of {len({entry[1] for entry in over})} nets on M1 to M{highest} "
                  f"over the lanes, up to {depth:.3f} um inside, such as net {net} on {layer} over {lane}")


def reach(low, high, edge_low, edge_high):
    """How far a span between its edges gets from the nearer edge."""
    middle = min(max((edge_low + edge_high) / 2, low), high)
    return min(middle - edge_low, edge_high - middle)


def place_rect(rect, location, size):
    """A rectangle of a master's LEF in the design, for the DEF orientation of its instance."""
    x, y, orient = location
    width, height = size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px, py = {
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((x + px, y + py))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def check_top_outline(report, settings, design):
    width, height = float(settings["core_width"]), float(settings["core_height"])
    margin = float(settings["core_margin"])
    die = design["die"]
    dbu = design["dbu"]
    row_height = float(settings.get("row_height", "0.27"))
    core = (0.0, 0.0, 0.0, 0.0)
    if design["rows"]:
        core = (min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
                max(row[0] + row[2] * row[4] for row in design["rows"]) / dbu,
                max(row[1] for row in design["rows"]) / dbu + row_height)
    wanted_die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    wanted_core = (margin, margin, margin + width, margin + height)
    good = (all(abs(a - b) < 0.0005 for a, b in zip(die, wanted_die))
            and all(abs(a - b) < 0.0005 for a, b in zip(core, wanted_core)))
    report.result("outline", good,
                  f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x "
                  f"{core[3] - core[1]:.3f} um at ({core[0]:.3f} {core[1]:.3f}), wants die {wanted_die[2]:.3f} x "
                  f"{wanted_die[3]:.3f} and core {width:.3f} x {height:.3f} at ({margin:.3f} {margin:.3f})")


LANE_WEST_PINS = re.compile(r"^(in_.*|rst|clk|scan_en|scan_in(\[\d+\])?)$")
LANE_EAST_PINS = re.compile(r"^(out_.*|scan_out(\[\d+\])?)$")


def check_outline(report, settings, design):
    width, height = float(settings["core_width"]), float(settings["core_height"])
    die = design["die"]
    good = all(abs(a - b) < 0.0005 for a, b in zip(die, (0.0, 0.0, width, height)))
    report.result("outline", good, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um at ({die[0]:.3f} {die[1]:.3f}), "
                  f"wants {width:.3f} x {height:.3f} at (0.000 0.000)")


def check_lane_pins(report, settings, design):
    layer = settings["pin_hor_layer"]
    wrong = []
    for name, (location, layers) in sorted(design["pins"].items()):
        if LANE_WEST_PINS.match(name):
            rule = "west"
        elif LANE_EAST_PINS.match(name):
            rule = "east"
        else:
            wrong.append(f"{name} is no port of the lane")
            continue
        if location is None:
            wrong.append(f"{name} unplaced")
            continue
        side = pin_side(location, design["die"])
        if side != rule or layers != [layer]:
            wrong.append(f"{name} on the {side} side on {' '.join(layers) or 'no layer'} at "
                         f"({location[0]:.2f} {location[1]:.2f}), wants {rule} on {layer}")
    report.result("pins", not wrong,
                  f"{len(design['pins'])} signal pins on their sides on {layer}" if not wrong
                  else f"{len(wrong)} pins misplaced: " + "; ".join(wrong[:5]))


def check_segments(report, settings, design, bounds):
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    count = int(settings["scan_chains"])
    lengths = []
    wrong = []
    for segment in range(count):
        start = pin_nets.get(("PIN", f"scan_in[{segment}]"))
        flops, end, last = trace_chain(start, design, pin_nets)
        if end != f"scan_out[{segment}]" or flops == 0:
            wrong.append(f"scan_in[{segment}] reaches {end or 'no scan output'} after {flops} flops")
            continue
        lengths.append(flops)
        if last != "latch":
            wrong.append(f"segment {segment} ends on a {last or 'wire'}, not a lockup latch")
        if bounds and not bounds[0] <= flops <= bounds[1]:
            wrong.append(f"segment {segment} has {flops} flops, wants {bounds[0]} to {bounds[1]}")
    scan_flops = sum(1 for master, _ in design["components"].values() if master.startswith("SDF"))
    if lengths and sum(lengths) != scan_flops:
        wrong.append(f"{sum(lengths)} of {scan_flops} scan flops on the segments")
    if lengths and max(lengths) - min(lengths) > 1:
        wrong.append(f"segments differ by {max(lengths) - min(lengths)} flops")
    detail = (f"{len(lengths)} of {count} segments from scan_in to scan_out, "
              f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, each ending on a lockup latch")
    if wrong:
        detail = f"{len(lengths)} of {count} segments stitched; " + "; ".join(wrong[:4])
    report.result("scan_chains", not wrong, detail)


def check_lane(args, settings, sizes, classes):
    design = read_def(args.def_file)
    start = read_def(args.start) if args.start else design
    highest = max(layer_number(layer) for name in ("signal_layers", "clock_layers")
                  for layer in re.split(r"[-\s]+", settings[name]) if layer)

    report = Report()
    check_outline(report, settings, design)
    check_utilization(report, settings, start, sizes, classes, side=0.0)
    check_lane_pins(report, settings, design)
    check_macros(report, design, classes)
    check_segments(report, settings, design, args.segment_flops)
    check_layers(report, settings, design, highest)
    return 1 if report.failed else 0


def counts(text):
    return [int(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--start", help="floorplan DEF for the starting utilization (default: the placed DEF)")
    parser.add_argument("--level", default=os.environ.get("FDE_LEVEL", ""),
                        help="a level of the derivative, such as lane (default: FDE_LEVEL)")
    parser.add_argument("--segment-flops", type=int, nargs=2, metavar=("MIN", "MAX"),
                        help="flops in each chain segment of a level")
    parser.add_argument("--lane-segment-flops", type=counts, metavar="FLOPS",
                        help="flops in the chain segments of a hardened lane, one count for all or a comma-separated "
                             "count for each segment (default: lane_segment_flops of the settings)")
    parser.add_argument("def_file", help="placed DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.level)
    blocks = settings.get("block_masters", "").split()
    block_lefs = [f"{settings['lane_views']}/{name}.lef" for name in blocks]
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split()]
    lefs += [f"{settings['platform_dir']}/lef/{name}.lef" for name in settings["macro_masters"].split()
             if name not in blocks]
    sizes, classes = read_lef_sizes(lefs + block_lefs)
    if args.level == "lane":
        return check_lane(args, settings, sizes, classes)

    design = read_def(args.def_file)
    start = read_def(args.start) if args.start else design
    margin = float(settings["core_margin"])
    side = float(settings["core_height"]) * float(settings["keepout_share"])
    keepout = tuple(round(v * design["dbu"]) / design["dbu"] for v in (margin, margin, margin + side, margin + side))

    # the derivative's top, with its hardened lanes and their chain segments
    lanes = {}
    segment_chains = {}
    for entry in settings.get("lane_segments", "").split():
        lane, _, chains = entry.partition("=")
        lanes[lane] = args.lane_segment_flops or [int(settings["lane_segment_flops"])]
        for segment, chain in enumerate(chains.split(",")):
            segment_chains[(lane, segment)] = int(chain)

    report = Report()
    if lanes:
        check_top_outline(report, settings, design)
    check_utilization(report, settings, start, sizes, classes)
    check_keepout(report, design, sizes, keepout)
    check_pins(report, design, keepout)
    check_macros(report, design, classes, tuple(lanes))
    check_chains(report, settings, design, lanes or None, segment_chains or None)
    check_layers(report, settings, design)
    if lanes:
        check_lane_wires(report, design, sizes, read_lef_pins(block_lefs), tuple(lanes),
                         strip=float(settings.get("lane_pin_strip", "0")))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
