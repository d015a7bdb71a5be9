"""Reading of a flat gate-level netlist as the layout tools write it."""

import re

STATEMENT = re.compile(r"[^;]*;", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def plain(name):
    """A name without Verilog's escape or the layout's bracket escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = plain(name)
        self.pins = {pin: plain(net) for pin, net in pins}
        self.span = span


def read(path):
    with open(path) as file:
        text = file.read()
    instances = []
    for match in STATEMENT.finditer(text):
        found = INSTANCE.match(match.group(0))
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name, body = found.groups()
        instances.append(Instance(master, name, CONNECTION.findall(body), match.span()))
    return text, instances


def drivers(instances):
    """Each net with the instance and pin that drive it."""
    table = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net:
                table[net] = (instance, pin)
    return table
