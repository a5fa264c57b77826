"""Flat gate-level netlist reader and scan chain tracer."""

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0] + " "
    return text


def split_connection(text, width):
    """Nets of a port connection, bit 0 first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",\s*", text[1:-1].strip())]
        return [net_name(part) for part in reversed(parts)]
    if width == 1:
        return [net_name(text)]
    return ["%s[%d]" % (text, bit) for bit in range(width)]


def read_ports(path):
    """Directions and widths of the module's ports."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
            elif line.lstrip().startswith(("wire", "sg13g2_")):
                break
    return ports


def read_instances(path):
    """Yields (cell, name, {pin: connection text}) for every cell instance of the file."""
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not statement and (not stripped or stripped.startswith(("module", "input", "output",
                                                                        "wire", "endmodule", "//",
                                                                        "assign", "inout"))):
                continue
            statement.append(line)
            if stripped.endswith(";"):
                text = "".join(statement)
                statement = []
                match = INSTANCE.match(text)
                if match:
                    cell, name, body = match.groups()
                    pins = {}
                    for pin in PIN.finditer(body):
                        pins[pin.group(1)] = pin.group(2)
                    yield cell, name.strip(), pins


class Netlist:
    def __init__(self, path, blocks=None):
        self.path = path
        self.ports = read_ports(path)
        self.blocks = blocks or {}
        self.block_pins = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, pins in read_instances(path):
            self.cells[name] = cell
            self.pins[name] = pins
            if cell in self.blocks:
                for pin, text in pins.items():
                    direction, width = self.blocks[cell].ports[pin]
                    nets = split_connection(text, width)
                    for bit, net in enumerate(nets):
                        bit_name = "%s[%d]" % (pin, bit) if width > 1 else pin
                        self.block_pins[(name, bit_name)] = net
                        if direction == "output":
                            self.driver[net] = (name, bit_name)
                continue
            for pin, text in pins.items():
                if pin in OUTPUT_PINS and not text.startswith("{"):
                    self.driver[net_name(text)] = (name, pin)

    def scan_flops(self):
        return sorted(name for name, pins in self.pins.items() if "SCD" in pins)

    def trace(self, scan_out_net, stop=None):
        """Walks a chain back from an output net, through buffers and inverters. Returns the flops from
        scan input to output, the count of inverters on the way and the net or pin where the walk
        stopped."""
        flops = []
        inverters = 0
        net = net_name(scan_out_net)
        seen = set()
        while net in self.driver and net not in seen and net != stop:
            seen.add(net)
            name, pin = self.driver[net]
            cell = self.cells[name]
            pins = self.pins[name]
            if cell in self.blocks:
                inner, inner_inverters, start = self.blocks[cell].trace(pin)
                if start not in self.blocks[cell].ports and not re.match(r"\w+\[\d+\]$", start):
                    return list(reversed(flops)), inverters, "%s/%s, inside at %s" % (name, pin, start)
                flops.extend("%s/%s" % (name, flop) for flop in reversed(inner))
                inverters += inner_inverters
                net = self.block_pins[(name, start)]
            elif "SCD" in pins and pin == "Q":
                flops.append(name)
                net = net_name(pins["SCD"])
            elif pin in ("X", "Y") and "A" in pins and len(pins) == 2:
                inverters += pin == "Y"
                net = net_name(pins["A"])
            else:
                return list(reversed(flops)), inverters, "%s/%s (%s)" % (name, pin, cell)
        return list(reversed(flops)), inverters, net.strip()


def rewire(source, target, instance, pin, connection):
    """Copies a netlist with one pin of one instance connected to something else."""
    pattern = re.compile(r"(\.%s\s*\()(.*?)(\))" % re.escape(pin), re.S)
    statement = []
    done = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if statement or line.lstrip().split(" ", 1)[-1].startswith(instance + " "):
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(statement)
                    statement = []
                    match = INSTANCE.match(text)
                    if match and match.group(2).strip() == instance:
                        text, count = pattern.subn(lambda found: found.group(1) + connection + found.group(3), text, 1)
                        done = count == 1
                    writer.write(text)
                continue
            writer.write(line)
    if not done:
        raise ValueError("pin %s of %s not found in %s" % (pin, instance, source))
