# Reads the sign-off power check of a routed build by part, macro, register group and clock level.
import collections
import glob
import os
import re
import sys
import tomllib

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOPS = ("SDF", "DFF", "ASYNC_DFF")


def fail(message):
    sys.exit(f"power_reading: {message}")


def lines_of(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as file:
        return file.read().splitlines()


def base(cell):
    return cell.split("_ASAP7")[0]


def mw(watts):
    return f"{watts * 1e3:9.3f}"


def table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())


def read_power(path):
    lines = lines_of(path)
    if lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
        fail(f"{path}:1: not the header of an instance power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    return power


def read_activity(path):
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    trailer = {"foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
               "[get_ports *] sta::set_power_input_port_activity] {", "foreach object $objects {",
               "set name [string map {\\\\ {} / .} [get_full_name $object]]",
               "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }", "}"}
    activity = {}
    for number, line in enumerate(lines_of(path), 1):
        if match := setter.fullmatch(line):
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        elif line.strip() not in trailer:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    return activity


def read_netlist(path):
    text = "\n".join(lines_of(path))
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module found")
    cells = {}
    for statement in body[1].split(";"):
        statement = re.sub(r"//.*", "", statement).strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        connections = re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()\s]*)\s*\)", match[3]) if match else []
        if not match or re.sub(r"\.\w+\(\s*(\{[^}]*\}|[^()\s]*)\s*\)|[\s,]", "", match[3]):
            fail(f"{path}: unparsed statement: {statement[:120]}")
        pins = {pin: [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
                for pin, nets in connections}
        cells[match[2].lstrip("\\")] = (match[1], pins)
    return cells


def block(text, start):
    depth, position = 0, text.index("{", start)
    for position in range(position, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    fail("unbalanced Liberty group")


def read_macro(path):
    text = "\n".join(lines_of(path))
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    if not cell or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) \
            or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: expected one cell with 1 pF and 1 V units (energy in pJ)")
    pins = {}
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*(\w+)\s*\)", text):
        arcs = []
        group = block(text, match.start())
        for power in re.finditer(r"\binternal_power\s*\(\s*\)", group):
            inner = block(group, power.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', inner)
            energy = [float(re.search(r'values\s*\(\s*"([^,"]+)', part)[1])
                      for part in re.split(r"\b(?:rise|fall)_power\b", inner)[1:]]
            if len(energy) != 2:
                fail(f"{path}: pin {match[1]}: expected a rise and a fall table")
            arcs.append((when[1] if when else "", energy))
        pins[match[1]] = arcs
    if len(pins.get("clk", [])) != 1:
        fail(f"{path}: expected one internal_power group on clk")
    return cell[1], pins


def read_groups(path):
    groups, clocks = {}, []
    for number, line in enumerate(lines_of(path), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append(match[1])
        elif line not in ("SCRIPT FINISHED", ""):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if not clocks:
        fail(f"{path}: no CLOCK line")
    return groups, clocks


if len(sys.argv) != 5:
    sys.exit("usage: power_reading.py POWER_DIR ACTIVITY_DIR NETLIST LIMITS_TOML")
power_dir, activity_dir, netlist_path, limits_path = sys.argv[1:]

power = read_power(os.path.join(power_dir, "instances.tsv"))
activity = read_activity(os.path.join(activity_dir, "activity.tcl"))
cells = read_netlist(netlist_path)
groups, clock_ports = read_groups(os.path.join(power_dir, "clocks.log"))
macro_paths = sorted(glob.glob(os.path.join(power_dir, "macro*.lib")))
if not macro_paths:
    fail(f"{power_dir}: no macro*.lib")
macros = dict(read_macro(path) for path in macro_paths)
if not os.path.isfile(limits_path):
    fail(f"{limits_path}: no such file")
with open(limits_path, "rb") as file:
    flat_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
run_log = "\n".join(lines_of(os.path.join(activity_dir, "run.log")))
period = re.search(r"^clk period ([\d.]+) ns$", run_log, re.M)
if not period:
    fail("run.log: no 'clk period' line")

for name, (cell, pins) in cells.items():
    if name not in power or power[name][0] != cell:
        fail(f"{name}: in the netlist as {cell} but not in instances.tsv")
physical = [name for name in power if name not in cells]
if any(power[name][4] for name in physical):
    fail("an instance outside the netlist has power")

# clock tree from each clock port
loads = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    for pin, nets in pins.items():
        if pin not in OUTPUTS:
            for net in nets:
                loads[net].append((name, pin))
domain, gated = {}, {}
register_count = collections.Counter()


def walk(net, port, behind_gate):
    for name, pin in loads[net]:
        cell = base(cells[name][0])
        if cell.startswith(("BUF", "INV", "CKINV")) and pin == "A":
            output = "Y"
        elif cell.startswith("ICG") and pin == "CLK":
            output = "GCLK"
        elif (cell.startswith(FLOPS) and pin == "CLK") or (cells[name][0] in macros and pin == "clk"):
            domain[name], gated[name] = port, behind_gate
            continue
        else:
            fail(f"clock net {net} reaches {name}.{pin} ({cell}), which this reading does not know")
        domain[name], gated[name] = port, behind_gate
        walk(cells[name][1][output][0], port, behind_gate or output == "GCLK")
        if output == "Y":
            register_count[name] = sum(base(cells[load][0]).startswith(FLOPS) for load, _ in loads[cells[name][1]["Y"][0]])


for port in clock_ports:
    walk(port, port, False)

main = max(clock_ports, key=lambda port: sum(1 for name in domain if domain[name] == port))
rate = activity[main][0] / 2
if abs(rate * float(period[1]) * 1e-9 - 1) > 0.01:
    fail(f"{main} toggles at {rate:.4g} Hz, but run.log gives a period of {period[1]} ns")


def part_of(name, cell):
    if cell in macros:
        return "RAM macros"
    if base(cell).startswith(FLOPS):
        if name not in domain:
            fail(f"register {name} is on no traced clock")
        if domain[name] != main:
            return f"registers on {domain[name]}"
        return "registers, gated" if gated[name] else "registers, ungated"
    if base(cell).startswith("ICG"):
        return "clock gates"
    if name in domain:
        return "clock tree buffers"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    return "physical cells" if name not in cells else "other logic"


def level_of(name, cell):
    if base(cell).startswith("ICG"):
        return "clock gates"
    if domain[name] != main:
        return f"{domain[name]} tree"
    if name.startswith("clock_ram"):
        return "RAM branch (clock_ram_*)"
    if name.startswith("clock_"):
        return name
    where = "gated" if gated[name] else "ungated"
    return f"{where} leaf buffers" if register_count[name] else f"{where} branch buffers"


def change_share(name):
    pins = cells[name][1]
    outputs = [pin for pin in ("Q", "QN") if pin in pins]
    if not outputs or f"{name}.{outputs[0]}" not in activity:
        fail(f"register {name} has no output activity")
    return activity[f"{name}.{outputs[0]}"][0] / rate


# register clock pins
# The energy per clock edge of each flop cell is taken from flops of that cell whose D and Q never toggle, so
# all their internal power is the clock pin's. Cells without such a flop take the mean of all quiet flops. The
# clock pin's tables depend on the D, SI and QN states, which moves the energy by about 10%, so the estimate is
# capped at the flop's own internal power.
quiet = collections.defaultdict(list)
for name, (cell, pins) in cells.items():
    if base(cell).startswith(FLOPS):
        clock_density = activity.get(f"{name}.CLK", (0,))[0]
        if clock_density and activity.get(f"{name}.D", (1,))[0] == 0 and change_share(name) == 0:
            quiet[cell].append(power[name][1] / clock_density)
if not quiet:
    fail("no quiet flop to read the clock-pin energy from")
everyone = [energy for energies in quiet.values() for energy in energies]
clock_energy = {cell: sum(energies) / len(energies) for cell, energies in quiet.items()}
register_clock = {name: min(power[name][1], clock_energy.get(cells[name][0], sum(everyone) / len(everyone)) * activity.get(f"{name}.CLK", (0,))[0])
                  for name in domain if base(cells[name][0]).startswith(FLOPS)}

print(f"Power check of {power_dir}")
print(f"workload clock {main}: {rate / 1e9:.4f} GHz ({period[1]} ns in run.log), activity from {activity_dir}")

# the check's own split
check = collections.Counter()
for name, (cell, internal, switching, leakage, total) in power.items():
    group = "macro" if cell in macros else groups.get(name, "combinational")
    check[group] += total + (flat_mw.get(cell, 0) / 1e3 if cell in macros else 0)
flat_total = sum(flat_mw.get(cell, 0) / 1e3 for cell, *_ in power.values() if cell in macros)
check_total = sum(check.values())
rows = [[group, mw(watts)] for group, watts in check.most_common()] + [["total", mw(check_total)]]
table("The check's own split (macros with power.macro_mw added, clock = cells whose output carries a clock)",
      ["group", "mW"], rows)
print(f"\n  of which power.macro_mw adds {flat_total * 1e3:.3f} mW ({', '.join(f'{cell} {value} mW' for cell, value in flat_mw.items())} "
      f"per instance); Liberty and activity alone give {(check_total - flat_total) * 1e3:.3f} mW")

# parts
parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, (cell, internal, switching, leakage, total) in power.items():
    row = parts[part_of(name, cell)]
    row[0] += 1
    for column, value in enumerate((internal, switching, leakage, total), 1):
        row[column] += value
rows = [[part, count, mw(internal), mw(switching), mw(leakage), mw(total)]
        for part, (count, internal, switching, leakage, total) in sorted(parts.items(), key=lambda item: -item[1][4])]
sums = [sum(row[column] for row in parts.values()) for column in range(5)]
rows.append(["all instances", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4])])
rows.append(["power.macro_mw (flat)", "", "", "", "", mw(flat_total)])
rows.append(["check total", "", "", "", "", mw(sums[4] + flat_total)])
table("Power by part", ["part", "cells", "internal", "switching", "leakage", "total mW"], rows)
if abs(sums[4] + flat_total - check_total) > 1e-9:
    fail("the parts do not add up to the check's total")

