#!/usr/bin/env python3
"""Check a folder of hand-off views: every view is there and not empty, the LEF has every port of
the netlist, and each corner's Liberty has every port and names its corner. A top level that places
hardened blocks also holds each block's netlist and SPEF, and its netlist and GDS must place each block
as often as given."""

import argparse
import collections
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


def connection_width(text):
    text = text.strip()
    if not text:
        return 0
    if text.startswith("{"):
        return sum(connection_width(item) for item in text.strip("{}").split(",") if item.strip())
    select = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]$", text)
    if select:
        return abs(int(select.group(1)) - int(select.group(2))) + 1
    return 1


def block_instances(path, design, block):
    text = path.read_text(errors="replace")
    module = re.search(rf"^\s*module\s+{re.escape(design)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {design}")
    instances = {}
    for name, body in re.findall(rf"^\s*{re.escape(block)}\s+(\S+)\s*\((.*?)\);", module.group(1), re.S | re.M):
        pins = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*)\)", body)
        instances[name.lstrip("\\")] = {pin: connection_width(connection) for pin, connection in pins}
    return instances


def pin_faults(instances, ports):
    widths = collections.Counter(re.sub(r"\[\d+\]$", "", bit) for bit in ports)
    faults = []
    for name, pins in sorted(instances.items()):
        for port, width in sorted(widths.items()):
            if pins.get(port, 0) != width:
                faults.append(f"{name} {port} {pins.get(port, 0)} of {width} bits")
        faults += [f"{name} {pin} is no port" for pin in sorted(set(pins) - set(widths))]
    return faults


def spef_design(path):
    with path.open(errors="replace") as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 100:
                break
    raise ValueError("no *DESIGN in the header")


def gds_block(path, design, block):
    # only a top with blocks opens its GDS, so the one-lane check runs without KLayout
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ValueError(f"top cells {' '.join(tops) or 'none'}, not {design} alone")
    cell = layout.cell(block)
    if cell is None:
        raise ValueError(f"no cell {block}")
    placements = sum(instance.size() for instance in layout.cell(design).each_inst()
                     if instance.cell_index == cell.cell_index())
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return placements, shapes, cell.child_instances()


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
    parser.add_argument("--block", action="append", default=[], metavar="NAME:COUNT",
                        help="a hardened block that the top places COUNT times")
    args = parser.parse_args()

    design = args.design
    blocks = {}
    for item in args.block:
        name, _, count = item.partition(":")
        if not count.isdigit():
            parser.error(f"--block {item}: give NAME:COUNT")
        blocks[name] = int(count)
    views = [f"{design}.gds", f"{design}.v", f"{design}.lef"]
    views += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    views += [f"{design}_{mode}.sdc" for mode in args.modes]
    for block in blocks:
        views += [f"{block}.v"] + [f"{block}_{corner}.spef" for corner in args.corners]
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

    # each block's netlist, its placements in the top's netlist and GDS, and the design of every SPEF
    for block, count in blocks.items():
        block_ports = None
        if f"{block}.v" in present:
            try:
                block_ports = netlist_ports(present[f"{block}.v"], block)
                judge(f"netlist/{block}", True, f"{len(block_ports)} port bits")
            except ValueError as error:
                judge(f"netlist/{block}", False, str(error))
        else:
            judge(f"netlist/{block}", False, "no netlist")

        if f"{design}.v" in present:
            try:
                instances = block_instances(present[f"{design}.v"], design, block)
                judge(f"instances/{block}", len(instances) == count,
                      f"{len(instances)} of {count} in {design}: {' '.join(sorted(instances)) or 'none'}")
                if block_ports is None or not instances:
                    judge(f"instance_pins/{block}", False, "no netlist of the block or no instance to compare")
                else:
                    faults = pin_faults(instances, block_ports)
                    detail = "; ".join(faults[:6]) + (" ..." if len(faults) > 6 else "")
                    judge(f"instance_pins/{block}", not faults,
                          detail or f"every port at its width on {len(instances)} instances")
            except ValueError as error:
                judge(f"instances/{block}", False, str(error))
                judge(f"instance_pins/{block}", False, str(error))
        else:
            judge(f"instances/{block}", False, "no netlist of the top")
            judge(f"instance_pins/{block}", False, "no netlist of the top")

        if f"{design}.gds" in present:
            try:
                placements, shapes, cells = gds_block(present[f"{design}.gds"], design, block)
                judge(f"gds/{block}", placements == count and shapes > 0 and cells > 0,
                      f"{design} places {block} {placements} of {count} times, and {block} holds {shapes} shapes "
                      f"and {cells} cell placements")
            except (ValueError, RuntimeError, ImportError) as error:
                judge(f"gds/{block}", False, str(error))
        else:
            judge(f"gds/{block}", False, "no GDS")

    if blocks:
        for name in [design, *blocks]:
            for corner in args.corners:
                view = f"{name}_{corner}.spef"
                if view not in present:
                    judge(f"spef_design/{name}_{corner}", False, "no SPEF")
                    continue
                try:
                    found = spef_design(present[view])
                    judge(f"spef_design/{name}_{corner}", found == name, f"design {found}")
                except ValueError as error:
                    judge(f"spef_design/{name}_{corner}", False, str(error))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
