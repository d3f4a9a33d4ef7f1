#!/usr/bin/env python3
"""Share of flops clocked through a clock gate in a flat ASAP7 netlist."""

import argparse
import collections
import re
import sys

from verilog_netlist import NetlistError, hierarchy_prefix, read_flat_netlist

LIMIT = 0.90
EXCLUDED = "u_pass_through"

FLOP = re.compile(r"(DFFH|DFFL|DFFASR|SDFH|SDFL|ASYNC_DFF)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_")
BUFFER = re.compile(r"(BUF|INV|CKINVDC|HB\d)\w*_ASAP7_")

# output pins of the kit's cells and of the SRAM macro
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Nets:
    """Bits joined by assigns, each set with its drivers."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first_root, second_root = self.find(first), self.find(second)
        if first_root != second_root:
            self.parent[first_root] = second_root


def build_drivers(top):
    nets = Nets()
    for left, right, _ in top.assigns:
        for left_bit, right_bit in zip(reversed(left), reversed(right)):
            nets.join(left_bit, right_bit)

    drivers = collections.defaultdict(list)
    for port, direction in top.directions.items():
        if direction in ("input", "inout"):
            for bit in top.bits_of(port):
                drivers[nets.find(bit)].append(("port", port, None))
    for bit in top.constants:
        drivers[nets.find(bit)].append(("constant", top.constants[bit], None))
    for instance in top.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[nets.find(bit)].append(("cell", instance, pin))
    return nets, drivers


def clock_source(bit, nets, drivers):
    """Follow a clock pin's net back through buffers and inverters.

    Returns (kind, name): kind is 'gate' for an ICG's GCLK, 'port' for a top
    input, 'constant', 'undriven', or 'logic' for any other driving cell.
    """
    visited = set()
    while True:
        if bit.startswith("1'b"):
            return "constant", bit
        root = nets.find(bit)
        if root in visited:
            raise NetlistError("clock path loops at %s" % bit)
        visited.add(root)
        sources = drivers.get(root, [])
        if not sources:
            return "undriven", bit
        if len(sources) > 1:
            names = [source[1].name if source[0] == "cell" else source[1] for source in sources]
            raise NetlistError("net %s has %d drivers: %s" % (bit, len(sources), ", ".join(names)))
        kind, driver, pin = sources[0]
        if kind != "cell":
            return kind, driver
        if CLOCK_GATE.match(driver.master) and pin == "GCLK":
            return "gate", driver.name
        if BUFFER.match(driver.master):
            inputs = driver.pins.get("A", [])
            if len(inputs) != 1:
                raise NetlistError("buffer %s has no single input A" % driver.name)
            bit = inputs[0]
            continue
        return "logic", "%s (%s)" % (driver.name, driver.master)


def unit_of(name):
    """Group a flop by its first hierarchy level, or by its register at the top."""
    unit = hierarchy_prefix(name)
    if unit == name.lstrip("\\"):
        return re.split(r"[\[$]", unit, maxsplit=1)[0]
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--within", help="instance of the core under a wrapper top, left off every name")
    arguments = parser.parse_args()
    within = arguments.within + "." if arguments.within else ""

    print("clock_gating: reading %s" % arguments.netlist, flush=True)
    try:
        top = read_flat_netlist(arguments.netlist)
        nets, drivers = build_drivers(top)

        # trace every flop's clock pin
        gated = 0
        excluded = 0
        ungated = collections.Counter()
        for instance in top.instances:
            if not FLOP.match(instance.master):
                continue
            name = instance.name.lstrip("\\")
            if within and name.startswith(within):
                name = name[len(within):]
            if hierarchy_prefix(name) == EXCLUDED:
                excluded += 1
                continue
            clock = instance.pins.get("CLK", [])
            if len(clock) != 1:
                raise NetlistError("flop %s has no single CLK connection" % instance.name)
            kind, source = clock_source(clock[0], nets, drivers)
            if kind == "gate":
                gated += 1
            else:
                ungated[(unit_of(name), kind, source)] += 1
    except NetlistError as error:
        print("clock_gating: FAIL, %s" % error)
        return 2

    total = gated + sum(ungated.values())
    print("clock_gating: %s: %d flops counted, %d flops under %s set aside" %
          (top.name, total, excluded, EXCLUDED))
    if total == 0:
        print("clock_gating: FAIL, no flops found")
        return 2

    # list ungated flops by unit and clock source
    for (unit, kind, source), count in sorted(ungated.items()):
        print("clock_gating: ungated %6d in %-16s clocked from %s %s" % (count, unit, kind, source))

    ratio = gated / total
    verdict = "PASS" if ratio >= LIMIT else "FAIL"
    print("clock_gating: %s, %d gated of %d flops, %d ungated, %.2f%% (at least %.0f%%)" %
          (verdict, gated, total, total - gated, 100.0 * ratio, 100.0 * LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
