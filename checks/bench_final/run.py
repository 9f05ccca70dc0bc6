# Top testbench on the final netlists

import argparse
import fcntl
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))

from models import write_cell_models, write_physical_models
from netlist import read_netlist
from process import run

LANES = 16
PERIOD_NS = 0.889
ISSUE_LIMIT = 24
LATENCY_LIMIT = 40
FOLD_EDGES = 8
SET_FILES = ("cmd", "beats", "exp")
MEASURED = ("workload", "lengths")
WORKLOAD_FIGURES = ("issue_cycles", "latency_cycles", "cycles")
PROBE = re.compile(r"probe: reduction (\d+) tag (\w+) length (\d+) beats (\d+) command (-?\d+) first (-?\d+) "
                   r"last (-?\d+) result (-?\d+)")
FIGURE = re.compile(r"FIGURE (\w+) (-?\d+)\s*$")
LENGTH_LATENCY = re.compile(r"lengths: tag (\w+) length (\d+), latency (\d+) cycles from the (command|last element) handshake")
NOTE_EDGE = re.compile(r"^\[(\d+)\] (.*)$")

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Run the top testbench on the final netlists of vru_top and vru_tile, "
                                                 "and measure the issue interval and the latency.")
    parser.add_argument("top_netlist", help="final netlist of vru_top")
    parser.add_argument("tile_netlist", help="final netlist of vru_tile, bound to every tile instance of the top")
    parser.add_argument("--bench", default="tb/vru_tb.sv")
    parser.add_argument("--cases", default="tests/cases", help="folder of the vector sets")
    parser.add_argument("--test", action="append",
                        help="bench run, a test name or plusargs such as '+test=random +seed=1' (repeatable; default workload and lengths)")
    parser.add_argument("--start", action="append",
                        help="start state: a seed for random flip-flops, or ones (repeatable; default 1, 2 and ones)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4, help="threads of the Verilator compile")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the compile and for each run")
    parser.add_argument("--build", default="build/bench_final/build", help="folder of the compiled model, reused while its inputs are unchanged")
    parser.add_argument("--work", default="build/bench_final/run", help="folder of the runs")
    return parser.parse_args()


def digest(paths, command):
    hashed = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in paths:
        hashed.update(Path(path).read_bytes())
    return hashed.hexdigest()


# Check that the top's tile instances have no model but the tile netlist
def bind_netlists(top_path, tile_path):
    top_modules = read_netlist(top_path)
    tile_modules = read_netlist(tile_path)
    say(f"read {top_path}: modules {', '.join(top_modules)}")
    say(f"read {tile_path}: modules {', '.join(tile_modules)}")
    if "vru_top" not in top_modules:
        return None, f"{top_path} defines no vru_top"
    if "vru_tile" not in tile_modules:
        return None, f"{tile_path} defines no vru_tile"
    if "vru_tile" in top_modules:
        return None, f"{top_path} defines vru_tile itself, so the tile netlist would not be used"
    tiles = [instance.name for instance in top_modules["vru_top"].instances if instance.master == "vru_tile"]
    if len(tiles) != LANES:
        return None, f"vru_top has {len(tiles)} vru_tile instances, not {LANES}"
    top_cells = len(top_modules["vru_top"].instances) - len(tiles)
    tile_cells = len(tile_modules["vru_tile"].instances)
    say(f"vru_top: {top_cells} cells and {len(tiles)} instances of vru_tile, each bound to the tile netlist's "
        f"{tile_cells} cells ({top_cells + LANES * tile_cells} cells in all)")
    return {**top_modules, **tile_modules}, None


def compile_model(args, modules, build):
    # Hold the build folder against a second run that would compile into it
    lock = open(build / "build.lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)

    models = build / "cells.v"
    defined = write_cell_models(args.platform, models, build / "models.log")
    missing, empty = write_physical_models(modules, defined, build / "physical.v")
    say(f"wrote models of {len(defined)} cells from the Liberty files under {args.platform}/lib/NLDM"
        f"{f' and {len(empty)} empty physical cells' if empty else ''}")
    if missing:
        return None, f"no model of {', '.join(missing[:10])}"

    # Reuse the compiled model while its sources and command are the same
    objects = build / "verilator"
    binary = objects / "Vvru_tb"
    sources = [Path(args.bench).resolve(), HERE / "probe.sv", models, build / "physical.v",
               Path(args.top_netlist).resolve(), Path(args.tile_netlist).resolve()]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True).stdout.strip()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", args.threads,
               "--top-module", "vru_tb", "--Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-assign", "unique",
               "--x-initial", "unique", "-fno-dfg-scoped"] + sources
    key = digest(sources, [version] + command)
    stamp = build / "inputs.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        say(f"reuse the model compiled in {objects}, its inputs are unchanged")
        return binary, None
    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    say(f"compile with {version.split(' rev')[0]} on {args.threads} threads")
    problem, _ = run(command, build / "compile.log", args.timeout, lambda line: line.startswith("%Error"), say)
    if problem:
        return None, f"compile {problem}, see {build / 'compile.log'}"
    stamp.write_text(key + "\n")
    say("compiled")
    return binary, None


