#!/usr/bin/env python3
# Scan chain lengths from the netlists

import argparse
import re
import sys

LANE_MODULE = "cabac_lane"
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")


class ChainError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")
    return pattern.findall(text)


def ranged(declaration):
    match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}

    def port_bits(self, port):
        if port not in self.widths or self.widths[port] is None:
            return [port]
        return [f"{port}[{bit}]" for bit in bits(*self.widths[port])]


def read_models(paths):
    """Give the output pins of every cell and macro model in the files, with their ranges."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            pins = {}
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\)\s*;|\binput\b|\binout\b|\boutput\b)", body, re.S):
                part = re.sub(r"\b(wire|reg|logic|signed)\b", " ", declaration.group(1))
                width = ranged(part)
                part = re.sub(r"\[[^\]]*\]", " ", part)
                for word in part.replace(",", " ").split():
                    pins[word] = width
            outputs[name] = pins
    return outputs


def connection_bits(expression, module):
    """Turn a port connection into a list of bit names, MSB first."""
    words = [word for word in expression if word not in (",",)]
    if not words:
        return []
    if words[0] == "{":
        names = []
        index = 1
        while index < len(words) and words[index] != "}":
            if index + 3 < len(words) and words[index + 1] == "[":
                names.append(f"{words[index]}[{words[index + 2]}]")
                index += 4
            else:
                names.append(words[index])
                index += 1
        return names
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":":
        return [f"{words[0]}[{bit}]" for bit in bits(int(words[2]), int(words[4]))]
    return module.port_bits(words[0]) if words[0] in module.widths else [words[0]]


def read_netlist(path, models):
    """Read a structural netlist into modules with net drivers.

    models maps a cell name to its output pins and their ranges.
    """
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                rest = statement[len(head):]
                width = ranged(rest)
                rest = re.sub(r"^\s*\[[^\]]*\]", "", rest)
                for name in rest.replace(",", " ").split():
                    module.ports[name] = head
                    module.widths[name] = width
                continue
            if head in ("wire", "reg", "supply0", "supply1", "assign"):
                if head == "assign":
                    raise ChainError(f"{path}: assign statements are not read: {statement[:80]}")
                continue
            words = tokens(statement)
            if len(words) < 3 or words[2] != "(":
                raise ChainError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name = words[0], words[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    start = index + 3
                    index = start
                    while index < len(words):
                        if words[index] == "(":
                            depth += 1
                        elif words[index] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        index += 1
                    pins[pin] = words[start:index]
                index += 1
            module.instances[name] = (cell, pins)
        modules[module.name] = module

    # Index the driver of every net
    for module in modules.values():
        for port, direction in module.ports.items():
            if direction == "input":
                for net in module.port_bits(port):
                    module.drivers[net] = ("port", port, net)
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                child = modules[cell]
                outputs = {port: child.widths[port] for port, direction in child.ports.items()
                           if direction == "output"}
            elif cell in models:
                outputs = models[cell]
            else:
                raise ChainError(f"{path}: no model for cell {cell} ({name})")
            for pin, expression in pins.items():
                if pin not in outputs:
                    continue
                nets = connection_bits(expression, module)
                width = outputs[pin]
                pin_bits = [f"{pin}[{bit}]" for bit in bits(*width)] if width else [pin]
                if len(nets) != len(pin_bits):
                    raise ChainError(f"{path}: {name} pin {pin} has {len(nets)} nets for {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, nets):
                    module.drivers[net] = ("cell", name, pin_bit)
    return modules


def pin_net(module, instance, pin):
    """Give the net on one pin, or on one bit of a bus pin declared [N-1:0]."""
    cell, pins = module.instances[instance]
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    if match:
        nets = connection_bits(pins.get(match.group(1), []), module)
        bit = int(match.group(2))
        return nets[len(nets) - 1 - bit] if bit < len(nets) else None
    nets = connection_bits(pins.get(pin, []), module)
    return nets[0] if nets else None


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def trace_back(module, net, stop_port):
    """Walk a scan path back from a net to an input port of its module.

    Returns the port bit reached, the elements in shift order and the count of
    inversions. An element is ("flop", name), ("latch", name) or
    ("lane", instance, segment).
    """
    elements = []
    inversions = 0
    for _ in range(1_000_000):
        driver = module.drivers.get(net)
        if driver is None:
            raise ChainError(f"{module.name}: net {net} has no driver")
        if driver[0] == "port":
            port, port_net = driver[1], driver[2]
            if port != stop_port:
                raise ChainError(f"{module.name}: scan path starts at port {port_net}, not at {stop_port}")
            elements.reverse()
            return port_net, elements, inversions
        instance, pin = driver[1], driver[2]
        cell = module.instances[instance][0]
        kind = base_cell(cell)
        if cell == LANE_MODULE:
            match = re.match(r"scan_out\[(\d+)\]$", pin)
            if not match:
                raise ChainError(f"{module.name}: scan path reaches lane pin {instance}.{pin}")
            segment = int(match.group(1))
            elements.append(("lane", instance, segment))
            net = pin_net(module, instance, f"scan_in[{segment}]")
        elif kind.startswith(BUFFERS) and pin == "Y":
            net = pin_net(module, instance, "A")
        elif kind.startswith(INVERTERS) and pin == "Y":
            inversions += 1
            net = pin_net(module, instance, "A")
        elif kind.startswith("SDFH") and pin == "QN":
            inversions += 1
            elements.append(("flop", instance))
            net = pin_net(module, instance, "SI")
        elif kind.startswith("DLL") and pin == "Q":
            elements.append(("latch", instance))
            net = pin_net(module, instance, "D")
        else:
            raise ChainError(f"{module.name}: scan path reaches {cell} {instance} pin {pin}")
        if net is None:
            raise ChainError(f"{module.name}: {instance} has its scan input unconnected")
    raise ChainError(f"{module.name}: scan path from {net} does not end")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"chain (\d+)$", line)
            if match:
                if int(match.group(1)) != len(chains):
                    raise ChainError(f"{path}:{number}: chain {match.group(1)} out of order")
                chains.append([])
                continue
            if not chains:
                raise ChainError(f"{path}:{number}: entry before the first chain")
            chains[-1].append(line.replace("\\[", "[").replace("\\]", "]"))
    return chains


def compare(level, chain, expected, found):
    """Check one segment against its chain file, element by element."""
    names = []
    for element in found:
        names.append("lockup" if element[0] == "latch" else element[1])
    for position, (want, have) in enumerate(zip(expected, names)):
        if want != have:
            raise ChainError(f"{level} chain {chain}: position {position} holds {have} in the netlist, "
                             f"{want} in the chain file")
    if len(expected) != len(names):
        raise ChainError(f"{level} chain {chain}: {len(names)} elements in the netlist, "
                         f"{len(expected)} in the chain file")


def sequential_cells(module):
    # Spare flops (spare_*) stand on no chain: their clock is tied until an
    # ECO uses one, and that ECO lists it.
    return {name for name, (cell, _) in module.instances.items()
            if base_cell(cell).startswith(SEQUENTIAL) and not name.lstrip("\\").startswith("spare_")}


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains through the top and lane netlists.")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top-chains", required=True, help="chain file of the top")
    parser.add_argument("--lane-chains", required=True, help="chain file of the lane")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="package of lengths and parities to write")
    parser.add_argument("--report", required=True, help="table to write")
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        print(f"scan_chains: {len(models)} cell models")
        lane_modules = read_netlist(arguments.lane, models)
        if LANE_MODULE not in lane_modules:
            raise ChainError(f"{arguments.lane}: no module {LANE_MODULE}")
        lane = lane_modules[LANE_MODULE]
        print(f"scan_chains: {arguments.lane}, {len(lane.instances)} instances")
        lane_outputs = {port: lane.widths[port] for port, direction in lane.ports.items()
                        if direction == "output"}
        top_modules = read_netlist(arguments.top, {**models, LANE_MODULE: lane_outputs})
        top_names = [name for name in top_modules if name != LANE_MODULE]
        if len(top_names) != 1:
            raise ChainError(f"{arguments.top}: expected one module, found {', '.join(top_names)}")
        top = top_modules[top_names[0]]
        print(f"scan_chains: {arguments.top}, {len(top.instances)} instances")

        lane_names = sorted((name for name, (cell, _) in top.instances.items() if cell == LANE_MODULE),
                            key=lambda name: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", name)])
        top_chains = read_chains(arguments.top_chains)
        lane_chains = read_chains(arguments.lane_chains)
        if not lane.widths.get("scan_out") or not top.widths.get("scan_out"):
            raise ChainError("the top or the lane has no scan_out bus")
        chain_count = lane.widths["scan_out"][0] + 1
        if top.widths["scan_out"][0] != chain_count - 1:
            raise ChainError("the top and the lane have different scan port widths")
        if len(top_chains) != chain_count or len(lane_chains) != chain_count:
            raise ChainError(f"the chain files hold {len(top_chains)} and {len(lane_chains)} chains, "
                             f"the ports {chain_count}")

        # Trace every lane segment once
        lane_segments = {}
        lane_seen = set()
        for chain in range(chain_count):
            start, found, inversions = trace_back(lane, f"scan_out[{chain}]", "scan_in")
            if start != f"scan_in[{chain}]":
                raise ChainError(f"lane segment {chain} starts at {start}")
            compare(LANE_MODULE, chain, lane_chains[chain], found)
            flops = sum(1 for element in found if element[0] == "flop")
            lane_segments[chain] = (flops, inversions)
            lane_seen.update(element[1] for element in found)
        missing = sequential_cells(lane) - lane_seen
        if missing:
            raise ChainError(f"{LANE_MODULE}: {len(missing)} sequential cells on no chain, "
                             f"such as {sorted(missing)[0]}")

        # Trace every chain of the top, through the lanes
        results = []
        top_seen = set()
        for chain in range(chain_count):
            start, found, inversions = trace_back(top, f"scan_out[{chain}]", "scan_in")
            if start != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} starts at {start}")
            own = [element for element in found if element[0] != "lane"]
            lanes = [element for element in found if element[0] == "lane"]
            if found[len(found) - len(own):] != own:
                raise ChainError(f"chain {chain}: a lane segment follows top flops")
            compare(top.name, chain, top_chains[chain], own)
            order = [element[1] for element in lanes]
            if order != lane_names:
                raise ChainError(f"chain {chain}: lanes in the order {' '.join(order)}, "
                                 f"not {' '.join(lane_names)}")
            for element in lanes:
                if element[2] != chain:
                    raise ChainError(f"chain {chain}: passes segment {element[2]} of {element[1]}")
            top_seen.update(element[1] for element in own)
            top_flops = sum(1 for element in own if element[0] == "flop")
            latches = sum(1 for element in own if element[0] == "latch")
            lane_flops, lane_inversions = lane_segments[chain]
            inversions += lane_inversions * len(lanes)
            length = top_flops + lane_flops * len(lanes)
            results.append((chain, length, inversions % 2, top_flops, lane_flops, len(lanes), latches, inversions))
        missing = sequential_cells(top) - top_seen
        if missing:
            raise ChainError(f"{top.name}: {len(missing)} sequential cells on no chain, "
                             f"such as {sorted(missing)[0]}")
    except (ChainError, OSError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    # Write the lengths and parities for the testbench
    with open(arguments.out, "w") as handle:
        handle.write("package scan_chains;\n")
        handle.write(f"    localparam int CHAINS = {len(results)};\n")
        handle.write(f"    localparam int LONGEST = {max(result[1] for result in results)};\n")
        handle.write("    localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(result[1]) for result in results) + "};\n")
        handle.write("    localparam bit CHAIN_INVERTS [CHAINS] = '{"
                     + ", ".join(f"1'b{result[2]}" for result in results) + "};\n")
        handle.write("endpackage\n")
    with open(arguments.report, "w") as handle:
        handle.write("chain  length  parity  top  lanes      latches  inversions\n")
        for chain, length, parity, top_flops, lane_flops, lanes, latches, inversions in results:
            line = (f"{chain:5d}  {length:6d}  {'odd' if parity else 'even':6s}  {top_flops:3d}  "
                    f"{lanes} x {lane_flops:4d}  {latches:7d}  {inversions:10d}")
            handle.write(line + "\n")
            print(f"scan_chains: chain {line}")
    print(f"scan_chains: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
