#!/usr/bin/env python3
"""Utilization of a routed level, and the channels between the banks of a top.

Utilization counts logic cells, taps and macros over the core (the rows'
outline). Fill and decap cells take up what is left and are not counted. At a
top, the gaps between side-by-side banks are channels and held to a limit; the
gap between the two rows is the strip of top logic and only reported.
"""

import argparse
import re
import sys

NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
TURNED = ("E", "W", "FE", "FW")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    rows = []
    components = []
    dbu = None
    with open(path) as stream:
        in_components = False
        statement = ""
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            elif text.startswith("ROW "):
                words = text.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif text.startswith("COMPONENTS"):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                statement += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                    statement = ""
    return dbu, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--most-utilization", type=float, help="percent; the level's utilization is held to it")
    parser.add_argument("--block", help="master of the banks at a top")
    parser.add_argument("--widest-channel", type=float, default=10.0, help="um")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    dbu, rows, components = read_def(arguments.def_file)
    if not rows or not components or not dbu:
        print(f"FAIL utilization: no rows or components in {arguments.def_file}")
        return 1
    failed = False

    # core: the outline of the rows
    left = min(x for x, _, _, _, _, _ in rows)
    bottom = min(y for _, y, _, _, _, _ in rows)
    right = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
    heights = sorted({y for _, y, _, _, _, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])] + [step_y for _, _, _, count_y, _, step_y in rows if count_y > 1]
    row_height = min(steps, default=0)
    top = max(y + max(count_y, 1) * row_height for _, y, _, count_y, _, _ in rows)
    core_area = (right - left) * (top - bottom) / dbu / dbu

    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    missing = set()
    for _, master, _, _, _ in components:
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        kind = "taps" if master.startswith("TAPCELL") else "macros" if "_ASAP7_75t_" not in master else "cells"
        area[kind] += width * height
    if missing:
        print(f"FAIL utilization: no LEF size for " + ", ".join(sorted(missing)))
        return 1
    utilization = 100.0 * sum(area.values()) / core_area
    print(f"core {(right - left) / dbu:.3f} x {(top - bottom) / dbu:.3f} um, {core_area:.1f} um2")
    for kind, value in area.items():
        print(f"{kind:6} {value:10.1f} um2")
    figure = f"{utilization:.2f}% of the core ({sum(area.values()):.1f} of {core_area:.1f} um2)"
    if arguments.most_utilization is None:
        print(f"utilization of {arguments.level}: {figure}")
    elif utilization <= arguments.most_utilization:
        print(f"PASS utilization of {arguments.level}: {figure}, at most {arguments.most_utilization:g}%")
    else:
        print(f"FAIL utilization of {arguments.level}: {figure}, at most {arguments.most_utilization:g}%")
        failed = True

    # channels between the banks of a top
    if arguments.block:
        if arguments.block not in sizes:
            print(f"FAIL channels: no LEF size for {arguments.block}")
            return 1
        width, height = sizes[arguments.block]
        boxes = []
        for name, master, x, y, orient in components:
            if master != arguments.block:
                continue
            dx, dy = (height, width) if orient in TURNED else (width, height)
            boxes.append((x / dbu, y / dbu, x / dbu + dx, y / dbu + dy, name))
        if len(boxes) < 2:
            print(f"FAIL channels: {len(boxes)} instances of {arguments.block}")
            return 1
        channels = []
        strips = []
        for first in boxes:
            # nearest bank to the right in the same row, and above in the same column
            beside = [other for other in boxes if other[0] >= first[2] and other[1] < first[3] and other[3] > first[1]]
            above = [other for other in boxes if other[1] >= first[3] and other[0] < first[2] and other[2] > first[0]]
            if beside:
                other = min(beside, key=lambda box: box[0])
                channels.append((other[0] - first[2], first[4], other[4]))
            if above:
                other = min(above, key=lambda box: box[1])
                strips.append((other[1] - first[3], first[4], other[4]))
        for gap, first, second in sorted(channels, reverse=True):
            print(f"channel {gap:7.3f} um  {first} | {second}")
        for gap, first, second in sorted(set(strips), reverse=True)[:1]:
            print(f"strip   {gap:7.3f} um  {first} / {second}")
        widest = max((gap for gap, _, _ in channels), default=None)
        if widest is None:
            print(f"FAIL channels: no two instances of {arguments.block} side by side")
            failed = True
        else:
            verdict = "PASS" if widest <= arguments.widest_channel else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} channels of {arguments.level}: widest {widest:.3f} um of {len(channels)}, "
                  f"narrowest {min(gap for gap, _, _ in channels):.3f} um (at most {arguments.widest_channel:g} um)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
