#!/usr/bin/env python3
"""Floorplan picture of an Eldfell-CE layout."""

import argparse
import collections
import os
import re
import struct
import sys
import time
import zlib

LANES = 3
WITHIN = ""
CLASSES = ["lane 0", "lane 1", "lane 2", "pass-through", "shared", "other"]
MARKED = ["loop", "spare"]
COLOURS = {
    "lane 0": (31, 119, 180),
    "lane 1": (44, 160, 44),
    "lane 2": (148, 103, 189),
    "lane 3": (23, 190, 207),
    "pass-through": (255, 127, 14),
    "shared": (214, 39, 40),
    "other": (150, 150, 150),
    "loop": (255, 0, 255),
    "spare": (0, 0, 0),
    "SRAM": (40, 44, 64),
    "SRAM edge": (130, 136, 170),
    "M9": (0, 0, 0),
    "M9 over SRAM": (200, 200, 210),
    "M8": (255, 215, 0),
    "fence": (190, 90, 0),
    "die": (0, 0, 0),
    "background": (255, 255, 255),
}
KEY_TEXT = {
    "lane 0": "standard cells of lane 0 (g_lane[0])",
    "lane 1": "standard cells of lane 1 (g_lane[1])",
    "lane 2": "standard cells of lane 2 (g_lane[2])",
    "lane 3": "standard cells of lane 3 (g_lane[3])",
    "pass-through": "pass-through stages (u_pass_through) and their buffers",
    "shared": "shared control (sequencer, APB registers, pilot input, gold generator, est_out)",
    "other": "taps, end caps, clock tree, scan and port buffers, unattributed cells",
    "loop": "cells of the status loop that the release 1.2 ECO added, marked",
    "spare": "spare-cell clusters of the release 1.2 ECO, marked",
    "SRAM": "fakeram macros",
    "M9": "M9 power straps (north-south)",
    "M8": "M8 power straps (east-west, over the SRAMs)",
    "fence": "outline of the pass-through fences",
}
FIXED_OTHER = ("TAP", "clkbuf", "clkload", "scan_", "port_buffer", "sram_clock", "apb_clock")
NET_PIN_LIMIT = 32
ORIENTATION_SWAPS = {"E", "W", "FE", "FW"}
STRAP_LAYERS = ("M9", "M8")

# 5x7 glyphs, seven rows of five bits each
GLYPHS = {
    " ": "00000000000000", "-": "0000001f000000", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e", "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111",
    "M": "111b1515111111", "R": "1e11111e141211", "S": "0f10100e01011e", "a": "00000e010f110f",
    "d": "01010d1311110f", "e": "00000e111f100e", "g": "00000f110f010e", "h": "10101619111111",
    "l": "0c04040404040e", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
}


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks


