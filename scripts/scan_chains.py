#!/usr/bin/env python3
"""Write a level's chain list from the lines that the stitching step logs.

Each line of the list gives the chain, its scan input and output, its clock and
the number of flops that it passes. A top chain that runs on through the banks
adds the length of the same chain in every bank.
"""

import argparse
import re
import sys

STITCHED = re.compile(r"scan chain (\d+): (\d+) flip-flops(?P<banks> of the top, then the banks)?(?: on (?P<clock>\w+))?")


def read_list(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) == 5:
                chains[int(words[0])] = (words[1], words[2], words[3], int(words[4]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--bank-chains", help="chain list of the bank, for chains that run through the banks")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    bank = read_list(arguments.bank_chains) if arguments.bank_chains else {}
    chains = {}
    for path in arguments.log:
        with open(path) as stream:
            for line in stream:
                match = STITCHED.search(line)
                if not match:
                    continue
                chain, length = int(match.group(1)), int(match.group(2))
                if match.group("banks"):
                    if chain not in bank:
                        print(f"chain {chain} runs through the banks, but the bank has no such chain", file=sys.stderr)
                        return 1
                    length += arguments.banks * bank[chain][3]
                chains[chain] = (match.group("clock") or arguments.clock, length)
    if not chains:
        print("no stitched chain in " + " ".join(arguments.log), file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("# chain scan_in scan_out clock flops\n")
        for chain in sorted(chains):
            clock, length = chains[chain]
            stream.write(f"{chain} scan_in[{chain}] scan_out[{chain}] {clock} {length}\n")
    print(f"{len(chains)} chains, {sum(length for _, length in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
