#!/usr/bin/env python3
"""Write the harness that puts a level under the scan and reset testbenches.

The harness gives every level the same few ports, so that one testbench serves
the bank and the top. Inputs that the testbench does not drive are held at 0.
Clocks and resets come from the level's design description, the ports from its
netlist (the RTL has the same ports).
"""

import argparse
import json
import re
import sys

from verilog_netlist import count_cells, read_modules


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) == 5:
                chains.append((int(words[0]), words[1], words[2], words[3], int(words[4])))
    return chains


def split_bit(bit):
    match = re.match(r"(\w+)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def connect(ports, values, outputs):
    """Declarations, assignments and the instance's connections, one port a line."""
    lines = []
    connections = []
    for direction, port, width, high, low in ports:
        local = f"port_{port}"
        range_text = f" [{high}:{low}]" if width else ""
        lines.append(f"  logic{range_text} {local};")
        connections.append(f"    .{port} ({local})")
        if direction == "input":
            if width is None:
                lines.append(f"  assign {local} = {values.get(port, chr(39) + '0')};")
            else:
                step = -1 if high >= low else 1
                bits = [values.get(f"{port}[{index}]", values.get(port, "1'b0")) for index in range(high, low + step, step)]
                if all(bit == "1'b0" for bit in bits):
                    lines.append(f"  assign {local} = '0;")
                else:
                    lines.append(f"  assign {local} = {{{', '.join(bits)}}};")
    for target, bit in outputs:
        port, index = split_bit(bit)
        lines.append(f"  assign {target} = port_{port}" + (f"[{index}];" if index is not None else ";"))
    return lines, connections


def level_instance(level, lines, connections):
    return lines + ["", f"  {level} u_level ("] + [",\n".join(connections)] + ["  );"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan", "reset"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the level and of the blocks inside it")
    parser.add_argument("--chains", help="chain list (scan)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--controls", default="valid|ready|credit|evt|apb_pready|apb_pslverr",
                        help="pattern of the control outputs (reset)")
    parser.add_argument("--scan-flop", default=r"SDF")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    modules, _ = read_modules(arguments.netlist)
    if arguments.level not in modules:
        print(f"no module {arguments.level} in " + " ".join(arguments.netlist), file=sys.stderr)
        return 1
    ports = modules[arguments.level].ports
    port_names = {port for _, port, _, _, _ in ports}
    clocks = [(clock["port"], clock["period_ns"]) for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    values = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        values[port] = f"1'b{value}"
    for name in [port for port, _ in clocks] + [reset["port"] for reset in resets] + list(values):
        if split_bit(name)[0] not in port_names:
            print(f"{arguments.level} has no port {name}", file=sys.stderr)
            return 1

    text = []
    if arguments.kind == "scan":
        chains = read_chains(arguments.chains)
        flops = count_cells(modules, arguments.level, arguments.scan_flop)
        for clock, _ in clocks:
            values[clock] = "shift_clock"
        for reset in resets:
            values[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
        outputs = []
        for index, (_, scan_in, scan_out, _, _) in enumerate(chains):
            values[scan_in] = f"scan_in[{index}]"
            outputs.append((f"scan_out[{index}]", scan_out))
        lines, connections = connect(ports, values, outputs)
        text += [
            "package scan_setup;",
            f'  localparam string LEVEL = "{arguments.level}";',
            f"  localparam int CHAINS = {len(chains)};",
            f"  localparam int NUMBERS [CHAINS] = '{{{', '.join(str(chain[0]) for chain in chains)}}};",
            f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(str(chain[4]) for chain in chains)}}};",
            f"  localparam int SCAN_FLOPS = {flops};",
            "endpackage",
            "",
            "module scan_harness",
            "  import scan_setup::*;",
            "(",
            "  input  logic              shift_clock,",
            "  input  logic [CHAINS-1:0] scan_in,",
            "  output logic [CHAINS-1:0] scan_out",
            ");",
            "",
        ]
        text += level_instance(arguments.level, lines, connections)
    else:
        pattern = re.compile(arguments.controls)
        controls = [bit for bit in modules[arguments.level].port_bits("output") if pattern.search(split_bit(bit)[0])]
        if not controls:
            print(f"no output of {arguments.level} matches {arguments.controls}", file=sys.stderr)
            return 1
        for index, (clock, _) in enumerate(clocks):
            values[clock] = f"clocks[{index}]"
        for reset in resets:
            values[reset["port"]] = "~in_reset" if reset["active"] == "low" else "in_reset"
        outputs = [(f"controls[{index}]", bit) for index, bit in enumerate(controls)]
        lines, connections = connect(ports, values, outputs)
        names = ", ".join(f'"{bit}"' for bit in controls)
        periods = ", ".join(f"{period}" for _, period in clocks)
        text += [
            "package reset_setup;",
            f'  localparam string LEVEL = "{arguments.level}";',
            f"  localparam int CLOCKS = {len(clocks)};",
            f"  localparam real PERIODS_NS [CLOCKS] = '{{{periods}}};",
            f"  localparam int CONTROLS = {len(controls)};",
            f"  localparam string NAMES [CONTROLS] = '{{{names}}};",
            "endpackage",
            "",
            "module reset_harness",
            "  import reset_setup::*;",
            "(",
            "  input  logic [CLOCKS-1:0]   clocks,",
            "  input  logic                in_reset,",
            "  output logic [CONTROLS-1:0] controls",
            ");",
            "",
        ]
        text += level_instance(arguments.level, lines, connections)
    text += ["", "endmodule", ""]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
