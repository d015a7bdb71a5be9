#!/usr/bin/env python3
"""Checks of the hand-off views of pse_top: the abstract, the handed
constraints and the Liberty models."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent

INTERFACES = (
    ("candidate lanes", ("cand0_*", "cand1_*")),
    ("CU stream", ("cu_*",)),
    ("register port", ("reg_*",)),
    ("scan", ("scan_in*", "scan_out*")),
    ("resets", ("rst_n", "cfg_rst_n")),
)


class Checks:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures.append(text)

    def verdict(self, name):
        print(f"{name} {'FAIL' if self.failures else 'PASS'}")
        return 1 if self.failures else 0


def interface_of(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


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


# Abstract

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif key == "OBS":
            pin = None
            shapes = "obs"
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if shapes == "obs":
                lef["obs"].setdefault(layer, []).append(rect)
            elif shapes is not None:
                shapes.append((layer, rect))
            else:
                raise SystemExit(f"{path}:{number}: RECT outside a pin or OBS")
        elif key == "END" and len(words) == 1 and shapes == "obs":
            shapes = None
        elif key == "END" and pin is not None and words[1:2] == [next(reversed(lef["pins"]))]:
            pin = None
            shapes = None
    if lef["size"] is None:
        raise SystemExit(f"{path}: no SIZE")
    return lef


def read_pin_order(path):
    order = {}
    edge = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line in ("south", "west", "north", "east"):
            edge = line
            order[edge] = []
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            order[edge] += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", line) and edge:
            order[edge].append(line)
        else:
            raise SystemExit(f"{path}: cannot read: {line}")
    return order


def read_mesh(path):
    """Special-net stripes of the DEF, as {(net, layer): [rect in um]}."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no SPECIALNETS")
    mesh = {}
    for statement in text[start:end].split(";"):
        net = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not net:
            continue
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)([^\n]*)", statement):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            if int(width) == 0 or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            half = int(width) // 2
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            mesh.setdefault((net.group(1), layer), []).append(tuple(value / units for value in rect))
    return mesh