def run_plusargs(test):
    plusargs = test.split() if test.startswith("+") else [f"+test={test}"]
    names = [part[len("+test="):] for part in plusargs if part.startswith("+test=")]
    label = ",".join(part.lstrip("+") for part in plusargs)
    return plusargs, names[-1] if names else "", label


def start_plusargs(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    return ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]


# Judge a run as sign-off does, from its last line and its errors
def bench_verdict(lines, problem):
    if problem:
        return f"simulation {problem}"
    errors = [line for line in lines if line.startswith(("ERROR", "%Error", "BENCH FAIL")) or "$error" in line]
    if errors:
        return errors[-1] if any(line.startswith("BENCH FAIL") for line in errors) else errors[0]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS line"
    return None


def probe_records(lines):
    records = []
    for line in lines:
        found = PROBE.search(line)
        if found:
            serial, tag, length, beats, command, first, last, result = found.groups()
            records.append({"serial": int(serial), "tag": tag, "length": int(length), "beats": int(beats),
                            "command": int(command), "first": int(first), "last": int(last), "result": int(result)})
    return records


def latency(record):
    if record["beats"] == 0:
        return record["result"] - record["command"]
    return record["result"] - record["last"]


# Measure the workload as the testbench does: intervals between 256-element reductions from the third on
def workload_figures(records):
    issue = 0
    worst_latency = 0
    for index, record in enumerate(records):
        worst_latency = max(worst_latency, latency(record))
        if index >= 2 and records[index - 1]["length"] == 256 and record["beats"] > 0:
            issue = max(issue, record["first"] - records[index - 1]["first"])
    return issue, worst_latency


def check_workload(name, figures, records):
    failures = []
    missing = [figure for figure in WORKLOAD_FIGURES if figure not in figures]
    if missing:
        return [f"{name}: no FIGURE {', '.join(missing)}"]
    issue, worst_latency = workload_figures(records)
    say(f"{name}: FIGURE issue_cycles {figures['issue_cycles']}, latency_cycles {figures['latency_cycles']}, "
        f"cycles {figures['cycles']}; the probe saw {len(records)} results, issue {issue}, latency {worst_latency}")
    if (issue, worst_latency) != (figures["issue_cycles"], figures["latency_cycles"]):
        failures.append(f"{name}: the probe measured issue {issue} and latency {worst_latency}, the bench printed "
                        f"{figures['issue_cycles']} and {figures['latency_cycles']}")
    if figures["issue_cycles"] > ISSUE_LIMIT:
        failures.append(f"{name}: issue_cycles {figures['issue_cycles']} exceeds {ISSUE_LIMIT}")
    if figures["latency_cycles"] > LATENCY_LIMIT:
        failures.append(f"{name}: latency_cycles {figures['latency_cycles']} exceeds {LATENCY_LIMIT}")
    return failures


def check_lengths(name, lines, figures, records, table):
    failures = []
    if "cycles" not in figures:
        failures.append(f"{name}: no FIGURE cycles")
    printed = [LENGTH_LATENCY.search(line).groups() for line in lines if LENGTH_LATENCY.search(line)]
    if not any(int(length) == 0 for _, length, _, _ in printed):
        return failures + [f"{name}: no latency line for length 0"]

    # Commands alone first, then all of them back to back
    marks = [int(found.group(1)) for found in map(NOTE_EDGE.match, lines)
             if found and found.group(2).startswith("lengths: all commands back to back")]
    if not marks:
        return failures + [f"{name}: no line that starts the back-to-back commands"]
    alone = [record for record in records if record["command"] <= marks[0]]
    streamed = [record for record in records if record["command"] > marks[0]]
    if len(alone) != len(printed) or len(streamed) != len(printed):
        return failures + [f"{name}: the probe saw {len(alone)} and {len(streamed)} results, the bench printed "
                                  f"{len(printed)} latencies"]
    for record, (tag, length, value, _) in zip(alone, printed):
        if (record["tag"].lower(), record["length"], latency(record)) != (tag.lower(), int(length), int(value)):
            failures.append(f"{name}: the probe measured tag {record['tag']} length {record['length']} latency "
                            f"{latency(record)}, the bench printed tag {tag} length {length} latency {value}")

    # Interval of each streamed reduction to the next, and the gap after its last beat or its command
    for index, record in enumerate(streamed):
        row = table.setdefault(record["length"], {"beats": record["beats"], "latency": set(), "interval": set(),
                                                  "gap": set()})
        row["latency"].add(latency(alone[index]))
        following = [later for later in streamed[index + 1:] if later["beats"] > 0]
        if not following:
            continue
        start = record["command"] if record["beats"] == 0 else record["last"]
        row["gap"].add(following[0]["first"] - start)
        if record["beats"] > 0:
            interval = following[0]["first"] - record["first"]
            row["interval"].add(interval)
            if interval > record["beats"] + FOLD_EDGES:
                failures.append(f"{name}: length {record['length']} issued every {interval} cycles, more than "
                                f"{record['beats']} beats + {FOLD_EDGES}")
    return failures


