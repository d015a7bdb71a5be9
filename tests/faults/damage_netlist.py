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

    else:
        buffer, _ = netlist_text.drivers(instances)[arguments.port]
        start, end = buffer.span
        statement = re.sub(r"\.A\s*\([^()]*\)", ".A()", text[start:end], count=1)
        text = text[:start] + statement + text[end:]
        print(f"{buffer.name}: input of {buffer.master} before {arguments.port} left open")

    pathlib.Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