def inside(inner, outer, slack=0.0005):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def check_lef(args):
    checks = Checks()
    ports = rtl_ports(args.rtl)
    bits = {bit: direction for _, direction, _, names in ports for bit in names}
    lef = read_lef(args.lef)
    width, height = lef["size"]
    pins = lef["pins"]
    die = (0.0, 0.0, width, height)
    print(f"LEF {args.lef}: {width} x {height} um, {len(pins)} pins")

    # Signal pins against the RTL
    missing = [bit for bit in bits if bit not in pins]
    wrong = [bit for bit, direction in bits.items()
             if bit in pins and pins[bit]["direction"] != direction.upper()]
    extra = [pin for pin in pins if pin not in bits and pins[pin]["use"] not in ("POWER", "GROUND")]
    checks.check(not missing and not wrong and not extra,
                 f"LEF has {len(bits) - len(missing)} signal pins of {len(bits)} ports"
                 + (f", missing {missing[:5]}" if missing else "")
                 + (f", wrong direction {wrong[:5]}" if wrong else "")
                 + (f", extra {extra[:5]}" if extra else ""))

    # Signal pins on their edges, in the pin order
    order = read_pin_order(args.pin_order)
    listed = [name for names in order.values() for name in names]
    checks.check(sorted(listed) == sorted(bits),
                 f"pin order lists {len(listed)} pins for {len(bits)} ports")
    edge_axis = {"south": (1, 0.0, 0), "north": (3, height, 0), "west": (0, 0.0, 1), "east": (2, width, 1)}
    for edge, names in order.items():
        index, boundary, along = edge_axis[edge]
        placed = []
        off = []
        layers = set()
        for name in names:
            shapes = pins.get(name, {"shapes": []})["shapes"]
            if len(shapes) != 1:
                off.append(f"{name} has {len(shapes)} shapes")
                continue
            layer, rect = shapes[0]
            layers.add(layer)
            if abs(rect[index] - boundary) > 0.0005 or not inside(rect, die):
                off.append(f"{name} at ({rect[0]}, {rect[1]})")
                continue
            placed.append((((rect[along] + rect[along + 2]) / 2), name))
        found = [name for _, name in sorted(placed)]
        expected = [name for name in names if name in found]
        first = next((at for at, (a, b) in enumerate(zip(found, expected)) if a != b), None)
        checks.check(not off, f"{edge} edge: {len(names) - len(off)} of {len(names)} pins touch the edge"
                     + (f", off it: {off[:3]}" if off else ""))
        checks.check(first is None,
                     f"{edge} edge: pins follow the pin order" + ("" if first is None else
                     f", position {first} holds {found[first]} where {expected[first]} belongs"))
        checks.check(len(layers) == 1, f"{edge} edge: pins on {sorted(layers)}")

    # Supply pins
    mesh = read_mesh(args.def_file)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply, {"use": None, "shapes": []})
        layers = sorted({layer for layer, _ in pin["shapes"]})
        spanning = [rect for layer, rect in pin["shapes"]
                    if abs(rect[1]) < 0.0005 and abs(rect[3] - height) < 0.0005]
        checks.check(pin["use"] == use and layers == ["M9"] and pin["shapes"]
                     and len(spanning) == len(pin["shapes"]),
                     f"LEF supply pin {supply} is {pin['use']} on {layers}, "
                     f"{len(spanning)} of {len(pin['shapes'])} straps reach both edges")

    # Obstructions
    obs = lef["obs"]
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        whole = any(inside(die, rect) for rect in obs.get(layer, []))
        checks.check(whole, f"OBS on {layer} covers the whole block")
    for layer in ("M8", "M9"):
        stripes = [rect for (net, mesh_layer), rects in mesh.items() if mesh_layer == layer for rect in rects]
        pin_shapes = [rect for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                      for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        blocked = obs.get(layer, []) + pin_shapes
        open_stripes = [stripe for stripe in stripes if not any(inside(stripe, rect) for rect in blocked)]
        beyond = [rect for rect in obs.get(layer, []) if not any(inside(rect, stripe) for stripe in stripes)]
        checks.check(stripes and not open_stripes and not beyond,
                     f"{layer}: {len(stripes) - len(open_stripes)} of {len(stripes)} mesh stripes blocked "
                     f"({len(obs.get(layer, []))} OBS, {len(pin_shapes)} pin shapes), "
                     f"{len(beyond)} OBS beyond the mesh")
    unexpected = sorted(set(obs) - {f"M{index}" for index in range(1, 10)})
    checks.check(not unexpected, f"no OBS on other layers {unexpected}")
    return checks.verdict("LEF")


# Constraints

def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold"):
            raise SystemExit(f"{path}: cannot read: {line}")
        name, direction, check, slack, clock, arrival = fields
        slacks[(name, check)] = {
            "direction": direction,
            "slack": None if slack == "none" else float(slack),
            "clock": clock,
            "arrival": float(arrival) if arrival else None,
        }
    if not slacks:
        raise SystemExit(f"{path}: no ports")
    return slacks


def read_signoff(path):
    """Port slacks of a sign-off run in ps, and each endpoint's slack and
    startpoint, as two dicts keyed by (name, check).

    The run records the worst path of each endpoint. An output is its own
    endpoint, while an input gets the worst of the endpoints whose worst path
    starts at it, which is above its own worst slack, or no figure, where a
    worse path from elsewhere ends at every endpoint that it reaches."""
    ports = {}
    ends = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise SystemExit(f"{path}: cannot read: {line}")
        _, side, _, at_port, slack, end, start = fields
        check = "setup" if side == "max" else "hold"
        slack = float(slack) * 1000
        ends[(end, check)] = min(ends.get((end, check), (slack, start)), (slack, start))
        port = end if at_port == "1" else start
        if "/" not in port:
            ports[(port, check)] = min(ports.get((port, check), slack), slack)
    if not ports:
        raise SystemExit(f"{path}: no port paths")
    return ports, ends


def hidden(key, ours, signoff, tolerance):
    """Whether the run records, at the endpoint of our worst path from an
    input, a path from elsewhere with no more slack than ours."""
    ports, ends, wires = signoff
    end = ends.get((wires.get(key, {}).get("far"), key[1]))
    return end is not None and end[1] != key[0] and end[0] <= ours + tolerance


def read_wires(path):
    wires = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("setup", "hold"):
            raise SystemExit(f"{path}: cannot read: {line}")
        name, _, check, pin, cell, delay, far = fields
        wires[(name, check)] = {"pin": pin, "cell": cell, "delay": float(delay), "far": far}
    return wires


def session_log(checks, path, done):
    text = Path(path).read_text()
    begin, end = text.find("SDC BEGIN"), text.find("SDC END")
    checks.check(begin >= 0 and end > begin, f"{path}: the constraints were read to the end")
    if begin >= 0 and end > begin:
        messages = [line for line in text[begin:end].splitlines() if re.search(r"warning|error", line, re.I)]
        checks.check(not messages, f"{len(messages)} warnings or errors while reading the constraints"
                     + "".join(f"\n    {line}" for line in messages[:10]))
    checks.check(done in text, f"{path}: the session finished")


def compare(checks, reference, measured, tolerance, label, keys=None):
    keys = sorted(reference) if keys is None else keys
    worst = (0.0, None)
    differ = []
    one_sided = []
    for key in keys:
        expected = reference[key]["slack"]
        found = measured.get(key, {"slack": None})["slack"]
        if expected is None or found is None:
            if expected != found:
                one_sided.append(f"{key[0]} {key[1]}: {'no check' if expected is None else f'{expected:.2f} ps'}"
                                 f" against {'no check' if found is None else f'{found:.2f} ps'}")
            continue
        gap = abs(found - expected)
        if gap > worst[0]:
            worst = (gap, key)
        if gap > tolerance:
            differ.append(f"{key[0]} {key[1]}: {expected:.2f} against {found:.2f} ps")
    checks.check(not one_sided, f"{label}: {len(one_sided)} port checks timed on one side only"
                 + "".join(f"\n    {line}" for line in one_sided[:10]))
    checks.check(not differ, f"{label}: {len(keys)} port checks, worst difference {worst[0]:.3f} ps"
                 + (f" at {worst[1][0]} {worst[1][1]}" if worst[1] else "")
                 + f", {len(differ)} over {tolerance} ps"
                 + "".join(f"\n    {line}" for line in differ[:10]))


def check_sdc(args):
    checks = Checks()
    text = Path(args.sdc).read_text()
    print(f"SDC {args.sdc}")
    checks.check("Generated by" in "\n".join(text.splitlines()[:5]), "the file says that it is generated")
    sourced = [line.strip() for line in text.splitlines()
               if re.match(r"\s*(source|read_sdc|package)\b", line)
               or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line.split("#")[0])]
    checks.check(not sourced, f"{len(sourced)} lines source a file or call the helper"
                 + "".join(f"\n    {line}" for line in sourced[:5]))
    session_log(checks, args.log, "PORT TIMING DONE")
    original = read_slacks(args.original)
    compare(checks, original, read_slacks(args.handed), args.tolerance,
            "port slacks against the original constraints")

    # Our timing with the original constraints against the sign-off run
    # An input whose worst path is hidden at its endpoint in the run's record
    # is held to that endpoint's figure instead.
    ports, ends = read_signoff(args.signoff_tsv)
    signoff = (ports, ends, read_wires(args.wires))
    timed = [key for key in sorted(original) if original[key]["slack"] is not None]
    worst = (0.0, None)
    differ = []
    behind = 0
    for key in timed:
        ours = original[key]["slack"]
        figure = ports.get(key)
        if figure is not None and abs(ours - figure) <= args.signoff_tolerance:
            if abs(ours - figure) > worst[0]:
                worst = (abs(ours - figure), key)
            continue
        if original[key]["direction"] == "input" and (figure is None or figure > ours) \
                and hidden(key, ours, signoff, args.signoff_tolerance):
            behind += 1
            continue
        differ.append(f"{key[0]} {key[1]}: ours {ours:.3f}, sign-off "
                      + ("none" if figure is None else f"{figure:.3f}") + " ps")
    missing = [f"{key[0]} {key[1]}: sign-off {figure:.3f} ps, ours none" for key, figure in sorted(ports.items())
               if original.get(key, {}).get("slack") is None]
    checks.check(not differ and not missing,
                 f"our port slacks against the sign-off run: {len(timed) - behind} port checks, worst difference "
                 f"{worst[0]:.3f} ps" + (f" at {worst[1][0]} {worst[1][1]}" if worst[1] else "")
                 + f", {len(differ) + len(missing)} over {args.signoff_tolerance} ps or on one side only; "
                 f"{behind} input checks hidden in the run behind worse paths to the same endpoints"
                 + "".join(f"\n    {line}" for line in (differ + missing)[:10]))
    return checks.verdict("SDC")


