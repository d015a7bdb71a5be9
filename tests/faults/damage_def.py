#!/usr/bin/env python3
"""A copy of a placed DEF with faults, for showing that the floorplan, scan and port-buffer checks fail."""

import argparse
import re
import sys


def swap_pins(text, first, second):
    """Exchange the placed points of two pins."""
    points = {}
    for name in (first, second):
        found = re.search(r"^\s*- " + re.escape(name) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                          text, re.M | re.S)
        if not found:
            raise SystemExit(f"pin {name} not found")
        points[name] = found
    # the later match first, so that the earlier offsets stay valid
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -points[pair[0]].start(1)):
        match = points[name]
        x, y = points[other].group(1), points[other].group(2)
        text = text[:match.start(1)] + x + " " + y + text[match.end(2):]
    return text


def cut_scan_input(text, instance):
    """Take one flop's SI off its net."""
    pattern = "( " + instance + " SI )"
    if text.count(pattern) != 1:
        raise SystemExit(f"{pattern} found {text.count(pattern)} times")
    return text.replace(" " + pattern, "", 1)


def to_centre(text, instance):
    """Move one placed cell to the middle of the die."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise SystemExit("no DIEAREA")
    x = (int(die.group(1)) + int(die.group(3))) // 2
    y = (int(die.group(2)) + int(die.group(4))) // 2
    found = list(re.finditer(r"^(\s*- " + re.escape(instance) + r" \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))",
                             text, re.M))
    if len(found) != 1:
        raise SystemExit(f"placed cell {instance} found {len(found)} times")
    match = found[0]
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN")
    parser.add_argument("--cut-scan", metavar="INSTANCE")
    parser.add_argument("--to-centre", metavar="INSTANCE")
    arguments = parser.parse_args()
    if not (arguments.swap_pins or arguments.cut_scan or arguments.to_centre):
        parser.error("no fault given")

    with open(arguments.source) as file:
        text = file.read()
    done = []
    if arguments.swap_pins:
        text = swap_pins(text, *arguments.swap_pins)
        done.append(f"pins {' and '.join(arguments.swap_pins)} exchanged")
    if arguments.cut_scan:
        text = cut_scan_input(text, arguments.cut_scan)
        done.append(f"{arguments.cut_scan} SI taken off its net")
    if arguments.to_centre:
        text = to_centre(text, arguments.to_centre)
        done.append(f"{arguments.to_centre} moved to the middle of the die")
    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"{arguments.target}: {', '.join(done)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
