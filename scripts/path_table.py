#!/usr/bin/env python3
# ============================================================================
# path_table.py : worst timing paths as a table
# ============================================================================
"""Reads the path reports of report_paths.tcl and prints the worst setup
and hold paths with their unit, logic depth, cell delay and wire delay.
Fails on a report section it cannot read."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)")


def unit_of(name, prefix):
    if "/" not in name:
        return "port"
    instance = name.split("/")[0]
    if prefix and instance.startswith(prefix):
        instance = instance[len(prefix):]
    parts = instance.split(".")
    if parts[0].startswith("g_engine") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}.{parts[2]}" if parts[2].startswith("u_") else f"{parts[0]}.{parts[1]}"
    return parts[0]


def parse(section, prefix):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", section):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack or not group:
            raise ValueError(f"path {start} to {end} has no slack or group line")
        arrival_part = block.split("data arrival time")[0]
        lines = [LINE.match(line) for line in arrival_part.splitlines()]
        lines = [m for m in lines if m]
        start_inst = start
        launch = None
        for index, match in enumerate(lines):
            pin = match.group(3)
            if pin.rsplit("/", 1)[0] == start_inst and pin.rsplit("/", 1)[-1] in OUTPUT_PINS:
                launch = index
                break
            if pin == start_inst:
                launch = index
                break
        if launch is None:
            raise ValueError(f"path {start} to {end}: launch point not found")
        cell = wire = 0.0
        depth = 0
        for match in lines[launch:]:
            delay = float(match.group(1))
            pin = match.group(3)
            kind = match.group(4)
            name = pin.rsplit("/", 1)[-1]
            if "/" in pin and name in OUTPUT_PINS:
                cell += delay
                if match is not lines[launch]:
                    depth += 1
            elif kind in ("in", "out") and "/" not in pin:
                if match is not lines[launch]:
                    wire += delay
            else:
                wire += delay
        paths.append({"slack": float(slack.group(1)), "start": start, "end": end,
                      "group": group.group(1), "unit": unit_of(end if "/" in end else end + "/", prefix),
                      "depth": depth, "cell": cell, "wire": wire})
    if not paths:
        raise ValueError("no path in the section")
    return sorted(paths, key=lambda p: p["slack"])


def table(title, paths, count):
    print(title)
    print(f"{'slack':>7} {'depth':>5} {'cell':>7} {'wire':>6}  {'unit':<28} start -> end")
    for path in paths[:count]:
        print(f"{path['slack']:7.1f} {path['depth']:5d} {path['cell']:7.1f} {path['wire']:6.1f}  "
              f"{path['unit']:<28} {path['start']} -> {path['end']}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--setup", type=int, default=10)
    parser.add_argument("--hold", type=int, default=5)
    parser.add_argument("--prefix", default="", help="hierarchy above the units, u_detector. in a derivative")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    sections = dict(re.findall(r"^#### (\w+) \w+\n(.*?)(?=^#### |\Z)", text, re.M | re.S))
    for name in ("setup", "hold"):
        if name not in sections:
            print(f"FAIL no {name} section in {args.report}")
            return 1
    try:
        setup = parse(sections["setup"], args.prefix)
        hold = parse(sections["hold"], args.prefix)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    print("Delays in ps; cell delay includes the launch register's clock to output, wire delay the")
    print("interconnect to each input pin; depth counts the gates after the launch register.")
    print()
    table(f"Worst {args.setup} setup paths at SS, functional mode", setup, args.setup)
    table(f"Worst {args.hold} hold paths at FF, functional mode", hold, args.hold)
    return 0


if __name__ == "__main__":
    sys.exit(main())