# Liberty models

def read_config(path, root):
    config = tomllib.loads(Path(path).read_text())
    entries = {"port": [], "clock": []}
    if "include" in config:
        included = read_config(root / config["include"], root)
        for kind in entries:
            entries[kind] += included[kind]
    timing = config.get("timing", {})
    entries["port"] += timing.get("port", [])
    entries["clock"] += timing.get("clock", [])
    return entries


def first(entries, name, mode, keys):
    for entry in entries:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(name, entry["name"]):
            for key in keys:
                if key in entry:
                    return key, entry[key]
    return None, None


def top_constraints(config, mode, block, arrivals, derates, periods_given):
    offsets = {}
    for line in arrivals:
        clock, _, early, late = line.split("\t")
        offsets[clock] = (float(early), float(late))
    lines = []
    periods = {}
    for clock in sorted(offsets):
        _, period = first(config["clock"], clock, mode, ["period_ns"])
        period = periods_given.get(clock, period)
        _, uncertainty = first(config["clock"], clock, mode, ["uncertainty_ns"])
        if period is None or uncertainty is None:
            raise SystemExit(f"the sign-off configuration has no period or uncertainty for {clock}")
        periods[clock] = period * 1000
        lines += [f"create_clock -name {clock} -period {period * 1000:g} [get_ports {clock}]",
                  f"set_clock_uncertainty -setup {uncertainty[1] * 1000:g} [get_clocks {clock}]",
                  f"set_clock_uncertainty -hold {uncertainty[0] * 1000:g} [get_clocks {clock}]"]
    lines.append("set_propagated_clock [all_clocks]")
    lines += ["# The model's delay arcs are nominal and its checks hold the block's own",
              "# derates, so the top's derates go on cell delays alone."] + derates
    _, driver = first(config["port"], "*", mode, ["driver"])
    _, load = first(config["port"], "*", mode, ["load_ff"])
    lines += [f"set_driving_cell -lib_cell {driver} [all_inputs]", f"set_load {load:g} [all_outputs]"]

    for (name, check), port in sorted(block.items()):
        if check != "setup" or not port["clock"]:
            continue
        clock = port["clock"]
        early, late = offsets[clock]
        if port["direction"] == "input":
            key, budget = first(config["port"], name, mode, ["input_ns", "input_pct"])
            command, sign = "set_input_delay", 1
        else:
            key, budget = first(config["port"], name, mode, ["output_ns", "output_pct"])
            command, sign = "set_output_delay", -1
        if budget is None:
            raise SystemExit(f"the sign-off configuration gives {name} no budget in mode {mode}")
        scale = periods[clock] / 100 if key.endswith("_pct") else 1000
        low, high = budget[0] * scale, budget[1] * scale
        lines += [f"{command} -clock {clock} -max {high + sign * late:.3f} [get_ports {{{name}}}]",
                  f"{command} -clock {clock} -min {low + sign * early:.3f} [get_ports {{{name}}}]"]
    return "\n".join(lines) + "\n"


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


