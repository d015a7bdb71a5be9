#!/usr/bin/env python3
"""Write the hand-off constraints of one mode and corner, with the measured
clock arrivals in place of the mean-arrival helper."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d*)?$")
SOURCE_SIBLING = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")


def words(line):
    """Split one Tcl command into its words, keeping brackets and braces whole."""
    found = []
    current = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError("unbalanced brackets")
    if current:
        found.append(current)
    return found


def shifted(value, offset, sign):
    if NUMBER.match(value):
        return f"[expr {{{value} {sign} ${offset}}}]"
    inner = re.fullmatch(r"\[expr \{(.*)\}\]", value)
    if inner and "[" not in inner.group(1):
        return f"[expr {{{inner.group(1)} {sign} ${offset}}}]"
    raise ValueError(f"delay value {value} is neither a number nor one expr")


class Resolver:
    def __init__(self, helper, arrivals, corner):
        self.helper = helper
        self.arrivals = arrivals
        self.corner = corner
        self.clocks = {}
        self.used = set()

    def arrival_lines(self, variable, clock):
        if clock not in self.arrivals:
            raise ValueError(f"no measured arrival for {clock}")
        pin, early, late = self.arrivals[clock]
        self.clocks[variable] = clock
        self.used.add(clock)
        return [
            f"# {clock} at {pin}, the register nearest the mean, at {self.corner}",
            f"set {variable}_early {early:.3f}",
            f"set {variable}_late {late:.3f}",
        ]

    def delay_line(self, indent, parts):
        command = parts[0]
        references = [word for word in parts if word.startswith("{*}$")]
        if len(references) != 1 or references[0][4:] not in self.clocks:
            raise ValueError("port delay without exactly one known clock reference")
        variable = references[0][4:]
        sides = [word for word in parts if word in ("-max", "-min")]
        if len(sides) != 1:
            raise ValueError("port delay without exactly one of -max and -min")
        side = sides[0]
        offset = f"{variable}_{'late' if side == '-max' else 'early'}"
        sign = "+" if command == "set_input_delay" else "-"
        resolved = []
        skip = False
        for index, word in enumerate(parts):
            if skip:
                skip = False
                continue
            if word == references[0]:
                resolved += ["-clock", self.clocks[variable]]
            elif word == side:
                if index + 1 >= len(parts) - 1:
                    raise ValueError(f"{side} has no value")
                resolved += [side, shifted(parts[index + 1], offset, sign)]
                skip = True
            else:
                resolved.append(word)
        return indent + " ".join(resolved)

    def lines(self, path):
        result = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                result += self.line(path, line)
            except ValueError as error:
                raise SystemExit(f"{path}:{number}: {error}: {line.strip()}")
        return result

    def line(self, path, line):
        text = line.strip()
        indent = line[:len(line) - len(line.lstrip())]
        if text.endswith("\\"):
            raise ValueError("continued lines are not resolved")
        if not text or text.startswith("#"):
            return [line]
        if text == f"source {self.helper}":
            return []
        sibling = SOURCE_SIBLING.match(text)
        if sibling:
            return self.lines(path.parent / sibling.group(1))
        if text.startswith("source ") or text.startswith("read_sdc "):
            raise ValueError("sources a file that is not resolved")
        arrival = ARRIVAL.match(text)
        if arrival:
            return [indent + item for item in self.arrival_lines(arrival.group(1), arrival.group(2))]
        if "at_mean_arrival" in text or "mean_clock_arrival" in text:
            raise ValueError("uses the mean-arrival helper in a form that is not resolved")
        if text.split()[0] in ("set_input_delay", "set_output_delay") and "{*}$" in text:
            return [self.delay_line(indent, words(text))]
        if any(re.search(rf"\${variable}\b", text) for variable in self.clocks):
            raise ValueError("uses a clock reference outside a port delay")
        return [line]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode-sdc", required=True, help="the mode's own constraints")
    parser.add_argument("--arrivals", required=True, help="clock, pin, early and late arrival in ps")
    parser.add_argument("--helper", required=True, help="the mean-arrival helper that the constraints source")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = {}
    for line in Path(args.arrivals).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise SystemExit(f"{args.arrivals}: cannot read: {line}")
        arrivals[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))

    corner = args.corner.upper()
    resolver = Resolver(args.helper, arrivals, corner)
    mode_sdc = Path(args.mode_sdc)
    body = resolver.lines(mode_sdc)
    if resolver.used != set(arrivals):
        raise SystemExit(f"measured clocks {sorted(arrivals)} but resolved {sorted(resolver.used)}")

    header = [
        f"# pse_top constraints in mode {args.mode} at the {corner} corner, for the routed block.",
        f"# Generated by scripts/handoff_sdc.py from {args.mode_sdc}, with the clock",
        "# arrivals that flow/port_timing.tcl measured on the routed layout. Do not edit.",
        "#",
        "# The port budgets count from the registers' mean clock arrival. Each clock",
        "# has it as two numbers, taken at the register clock pin nearest the mean:",
        "# the late arrival is added to every maximum delay and the early one to every",
        "# minimum delay (subtracted for outputs).",
        "",
        "# The clock tree is built, so the clocks are propagated.",
        "set ::clock_tree_built 1",
        "",
    ]
    Path(args.out).write_text("\n".join(header + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
