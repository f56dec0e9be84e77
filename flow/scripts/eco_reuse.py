#!/usr/bin/env python3
"""Synthesized netlist of the ECO, with the frozen gates kept for registers whose logic is unchanged."""

import argparse
import json
import re
import sys

import eco_diff
from eco_diff import Netlist, Simulation, boundary_keys, read_lef_pins, read_liberty_functions

REGISTER_TYPES = ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff")
PER_BIT_PARAMETERS = ("SRST_VALUE", "ARST_VALUE", "INIT")
GATE = object()
SCALAR = re.compile(r"^\s*(?:wire|input|output)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
BUS_BIT = re.compile(r"(.+)\[(\d+)\]$")


class Coarse:
    """The design after coarse synthesis (mem.json of the synthesis step), reduced to one
    node number per distinct piece of logic. Nodes are numbered in a table shared by both
    designs, so equal numbers mean equal structure over the same registers and ports.
    Registers that later passes merge or remove have no flop of their own name in the
    mapped netlists, and logic that reads them is not judged."""

    def __init__(self, path, table, registers, present):
        with open(path) as source:
            modules = json.load(source)["modules"]
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        self.module = modules[tops[0] if tops else next(iter(modules))]
        self.table = table
        self.registers = registers
        self.present = present
        self.cells = self.module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, port, index)
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("<port>", name, index)

        # register bits by the names that the mapped flops carry
        self.register_bit = {}
        names = {}
        for name, net in self.module["netnames"].items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                driver = self.driver.get(bit)
                if not driver or self.cells.get(driver[0], {}).get("type") not in REGISTER_TYPES:
                    continue
                position = offset + (len(bits) - 1 - index if net.get("upto") else index)
                key = name if len(bits) == 1 and offset == 0 else f"{name}[{position}]"
                self.register_bit[key] = bit
                names.setdefault(bit, []).append(key)
        self.names = names
        self.memo = {}
        self.visiting = set()

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def leaf(self, bit):
        if isinstance(bit, str):
            return self.intern(("const", bit))
        driver = self.driver.get(bit)
        if driver is None:
            return None
        name, port, index = driver
        if name == "<port>":
            return self.intern(("port", port, index))
        kind = self.cells[name]["type"]
        if kind in REGISTER_TYPES:
            # a bit can carry the names of several module ports, and the flop has one of them
            flops = [key for key in self.names.get(bit, ()) if key in self.registers]
            if flops:
                return self.intern(("register", min(flops)))

            # A register that later passes take out (a constant, or a copy of another) is
            # judged by its own next state, since the same logic gets the same treatment, and
            # one taken out in one design only is not judged.
            if bit in self.visiting or bit not in self.names or self.present.intersection(self.names[bit]):
                return None
            self.visiting.add(bit)
            state = self.register_state(bit)
            self.visiting.discard(bit)
            return None if state is None else self.intern(("removed", min(self.names[bit]), state))
        if kind.startswith("$mem"):
            return None
        if not kind.startswith("$"):
            return self.intern(("instance", name, port, index))
        return GATE

    def node(self, bit):
        """Node number of a bit, or None where the structure cannot be judged."""
        stack = [bit]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not GATE:
                self.memo[current] = value
                stack.pop()
                continue
            name, port, index = self.driver[current]
            cell = self.cells[name]
            inputs = [(pin, bits) for pin, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][pin] == "input"]
            pending = [source for _, bits in inputs for source in bits if source not in self.memo]
            if pending:
                if current in active:
                    self.memo[current] = None
                    stack.pop()
                    continue
                active.add(current)
                stack.extend(pending)
                continue
            active.discard(current)
            sources = tuple((pin, tuple(self.memo[source] for source in bits)) for pin, bits in inputs)
            if any(value is None for _, values in sources for value in values):
                self.memo[current] = None
            else:
                parameters = tuple(sorted(cell["parameters"].items()))
                self.memo[current] = self.intern(("cell", cell["type"], parameters, sources, port, index))
            stack.pop()
        return self.memo[bit]

    def next_state(self, key):
        """Node number of a register bit's next state: its data bit, the cell's controls and
        the parameters of that bit."""
        bit = self.register_bit.get(key)
        return None if bit is None else self.register_state(bit)

    def register_state(self, bit):
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        width = len(cell["connections"]["Q"])
        parameters = []
        for parameter, value in sorted(cell["parameters"].items()):
            if parameter == "WIDTH":
                continue
            if parameter in PER_BIT_PARAMETERS and len(value) == width:
                value = value[width - 1 - index]
            parameters.append((parameter, value))
        sources = []
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input":
                continue
            chosen = [bits[index]] if pin == "D" else bits
            values = tuple(self.node(source) for source in chosen)
            if None in values:
                return None
            sources.append((pin, values))
        return self.intern(("next", cell["type"], tuple(parameters), tuple(sources)))


