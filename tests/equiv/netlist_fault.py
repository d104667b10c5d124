#!/usr/bin/env python3
"""Writes a copy of a structural netlist with faults: a cell of another function, or two nets swapped at a pin."""
import argparse
import re
import sys


def statement(text, cell, instance=None):
    name = re.escape(instance) if instance else r"\S+"
    found = re.search(r"^[ \t]*%s[ \t]+(%s)\s*\([^;]*;" % (re.escape(cell), name), text, re.M)
    if not found:
        sys.exit("no instance %s of %s" % (instance or "", cell))
    return found


def retype(text, old, new):
    found = statement(text, old)
    start = found.start() + found.group(0).index(old)
    print("%s: %s made %s" % (found.group(1), old, new))
    return text[:start] + new + text[start + len(old):]


def swap(text, cell, instance, pin):
    found = statement(text, cell, instance)
    connection = re.search(r"\.%s\s*\(\s*\{([^{}]*)\}\s*\)" % re.escape(pin), found.group(0))
    if not connection:
        sys.exit("%s has no bus at pin %s" % (instance, pin))
    nets = list(re.finditer(r"[^,\s]+", connection.group(1)))[-2:]
    if len(nets) < 2 or nets[0].group(0) == nets[1].group(0):
        sys.exit("%s.%s has no two nets to swap" % (instance, pin))
    first, second = nets[0].group(0), nets[1].group(0)
    print("%s.%s: %s and %s swapped" % (instance, pin, first, second))
    base = found.start() + connection.start(1)
    return (text[:base + nets[0].start()] + second + text[base + nets[0].end():base + nets[1].start()] + first
            + text[base + nets[1].end():])


def complement_driver(text, cell, instance, pin):
    found = statement(text, cell, instance)
    connection = re.search(r"\.%s\s*\(\s*\{?([^)]*)\)" % re.escape(pin), found.group(0))
    if not connection:
        sys.exit("%s has no net at pin %s" % (instance, pin))
    driver = None
    for net in re.findall(r"[^,\s{}]+", connection.group(1)):
        driver = re.search(r"^[ \t]*((INV|BUF)x\w+_ASAP7_75t_(\w+))[ \t]+(\S+)\s*\([^;]*\.Y\(\s*%s\s*\)"
                           % re.escape(net), text, re.M)
        if driver:
            break
    if not driver:
        sys.exit("no net at %s.%s is driven by an inverter or a buffer" % (instance, pin))
    new = ("BUFx2_ASAP7_75t_" if driver.group(2) == "INV" else "INVx2_ASAP7_75t_") + driver.group(3)
    print("%s, driving %s.%s: %s made %s" % (driver.group(4), instance, pin, driver.group(1), new))
    return text[:driver.start(1)] + new + text[driver.end(1):]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("-o", "--out", required=True)
parser.add_argument("--retype", nargs=2, metavar=("CELL", "NEW_CELL"),
                    help="the first instance of CELL becomes NEW_CELL, which must have the same pins")
parser.add_argument("--complement-driver", nargs=3, metavar=("CELL", "INSTANCE", "PIN"),
                    help="the inverter or buffer that drives the first such net at PIN of INSTANCE becomes the other")
parser.add_argument("--swap", nargs=3, metavar=("CELL", "INSTANCE", "PIN"),
                    help="the nets of the two lowest bits of the bus at PIN of INSTANCE trade places")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()
if args.retype:
    text = retype(text, *args.retype)
if args.complement_driver:
    text = complement_driver(text, *args.complement_driver)
if args.swap:
    text = swap(text, *args.swap)
with open(args.out, "w") as copy:
    copy.write(text)