# macros
rows = []
for name, (cell, internal, switching, leakage, total) in sorted(power.items()):
    if cell not in macros:
        continue
    rise, fall = macros[cell]["clk"][0][1]
    clock_pin = activity[f"{name}.clk"][0] / 2 * (rise + fall) * 1e-12
    density, duty = activity[f"{name}.ce_in"]
    bursts = density / 2 / rate
    rows.append([name, cell, mw(internal), mw(clock_pin), mw(switching), mw(leakage), f"{flat_mw.get(cell, 0):.3f}",
                 f"{duty:.3f}", f"{density / rate:.3f}", f"{duty / bursts:.1f}" if bursts else "-",
                 mw(rate * (rise + fall) * 1e-12 * duty)])
totals = [sum(float(row[column]) for row in rows) for column in (2, 3, 4, 5, 6, 10)]
rows.append(["all macros", "", *map(mw, [value / 1e3 for value in totals[:4]]), f"{totals[4]:.3f}", "", "", "", mw(totals[5] / 1e3)])
table("RAM macros (mW; access = duty of ce_in, edges = ce_in transitions per cycle, run = mean cycles per access burst)",
      ["instance", "cell", "internal", "clk pin", "switching", "leakage", "flat", "access", "edges", "run", "clk pin, accessed cycles only"], rows)
