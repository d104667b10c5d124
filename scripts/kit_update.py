#!/usr/bin/env python3
"""Updated ASAP7 views, made from the installed platform at build time."""

import argparse
import gzip
import pathlib
import re
import shutil

CAP_SCALE = 1.08
SCALED_LAYERS = range(1, 8)


def banned(cell, library_name):
    base = cell.split("_ASAP7")[0]
    if re.fullmatch(r"INVxp\d+", base):
        return True
    match = re.fullmatch(r"(AOI|OAI)(\d+)x\w+", base)
    if match and "3" in match.group(2):
        return True
    sequential = re.match(r"(DFF|SDF|ICG|DHL|DLL)", base)
    return bool(sequential) and re.search(r"_(SLVT|SL)_", library_name) is not None


def read_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def cell_spans(text):
    starts = [(m.group(1), m.start()) for m in
              re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M)]
    # cells follow one another at library level, so each ends where the next begins
    library_end = text.rstrip().rfind("}")
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else library_end
        yield name, start, end


def pin_functions(text):
    """Input pins and output functions of one cell's Liberty text."""
    inputs, outputs = [], {}
    pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
    for index, pin in enumerate(pins):
        body = text[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(text)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        if direction and direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif function:
            outputs[pin.group(1)] = function.group(1)
    return inputs, outputs


def filter_library(source, target, removed, functions):
    text = read_text(source)
    kept = []
    position = 0
    for name, start, end in cell_spans(text):
        if banned(name, source.name):
            kept.append(text[position:start])
            position = end
            removed.append(name)
            inputs, outputs = pin_functions(text[start:end])
            if len(outputs) == 1:
                output, function = next(iter(outputs.items()))
                functions[name] = f"{name}\t{' '.join(sorted(inputs))}\t{output}\t{function}"
    kept.append(text[position:])
    target.write_text("".join(kept))


def filter_lef(source, target, removed):
    kept = []
    skipping = None
    for line in source.read_text().splitlines(keepends=True):
        start = re.match(r"MACRO\s+(\S+)", line)
        if start and banned(start.group(1), source.name):
            skipping = start.group(1)
            removed.append(skipping)
        if skipping is None:
            kept.append(line)
        elif re.match(rf"END\s+{re.escape(skipping)}\s*$", line):
            skipping = None
    target.write_text("".join(kept))


def scale_layer_rc(source, target):
    lines = []
    for line in source.read_text().splitlines():
        match = re.match(r"(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)", line)
        if match and int(match.group(2)) in SCALED_LAYERS:
            value = float(match.group(3)) * CAP_SCALE
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
        # signal and clock estimates stand for wires on M1 to M7
        match = re.match(r"(set_wire_rc .*-capacitance )(\S+)(.*)", line)
        if match:
            value = float(match.group(2)) * CAP_SCALE
            line = f"{match.group(1)}{value:.6E}{match.group(3)}"
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def scale_rules(source, target):
    lines = []
    layer = None
    resistance_table = False
    for line in source.read_text().splitlines():
        header = re.match(r"Metal (\d+) (\w+)", line)
        if header:
            layer = int(header.group(1))
            resistance_table = header.group(2) == "RESOVER"
        fields = line.split()
        # rows of a DIST table: distance, coupling, ground (fringe), resistance
        numeric = len(fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", f) for f in fields)
        if numeric and layer in SCALED_LAYERS and not resistance_table:
            coupling = float(fields[1]) * CAP_SCALE
            ground = float(fields[2]) * CAP_SCALE
            line = f"{fields[0]} {coupling:.6g} {ground:.6g} {fields[3]}"
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    out = pathlib.Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    removed = []
    functions = {}
    for source in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*")):
        name = source.name.removesuffix(".gz")
        filter_library(source, out / "lib" / name, removed, functions)

    # cell LEFs without the banned macros, and the technology LEF as it is
    (out / "lef").mkdir(exist_ok=True)
    lef_removed = []
    for source in sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        filter_lef(source, out / "lef" / source.name, lef_removed)
    for source in (platform / "lef").glob("asap7_tech_*.lef"):
        shutil.copyfile(source, out / "lef" / source.name)
    if not set(lef_removed) <= set(removed):
        raise SystemExit(f"LEF views drop cells that no Liberty drops: {sorted(set(lef_removed) - set(removed))}")

    scale_layer_rc(platform / "setRC.tcl", out / "setRC.tcl")
    scale_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    # the ECO needs the function of a removed gate to check what stands in for it
    (out / "removed_functions.tsv").write_text("".join(f"{functions[name]}\n" for name in sorted(functions)))
    (out / "banned_cells.txt").write_text("\n".join(sorted(set(removed))) + "\n")


if __name__ == "__main__":
    main()
