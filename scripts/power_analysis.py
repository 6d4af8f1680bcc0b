#!/usr/bin/env python3
# ============================================================================
# power_analysis.py  Workload power by class, unit and clock gate
# ============================================================================

import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIBRARY = "sky130_fd_sc_hd__"
UNITS = ("u_reorder", "u_phase", "u_rotator0", "u_rotator1", "u_merge", "u_regs")
TOP = "top/other"
CLASSES = (
    ("sram_fixed", "SRAM fixed"),
    ("sram_clock", "SRAM clk pins"),
    ("sram_rest", "SRAM rest"),
    ("flop_clock", "FF clk pin"),
    ("flop_rest", "FF rest"),
    ("clock_tree", "clock tree"),
    ("data_path", "data path"),
    ("repair", "repair buf"),
    ("port", "port buf"),
    ("other", "other"),
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
BUFFER = re.compile(r"^(buf|bufbuf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
FLOP = re.compile(r"^(s?df\w*|s?edf\w*)$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
PHYSICAL = re.compile(r"^(tapvpwrvgnd|tap\w*|fill|decap|diode|conb)$")
ENABLE_GATE = re.compile(r"^(mux\d\w*|[ao][0-9b]+[ao]i?)$")
TWO_INPUT = re.compile(r"^(nand|nor|and|or)2b?$")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|u_\w+\..*)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit("power_analysis: " + message)


def read_text(path):
    if not path.is_file():
        fail(f"no file at {path}")
    text = path.read_text()
    if not text.strip():
        fail(f"{path} is empty")
    return text


def family(cell):
    if cell == SRAM:
        return "sram"
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):]) if cell.startswith(LIBRARY) else cell


def named_unit(name):
    if not re.match(r"^u_\w+\.", name):
        return None
    head = name.split(".", 1)[0]
    return head if head in UNITS else TOP


