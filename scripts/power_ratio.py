#!/usr/bin/env python3
"""Idle and partial-load power ratios of Eldfell-CE."""

import argparse
import collections
import os
import re
import sys

IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.55
ANNOTATED_LIMIT = 0.95
RUNS = ("workload", "partial", "idle")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
GROUP_LINE = re.compile(r"^(\w+)\s+(%s)\s+(%s)\s+(%s)\s+(%s)\s+%s%%$" % ((NUMBER,) * 5))
INSTANCE_LINE = re.compile(r"^\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s+(\S+)$" % ((NUMBER,) * 4))
ANNOTATION_LINE = re.compile(r"^(\w+)\s+(\d+)$")
WINDOW_LINE = re.compile(r"^power window (\w+): end at (%s) ns, (\d+) cycles(.*)$" % NUMBER)
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*(\$_\w+)?$")
BUS_KINDS = ("flop", "port", "hold", "repeater", "logic")


class Unmeasured(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Unmeasured("%s is missing" % path)
    with open(path) as handle:
        return handle.read().splitlines()


def read_groups(path):
    """Power of each group in watts: internal, switching, leakage, total."""
    groups = {}
    for line in read_lines(path):
        match = GROUP_LINE.match(line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unmeasured("%s has no row for %s" % (path, ", ".join(missing)))
    return groups


def read_annotation(path):
    """Annotated and unannotated pin counts."""
    counts = {}
    for line in read_lines(path):
        match = ANNOTATION_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        raise Unmeasured("%s has no annotation counts" % path)
    unannotated = counts.pop("unannotated")
    return sum(counts.values()), unannotated


def read_window(path, run):
    """Window of the run from its simulation log, which must show a passing bench."""
    lines = read_lines(path)
    if "BENCH PASS" not in [line.strip() for line in lines]:
        raise Unmeasured("%s: the %s run did not pass its testbench" % (path, run))
    for line in lines:
        match = WINDOW_LINE.match(line.strip())
        if match:
            return int(match.group(3)), match.group(4).strip(", ")
    raise Unmeasured("%s: no power window" % path)


def read_instances(path):
    """Total power of each instance, by its name without escapes."""
    instances = []
    for line in read_lines(path)[3:]:
        match = INSTANCE_LINE.match(line)
        if not match:
            raise Unmeasured("%s: unparsed line '%s'" % (path, line))
        instances.append((match.group(5).replace("\\", ""), float(match.group(4))))
    if not instances:
        raise Unmeasured("%s lists no instance" % path)
    return instances


def read_bus(path):
    """Kind of every cell of the pass-through bus, by its name without escapes."""
    kinds = {}
    for line in read_lines(path):
        words = line.split("\t")
        if len(words) != 3 or words[0] not in BUS_KINDS:
            raise Unmeasured("%s: unparsed line '%s'" % (path, line))
        kinds[words[1].replace("\\", "")] = words[0]
    if not any(kind == "flop" for kind in kinds.values()):
        raise Unmeasured("%s lists no pass-through flop" % path)
    return kinds


def module_of(name):
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed logic)"
    base = REGISTER_SUFFIX.sub("", name)
    return base.rsplit(".", 1)[0] if "." in base else "(top)"


def register_of(name):
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed logic)"
    return REGISTER_SUFFIX.sub("", name)


