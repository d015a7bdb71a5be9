#!/usr/bin/env python3
"""A copy of a netlist with one fault, for showing that a netlist check fails."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "netlist"))
import netlist_text  # noqa: E402

# gate functions that swap without a change of pins
DUALS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}


def gate_behind(port, instances):
    """The first gate behind an output port, past its buffers."""
    drivers = netlist_text.drivers(instances)
    net = port
    while net in drivers:
        instance, _ = drivers[net]
        if not instance.master.startswith("BUF"):
            return instance
        net = instance.pins["A"]
    raise SystemExit(f"no gate behind {port}")


def replace_in(text, instance, old, new):
    start, end = instance.span
    statement = text[start:end]
    if old not in statement:
        raise SystemExit(f"{old} not in {instance.name}")
    return text[:start] + statement.replace(old, new, 1) + text[end:]


def find(instances, name, pin):
    name = netlist_text.plain(name)
    matches = [instance for instance in instances if instance.name == name]
    if len(matches) != 1 or pin not in matches[0].pins:
        raise SystemExit(f"no pin {pin} on an instance {name}")
    return matches[0]


def verilog_name(net):
    """A net as the netlist writes it, escaped where it is not a plain identifier."""
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def connect(text, instance, pin, net):
    """The statement of INSTANCE with PIN connected to NET."""
    start, end = instance.span
    statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise SystemExit(f"no pin {pin} on {instance.name}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    faults = parser.add_subparsers(dest="fault", required=True)
    swap = faults.add_parser("swap", help="turn the gate behind PORT into its dual (AND to OR)")
    swap.add_argument("port")
    tie = faults.add_parser("tie", help="tie PIN of INSTANCE to VALUE")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value", choices=["0", "1"])
    float_port = faults.add_parser("float", help="leave the input of PORT's output buffer open")
    float_port.add_argument("port")
    stuck = faults.add_parser("stuck", help="tie the input of PORT's output buffer to VALUE")
    stuck.add_argument("port")
    stuck.add_argument("value", choices=["0", "1"])
    move = faults.add_parser("move", help="connect PIN of INSTANCE to NET instead")
    move.add_argument("instance")
    move.add_argument("pin")
    move.add_argument("net")
    bypass = faults.add_parser("bypass", help="take scan flop INSTANCE out of its chain")
    bypass.add_argument("instance")
    bypass.add_argument("--before", metavar="FLOP", help="and put it into another chain before FLOP")
    arguments = parser.parse_args()

    text, instances = netlist_text.read(arguments.netlist)

    if arguments.fault == "swap":
        gate = gate_behind(arguments.port, instances)
        found = re.match(r"(NAND|NOR|AND|OR)(\d\w*)$", gate.master)
        if not found:
            raise SystemExit(f"{gate.master} {gate.name} has no dual here")
        dual = DUALS[found.group(1)] + found.group(2)
        text = replace_in(text, gate, gate.master, dual)
        print(f"{gate.name}: {gate.master} made {dual}")

    elif arguments.fault == "tie":
        name = netlist_text.plain(arguments.instance)
        matches = [instance for instance in instances if instance.name == name]
        if len(matches) != 1 or arguments.pin not in matches[0].pins:
            raise SystemExit(f"no pin {arguments.pin} on an instance {arguments.instance}")
        instance = matches[0]
        start, end = instance.span
        statement = re.sub(rf"\.{arguments.pin}\s*\([^()]*\)", f".{arguments.pin}(1'b{arguments.value})",
                           text[start:end], count=1)
        text = text[:start] + statement + text[end:]
        print(f"{instance.name}: {arguments.pin} tied to {arguments.value}")

    elif arguments.fault in ("float", "stuck"):
        buffer, _ = netlist_text.drivers(instances)[arguments.port]
        value = "" if arguments.fault == "float" else f"1'b{arguments.value}"
        text = connect(text, buffer, "A", value)
        print(f"{buffer.name}: input of {buffer.master} before {arguments.port} made '{value}'")

    elif arguments.fault == "move":
        instance = find(instances, arguments.instance, arguments.pin)
        text = connect(text, instance, arguments.pin, verilog_name(arguments.net))
        print(f"{instance.name}: {arguments.pin} moved from {instance.pins[arguments.pin]} to {arguments.net}")

    else:
        # the next flop's scan input takes this flop's, past buffers and inverters
        flop = find(instances, arguments.instance, "SI")
        loads = {}
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin == "SI" or (pin == "A" and instance.master.startswith(("BUF", "INV"))):
                    loads.setdefault(net, []).append((instance, pin))
        following = []
        nets = [flop.pins["QN"]]
        while nets:
            for instance, pin in loads.get(nets.pop(), []):
                if pin == "SI":
                    following.append(instance)
                else:
                    nets.append(instance.pins["Y"])
        if len(following) != 1:
            raise SystemExit(f"{flop.name} shifts into {len(following)} scan inputs")
        instance = following[0]
        changes = [(instance, verilog_name(flop.pins["SI"]))]
        print(f"{flop.name}: left out, {instance.name} now shifts from {flop.pins['SI']}")
        if arguments.before:
            target = find(instances, arguments.before, "SI")
            changes += [(flop, verilog_name(target.pins["SI"])), (target, verilog_name(flop.pins["QN"]))]
            print(f"{flop.name}: put before {target.name}")
        # from the end of the text, so that the earlier spans still hold
        for instance, net in sorted(changes, key=lambda change: -change[0].span[0]):
            text = connect(text, instance, "SI", net)

    pathlib.Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
