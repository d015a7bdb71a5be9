#!/usr/bin/env python3
"""Trace the scan chains of the netlist and write their lengths for the shift bench."""

import argparse
import re
import sys

import netlist_text

CHAINS = 8


def trace(chain, drivers):
    """Flops from scan_in to scan_out, and the inversions on the way."""
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        instance, pin = drivers[net]
        if instance.master.startswith("SDF"):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="the chain report of the scan stitching step")
    parser.add_argument("include", help="SystemVerilog include to write")
    arguments = parser.parse_args()

    _, instances = netlist_text.read(arguments.netlist)
    drivers = netlist_text.drivers(instances)
    scan_flops = {instance.name for instance in instances if instance.master.startswith("SDF")}

    # the stitching step's own record
    reported = {}
    with open(arguments.report) as file:
        for line in file:
            found = re.match(r"chain (\d+): (\d+) flops, (\S+) to (\S+)\s*$", line)
            if not found:
                print(f"unreadable line in {arguments.report}: {line.rstrip()}")
                return 1
            reported[int(found.group(1))] = (int(found.group(2)), netlist_text.plain(found.group(3)),
                                             netlist_text.plain(found.group(4)))

    failures = 0
    lengths = []
    inverts = []
    seen = set()
    print("chain  flops  inverts  first flop")
    for chain in range(CHAINS):
        try:
            flops, inversions = trace(chain, drivers)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        print(f"{chain:5d}  {len(flops):5d}  {inversions % 2:7d}  {flops[0]}")
        if chain not in reported:
            print(f"FAIL chain {chain} is missing from the report")
            failures += 1
        elif reported[chain] != (len(flops), flops[0], flops[-1]):
            print(f"FAIL chain {chain} differs from the report: {reported[chain]}")
            failures += 1
        repeated = seen.intersection(flops)
        if repeated:
            print(f"FAIL chain {chain} repeats {len(repeated)} flops")
            failures += 1
        seen.update(flops)

    left_out = scan_flops - seen
    if left_out:
        print(f"FAIL {len(left_out)} scan flops are on no chain, for example {sorted(left_out)[0]}")
        failures += 1
    print(f"{len(seen)} of {len(scan_flops)} scan flops on {CHAINS} chains")

    with open(arguments.include, "w") as file:
        file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        file.write(f"localparam bit CHAIN_INVERT [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
