#!/usr/bin/env python3
"""The top-level bench with the RTL's concurrent assertions evaluated"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUN_TIMEOUT_S = 300

# Sign-off builds the bench with a model of the kit's clock gate of its own, so we write one here
KIT_MODELS = {
    "ICGx1_ASAP7_75t_L": """module ICGx1_ASAP7_75t_L (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
    logic enable;
    always_latch if (!CLK) enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
""",
}


def verilator_flags(timescale):
    return ["--binary", "--timing", "--assert", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--x-initial", "unique", "--x-assign", "unique"]


def last_line(text):
    """The bench's last line, ahead of Verilator's closing report"""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def run_bench(binary, plusargs, period_ns, log):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = f"timed out after {RUN_TIMEOUT_S} s\n"
        status = -1
    log.write_text(text)
    fired = sorted(set(re.findall(r"Assertion failed in ([\w.\[\]]+)", text)))
    return status, last_line(text), fired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the build and the run logs")
    parser.add_argument("--edit", nargs=2, metavar=("FILE", "SED_SCRIPT"),
                        help="sed script applied to the copy of one RTL file")
    parser.add_argument("--jobs", type=int, default=4, help="build threads and runs at a time")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    period_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")

    # copy of the RTL
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir()
    files = []
    for name in design["files"]:
        target = copy / Path(name).name
        shutil.copyfile(ROOT / name, target)
        files.append(target)
    if args.edit:
        target = copy / Path(args.edit[0]).name
        if not target.is_file():
            sys.exit(f"BENCH ASSERT FAIL: {args.edit[0]} is not a file of the design")
        before = target.read_text()
        subprocess.run(["sed", "-i", "-f", str(Path(args.edit[1]).resolve()), str(target)], check=True)
        if target.read_text() == before:
            sys.exit(f"BENCH ASSERT FAIL: {args.edit[1]} changes nothing in {target.name}")
        print(f"edited {target.name} with {args.edit[1]}")

    # kit cells named in the RTL
    cells = set()
    for path in files:
        cells.update(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", path.read_text()))
    unknown = sorted(cells - KIT_MODELS.keys())
    if unknown:
        sys.exit(f"BENCH ASSERT FAIL: no model for {', '.join(unknown)}")
    models = work / "kit_models.sv"
    models.write_text("".join(KIT_MODELS[cell] for cell in sorted(cells)))

    # build
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    includes = [f"-I{ROOT / folder}" for folder in ("tb/models", "model", "tb")] + [f"-I{copy}"]
    command = (["verilator"] + verilator_flags(bench["timescale"])
               + ["-j", str(args.jobs), "--Mdir", str(objects), "--top-module", bench["top"], "-o", "bench"]
               + includes + [str(models)] + [str(path) for path in files]
               + [str(ROOT / name) for name in bench["files"]])
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"BENCH ASSERT FAIL: the build stopped, see {work / 'build.log'}")
    binary = objects / "bench"

    # runs
    entries = bench["plusargs"]
    logs = [work / ("run." + re.sub(r"[^\w,=]+", "_", entry).strip("_") + ".log") for entry in entries]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda index: run_bench(binary, entries[index], period_ns, logs[index]),
                                range(len(entries))))
    failed = 0
    for entry, log, (status, line, fired) in zip(entries, logs, results):
        good = status == 0 and line == "BENCH PASS" and not fired
        failed += int(not good)
        detail = f"assertion {', '.join(fired)} fired" if fired else f"last line '{line}', exit {status}"
        print(f"{'PASS' if good else 'FAIL'}  {entry}: {detail if not good else 'BENCH PASS, no assertion fired'}")
        if not good:
            print(f"      log {log}")
    if failed:
        sys.exit(f"BENCH ASSERT FAIL: {failed} of {len(entries)} runs")
    print(f"BENCH ASSERT PASS: {len(entries)} runs")


if __name__ == "__main__":
    main()
