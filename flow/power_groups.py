#!/usr/bin/env python3
# Power by register group

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
CELL_LINE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
REPAIR_NAME = re.compile(r"^([A-Za-z][A-Za-z_]*?)_?\d+$")
FILL_PREFIXES = ("FILLER", "TAP", "PHY", "DECAP")


class InputError(Exception):
    pass


def progress(text):
    print(f"power_groups: {text}", file=sys.stderr, flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    if os.path.getsize(path) == 0:
        raise InputError(f"empty file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_instances(path):
    instances = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is {header}, expected {COLUMNS}")
        for line_number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}:{line_number}: last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
            where = f"{path}:{line_number}"
            powers = [number(text, where) for text in fields[2:]]
            if fields[0] in instances:
                raise InputError(f"{where}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], powers[3])
    if not instances:
        raise InputError(f"{path}: no instance rows")
    return instances


def read_activity(path):
    rates = {}
    trailer = False
    applied = False
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"
            if line.startswith('set "::so::activity('):
                match = ACTIVITY_LINE.match(line)
                if not match or trailer:
                    raise InputError(f"{where}: cannot parse '{line.strip()[:100]}'")
                rates[unescape(match.group(1))] = number(match.group(2), where)
                number(match.group(3), where)
            elif line.strip():
                trailer = True
                applied = applied or "set_power_pin_activity" in line

    # The activity lines are followed by the code that applies them, so a file without it was cut short.
    if not rates:
        raise InputError(f"{path}: no activity lines")
    if not applied:
        raise InputError(f"{path}: no set_power_pin_activity after the activity lines, the file is cut short")
    return rates


def read_def(path):
    components = {}
    connections = defaultdict(list)
    clock_nets = set()
    section = None
    seen = set()
    net = None
    collecting = False
    with open(need_file(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("END "):
                if stripped[4:] == section:
                    section = None
                continue
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS"):
                    section = word
                    seen.add(word)
                continue

            # components and their cells
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    tokens = stripped.split()
                    components[unescape(tokens[1])] = tokens[2]
                continue

            # net connections, up to the first option
            if stripped.startswith("- "):
                tokens = stripped.split()
                net = unescape(tokens[1])
                connections[net]
                tokens = tokens[2:]
                collecting = True
            elif collecting:
                tokens = stripped.split()
            else:
                continue
            index = 0
            while collecting and index < len(tokens):
                token = tokens[index]
                if token == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        raise InputError(f"{path}: cannot parse the connections of net {net}")
                    connections[net].append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                    index += 4
                elif token.startswith("+") or token == ";":
                    collecting = False
                else:
                    raise InputError(f"{path}: unexpected '{token}' in net {net}")
            if "+ USE CLOCK" in stripped:
                clock_nets.add(net)
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise InputError(f"{path}: no {name} section")
    if not components or not connections:
        raise InputError(f"{path}: COMPONENTS or NETS section is empty")
    return components, connections, clock_nets


def read_macro_cells(folder):
    cells = set()
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        with open(path) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match:
                    cells.add(match.group(1))
    return cells


def read_report(path):
    with open(need_file(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}")
    return report


def group_name(instance):
    name = instance.split("$_", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def literal(text):
    return f"``{text}``"


def table(header, rows, align):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, cell in enumerate(row):
            cell = str(cell)
            cells.append(cell.rjust(widths[index]) if align[index] == "r" else cell.ljust(widths[index]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Register group power table of a sign-off output folder")
    parser.add_argument("folder", nargs="?", help="sign-off output folder (default build/signoff/LEVEL)")
    parser.add_argument("--level", help="level name for the title (default: the report's name)")
    args = parser.parse_args()
    if args.folder is None and args.level is None:
        parser.error("give a folder or a level")
    folder = args.folder or os.path.join("build", "signoff", args.level)
    if not os.path.isdir(folder):
        raise InputError(f"missing folder {folder}")

    # read the run
    report = read_report(os.path.join(folder, "report.json"))
    figures = report["figures"]
    level = args.level or report.get("name") or os.path.basename(os.path.normpath(folder))
    progress(f"reading {folder} ({level})")
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{len(instances)} instances in instances.tsv")
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"{len(rates)} pins in activity.tcl")
    definitions = sorted(glob.glob(os.path.join(folder, "layout", "*.def")))
    if len(definitions) != 1:
        raise InputError(f"expected one DEF in {folder}/layout, found {len(definitions)}")
    components, connections, clock_nets = read_def(definitions[0])
    progress(f"{len(components)} components and {len(connections)} nets in {definitions[0]}")
    macro_cells = read_macro_cells(folder)

    # match the power table to the layout
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    if missing or extra:
        raise InputError(f"instances.tsv and the DEF differ: {len(missing)} instances without power "
                         f"(first {missing[:3]}), {len(extra)} not in the DEF (first {extra[:3]})")
    for name, (cell, _) in instances.items():
        if components[name] != cell:
            raise InputError(f"instance {name} is {cell} in instances.tsv and {components[name]} in the DEF")

    # index pins by instance
    pin_net = {}
    instance_pins = defaultdict(set)
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance != "PIN":
                pin_net[(instance, pin)] = net
                instance_pins[instance].add(pin)

    def is_gate(instance):
        return "GCLK" in instance_pins[instance] and "CLK" in instance_pins[instance]

    def is_buffer(instance):
        return instance_pins[instance] == {"A", "Y"}

    def is_macro(instance):
        return components[instance] in macro_cells

    # trace the clock trees from their ports
    roots = []
    for net in sorted(clock_nets):
        for instance, pin in connections[net]:
            if instance == "PIN":
                roots.append((pin, net))
    if not roots:
        raise InputError("the DEF has no clock net on a port")
    parent = {}
    clock_cells = []
    sinks = defaultdict(list)
    sink_root = {}
    sink_gated = {}
    for port, net in roots:
        if port not in rates:
            raise InputError(f"no activity for clock port {port}")
        stack = [(net, None, port, False)]
        while stack:
            net, driver, root, gated = stack.pop()
            for instance, pin in connections[net]:
                if instance == "PIN" or instance == driver:
                    continue
                if instance in parent or instance in sink_root:
                    raise InputError(f"{instance} is reached twice by the clock trace")
                if is_gate(instance) and pin == "CLK":
                    output = ("GCLK", True)
                elif is_buffer(instance) and pin == "A":
                    output = ("Y", gated)
                else:
                    sinks[driver].append(instance)
                    sink_root[instance] = root
                    sink_gated[instance] = gated
                    continue
                parent[instance] = driver
                clock_cells.append(instance)
                next_net = pin_net.get((instance, output[0]))
                if next_net is not None:
                    stack.append((next_net, instance, root, output[1]))
    progress(f"{len(roots)} clock ports, {len(clock_cells)} clock cells, {len(sink_root)} clock sinks")

    # share each clock cell's power among the sinks below it
    below = defaultdict(int)
    for driver, listed in sinks.items():
        node = driver
        while node is not None:
            below[node] += len(listed)
            node = parent[node]
    sink_clock = defaultdict(float)
    carried = {None: 0.0}
    unshared = 0.0
    for node in clock_cells:
        power = instances[node][1]
        if below[node] == 0:
            unshared += power
            carried[node] = carried[parent[node]]
        else:
            carried[node] = carried[parent[node]] + power / below[node]
    for driver, listed in sinks.items():
        for instance in listed:
            sink_clock[instance] = carried[driver]

    # sort every instance into one class
    registers = {}
    macros = []
    buffers = defaultdict(list)
    logic = []
    fill = []
    for name, (cell, power) in instances.items():
        if name in parent:
            continue
        if is_macro(name):
            macros.append(name)
        elif "CLK" in instance_pins[name] and not is_gate(name):
            if name not in sink_root:
                raise InputError(f"register {name} is not reached from any clock port")
            registers[name] = group_name(name)
        elif name.startswith(FILL_PREFIXES) or cell.startswith(FILL_PREFIXES):
            fill.append(name)
        elif is_buffer(name) and REPAIR_NAME.match(name):
            buffers[REPAIR_NAME.match(name).group(1)].append(name)
        else:
            logic.append(name)
    other_sinks = [name for name in sink_root if name not in registers]
    progress(f"{len(registers)} registers, {len(macros)} macros, {len(logic)} logic cells")

    # load share of every register bit
    load_share = {}
    for name in registers:
        pins = instance_pins[name]
        output = next((pin for pin in ("QN", "Q") if pin in pins), None)
        if output is None:
            raise InputError(f"register {name} has no Q or QN connected")
        key = f"{name}.{output}"
        if key not in rates:
            raise InputError(f"no activity for {key}")
        cycles = rates[sink_root[name]] / 2.0
        if cycles <= 0:
            raise InputError(f"clock port {sink_root[name]} does not toggle")
        load_share[name] = rates[key] / cycles

    # collect the groups
    groups = defaultdict(list)
    for name, group in registers.items():
        groups[group].append(name)
    rows = []
    for group, members in groups.items():
        register_power = sum(instances[name][1] for name in members)
        clock_power = sum(sink_clock[name] for name in members)
        shares = [load_share[name] for name in members]
        gated = sum(1 for name in members if sink_gated[name])
        if gated == len(members):
            gate_text = "yes"
        elif gated == 0:
            gate_text = "no"
        else:
            gate_text = f"{gated} of {len(members)}"
        rows.append((register_power + clock_power, group, len(members), sum(shares) / len(shares),
                     max(shares), gate_text, register_power, clock_power))
    rows.sort(key=lambda row: (-row[0], row[1]))

    def mw(watts):
        return f"{watts * 1e3:.3f}"

    group_rows = [[literal(row[1]), row[2], f"{row[3] * 100:.2f}", f"{row[4] * 100:.2f}", row[5],
                   mw(row[6]), mw(row[7]), mw(row[0])] for row in rows]

    # totals outside the groups
    def total(names):
        return sum(instances[name][1] for name in names)

    gates = [name for name in clock_cells if is_gate(name)]
    clock_buffers = [name for name in clock_cells if not is_gate(name)]
    clock_total = total(clock_cells)
    register_total = total(registers)
    clock_to_groups = sum(sink_clock[name] for name in registers)
    clock_to_others = sum(sink_clock[name] for name in other_sinks)
    macro_instances = total(macros)
    if figures["macro_power_mw"] > 0 and not macros:
        raise InputError(f"macro_power_mw is {figures['macro_power_mw']:.3f} but no macro cell was found "
                         f"in {folder}/power/macro*.lib")
    macro_added = figures["macro_power_mw"] * 1e-3 - macro_instances
    if macro_added < -1e-9:
        raise InputError(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the macros' own "
                         f"{macro_instances * 1e3:.3f} mW in instances.tsv")
    instance_total = total(instances)
    own_total = instance_total - macro_instances
    power_total = instance_total + macro_added

    summary = [
        ["Registers", len(registers), mw(register_total)],
        ["Clock buffers", len(clock_buffers), mw(total(clock_buffers))],
        ["Clock gates", len(gates), mw(total(gates))],
    ]
    for kind in sorted(buffers, key=lambda kind: -total(buffers[kind])):
        summary.append([f"Buffers and inverters, {literal(kind)}", len(buffers[kind]), mw(total(buffers[kind]))])
    summary += [
        ["Logic", len(logic), mw(total(logic))],
        ["Fill, decap and taps", len(fill), mw(total(fill))],
        ["Own cells", len(instances) - len(macros), mw(own_total)],
        ["Macros, instances", len(macros), mw(macro_instances)],
        ["Macros, added by sign-off", len(macros), mw(macro_added)],
        ["Total", len(instances), mw(power_total)],
    ]
    clock_rows = [
        ["Clock buffers and gates", len(clock_cells), mw(clock_total)],
        ["Drawn by the register groups", len(registers), mw(clock_to_groups)],
        ["Drawn by macro and other clock pins", len(other_sinks), mw(clock_to_others)],
        ["Above no clock pin", "", mw(unshared)],
    ]

    # check the sums against the report
    difference = power_total * 1e3 - figures["power_mw"]
    own_report = figures["power_mw"] - figures["macro_power_mw"]
    if abs(difference) > 0.001 + 1e-4 * figures["power_mw"]:
        raise InputError(f"the instances add up to {power_total * 1e3:.3f} mW, the report says "
                         f"power_mw {figures['power_mw']:.3f}")
    if abs(clock_to_groups + clock_to_others + unshared - clock_total) > 1e-9:
        raise InputError("the clock network's shares do not add up")

    # print the tables
    title = f"Register power of {level}"
    print(title)
    print("=" * len(title))
    print()
    print(table(["Group", "Flops", "Load mean %", "Load max %", "Gated", "Register mW", "Clock mW",
                 "Total mW"], group_rows, "lrrrlrrr"))
    print()
    print(table(["Clock network", "Count", "mW"], clock_rows, "lrr"))
    print()
    print(table(["Class", "Cells", "mW"], summary, "lrr"))
    print()
    print(f"The total equals the report's power_mw ({figures['power_mw']:.3f} mW). The own cells "
          f"equal power_mw less macro_power_mw ({own_report:.3f} mW).")
    print()
    print("The load share is the output toggle rate over the clock rate. A bit that loads its "
          "old value does not toggle, so the share is a lower bound on the enable's share.")
    print()
    print("Each clock buffer and clock gate is shared equally among the clock pins below it. "
          "A group is gated when a clock gate lies between its clock pins and the port.")
    print()
    print("The macros' power beyond their rows in instances.tsv is what sign-off adds to each "
          "instance, from the configuration or from a hardened block's own run.")
    progress("done")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        sys.exit(1)