def cone(netlist, net):
    """Gates of a net's fan-in up to registers, macros, clock gates and ports, and its leaves."""
    cells = []
    seen = set()
    leaves = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current.startswith("'"):
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            leaves.add(("<undriven>", current))
            continue
        name, pin = driver
        if name == "<port>" or netlist.boundary(name):
            leaves.add(driver)
            continue
        if name in seen:
            continue
        seen.add(name)
        cells.append(name)
        stack.extend(source for _, source in netlist.inputs(name))
    return cells, leaves


def escaped(net):
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--frozen-coarse", required=True, help="mem.json of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patched-coarse", required=True, help="mem.json of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="frozen_")
    args = parser.parse_args()

    directions, widths = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    frozen = Netlist(args.frozen, directions, widths)
    patched = Netlist(args.patched, directions, widths)
    frozen_keys = boundary_keys(frozen)
    patched_keys = boundary_keys(patched)
    frozen_by_key = {key: name for name, key in frozen_keys.items()}
    patched_by_key = {key: name for name, key in patched_keys.items()}

    frozen_registers = {key for name, key in frozen_keys.items() if eco_diff.REGISTER.match(frozen.cells[name][0])}
    patched_registers = {key for name, key in patched_keys.items() if eco_diff.REGISTER.match(patched.cells[name][0])}
    registers = frozen_registers & patched_registers
    present = frozen_registers | patched_registers
    table = {}
    frozen_coarse = Coarse(args.frozen_coarse, table, registers, present)
    patched_coarse = Coarse(args.patched_coarse, table, registers, present)

    def connectable(leaf):
        name, pin = leaf
        if name == "<port>":
            return True
        if name == "<undriven>" or frozen_keys[name] not in patched_by_key:
            return False
        return pin in patched.cells[patched_by_key[frozen_keys[name]]][1]

    # registers whose logic before mapping is unchanged
    # ABC maps the whole flat design in one run, and after any change elsewhere (one more
    # kept net in u_stats is enough) it associates the CRC XOR trees differently, which the
    # equivalence check cannot match. We take the frozen gates for these registers. The
    # leaves of the two mapped cones can differ, because ABC leaves inputs in an XOR tree
    # that cancel out, so only the frozen cone's leaves must exist in the patched design.
    reused = []
    kept = []
    for name, key in sorted(patched_keys.items()):
        if not eco_diff.REGISTER.match(patched.cells[name][0]) or key not in frozen_by_key:
            continue
        old = frozen_by_key[key]
        if "D" not in patched.cells[name][1] or "D" not in frozen.cells[old][1]:
            continue
        before = patched_coarse.next_state(key)
        if before is None or before != frozen_coarse.next_state(key):
            kept.append(key)
            continue
        if not all(connectable(leaf) for leaf in cone(frozen, frozen.cells[old][1]["D"])[1]):
            kept.append(key)
            continue
        reused.append((name, old))

    # frozen gates, renamed, on the patched design's registers and ports
    def patched_net(frozen_net):
        if frozen_net.startswith("'"):
            return frozen_net
        driver = frozen.driver[frozen_net]
        if driver[0] == "<port>":
            return patched.resolve(driver[1])
        if frozen.boundary(driver[0]):
            return patched.cells[patched_by_key[frozen_keys[driver[0]]]][1][driver[1]]
        return args.prefix + frozen_net

    copied = {}
    new_nets = set()
    for name, old in reused:
        for cell in cone(frozen, frozen.cells[old][1]["D"])[0]:
            if cell in copied:
                continue
            master, pins = frozen.cells[cell]
            copied[cell] = (master, {pin: patched_net(net) for pin, net in pins.items()})
            new_nets.update(patched_net(net) for pin, net in pins.items() if frozen.output_pin(master, pin))

    rewired = {name: patched_net(frozen.cells[old][1]["D"]) for name, old in reused}

    # patched gates that no longer drive anything
    loads = {net: len(users) for net, users in patched.loads.items()}
    for name in rewired:
        loads[patched.cells[name][1]["D"]] -= 1
    for master, pins in copied.values():
        for pin, net in pins.items():
            if not frozen.output_pin(master, pin):
                loads[net] = loads.get(net, 0) + 1
    port_nets = set(patched.port_out.values())
    removed = set()
    work = [patched.driver[net][0] for net, count in loads.items()
            if count == 0 and net in patched.driver and net not in port_nets]
    while work:
        cell = work.pop()
        if cell in removed or cell == "<port>" or patched.boundary(cell):
            continue
        master, pins = patched.cells[cell]
        outputs = [net for pin, net in pins.items() if patched.output_pin(master, pin)]
        if any(loads.get(net, 0) or net in port_nets for net in outputs):
            continue
        removed.add(cell)
        for pin, net in patched.inputs(cell):
            if net in loads:
                loads[net] -= 1
                if loads[net] == 0 and net in patched.driver and net not in port_nets:
                    work.append(patched.driver[net][0])

    # the patched netlist's text, edited
    # Port buses stay buses after splitnets, and an escaped name such as \a[3] would be
    # a new scalar, so every scalar that the new gates name must already be declared.
    with open(args.patched) as source:
        text = source.read()
    declared = {name.lstrip("\\") for name in SCALAR.findall(text)} | new_nets
    undeclared = set()

    def reference(net):
        if net.startswith("'"):
            return "1'b" + net[1:]
        bus_bit = BUS_BIT.match(net)
        if net in patched.ports and bus_bit and bus_bit.group(1) in patched.buses:
            return f"{escaped(bus_bit.group(1))}[{bus_bit.group(2)}]"
        if net not in declared:
            undeclared.add(net)
        return escaped(net)

    body, end = text.rsplit("endmodule", 1)
    out = []
    for statement in body.split(";"):
        words = eco_diff.TOKEN.findall(eco_diff.ATTRIBUTE.sub(" ", eco_diff.COMMENT.sub(" ", statement)))[:3]
        if len(words) == 3 and words[2][4] == "(" and (words[0][0] or words[0][1]) not in ("", "module"):
            cell = words[1][0] or words[1][1]
            if cell in removed:
                continue
            if cell in rewired:
                start = statement.index(".D(")
                stop = statement.index(")", start)
                statement = statement[:start] + ".D(" + reference(rewired[cell]) + statement[stop:]
        out.append(statement)
    with open(args.out, "w") as merged:
        merged.write(";".join(out).rstrip())
        merged.write("\n")
        for net in sorted(new_nets):
            merged.write(f"  wire {escaped(net)};\n")
        for cell, (master, pins) in sorted(copied.items()):
            connections = ",\n".join(f"    .{pin}({reference(net)})" for pin, net in sorted(pins.items()))
            merged.write(f"  {master} {escaped(args.prefix + cell)} (\n{connections}\n  );\n")
        merged.write("endmodule" + end)
    if undeclared:
        sys.exit(f"eco_reuse: FAIL, {len(undeclared)} nets of the new gates are not declared: "
                 + ", ".join(sorted(undeclared)[:10]))

    # The merged netlist must compute what the patched one does: every register input and
    # output port is compared over the random patterns of eco_diff.
    result = Netlist(args.out, directions, widths)
    result_keys = boundary_keys(result)
    result_by_key = {key: name for name, key in result_keys.items()}
    expected = Simulation(patched, patched_keys, functions)
    actual = Simulation(result, result_keys, functions)
    differences = []
    for name, key in sorted(patched_keys.items()):
        other = result_by_key.get(key)
        if other is None:
            differences.append(f"{name} is missing")
            continue
        for pin, net in patched.inputs(name):
            if expected.of(net) != actual.of(result.cells[other][1][pin]):
                differences.append(f"{name}/{pin}")
    for port, net in sorted(patched.port_out.items()):
        if expected.of(net) != actual.of(result.port_out[port]):
            differences.append(port)

    print(f"eco_reuse: {len(reused)} registers take the frozen gates ({len(copied)} gates), "
          f"{len(kept)} keep the patched synthesis, {len(removed)} patched gates dropped")
    if differences:
        print(f"eco_reuse: FAIL, {len(differences)} inputs differ from the patched netlist: "
              + ", ".join(differences[:10]))
        sys.exit(1)
    print("eco_reuse: every register input and output port matches the patched netlist")


if __name__ == "__main__":
    main()