def write_table(path, block, original, model, signoff):
    """Every port check of the model side by side with the block's timings,
    and the worst path's wire at the port in our timing. A sign-off figure
    marked hidden is not the port's own worst path."""
    def figure(value):
        return "" if value is None else f"{value:.3f}"

    ports, _, wires = signoff
    lines = ["\t".join(("port", "direction", "check", "clock", "signoff", "ours", "router", "model",
                        "model_over_signoff", "signoff_note", "cell_pin", "cell", "wire_delay", "far_end"))]
    for key in sorted(block):
        slacks = [ports.get(key)] + [table.get(key, {}).get("slack") for table in (original, block, model)]
        wire = wires.get(key, {})
        over = slacks[3] - slacks[0] if None not in (slacks[0], slacks[3]) else None
        note = "hidden" if slacks[1] is not None and hidden(key, slacks[1], signoff, 0.1) else ""
        lines.append("\t".join([key[0], block[key]["direction"], key[1], block[key]["clock"]]
                               + [figure(value) for value in slacks + [over]] + [note]
                               + [wire.get("pin", ""), wire.get("cell", ""), figure(wire.get("delay")),
                                  wire.get("far", "")]))
    path.write_text("\n".join(lines) + "\n")


def check_model(args):
    checks = Checks()
    root = Path(args.root)
    ports = rtl_ports(args.rtl)
    bits = [bit for _, _, _, names in ports for bit in names]
    corner = args.corner.upper()
    print(f"Liberty model {args.lib} at {corner}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "pse_views_check.v"
    write_wrapper(ports, wrapper)
    block = read_slacks(args.block)
    other = read_slacks(args.other_block)
    original = read_slacks(args.original)
    config = read_config(Path(args.config), root)
    arrivals = Path(args.arrivals).read_text().splitlines()
    derates = [line.strip() for line in Path(args.constraints).read_text().splitlines()
               if re.fullmatch(r"set_timing_derate -(early|late) [\d.]+ -cell_delay", line.strip())]
    checks.check(len(derates) == 2, f"{len(derates)} derates on cell delays in {args.constraints}")
    top_sdc = work / f"top_{args.corner}.sdc"
    # A faster speed grade than the configuration's period
    periods_given = {}
    for entry in args.period:
        clock, _, value = entry.partition("=")
        periods_given[clock] = float(value)
    top_sdc.write_text(top_constraints(config, args.mode, block, arrivals, derates, periods_given))

    # Read back in a one-cell top
    slacks = work / f"model_{args.corner}.tsv"
    log = work / f"model_{args.corner}.log"
    slacks.unlink(missing_ok=True)
    env = dict(os.environ, MODEL_LIB=args.lib, MODEL_WRAPPER=str(wrapper), MODEL_TOP_SDC=str(top_sdc),
               MODEL_DRIVER_LIBS=" ".join(args.driver_libs), TIMING_SLACKS=str(slacks))
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "check_timing_model.tcl")],
                                env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        checks.check(False, f"the read-back ran past {args.timeout} s")
        return checks.verdict("MODEL")
    log.write_text(result.stdout + result.stderr)
    summary = re.search(r"^PORTS (\d+) MODEL (\d+) MISSING (\d+)$", result.stdout, re.M)
    checks.check(result.returncode == 0 and summary is not None
                 and summary.group(1) == summary.group(2) == str(len(bits)) and summary.group(3) == "0",
                 f"{corner} model read back with "
                 + (f"{summary.group(2)} pins for {summary.group(1)} ports, {summary.group(3)} missing"
                    if summary else f"no port summary (exit {result.returncode})"))
    session_log(checks, log, "READ BACK DONE")
    if not slacks.exists():
        return checks.verdict("MODEL")
    model = read_slacks(slacks)

    # Port slacks against the router's timing of the routed block, and never
    # above the sign-off timer's
    clocked = [key for key, port in block.items() if port["clock"]]
    compare(checks, block, model, args.tolerance, f"{corner} port slacks against the router on the routed block",
            clocked)
    ports, ends = read_signoff(args.signoff_tsv)
    record = (ports, ends, read_wires(args.wires))

    # An input whose worst path the run's record hides at its endpoint,
    # behind a path from elsewhere with no more slack, is held to our timing,
    # which the constraint check holds to that endpoint's figure.
    reference = {}
    hidden_keys = 0
    for key in clocked:
        ours = original.get(key, {}).get("slack")
        if key in ports:
            reference[key] = ports[key]
        elif block[key]["direction"] == "input" and ours is not None and hidden(key, ours, record, 0.1):
            reference[key] = ours
            hidden_keys += 1
    unnamed = sorted({name for name, _ in clocked} - {name for name, _ in reference})
    checks.check(not unnamed, f"{corner} sign-off run names {len({name for name, _ in clocked}) - len(unnamed)} of "
                 f"{len({name for name, _ in clocked})} clocked ports, {hidden_keys} input checks hidden behind "
                 "worse paths to the same endpoints" + (f", not {unnamed[:10]}" if unnamed else ""))
    above = sorted(((model[key]["slack"] - reference[key], key) for key in clocked if key in reference
                    and model.get(key, {}).get("slack") is not None), reverse=True)
    optimistic = [f"{key[0]} {key[1]}: model {model[key]['slack']:.2f}, sign-off run {reference[key]:.2f} ps"
                  for gap, key in above if gap > args.tolerance]
    checks.check(not optimistic, f"{corner} model above the sign-off run by more than {args.tolerance} ps on "
                 f"{len(optimistic)} of {len(above)} port checks"
                 + (f", most {above[0][0]:.2f} ps at {above[0][1][0]} {above[0][1][1]}" if above else "")
                 + "".join(f"\n    {line}" for line in optimistic[:10]))
    if args.table:
        write_table(Path(args.table), block, original, model, record)

    # By interface, with the sign-off run's figures beside them
    signoff = {}
    for (name, check), slack in ports.items():
        key = (interface_of(name), check)
        signoff[key] = min(signoff.get(key, slack), slack)
    print(f"{corner} worst port slack in ps: sign-off run, our timing with the original constraints,"
          " the router with the handed ones, and the model")
    print(f"  {'interface':16} {'check':6} {'sign-off':>9} {'ours':>9} {'router':>9} {'model':>9}")
    for interface, _ in INTERFACES[:4]:
        for check in ("setup", "hold"):
            keys = [key for key in clocked if key[1] == check and interface_of(key[0]) == interface]
            if not keys:
                continue
            columns = []
            for table in (original, block, model):
                values = [table.get(key, {}).get("slack") for key in keys]
                columns.append(f"{min(values):9.1f}" if None not in values else f"{'missing':>9}")
            reference = signoff.get((interface, check))
            print(f"  {interface:16} {check:6} " + (f"{reference:9.1f}" if reference is not None else f"{'-':>9}")
                  + " " + " ".join(columns))

    # Clock-to-output of the CU stream, which each model must take from its
    # own corner
    outputs = [name for name in bits if name.startswith("cu_") and block.get((name, "setup"), {}).get("arrival")]
    for check, side in (("setup", "latest"), ("hold", "earliest")):
        gaps = []
        apart = []
        for name in outputs:
            found = model.get((name, check), {}).get("arrival")
            gaps.append(float("inf") if found is None else abs(found - block[(name, check)]["arrival"]))
            apart.append(float("inf") if found is None else abs(found - other[(name, check)]["arrival"]))
        example = ""
        if model.get(("cu_valid", check), {}).get("arrival") is not None and ("cu_valid", check) in other:
            example = (f" (cu_valid: model {model[('cu_valid', check)]['arrival']:.1f}, block "
                       f"{block[('cu_valid', check)]['arrival']:.1f}, other corner "
                       f"{other[('cu_valid', check)]['arrival']:.1f} ps)")
        checks.check(bool(outputs) and max(gaps) <= args.tolerance and min(apart) > 2 * args.tolerance,
                     f"{corner} {side} clock-to-output on {len(outputs)} CU outputs: at most "
                     f"{max(gaps, default=0):.2f} ps from the block at {corner}, at least "
                     f"{min(apart, default=0):.1f} ps from the other corner" + example)
    return checks.verdict("MODEL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="the abstract against the RTL, the pin order and the layout")
    lef.add_argument("--rtl", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pin-order", required=True)
    lef.add_argument("--def", dest="def_file", required=True, help="the routed layout, for its power mesh")

    sdc = commands.add_parser("sdc", help="a handed constraints file against the original constraints")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--log", required=True, help="the timing session that read the handed file")
    sdc.add_argument("--original", required=True, help="port slacks with the original constraints")
    sdc.add_argument("--handed", required=True, help="port slacks with the handed file")
    sdc.add_argument("--tolerance", type=float, default=1.0, help="ps")
    sdc.add_argument("--signoff-tsv", required=True, help="the sign-off run's timing facts in this mode and corner")
    sdc.add_argument("--wires", required=True, help="the wire at each port in our timing")
    sdc.add_argument("--signoff-tolerance", type=float, default=0.1, help="ps")

    model = commands.add_parser("model", help="a Liberty model read back in a one-cell top")
    model.add_argument("--lib", required=True)
    model.add_argument("--corner", required=True)
    model.add_argument("--mode", default="func")
    model.add_argument("--period", action="append", default=[], help="CLOCK=NS, for a faster grade")
    model.add_argument("--rtl", required=True)
    model.add_argument("--config", required=True, help="the sign-off configuration")
    model.add_argument("--root", default=".", help="the project's root, for the configuration's paths")
    model.add_argument("--constraints", required=True, help="the handed constraints the model was written from")
    model.add_argument("--arrivals", required=True, help="measured clock arrivals at this corner")
    model.add_argument("--block", required=True, help="the router's port slacks of the routed block at this corner")
    model.add_argument("--other-block", required=True, help="the same at the other corner")
    model.add_argument("--original", required=True, help="port slacks with the original constraints at this corner")
    model.add_argument("--signoff-tsv", required=True, help="the sign-off run's timing facts at this corner")
    model.add_argument("--driver-libs", nargs="+", required=True, help="Liberty of the port driver")
    model.add_argument("--table", help="write every port check of the model beside the block's to this file")
    model.add_argument("--wires", required=True, help="the wire at each port in our timing")
    model.add_argument("--work", required=True)
    model.add_argument("--tolerance", type=float, default=3.0, help="ps")
    model.add_argument("--timeout", type=int, default=600, help="s")

    args = parser.parse_args()
    return {"lef": check_lef, "sdc": check_sdc, "model": check_model}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
