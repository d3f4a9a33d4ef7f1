#!/usr/bin/env python3
"""Hold buffers of a final layout, counted by where they sit."""

import argparse
import collections
import glob
import os
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
CATEGORIES = ("pass-through inputs", "scan links", "between registers", "other")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_directions(paths):
    """Output pins of every master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def read_netlist(path, outputs):
    """Instances, net drivers and net loads of a flat netlist."""
    masters = {}
    drivers = {}
    loads = collections.defaultdict(list)
    ports = {}
    statement = []
    with open(path) as lines:
        for line in lines:
            declaration = DECLARATION.match(line)
            if declaration:
                direction, high, low, name = declaration.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                    range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    ports[bit] = direction
                    if direction == "input":
                        drivers[bit] = ("port", bit)
                    else:
                        loads[bit].append(("port", bit))
                continue
            if not statement and not re.match(r"^\s*[A-Za-z]\w*_ASAP7_\w+\s|^\s*fakeram\w*\s", line):
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            match = INSTANCE.match("".join(statement))
            statement = []
            if not match:
                continue
            master, name, body = match.groups()
            name = clean(name)
            masters[name] = master
            connections = CONNECTION.findall(body + " ")
            for bus, nets in BUS_CONNECTION.findall(body + " "):
                nets = re.findall(r"\\\S+\s|[^,\s]+", nets + " ")
                connections += [(f"{bus}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            for pin, net in connections:
                net = clean(net)
                if pin in outputs.get(master, ()):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return masters, drivers, loads, ports


def read_def(path):
    """Placed master and location of every component, in microns."""
    placed = {}
    dbu = 1000
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                point = (int(location.group(1)) / dbu, int(location.group(2)) / dbu) if location else None
                placed[words[1].replace("\\", "")] = (words[2], point)
    return placed


class Netlist:
    def __init__(self, masters, drivers, loads, outputs):
        self.masters = masters
        self.drivers = drivers
        self.loads = loads
        self.outputs = outputs
        self.pins = collections.defaultdict(dict)
        for net, (name, pin) in drivers.items():
            if name != "port":
                self.pins[name][pin] = net
        for net, entries in loads.items():
            for name, pin in entries:
                if name != "port":
                    self.pins[name][pin] = net

    def is_buffer(self, name):
        return name != "port" and bool(BUFFER_MASTER.match(self.masters.get(name, "")))

    def input_net(self, name):
        master = self.masters[name]
        return next((net for pin, net in self.pins[name].items() if pin not in self.outputs.get(master, ())), None)

    def output_net(self, name):
        master = self.masters[name]
        return next((net for pin, net in self.pins[name].items() if pin in self.outputs.get(master, ())), None)

    def source(self, name):
        """First driver behind a chain of buffers and inverters."""
        seen = {name}
        current = name
        while True:
            net = self.input_net(current)
            if net is None or net not in self.drivers:
                return ("undriven", net or "")
            driver, pin = self.drivers[net]
            if driver == "port" or not self.is_buffer(driver) or driver in seen:
                return (driver, pin)
            seen.add(driver)
            current = driver

    def sinks(self, name):
        """Loads ahead of a chain of buffers and inverters."""
        found = []
        waiting = [name]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            net = self.output_net(current)
            for load, pin in self.loads.get(net, []):
                if self.is_buffer(load):
                    waiting.append(load)
                else:
                    found.append((load, pin))
        return found


def kind_of(netlist, name, pin):
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = netlist.masters.get(name, "")
    if master.startswith("fakeram"):
        return "SRAM"
    if master.startswith("ICG"):
        return "clock gate"
    if SEQUENTIAL_MASTER.match(master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_final.def")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files, by default the kit's")
    parser.add_argument("--earlier", nargs="*", default=[], help="DEF files of earlier stages, to date each buffer")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef or sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(platform, "fakeram_256x128.lef")]
    print(f"hold_buffers: reading {len(lefs)} LEF files", flush=True)
    outputs = read_directions(lefs)
    if not outputs:
        print("hold_buffers: FAIL, no cell views")
        return 2
    print(f"hold_buffers: reading {arguments.netlist}", flush=True)
    masters, drivers, loads, ports = read_netlist(arguments.netlist, outputs)
    netlist = Netlist(masters, drivers, loads, outputs)
    holds = sorted(name for name in masters if HOLD_NAME.match(name))
    print(f"hold_buffers: {len(masters)} instances, {len(holds)} named hold*", flush=True)
    if not holds:
        print("hold_buffers: FAIL, no hold buffers")
        return 2
    print(f"hold_buffers: reading {arguments.def_path}", flush=True)
    placed = read_def(arguments.def_path)

    # Sort each buffer by its source and its loads
    census = collections.OrderedDict((category, collections.Counter()) for category in CATEGORIES)
    where = collections.defaultdict(list)
    pt_in_chains = collections.Counter()
    for name in holds:
        source_name, source_pin = netlist.source(name)
        sinks = netlist.sinks(name)
        source_kind = kind_of(netlist, source_name, source_pin) if source_name != "undriven" else "undriven"
        sink_kinds = sorted({kind_of(netlist, load, pin) + (" SI" if pin == "SI" else "") for load, pin in sinks})
        if source_name == "port" and source_pin.startswith("pt_in_"):
            category = "pass-through inputs"
            pt_in_chains[source_pin] += 1
        elif any(pin == "SI" for _, pin in sinks):
            category = "scan links"
        elif source_kind in ("register", "SRAM", "logic") and sinks and \
                not any(kind.startswith("port") for kind in sink_kinds):
            category = "between registers"
        else:
            category = "other"
        census[category][f"{source_kind} to {', '.join(sink_kinds) or 'nothing'}"] += 1
        where[category].append(name)

    # Check the buffers against the layout
    unplaced = [name for name in holds if name not in placed or placed[name][1] is None]
    differ = [name for name in holds if name in placed and placed[name][0] != masters[name]]
    print(f"hold_buffers: {len(holds) - len(unplaced)} of {len(holds)} placed in the DEF, "
          f"{len(differ)} with another master", flush=True)

    print("hold_buffers: category               buffers  share   area um2")
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    for category, kinds in census.items():
        count = sum(kinds.values())
        area = sum(sizes.get(masters[name], 0.0) for name in where[category])
        print(f"hold_buffers: {category:<22} {count:7d}  {100.0 * count / len(holds):5.1f}%  {area:8.1f}")
        for kind, number in kinds.most_common():
            print(f"hold_buffers:   {number:7d}  {kind}")
    # Date each buffer by the first earlier layout that holds it
    stages = []
    for path in arguments.earlier:
        print(f"hold_buffers: reading {path}", flush=True)
        stages.append((os.path.basename(path), set(read_def(path))))
    for category in CATEGORIES:
        left = set(where[category])
        counts = []
        for stage, names in stages:
            present = left & names
            counts.append(f"{stage} {len(present)}")
            left -= present
        if stages:
            print(f"hold_buffers: {category} first seen in " + ", ".join(counts) + f", later {len(left)}")
    masters_used = collections.Counter(masters[name] for name in holds)
    print("hold_buffers: masters " + ", ".join(f"{master} {count}" for master, count in masters_used.most_common()))

    # Chains on the pass-through inputs
    if pt_in_chains:
        lengths = collections.Counter(pt_in_chains.values())
        bits = len([port for port in ports if port.startswith("pt_in_")])
        print(f"hold_buffers: pt_in bits with hold buffers {len(pt_in_chains)} of {bits}, buffers per bit " +
              ", ".join(f"{length}: {count} bits" for length, count in sorted(lengths.items())))
        points = [placed[name][1] for name in where["pass-through inputs"] if name in placed and placed[name][1]]
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            print(f"hold_buffers: pt_in buffers placed at x {min(xs):.1f} to {max(xs):.1f} um, "
                  f"y {min(ys):.1f} to {max(ys):.1f} um")
    if unplaced or differ:
        print(f"hold_buffers: FAIL, {len(unplaced)} hold buffers missing from {arguments.def_path} "
              f"and {len(differ)} with another master there")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
