#!/usr/bin/env python3
"""Damage copies of the hand-off views, and hold each check to reporting
the damage."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces")


def remove_arc(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in the model")
    end = block_end(text, start)
    body = text[start:end]
    for match in re.finditer(r"timing\(\)\s*\{", body):
        group_end = block_end(body, match.start())
        if f"timing_type : {timing_type};" in body[match.start():group_end]:
            body = body[:match.start()] + body[group_end:]
            return text[:start] + body + text[end:]
    raise SystemExit(f"{pin} has no {timing_type} arc")


def loosen_hold(text, pin, picoseconds):
    """Lower every value of the pin's hold constraints, which gives it more hold slack."""
    if 'time_unit : "1ps";' not in text:
        raise SystemExit("the model's time unit is not 1 ps")
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in the model")
    end = block_end(text, start)
    body = text[start:end]
    for match in re.finditer(r"timing\(\)\s*\{", body):
        group_end = block_end(body, match.start())
        group = body[match.start():group_end]
        if "timing_type : hold_rising;" in group:
            group = re.sub(r"values\((.*?)\);", lambda values: re.sub(
                r"-?\d+(\.\d*)?", lambda number: f"{float(number.group()) - picoseconds:g}", values.group()),
                group, flags=re.S)
            body = body[:match.start()] + group + body[group_end:]
            return text[:start] + body + text[end:]
    raise SystemExit(f"{pin} has no hold_rising arc")


def pin_rect(text, pin):
    match = re.search(rf"PIN {re.escape(pin)}\n.*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in the abstract")
    return match


def damage(args):
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["Faults planted in copies of the views"]

    model = (views / "pse_top_ss.lib").read_text()
    (out / "pse_top_ss.lib").write_text(remove_arc(model, "cand0_valid", "setup_rising"))
    lines.append("pse_top_ss.lib: the setup_rising arc of cand0_valid removed")
    (out / "pse_top_ss_hold.lib").write_text(loosen_hold(model, "cu_ready", 10))
    lines.append("pse_top_ss_hold.lib: the hold constraints of cu_ready lowered by 10 ps")
    lines.append("pse_top_ss.lib as the FF model: the slow model given to the fast corner's check")

    lef = (views / "pse_top.lef").read_text()
    first, second = pin_rect(lef, "cand0_data[3]"), pin_rect(lef, "cand0_data[4]")
    if first.start() > second.start():
        first, second = second, first
    swapped = (lef[:first.start(1)] + " ".join(second.groups()) + lef[first.end(4):second.start(1)]
               + " ".join(first.groups()) + lef[second.end(4):])
    (out / "swapped.lef").write_text(swapped)
    lines.append(f"pse_top.lef: cand0_data[3] and cand0_data[4] swapped (x = {first.group(1)} and {second.group(1)})")
    ready = pin_rect(lef, "cu_ready")
    x0, y0, x1, y1 = (float(value) for value in ready.groups())
    moved = lef[:ready.start(1)] + f"{x0:.3f} {y0 + 1:.3f} {x1:.3f} {y1 + 1:.3f}" + lef[ready.end(4):]
    (out / "off_edge.lef").write_text(moved)
    lines.append(f"pse_top.lef: cu_ready moved 1 um into the block, off the south edge (y = {y0 + 1:.3f})")

    sdc = (views / "sdc" / f"{args.sdc}.sdc").read_text()
    match = re.search(r"^set core_clock_late ([\d.]+)$", sdc, re.M)
    if not match:
        raise SystemExit(f"{args.sdc}.sdc has no core_clock_late")
    late = float(match.group(1))
    sdc = sdc[:match.start(1)] + f"{late + 5:.3f}" + sdc[match.end(1):]
    (out / f"{args.sdc}.sdc").write_text(sdc)
    lines.append(f"sdc/{args.sdc}.sdc: the late arrival of clk raised by 5 ps, from {late:.3f} to {late + 5:.3f}")
    print("\n".join(lines))
    return 0


def expect(args):
    result = subprocess.run(args.command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failures = []
    details = 0
    reported = False
    for line in output.splitlines():
        if line.startswith("FAIL "):
            failures.append(line)
            details = 0
            matched = args.pattern in line
            reported = reported or (matched and not args.detail)
        elif line.startswith("    ") and failures:
            reported = reported or (matched and args.detail is not None and args.detail in line)
            if details < 3:
                failures.append(line)
                details += 1
    reported = reported and result.returncode != 0
    with open(args.record, "a") as record:
        record.write(f"\n{args.name}: {'reported' if reported else 'NOT REPORTED'} (exit {result.returncode})\n")
        for line in failures or output.splitlines()[-5:]:
            record.write(f"  {line}\n")
    print(f"{args.name}: {'reported' if reported else 'NOT REPORTED'}")
    return 0 if reported else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command_name", required=True)
    planted = commands.add_parser("damage", help="write the damaged copies")
    planted.add_argument("--views", required=True)
    planted.add_argument("--sdc", required=True, help="the handed constraints to damage, as MODE_CORNER")
    planted.add_argument("--out", required=True)
    judged = commands.add_parser("expect", help="run one check, which must fail on the damage")
    judged.add_argument("--name", required=True)
    judged.add_argument("--pattern", required=True, help="text that a FAIL line must hold")
    judged.add_argument("--detail", help="text that one of that FAIL line's listed items must hold")
    judged.add_argument("--record", required=True)
    judged.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command_name == "expect":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            raise SystemExit("no check to run")
        return expect(args)
    return damage(args)


if __name__ == "__main__":
    sys.exit(main())
