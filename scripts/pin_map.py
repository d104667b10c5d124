#!/usr/bin/env python3
"""Pin map by edge and layer, and the bump columns on the M9 straps, from a routed DEF, written as
reStructuredText tables for the integration notes."""

import argparse
import collections
import pathlib
import re


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-\d.eE]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_def(path):
    """Die size, signal pins as (name, layer, x, y) and vertical M9 straps by net, in um."""
    dbu = 1000.0
    die = None
    pins = []
    straps = collections.defaultdict(list)
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (max(numbers[0::2]) / dbu, max(numbers[1::2]) / dbu)
            elif words[0] in ("PINS", "SPECIALNETS", "COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words}
                elif "LAYER" in words and pin is not None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                if pin is not None and ("PLACED" in words or "FIXED" in words) and not pin["special"]:
                    at = words.index("PLACED" if "PLACED" in words else "FIXED")
                    pins.append((pin["name"], pin["layer"], float(words[at + 2]) / dbu, float(words[at + 3]) / dbu))
                    pin = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                elif "M9" in words:
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                    if len(points) == 2 and points[1][0] in ("*", points[0][0]):
                        straps[net].append(float(points[0][0]) / dbu)
    if die is None:
        raise SystemExit(f"{path}: no die area")
    return die, pins, {net: sorted(set(xs)) for net, xs in straps.items()}


def edge_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def bit_ranges(bits):
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(runs))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def pin_table(die, pins):
    groups = collections.defaultdict(list)
    for name, layer, x, y in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        groups[(edge, layer, base)].append((bit, along))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (edge, layer, base), members in sorted(groups.items(),
                                               key=lambda item: (order[item[0][0]], min(a for _, a in item[1]))):
        bits = [bit for bit, _ in members if bit is not None]
        positions = [along for _, along in members]
        rows.append((f"``{base}``", bit_ranges(bits) if bits else "", edge, layer,
                     f"{min(positions):.3f}", f"{max(positions):.3f}"))
    return table(("port", "bits", "edge", "layer", "from (um)", "to (um)"), rows)


def bump_table(die, straps, pitch, size):
    """A bump column stands on the strap of its rail nearest the nominal column; its pad covers every
    strap of the rail within half the pad size."""
    rows = []
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        xs = straps.get(net, [])
        if not xs:
            raise SystemExit(f"no M9 strap of {net}")
        bump_rows = []
        y = offset
        while y + size / 2 <= die[1]:
            bump_rows.append(f"{y:g}")
            y += pitch
        column = offset
        last = None
        while column + size / 2 <= die[0]:
            bump_x = min(xs, key=lambda x: abs(x - column))
            if bump_x != last:
                covered = [x for x in xs if abs(x - bump_x) <= size / 2]
                rows.append((net, f"{column:g}", f"{bump_x:.2f}", ", ".join(f"{x:.2f}" for x in covered),
                             ", ".join(bump_rows)))
                last = bump_x
            column += pitch
    return table(("rail", "nominal x (um)", "bump x (um)", "M9 straps under the pad (um)", "rows y (um)"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die, pins, straps = read_def(args.def_path)
    print(f".. pin map and bump columns generated by scripts/pin_map.py from {args.def_path}\n")
    print(pin_table(die, pins))
    print()
    print(bump_table(die, straps, settings["bump_pitch"], settings["bump_size"]))


if __name__ == "__main__":
    main()