COMPONENT = re.compile(rb"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(rb"\( (\S+) \S+ \)")
RECTANGLE = re.compile(rb"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
STRAP = re.compile(rb"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_def(path):
    design = {"dbu": 1000, "die": None, "components": [], "nets": [], "straps": [], "regions": {}}
    section = None
    net_open = False
    pending = b""
    with open(path, "rb") as handle:
        for line in handle:
            text = line.lstrip()

            # Routing segments make up most of the file
            if section == b"NETS":
                if text.startswith(b"NEW") or text.startswith(b"+"):
                    net_open = False
                    continue
                if text.startswith(b"- "):
                    head = text.split(b" + ", 1)[0]
                    design["nets"].append(CONNECTION.findall(head))
                    net_open = b" + " not in text and not text.rstrip().endswith(b";")
                    continue
                if net_open and text.startswith(b"("):
                    design["nets"][-1].extend(CONNECTION.findall(text.split(b" + ", 1)[0]))
                    net_open = b" + " not in text and not text.rstrip().endswith(b";")
                    continue

            if section == b"COMPONENTS" and (text.startswith(b"- ") or pending):
                pending += line
                if b";" not in line:
                    continue
                match = COMPONENT.match(pending)
                pending = b""
                if match:
                    design["components"].append(match.groups())
                continue

            if section == b"SPECIALNETS" and not text.startswith(b"END"):
                match = STRAP.search(text)
                if match and match.group(1).decode() in STRAP_LAYERS and int(match.group(2)) > 0:
                    layer, width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == b"*" else x1
                    y1 = y0 if y1 == b"*" else y1
                    design["straps"].append((layer.decode(), int(width), int(x0), int(y0), int(x1), int(y1)))
                continue

            if section == b"REGIONS" and text.startswith(b"- "):
                name = text.split()[1].decode()
                design["regions"][name] = [tuple(map(int, box)) for box in RECTANGLE.findall(text)]
                continue

            # Section starts and ends
            words = text.split()
            if not words:
                continue
            if words[0] == b"END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] in (b"COMPONENTS", b"NETS", b"SPECIALNETS", b"REGIONS"):
                section = words[0]
            elif words[0] == b"UNITS" and len(words) >= 4:
                design["dbu"] = int(words[3])
            elif words[0] == b"DIEAREA":
                corners = [int(value) for value in re.findall(rb"-?\d+", text)]
                design["die"] = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    return design


def seed_class(name):
    name = name.replace("\\", "")
    if WITHIN and name.startswith(WITHIN):
        name = name[len(WITHIN):]
    match = re.match(r"g_lane\[(\d+)\]\.", name)
    if match and int(match.group(1)) < LANES:
        return f"lane {match.group(1)}"
    if name.startswith("u_pass_through.") or name.startswith("pass_bus_repeater"):
        return "pass-through"
    if name.startswith("u_"):
        return "shared"
    if name.startswith(FIXED_OTHER):
        return "other"
    return None


def marked_class(name):
    name = name.replace("\\", "")
    if WITHIN and name.startswith(WITHIN):
        name = name[len(WITHIN):]
    if name.startswith("spare_"):
        return "spare"
    loop_registers = r"u_(apb_regs|seq_ctrl)\.(u_)?(status_(toggle|taken|refresh|word|loaded|cleared|held)|commit_seen_late)"
    if name.startswith("eco_status_") or re.match(loop_registers, name):
        return "loop"
    return None


def classify(cells, nets):
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    labels = [cell["seed"] for cell in cells]

    # Link cells through nets of modest fanout. Larger nets are skipped because
    # clock, reset and scan-enable nets reach every block and would blur the lanes.
    members = []
    for connections in nets:
        ids = [index[name] for name in connections if name in index]
        if 2 <= len(ids) <= NET_PIN_LIMIT:
            members.append(ids)
    cell_nets = [[] for _ in cells]
    for net_id, ids in enumerate(members):
        for number in ids:
            cell_nets[number].append(net_id)

    # Spread labels outward from the named cells, one hop per wave
    frontier = [number for number, label in enumerate(labels) if label and label != "other"]
    waves = 0
    while frontier:
        candidates = set()
        for number in frontier:
            for net_id in cell_nets[number]:
                for neighbour in members[net_id]:
                    if labels[neighbour] is None:
                        candidates.add(neighbour)
        decided = {}
        for number in candidates:
            votes = collections.Counter()
            for net_id in cell_nets[number]:
                for neighbour in members[net_id]:
                    label = labels[neighbour]
                    if label and label != "other":
                        votes[label] += 1
            if votes:
                decided[number] = min(votes.items(), key=lambda item: (-item[1], CLASSES.index(item[0])))[0]
        for number, label in decided.items():
            labels[number] = label
        frontier = list(decided)
        waves += 1
    return [label or "other" for label in labels], waves


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(COLOURS["background"]) * (width * height))

    def get(self, x, y):
        offset = 3 * (y * self.width + x)
        return bytes(self.pixels[offset:offset + 3])

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour, dash=0):
        for x in range(x0, x1 + 1):
            if not dash or (x // dash) % 2 == 0:
                self.put(x, y0, colour)
                self.put(x, y1, colour)
        for y in range(y0, y1 + 1):
            if not dash or (y // dash) % 2 == 0:
                self.put(x0, y, colour)
                self.put(x1, y, colour)

    def text(self, x, y, string, colour, scale=2):
        for character in string:
            rows = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, colour)
            x += 6 * scale
        return x

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def draw(design, cells, labels, width, start):
    # Scale the die into the picture
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin = 8
    legend_height = 34
    scale = (width - 2 * margin) / (die_x1 - die_x0)
    height = round((die_y1 - die_y0) * scale) + 2 * margin + legend_height

    def to_x(value):
        return margin + (value - die_x0) * scale

    def to_y(value):
        return margin + (die_y1 - value) * scale

    # Accumulate cell area and colour per pixel
    total = [0.0] * (width * height)
    planes = [[0.0] * (width * height) for _ in range(3)]
    for cell, label in zip(cells, labels):
        if cell["macro"]:
            continue
        red, green, blue = COLOURS[label]
        x0, y0, x1, y1 = cell["box"]
        left, right = to_x(x0), to_x(x1)
        top, bottom = to_y(y1), to_y(y0)
        for py in range(int(top), int(bottom) + 1):
            span_y = min(bottom, py + 1) - max(top, py)
            if span_y <= 0:
                continue
            row = py * width
            for px in range(int(left), int(right) + 1):
                share = (min(right, px + 1) - max(left, px)) * span_y
                if share > 0:
                    total[row + px] += share
                    planes[0][row + px] += share * red
                    planes[1][row + px] += share * green
                    planes[2][row + px] += share * blue

    print(f"picture: cells drawn at {time.time() - start:.1f} s", flush=True)

    # Blend over the background, treating a pixel a third full as solid
    canvas = Canvas(width, height)
    background = COLOURS["background"]
    for offset, covered in enumerate(total):
        if covered > 0:
            alpha = min(1.0, 3.0 * covered)
            pixel = bytes(round(alpha * plane[offset] / covered + (1 - alpha) * base)
                          for plane, base in zip(planes, background))
            canvas.pixels[3 * offset:3 * offset + 3] = pixel

    # Draw the SRAM row, each macro with its own edge
    for x0, y0, x1, y1 in (cell["box"] for cell in cells if cell["macro"]):
        left, top, right, bottom = round(to_x(x0)), round(to_y(y1)), round(to_x(x1)), round(to_y(y0))
        canvas.fill(left, top, right, bottom, COLOURS["SRAM"])
        canvas.outline(left, top, right - 1, bottom - 1, COLOURS["SRAM edge"])

    # Draw the fences
    for boxes in design["regions"].values():
        for x0, y0, x1, y1 in boxes:
            canvas.outline(round(to_x(x0)), round(to_y(y1)), round(to_x(x1)) - 1, round(to_y(y0)) - 1,
                           COLOURS["fence"], dash=3)

    # Draw the straps as single-pixel lines, M9 lighter where it crosses an SRAM
    sram = bytes(COLOURS["SRAM"])
    for layer, _, x0, y0, x1, y1 in design["straps"]:
        if x0 == x1:
            pixels = [(int(to_x(x0)), y) for y in range(round(to_y(max(y0, y1))), round(to_y(min(y0, y1))))]
        else:
            pixels = [(x, int(to_y(y0))) for x in range(round(to_x(min(x0, x1))), round(to_x(max(x0, x1))))]
        for x, y in pixels:
            under = canvas.get(x, y)
            canvas.put(x, y, COLOURS["M9 over SRAM" if layer == "M9" and under == sram else layer])

    # Mark the ECO's cells with small squares, so that they show at this scale
    for cell in cells:
        if cell["marked"]:
            x0, y0, x1, y1 = cell["box"]
            cx, cy = round(to_x((x0 + x1) / 2)), round(to_y((y0 + y1) / 2))
            canvas.outline(cx - 2, cy - 2, cx + 2, cy + 2, COLOURS[cell["marked"]])

    # Draw the die outline
    canvas.outline(round(to_x(die_x0)), round(to_y(die_y1)), round(to_x(die_x1)) - 1, round(to_y(die_y0)) - 1,
                   COLOURS["die"])

    # Draw the legend below the die
    x = margin
    y = height - legend_height + 10
    marked = [label for label in MARKED if any(cell["marked"] == label for cell in cells)]
    for label in CLASSES + marked + ["SRAM", "M9", "M8"]:
        if label in MARKED:
            canvas.outline(x + 4, y + 4, x + 10, y + 10, COLOURS[label])
        elif label in STRAP_LAYERS:
            canvas.fill(x, y + 6, x + 14, y + 9, COLOURS[label])
            canvas.outline(x, y, x + 13, y + 13, COLOURS["other"])
        else:
            canvas.fill(x, y, x + 14, y + 14, COLOURS[label])
        x = canvas.text(x + 20, y, label, (0, 0, 0)) + (4 if marked else 14)
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF", help="final DEF")
    parser.add_argument("png_path", metavar="PNG", help="picture to write")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes (repeatable), by default the ASAP7 "
                        "cell libraries and the SRAM of the platform")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--lanes", type=int, default=3, choices=(3, 4), help="lane count")
    parser.add_argument("--within", help="instance of the core under a wrapper top, left off every name")
    arguments = parser.parse_args()
    global LANES, WITHIN, CLASSES
    LANES = arguments.lanes
    WITHIN = arguments.within + "." if arguments.within else ""
    CLASSES = [f"lane {lane}" for lane in range(LANES)] + ["pass-through", "shared", "other"]
    start = time.time()

    # Read cell sizes
    lefs = arguments.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            sys.exit("picture: FAIL, FLOW_HOME is not set and no --lef given")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{threshold}_1x_220121a.lef") for threshold in ("R", "L", "SL")]
        lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    sizes, blocks = read_sizes(lefs)
    print(f"picture: {len(sizes)} cell sizes from {len(lefs)} LEFs", flush=True)

    # Read the layout
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    if design["die"] is None:
        sys.exit(f"picture: FAIL, no DIEAREA in {arguments.def_path}")
    print(f"picture: {arguments.def_path} read in {time.time() - start:.1f} s, {len(design['components'])} components, "
          f"{len(design['nets'])} nets, {len(design['straps'])} M8/M9 straps, "
          f"regions {' '.join(sorted(design['regions'])) or 'none'}", flush=True)

    # Place cells, leaving fillers out
    cells = []
    missing = collections.Counter()
    fillers = 0
    for name, master, x, y, orientation in design["components"]:
        master = master.decode()
        if master.startswith(("FILLER", "DECAP")):
            fillers += 1
            continue
        if master not in sizes:
            missing[master] += 1
            continue
        width, height = sizes[master]
        if orientation.decode() in ORIENTATION_SWAPS:
            width, height = height, width
        box = (int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
        cells.append({"name": name, "box": box, "seed": seed_class(name.decode()), "macro": master in blocks,
                      "marked": marked_class(name.decode())})
    if missing:
        examples = ", ".join(master for master, _ in missing.most_common(5))
        sys.exit(f"picture: FAIL, no size for {len(missing)} masters on {sum(missing.values())} cells, "
                 f"such as {examples}")
    srams = sum(cell["macro"] for cell in cells)
    print(f"picture: {len(cells)} cells and {srams} SRAMs placed, {fillers} fillers left out", flush=True)

    # Attribute unnamed cells by what they connect to. The netlist is flattened
    # in synthesis, so most cells carry no block name of their own.
    labels, waves = classify(cells, design["nets"])
    counts = collections.Counter()
    areas = collections.Counter()
    for cell, label in zip(cells, labels):
        x0, y0, x1, y1 = cell["box"]
        counts[label] += 1
        areas[label] += (x1 - x0) * (y1 - y0) / dbu / dbu
    seeded = sum(1 for cell in cells if cell["seed"])
    print(f"picture: {seeded} cells named by their block, the rest attributed through their nets in {waves} waves, "
          f"at {time.time() - start:.1f} s", flush=True)
    for label in CLASSES:
        print(f"picture: {label:13s} {counts[label]:7d} cells {areas[label]:9.1f} um2", flush=True)

    # Report what lies in the fences
    for region, boxes in sorted(design["regions"].items()):
        inside = collections.Counter()
        for cell, label in zip(cells, labels):
            x0, y0, x1, y1 = cell["box"]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(left <= cx <= right and bottom <= cy <= top for left, bottom, right, top in boxes):
                inside[label] += 1
        contents = ", ".join(f"{count} {label}" for label, count in inside.most_common())
        print(f"picture: region {region} holds {contents}", flush=True)

    canvas = draw(design, cells, labels, arguments.width, start)
    canvas.write_png(arguments.png_path)

    # Print the colour key for the caption
    print("picture: colour key", flush=True)
    for label in CLASSES + [label for label in MARKED if any(cell["marked"] == label for cell in cells)] + ["SRAM", "M9", "M8", "fence"]:
        red, green, blue = COLOURS[label]
        print(f"picture:   #{red:02x}{green:02x}{blue:02x} {label:13s} {KEY_TEXT[label]}", flush=True)
    print(f"picture: wrote {arguments.png_path}, {canvas.width} x {canvas.height} px, "
          f"in {time.time() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
