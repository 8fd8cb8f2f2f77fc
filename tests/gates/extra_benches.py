#!/usr/bin/env python3
"""Runs the top's extra benches, two-state in Verilator, on the RTL or on the final netlists."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
CLOCK_GATE_MODEL = "tests/gates/clock_gate_cell.v"
SRAM_MODEL = "tb/sram_model.v"


class CannotRun(Exception):
    pass


def fail(message):
    print(f"EXTRA BENCH FAIL: {message}")
    sys.exit(1)


def read_config(path):
    config = tomllib.loads((ROOT / path).read_text())
    benches = config.get("extra_bench", [])
    if not benches:
        raise CannotRun(f"{path}: no [[extra_bench]] entry")
    design = json.loads((ROOT / config["design"]).read_text())
    period = design["clocks"][0]["period_ns"]
    return benches, design, period


# cell models
# Yosys writes each kit cell's function from its Liberty view. The integrated clock gate has none
# there, so it comes from our own model, and any other cell of the netlists without one stops the run.
def cell_models(build, netlists):
    liberty = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    if not liberty.is_file():
        raise CannotRun(f"no Liberty view {liberty}")
    cells = build / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"no cell models: {result.stderr.strip()[-300:]}")
    known = set()
    for path in (cells, ROOT / CLOCK_GATE_MODEL):
        for line in path.read_text().splitlines():
            if line.startswith("module "):
                known.add(line.split()[1].split("(")[0])
    used = set()
    for netlist in netlists:
        for word in pathlib.Path(netlist).read_text().split():
            if word.startswith("sky130_fd_sc_hd__"):
                used.add(word)
    missing = sorted(used - known)
    if missing:
        raise CannotRun(f"no model for {' '.join(missing)}")
    return [str(cells), str(ROOT / CLOCK_GATE_MODEL)]


def compile_bench(bench, sources, build, jobs, timeout):
    folder = build / bench["top"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(jobs),
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", bench["top"],
               "-Mdir", str(folder / "obj"), *sources, *[str(ROOT / name) for name in bench["files"]]]
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    if result.returncode != 0:
        raise CannotRun(f"{bench['top']}: compile error, see {folder / 'compile.log'}")
    return folder / "obj" / f"V{bench['top']}"


# One run passes only with an exit status of 0, no failure line and BENCH PASS as its last line.
def run_one(binary, plusargs, period, log_path, seed, timeout):
    command = [str(binary), *plusargs.split(), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    # Verilator's own closing lines start with "- "
    lines = [line for line in log_path.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exited {status}"
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if failed:
        return failed[0].strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return f"ends with '{lines[-1].strip() if lines else ''}', not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/yaupon_cpa.toml")
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlists", nargs=2, metavar=("TOP", "PARTITION"),
                        help="final netlists; without them the RTL of the design's file list runs")
    parser.add_argument("--rtl-root", default=str(ROOT), help="a patched copy of the project to take the RTL from")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise CannotRun(f"missing tool {tool}")
        benches, design, period = read_config(args.config)
        build = pathlib.Path(args.build).resolve()
        if build.exists():
            shutil.rmtree(build)
        build.mkdir(parents=True)
        if args.netlists:
            for netlist in args.netlists:
                if not pathlib.Path(netlist).is_file():
                    raise CannotRun(f"missing netlist {netlist}")
            sources = cell_models(build, args.netlists) + [str(ROOT / SRAM_MODEL)]
            sources += [str(pathlib.Path(name).resolve()) for name in reversed(args.netlists)]
        else:
            rtl_root = pathlib.Path(args.rtl_root).resolve()
            sources = [str(ROOT / CLOCK_GATE_MODEL), *[str(rtl_root / name) for name in design["files"]],
                       str(rtl_root / SRAM_MODEL)]
        for source in sources:
            if not pathlib.Path(source).is_file():
                raise CannotRun(f"missing file {source}")
        share = max(1, args.jobs // len(benches))
        with ThreadPoolExecutor(max_workers=len(benches)) as pool:
            binaries = list(pool.map(lambda bench: compile_bench(bench, sources, build, share, args.timeout), benches))
    except (CannotRun, subprocess.TimeoutExpired, KeyError, OSError) as error:
        fail(error)

    plans = []
    for bench, binary in zip(benches, binaries):
        for plusargs in bench["plusargs"]:
            name = f"{bench['top']} {plusargs}"
            log = build / bench["top"] / (plusargs.replace("+", "").replace("=", "_").replace(" ", "_") + ".log")
            plans.append((name, binary, plusargs, log))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        verdicts = list(pool.map(lambda plan: run_one(plan[1], plan[2], period, plan[3], args.seed, args.timeout), plans))

    failures = 0
    for (name, _, _, log), verdict in zip(plans, verdicts):
        if verdict is None:
            summary = [line for line in log.read_text().splitlines() if line.startswith("summary")]
            print(f"EXTRA BENCH PASS: {name}{', ' + summary[0] if summary else ''}")
        else:
            print(f"EXTRA BENCH FAIL: {name}: {verdict}")
            failures += 1
    where = " ".join(args.netlists) if args.netlists else f"RTL of {args.rtl_root}"
    if failures:
        print(f"EXTRA BENCH FAIL: {failures} of {len(plans)} runs on {where}")
        sys.exit(1)
    print(f"EXTRA BENCH PASS: {len(plans)} runs on {where}")


if __name__ == "__main__":
    main()
