#!/usr/bin/env python3
"""Hand-off views of Eldfell-CE against the final layout."""

import argparse
import json
import os
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
CLOCK_TRANSITION_PS = 20.0
DATA_TRANSITION_PS = 20.0
LOAD_FF = 5.0
CLOCKED = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge")
THROUGH = ("combinational", "combinational_rise", "combinational_fall")
AREA_TOLERANCE_UM2 = 0.001
SLACK_TOLERANCE_PS = 5.0
LATENCY_TOLERANCE_PS = 10.0
INSERTION_SHARE = 0.08


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"{'PASS' if condition else 'FAIL'} {text}", flush=True)
        if not condition:
            self.failures += 1
        return condition


def base_name(port):
    return port.split("[")[0]


def read_def(path):
    """Die and ports of a DEF, read up to the end of its pins."""
    design = {"ports": {}, "latches": set()}
    port = None
    in_pins = False
    in_components = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-" and len(words) > 2 and words[2].startswith("DLL"):
                design["latches"].add(words[1].replace("\\", ""))
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                port = {"direction": "", "use": "SIGNAL", "layers": set(), "shapes": set(), "pending": []}
                design["ports"][words[1]] = port
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        port[key.lower()] = words[words.index(key) + 1]
            elif in_pins and port is not None and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                port["layers"].add(layer)
                corners = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                port["pending"].append((layer, corners[:4]))
            if in_pins and port is not None and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                for layer, (left, bottom, right, top) in port.pop("pending"):
                    if orientation != "N":
                        port["shapes"].add((layer, orientation))
                        continue
                    port["shapes"].add((layer, round((x + left) / design["dbu"], 3), round((y + bottom) / design["dbu"], 3),
                                        round((x + right) / design["dbu"], 3), round((y + top) / design["dbu"], 3)))
                port["pending"] = []
    return design


def read_lef(path):
    """Macro, pins and obstructions of an abstract LEF."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "layers": set(), "shapes": set()}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, [])
                elif pin is not None:
                    pin["layers"].add(layer)
            elif words[0] == "RECT" and in_obstructions:
                macro["obstructions"][layer].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "RECT" and pin is not None:
                pin["shapes"].add((layer, *(round(float(word), 3) for word in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words == ["END"] and in_obstructions:
                in_obstructions = False
    return macro


def read_verilog_ports(path, top):
    """Bit-level ports of the top module of a netlist."""
    ports = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|[A-Za-z_\\]\S*\s+\S+\s*\()", line):
                break
    return ports


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = tokenize(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            values = []
            while tokens[position] not in (";", "}"):
                values.append(unquote(tokens[position]))
                position += 1
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = " ".join(values)
            return
        if tokens[position] != "(":
            raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(arguments)

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, index + 1, (point - low) / (high - low)
    return 0, 0, 0.0


def table_value(table, templates, points):
    """Value of a table at the given point of each of its variables."""
    template = templates.get(table.arguments[0] if table.arguments else "scalar", {})
    rows = [numbers(" ".join(row)) for row in table.attributes.get("values", [])]
    values = [value for row in rows for value in row]
    if len(values) == 1:
        return values[0]
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index in (1, 2):
        given = table.attributes.get(f"index_{index}") or template.get(f"index_{index}")
        if given:
            axes.append(numbers(" ".join(given[0])) if isinstance(given, list) else numbers(given))
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], values, points[variables[0]])
        return values[low] + (values[high] - values[low]) * share
    row_low, row_high, row_share = interpolate(axes[0], None, points[variables[0]])
    column_low, column_high, column_share = interpolate(axes[1], None, points[variables[1]])
    width = len(axes[1])

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + (at(row_low, column_high) - at(row_low, column_low)) * column_share
    high = at(row_high, column_low) + (at(row_high, column_high) - at(row_high, column_low)) * column_share
    return low + (high - low) * row_share


def read_model(path):
    """Cell, pins and arcs of a timing model."""
    root = parse_liberty(open(path).read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        entry = dict(template.attributes)
        for index in (1, 2):
            if f"index_{index}" in entry:
                entry[f"index_{index}"] = " ".join(entry[f"index_{index}"][0])
        templates[template.arguments[0]] = entry
    points = {
        "related_pin_transition": CLOCK_TRANSITION_PS,
        "input_net_transition": CLOCK_TRANSITION_PS,
        "constrained_pin_transition": DATA_TRANSITION_PS,
        "total_output_net_capacitance": LOAD_FF,
    }
    model = {"library": library.arguments[0], "attributes": library.attributes, "cells": {}}
    for cell in library.find("cell"):
        pins = {}
        found = list(cell.find("pin"))
        for bus in cell.find("bus"):
            found.extend(bus.find("pin"))
        for pin in found:
            entry = {
                "direction": pin.attributes.get("direction", "").upper(),
                "clock": pin.attributes.get("clock") == "true",
                "arcs": [],
            }
            for timing in pin.find("timing"):
                arc = {
                    "related": timing.attributes.get("related_pin", ""),
                    "type": timing.attributes.get("timing_type", "combinational"),
                    "early": "sdf_cond" in timing.attributes,
                    "values": [],
                    "cell_rise": [],
                    "cell_fall": [],
                }
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        arc["values"].append(table_value(table, templates, points))
                    if table.kind in ("cell_rise", "cell_fall"):
                        arc[table.kind].append(table_value(table, templates, points))
                entry["arcs"].append(arc)
            pins[pin.arguments[0]] = entry
        model["cells"][cell.arguments[0]] = {"area": float(cell.attributes.get("area", "0")), "pins": pins}
    return model


def arc_figure(arcs, types, early=None, key="values"):
    values = [value for arc in arcs if arc["type"] in types and (early is None or arc["early"] == early)
              for value in arc[key]]
    return values


def read_signoff_timing(path):
    """Ports, register latencies and worst slacks of one of sign-off's timing runs, in ps."""
    ports = {}
    sinks = {}
    worst = {}
    with open(path) as lines:
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                ports[words[1]] = words[2].upper()
            elif words[0] == "sink":
                sinks.setdefault(words[1], []).append((words[2].replace("\\", ""), float(words[3]) * 1000.0))
            elif words[0] == "worst":
                worst[words[1]] = float(words[2]) * 1000.0
    if not ports or not sinks or set(worst) != {"max", "min"}:
        raise ValueError(f"{path} has no ports, register latencies or worst slacks")
    return ports, sinks, worst


