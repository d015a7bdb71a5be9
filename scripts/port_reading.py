#!/usr/bin/env python3
"""Port reading: each port's buffer distance beside its port checks.

Joins the port-buffer table of flow/check_port_buffers.tcl (distance from
each pin to its buffer) with the views' per-port tables of one corner
(work/check/ports_CORNER.tsv of the model check: slack in the sign-off run,
the project's timing, the router's timing with the handed constraints and
the model, and the delay from the port to its first cell), and writes one
line per port and check, farthest buffer first.
"""

import argparse
import csv
import sys


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--buffers", required=True, help="port-buffer table")
    parser.add_argument("--ports", required=True, help="the views' per-port table of one corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", required=True, help="the run that made both tables, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    buffers = {row["port"]: row for row in read_tsv(args.buffers)}
    rows = read_tsv(args.ports)
    if not rows:
        sys.exit(f"{args.ports}: no port checks")
    missing = sorted({row["port"] for row in rows if row["port"] not in buffers})
    if missing:
        sys.exit(f"{args.buffers}: no buffer line for {', '.join(missing[:5])}")

    def distance(row):
        value = buffers[row["port"]]["distance_um"]
        return float(value) if value else -1.0

    rows.sort(key=lambda row: (-distance(row), row["port"], row["check"]))
    columns = ["port", "direction", "check", "cell", "distance_um", "port_to_cell_ps", "signoff", "ours",
               "router", "model", "model_over_signoff", "signoff_note"]
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Port reading at {args.corner.upper()} of {args.source}, written by scripts/port_reading.py\n")
        handle.write("# port_to_cell_ps: from the port to its first cell's pin, for an input with the\n"
                     "# neighbour's BUFx2 driver; slacks in ps\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            buffer = buffers[row["port"]]
            writer.writerow([row["port"], row["direction"], row["check"], buffer["cell"], buffer["distance_um"],
                             row["wire_delay"], row["signoff"], row["ours"], row["router"], row["model"],
                             row["model_over_signoff"], row["signoff_note"]])
    print(f"{len(rows)} port checks written to {args.out}")


if __name__ == "__main__":
    main()
