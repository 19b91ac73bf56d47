#!/usr/bin/env python3
"""Share of each threshold flavour among a level's own standard cells."""

import argparse
import re
import sys

from verilog_netlist import read_modules

FLAVOURS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--most-slvt", type=float, default=35.0, help="percent of the cells")
    arguments = parser.parse_args()

    modules, _ = read_modules(arguments.netlist)
    if arguments.level not in modules:
        print(f"FAIL threshold flavours: no module {arguments.level}")
        return 1
    counts = {name: 0 for name, _ in FLAVOURS}
    others = 0
    for master, _, _ in modules[arguments.level].instances.values():
        if PHYSICAL.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
        for name, suffix in FLAVOURS:
            if flavour and flavour.group(1) == suffix:
                counts[name] += 1
                break
        else:
            others += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL threshold flavours: no standard cells in {arguments.level}")
        return 1

    shares = {name: 100.0 * count / total for name, count in counts.items()}
    for name, _ in FLAVOURS:
        print(f"{name:5} {counts[name]:7d} cells {shares[name]:6.2f}%")
    print(f"{others} macros and blocks not counted")
    figure = ", ".join(f"{name} {shares[name]:.2f}%" for name, _ in FLAVOURS)
    verdict = "PASS" if shares["SLVT"] <= arguments.most_slvt else "FAIL"
    print(f"{verdict} threshold flavours of {arguments.level}: {figure} of {total} cells (SLVT at most {arguments.most_slvt:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
