#!/usr/bin/env python3
"""Hand-off views of pse_top against the ports of its RTL."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def rtl_ports(path):
    text = Path(path).read_text()
    header = re.search(r"module\s+pse_top\s*\((.*?)\);", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.append((name, direction, high - low + 1,
                          [f"{name}[{bit}]" for bit in range(low, high + 1)]))
        else:
            ports.append((name, direction, 1, [name]))
    return ports


def lef_pins(path):
    pins = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": None, "layers": set()}
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] in (["DIRECTION"], ["USE"]):
            pins[name][words[0].lower()] = words[1]
        elif name and words[:1] == ["LAYER"]:
            pins[name]["layers"].add(words[1])
    return pins


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, direction, width, _ in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bus}{name}")
        connections.append(f"    .{name}({name})")
    path.write_text("module pse_views_check (\n" + ",\n".join(declarations) + "\n);\n"
                    "  pse_top u_block (\n" + ",\n".join(connections) + "\n  );\n"
                    "endmodule\n")


def check(ok, text, failures):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    failures = []

    ports = rtl_ports(args.rtl)
    bits = {bit: direction for _, direction, _, names in ports for bit in names}

    # LEF pins
    pins = lef_pins(args.lef)
    missing = [bit for bit in bits if bit not in pins]
    wrong = [bit for bit, direction in bits.items()
             if bit in pins and pins[bit]["direction"] != direction.upper()]
    extra = [pin for pin in pins if pin not in bits and pin not in ("VDD", "VSS")]
    check(not missing and not wrong and not extra,
          f"LEF has {len(bits) - len(missing)} signal pins of {len(bits)} ports"
          + (f", missing {missing[:5]}" if missing else "")
          + (f", wrong direction {wrong[:5]}" if wrong else "")
          + (f", extra {extra[:5]}" if extra else ""), failures)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply, {"use": None, "layers": set()})
        check(pin["use"] == use and pin["layers"] == {"M9"},
              f"LEF supply pin {supply} is {pin['use']} on {sorted(pin['layers'])}", failures)

    # Liberty models read back
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "pse_views_check.v"
    write_wrapper(ports, wrapper)
    arrivals = {}
    for corner, model in (("ss", args.slow), ("ff", args.fast)):
        env = dict(os.environ, MODEL_LIB=model, MODEL_WRAPPER=str(wrapper))
        result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "check_timing_model.tcl")],
                                env=env, capture_output=True, text=True)
        (work / f"{corner}.log").write_text(result.stdout + result.stderr)
        summary = re.search(r"^PORTS (\d+) MODEL (\d+) MISSING (\d+)$", result.stdout, re.M)
        check(result.returncode == 0 and summary is not None
              and summary.group(1) == summary.group(2) == str(len(bits)) and summary.group(3) == "0",
              f"{corner.upper()} model read back with "
              + (f"{summary.group(2)} pins for {summary.group(1)} ports, {summary.group(3)} missing"
                 if summary else "no port summary"), failures)
        arrivals[corner] = {name: float(value) for name, value in
                            re.findall(r"^CLOCK_TO_OUTPUT (\S+) ([\d.]+)$", result.stdout, re.M)}

    # Slow against fast clock-to-output
    outputs = sorted(set(arrivals["ss"]) & set(arrivals["ff"]))
    slower = [name for name in outputs if arrivals["ss"][name] > arrivals["ff"][name]]
    for name in ("cu_valid", max(outputs, key=lambda name: arrivals["ss"][name], default=None)):
        if name in outputs:
            print(f"clock to {name}: SS {arrivals['ss'][name]:.1f} ps, FF {arrivals['ff'][name]:.1f} ps")
    check(len(outputs) == 33 and len(slower) == len(outputs),
          f"SS clock-to-output above FF on {len(slower)} of {len(outputs)} CU outputs", failures)

    print(f"VIEWS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
