#!/usr/bin/env python3
"""Simulation models of the kit's cells in the flavors that the netlist uses."""

import argparse
import pathlib
import re

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = ""
    for name in SOURCES:
        text += pathlib.Path(arguments.model_dir, name).read_text() + "\n"

    # A flop's output moves 10 ps after its clock edge. Without it a flop behind
    # a clock gate or clock buffer, whose edge comes a few zero-delay steps late,
    # could already see the new value of a flop on the ungated clock.
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
    if count == 0:
        raise SystemExit("no flop outputs found in the cell models")

    # one copy of the cells for each flavor, the primitives only once
    primitives = "".join(re.findall(r"`ifdef _udp_def_\w+_\s.*?`endif\n", text, re.S))
    cells = re.sub(r"`ifdef _udp_def_\w+_\s.*?`endif\n", "", text, flags=re.S)
    output = ["`timescale 1ns/10ps", primitives]
    for flavor in FLAVORS:
        output.append(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    pathlib.Path(arguments.output).write_text("\n".join(output))


if __name__ == "__main__":
    main()