for cell, pins in macros.items():
    conditions = sorted({f"{pin}: {when}" for pin, arcs in pins.items() for when, _ in arcs if when})
    rise, fall = pins["clk"][0][1]
    print(f"\n  {cell}: clk costs {rise} pJ per rise and {fall} pJ per fall with no condition; "
          f"conditioned arcs: {'; '.join(conditions) or 'none'}; other pins {sorted({energy for arcs in pins.values() for _, energies in arcs for energy in energies} - {rise, fall})} pJ per edge")

# ungated register groups
bins = collections.defaultdict(list)
for name in register_clock:
    if domain[name] == main and not gated[name]:
        path, _, register = re.sub(r"\$_\w+$", "", name).rpartition(".")
        key = re.sub(r"\[\d+\]", "[*]", path) + "." + re.sub(r"(\[\d+\])+$", "", register)
        bins[key].append(name)
rows = []
for key, names in sorted(bins.items(), key=lambda item: -sum(power[name][4] for name in item[1])):
    shares = [change_share(name) for name in names]
    rows.append([key, len(names), mw(sum(power[name][4] for name in names)), mw(sum(register_clock[name] for name in names)),
                 f"{sum(shares) / len(shares):.3f}", f"{max(shares):.3f}", f"{sum(shares):.3f}"])
