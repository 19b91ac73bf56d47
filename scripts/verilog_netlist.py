"""Reading of flat structural netlists as the router writes them."""

import re

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)

# cells that pass a scan or reset signal through unchanged or inverted
PASS_THROUGH = ("BUF", "HB", "INV")
INPUT_OF_PASS = "A"
OUTPUT_OF_PASS = "Y"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


class Module:
    def __init__(self, name, body, span):
        self.name = name
        self.span = span
        self.ports = []
        for match in PORT.finditer(body):
            direction, high, low, port = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else None
            self.ports.append((direction, port, width, int(high) if high else None, int(low) if low else None))
        self.instances = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
            self.instances[name] = (master, pins, (span[0] + match.start(), span[0] + match.end()))

    def loads(self):
        table = {}
        for name, (master, pins, _) in self.instances.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((name, pin))
        return table

    def port_bits(self, direction=None):
        bits = []
        for port_direction, port, width, high, low in self.ports:
            if direction and port_direction != direction:
                continue
            if width is None:
                bits.append(port)
            else:
                step = -1 if high >= low else 1
                bits.extend(f"{port}[{index}]" for index in range(high, low + step, step))
        return bits


def read_modules(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        texts[path] = text
        for match in MODULE.finditer(text):
            module = Module(match.group(1), match.group(3), (match.start(3), match.end(3)))
            module.path = path
            modules[match.group(1)] = module
    return modules, texts


def count_cells(modules, top, pattern):
    """Cells whose master matches pattern under top, through every level."""
    counts = {}

    def walk(name):
        if name in counts:
            return counts[name]
        total = 0
        for master, _, _ in modules[name].instances.values():
            if master in modules:
                total += walk(master)
            elif re.match(pattern, master):
                total += 1
        counts[name] = total
        return total

    return walk(top)


def trace_chain(module, scan_in, scan_out, scan_flop=r"SDF"):
    """Flops from the net of scan_in to the net of scan_out, through buffers and inverters."""
    loads = module.loads()
    order = []
    net = scan_in
    seen = set()
    while True:
        queue = [net]
        visited = set()
        found = None
        reached_end = False
        while queue and not found:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            if current == scan_out:
                reached_end = True
            for name, pin in loads.get(current, []):
                master = module.instances[name][0]
                if pin == "SI" and re.match(scan_flop, master):
                    found = name
                    break
                if pin == INPUT_OF_PASS and master.startswith(PASS_THROUGH):
                    output = module.instances[name][1].get(OUTPUT_OF_PASS)
                    if output:
                        queue.append(output)
        if not found:
            return order, reached_end
        if found in seen:
            return order, False
        seen.add(found)
        order.append(found)
        net = module.instances[found][1].get("QN")