def print_ranking(title, totals, whole, count):
    print("power: %s" % title)
    for name, power in sorted(totals.items(), key=lambda item: -item[1])[:count]:
        print("  %9.4f mW  %5.1f%%  %s" % (power * 1e3, 100.0 * power / whole, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/power/reports",
                        help="folder with RUN.groups, RUN.annotation, RUN.instances and RUN.pass_through")
    parser.add_argument("--logs", default="build/power/sim", help="folder with the simulation logs RUN.log")
    parser.add_argument("--top", type=int, default=10, help="entries in each ranking of the idle run")
    arguments = parser.parse_args()

    # read every run
    runs = {}
    try:
        for run in RUNS:
            print("power_ratio: reading the %s run" % run, flush=True)
            prefix = os.path.join(arguments.reports, run)
            groups = read_groups(prefix + ".groups")
            annotated, unannotated = read_annotation(prefix + ".annotation")
            cycles, note = read_window(os.path.join(arguments.logs, run + ".log"), run)
            share = annotated / float(annotated + unannotated) if annotated + unannotated else 0.0
            if share < ANNOTATED_LIMIT:
                raise Unmeasured("the %s run annotates %.1f%% of the pins, below %.0f%%" %
                                 (run, 100.0 * share, 100.0 * ANNOTATED_LIMIT))
            total = groups["Total"][3]
            macro = groups["Macro"][3]
            instances = read_instances(prefix + ".instances")
            bus = read_bus(prefix + ".pass_through")
            found = {name for name, _ in instances if name in bus}
            if len(found) != len(bus):
                raise Unmeasured("%s.instances lacks %d cells of the pass-through bus" % (prefix, len(bus) - len(found)))
            bus_power = collections.Counter()
            for name, power in instances:
                if name in bus:
                    bus_power[bus[name]] += power
            runs[run] = {
                "total": total,
                "macro": macro,
                "cells": total - macro,
                "clock": groups["Clock"][3],
                "sequential": groups["Sequential"][3],
                "bus": bus_power,
                "bus_cells": collections.Counter(bus.values()),
                "share": share,
                "cycles": cycles,
                "note": note,
            }
            if run == "idle":
                idle_instances = instances
    except Unmeasured as error:
        print("power_ratio: FAIL, %s" % error)
        return 2
    if runs["workload"]["cells"] <= 0.0:
        print("power_ratio: FAIL, the workload run has no standard-cell power")
        return 2

    # figures of each run
    print("power: run       cycles  total mW  cells mW  macro mW  clock  sequential  annotated")
    for run in RUNS:
        figures = runs[run]
        print("power: %-9s %6d  %8.3f  %8.3f  %8.3f  %4.1f%%  %9.1f%%  %8.2f%%%s" % (
            run, figures["cycles"], figures["total"] * 1e3, figures["cells"] * 1e3, figures["macro"] * 1e3,
            100.0 * figures["clock"] / figures["cells"], 100.0 * figures["sequential"] / figures["cells"],
            100.0 * figures["share"], "  (" + figures["note"] + ")" if figures["note"] else ""))

    # breakdown of each run, the bus as a share of standard-cell power
    print("power: run       cycles  total mW  SRAM mW  cells mW  clock mW  bus mW  bus share")
    for run in RUNS:
        figures = runs[run]
        bus = sum(figures["bus"].values())
        print("power: %-9s %6d  %8.3f  %7.3f  %8.3f  %8.3f  %6.3f  %8.1f%%" % (
            run, figures["cycles"], figures["total"] * 1e3, figures["macro"] * 1e3, figures["cells"] * 1e3,
            figures["clock"] * 1e3, bus * 1e3, 100.0 * bus / figures["cells"]))
    print("power: bus cells  " + "  ".join("%s %d" % (kind, runs["workload"]["bus_cells"][kind])
                                         for kind in BUS_KINDS if runs["workload"]["bus_cells"][kind]))
    for run in RUNS:
        figures = runs[run]
        print("power: bus of %-9s " % run + "  ".join("%s %.3f mW" % (kind, figures["bus"][kind] * 1e3)
                                                     for kind in BUS_KINDS if figures["bus_cells"][kind]))

    # where the idle power goes, macros aside
    cells = [(name, power) for name, power in idle_instances if not name.endswith(".u_ram")]
    whole = sum(power for _, power in cells)
    modules = collections.Counter()
    registers = collections.Counter()
    for name, power in cells:
        modules[module_of(name)] += power
        registers[register_of(name)] += power
    print_ranking("idle standard-cell power by module", modules, whole, arguments.top)
    print_ranking("idle standard-cell power by register", registers, whole, arguments.top)
    print_ranking("idle standard-cell power by instance", dict(cells), whole, arguments.top)

    # ratios of standard-cell power
    workload = runs["workload"]["cells"]
    partial_ratio = runs["partial"]["cells"] / workload
    idle_ratio = runs["idle"]["cells"] / workload
    print("power: workload %.3f mW, partial %.3f mW (%.3f), idle %.3f mW (%.3f)" % (
        workload * 1e3, runs["partial"]["cells"] * 1e3, partial_ratio, runs["idle"]["cells"] * 1e3, idle_ratio))

    failed = False
    for name, ratio, limit in (("partial", partial_ratio, PARTIAL_LIMIT), ("idle", idle_ratio, IDLE_LIMIT)):
        if ratio > limit:
            print("power_ratio: FAIL, %s ratio %.3f above %.2f" % (name, ratio, limit))
            failed = True
        else:
            print("power_ratio: %s ratio %.3f within %.2f" % (name, ratio, limit))
    if failed:
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
