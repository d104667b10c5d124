#!/usr/bin/env python3
"""Check a folder of hand-off views: every view is there and not empty, the LEF has every port of
the netlist, and each corner's Liberty has every port and names its corner."""

import argparse
import pathlib
import re
import sys


def netlist_ports(path, design):
    text = path.read_text(errors="replace")
    module = re.search(rf"^\s*module\s+{re.escape(design)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {design}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
            module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f"module {design} declares no port")
    return ports


def lef_pins(path, design):
    text = path.read_text(errors="replace")
    macro = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        pins[name] = body
    return {name for name, body in pins.items() if not re.search(r"USE\s+(POWER|GROUND)", body)}


def liberty_cell(path, design):
    text = path.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not library:
        raise ValueError("no library group")
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text, re.M)
    if not cell:
        raise ValueError(f"no cell {design}")
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text[cell.end():], re.M))
    return library.group(1), pins


def missing(expected, found):
    names = sorted(expected - found)
    if not names:
        return f"all {len(expected)} ports"
    return f"{len(names)} ports missing: {' '.join(names[:8])}{' ...' if len(names) > 8 else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--design", default="fde")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    design = args.design
    views = [f"{design}.gds", f"{design}.v", f"{design}.lef"]
    views += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    views += [f"{design}_{mode}.sdc" for mode in args.modes]
    results = []

    def judge(rule, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")

    present = {}
    for view in views:
        path = args.folder / view
        if not path.is_file():
            judge(f"view/{view}", False, "missing")
        elif path.stat().st_size == 0:
            judge(f"view/{view}", False, "empty")
        else:
            judge(f"view/{view}", True, f"{path.stat().st_size} bytes")
            present[view] = path

    ports = None
    if f"{design}.v" in present:
        try:
            ports = netlist_ports(present[f"{design}.v"], design)
            judge("netlist", True, f"{len(ports)} port bits")
        except ValueError as error:
            judge("netlist", False, str(error))

    lef = present.get(f"{design}.lef")
    if lef and ports is not None:
        try:
            pins = lef_pins(lef, design)
            judge("lef_ports", ports <= pins, missing(ports, pins))
        except ValueError as error:
            judge("lef_ports", False, str(error))
    else:
        judge("lef_ports", False, "no LEF or no netlist to compare")

    for corner in args.corners:
        lib = present.get(f"{design}_{corner}.lib")
        if not lib or ports is None:
            judge(f"lib_ports/{corner}", False, "no Liberty or no netlist to compare")
            judge(f"lib_corner/{corner}", False, "no Liberty")
            continue
        try:
            library, pins = liberty_cell(lib, design)
        except ValueError as error:
            judge(f"lib_ports/{corner}", False, str(error))
            judge(f"lib_corner/{corner}", False, str(error))
            continue
        judge(f"lib_ports/{corner}", ports <= pins, missing(ports, pins))
        judge(f"lib_corner/{corner}", library == f"{design}_{corner}", f"library {library}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
