#!/usr/bin/env python3
"""A copy of a placed DEF with two faults, for showing that the floorplan and scan check fails."""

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap-pins", nargs=2, metavar="PIN", required=True)
    parser.add_argument("--cut-scan", metavar="INSTANCE", required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()
    text = swap_pins(text, *arguments.swap_pins)
    text = cut_scan_input(text, arguments.cut_scan)
    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"{arguments.target}: pins {' and '.join(arguments.swap_pins)} exchanged, "
          f"{arguments.cut_scan} SI taken off its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