gated_names = [name for name in register_clock if domain[name] == main and gated[name]]
shares = [change_share(name) for name in gated_names]
enabled = [activity[f"{name}.CLK"][0] / 2 / rate for name in gated_names]
rows.append(["all gated registers", len(gated_names), mw(sum(power[name][4] for name in gated_names)),
             mw(sum(register_clock[name] for name in gated_names)), f"{sum(shares) / len(shares):.3f}", f"{max(shares):.3f}", f"{sum(shares):.3f}"])
table("Registers behind no clock gate, by group (generate indices as [*]; mW; output changes per cycle, mean and max "
      "of one bit and summed over the group; the share of cycles in which any bit changes lies between max and sum)",
      ["group", "bits", "power", "clk pins", "mean", "max", "sum"], rows)
print(f"\n  gated registers see their clock in {sum(enabled) / len(enabled):.3f} of cycles on average")

# clock network
levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
for name in domain:
    cell = cells[name][0]
    if cell in macros or base(cell).startswith(FLOPS):
        continue
    row = levels[level_of(name, cell)]
    row[0] += 1
    for column, value in enumerate(power[name][1:], 1):
        row[column] += value
    row[5] += register_count[name]
order = ["clock_root", "clock_centre", "RAM branch (clock_ram_*)", "ungated branch buffers", "ungated leaf buffers",
         "clock gates", "gated branch buffers", "gated leaf buffers"]
rows = [[level, *levels[level][:1], *map(mw, levels[level][1:5]), levels[level][5]]
        for level in order + sorted(set(levels) - set(order)) if level in levels]
tree = [sum(row[column] for row in levels.values()) for column in range(6)]
rows.append(["clock tree and gates", tree[0], *map(mw, tree[1:5]), tree[5]])
for label, test in (("ungated", lambda name: domain[name] == main and not gated[name]),
                    ("gated", lambda name: domain[name] == main and gated[name]), ("other clocks", lambda name: domain[name] != main)):
    chosen = [name for name in register_clock if test(name)]
    rows.append([f"register clock pins, {label}", len(chosen), mw(sum(register_clock[name] for name in chosen)), "", "", "", ""])
macro_clock = sum(activity[f"{name}.clk"][0] / 2 * sum(macros[cell]["clk"][0][1]) * 1e-12
                  for name, (cell, *_) in power.items() if cell in macros)
rows.append(["RAM clock pins", sum(cell in macros for cell, *_ in power.values()), mw(macro_clock), "", "", "", ""])
table("Clock network (register clock pins are part of the flops' internal power, at the energy per edge of a quiet flop)",
      ["level", "cells", "internal", "switching", "leakage", "total mW", "flops driven"], rows)
for cell, energy in sorted(clock_energy.items()):
    print(f"  {cell}: {energy * 1e15:.3f} fJ per clock edge, from {len(quiet[cell])} quiet flops")