def rate_of(activity, pin):
    if pin not in activity:
        fail(f"the activity has no pin {pin}")
    return activity[pin]


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if i == 0 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder holding power/, activity/ and report.json")
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--require-sram-gating", action="store_true",
                        help="fail when an SRAM clock pin runs on more edges than its port is selected")
    parser.add_argument("--sram-fixed-mw", type=float, default=6.0)
    parser.add_argument("--top-groups", type=int, default=15)
    args = parser.parse_args()
    folder = Path(args.folder)
    out = []

    # Sign-off figures
    report_path = folder / "report.json"
    try:
        figures = json.loads(read_text(report_path))["figures"]
        power_mw = float(figures["power_mw"])
        seconds = float(figures["workload_ns"]) * 1e-9
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} gives no power_mw and workload_ns ({error})")
    if seconds <= 0:
        fail(f"{report_path} gives a workload of {seconds} s")

    # Instance power
    instances_path = folder / "power" / "instances.tsv"
    rows = {}
    lines = read_text(instances_path).splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{instances_path}: unexpected header {lines[0]!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{instances_path} line {number}: {len(fields)} fields, expected 6")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{instances_path} line {number}: a power figure is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{instances_path} line {number}: parts do not add up to total_w")
        rows[fields[0]] = (fields[1], internal, total)
    if not rows:
        fail(f"{instances_path} has no instances")

    # Activity
    # The file ends in the loop that hands the values to the power tool.
    activity_path = folder / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(activity_path).splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{activity_path} line {number}: cannot read {line[:80]!r}")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{activity_path} line {number}: rate or duty is not a number")
    if not activity:
        fail(f"{activity_path} holds no activity")

    # SRAM clock pin energy
    # Liberty gives internal energy in capacitance times voltage squared.
    liberty_path = folder / "power" / "macro0.lib"
    liberty = read_text(liberty_path)
    voltage = re.search(r'voltage_unit\s*:\s*"?1(m?)V"?', liberty)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", liberty)
    if not voltage or not capacitance or capacitance.group(1).lower() not in ("pf", "ff"):
        fail(f"{liberty_path}: no voltage or capacitance unit")
    joules = (1e-12 if capacitance.group(1).lower() == "pf" else 1e-15) \
        * (1e-3 if voltage.group(1) else 1.0) ** 2
    edge_energy = {}
    for pin in ("clk0", "clk1"):
        start = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % pin, liberty)
        if not start:
            fail(f"{liberty_path}: no pin {pin}")
        depth, end = 1, start.end()
        while depth and end < len(liberty):
            depth += {"{": 1, "}": -1}.get(liberty[end], 0)
            end += 1
        body = liberty[start.end():end]
        values = {edge: [float(value) for value in re.findall(
                      r"%s_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"" % edge, body)]
                  for edge in ("rise", "fall")}
        groups = len(re.findall(r"\binternal_power\s*\(", body))
        if not groups or any(len(values[edge]) != groups for edge in values):
            fail(f"{liberty_path}: {pin} has internal power that is not one scalar per edge")
        if len(set(values["rise"])) != 1 or len(set(values["fall"])) != 1:
            fail(f"{liberty_path}: {pin} energy depends on the port's state, which this report "
                 "does not weigh")
        edge_energy[pin] = (values["rise"][0] * joules, values["fall"][0] * joules)

    # Layout netlist
    def_path = Path(args.def_file)
    if not def_path.is_file() or def_path.stat().st_size == 0:
        fail(f"no DEF at {def_path}")
    cells, port_direction = {}, {}
    pins = defaultdict(dict)
    drivers, loads = {}, defaultdict(list)
    section, statement, connections_open = None, None, False
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|PINS|NETS)\s+\d+\s*;", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and stripped.startswith("- "):
                direction = re.search(r"\+ DIRECTION (\w+)", stripped)
                port_direction[stripped.split()[1].replace("\\", "")] = \
                    direction.group(1) if direction else ""
            elif section == "NETS":
                if stripped.startswith("- "):
                    statement = stripped.split()[1].replace("\\", "")
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                    connections_open = True
                if statement is None or not connections_open:
                    continue
                text = re.split(r"\s\+\s|;|^\+", stripped, 1)
                for instance, pin in CONNECTION.findall(text[0]):
                    instance, pin = instance.replace("\\", ""), pin.replace("\\", "")
                    if instance == "PIN":
                        is_driver = port_direction.get(pin) == "INPUT"
                        instance = "PIN:" + pin
                    else:
                        cell = cells.get(instance)
                        if cell is None:
                            fail(f"{def_path}: net {statement} names unknown instance {instance}")
                        pins[instance][pin] = statement
                        is_driver = pin in OUTPUT_PINS or (cell == SRAM and pin.startswith("dout"))
                    if is_driver:
                        if statement in drivers:
                            fail(f"{def_path}: net {statement} has two drivers, "
                                 f"{drivers[statement]} and {instance}")
                        drivers[statement] = (instance, pin)
                    else:
                        loads[statement].append((instance, pin))
                if len(text) > 1:
                    connections_open = False
    if not cells or not drivers:
        fail(f"{def_path}: no components or nets")
    missing = sorted(set(rows) ^ set(cells))
    if missing:
        fail(f"{instances_path} and {def_path} differ in {len(missing)} instances, "
             f"e.g. {missing[0]}; they are not of one layout")
    changed = sorted(name for name, cell in cells.items() if rows[name][0] != cell)
    if changed:
        fail(f"{instances_path} and {def_path} give {len(changed)} instances other cells, "
             f"e.g. {changed[0]}; they are not of one layout")
    kinds = {name: family(cell) for name, cell in cells.items()}

    # Clock network
    # Each input port is traced through buffers, inverters, clock gates and
    # clock muxes; it is a clock when flops or SRAM clock pins hang below.
    # A clock mux is followed through the input its select holds on the
    # workload, so the control-port domain comes out under s_axi_aclk.
    tree, gates, clocked, sram_clocks, clock_roots = {}, {}, {}, {}, []
    stray_loads, clock_pin = [], {}
    for port, direction in sorted(port_direction.items()):
        if direction != "INPUT":
            continue
        seen_tree, seen_gates, seen_clocked, seen_sram, seen_stray = {}, {}, {}, {}, []
        stack = [(port, None)]
        visited = set()
        while stack:
            net, gate = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                kind = kinds.get(instance, "")
                if FLOP.match(kind) and pin in ("CLK", "CLK_N"):
                    seen_clocked[instance] = gate
                    clock_pin[instance] = pin
                elif kind == "sram" and pin in ("clk0", "clk1"):
                    seen_sram[(instance, pin)] = gate
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    seen_tree[instance] = gate
                    stack += [(pins[instance][name], gate) for name in ("X", "Y") if name in pins[instance]]
                elif CLOCK_GATE.match(kind) and pin == "CLK":
                    seen_tree[instance] = gate
                    seen_gates[instance] = gate
                    if "GCLK" in pins[instance]:
                        stack.append((pins[instance]["GCLK"], instance))
                elif kind.startswith("mux2") and pin in ("A0", "A1") \
                        and activity.get(instance + ".S", (1,))[0] == 0:
                    if pin == ("A1" if activity[instance + ".S"][1] > 0.5 else "A0"):
                        seen_tree[instance] = gate
                        stack.append((pins[instance]["X"], gate))
                elif not PHYSICAL.match(kind):
                    seen_stray.append((instance, pin))
        if not seen_clocked and not seen_sram:
            continue
        clock_roots.append(port)
        for store, found in ((tree, seen_tree), (gates, seen_gates),
                             (clocked, seen_clocked), (sram_clocks, seen_sram)):
            store.update({key: (port, value) for key, value in found.items()})
        stray_loads += seen_stray
    if not clock_roots:
        fail(f"{def_path}: no input port clocks a flop")
    clock_edges = {port: rate_of(activity, port)[0] * seconds / 2 for port in clock_roots}

    # Spares in use
    spares_used = set()
    for name in cells:
        if name.startswith("spare_"):
            for pin, net in pins[name].items():
                if pin in OUTPUT_PINS and any(not load.startswith("spare_") and not PHYSICAL.match(
                        kinds.get(load, "")) for load, _ in loads.get(net, [])):
                    spares_used.add(name)

    # Classes of instances
    classes = {}
    for name, kind in kinds.items():
        if (name.startswith("spare_") and name not in spares_used) or PHYSICAL.match(kind):
            classes[name] = "other"
        elif kind == "sram":
            classes[name] = "sram"
        elif name in tree or CLOCK_GATE.match(kind):
            classes[name] = "clock_tree"
        elif FLOP.match(kind):
            if name not in clocked:
                fail(f"flop {name} has no clock traced from an input port")
            classes[name] = "flop"
        elif name.startswith(("port_buffer", "scan_out_buffer")):
            classes[name] = "port"
        elif (BUFFER.match(kind) or INVERTER.match(kind)) and not SYNTHESIS_NAME.match(name) \
                and name not in spares_used:
            classes[name] = "repair"
        else:
            classes[name] = "data_path"

    # Flop clock pin energy
    # A flop whose D, Q and scan pins stand still spends its internal power
    # on its clock pin alone, so such flops give each cell's energy per
    # clock edge. Cells without one borrow the median of their family's
    # other sizes, else the least energy any flop of the cell shows.
    samples = defaultdict(list)
    least = {}
    for name in clocked:
        cell, internal, _ = rows[name]
        clock_rate = rate_of(activity, f"{name}.{clock_pin[name]}")[0]
        if clock_rate <= 0:
            continue
        energy = internal / clock_rate
        least[cell] = min(least.get(cell, energy), energy)
        quiet = [activity.get(name + "." + pin, (None,))[0] for pin in ("D", "Q", "SCD", "SCE")
                 if pin in pins[name]]
        if quiet and all(value == 0 for value in quiet):
            samples[cell].append(energy)
    flop_energy, energy_source = {}, {}
    for cell in sorted(least):
        if samples[cell]:
            flop_energy[cell] = statistics.median(samples[cell])
            energy_source[cell] = f"{len(samples[cell])} idle flops"
            continue
        sizes = [statistics.median(values) for other, values in samples.items()
                 if values and family(other) == family(cell)]
        if sizes:
            flop_energy[cell] = statistics.median(sizes)
            energy_source[cell] = "other sizes of " + family(cell)
        else:
            flop_energy[cell] = least[cell]
            energy_source[cell] = "least of its flops (a bound)"
    flop_clock_w = {}
    for name in clocked:
        flop_clock_w[name] = flop_energy.get(rows[name][0], 0.0) \
            * rate_of(activity, f"{name}.{clock_pin[name]}")[0]

    # Class power per instance
    power = defaultdict(lambda: defaultdict(float))
    sram_ports, port_power = [], {}
    fixed_in_rows = None
    for name, kind in sorted(kinds.items()):
        cell, internal, total = rows[name]
        if kind == "sram":
            included = total * 1e3 >= args.sram_fixed_mw
            if fixed_in_rows is not None and included != fixed_in_rows:
                fail("some SRAM rows hold the fixed part and some do not")
            fixed_in_rows = included
            clock_w = 0.0
            for port, pin in enumerate(("clk0", "clk1")):
                rise, fall = edge_energy[pin]
                pin_w = (rise + fall) / 2 * rate_of(activity, f"{name}.{pin}")[0]
                clock_w += pin_w
                sram_ports.append((name, port, pin, pin_w))
                port_power[(name, port)] = pin_w
            if clock_w > internal * 1.001:
                fail(f"{name}: {clock_w * 1e3:.3f} mW on its clock pins from {liberty_path.name} "
                     f"against {internal * 1e3:.3f} mW internal power in {instances_path.name}")
            power[name]["sram_fixed"] = args.sram_fixed_mw * 1e-3
            power[name]["sram_clock"] = clock_w
            power[name]["sram_rest"] = total - clock_w - (args.sram_fixed_mw * 1e-3 if included else 0.0)
        elif classes[name] == "flop":
            power[name]["flop_clock"] = flop_clock_w[name]
            power[name]["flop_rest"] = total - flop_clock_w[name]
        else:
            power[name][classes[name]] = total

    # Units
    # Named cells carry their unit. Clock buffers and synthesis-named gates
    # take the unit of most flops and SRAM pins below them, flow-added
    # buffers the unit of what drives them, and unnamed logic the unit of
    # most of what it drives.
    units = {}
    for name in cells:
        unit = named_unit(name)
        if unit:
            units[name] = unit
        elif classes[name] == "other":
            units[name] = TOP
    below = defaultdict(Counter)
    sinks = [(name, clock_pin[name]) for name in clocked] + list(sram_clocks)
    for name, pin in sinks:
        net_driver = drivers.get(pins[name][pin])
        while net_driver and net_driver[0] in tree:
            below[net_driver[0]][units[name]] += 1
            inputs = [pins[net_driver[0]].get(input_pin) for input_pin in ("A", "CLK", "A0", "A1")]
            if kinds[net_driver[0]].startswith("mux2"):
                select = "A1" if rate_of(activity, net_driver[0] + ".S")[1] > 0.5 else "A0"
                inputs = [pins[net_driver[0]].get(select)]
            net_driver = next((drivers.get(net) for net in inputs if net in drivers), None)
    for name in tree:
        if name not in units:
            units[name] = below[name].most_common(1)[0][0] if below[name] else TOP

    flow_buffers = {name for name, kind in classes.items() if kind in ("repair", "port")}

    def endpoints(name):
        found, stack = [], [name]
        while stack:
            current = stack.pop()
            for pin, net in pins[current].items():
                if pin not in OUTPUT_PINS and not (kinds[current] == "sram" and pin.startswith("dout")):
                    continue
                for load, _ in loads.get(net, []):
                    if load in flow_buffers:
                        stack.append(load)
                    elif not load.startswith("PIN:") and classes[load] == "other":
                        continue
                    else:
                        found.append(load)
        return found

    pending = [name for name in cells if name not in units and name not in flow_buffers]
    expanded = set()
    for start in pending:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units:
                stack.pop()
                continue
            targets = endpoints(name)
            if name not in expanded:
                expanded.add(name)
                stack += [target for target in targets if not target.startswith("PIN:")
                          and target not in units and target not in expanded]
                continue
            votes = Counter(TOP if target.startswith("PIN:") else units[target]
                            for target in targets if target.startswith("PIN:") or target in units)
            units[name] = votes.most_common(1)[0][0] if votes else TOP
            stack.pop()
    for name in flow_buffers:
        source = name
        while source in flow_buffers:
            net = pins[source].get("A")
            source = drivers.get(net, ("PIN:", ""))[0] if net else "PIN:"
        units[name] = TOP if source.startswith("PIN:") else units[source]

    # Power by class
    totals = defaultdict(float)
    counts = Counter()
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, parts in power.items():
        for key, value in parts.items():
            totals[key] += value
            by_unit[units[name]][key] += value
        counts[classes[name]] += 1
    grand = sum(totals.values()) * 1e3
    out.append(f"Workload power of {folder} with {def_path}")
    out.append(f"workload {seconds * 1e9:.0f} ns, clocks: " + ", ".join(
        f"{port} {clock_edges[port]:.0f} cycles" for port in clock_roots))
    out.append("")
    out.append("1. Power by class (mW, sum of instances)")
    members = {"sram_fixed": counts["sram"], "sram_clock": 2 * counts["sram"], "sram_rest": counts["sram"],
               "flop_clock": counts["flop"], "flop_rest": counts["flop"]}
    out += table(["class", "cells", "mW", "%"], [
        [label, members.get(key, counts[key]), f"{totals[key] * 1e3:.3f}",
         f"{100 * totals[key] * 1e3 / grand:.1f}"] for key, label in CLASSES] + [
        ["total", len(cells), f"{grand:.3f}", "100.0"]])
    out.append(f"sign-off power_mw {power_mw:.3f}, classes {grand:.3f}, "
               f"difference {100 * (grand - power_mw) / power_mw:+.4f}%")
    out.append(f"sign-off figures: clock {figures.get('clock_power_mw', 0):.3f}, sequential "
               f"{figures.get('sequential_power_mw', 0):.3f}, combinational "
               f"{figures.get('combinational_power_mw', 0):.3f}, macro {figures.get('macro_power_mw', 0):.3f} mW")
    out.append(f"SRAM fixed part {args.sram_fixed_mw:g} mW per macro, "
               + ("held in the macro rows" if fixed_in_rows else "added to the macro rows"))
    out.append("SRAM clock pins: energy per edge (rise / fall) from macro0.lib: " + ", ".join(
        f"{pin} {rise * 1e12:.4f} / {fall * 1e12:.4f} pJ" for pin, (rise, fall) in edge_energy.items())
        + "; a clock cycle is two edges")
    out.append("SRAM rest: the macro rows less their clock pins (leakage, read-data nets)")
    out.append("FF clk pin: each flop's clock edges times its cell's energy per clock edge, taken from "
               "flops whose D, Q and scan pins stand still, as their internal power is their clock pin's")
    out.append("clock tree: buffers, inverters, gates and muxes on the nets traced from the clock ports "
               "(as sign-off's clock figure); repair: buffers and inverters the flow added elsewhere "
               "(rebuffer, hold, load_slew, read_buffer, antenna, remapped); port: port and scan-out "
               f"buffers; data path: all other logic, the flow's remapped gates and {len(spares_used)} "
               "spares in use; other: taps, fillers, decaps, diodes, ties, unused spares")
    out.append("")
    out += table(["macro", "port 0 mW", "port 1 mW", "rest mW", "fixed mW"], [
        [name, f"{port_power[(name, 0)] * 1e3:.3f}", f"{port_power[(name, 1)] * 1e3:.3f}",
         f"{power[name]['sram_rest'] * 1e3:.3f}", f"{args.sram_fixed_mw:.3f}"]
        for name in sorted(name for name in kinds if kinds[name] == "sram")])
    out.append("")
    spare_flops = sum(1 for name, kind in kinds.items() if FLOP.match(kind) and classes[name] == "other")
    out.append(f"Flops: {counts['flop']} clocked ({spare_flops} spare flops more, under other), "
               f"{(totals['flop_clock'] + totals['flop_rest']) * 1e3:.3f} mW; clock pin energy per edge:")
    out += table(["cell", "flops", "fJ/edge", "from", "clk pin mW", "all mW"], [
        [cell, sum(1 for name in clocked if rows[name][0] == cell), f"{flop_energy[cell] * 1e15:.2f}",
         energy_source[cell],
         f"{sum(flop_clock_w[name] for name in clocked if rows[name][0] == cell) * 1e3:.3f}",
         f"{sum(rows[name][2] for name in clocked if rows[name][0] == cell) * 1e3:.3f}"]
        for cell in sorted(flop_energy)])
    out.append("")
    out.append("Buffers and inverters outside the clock tree, by cell (largest 10):")
    cell_power = defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in kinds.items():
        if classes[name] in ("repair", "port", "data_path") and (BUFFER.match(kind) or INVERTER.match(kind)):
            entry = cell_power[rows[name][0]]
            entry[0] += 1
            entry[1 if classes[name] != "data_path" else 2] += rows[name][2]
    out += table(["cell", "count", "flow-added mW", "synthesis mW"], [
        [cell[len(LIBRARY):], count, f"{added * 1e3:.3f}", f"{synthesized * 1e3:.3f}"]
        for cell, (count, added, synthesized) in sorted(cell_power.items(),
                                                        key=lambda item: -item[1][1] - item[1][2])[:10]])
    if abs(grand - power_mw) > 1e-3 * power_mw:
        fail(f"classes sum to {grand:.3f} mW against power_mw {power_mw:.3f} of {report_path}")
    out.append("")

    # Power by unit
    out.append("2. Power by unit (mW)")
    out.append("Units: cells named after the RTL by name; clock buffers and synthesis-named gates by most "
               "flops and SRAM clock pins below them; flow-added buffers by the cell driving them "
               "(input ports to top/other); unnamed logic by most of the cells it drives; "
               "taps, fillers, diodes, ties and spares to top/other.")
    order = list(UNITS) + [TOP]
    out += table(["unit"] + [label for _, label in CLASSES] + ["total"], [
        [unit] + [f"{by_unit[unit][key] * 1e3:.3f}" for key, _ in CLASSES]
        + [f"{sum(by_unit[unit].values()) * 1e3:.3f}"] for unit in order] + [
        ["total"] + [f"{totals[key] * 1e3:.3f}" for key, _ in CLASSES] + [f"{grand:.3f}"]])
    out.append("")

    # Clock gating coverage
    out.append("3. Clock gating coverage")
    gate_rows = []
    for gate, (port, parent) in sorted(gates.items()):
        behind = [name for name, (_, nearest) in clocked.items() if nearest == gate]
        srams_behind = [key for key, (_, nearest) in sram_clocks.items() if nearest == gate]
        enabled = rate_of(activity, gate + ".GCLK")[0] * seconds / 2
        gate_rows.append([gate, units[gate], port, parent or "-", len(behind), len(srams_behind),
                          f"{enabled:.0f}", f"{clock_edges[port]:.0f}",
                          f"{enabled / clock_edges[port]:.3f}",
                          f"{sum(flop_clock_w[name] for name in behind) * 1e3:.3f}"])
    out += table(["gate", "unit", "clock", "under", "flops", "SRAM pins", "enabled", "cycles", "fraction",
                  "FF clk pin mW"], gate_rows)
    out.append(f"{len(gates)} clock gates; enabled cycles are rising edges of the gate's output")
    out.append("")
    # Enable feedback
    # A flop holds through a feedback gate when its D comes, through buffers
    # and inverters, from a mux or and-or gate that takes its own Q with the
    # polarity that holds it, or from such a gate fed by a two-input gate
    # that takes its Q (a mux built in two levels). Counters, whose next
    # value passes an xor, are not among them.
    feedback = {}
    for name in clocked:
        if "D" not in pins[name] or "Q" not in pins[name]:
            continue
        source, flipped = drivers.get(pins[name]["D"]), False
        while source and (BUFFER.match(kinds.get(source[0], "")) or INVERTER.match(kinds.get(source[0], ""))):
            flipped ^= bool(INVERTER.match(kinds[source[0]]))
            source = drivers.get(pins[source[0]].get("A"))
        if not source or source[0].startswith("PIN:") or not ENABLE_GATE.match(kinds[source[0]]):
            continue
        own, stack = {}, [(pins[name]["Q"], False)]
        while stack:
            net, inverted = stack.pop()
            if net in own:
                continue
            own[net] = inverted
            for load, pin in loads.get(net, []):
                kind = kinds.get(load, "")
                if pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                    stack += [(pins[load][output], inverted ^ bool(INVERTER.match(kind)))
                              for output in ("X", "Y") if output in pins[load]]
        gate = source[0]
        inputs = [net for pin, net in pins[gate].items() if pin not in OUTPUT_PINS]
        if any(net in own and own[net] ^ kinds[gate].endswith("i") == flipped for net in inputs):
            feedback[name] = kinds[gate]
            continue
        for net in inputs:
            inner = drivers.get(net, ("PIN:", ""))[0]
            if not inner.startswith("PIN:") and TWO_INPUT.match(kinds[inner]) and any(
                    other in own for pin, other in pins[inner].items() if pin not in OUTPUT_PINS):
                feedback[name] = f"{kinds[gate]}+{kinds[inner]}"
                break

    coverage = []
    for port in clock_roots:
        flops = [name for name, (root, _) in clocked.items() if root == port]
        ungated = [name for name in flops if clocked[name][1] is None]
        loaded = [name for name in ungated if name in feedback]
        coverage.append([port, len(flops), len(flops) - len(ungated),
                         sum(1 for name in flops if clocked[name][1] and name in feedback),
                         len(ungated), len(loaded),
                         f"{sum(flop_clock_w[name] for name in ungated) * 1e3:.3f}",
                         f"{sum(flop_clock_w[name] for name in loaded) * 1e3:.3f}"])
    coverage.append(["total"] + [sum(row[i] for row in coverage) for i in range(1, 6)]
                    + [f"{sum(float(row[i]) for row in coverage):.3f}" for i in (6, 7)])
    out += table(["clock", "flops", "gated", "gated enable-loaded", "ungated", "ungated enable-loaded",
                  "ungated clk pin mW", "enable-loaded clk pin mW"], coverage)
    named = [name for name in clocked if "$_DFFE_" in name]
    out.append(f"Enable-loaded: D comes, through buffers and inverters, from a mux or and-or gate taking "
               f"the flop's own Q (or from one fed by a two-input gate taking it). {len(feedback)} flops "
               f"in all; synthesis names {len(named)} as enable flops ($_DFFE_), of which "
               f"{sum(1 for name in named if name in feedback)} are found here (the rest count or hold "
               f"through deeper logic).")
    out.append("Ungated enable-loaded flops by register (bit indices stripped), largest clock-pin power first:")
    groups = defaultdict(lambda: [0, 0.0, 0.0, Counter(), ""])
    for name, kind in feedback.items():
        if clocked[name][1] is not None:
            continue
        entry = groups[register_group(name)]
        entry[0] += 1
        entry[1] += flop_clock_w[name]
        entry[2] += rows[name][2]
        entry[3][kind] += 1
        entry[4] = clocked[name][0]
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    out += table(["register", "clock", "flops", "clk pin mW", "all mW", "feedback gate"], [
        [group, clock, count, f"{clock_w * 1e3:.3f}", f"{all_w * 1e3:.3f}", kinds_seen.most_common(1)[0][0]]
        for group, (count, clock_w, all_w, kinds_seen, clock) in ranked[:args.top_groups]])
    if len(ranked) > args.top_groups:
        rest = ranked[args.top_groups:]
        out.append(f"... {len(rest)} more registers, {sum(entry[0] for _, entry in rest)} flops, "
                   f"{sum(entry[1] for _, entry in rest) * 1e3:.3f} mW on clock pins")
    if stray_loads:
        out.append(f"clock nets also reach {len(stray_loads)} other pins, e.g. "
                   + ", ".join(f"{instance}/{pin}" for instance, pin in sorted(stray_loads)[:4]))
    out.append("")

    # SRAM ports
    out.append("4. SRAM ports")
    # Port 0's gate is held open from the core reset until the first edge
    # after the reset synchronizer's two stages release it.
    reset_low = 1 - rate_of(activity, "rst_n")[1]
    port_rows, breaches, ideal = [], [], 0.0
    for name, port, pin, pin_w in sram_ports:
        root = sram_clocks.get((name, pin), (None,))[0]
        if root is None:
            fail(f"{name}.{pin} has no clock traced from an input port")
        select_rate, select_duty = rate_of(activity, f"{name}.csb{port}")
        clock_rate = rate_of(activity, f"{name}.{pin}")[0]
        selected = (1 - select_duty) * clock_edges[root]
        bursts = math.ceil(round(select_rate * seconds) / 2)
        edges = clock_rate * seconds / 2
        reset_edges = math.ceil(reset_low * clock_edges[root] - 0.5) + 3 if port == 0 else 0
        allowed = selected + (bursts + reset_edges if port == 0 else 0)
        saving = max(0.0, edges - selected) * sum(edge_energy[pin]) / seconds
        ideal += saving
        label = name.split(".")[-2].replace("u_", "").upper()
        port_rows.append([label, port, f"{name}.{pin}", f"{selected:.0f}", bursts, f"{edges:.0f}",
                          f"{allowed:.0f}", f"{pin_w * 1e3:.3f}", f"{saving * 1e3:.3f}"])
        # A port-0 gate must give every write burst its one more edge, and
        # no port may miss a cycle in which it is selected.
        needed = selected + (bursts if port == 0 else 0)
        if edges > allowed + 0.5:
            breaches.append(f"{name}.{pin} runs {edges:.0f} clock edges but port {port} is selected "
                            f"{selected:.0f} cycles in {bursts} bursts (at most {allowed:.0f} allowed)")
        elif edges < needed - 0.5:
            breaches.append(f"{name}.{pin} runs {edges:.0f} clock edges but port {port} is selected "
                            f"{selected:.0f} cycles in {bursts} bursts (at least {needed:.0f} needed)")
    out += table(["macro", "port", "clock pin", "selected", "bursts", "edges", "allowed", "pin mW",
                  "ideal gating saves mW"], port_rows)
    out.append(f"selected: cycles with csb low (its duty); bursts: half its toggles; edges: rising edges "
               f"of the clock pin; allowed: selected cycles, and on port 0 one edge per write burst "
               f"and the cycles of the core reset with three more; at least the selected cycles and "
               f"on port 0 one edge per write burst are needed")
    out.append(f"ideal gating of all SRAM ports saves {ideal * 1e3:.3f} mW")
    out.append("")

    # Gate activity check
    out.append("5. SRAM gate activity")
    if not args.require_sram_gating:
        out.append("not required (run with --require-sram-gating once the SRAM ports are gated); "
                   f"{len(breaches)} of {len(sram_ports)} clock pins run beyond their selects")
    elif breaches:
        out += ["FAIL " + breach for breach in breaches]
    else:
        out.append(f"pass: all {len(sram_ports)} SRAM clock pins run within their selects")

    text = "\n".join(out) + "\n"
    print(text, end="")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    if args.require_sram_gating and breaches:
        fail(f"SRAM clock edges outside what the selects allow on {len(breaches)} pins: " + breaches[0])


if __name__ == "__main__":
    main()
