#!/usr/bin/env python3
"""Scan chains of the netlist against the scan plan, and their lengths for the shift bench."""

import argparse
import re
import sys

import netlist_text

CHAINS = 8
CONFIG_CHAIN = 7
CLOCKS = ("clk", "cfg_clk")


def cell_types(path):
    """Storage cells of the kit's models, and those among them with a scan input."""
    storage = set()
    scan = set()
    with open(path) as file:
        text = file.read()
    for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
        name, _, body = found.groups()
        inputs = set()
        for declaration in re.finditer(r"^\s*input\s+([^;]*);", body, re.M):
            inputs.update(pin.strip() for pin in declaration.group(1).split(","))
        outputs = set()
        for declaration in re.finditer(r"^\s*output\s+([^;]*);", body, re.M):
            outputs.update(pin.strip() for pin in declaration.group(1).split(","))
        if "CLK" in inputs and "GCLK" not in outputs:
            storage.add(name)
            if "SI" in inputs:
                scan.add(name)
    return storage, scan


def input_ports(text):
    ports = set()
    for found in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in found.group(2).split(","))
    return ports


def clock_source(flop, drivers, ports):
    """The port behind a flop's clock pin through gates, buffers and inverters."""
    net = flop.pins.get("CLK", "")
    inversions = 0
    for _ in range(1000):
        if net in ports:
            return net, inversions
        if net not in drivers:
            return f"undriven net '{net}'", inversions
        instance, _ = drivers[net]
        if instance.master.startswith("ICG"):
            net = instance.pins["CLK"]
        elif instance.master.startswith(("BUF", "HB")):
            net = instance.pins["A"]
        elif instance.master.startswith("INV"):
            inversions += 1
            net = instance.pins["A"]
        else:
            return f"{instance.master} {instance.name}", inversions
    return "a loop", inversions


def trace(chain, drivers):
    """Flops from scan_in to scan_out, and the inversions on the way."""
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = drivers[net]
        if "SI" in instance.pins and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins["SI"]
        elif instance.master.startswith("BUF"):
            net = instance.pins["A"]
        elif instance.master.startswith("INV"):
            inversions += 1
            net = instance.pins["A"]
        else:
            raise ValueError(f"chain {chain}: passes through {instance.master} {instance.name}")
        if len(flops) > 100000:
            raise ValueError(f"chain {chain}: a loop")
    flops.reverse()
    return flops, inversions


def report_chains(path):
    """The stitching step's own record of each chain."""
    reported = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"chain (\d+): (\d+) flops, (\S+) to (\S+)\s*$", line)
            if not found:
                raise ValueError(f"unreadable line in {path}: {line.rstrip()}")
            reported[int(found.group(1))] = (int(found.group(2)), netlist_text.plain(found.group(3)),
                                             netlist_text.plain(found.group(4)))
    return reported


def sample(names):
    return sorted(names)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cells", help="the kit's cell models, which tell the storage and scan cells")
    parser.add_argument("include", help="SystemVerilog include to write")
    parser.add_argument("--report", help="the chain report of the scan stitching step, compared as well")
    arguments = parser.parse_args()

    storage_types, scan_types = cell_types(arguments.cells)
    if not scan_types:
        print(f"FAIL no scan cells in {arguments.cells}")
        return 1
    text, instances = netlist_text.read(arguments.netlist)
    drivers = netlist_text.drivers(instances)
    ports = input_ports(text)
    failures = 0

    # every storage cell a scan flop
    storage = [instance for instance in instances if instance.master in storage_types]
    scan_flops = {instance.name: instance for instance in storage if instance.master in scan_types}
    plain_flops = [instance.name for instance in storage if instance.master not in scan_types]
    if plain_flops:
        print(f"FAIL {len(plain_flops)} flops or latches without a scan input, for example {sample(plain_flops)}")
        failures += 1

    # clock of each scan flop, found from its clock pin
    clocked = {clock: set() for clock in CLOCKS}
    falling = []
    other = {}
    for name, flop in scan_flops.items():
        source, inversions = clock_source(flop, drivers, ports)
        if source in clocked:
            clocked[source].add(name)
            rising = flop.master.startswith("SDFH")
            if rising == bool(inversions % 2):
                falling.append(name)
        else:
            other[name] = source
    for name, source in sorted(other.items())[:5]:
        print(f"FAIL scan flop {name} is clocked from {source}")
    failures += bool(other)
    if falling:
        print(f"FAIL {len(falling)} scan flops shift on a falling edge, for example {sample(falling)}")
        failures += 1
    print(f"{len(scan_flops)} scan flops: {len(clocked['clk'])} on clk, {len(clocked['cfg_clk'])} on cfg_clk")

    # the chains
    chains = []
    inverts = []
    seen = set()
    print("chain  flops  inverts  first flop")
    for chain in range(CHAINS):
        try:
            flops, inversions = trace(chain, drivers)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        chains.append(flops)
        inverts.append(inversions % 2)
        print(f"{chain:5d}  {len(flops):5d}  {inversions % 2:7d}  {flops[0] if flops else '-'}")
        repeated = seen.intersection(flops)
        if repeated or len(set(flops)) != len(flops):
            print(f"FAIL chain {chain} repeats flops")
            failures += 1
        seen.update(flops)

    # the scan plan: one chain of exactly the cfg_clk flops, seven on clk
    # balanced within one flop, and every scan flop on a chain
    config_chain = set(chains[CONFIG_CHAIN])
    missing = clocked["cfg_clk"] - config_chain
    foreign = config_chain - clocked["cfg_clk"]
    if missing or foreign:
        print(f"FAIL chain {CONFIG_CHAIN} lacks {len(missing)} cfg_clk flops and holds {len(foreign)} others, "
              f"for example {sample(missing or foreign)}")
        failures += 1
    for chain in range(CHAINS):
        if chain == CONFIG_CHAIN:
            continue
        foreign = set(chains[chain]) - clocked["clk"]
        if foreign:
            print(f"FAIL chain {chain} holds {len(foreign)} flops not on clk, for example {sample(foreign)}")
            failures += 1
    core_lengths = [len(flops) for chain, flops in enumerate(chains) if chain != CONFIG_CHAIN]
    if max(core_lengths) - min(core_lengths) > 1:
        print(f"FAIL the clk chains hold {min(core_lengths)} to {max(core_lengths)} flops, more than one apart")
        failures += 1
    left_out = set(scan_flops) - seen
    if left_out:
        print(f"FAIL {len(left_out)} scan flops are on no chain, for example {sample(left_out)}")
        failures += 1
    strangers = seen - set(scan_flops)
    if strangers:
        print(f"FAIL {len(strangers)} chain members are no scan cells, for example {sample(strangers)}")
        failures += 1
    print(f"{len(seen & set(scan_flops))} of {len(scan_flops)} scan flops on {CHAINS} chains, "
          f"clk chains {min(core_lengths)} to {max(core_lengths)} flops")

    if arguments.report:
        try:
            reported = report_chains(arguments.report)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        for chain, flops in enumerate(chains):
            if reported.get(chain) != (len(flops), flops[0] if flops else "", flops[-1] if flops else ""):
                print(f"FAIL chain {chain} differs from the report: {reported.get(chain)}")
                failures += 1

    with open(arguments.include, "w") as file:
        lengths = [len(flops) for flops in chains]
        file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
    if failures:
        print(f"FAIL scan plan, {failures} failures")
        return 1
    print("PASS scan plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
