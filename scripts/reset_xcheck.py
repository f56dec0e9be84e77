#!/usr/bin/env python3
"""Four-state reset simulation of tct in Icarus"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import MACRO_MODELS, ROOT, kit_blocks, run  # noqa: E402

BENCH = ROOT / "tb/tct_reset_xcheck_tb.sv"
SIM_TIMEOUT_S = 600


def kit_cells(files):
    """Kit cells of the RTL, as blackboxes for Yosys and as models for Icarus"""
    names = set()
    for path in files:
        names.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text()))
    modules, primitives = kit_blocks()
    stubs = []
    models = ["`timescale 1ns/10ps\n"] + [text + "\n" for text in primitives.values()]
    for name in sorted(names):
        kit_name = re.sub(r"_(L|SL)$", "_R", name)
        if kit_name not in modules:
            sys.exit(f"FAIL: no kit model for {name}")
        text = modules[kit_name].replace(kit_name, name, 1)
        ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
        header = re.match(r"module[^;]*;", text).group(0)
        stubs.append("(* blackbox *)\n" + header + "\n" + "\n".join(ports) + "\nendmodule\n")
        models.append("`celldefine\n" + text + "\n`endcelldefine\n")
    return "".join(stubs), "".join(models)


def rtl_file(name, source):
    """A design file, taken from the source tree or else from the repository root

    make eco-src lists the files of a copy inside the repository from the repository root. A
    file outside the source tree stops the run, because it would check other RTL than asked.
    """
    path = Path(name)
    if not path.is_absolute():
        path = source / name if (source / name).is_file() else ROOT / name
    path = path.resolve()
    if not path.is_file():
        sys.exit(f"FAIL: {name} of {source / 'design.json'} is not a file")
    if source not in path.parents:
        sys.exit(f"FAIL: {name} of {source / 'design.json'} lies outside {source}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--source", default=str(ROOT),
                        help="source tree with design.json and rtl/, such as the ECO's patched copy")
    parser.add_argument("--ways", default="3", help="WAYS of the top")
    parser.add_argument("--edit", nargs=2, metavar=("FILE", "SED_SCRIPT"),
                        help="sed script applied to the copy of one RTL file")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # copy of the RTL
    source = Path(args.source).resolve()
    design_file = source / "design.json"
    if not design_file.is_file():
        sys.exit(f"FAIL: no design.json in {source}")
    design = json.loads(design_file.read_text())
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir()
    files = []
    for name in design["files"]:
        original = rtl_file(name, source)
        target = copy / original.name
        shutil.copyfile(original, target)
        files.append(target)
    print(f"RTL from {source}")
    if args.edit:
        target = copy / Path(args.edit[0]).name
        if not target.is_file():
            sys.exit(f"FAIL: {args.edit[0]} is not a file of the design")
        before = target.read_text()
        subprocess.run(["sed", "-i", "-f", str(Path(args.edit[1]).resolve()), str(target)], check=True)
        if target.read_text() == before:
            sys.exit(f"FAIL: {args.edit[1]} changes nothing in {target.name}")
        print(f"edited {target.name} with {args.edit[1]}")

    # Icarus cannot read the RTL (packed array parameters, concurrent assertions), so Yosys maps
    # the copy to generic gates first
    stubs, models = kit_cells(files)
    (work / "kit_stubs.v").write_text(stubs)
    (work / "kit_models.v").write_text(models)
    netlist = work / "tct_gates.v"
    blackboxes = " ".join(str(path) for path in [work / "kit_stubs.v"] + MACRO_MODELS)
    script = (f"read_verilog -lib {blackboxes}; "
              f"read_slang --ignore-assertions --top tct -G WAYS={args.ways} "
              + " ".join(str(path) for path in files)
              + f"; synth -top tct -flatten; stat; write_verilog -noattr -noexpr {netlist}")
    (work / "synth.ys").write_text(script.replace("; ", "\n") + "\n")
    run(["yosys", "-s", str(work / "synth.ys")], work / "synth.log", 1800)

    # simulation, with the gate models of Yosys
    data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    gate_models = Path(data) / "simcells.v"
    if not gate_models.is_file():
        sys.exit(f"FAIL: no {gate_models}")
    binary = work / "reset_xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "tct_reset_xcheck_tb", str(BENCH), str(netlist),
         str(work / "kit_models.v"), str(gate_models)] + [str(model) for model in MACRO_MODELS],
        work / "compile.log", 600)
    log = work / "simulation.log"
    run(["vvp", "-n", str(binary)], log, SIM_TIMEOUT_S)

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("read", "frame", "FAIL")) or "samples" in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("RESET XCHECK")]
    if verdicts != ["RESET XCHECK PASS"]:
        sys.exit(verdicts[-1] if verdicts else "RESET XCHECK FAIL: the simulation gave no verdict")
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
