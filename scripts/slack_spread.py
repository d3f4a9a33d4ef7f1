#!/usr/bin/env python3
"""Spread between the flow's endpoint slack and sign-off's, per endpoint."""

import argparse
import re
import sys

FLOW_LINE = re.compile(r"^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)")
SCENES = [
    ("slow", "max", "func", "SS"),
    ("fast", "min", "func", "FF"),
    ("shift_slow", "max", "shift", "SS"),
    ("shift_fast", "min", "shift", "FF"),
]


def flow_slack(path):
    slack = {}
    with open(path) as lines:
        for line in lines:
            match = FLOW_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                slack[name] = min(float(match.group(2)), slack.get(name, float("inf")))
    return slack


def signoff_slack(path, kind):
    slack = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            name = fields[5].replace("\\", "")
            slack[name] = min(1000.0 * float(fields[4]), slack.get(name, float("inf")))
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of flow/endpoint_slack.tcl")
    parser.add_argument("--signoff", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--within", type=float, nargs="+", default=[50.0, 100.0])
    arguments = parser.parse_args()

    failed = False
    print("slack_spread: sign-off slack minus the flow's, ps, per endpoint")
    print("slack_spread: scene       flow slack under  endpoints    worst      1%   median")
    for scene, kind, mode, corner in SCENES:
        flow = flow_slack(f"{arguments.flow}/{scene}.{kind}.txt")
        signoff = signoff_slack(f"{arguments.signoff}/{mode}/{corner}/sta.tsv", kind)
        if not flow or not signoff:
            print(f"slack_spread: FAIL, no endpoints read for {scene}")
            failed = True
            continue
        common = [name for name in flow if name in signoff]
        if len(common) < 0.99 * len(flow):
            print(f"slack_spread: FAIL, {scene}: only {len(common)} of {len(flow)} endpoints found in sign-off")
            failed = True
        for within in arguments.within + [float("inf")]:
            spread = sorted(signoff[name] - flow[name] for name in common if flow[name] < within)
            if not spread:
                continue
            count = len(spread)
            label = "all" if within == float("inf") else f"{within:.0f} ps"
            print(f"slack_spread: {scene:<11} {label:>16}  {count:9d}  {spread[0]:7.1f}  {spread[count // 100]:6.1f}"
                  f"  {spread[count // 2]:7.1f}")
        worst = min(common, key=lambda name: signoff[name] - flow[name])
        print(f"slack_spread: {scene:<11} most optimistic flow endpoint {worst}"
              f" (flow {flow[worst]:.1f}, sign-off {signoff[worst]:.1f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
