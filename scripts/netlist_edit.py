#!/usr/bin/env python3
"""Write a copy of a netlist with the faults that a test case lists.

    break CHAIN POSITION        the flop at POSITION (from 1) takes a constant scan input
    swap CHAIN FIRST SECOND     two flops of a chain take each other's scan input
    hold OUTPUT                 the register behind OUTPUT keeps its value and has no reset

Chains are traced from scan_in[CHAIN] in the netlist, so a case names positions,
not instances, and survives a new layout.
"""

import argparse
import re
import sys

from verilog_netlist import OUTPUT_OF_PASS, INPUT_OF_PASS, PASS_THROUGH, read_modules, trace_chain

HOLD_INVERTER = "INVx1_ASAP7_75t_R"


def set_pin(statement, pin, net):
    pattern = re.compile(r"(\.%s\s*\()\s*(.*?)\s*(\)(?=\s*[,)]))" % pin, re.S)
    if not pattern.search(statement):
        raise ValueError(f"no pin {pin} in {statement[:60]}")
    return pattern.sub(lambda match: match.group(1) + net + match.group(3), statement, count=1)


def driving_flop(module, net):
    drivers = {}
    for name, (master, pins, _) in module.instances.items():
        for pin in ("QN", "Q", OUTPUT_OF_PASS):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)
    while net in drivers:
        name, master, pin = drivers[net]
        if pin in ("QN", "Q"):
            return name
        if not master.startswith(PASS_THROUGH):
            raise ValueError(f"{net} is driven by {master}, not by a register")
        net = module.instances[name][1][INPUT_OF_PASS]
    raise ValueError(f"no driver of {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modules, texts = read_modules([arguments.netlist])
    module = modules[arguments.level]
    text = texts[arguments.netlist]
    statements = {}
    added = []

    def statement(name):
        if name not in statements:
            start, end = module.instances[name][2]
            statements[name] = [start, end, text[start:end]]
        return statements[name]

    with open(arguments.edits) as stream:
        edits = [line.split("#")[0].split() for line in stream]
    for words in filter(None, edits):
        if words[0] in ("break", "swap"):
            chain = int(words[1])
            order, _ = trace_chain(module, f"scan_in[{chain}]", f"scan_out[{chain}]")
            positions = [int(word) for word in words[2:]]
            if max(positions) > len(order):
                raise ValueError(f"chain {chain} has {len(order)} flops")
            flops = [order[position - 1] for position in positions]
            if words[0] == "break":
                statement(flops[0])[2] = set_pin(statement(flops[0])[2], "SI", "1'b0")
            else:
                first, second = (module.instances[flop][1]["SI"] for flop in flops)
                statement(flops[0])[2] = set_pin(statement(flops[0])[2], "SI", second)
                statement(flops[1])[2] = set_pin(statement(flops[1])[2], "SI", first)
            print(f"{words[0]} chain {chain}: " + ", ".join(flops))
        elif words[0] == "hold":
            flop = driving_flop(module, words[1])
            output = module.instances[flop][1]["QN"]
            held = f"hold_{len(added)}"
            statement(flop)[2] = set_pin(statement(flop)[2], "D", held)
            added.append(f" wire {held};\n {HOLD_INVERTER} {held}_inverter (.A({output}),\n    .Y({held}));\n")
            print(f"hold {words[1]}: {flop} takes its own output")
        else:
            raise ValueError(f"unknown edit {words[0]}")

    pieces = sorted(statements.values()) + [[module.span[1], module.span[1], "".join(added)]]
    result = []
    position = 0
    for start, end, replacement in pieces:
        result.append(text[position:start])
        result.append(replacement)
        position = end
    result.append(text[position:])
    with open(arguments.output, "w") as stream:
        stream.write("".join(result))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError) as error:
        print(f"edit failed: {error}", file=sys.stderr)
        sys.exit(1)
