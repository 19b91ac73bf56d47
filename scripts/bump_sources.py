#!/usr/bin/env python3
"""Supply points of the top's [power] table, one set for each bump."""
import argparse

CORE_X = 0.54
BUMP_PITCH = 50.0
BUMP_HALF = 8.0
BUMP_FIRST = {"VSS": 9.94, "VDD": 34.94}
ROWS = (25.0, 75.0, 125.0, 175.0, 225.0)
ALONG = (-6.0, 0.0, 6.0)

STRAP_PITCH = 7.14
STRAP_FIRST = {"VSS": CORE_X + 2.26, "VDD": CORE_X + 2.26 + 3.57}


def straps(rail, die_width):
    found = []
    x = STRAP_FIRST[rail]
    while x + 1.0 <= die_width - CORE_X:
        found.append(round(x, 3))
        x += STRAP_PITCH
    return found


def points(rail, die_width):
    found = []
    lines = straps(rail, die_width)
    bump = BUMP_FIRST[rail]
    while bump + BUMP_HALF <= die_width:
        under = [x for x in lines if abs(x - bump) <= BUMP_HALF - 0.5]
        for row in ROWS:
            for x in under:
                for step in ALONG:
                    found.append((x, row + step))
        bump += BUMP_PITCH
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, default=583.686)
    args = parser.parse_args()
    for rail in ("VDD", "VSS"):
        entries = [f'["M9", {x:.3f}, {y:.1f}]' for x, y in points(rail, args.die_width)]
        print(f"sources.{rail} = [")
        for start in range(0, len(entries), 4):
            print("    " + ", ".join(entries[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
