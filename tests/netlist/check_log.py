#!/usr/bin/env python3
"""Verdict of a netlist simulation from its log."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--require", action="append", default=[], help="a line that must appear")
    parser.add_argument("--figure", action="append", default=[], nargs=2, metavar=("PATTERN", "MAX"),
                        help="a line with one number in parentheses that must be present and at most MAX")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    errors = [line for line in lines if re.match(r"\s*(ERROR|%Error|Error)", line)]
    for line in errors[:10]:
        print(f"FAIL {line}")
    failures += len(errors)

    for wanted in arguments.require:
        if wanted in lines:
            print(f"PASS {wanted}")
        else:
            print(f"FAIL missing line '{wanted}'")
            failures += 1

    for pattern, limit in arguments.figure:
        values = [re.fullmatch(pattern, line) for line in lines]
        values = [int(found.group(1)) for found in values if found]
        if len(values) != 1:
            print(f"FAIL '{pattern}' found {len(values)} times")
            failures += 1
        elif values[0] > int(limit):
            print(f"FAIL {values[0]} over {limit} in '{pattern}'")
            failures += 1
        else:
            print(f"PASS {values[0]}, at most {limit}, in '{pattern}'")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
