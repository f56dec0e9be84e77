#!/usr/bin/env python3
"""Scan shift simulation of a tct netlist through all 16 chains"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "tb/models/fakeram_256x64.v", ROOT / "tb/models/fakeram_256x128.v"]
BENCH = ROOT / "tb/tct_scan_shift_tb.sv"

CHAIN_CLOCKS = {"core_clk": range(0, 14), "ctl_clk": range(14, 16)}
CHAIN_LIMIT = 1000
SIM_TIMEOUT_S = 1800

# The stitcher cuts a clock's flops into even shares and moves a cut by a flop or two to keep a
# synchronizer pair on one chain, so a chain may stray a few flops from its share.
SHARE_SLACK = 4

# Cells run without delay, so a flop behind a deeper clock branch (a clock gate, a tree buffer)
# could take its neighbour's new value on the same edge. Every flop gets 50 ps from clock to
# output, which is later than any number of zero-delay steps, to avoid that race.
CLOCK_TO_Q = "#0.05"

FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

problems = []


def problem(message):
    problems.append(message)
    print(f"FAIL: {message}")


def run(command, log, timeout, env=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {timeout} s"
        except OSError as error:
            status = str(error)
    print(f"{Path(command[0]).name}: {time.time() - start:.0f} s, log {log}")
    if status != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"FAIL: {' '.join(str(part) for part in command[:3])} ... ended with {status}")


# kit models

def kit_blocks():
    modules = {}
    primitives = {}
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"FAIL: no kit models in {KIT_MODELS}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def output_pins(module_text):
    pins = set()
    for match in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", module_text, re.M):
        pins.update(name.strip() for name in match.group(1).split(","))
    return pins


def write_models(masters, path):
    """Writes models of the masters in use and returns their output pins"""
    modules, primitives = kit_blocks()
    outputs = {}
    parts = ["`timescale 1ns/10ps\n"]
    parts += [text + "\n" for text in primitives.values()]
    for master in sorted(masters):
        if master.startswith("fakeram_"):
            continue
        # the kit models RVT alone, and the L and SL cells have the same functions
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if kit_name not in modules:
            problem(f"no kit model for {master}")
            continue
        text = modules[kit_name].replace(kit_name, master, 1)
        if "altos_dff" in text:
            text = re.sub(r"\bbuf\s*\((QN?),", rf"buf {CLOCK_TO_Q} (\1,", text)
        outputs[master] = output_pins(text)
        parts.append("`celldefine\n" + text + "\n`endcelldefine\n")
    for model in MACRO_MODELS:
        text = model.read_text()
        outputs[re.search(r"^module\s+(\w+)", text, re.M).group(1)] = output_pins(text)
    Path(path).write_text("".join(parts))
    return outputs


# netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\{[^}]*\}|[^\s(){}]*)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        match = re.search(r"^module\s+tct\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            sys.exit(f"FAIL: {path} holds no module tct")
        self.instances = {}
        self.inputs = set()
        self.alias = {}
        statements = match.group(1).split(";")
        for statement in statements[1:]:
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                if kind == "input":
                    for name in names.split(","):
                        name = name.strip()
                        if high is None:
                            self.inputs.add(name)
                        else:
                            self.inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.join(assign.group(1).strip(), assign.group(2).strip())
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, body = instance.groups()
                pins = {pin: net.strip() for pin, net in PIN.findall(body)}
                self.instances[name.strip()] = (master, pins)
            elif statement.strip():
                sys.exit(f"FAIL: netlist statement not understood: {statement.strip()[:120]}")

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def index_drivers(self, outputs):
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()) and net and not net.startswith("{"):
                    self.drivers[self.find(net)] = (name, pin)
        self.input_nets = {self.find(port): port for port in self.inputs}

    def source(self, net):
        """('port', name), ('cell', instance, pin), or None for an undriven net"""
        net = self.find(net)
        if net in self.input_nets:
            return ("port", self.input_nets[net])
        if net in self.drivers:
            return ("cell",) + self.drivers[net]
        return None


# chains

def trace_chain(netlist, chain):
    """Flops of a chain in shift order and the inverters on its path"""
    flops = []
    inverters = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        source = netlist.source(net)
        if source is None:
            problem(f"chain {chain}: net {net} has no driver")
            return None
        if source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                problem(f"chain {chain}: path starts at input {source[1]}")
                return None
            break
        _, name, pin = source
        if name in seen:
            problem(f"chain {chain}: loop through {name}")
            return None
        seen.add(name)
        master, pins = netlist.instances[name]
        if FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A", "")
        else:
            problem(f"chain {chain}: path passes {master} {name} at pin {pin}")
            return None
        if not net:
            problem(f"chain {chain}: {name} has an open input")
            return None
    flops.reverse()
    return flops, inverters


def clock_port(netlist, net, cache):
    """Clock input behind a CLK pin, through buffers and clock gates"""
    path = []
    result = "no clock input"
    for _ in range(64):
        net = netlist.find(net)
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        source = netlist.source(net)
        if source is None:
            break
        if source[0] == "port":
            result = source[1]
            break
        master, pins = netlist.instances[source[1]]
        if CLOCK_GATE.match(master) and source[2] == "GCLK":
            net = pins.get("CLK", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        else:
            result = f"{master} {source[1]}"
            break
    for step in path:
        cache[step] = result
    return result


def check_structure(netlist):
    chains = {}
    owner = {}
    for chain in range(16):
        traced = trace_chain(netlist, chain)
        if traced is None:
            continue
        chains[chain] = traced
        for flop in traced[0]:
            if flop in owner:
                problem(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain

    # clocks
    cache = {}
    clock_of = {}
    all_flops = {name for name, (master, _) in netlist.instances.items() if FLOP.match(master)}
    for flop in sorted(all_flops):
        clock_of[flop] = clock_port(netlist, netlist.instances[flop][1].get("CLK", ""), cache)
        if clock_of[flop] not in CHAIN_CLOCKS:
            problem(f"{flop} is clocked from {clock_of[flop]}")
    flops_by_clock = {}
    for flop, clock in clock_of.items():
        flops_by_clock.setdefault(clock, []).append(flop)

    loose = all_flops - set(owner)
    if loose:
        problem(f"{len(loose)} scan flops are on no chain, for example {sorted(loose)[0]}")

    # lengths and clocks of the chains
    for clock, numbers in CHAIN_CLOCKS.items():
        total = len(flops_by_clock.get(clock, []))
        share = total / len(numbers)
        for chain in numbers:
            if chain not in chains:
                continue
            flops = chains[chain][0]
            if len(flops) > CHAIN_LIMIT:
                problem(f"chain {chain} holds {len(flops)} flops, over the specification's limit "
                        f"of {CHAIN_LIMIT}")
            if abs(len(flops) - share) > SHARE_SLACK:
                problem(f"chain {chain} holds {len(flops)} flops where {clock} has {total} flops, "
                        f"{share:.1f} a chain")
            strangers = [flop for flop in flops if clock_of[flop] != clock]
            if strangers:
                problem(f"chain {chain} of {clock} holds {len(strangers)} flops of another clock, "
                        f"for example {strangers[0]}")
    return chains, flops_by_clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist of tct")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--cycles", type=int, help="shift cycles (default: longest chain + 64)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist
    if args.odb:
        if not Path(args.odb).is_file():
            sys.exit(f"FAIL: {args.odb} does not exist")
        netlist_path = work / "tct_scan.v"
        env = dict(os.environ, SCAN_ODB=str(Path(args.odb).resolve()), SCAN_NETLIST=str(netlist_path))
        run(["openroad", "-exit", "-no_init", "-threads", "4", str(ROOT / "scripts/scan_shift.tcl")],
            work / "netlist.log", 600, env)
    else:
        netlist_path = Path(args.netlist).resolve()
        if not netlist_path.is_file():
            sys.exit(f"FAIL: {args.netlist} does not exist")
    netlist = Netlist(netlist_path)

    # models
    models_path = work / "cell_models.v"
    outputs = write_models({master for master, _ in netlist.instances.values()}, models_path)
    netlist.index_drivers(outputs)

    # chains
    chains, flops_by_clock = check_structure(netlist)
    for clock, flops in sorted(flops_by_clock.items()):
        print(f"{clock}: {len(flops)} scan flops")
    plusargs = []
    for chain, (flops, inverters) in sorted(chains.items()):
        invert = (len(flops) + inverters) % 2
        print(f"chain {chain:2d}: {len(flops):4d} flops, {inverters} inverters, "
              f"{'inverting' if invert else 'non-inverting'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={invert}"]
    if problems:
        sys.exit(f"SCAN SHIFT FAIL: {len(problems)} structural faults, simulation not run")

    # simulation
    binary = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "tct_scan_shift_tb", str(BENCH),
         str(netlist_path), str(models_path)] + [str(model) for model in MACRO_MODELS],
        work / "compile.log", 600)
    if args.cycles:
        plusargs.append(f"+cycles={args.cycles}")
    log = work / "simulation.log"
    run(["vvp", "-n", str(binary)] + plusargs, log, SIM_TIMEOUT_S)

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain", "FAIL")):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT")]
    if verdicts != ["SCAN SHIFT PASS"]:
        sys.exit(verdicts[-1] if verdicts else "SCAN SHIFT FAIL: the simulation gave no verdict")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
