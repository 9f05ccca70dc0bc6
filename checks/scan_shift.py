# Scan shift simulation

import argparse
import os
import random
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan"))

from chains import Tracer, cell_kind
from models import write_cell_models, write_physical_models
from netlist import read_netlist
from process import run

PERIOD_NS = 10
ERRORS_SHOWN = 3

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a gate netlist and shift a random sequence through all of them.")
    parser.add_argument("netlists", nargs="+", help="gate netlists, the top level first, then the blocks it instantiates")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", help="clock port, driven at the shift period (repeatable; default clk and reg_clk)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation each")
    parser.add_argument("--work", default="build/scan_shift/run")
    return parser.parse_args()


def top_module(modules, requested):
    if requested:
        if requested not in modules:
            raise SystemExit(f"FAIL  top module {requested} is in none of the netlists")
        return requested
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise SystemExit(f"FAIL  cannot tell the top module from {roots}: give --top")
    return roots[0]


def bench_text(module, args, clocks, chain_count, cycles):
    connections = []
    for name in module.port_order:
        port = module.ports[name]
        if port.direction == "input":
            if name in clocks:
                value = "shift_clock"
            elif name == args.scan_enable:
                value = "1'b1"
            elif name == args.scan_in:
                value = "scan_in_bits"
            else:
                value = "'0"
        elif name == args.scan_out:
            value = "scan_out_bits"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    step = max(1, cycles // 10)
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg shift_clock = 1'b0;
  reg [{chain_count - 1}:0] scan_in_bits = '0;
  wire [{chain_count - 1}:0] scan_out_bits;
  reg [{chain_count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer output_file;

  {module.name} dut (
{joined}
  );

  // Drive scan_in after each rising edge and sample scan_out before the next
  initial begin
    $readmemb("stimulus.mem", stimulus);
    output_file = $fopen("scan_out.txt", "w");
    #{PERIOD_NS // 2};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      shift_clock = 1'b1;
      #2 scan_in_bits = stimulus[cycle];
      #{PERIOD_NS // 2 - 2} shift_clock = 1'b0;
      #{PERIOD_NS // 2 - 2} $fdisplay(output_file, "%b", scan_out_bits);
      #2;
      if (cycle % {step} == {step - 1})
        $display("shift: cycle %0d of %0d", cycle + 1, {cycles});
      $fflush;
    end
    $fclose(output_file);
    $display("shift: done");
    $fflush;
    $finish;
  end
endmodule
"""


def compare(chains, stimulus, observed):
    results = {}
    for chain in chains:
        if chain.errors:
            continue
        column = len(chains) - 1 - chain.index
        length = chain.flops
        mismatches = 0
        unknown = 0
        first = None
        for cycle in range(length, len(stimulus)):
            expected = stimulus[cycle - length][column]
            if chain.inverted:
                expected = "1" if expected == "0" else "0"
            value = observed[cycle][column] if cycle < len(observed) else "x"
            if value not in "01":
                unknown += 1
            elif value != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        compared = max(0, len(stimulus) - length)
        results[chain.index] = (compared, mismatches, unknown, first)
    return results


def report_trace(trace, modules, label, scan_enable):
    failures = []
    for error in trace.errors:
        print(f"FAIL  trace {label}{error}", flush=True)
        failures.append(error)
    say(f"traced {trace.module}: {len(trace.chains)} chains, {trace.storage} storage cells")
    for chain in sorted(trace.chains, key=lambda chain: chain.index):
        clock_names = ", ".join(sorted(chain.clocks)) or "none"
        status = "pass" if not chain.errors else "FAIL"
        print(f"{status}  trace {label}chain {chain.index}: {chain.flops} flip-flops, {chain.latches} latches, "
              f"{chain.inverters} inverters, {'inverting' if chain.inverted else 'non-inverting'}, "
              f"clocks {clock_names}", flush=True)
        for error in chain.errors[:ERRORS_SHOWN]:
            print(f"        {error}", flush=True)
        if len(chain.errors) > ERRORS_SHOWN:
            print(f"        and {len(chain.errors) - ERRORS_SHOWN} more", flush=True)
        if chain.errors:
            failures.append(f"{label}chain {chain.index} trace")

    # Storage cells that no chain reaches
    chained = sum(chain.flops + chain.latches for chain in trace.chains if not chain.errors)
    missing = sum(count for _, _, count in trace.unchained)
    status = "pass" if not trace.unchained else "FAIL"
    print(f"{status}  coverage {label.strip() or trace.module}: {chained} of {trace.storage} storage cells on working chains, "
          f"{missing} on no chain in {len(trace.unchained)} places", flush=True)
    for name, master, count in trace.unchained[:10]:
        text = f"{master} chain of {count} flip-flops" if master in modules else master
        if cell_kind(master, modules) == "flop":
            text += ", not a scan flip-flop"
        print(f"        {name} ({text})", flush=True)
    if len(trace.unchained) > 10:
        print(f"        and {len(trace.unchained) - 10} more", flush=True)
    if trace.unchained:
        failures.append(f"{label}coverage")

    # Test enables of the clock gates
    status = "pass" if not trace.gates_off_scan else "FAIL"
    print(f"{status}  clock gates {label.strip() or trace.module}: {trace.clock_gates - len(trace.gates_off_scan)} of "
          f"{trace.clock_gates} test enables driven by {scan_enable}", flush=True)
    for name in trace.gates_off_scan[:ERRORS_SHOWN]:
        print(f"        {name}", flush=True)
    if trace.gates_off_scan:
        failures.append(f"{label}clock gates")
    return failures


def main():
    args = arguments()
    clocks = args.clock or ["clk", "reg_clk"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Read the netlists
    modules = {}
    for path in args.netlists:
        if not Path(path).is_file():
            print(f"FAIL  netlist {path} does not exist", flush=True)
            return 1
        found = read_netlist(path)
        cells = sum(len(module.instances) for module in found.values())
        say(f"read {path}: modules {', '.join(found)}, {cells} instances")
        repeated = sorted(set(found) & set(modules))
        if repeated:
            print(f"FAIL  {', '.join(repeated)} defined twice: give each module in one netlist only", flush=True)
            return 1
        modules.update(found)
    top = top_module(modules, args.top)

    # Trace every chain, the blocks first
    tracer = Tracer(modules, args.scan_in, args.scan_out, args.scan_enable, clocks)
    used = {instance.master for module in modules.values() for instance in module.instances}
    for name in modules:
        if name != top and name in used:
            failures += report_trace(tracer.trace(name), modules, f"{name} ", args.scan_enable)
    trace = tracer.trace(top)
    failures += report_trace(trace, modules, "", args.scan_enable)
    chains = trace.chains
    ordered = sorted(chains, key=lambda chain: chain.index)

    working = [chain for chain in chains if not chain.errors]
    if not working:
        print("FAIL  simulation: no chain traced, nothing to shift", flush=True)
        return 1

    # Cell models
    models = work / "cells.v"
    defined = write_cell_models(args.platform, models, work / "models.log")
    missing_models, empty = write_physical_models(modules, defined, work / "physical.v")
    say(f"wrote models of {len(defined)} cells and {len(empty)} physical cells")
    if missing_models:
        print(f"FAIL  models: no model of {', '.join(missing_models[:10])}", flush=True)
        return 1

    # Stimulus and bench
    longest = max(chain.flops for chain in working)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    stimulus = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "bench.sv").write_text(bench_text(modules[top], args, clocks, len(chains), cycles))
    say(f"shift {cycles} cycles at {PERIOD_NS} ns, clocks {', '.join(clock for clock in clocks if clock in modules[top].ports)} "
        f"in phase, {args.scan_enable} high, other inputs low, seed {args.seed}")

    # Compile and simulate
    sources = [work / "bench.sv", models, work / "physical.v"] + [Path(path).resolve() for path in args.netlists]
    (work / "scan_out.txt").unlink(missing_ok=True)
    if args.simulator == "icarus":
        binary = work / "bench.vvp"
        say("compile with iverilog")
        problem, _ = run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", binary] + sources,
                         work / "compile.log", args.timeout, lambda line: "error" in line.lower(), say)
        command = ["vvp", "-n", binary]
    else:
        objects = work / "verilator"
        shutil.rmtree(objects, ignore_errors=True)

        # Skip the scoped data-flow pass, which takes about half of the compile time of the top
        say(f"compile with verilator on {args.threads} threads")
        problem, _ = run(["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_bench",
                          "--Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                          "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg-scoped"] + sources,
                         work / "compile.log", args.timeout, lambda line: line.startswith("%Error"), say)
        command = [objects / "Vscan_shift_bench", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    if problem:
        print(f"FAIL  compile: {problem}", flush=True)
        return 1
    say("compiled")
    say(f"simulate with {args.simulator}")
    problem, _ = run(command, work / "simulate.log", args.timeout,
                     lambda line: line.startswith("shift:") or "error" in line.lower(), say, work)
    if problem:
        print(f"FAIL  simulation: {problem}", flush=True)
        return 1
    output = work / "scan_out.txt"
    observed = output.read_text().split() if output.is_file() else []
    if len(observed) != cycles:
        print(f"FAIL  simulation: {len(observed)} of {cycles} cycles written", flush=True)
        return 1

    # Compare every scan output with its input delayed by the chain length
    results = compare(chains, stimulus, observed)
    for chain in ordered:
        if chain.errors:
            print(f"FAIL  shift chain {chain.index}: not simulated, its trace failed", flush=True)
            continue
        compared, mismatches, unknown, first = results[chain.index]
        passed = mismatches == 0 and unknown == 0 and compared > 0
        text = (f"length {chain.flops}, {'inverting' if chain.inverted else 'non-inverting'}, "
                f"{compared} bits compared, {mismatches} mismatches, {unknown} unknown")
        if first is not None:
            text += f", first at cycle {first}"
        print(f"{'pass' if passed else 'FAIL'}  shift chain {chain.index}: {text}", flush=True)
        if not passed:
            failures.append(f"chain {chain.index} shift")
    if args.simulator == "verilator":
        say("two-state simulation: an unknown or undriven value shows as a mismatch, flip-flops start random")

    if failures:
        print(f"scan shift: FAIL ({len(failures)} failures: {', '.join(failures[:8])})", flush=True)
        return 1
    print(f"scan shift: pass, {len(chains)} chains, longest {longest} flip-flops", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
