#!/usr/bin/env python3
"""Supply points of the top's [power] table, one set for each bump."""
import argparse

CORE_X = 0.54
PITCH = 50.0
STRAP_OFFSETS = (5.2, 11.6)
STRAP_WIDTH = 2.0
RAIL_OFFSET = {"VSS": 0.0, "VDD": 25.0}
ROWS = (25.0, 75.0, 125.0, 175.0, 225.0)
ALONG = (-6.0, 0.0, 6.0)


def points(rail, die_width):
    found = []
    column = 0
    while True:
        base = CORE_X + RAIL_OFFSET[rail] + column * PITCH
        if base + STRAP_OFFSETS[-1] + STRAP_WIDTH / 2 > die_width - CORE_X:
            break
        for row in ROWS:
            for offset in STRAP_OFFSETS:
                for step in ALONG:
                    found.append((round(base + offset, 3), row + step))
        column += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, default=583.686)
    args = parser.parse_args()
    for rail in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.1f}]' for x, y in points(rail, args.die_width)]
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), 4):
            print("    " + ", ".join(entries[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
