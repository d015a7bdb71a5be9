#!/usr/bin/env python3
"""Collect the final timing and IR reports of the routed block for the
hand-off, from a sign-off run on the same layout and from our own port
timing."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

RAM_NOTE = ("# Estimate: paths to or from the SRAMs (fakeram7_256x34, fakeram_256x64) rest on the kit's\n"
            "# typical-only RAM views, derated 10% at every corner.\n")
IR_NOTE = ("# Estimate: the SRAMs are the kit's abstracts, and their power is the assumed 1.5 mW for each\n"
           "# 256x34 and 2.5 mW for each 256x64 macro.\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(text):
    raise SystemExit(f"views_reports: {text}")


def copy(source, target, header, needed):
    if not source.is_file():
        fail(f"{source} is missing")
    text = source.read_text()
    if needed not in text:
        fail(f"{source} has no '{needed}'")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(header + "\n" + text)
    print(f"{target} from {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--own", required=True, help="folder of our port timing, one subfolder a case")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--own-modes", nargs="+", help="our names of the same modes, for a speed grade")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff = Path(args.signoff)
    out = Path(args.out)

    # The sign-off run must be of this layout
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    hashes = set(report.get("inputs", {}).values())
    for layout in (args.def_file, args.gds):
        if sha256(layout) not in hashes:
            fail(f"the sign-off run in {signoff} did not read {layout} as it is now")
    figures = report.get("figures", {})
    source = f"# From the sign-off run in {signoff} (verdict {report.get('verdict')}) on this layout.\n"

    # Timing by mode and corner
    own_modes = args.own_modes or args.modes
    if len(own_modes) != len(args.modes):
        fail("--own-modes must name each mode of --modes")
    for mode, own_mode in zip(args.modes, own_modes):
        for corner in args.corners:
            case = f"{own_mode}_{corner.lower()}"
            title = f"# pse_top, mode {own_mode}, corner {corner}"
            for check in ("setup", "hold"):
                copy(signoff / "timing" / mode / corner / f"{check}.rpt", out / "timing" / f"{case}_{check}.rpt",
                     f"{title}: worst {check} paths, in ns and fF.\n{source}{RAM_NOTE}", "slack")
            own = (f"# Timed by flow/port_timing.tcl with the project's constraints, on the routed layout\n"
                   f"# and the sign-off run's SPEF, in ps and fF.\n")
            copy(Path(args.own) / f"original_{case}" / "ports.rpt", out / "timing" / f"{case}_ports.rpt",
                 f"{title}: worst port paths of each interface.\n{own}{RAM_NOTE}", "slack")
            copy(Path(args.own) / f"original_{case}" / "clocks.rpt", out / "timing" / f"{case}_clocks.rpt",
                 f"{title}: clock insertion delay and skew.\n{own}", "latency")

    # Static IR drop per rail
    ir_items = [item for item in report.get("checks", {}).get("ir", {}).get("items", [])
                if item["name"].startswith("drop/")]
    if not ir_items:
        fail(f"{report_path} has no IR drop per rail")
    for item in ir_items:
        net = item["name"].split("/", 1)[1]
        copy(signoff / "ir" / f"{net}.log", out / f"ir_{net}.rpt",
             f"# pse_top, static IR drop on {net}: {item['text']}.\n{source}{IR_NOTE}", "Worstcase IR drop")

    # Summary of the figures
    lines = [f"pse_top final figures from the sign-off run in {signoff}",
             f"verdict {report.get('verdict')}, layout {args.def_file} sha256 {sha256(args.def_file)}",
             "",
             "Worst slack in ns (rows with an SRAM path are estimates, see the reports)",
             f"{'mode':8}{'corner':8}{'setup':>10}{'hold':>10}"]
    for mode in args.modes:
        for corner in args.corners:
            keys = [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
            missing = [key for key in keys if key not in figures]
            if missing:
                fail(f"{report_path} has no {missing}")
            lines.append(f"{mode:8}{corner:8}{figures[keys[0]]:10.4f}{figures[keys[1]]:10.4f}")
    lines += ["", "Mean clock arrival at the registers in ns", f"{'clock':10}{'mode':8}{'corner':8}{'arrival':>10}"]
    for key in sorted(figures):
        if key.startswith("clock_arrival_") and key.endswith("_ns"):
            clock, mode, corner = key[len("clock_arrival_"):-3].rsplit("_", 2)
            lines.append(f"{clock:10}{mode:8}{corner:8}{figures[key]:10.4f}")
    for key in ("clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"):
        if key not in figures:
            fail(f"{report_path} has no {key}")
        lines.append(f"{key} {figures[key]:.4f}")
    lines += ["", "Static IR drop per rail (estimate, abstract SRAMs with assumed power)"]
    lines += [f"{item['name'].split('/', 1)[1]}: {item['text']}" for item in ir_items]
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
