#!/usr/bin/env python3
"""Functional patch for the ECO: the frozen and patched netlists compared register by register."""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
BUFFERS = ("BUF", "HB")


def odb_name(name):
    """Verilog escaped identifier as OpenDB stores it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return SUFFIX.sub("", name)


def read_lef_pins(paths):
    directions = {}
    widths = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    match = re.match(r"(.+)\[(\d+)\]$", pin)
                    if match:
                        bus, bit = match.group(1), int(match.group(2))
                        widths[macro][bus] = max(widths[macro].get(bus, 0), bit + 1)
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, widths


class Netlist:
    def __init__(self, path, directions, widths):
        self.directions = directions
        self.widths = widths
        self.cells = {}
        self.ports = {}
        self.buses = {}
        self.alias = {}
        with open(path) as source:
            text = source.read()
        text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
        for statement in text.split(";"):
            self.statement(statement)
        self.index()

    def tokens(self, text):
        out = []
        for match in TOKEN.finditer(text):
            escaped, word, const, number, punct = match.groups()
            if escaped is not None:
                out.append(("id", escaped))
            elif word is not None:
                out.append(("id", word))
            elif const is not None:
                out.append(("const", const))
            elif number is not None:
                out.append(("num", number))
            else:
                out.append(("p", punct))
        return out

    def signals(self, tokens):
        """Bits of an expression, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id":
                if position + 3 < len(tokens) and tokens[position + 1] == ("p", "[") and tokens[position + 3] == ("p", "]"):
                    bits.append(f"{value}[{tokens[position + 2][1]}]")
                    position += 4
                    continue
                if value in self.buses:
                    high, low = self.buses[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                else:
                    bits.append(value)
            elif kind == "const":
                width, digits = value.split("'")
                number = int(digits[1:], {"b": 2, "h": 16, "d": 10}[digits[0]])
                bits.extend(f"'{(number >> bit) & 1}" for bit in reversed(range(int(width))))
            position += 1
        return bits

    def statement(self, text):
        tokens = self.tokens(text)
        if not tokens:
            return
        head = tokens[0][1]
        if head in ("module", "endmodule"):
            if len(tokens) > 1 and tokens[-1] == ("p", ")"):
                pass
            return
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            span = None
            if rest and rest[0] == ("p", "["):
                span = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind != "id":
                    continue
                if span:
                    self.buses[name] = span
                if head != "wire":
                    for bit in self.signals([("id", name)]):
                        self.ports[bit] = head
            return
        if head == "assign":
            equal = tokens.index(("p", "="))
            left = self.signals(tokens[1:equal])
            right = self.signals(tokens[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        if len(tokens) < 3 or tokens[2] != ("p", "("):
            return
        master, name = tokens[0][1], tokens[1][1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ("p", ".") and position + 2 < len(tokens):
                pin = tokens[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == ("p", "("):
                        depth += 1
                    elif tokens[end] == ("p", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                bits = self.signals(tokens[start:end])
                if len(bits) == 1 and pin not in self.widths.get(master, {}):
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
                position = end + 1
            else:
                position += 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def output_pin(self, master, pin):
        direction = self.directions.get((master, pin))
        if direction is None:
            sys.exit(f"eco_diff: no LEF direction for {master}/{pin}")
        return direction == "OUTPUT"

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.output_pin(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_out = {}
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.port_out[port] = net

    def boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if not self.output_pin(master, pin))


GROUP_BITS = 1024
BIASES = ("1/2", "31/32", "1/32", "7/8", "1/8")
WIDTH = GROUP_BITS * len(BIASES)
MASK = (1 << WIDTH) - 1


def read_liberty_functions(paths):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


def compile_function(text):
    parts = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\d+|\S", text):
        if re.match(r"[A-Za-z_]", token):
            parts.append(f"v[{token!r}]")
        elif token.isdigit():
            parts.append("-1" if token == "1" else "0")
        else:
            parts.append({"!": "~", "*": "&", "+": "|", "^": "^"}.get(token, token))
    return eval("lambda v: (" + " ".join(parts) + ") & MASK")


def leaf_value(key):
    """Random patterns for a leaf, in groups of 1024 with different chances of a one."""
    generator = random.Random(repr(key))
    value = 0
    for bias in BIASES:
        count = {"1/2": 1, "31/32": 5, "1/32": 5, "7/8": 3, "1/8": 3}[bias]
        words = [generator.getrandbits(GROUP_BITS) for _ in range(count)]
        group = words[0]
        for word in words[1:]:
            group = group | word if bias in ("31/32", "7/8") else group & word
        value = (value << GROUP_BITS) | group
    return value


class Simulation:
    """Values of every net over random patterns, with registers, macros, clock gates and
    ports as leaves. Equal values stand for equal functions: a difference is certain, an
    equality is a strong hint only, which the equivalence check of sign-off settles."""

    def __init__(self, netlist, keys, functions):
        self.netlist = netlist
        self.keys = keys
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        if net.startswith("'"):
            return MASK if net == "'1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "<port>":
            return leaf_value(("port", pin))
        if self.netlist.boundary(name):
            return leaf_value(("leaf", self.keys[name], pin))
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(name)
            pending = [source for _, source in inputs if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            master = self.netlist.cells[name][0]
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"eco_diff: no Liberty function for {master}/{pin}")
            self.memo[current] = function({p: self.memo[s] for p, s in inputs})
            stack.pop()
        return self.memo[net]


class CutSimulation(Simulation):
    """A simulation in which some nets carry given values: the outputs of registers whose
    readers the edit moves to a net of the patched design."""

    def __init__(self, netlist, keys, functions, substitutes, supports):
        super().__init__(netlist, keys, functions)
        self.substitutes = substitutes
        self.supports = dict(supports)

    def leaf(self, net):
        if net in self.substitutes:
            return self.substitutes[net]
        return super().leaf(net)


def read_cuts(path):
    """Cut points of the patch: a register name pattern and the patched net that its readers take."""
    cuts = []
    if path is None:
        return cuts
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"eco_diff: {path}:{number}: expected a register pattern and a net")
            cuts.append((re.compile(words[0]), words[1]))
    return cuts


def cut_registers(netlist, keys, cuts):
    """Registers that match a cut, with the patched net for each."""
    found = {}
    for name, key in keys.items():
        if not REGISTER.match(netlist.cells[name][0]):
            continue
        for pattern, template in cuts:
            match = pattern.fullmatch(key)
            if match:
                found[name] = match.expand(template)
                break
    return found


def substitutes_for(netlist, registers, patched, patched_signatures):
    """Values and leaves of the cut registers' outputs: the patched net, inverted at QN."""
    values = {}
    leaves = {}
    for name, target in registers.items():
        master, pins = netlist.cells[name]
        source = patched.resolve(target)
        if source not in patched.driver:
            sys.exit(f"eco_diff: cut net {target} is not in the patched netlist")
        value = patched_signatures.of(source)
        for pin, net in pins.items():
            if not netlist.output_pin(master, pin):
                continue
            if pin not in ("Q", "QN"):
                sys.exit(f"eco_diff: cut register {name} has an output {pin}")
            values[net] = value ^ MASK if pin == "QN" else value
            leaves[net] = support(patched_signatures, source)
    return values, leaves


def cut_loads(netlist, net):
    """Readers of a register output through buffers, scan inputs aside, and the nets on the way."""
    readers = []
    passed = {net}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for name, pin in sorted(netlist.loads.get(current, [])):
            master = netlist.cells[name][0]
            if netlist.boundary(name) and pin in ("SI", "SE"):
                continue
            if name.startswith("scan_out_buffer"):
                continue
            if master.startswith(BUFFERS):
                output = [out for p, out in netlist.cells[name][1].items() if netlist.output_pin(master, p)][0]
                if output not in passed:
                    passed.add(output)
                    frontier.append(output)
                continue
            readers.append((name, pin))
    return readers, passed


def support(simulation, net):
    """The leaves that a net depends on, as keys."""
    memo = simulation.__dict__.setdefault("supports", {})
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("'"):
            memo[current] = frozenset()
            stack.pop()
            continue
        driver = simulation.netlist.driver.get(current)
        if driver is None:
            memo[current] = frozenset()
            stack.pop()
            continue
        name, pin = driver
        if name == "<port>":
            memo[current] = frozenset([("port", pin)])
            stack.pop()
            continue
        if simulation.netlist.boundary(name):
            memo[current] = frozenset([(simulation.keys[name], pin)])
            stack.pop()
            continue
        inputs = simulation.netlist.inputs(name)
        pending = [source for _, source in inputs if source not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = frozenset().union(*(memo[source] for _, source in inputs))
        stack.pop()
    return memo[net]


def informative(value):
    ones = bin(value).count("1")
    return WIDTH // 200 < ones < WIDTH - WIDTH // 200


def boundary_keys(netlist):
    keys = {}
    for name in netlist.cells:
        if netlist.boundary(name):
            keys[name] = register_key(name)
    return keys


def match_anonymous(reference, reference_keys, other, other_keys, functions):
    """Registers that synthesis left unnamed are paired by the cones of their D inputs."""
    def placeholder(keys):
        return {name: ("<anonymous>" if ANONYMOUS.match(key) else key) for name, key in keys.items()}

    reference_signatures = Simulation(reference, placeholder(reference_keys), functions)
    other_signatures = Simulation(other, placeholder(other_keys), functions)
    by_cone = defaultdict(list)
    for name, key in reference_keys.items():
        if ANONYMOUS.match(key) and "D" in reference.cells[name][1]:
            by_cone[reference_signatures.of(reference.cells[name][1]["D"])].append(key)
    for name, key in list(other_keys.items()):
        if ANONYMOUS.match(key) and "D" in other.cells[name][1]:
            matches = by_cone.get(other_signatures.of(other.cells[name][1]["D"]), [])
            if len(matches) == 1:
                other_keys[name] = matches[0]

    # a single one left on each side is taken as the same register
    left = [key for key in reference_keys.values() if ANONYMOUS.match(key) and key not in other_keys.values()]
    unmatched = [name for name, key in other_keys.items() if ANONYMOUS.match(key) and key not in reference_keys.values()]
    if len(left) == 1 and len(unmatched) == 1:
        print(f"eco_diff: unnamed register {unmatched[0]} taken as {left[0]}")
        other_keys[unmatched[0]] = left[0]


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist written from the frozen database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl patch for eco_layout.tcl")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--force", nargs="*", default=[], help="registers to take as changed")
    parser.add_argument("--cuts", help="cut points: register pattern and patched net, one pair a line")
    args = parser.parse_args()

    directions, widths = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    frozen = Netlist(args.frozen, directions, widths)
    patched = Netlist(args.patched, directions, widths)
    final = Netlist(args.final, directions, widths)

    frozen_keys = boundary_keys(frozen)
    patched_keys = boundary_keys(patched)
    match_anonymous(frozen, frozen_keys, patched, patched_keys, functions)
    patched_signatures = Simulation(patched, patched_keys, functions)

    # The frozen logic reads the cut registers as the patched net, as it will after the edit
    cuts = read_cuts(args.cuts)
    frozen_cut = cut_registers(frozen, frozen_keys, cuts)
    values, leaves = substitutes_for(frozen, frozen_cut, patched, patched_signatures)
    frozen_signatures = CutSimulation(frozen, frozen_keys, functions, values, leaves)

    # Registers and macros of the final netlist by key: synthesis suffixes can change
    final_keys = boundary_keys(final)
    match_anonymous(frozen, frozen_keys, final, final_keys, functions)
    final_by_key = {key: name for name, key in final_keys.items()}
    frozen_by_key = {key: name for name, key in frozen_keys.items()}

    # endpoints whose fan-in differs
    changed = []
    added = []
    for name, key in sorted(patched_keys.items()):
        if key not in frozen_by_key:
            added.append(name)
            continue
        old = frozen_by_key[key]
        old_inputs = dict(frozen.inputs(old))
        for pin, net in patched.inputs(name):
            if (pin not in old_inputs or key in args.force
                    or patched_signatures.of(net) != frozen_signatures.of(old_inputs[pin])):
                changed.append((name, pin))
    removed = sorted(frozen_by_key[key] for key in set(frozen_by_key) - set(patched_keys.values()))
    for port, net in sorted(patched.port_out.items()):
        if port in frozen.port_out and patched_signatures.of(net) != frozen_signatures.of(frozen.port_out[port]):
            changed.append(("<port>", port))

    for name in removed:
        if register_key(name) not in final_by_key:
            sys.exit(f"eco_diff: removed register {name} is not in the final netlist")

    final_cut = cut_registers(final, final_keys, cuts)
    if cuts and (not frozen_cut or len(final_cut) != len(frozen_cut)):
        sys.exit(f"eco_diff: the cuts match {len(frozen_cut)} frozen and {len(final_cut)} final registers")
    values, leaves = substitutes_for(final, final_cut, patched, patched_signatures)
    cut_readers = []
    cut_passed = set()
    for name in sorted(final_cut):
        master, pins = final.cells[name]
        for pin, net in sorted(pins.items()):
            if final.output_pin(master, pin):
                readers, passed = cut_loads(final, net)
                cut_readers.extend((reader, name, pin) for reader in readers)
                cut_passed.update(passed)

    # Logic that the database already holds, found by its values
    # The cut registers' outputs and their buffers keep the old values in the database, so
    # nothing is taken from them.
    final_values = CutSimulation(final, final_keys, functions, values, leaves)
    final_nets = {}
    buffered = []
    for net, (name, pin) in final.driver.items():
        if name == "<port>" or final.boundary(name) or final.cells[name][0].startswith("TIE"):
            continue
        if net in cut_passed:
            continue
        if final.cells[name][0].startswith(BUFFERS):
            buffered.append(net)
            continue
        value = final_values.of(net)
        if informative(value):
            final_nets.setdefault(value, []).append(net)
    for net in buffered:
        value = final_values.of(net)
        if informative(value):
            final_nets.setdefault(value, []).append(net)

    # Equal values over the patterns are not enough: a net that also depends on a rare
    # condition (an 8-bit compare, say) can match by chance, so the leaves must agree too.
    def reusable(net):
        wanted = support(patched_signatures, net)
        for candidate in final_nets.get(patched_signatures.of(net), []):
            if support(final_values, candidate) == wanted:
                name, pin = final.driver[candidate]
                return ("pin", odb_name(name), pin)
        return None

    new_cells = []
    links = []
    refs = {}
    counter = [0]
    reused = set()

    def port_ref(port):
        """An input port as the logic sees it: behind its input buffer where there is one."""
        net = final.resolve(port)
        loads = final.loads.get(net, [])
        if len(loads) == 1 and final.cells[loads[0][0]][0].startswith("BUF"):
            name = loads[0][0]
            return ("pin", odb_name(name), "Y")
        return ("port", port)

    def build(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in refs:
                stack.pop()
                continue
            if current.startswith("'"):
                refs[current] = ("const", current[1:])
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                sys.exit(f"eco_diff: net {current} of the patched netlist has no driver")
            name, pin = driver
            if name == "<port>":
                refs[current] = port_ref(pin)
                stack.pop()
                continue
            if patched.boundary(name):
                key = patched_keys[name]
                if key in frozen_by_key:
                    if key not in final_by_key:
                        sys.exit(f"eco_diff: register {name} is not in the final netlist")
                    refs[current] = ("pin", odb_name(final_by_key[key]), pin)
                else:
                    refs[current] = ("newpin", odb_name(name), pin)
                stack.pop()
                continue
            reuse = reusable(current)
            if reuse:
                refs[current] = reuse
                reused.add(reuse[1])
                stack.pop()
                continue
            inputs = patched.inputs(name)
            pending = [source for _, source in inputs if source not in refs]
            if pending:
                stack.extend(pending)
                continue
            if patched.cells[name][0].startswith(BUFFERS):
                refs[current] = refs[inputs[0][1]]
                stack.pop()
                continue
            counter[0] += 1
            cell = f"{args.prefix}_{counter[0]}"
            new_cells.append((cell, patched.cells[name][0]))
            for input_pin, source in inputs:
                links.append((cell, input_pin, refs[source]))
            new_net = f"{args.prefix}_net_{counter[0]}"
            links.append((cell, pin, ("new", new_net)))
            refs[current] = ("new", new_net)
            stack.pop()
        return refs[net]

    new_flops = []
    for name in added:
        master, pins = patched.cells[name]
        if not REGISTER.match(master):
            sys.exit(f"eco_diff: new {master} {name} is not a flop; macros and clock gates need a hand edit")
        clock_net = pins["CLK"]
        root = patched.driver.get(clock_net)
        if root is None:
            sys.exit(f"eco_diff: clock of {name} has no driver")
        if root[0] == "<port>":
            clock_root = ("port", root[1])
        elif patched.cells[root[0]][0].startswith("ICG") and patched_keys[root[0]] in final_by_key:
            clock_root = ("pin", odb_name(final_by_key[patched_keys[root[0]]]), root[1])
        else:
            sys.exit(f"eco_diff: clock of {name} comes from {root[0]}, neither a port nor a frozen clock gate")
        new_flops.append((odb_name(name), master, clock_root))
        for pin, net in patched.inputs(name):
            if pin != "CLK":
                links.append((odb_name(name), pin, build(net)))
        for pin, net in pins.items():
            if patched.output_pin(master, pin):
                links.append((odb_name(name), pin, ("newpin", odb_name(name), pin)))

    rewired = []
    for name, pin in changed:
        if name == "<port>":
            net = final.resolve(pin)
            driver = final.driver.get(net)
            if not driver or not final.cells[driver[0]][0].startswith("BUF"):
                sys.exit(f"eco_diff: output port {pin} has no output buffer to rewire")
            target = (odb_name(driver[0]), "A")
            source = patched.port_out[pin]
        else:
            if pin == "CLK":
                sys.exit(f"eco_diff: clock of {name} changed; the patch moves no register to another clock")
            target = (odb_name(final_by_key[patched_keys[name]]), pin)
            source = patched.cells[name][1][pin]
        ref = build(source)
        links.append(target + (ref,))
        rewired.append(target)

    # readers of the cut registers, on the patched net or its inverse
    # Each register output gets a driver of its own, so that a gate that read both flags
    # of a way still has two nets on its pins.
    drivers = {}
    for (reader, pin), register, output in cut_readers:
        kind = "INV" if output == "QN" else "BUF"
        master = Counter(cell for cell, _ in patched.cells.values() if cell.startswith(kind)).most_common(1)
        if not master:
            sys.exit(f"eco_diff: the patched netlist has no {kind} cell to copy")
        if (register, output) not in drivers:
            source = build(patched.resolve(final_cut[register]))
            counter[0] += 1
            cell = f"{args.prefix}_{counter[0]}"
            new_cells.append((cell, master[0][0]))
            links.append((cell, "A", source))
            drivers[(register, output)] = ("new", f"{args.prefix}_net_{counter[0]}")
            links.append((cell, "Y", drivers[(register, output)]))
        links.append((odb_name(reader), pin, drivers[(register, output)]))
        rewired.append((odb_name(reader), pin))
        print(f"  cut     {reader}/{pin} from {register}/{output} "
              f"onto {'~' if output == 'QN' else ''}{final_cut[register]}")

    # every net of the patch has one driver
    masters = dict(new_cells)
    masters.update({odb_name(name): master for name, master, _ in new_flops})
    driven = Counter()
    for inst, pin, ref in links:
        master = masters.get(inst) or final.cells.get(inst.replace("\\", ""), (None,))[0]
        if master and ref[0] in ("new", "newpin") and final.output_pin(master, pin):
            driven[ref] += 1
    if any(count > 1 for count in driven.values()):
        sys.exit("eco_diff: nets with several drivers: "
                 + ", ".join(ref[1] for ref, count in sorted(driven.items()) if count > 1))

    with open(args.out, "w") as out:
        out.write(f"# {len(new_cells)} gates, {len(new_flops)} flops, {len(rewired)} rewired pins, "
                  f"{len(removed)} removed registers, {len(reused)} frozen gates reused\n")
        out.write("set eco_cells " + tcl_list(f"{name} {master}" for name, master in new_cells) + "\n")
        out.write("set eco_flops " + tcl_list(f"{{{name}}} {master} {{{' '.join(root)}}}"
                                              for name, master, root in new_flops) + "\n")
        out.write("set eco_rewired " + tcl_list(f"{{{inst}}} {pin}" for inst, pin in rewired) + "\n")
        out.write("set eco_removed " + tcl_list(odb_name(final_by_key[register_key(name)]) for name in removed) + "\n")
        out.write("set eco_links {\n")
        for inst, pin, ref in links:
            out.write(f"    {{{{{inst}}} {pin} {{{' '.join('{' + part + '}' for part in ref)}}}}}\n")
        out.write("}\n")

    print(f"eco_diff: {len(changed)} changed endpoint pins, {len(added)} new registers, {len(removed)} removed")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in added:
        print(f"  new     {name}")
    for name in removed:
        print(f"  removed {name}")
    print(f"eco_diff: {len(new_cells)} gates copied, {len(reused)} frozen gates reused")


if __name__ == "__main__":
    main()
