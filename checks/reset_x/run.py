# Four-state reset check

import argparse
import os
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))

from models import write_cell_models, write_clock_gate_models, write_physical_models
from netlist import read_netlist
from process import run

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


def show(text):
    print(text, flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Reset vru_top from an all-unknown state in Icarus and check that no control output stays unknown.")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources (default rtl)")
    parser.add_argument("--netlist", action="append", help="gate netlist to simulate instead of the RTL (repeatable: the top, then the tile)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for each run")
    parser.add_argument("--work", default="build/reset_x/rtl")
    return parser.parse_args()


def main():
    args = arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Sources and cell models
    models = work / "cells.v"
    sources = [HERE / "bench.sv", models]
    if args.netlist:
        defined = write_cell_models(args.platform, models, work / "models.log")
        modules = {}
        for path in args.netlist:
            if not Path(path).is_file():
                print(f"FAIL  netlist {path} does not exist", flush=True)
                return 1
            modules.update(read_netlist(path))
        missing, empty = write_physical_models(modules, defined, work / "physical.v")
        if missing:
            print(f"FAIL  models: no model of {', '.join(missing[:10])}", flush=True)
            return 1
        sources += [work / "physical.v"] + [Path(path).resolve() for path in args.netlist]
        say(f"gate netlists {', '.join(args.netlist)} with models of {len(defined)} cells")
    else:
        found = sorted(Path(args.rtl).glob("*.sv"))
        if not found:
            print(f"FAIL  no RTL sources in {args.rtl}", flush=True)
            return 1
        write_clock_gate_models(args.platform, models)
        sources += found
        say(f"RTL: {len(found)} files from {args.rtl}, clock gate models from the Liberty files")

    # Compile
    binary = work / "bench.vvp"
    say("compile with iverilog -g2012")
    problem, lines = run(["iverilog", "-g2012", "-s", "vru_reset_bench", "-o", binary] + sources,
                         work / "compile.log", args.timeout, lambda line: "error" in line.lower(), say)
    if problem:
        print(f"FAIL  compile: {problem}", flush=True)
        return 1
    partial = sum("constant selects in always_* processes are not fully supported" in line for line in lines)
    if partial:
        say(f"iverilog noted {partial} times that an always_comb block is sensitive to a whole vector "
            "instead of its selected bits (extra evaluations, same results)")
    others = [line for line in lines if line and "constant selects in always_*" not in line]
    for line in others[:10]:
        say(f"iverilog: {line}")

    # Run with the readies low, then high
    failures = []
    for ready, plusargs in (("low", []), ("high", ["+ready"])):
        say(f"run with the ready inputs {ready}")
        problem, lines = run(["vvp", "-n", binary] + plusargs, work / f"run_ready_{ready}.log", args.timeout,
                             lambda line: line.startswith("reset_x:") or "error" in line.lower(), show)
        passed = any(line.startswith("reset_x: pass") for line in lines)
        if problem or not passed:
            failures.append(f"readies {ready}" + (f" ({problem})" if problem else ""))

    if failures:
        print(f"reset check: FAIL ({', '.join(failures)})", flush=True)
        return 1
    print("reset check: pass, every control output known after reset with the readies low and high", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
