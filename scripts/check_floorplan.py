#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

SCAN_PINS = {"SI": "input", "QN": "output"}
PASS_THROUGH = ("BUF", "HB", "INV")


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


def read_config(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not section:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = numbers[:4]
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x), int(y), orient)
        elif statement.startswith("- "):
            words = statement.split()
            design["components"][unescape(words[1])] = (words[2], "UNPLACED", 0, 0, "N")
    elif section == "PINS":
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) for value in layer.groups()[1:]) if layer else (0, 0, 0, 0),
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        name = unescape(statement.split()[1])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:\+ (?:ROUTED|FIXED|SHIELD|LAYER)|NEW) (\w+)", statement))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:20]:
                print(f"    {fault}")
        else:
            print(f"pass {name}{': ' + detail if detail else ''}")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--utilization", type=float, default=56.0)
    parser.add_argument("--least-utilization", type=float, default=50.0)
    parser.add_argument("--most-utilization", type=float, default=70.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--macros", type=int, default=5)
    parser.add_argument("--macro-master", default="fakeregfile_128x64")
    parser.add_argument("--plain-flop", default="DFFHQN*")
    parser.add_argument("--scan-flop", default="SDFH*")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    report = Report()

    # flow settings against the targets
    faults = []
    expected = {
        "MAX_ROUTING_LAYER": arguments.top_layer,
        "OUTLINE_UTILIZATION": f"{arguments.utilization:g}",
        "OUTLINE_ASPECT": f"{arguments.aspect:g}",
        "MACRO_ORIENT": "R0",
    }
    for name, value in expected.items():
        if settings.get(name) != value:
            faults.append(f"{name} is {settings.get(name)}, the target is {value}")
    report.check("settings", faults)

    # outline: rows, aspect and utilization
    rows = design["rows"]
    row_heights = sorted({y for _, y, _, _ in rows})
    core = (
        min(x for x, _, _, _ in rows),
        min(y for _, y, _, _ in rows),
        max(x + count * step for x, _, count, step in rows),
        max(row_heights) + (row_heights[1] - row_heights[0] if len(row_heights) > 1 else 0),
    )
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    faults = []
    if len(row_heights) % 2:
        faults.append(f"{len(row_heights)} rows, an odd number")
    aspect = core_width / core_height
    if abs(aspect - arguments.aspect) > 0.05 * arguments.aspect:
        faults.append(f"aspect {aspect:.2f}, the target is {arguments.aspect:g}")
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100 * area / (core_width * core_height)
    if not arguments.least_utilization <= utilization <= arguments.most_utilization:
        faults.append(f"utilization {utilization:.1f}%, outside {arguments.least_utilization:g} to {arguments.most_utilization:g}%")
    report.check("outline", faults, f"core {core_width:.2f} x {core_height:.2f} um, {len(row_heights)} rows, utilization {utilization:.1f}%")

    # macros: a row along the top edge, upright, the state memory in the middle
    macros = sorted(
        (x, name, status, y, orient)
        for name, (master, status, x, y, orient) in design["components"].items()
        if master == arguments.macro_master
    )
    faults = []
    if len(macros) != arguments.macros:
        faults.append(f"{len(macros)} macros, expected {arguments.macros}")
    macro_width, macro_height = sizes.get(arguments.macro_master, (0, 0))
    for x, name, status, y, orient in macros:
        if status not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {status}")
        if orient != "N":
            faults.append(f"{name} is {orient}, not upright")
        if core[3] - (y + macro_height * dbu) > 3 * dbu:
            faults.append(f"{name} is not along the top edge")
    if len({y for _, _, _, y, _ in macros}) > 1:
        faults.append("macros are not in one row")
    pattern = settings.get("STATE_MACRO_PATTERN", "*state*")
    if macros and not fnmatch.fnmatch(macros[len(macros) // 2][1], pattern):
        faults.append(f"the middle macro is {macros[len(macros) // 2][1]}, not the state memory")
    report.check("macros", faults)

    # keep-outs: no cell within the halo of a macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu
    faults = []
    boxes = [(x - halo_x, y - halo_y, x + macro_width * dbu + halo_x, y + macro_height * dbu + halo_y, name)
             for x, name, _, y, _ in macros]
    for name, (master, status, x, y, _) in design["components"].items():
        if master == arguments.macro_master or master not in sizes or status == "UNPLACED":
            continue
        width, height = sizes[master]
        for left, bottom, right, top, macro in boxes:
            if x < right and x + width * dbu > left and y < top and y + height * dbu > bottom:
                faults.append(f"{name} lies in the keep-out of {macro}")
    report.check("keep-outs", faults)

    # pins: every signal pin on the chosen edge, the clock in its middle, no layer above the top
    edge = settings.get("PIN_EDGE", "bottom")
    die = design["die"]
    faults = []
    top_layer = layer_number(arguments.top_layer)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"]:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        left, bottom, right, top = pin["shape"]
        side = {"bottom": y + bottom <= die[1], "top": y + top >= die[3], "left": x + left <= die[0], "right": x + right >= die[2]}
        if not side.get(edge):
            faults.append(f"{name} is not on the {edge} edge")
        if (layer_number(pin["layer"]) or 99) > top_layer:
            faults.append(f"{name} is on {pin['layer']}")
    clock = design["pins"].get(settings.get("CLOCK_PIN", "clk"))
    if clock and clock["place"] and abs(clock["place"][0] - (die[0] + die[2]) / 2) > dbu:
        faults.append("the clock pin is not in the middle of its edge")
    report.check("pins", faults)

    # routing layers of the supply grid
    faults = [f"supply wires on {layer}" for layer in sorted(design["special_layers"])
              if (layer_number(layer) or 0) > top_layer]
    report.check("layers", faults)

    # scan: no plain flop left, and each chain traced from scan_in[i] to scan_out[i]
    masters = {name: master for name, (master, *_rest) in design["components"].items()}
    faults = [f"{name} is a plain {master}" for name, master in masters.items()
              if fnmatch.fnmatch(master, arguments.plain_flop)]
    scan_flops = {name for name, master in masters.items() if fnmatch.fnmatch(master, arguments.scan_flop)}
    chains = int(settings.get("SCAN_CHAINS", "0"))
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    def next_stop(net, chain):
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    return "end", None
                if inst in scan_flops and pin == "SI":
                    return "flop", inst
            for inst, pin in design["nets"][current]:
                if inst != "PIN" and masters.get(inst, "").startswith(PASS_THROUGH) and pin == "A":
                    queue.append(pin_net.get((inst, "Y")))
        return None, None

    reached = set()
    lengths = []
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            kind, flop = next_stop(net, chain)
            if kind != "flop":
                break
            if flop in reached:
                faults.append(f"chain {chain} meets {flop} twice")
                kind = "loop"
                break
            reached.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        if kind != "end":
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    missed = len(scan_flops - reached)
    if missed:
        faults.append(f"{missed} scan flops on no chain")
    report.check("scan", faults, f"{len(scan_flops)} scan flops, chains of {min(lengths, default=0)} to {max(lengths, default=0)}")

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, IndexError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL the check could not run: {error!r}")
        sys.exit(2)
