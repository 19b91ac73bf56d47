#!/usr/bin/env python3
"""Write one Verilog file of ASAP7 cell models for every threshold flavour.

The platform ships behavioural models of the RVT cells only. The LVT and SLVT
cells have the same function, so their models are the RVT ones renamed. Each
user-defined primitive appears in every kit file and is written once.
"""

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        print(f"no RVT models in {arguments.models}", file=sys.stderr)
        return 1

    primitives = {}
    modules = {}
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))

    with open(arguments.output, "w") as stream:
        stream.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            stream.write(body + "\n\n")
        for flavour in FLAVOURS:
            for name, body in modules.items():
                if not name.endswith("_ASAP7_75t_R"):
                    continue
                renamed = name[: -len("R")] + flavour
                stream.write("`celldefine\n" + body.replace(name, renamed, 1) + "\n`endcelldefine\n\n")
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
