#!/usr/bin/env python3
"""Floorplan and scan check of a placed Eldfell-CE layout."""

import argparse
import glob
import math
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
NORTH_PREFIXES = ("apb_", "scan_", "clk", "rst_n")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"{'PASS' if condition else 'FAIL'} {text}", flush=True)
        if not condition:
            self.failures += 1
        return condition


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x)))
    design["rows"] = rows
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components
    pins = {}
    for item in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    design["pins"] = pins
    regions = {}
    for item in section(text, "REGIONS"):
        match = re.match(r"- (\S+) (.*)", item, re.S)
        boxes = [tuple(int(value) for value in box) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
        regions[match.group(1)] = boxes
    design["regions"] = regions
    groups = {}
    for item in section(text, "GROUPS"):
        words = item.split()
        if len(words) < 2:
            continue
        members = []
        region = None
        for index, word in enumerate(words[2:], start=2):
            if word == "+":
                if words[index + 1] == "REGION":
                    region = words[index + 2]
                break
            members.append(word)
        groups[words[1]] = {"members": members, "region": region}
    design["groups"] = groups
    return design


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="floorplan DEF of the synthesized netlist")
    parser.add_argument("--settings", action="append", help="settings file, later ones over earlier ones")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed deviation of the starting utilization")
    arguments = parser.parse_args()

    check = Checker()
    settings = {}
    for path in arguments.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, settings["sram_master"] + ".lef"))
    masters = read_masters(lefs)
    print(f"check: read {len(masters)} cell views", flush=True)

    start = read_def(arguments.start)
    placed = read_def(arguments.placed)
    dbu = placed["dbu"]
    print(f"check: {arguments.placed} holds {len(placed['components'])} instances", flush=True)

    # Core from the rows of each layout
    def core_of(design):
        rows = design["rows"]
        if not rows:
            return None
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + round(float(settings["row_height"]) * dbu))

    start_core = core_of(start)
    core = core_of(placed)

    # Starting utilization of the synthesized netlist
    cell_area = 0.0
    sram_area = 0.0
    for component in start["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check.expect(False, f"cell {component['master']} has a view")
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            sram_area += width * height
        else:
            cell_area += width * height
    core_area = (start_core[2] - start_core[0]) * (start_core[3] - start_core[1]) / dbu / dbu
    utilization = (cell_area + sram_area) / core_area
    target = float(settings["start_utilization"])
    check.expect(abs(utilization - target) <= arguments.tolerance,
                 f"starting utilization {100 * utilization:.1f}% against {100 * target:.0f}%")

    # Outline
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = float(settings["aspect_ratio"])
    check.expect(abs(width / height - aspect) <= 0.02 * aspect, f"core {width:.2f} x {height:.2f} um is {aspect}:1, long side east-west")

    # SRAM row
    sram_master = settings["sram_master"]
    srams = []
    for name, component in placed["components"].items():
        if component["master"] != sram_master:
            continue
        plain = unescape(name)
        lane = re.search(r"lane[^0-9]*([0-9]+)", plain)
        role = "residual" if "residual" in plain else "tap" if "tap" in plain else None
        sram_width, sram_height = masters[sram_master]["size"]
        srams.append({"name": plain, "lane": int(lane.group(1)) if lane else None, "role": role,
                      "x0": component["x"], "y0": component["y"],
                      "x1": component["x"] + round(sram_width * dbu), "y1": component["y"] + round(sram_height * dbu),
                      "orient": ORIENTATIONS.get(component["orient"]), "status": component["status"]})
    lanes = len(srams) // 2
    check.expect(len(srams) >= 2 and len(srams) == 2 * lanes and all(s["lane"] is not None and s["role"] for s in srams),
                 f"{len(srams)} SRAMs, a residual and a tap buffer in each of {lanes} lanes")
    for sram in srams:
        check.expect(sram["status"] in ("FIXED", "COVER", "PLACED") and sram["x0"] is not None, f"{sram['name']} is placed")
        wanted = "MY" if sram["role"] == "residual" else "R0"
        check.expect(sram["orient"] == wanted, f"{sram['name']} is {sram['orient']}, wanted {wanted}")
        check.expect(sram["y0"] == core[1], f"{sram['name']} stands flush with the south edge of the core")
    ordered = sorted(srams, key=lambda sram: sram["x0"])
    expected = [(lane, role) for lane in range(lanes) for role in ("residual", "tap")]
    check.expect([(sram["lane"], sram["role"]) for sram in ordered] == expected,
                 "SRAMs run west to east as residual and tap of lane 0, then lane 1 and on")
    gaps = []
    for index in range(len(ordered) - 1):
        west, east = ordered[index], ordered[index + 1]
        spacing = (east["x0"] - west["x1"]) / dbu
        if west["role"] == "residual":
            gaps.append(spacing)
        else:
            check.expect(spacing == 0, f"{west['name']} and {east['name']} stand back to back")
    if gaps:
        minimum = float(settings["gap_min_width"])
        check.expect(min(gaps) >= minimum, f"lane gaps of {min(gaps):.2f} to {max(gaps):.2f} um are at least {minimum} um")
        check.expect(max(gaps) - min(gaps) <= float(settings["site_width"]) + 1e-6, "lane gaps are equal")
    strip_west = (ordered[0]["x0"] - core[0]) / dbu if ordered else 0
    strip_east = (core[2] - ordered[-1]["x1"]) / dbu if ordered else 0
    check.expect(strip_west > 0 and strip_east > 0 and max(strip_west, strip_east) < min(gaps or [0]),
                 f"pass-through strips of {strip_west:.2f} and {strip_east:.2f} um are narrower than the gaps")

    # Keep-outs: no cell within the halo of an SRAM, and the stages inside their fences
    halo_x = round(float(settings["sram_halo_x"]) * dbu)
    halo_y = round(float(settings["sram_halo_y"]) * dbu)
    intruders = 0
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell_width, cell_height = master["size"]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(cell_width * dbu), y0 + round(cell_height * dbu)
        for sram in srams:
            if x0 < sram["x1"] + halo_x and sram["x0"] - halo_x < x1 and y0 < sram["y1"] + halo_y and sram["y0"] - halo_y < y1:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells lie within the SRAM halo")
    for group_name, strip in (("pass_in", "west"), ("pass_out", "east")):
        group = placed["groups"].get(group_name)
        boxes = placed["regions"].get(group_name, [])
        if not check.expect(group is not None and boxes, f"fence {group_name} exists"):
            continue
        box = boxes[0]
        on_side = box[0] == core[0] if strip == "west" else box[2] == core[2]
        check.expect(on_side and box[1] == core[1], f"fence {group_name} lies at the {strip} end of the SRAM row")
        outside = 0
        for member in group["members"]:
            component = placed["components"].get(member)
            if component is None or component["x"] is None:
                outside += 1
                continue
            if not (box[0] <= component["x"] < box[2] and box[1] <= component["y"] < box[3]):
                outside += 1
        check.expect(len(group["members"]) > 0 and outside == 0,
                     f"fence {group_name}: {len(group['members'])} cells, {outside} outside")

    # Pins by side and layer
    die = placed["die"]
    row_top = max(sram["y1"] for sram in srams) if srams else core[1]
    bus_layer = settings["pin_layer_bus"]
    wrong = []
    for name, pin in placed["pins"].items():
        plain = unescape(name)
        if pin["x"] is None:
            wrong.append(f"{plain} unplaced")
            continue
        west, east, north = pin["x"] <= die[0] + dbu, pin["x"] >= die[2] - dbu, pin["y"] >= die[3] - dbu
        lower = pin["y"] < row_top
        if plain.startswith("pilot_"):
            good = west and not lower
        elif plain.startswith("est_"):
            good = east and not lower
        elif plain.startswith("pt_in_"):
            good = west and lower and pin["layer"] == bus_layer
        elif plain.startswith("pt_out_"):
            good = east and lower and pin["layer"] == bus_layer
        elif plain.startswith(NORTH_PREFIXES):
            good = north
        else:
            good = False
        if not good:
            wrong.append(f"{plain} at {pin['x'] / dbu:.2f} {pin['y'] / dbu:.2f} on {pin['layer']}")
    check.expect(not wrong, f"{len(placed['pins'])} pins on their sides" + (": " + ", ".join(wrong[:8]) if wrong else ""))
    uneven = [name for name, pin in placed["pins"].items()
              if unescape(name).startswith("pt_in_") and
              placed["pins"].get(name.replace("pt_in_", "pt_out_"), {}).get("y") != pin["y"]]
    check.expect(not uneven, f"each pass-through bit leaves at the height at which it enters ({len(uneven)} do not)")

    # Routing layers
    top_layer = "M7"
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.expect(LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) <= LAYER_ORDER.index(top_layer),
                     f"{key} {settings[key]} stay within M1 to {top_layer}")

    # Scan flops
    pattern = re.compile(settings["scan_flop_pattern"].strip("{}"))
    plain_flops = [name for name, component in placed["components"].items() if pattern.match(component["master"])]
    scan_flops = sum(1 for component in placed["components"].values() if component["master"].startswith("SDF"))
    check.expect(scan_flops > 0 and not plain_flops, f"{scan_flops} scan flops, {len(plain_flops)} plain flops with a scan twin left")

    print(f"check: {check.failures} failed", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