def spread(sinks):
    values = [value for _, value in sinks]
    return min(values), sum(values) / len(values), max(values)


def compare_signoff(check, arguments, die_size, macro, signals, areas, insertion, readback, latches):
    folder = arguments.signoff
    typical = next((corner for corner in arguments.corners if corner.lower() in ("tt", "typical")), None)
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        width, height, area = (float(figures[key]) for key in ("die_width_um", "die_height_um", "die_area_um2"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        check.expect(False, f"signoff: {folder}/report.json cannot be read ({error})")
        return
    check.expect(report.get("top") == arguments.top, f"signoff: {folder} is a run of {report.get('top')}, "
                 f"verdict {report.get('verdict')}")

    # Outline
    size = macro["size"] or (float("nan"), float("nan"))
    check.expect(abs(width - die_size[0]) < 0.0005 and abs(height - die_size[1]) < 0.0005
                 and abs(width - size[0]) < 0.0005 and abs(height - size[1]) < 0.0005,
                 f"signoff: die {width:.3f} x {height:.3f} um, lef {size[0]:.3f} x {size[1]:.3f} um")
    wrong = {corner: value for corner, value in areas.items() if abs(value - area) > AREA_TOLERANCE_UM2}
    check.expect(len(areas) == len(arguments.corners) and not wrong,
                 f"signoff: die area {area:.3f} um2, lib areas "
                 + ", ".join(f"{corner} {value:.3f}" for corner, value in sorted(areas.items())))

    # Timing runs of each mode and corner
    runs = {}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(folder, "timing", mode, corner.upper(), "sta.tsv")
            try:
                runs[(mode, corner)] = read_signoff_timing(path)
            except (OSError, ValueError, IndexError) as error:
                check.expect(False, f"signoff: {mode} {corner} timing cannot be read ({error})")
    if typical is None:
        check.expect(False, "signoff: no typical corner among " + " ".join(arguments.corners))
        return

    # Pins as sign-off's timing of the main mode saw them
    main = (arguments.modes[0], typical)
    if main in runs:
        ports = runs[main][0]
        differ = sorted(name for name in set(ports) | set(signals)
                        if ports.get(name) != signals.get(name, {}).get("direction"))
        check.expect(not differ and len(macro["pins"]) - len(SUPPLIES) == len(ports),
                     f"signoff: {len(ports)} signal ports against {len(macro['pins']) - len(SUPPLIES)} signal pins "
                     f"in the lef, {len(differ)} differ {differ[:5]}")

    # Flat timing of the hand-off views at the typical corner
    for mode in arguments.modes:
        line = next((line for line in readback if line.startswith(f"readback: {mode} setup ")), "")
        match = re.search(r"setup (\S+) hold (\S+)", line)
        try:
            setup = float(figures[f"setup_slack_{mode}_{typical.upper()}_ns"]) * 1000.0
            hold = float(figures[f"hold_slack_{mode}_{typical.upper()}_ns"]) * 1000.0
        except (KeyError, TypeError, ValueError):
            check.expect(False, f"signoff: no {mode} {typical} slack in report.json")
            continue
        if not match:
            check.expect(False, f"signoff: no {mode} slack in the read-back")
            continue
        views = (float(match.group(1)), float(match.group(2)))
        check.expect(abs(views[0] - setup) <= SLACK_TOLERANCE_PS and abs(views[1] - hold) <= SLACK_TOLERANCE_PS,
                     f"signoff: {mode} {typical} worst setup {views[0]:.1f} ps against {setup:.1f}, "
                     f"hold {views[1]:.1f} ps against {hold:.1f}, within {SLACK_TOLERANCE_PS:.0f} ps")

        # Register latency of each clock, measured alike
        if (mode, typical) not in runs:
            continue
        sinks = runs[(mode, typical)][1]
        for clock in sorted(sinks):
            line = next((line for line in readback if line.startswith(f"readback: {mode} clock {clock} ")), "")
            match = re.search(r"registers (\d+) latency (\S+) (\S+) (\S+)", line)
            low, mean, high = spread(sinks[clock])
            if not match:
                check.expect(False, f"signoff: no {mode} latency of {clock} in the read-back")
                continue
            count, *views = int(match.group(1)), *(float(value) for value in match.groups()[1:])
            check.expect(count == len(sinks[clock]) and all(abs(view - value) <= LATENCY_TOLERANCE_PS
                                                             for view, value in zip(views, (low, mean, high))),
                         f"signoff: {mode} {typical} {clock} latency at {count} registers {views[0]:.1f} "
                         f"{views[1]:.1f} {views[2]:.1f} ps, sign-off {len(sinks[clock])} at {low:.1f} {mean:.1f} "
                         f"{high:.1f}, within {LATENCY_TOLERANCE_PS:.0f} ps")

    # Insertion of each model against the registers' latency at its corner
    # Sign-off times each register at its active edge, which for the
    # low-transparent lockup latches is the falling one, so each edge's sinks
    # meet the model's tables of that edge.
    for corner in arguments.corners:
        if (arguments.modes[0], corner) not in runs:
            continue
        sinks = runs[(arguments.modes[0], corner)][1]
        for clock in sorted(sinks):
            for edge in ("rise", "fall"):
                chosen = [(pin, value) for pin, value in sinks[clock]
                          if (pin.rsplit("/", 1)[0] in latches) == (edge == "fall")]
                if not chosen:
                    continue
                low, mean, high = spread(chosen)
                early, late = insertion.get((corner, clock, edge), (float("nan"), float("nan")))
                check.expect(early <= low + LATENCY_TOLERANCE_PS and early <= mean <= late
                             and abs(late - high) <= INSERTION_SHARE * high,
                             f"signoff: lib {corner} {clock} {edge} insertion {early:.1f} to {late:.1f} ps, "
                             f"sign-off {len(chosen)} {'latches' if edge == 'fall' else 'registers'} "
                             f"{low:.1f} to {high:.1f} ps, mean {mean:.1f}")


def read_readback(paths):
    lines = []
    for path in paths:
        if not os.path.exists(path):
            continue
        lines.extend(line.strip() for line in open(path) if line.startswith("readback: "))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="from the slowest to the fastest")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--readback", nargs="+", required=True, help="logs of the OpenROAD read-back, one a mode")
    parser.add_argument("--setup-only", nargs="*", default=[], help="inputs whose hold checks the constraints cut")
    parser.add_argument("--unused", nargs="*", default=[], help="inputs that reach no register")
    parser.add_argument("--signoff", help="folder of a whole sign-off run of the same layout")
    arguments = parser.parse_args()
    check = Checker()
    top = arguments.top
    views = arguments.views

    # Final layout
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    die = design["die"]
    die_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    ports = design["ports"]
    signals = {name: port for name, port in ports.items() if name not in SUPPLIES}
    print(f"check: {arguments.def_path} has a die of {die_size[0]:.3f} x {die_size[1]:.3f} um and "
          f"{len(ports)} pins, {len(signals)} of them signals", flush=True)

    # Abstract
    macro = read_lef(os.path.join(views, f"{top}.lef"))
    check.expect(macro["name"] == top, f"lef: macro {macro['name']}")
    size = macro["size"] or (0.0, 0.0)
    check.expect(abs(size[0] - die_size[0]) < 0.0005 and abs(size[1] - die_size[1]) < 0.0005,
                 f"lef: size {size[0]:.3f} x {size[1]:.3f} um, die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    check.expect(len(macro["pins"]) == len(ports),
                 f"lef: {len(macro['pins'])} pins, the DEF has {len(ports)}")
    missing = sorted(set(ports) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(ports))
    check.expect(not missing and not extra, f"lef: pin names, {len(missing)} missing {missing[:5]}, "
                 f"{len(extra)} extra {extra[:5]}")
    wrong = [name for name, port in signals.items() if name in macro["pins"] and (
        macro["pins"][name]["layers"] != port["layers"] or macro["pins"][name]["direction"] != port["direction"])]
    check.expect(not wrong, f"lef: signal pins on the DEF's layers and directions, {len(wrong)} differ {wrong[:5]}")
    moved = sorted(name for name, port in signals.items() if name in macro["pins"] and
                   macro["pins"][name]["shapes"] != port["shapes"])
    check.expect(not moved, f"lef: signal pin shapes where the DEF places them, {len(moved)} differ "
                 + " ".join(f"{name} {sorted(macro['pins'][name]['shapes'])} against {sorted(signals[name]['shapes'])}"
                            for name in moved[:3]))
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name, {"use": "", "layers": set()})
        check.expect(pin["use"] == use and pin["layers"] == SUPPLY_LAYERS,
                     f"lef: {name} is {pin['use'] or 'missing'} on {' '.join(sorted(pin['layers'])) or 'no layer'}")
    whole = (0.0, 0.0, round(die_size[0], 3), round(die_size[1], 3))
    closed = [layer for layer in CLOSED_LAYERS if whole in macro["obstructions"].get(layer, [])]
    check.expect(closed == CLOSED_LAYERS and set(macro["obstructions"]) == set(CLOSED_LAYERS),
                 f"lef: obstructions over the whole die on {' '.join(sorted(macro['obstructions']))}")
    layer_counts = {}
    for name, port in signals.items():
        for layer in port["layers"]:
            key = (layer, port["direction"])
            layer_counts[key] = layer_counts.get(key, 0) + 1
    for (layer, direction), count in sorted(layer_counts.items()):
        print(f"figure: lef {count} {direction.lower()} pins on {layer}")

    # Netlist
    netlist_ports = read_verilog_ports(os.path.join(views, f"{top}.v"), top)
    differ = sorted(name for name in set(netlist_ports) | set(signals)
                    if netlist_ports.get(name) != signals.get(name, {}).get("direction"))
    check.expect(not differ, f"netlist: {len(netlist_ports)} ports against {len(signals)} signal pins, "
                 f"{len(differ)} differ {differ[:5]}")

    # Timing models
    clocks = set()
    figures = {}
    latest = {}
    areas = {}
    insertion = {}
    for corner in arguments.corners:
        path = os.path.join(views, f"{top}_{corner}.lib")
        try:
            model = read_model(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            check.expect(False, f"lib {corner}: {path} cannot be read ({error})")
            continue
        check.expect(model["library"] == f"{top}_{corner}" and list(model["cells"]) == [top],
                     f"lib {corner}: library {model['library']} with cells {' '.join(model['cells'])}")
        cell = model["cells"].get(top, {"area": 0.0, "pins": {}})
        print(f"figure: lib {corner} at {model['attributes'].get('nom_voltage')} V and "
              f"{model['attributes'].get('nom_temperature')} C, area {cell['area']:.1f} um2", flush=True)
        pins = cell["pins"]
        differ = sorted(name for name in set(pins) | set(signals)
                        if pins.get(name, {}).get("direction") != signals.get(name, {}).get("direction", "").upper())
        check.expect(not differ, f"lib {corner}: {len(pins)} pins against {len(signals)} signal pins, "
                     f"{len(differ)} differ {differ[:5]}")
        corner_clocks = {name for name, pin in pins.items() if pin["clock"]}
        clocks |= corner_clocks
        unused = [name for name in arguments.unused if name in pins and not pins[name]["arcs"]]
        check.expect(len(unused) == len(arguments.unused),
                     f"lib {corner}: {len(unused)} of {len(arguments.unused)} unused inputs without arcs")
        inputs = [name for name, pin in pins.items() if pin["direction"] == "INPUT" and not pin["clock"]
                  and name not in arguments.unused]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        no_setup = [name for name in inputs if not arc_figure(pins[name]["arcs"], ("setup_rising", "setup_falling"))]
        no_hold = [name for name in inputs if name not in arguments.setup_only
                   and not arc_figure(pins[name]["arcs"], ("hold_rising", "hold_falling"))]
        no_output = [name for name in outputs if not arc_figure(pins[name]["arcs"], ("rising_edge", "falling_edge"))]
        latest[corner] = max([value for name in outputs for value in arc_figure(
            pins[name]["arcs"], ("rising_edge", "falling_edge"), early=False)] or [float("nan")])
        check.expect(not no_setup, f"lib {corner}: setup checks on {len(inputs) - len(no_setup)} of "
                     f"{len(inputs)} used data inputs, missing {no_setup[:5]}")
        check.expect(not no_hold, f"lib {corner}: hold checks on {len(inputs) - len(no_hold)} of "
                     f"{len(inputs)} used data inputs ({len(arguments.setup_only)} cut by the constraints), "
                     f"missing {no_hold[:5]}")
        check.expect(not no_output, f"lib {corner}: clock-to-output arcs on {len(outputs) - len(no_output)} of "
                     f"{len(outputs)} outputs, missing {no_output[:5]}")
        areas[corner] = cell["area"]
        for name in sorted(corner_clocks):
            arcs = pins[name]["arcs"]
            latency = arc_figure(arcs, ("max_clock_tree_path",))
            period = arc_figure(arcs, ("minimum_period",))
            early = arc_figure(arcs, ("min_clock_tree_path",))
            for edge in ("rise", "fall"):
                edge_early = arc_figure(arcs, ("min_clock_tree_path",), key=f"cell_{edge}")
                edge_late = arc_figure(arcs, ("max_clock_tree_path",), key=f"cell_{edge}")
                if edge_early and edge_late:
                    insertion[(corner, name, edge)] = (min(edge_early), max(edge_late))
            print(f"figure: lib {corner} clock {name} insertion {min(early or [0]):.1f} to {max(latency or [0]):.1f} ps, "
                  f"minimum period {max(period or [0]):.1f} ps", flush=True)

        # Figures by port group
        for name, pin in pins.items():
            group = base_name(name)
            entry = figures.setdefault((group, corner), {
                "direction": pin["direction"], "clock": set(), "through": set(), "setup": [], "hold": [],
                "late": [], "early": [], "through_late": [], "through_early": []})
            entry["clock"].update(arc["related"] for arc in pin["arcs"] if arc["type"] in CLOCKED)
            entry["through"].update(base_name(arc["related"]) for arc in pin["arcs"] if arc["type"] in THROUGH)
            entry["setup"] += arc_figure(pin["arcs"], ("setup_rising", "setup_falling"))
            entry["hold"] += arc_figure(pin["arcs"], ("hold_rising", "hold_falling"))
            entry["late"] += arc_figure(pin["arcs"], ("rising_edge", "falling_edge"), early=False)
            entry["early"] += arc_figure(pin["arcs"], ("rising_edge", "falling_edge"), early=True)
            entry["through_late"] += arc_figure(pin["arcs"], THROUGH, early=False)
            entry["through_early"] += arc_figure(pin["arcs"], THROUGH, early=True)

    print(f"figure: at {CLOCK_TRANSITION_PS:.0f} ps clock and data transition and {LOAD_FF:.0f} fF load, in ps", flush=True)
    for (group, corner), entry in sorted(figures.items()):
        if entry["direction"] == "INPUT" and (entry["setup"] or entry["hold"]):
            hold = f"{max(entry['hold']):.1f}" if entry["hold"] else "none"
            print(f"figure: lib {corner} {group} in, {' '.join(sorted(entry['clock']))}, "
                  f"setup {max(entry['setup'] or [float('nan')]):.1f}, hold {hold}")
        elif entry["direction"] == "OUTPUT":
            print(f"figure: lib {corner} {group} out, {' '.join(sorted(entry['clock']))}, "
                  f"clock to output {min(entry['early'] or entry['late'] or [float('nan')]):.1f} to "
                  f"{max(entry['late'] or [float('nan')]):.1f}")
            if entry["through"]:
                print(f"figure: lib {corner} {group} out, from {' '.join(sorted(entry['through']))}, "
                      f"through {min(entry['through_early'] or entry['through_late']):.1f} to "
                      f"{max(entry['through_late']):.1f}")
    check.expect(clocks == {"clk", "apb_clk"}, f"lib: clock pins {' '.join(sorted(clocks)) or 'none'}")

    # A model written with a slower corner loaded takes that corner's clock-to-output
    order = [latest.get(corner, float("nan")) for corner in arguments.corners]
    check.expect(all(slower > faster for slower, faster in zip(order, order[1:])),
                 "lib: latest clock to output falls from corner to corner, "
                 + ", ".join(f"{corner} {value:.1f} ps" for corner, value in zip(arguments.corners, order)))

    # Read-back in OpenROAD
    readback = read_readback(arguments.readback)
    for mode, path in zip(arguments.modes, arguments.readback):
        lines = [line for line in read_readback([path])]
        netlist = next((line for line in lines if line.startswith("readback: netlist ")), "")
        match = re.search(r"with (\d+) instances and (\d+) ports", netlist)
        check.expect(bool(match) and int(match.group(2)) == len(signals),
                     f"readback {mode}: netlist links with {match.group(1) if match else '?'} instances and "
                     f"{match.group(2) if match else '?'} ports")
        faults = next((line for line in lines if line.startswith(f"readback: {mode} constraints with ")), "")
        match = re.search(r"with (\d+) faults", faults)
        check.expect(bool(match) and match.group(1) == "0",
                     f"readback {mode}: {top}_{mode}.sdc read with {match.group(1) if match else 'unread'} faults")
        annotation = next((line for line in lines if line.startswith(f"readback: {mode} unannotated drivers ")), "")
        match = re.search(r"drivers (\S+), with a load (\d+)", annotation)
        check.expect(bool(match) and match.group(2) == "0",
                     f"readback {mode}: {match.group(2) if match else 'unread'} loaded drivers without parasitics "
                     f"({match.group(1) if match else 'unread'} in all)")
        slack = next((line for line in lines if line.startswith(f"readback: {mode} setup ")), "")
        match = re.search(r"setup (\S+) hold (\S+)", slack)
        if check.expect(bool(match), f"readback {mode}: flat timing at the typical corner"):
            print(f"figure: flat {mode} tt worst setup slack {match.group(1)} ps, hold {match.group(2)} ps")
        lef = next((line for line in lines if line.startswith("readback: lef ")), "")
        match = re.search(r"(\S+) x (\S+) with (\d+) pins", lef)
        check.expect(bool(match) and abs(float(match.group(1)) - die_size[0]) < 0.0005
                     and abs(float(match.group(2)) - die_size[1]) < 0.0005 and int(match.group(3)) == len(ports),
                     f"readback {mode}: lef read as {match.group(1) if match else '?'} x "
                     f"{match.group(2) if match else '?'} um with {match.group(3) if match else '?'} pins")
        for corner in arguments.corners:
            line = next((line for line in lines if line.startswith(f"readback: lib {corner} ")), "")
            match = re.search(r"with (\d+) pins", line)
            check.expect(bool(match) and int(match.group(1)) == len(signals),
                         f"readback {mode}: lib {corner} read with {match.group(1) if match else 'no'} pins")
    if not readback:
        check.expect(False, "readback: no log")

    # GDS
    try:
        import klayout.db as db
    except ImportError:
        check.expect(False, "gds: no klayout module to read it")
    else:
        layout = db.Layout()
        layout.read(os.path.join(views, f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else db.DBox()
        check.expect(tops == [top], f"gds: top cells {' '.join(tops)}")
        check.expect(abs(box.left) < 0.0005 and abs(box.bottom) < 0.0005 and abs(box.right - die_size[0]) < 0.0005
                     and abs(box.top - die_size[1]) < 0.0005,
                     f"gds: extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        print(f"figure: gds empty cells {' '.join(empty) or 'none'}")

    # Sign-off's figures of the same layout
    if arguments.signoff is not None:
        compare_signoff(check, arguments, die_size, macro, signals, areas, insertion, readback, design["latches"])

    print(f"check: {check.failures} failed", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
