#!/usr/bin/env python3
# Read-clear counter patch on the base netlist

import argparse
import glob
import gzip
import os
import random
import re
import sys

COUNTERS = {
    "beats": (0x004, ["u_regs.beat_q"]),
    "results": (0x005, ["u_regs.result_q"]),
    "commits": (0x006, ["u_regs.commit_q"]),
    "dropped": (0x007, [f"u_regs.drop_count[{bit}]" for bit in range(4)]),
    "masked": (0x008, ["u_regs.masked_q"]),
}
ADDRESS_BITS = 10
PATTERNS = 4096
FLAVOUR = "L"
INVERTER_REACH_UM = 20.0

# Counters whose clears share one copy of the access strobe
# Two copies keep each spare NAND2 near four loads, on the path from the
# reset synchronizer that bounds the counters' next state.
ACCESS_GROUPS = {"beats": "low", "results": "low", "commits": "low", "dropped": "high", "masked": "high"}
CELL_TYPES = {"INV": "INVx1", "NAND2": "NAND2x1", "NOR2": "NOR2x1", "AOI21": "AOI21x1", "OAI21": "OAI21x1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_functions(lib_dir):
    """Output functions and input pins of every cell in the kit's views."""
    functions = {}
    inputs = {}
    for path in glob.glob(os.path.join(lib_dir, "*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                pin, pin_body = pin_match.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.setdefault(cell, set()).add(pin)
                if direction and direction.group(1) == "output" and function:
                    functions.setdefault(cell, {})[pin] = function.group(1)
    return functions, inputs


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


class Netlist:
    def __init__(self, path, functions, inputs):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: unescape(net) for pin, net in PIN.findall(body) if net.strip()}
            name = unescape(name)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if cell in functions and pin in functions[cell]:
                    self.driver[net] = (name, pin)
                elif cell.startswith("SDFH") and pin == "QN":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = functions
        self.inputs = inputs
        self.compiled = {}

    def register(self, name):
        """The instance of an RTL register, which synthesis suffixes."""
        if not hasattr(self, "registers"):
            self.registers = {}
            for candidate, (cell, _) in self.cells.items():
                if cell.startswith("SDFH") and "$" in candidate:
                    base = candidate.split("$")[0]
                    self.registers[base] = candidate
                    if base.endswith("[0]"):
                        self.registers.setdefault(base[:-3], candidate)
        if name not in self.registers:
            raise KeyError(f"no register {name}")
        return self.registers[name]


class Simulator:
    """Signatures of every net over random register states."""

    def __init__(self, netlist, states, mask):
        self.netlist = netlist
        self.states = states
        self.mask = mask
        self.values = {}
        self.extra = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.extra:
                cell, pins, output = self.extra[current]
                needed = [n for p, n in pins.items() if p != output and n not in self.values]
                if needed:
                    stack.extend(needed)
                    continue
                self.values[current] = self.evaluate(cell, pins, output)
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.states.setdefault(current, random.getrandbits(PATTERNS))
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.netlist.cells[name]
            if cell.startswith("SDFH"):
                register = name.split("$")[0]
                self.values[current] = ~self.states[register] & self.mask
                stack.pop()
                continue
            needed = [n for p, n in pins.items() if p in self.netlist.inputs.get(cell, ()) and n not in self.values]
            if needed:
                stack.extend(needed)
                continue
            self.values[current] = self.evaluate(cell, pins, pin)
            stack.pop()
        return self.values[current]

    def evaluate(self, cell, pins, output):
        key = (cell, output)
        function = self.netlist.functions[cell][output].strip()
        if function in ("1", "0"):
            return self.mask if function == "1" else 0
        names = set(re.findall(r"\b([A-Za-z_]\w*)\b", function))
        if not names <= self.netlist.inputs.get(cell, set()):
            return self.states.setdefault(pins[output], random.getrandbits(PATTERNS))
        if key not in self.netlist.compiled:
            self.netlist.compiled[key] = compile(python_expression(self.netlist.functions[cell][output]), key[0], "eval")
        scope = {}
        for pin in self.netlist.inputs.get(cell, ()):
            net = pins.get(pin)
            if net is None:
                raise ValueError(f"{cell} input {pin} is open")
            scope[pin] = self.values[net]
        return eval(self.netlist.compiled[key], {}, {"v": scope}) & self.mask


def main():
    parser = argparse.ArgumentParser(description="Write the read-clear counter patch for a base netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to pick the nearest of equal nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    mask = (1 << PATTERNS) - 1

    print(f"patch: reading {args.netlist}")
    functions, inputs = read_functions(args.lib_dir)
    netlist = Netlist(args.netlist, functions, inputs)

    # Read the placement, where a layout is given
    placement = {}
    if args.def_file:
        text = open(args.def_file).read()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
            name = match.group(1).replace("\\", "")
            placement[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
        print(f"patch: {len(placement)} placed cells in {args.def_file}")
    driver_points = {net: placement[name] for net, (name, _) in netlist.driver.items() if name in placement}
    register_file = placement.get(netlist.register("u_regs.beats[0]"))

    # Draw register states
    # The access fields favour the counters' addresses and the handshake
    # registers favour a live port, so that every decode is hit often.
    def state(name, ones_share=0.5):
        bits = 0
        for index in range(PATTERNS):
            if random.random() < ones_share:
                bits |= 1 << index
        return bits

    names = {
        "rst": "u_core_reset_sync.stage2",
        "alive": "u_reg_cdc.u_port_alive_sync.stage2",
        "seen": "u_reg_cdc.u_req_sync.stage2",
        "ack": "u_reg_cdc.ack_level",
        "reset_q": "u_reg_cdc.core_reset_q",
        "we": "u_reg_cdc.held_we",
    }
    states = {}
    registers = {}
    for key, name in names.items():
        registers[key] = name
        states[name] = state(name, 0.8 if key in ("rst", "alive", "seen") else 0.5)
    addresses = [random.choice([0x004, 0x005, 0x006, 0x007, 0x008, 0x000, 0x003, random.getrandbits(10)])
                 for _ in range(PATTERNS)]
    for bit in range(ADDRESS_BITS):
        name = f"u_reg_cdc.held_addr[{bit}]"
        states[name] = sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))

    # Resolve the register instances and their state names
    def register_state(name):
        instance = netlist.register(name)
        return instance.split("$")[0]

    for key in list(registers):
        resolved = register_state(registers[key])
        states[resolved] = states.pop(registers[key])
        registers[key] = resolved
    for bit in range(ADDRESS_BITS):
        resolved = register_state(f"u_reg_cdc.held_addr[{bit}]")
        states[resolved] = states.pop(f"u_reg_cdc.held_addr[{bit}]")

    simulator = Simulator(netlist, states, mask)
    for name in list(netlist.cells):
        if netlist.cells[name][0].startswith("SDFH"):
            states.setdefault(name.split("$")[0], random.getrandbits(PATTERNS))

    def bits(name):
        return states[name]

    rst = bits(registers["rst"])
    serve = rst & bits(registers["alive"]) & bits(registers["seen"]) & ~bits(registers["ack"]) & mask
    replay = bits(registers["reset_q"]) & rst & bits(registers["alive"]) & bits(registers["ack"]) & bits(registers["we"])
    access = serve | replay
    write = access & bits(registers["we"])

    def decode(address):
        result = mask
        for bit in range(ADDRESS_BITS):
            value = states[register_state(f"u_reg_cdc.held_addr[{bit}]")]
            result &= value if (address >> bit) & 1 else ~value
        return result & mask

    # Next state of a counter bit, per pattern, for a clear condition
    def next_state(counter, clear, keep_events):
        address, events = COUNTERS[counter]
        width = 32
        count_bits = [states[register_state(f"u_regs.{counter}[{bit}]")] for bit in range(width)]
        event_bits = [states[register_state(name)] for name in events]
        results = [0] * width
        for index in range(PATTERNS):
            count = sum(((count_bits[bit] >> index) & 1) << bit for bit in range(width))
            event = sum(((event_bits[bit] >> index) & 1) << bit for bit in range(len(event_bits)))
            if not (rst >> index) & 1:
                value = 0
            elif (clear >> index) & 1:
                value = event if keep_events else 0
            else:
                value = (count + event) & 0xFFFFFFFF
            for bit in range(width):
                results[bit] |= ((value >> bit) & 1) << index
        return results

    def d_net(counter, bit):
        return netlist.cells[netlist.register(f"u_regs.{counter}[{bit}]")][1]["D"]

    # Check the base netlist against the base's next state
    for counter, (address, _) in COUNTERS.items():
        expected = next_state(counter, write & decode(address), False)
        for bit in range(32):
            if simulator.value(d_net(counter, bit)) != expected[bit]:
                sys.exit(f"patch: the base netlist's {counter}[{bit}] does not follow the base RTL; stop")
    print("patch: the base netlist's counters follow the base RTL on every pattern")

    # Find the nets of the patch by their signatures
    signatures = {}
    for net in list(netlist.driver):
        signatures.setdefault(simulator.value(net), []).append(net)

    # Pick the net of a signature whose driver stands nearest a point
    # Without a placement, the net with the fewest loads is taken. A true
    # net wins over an inverted one, which needs an inverter, unless the
    # inverted one's driver is nearer by more than the inverter's own reach.
    def find(bits_wanted, label, care=mask, near=None, polarities=("true", "inverted")):
        candidates = []
        for polarity, wanted in (("true", bits_wanted), ("inverted", ~bits_wanted & mask)):
            if polarity not in polarities:
                continue
            if care == mask:
                nets = signatures.get(wanted, [])
            else:
                nets = [net for net in netlist.driver if not (simulator.value(net) ^ wanted) & care]
            for net in nets:
                if near is None or net not in driver_points:
                    distance = 0.0
                else:
                    x, y = driver_points[net]
                    distance = abs(x - near[0]) + abs(y - near[1])
                penalty = 0.0 if polarity == "true" else INVERTER_REACH_UM
                candidates.append((distance + penalty, len(netlist.loads.get(net, [])), net, polarity))
        if not candidates:
            return None, None
        _, _, chosen, polarity = min(candidates)

        # Tap the net ahead of a buffer, a stage earlier, where its driver
        # stands about as near
        names = {candidate[2] for candidate in candidates if candidate[3] == polarity}

        def distance_of(net):
            if near is None or net not in driver_points:
                return 0.0
            x, y = driver_points[net]
            return abs(x - near[0]) + abs(y - near[1])

        while chosen in netlist.driver:
            name, _ = netlist.driver[chosen]
            cell, pins = netlist.cells[name]
            upstream = pins.get("A")
            if not cell.startswith("BUF") or upstream not in names:
                break
            if distance_of(upstream) > distance_of(chosen) + INVERTER_REACH_UM:
                break
            chosen = upstream
        return chosen, polarity

    # The write strobe of the counters' clears
    # Synthesis may leave the core reset out of it, since every clear is
    # also gated by the reset, so it is matched where the reset is off.
    not_write, polarity = find(~write & mask, "not write", care=rst, near=register_file, polarities=("true",))
    if not_write is None:
        sys.exit("patch: no net carries the inverted write strobe; stop")
    not_serve, polarity_serve = find(~serve & mask, "not serve", near=register_file)
    if not_serve is None:
        sys.exit("patch: no net carries the serve strobe; stop")
    print(f"patch: write strobe (inverted) on {not_write}, serve ({polarity_serve}) on {not_serve}")

    # Remember every other register's next state
    counter_registers = {netlist.register(f"u_regs.{counter}[{bit}]") for counter in COUNTERS for bit in range(32)}
    others = {}
    for name, (cell, pins) in netlist.cells.items():
        if cell.startswith("SDFH") and name not in counter_registers and "D" in pins:
            others[name] = simulator.value(pins["D"])

    gates = []
    reconnects = []
    new_nets = []

    def gate(kind, name, connections, output):
        gates.append((kind, name, connections, output))
        new_nets.append(output)
        simulator.extra[output] = (f"{CELL_TYPES[kind]}_ASAP7_75t_{FLAVOUR}", dict(connections, Y=output), "Y")
        return output

    def true_net(bits_wanted, label, near):
        net, polarity = find(bits_wanted, label, near=near)
        if net is None:
            sys.exit(f"patch: no net carries {label}; stop")
        if polarity == "true":
            return net
        return gate("INV", f"eco_{label}_gate", {"A": net}, f"eco_{label}")

    def inverted_net(bits_wanted, label, near):
        return true_net(~bits_wanted & mask, f"not_{label}", near)

    # Shared access strobe
    # access = serve | (core_reset_q & ack & alive & we) where the reset is
    # off = !((!(core_reset_q & ack & alive) | !we) & !serve). The base's
    # write strobe comes two gates after serve, so the patch builds the
    # access strobe from serve's own inputs where the netlist has them, and
    # from the write strobe otherwise: !((!serve | we) & !write).
    if polarity_serve == "true":
        not_serve_net = not_serve
    else:
        not_serve_net = gate("INV", "eco_not_serve_gate", {"A": not_serve}, "eco_not_serve")
    replay_term = bits(registers["reset_q"]) & bits(registers["ack"]) & bits(registers["alive"])
    not_replay, replay_polarity = find(~replay_term & mask, "not replay", care=rst, near=register_file,
                                       polarities=("true",))
    if not_replay is not None:
        not_we = inverted_net(bits(registers["we"]), "held_we", register_file)
        access_net = gate("OAI21", "eco_access_gate", {"A1": not_replay, "A2": not_we, "B": not_serve_net},
                          "eco_access")
    else:
        held_we = true_net(bits(registers["we"]), "held_we", register_file)
        access_net = gate("OAI21", "eco_access_gate", {"A1": not_serve_net, "A2": held_we, "B": not_write},
                          "eco_access")
    core_reset_off = true_net(rst, "core_reset_off", register_file)

    # Drive the clears and the counters' own gates from separate copies
    # One NAND2 for every load would carry the whole fanout on the path from
    # the reset synchronizer, the slowest input of the counters' next state.
    not_access_clear = gate("NAND2", "eco_not_access_clear_gate", {"A": access_net, "B": core_reset_off},
                            "eco_not_access_clear")
    not_access_groups = {}

    def not_access_for(counter):
        group = ACCESS_GROUPS[counter]
        if group not in not_access_groups:
            not_access_groups[group] = gate("NAND2", f"eco_not_access_{group}_gate",
                                            {"A": access_net, "B": core_reset_off}, f"eco_not_access_{group}")
        return not_access_groups[group]

    # Polarity of a net that carries the write strobe, where the reset is off
    def strobe_polarity(net):
        value = simulator.value(net)
        if not (value ^ ~write) & rst & mask:
            return "inverted"
        if not (value ^ write) & rst & mask:
            return "true"
        return None

    def access_strobe(counter):
        output = f"eco_{counter}_access"
        if output not in simulator.extra:
            gate("INV", f"eco_{counter}_access_gate", {"A": not_access_for(counter)}, output)
        return output

    # Check that a gate's outputs reach the given registers only
    def feeds_only(name, registers):
        seen = set()
        stack = [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell, pins = netlist.cells[current]
            for pin, net in pins.items():
                if pin in netlist.inputs.get(cell, ()):
                    continue
                if not netlist.loads.get(net):
                    return False
                for load, load_pin in netlist.loads[net]:
                    load_cell = netlist.cells[load][0]
                    if load_cell.startswith("SDFH"):
                        if load not in registers:
                            return False
                    elif load_cell in netlist.functions:
                        stack.append(load)
                    else:
                        return False
        return True

    for counter, (address, events) in COUNTERS.items():
        # Widen the counter's own clear from the write strobe to every access
        # A gate of the counter's next-state cone that combines the write
        # strobe, in either polarity, with other signals reads the access
        # strobe instead. Buffers and inverters that only pass the strobe on
        # are left alone, and so is every gate that also feeds another
        # register, whose next state must not change.
        cone = set()
        stack = [d_net(counter, bit) for bit in range(32)]
        while stack:
            net = stack.pop()
            source = netlist.driver.get(net)
            if source is None or source[0] in cone:
                continue
            name, _ = source
            cell, pins = netlist.cells[name]
            if cell.startswith("SDFH"):
                continue
            cone.add(name)
            stack.extend(n for p, n in pins.items() if p in netlist.inputs.get(cell, ()))
        for name in sorted(cone):
            cell, pins = netlist.cells[name]
            outputs = [n for p, n in pins.items() if p not in netlist.inputs.get(cell, ())]
            if any(strobe_polarity(n) for n in outputs):
                continue
            for pin, net in sorted(pins.items()):
                if pin not in netlist.inputs.get(cell, ()):
                    continue
                polarity = strobe_polarity(net)
                if polarity is None:
                    continue
                if not feeds_only(name, counter_registers):
                    sys.exit(f"patch: {name} reads the write strobe for {counter} and other registers; stop")
                new = not_access_for(counter) if polarity == "inverted" else access_strobe(counter)
                reconnects.append((name, pin, net, new))
                pins[pin] = new

        # Clear strobe of the counter
        home = placement.get(netlist.register(f"u_regs.{counter}[0]"), register_file)
        not_decode = inverted_net(decode(address), f"{counter}_address", home)
        clear = gate("NOR2", f"eco_{counter}_clear_gate", {"A": not_decode, "B": not_access_clear},
                     f"eco_{counter}_clear")

        # Keep the clearing cycle's events in the low bits
        # D = D_old | (clear & event)
        for bit, event in enumerate(events):
            event_net = true_net(states[register_state(event)], f"{counter}_event{bit}", home)
            register = netlist.register(f"u_regs.{counter}[{bit}]")
            old = netlist.cells[register][1]["D"]
            merged = gate("AOI21", f"eco_{counter}_{bit}_merge_gate", {"A1": clear, "A2": event_net, "B": old},
                          f"eco_{counter}_{bit}_merged")
            new = gate("INV", f"eco_{counter}_{bit}_d_gate", {"A": merged}, f"eco_{counter}_{bit}_d")
            reconnects.append((register, "D", old, new))
            netlist.cells[register][1]["D"] = new

    # Check the patched netlist against the patched RTL on every pattern
    simulator.values = {}
    for counter, (address, _) in COUNTERS.items():
        expected = next_state(counter, access & decode(address), True)
        for bit in range(32):
            got = simulator.value(netlist.cells[netlist.register(f"u_regs.{counter}[{bit}]")][1]["D"])
            if got != expected[bit]:
                sys.exit(f"patch: the patched {counter}[{bit}] misses the read-clear next state; stop")
    for name, value in others.items():
        if simulator.value(netlist.cells[name][1]["D"]) != value:
            sys.exit(f"patch: the patch changes the next state of {name}; stop")
    print(f"patch: the patched counters follow the read-clear RTL on every pattern, "
          f"and {len(others)} other registers keep their next state")

    # Write the patch
    counts = {}
    for kind, _, _, _ in gates:
        counts[kind] = counts.get(kind, 0) + 1
    with open(args.out, "w") as handle:
        handle.write("# Read-clear counters: patch on the base netlist\n")
        handle.write(f"# Generated by flow/eco_patch.py from {args.netlist}\n")
        handle.write(f"# {len(gates)} gates: " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)) +
                     f"; {len(reconnects)} pins reconnected\n")
        for kind, name, connections, output in gates:
            pins = " ".join(f"{pin} {net}" for pin, net in connections.items())
            handle.write(f"gate {kind} {name} {pins} Y {output}\n")
        for name, pin, old, new in reconnects:
            handle.write(f"reconnect {name} {pin} {old} {new}\n")
    print(f"patch: {len(gates)} gates (" + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)) +
          f"), {len(reconnects)} pins reconnected, written to {args.out}")


if __name__ == "__main__":
    main()