def main():
    args = arguments()
    tests = [run_plusargs(test) for test in args.test or MEASURED]
    starts = args.start or ["1", "2", "ones"]
    build = Path(args.build).resolve()
    work = Path(args.work).resolve()
    build.mkdir(parents=True, exist_ok=True)
    work.mkdir(parents=True, exist_ok=True)

    # Inputs
    cases = Path(args.cases).resolve()
    needed = [Path(args.top_netlist), Path(args.tile_netlist), Path(args.bench), HERE / "probe.sv"]
    needed += [cases / f"{test}_{kind}.hex" for _, test, _ in tests if test in MEASURED for kind in SET_FILES]
    absent = [str(path) for path in needed if not path.is_file()] + ([] if cases.is_dir() else [str(cases)])
    if absent:
        print(f"FAIL  missing input: {', '.join(absent)}", flush=True)
        return 1
    say(f"vectors from {args.cases}, runs {', '.join(label for _, _, label in tests)}, starts {', '.join(starts)}")
    modules, problem = bind_netlists(args.top_netlist, args.tile_netlist)
    if problem:
        print(f"FAIL  netlists: {problem}", flush=True)
        return 1

    binary, problem = compile_model(args, modules, build)
    if problem:
        print(f"FAIL  {problem}", flush=True)
        return 1

    # Run each test from each start state, in a folder whose tests/cases is the vector folder
    failures = []
    figures_seen = {}
    table = {}
    for plusargs, test, label in tests:
        for start in starts:
            name = f"{label} start {start}"
            folder = work / f"{label}.{start}"
            shutil.rmtree(folder, ignore_errors=True)
            (folder / "tests").mkdir(parents=True)
            (folder / "tests" / "cases").symlink_to(cases)
            command = [binary] + plusargs + [f"+period_ns={PERIOD_NS}"] + start_plusargs(start)
            (folder / "run.log.cmd").write_text(f"cd {folder} && {' '.join(str(part) for part in command)}\n")
            say(f"run {name}")
            begun = time.monotonic()
            problem, lines = run(command, folder / "run.log", args.timeout,
                                 lambda line: line.startswith(("FIGURE", "BENCH", "ERROR")), say, folder)
            verdict = bench_verdict(lines, problem)
            if verdict:
                print(f"FAIL  {name}: {verdict}", flush=True)
                failures.append(f"{name} bench")
                continue
            figures = {found.group(1): int(found.group(2)) for found in map(FIGURE.search, lines) if found}
            records = probe_records(lines)
            if test == "workload":
                found = check_workload(name, figures, records)
            elif test == "lengths":
                found = check_lengths(name, lines, figures, records, table)
            else:
                found = [] if "cycles" in figures else [f"{name}: no FIGURE cycles"]
            for failure in found:
                print(f"FAIL  {failure}", flush=True)
            failures += found
            figures_seen[name] = figures
            print(f"{'pass' if not found else 'FAIL'}  {name}: BENCH PASS in {figures.get('cycles', '?')} cycles, "
                  f"{time.monotonic() - begun:.1f} s", flush=True)

    # Figures over all start states
    for name, figures in figures_seen.items():
        if "issue_cycles" in figures:
            print(f"figure  {name}: issue_cycles {figures['issue_cycles']}, latency_cycles {figures['latency_cycles']}",
                  flush=True)
    for length, row in sorted(table.items()):
        interval = "/".join(str(value) for value in sorted(row["interval"])) or "-"
        gap = "/".join(str(value) for value in sorted(row["gap"])) or "-"
        print(f"figure  lengths: length {length}, {row['beats']} beats, latency alone "
              f"{'/'.join(str(value) for value in sorted(row['latency']))}, issue interval {interval} "
              f"(B+{FOLD_EDGES} = {row['beats'] + FOLD_EDGES}), next first beat {gap} edges after "
              f"{'its command handshake' if row['beats'] == 0 else 'its last beat'}", flush=True)

    if failures:
        print(f"bench final: FAIL ({len(failures)} failures: {', '.join(failures[:8])})", flush=True)
        return 1
    print(f"bench final: pass, {len(figures_seen)} runs on the final netlists of both levels", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
