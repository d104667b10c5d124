#!/usr/bin/env python3
"""Summarize the worst setup paths of a stage by unit, from report_checks -format json."""

import argparse
import json
import re
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB|INV)")
PORT_UNIT = "ports"
TOP_UNIT = "top"


def unit_of(name, is_port):
    if is_port:
        return PORT_UNIT
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    if len(parts) == 1:
        return TOP_UNIT
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def load_checks(path):
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    # the timer writes one document per report call
    checks = []
    decoder = json.JSONDecoder()
    position = 0
    while True:
        start = text.find("{", position)
        if start < 0:
            break
        document, position = decoder.raw_decode(text, start)
        checks += document.get("checks", [])
    return checks


def summarize(check):
    points = check.get("source_path", [])
    clock_path = check.get("source_clock_path", [])
    stages = []
    wire = 0.0
    launch = points[0]["arrival"] - clock_path[-1]["arrival"] if points and clock_path else 0.0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if "capacitance" in point:
            stages.append((step, point.get("cell", ""), point.get("slew", 0.0)))
        else:
            wire += step
    start = check["startpoint"]
    end = check["endpoint"]
    start_is_port = "/" not in start
    end_is_port = "/" not in end
    start_cell = points[0].get("cell", "") if points else ""
    logic = [stage for stage in stages if not BUFFER.match(stage[1])]
    cell_delay = sum(stage[0] for stage in stages)
    worst_stage = max(stages, default=(0.0, "", 0.0))
    period = 714e-12
    if launch > 0.3 * period:
        reason = f"launch from {start_cell} ({launch * 1e12:.0f} ps)"
    elif wire > 0.25 * period:
        reason = f"wire ({wire * 1e12:.0f} ps)"
    elif worst_stage[0] > 0.2 * period:
        reason = f"one slow stage, {worst_stage[1]} at {worst_stage[2] * 1e12:.0f} ps slew ({worst_stage[0] * 1e12:.0f} ps)"
    elif len(logic) >= 10:
        reason = f"logic depth ({len(logic)} gates, {cell_delay * 1e12:.0f} ps)"
    else:
        reason = f"cells {cell_delay * 1e12:.0f} ps over {len(stages)} stages"
    return {
        "slack": check.get("slack", 0.0) * 1e12,
        "group": check.get("path_group", ""),
        "start": start.rsplit("/", 1)[0],
        "end": end,
        "start_unit": unit_of(start.rsplit("/", 1)[0], start_is_port),
        "end_unit": unit_of(end.rsplit("/", 1)[0], end_is_port),
        "depth": len(logic),
        "stages": len(stages),
        "launch": launch * 1e12,
        "cells": cell_delay * 1e12,
        "wire": wire * 1e12,
        "reason": reason,
    }


def write_table(paths, title, output):
    rows = [("slack (ps)", "start", "end", "levels", "wire share")]
    for path in paths:
        delay = path["cells"] + path["wire"]
        share = 100 * path["wire"] / delay if delay > 0 else 0.0
        rows.append((f"{path['slack']:.1f}", path["start"], path["end"].rsplit("/", 1)[0],
                     f"{path['stages']} ({path['depth']} logic)", f"{share:.0f}%"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    with open(output, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON from report_checks -format json")
    parser.add_argument("--count", type=int, default=30)
    parser.add_argument("--title", default="worst setup paths")
    parser.add_argument("--table", action="store_true",
                        help="write the paths as a table: slack, start, end, logic levels and wire share")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    paths = [summarize(check) for check in load_checks(args.report) if check.get("type") == "check"]
    if not paths:
        raise SystemExit(f"{args.report}: no path")
    paths.sort(key=lambda path: path["slack"])
    paths = paths[:args.count]
    if args.table:
        write_table(paths, args.title, args.output)
        return

    by_unit = defaultdict(list)
    for path in paths:
        by_unit[path["end_unit"]].append(path)

    lines = [f"{args.title}: {len(paths)} endpoints, slack in ps", ""]
    lines.append(f"{'unit':24} {'paths':>5} {'worst':>8} {'depth':>5}")
    for unit, group in sorted(by_unit.items(), key=lambda item: item[1][0]["slack"]):
        lines.append(f"{unit:24} {len(group):5d} {group[0]['slack']:8.1f} {max(path['depth'] for path in group):5d}")
    for unit, group in sorted(by_unit.items(), key=lambda item: item[1][0]["slack"]):
        lines += ["", f"{unit}"]
        for path in group:
            lines.append(f"  {path['slack']:7.1f}  {path['start']}  ->  {path['end']}  ({path['group']})")
            lines.append(f"           from {path['start_unit']}, depth {path['depth']} gates in {path['stages']} stages, "
                         f"launch {path['launch']:.0f}, cells {path['cells']:.0f}, wires {path['wire']:.0f}; "
                         f"{path['reason']}")
    with open(args.output, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
