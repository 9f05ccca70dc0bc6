# Tile budget tables

"""Tables of a tile view that hold the tile's port budgets.

The top's flow times the tile through a view whose arcs are no kinder than
the tile's budgets, so that its repair keeps every tile pin inside its
budget. Each value of the tile's own tables (flow/scripts/abstract_timing.tcl)
is taken or replaced by the budget's, whichever is stricter:

- setup of an input: the period, less the setup uncertainty, the tile's
  mean register latency and the latest budget;
- hold of an input: the tile's mean register latency and the earliest
  budget, less the hold uncertainty;
- latest clock to output: the mean register latency and the period less the
  latest budget, divided by the late cell derate that the top applies;
- earliest clock to output: the mean register latency less the earliest
  budget, divided by the early cell derate.

Budgets count from the mean clock arrival at the tile's registers, and the
view's arcs from its clock pin, so the mean register latency joins the two.
Output slews, the clock pin's arcs and the inputs' early and late
capacitances stay the tile's own, and their lines pass through unchanged.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from tile_budgets import budget_of, matches, read_budgets  # noqa: E402

UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+clk\]\s*$")
PERIOD = re.compile(r"^\s*create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)\s")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a tile view's tables with its port budgets in them.")
    parser.add_argument("--tables", required=True, help="tables of the tile's view (abstract_timing.tcl)")
    parser.add_argument("--latency", required=True, help="the view's mean register latency (.latency file)")
    parser.add_argument("--sdc", required=True, help="the tile's flow constraints, which hold its budgets")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="pins whose arcs stay the tile's own, such as ports timed in another mode")
    parser.add_argument("--out", required=True, help="tables to write")
    return parser.parse_args()


def read_settings(path):
    """Period, uncertainties and cell derates of clk from the SDC."""
    settings = {}
    for line in open(path):
        line = line.split("#", 1)[0]
        for pattern, name in ((PERIOD, None), (UNCERTAINTY, "uncertainty"), (DERATE, "derate")):
            found = pattern.match(line)
            if not found:
                continue
            if name is None:
                settings["period"] = float(found.group(1))
            else:
                settings[f"{name}_{found.group(1)}"] = float(found.group(2))
    wanted = ["period", "uncertainty_setup", "uncertainty_hold", "derate_early", "derate_late"]
    missing = [name for name in wanted if name not in settings]
    if missing:
        sys.exit(f"budget_tables: FAIL {path} sets no {', '.join(missing)}")
    return settings


def main():
    arguments = parse_arguments()
    budgets = read_budgets(arguments.sdc)
    settings = read_settings(arguments.sdc)
    found = re.search(r"mean_ps ([-0-9.]+)", open(arguments.latency).read())
    if not found:
        sys.exit(f"budget_tables: FAIL {arguments.latency} holds no mean_ps")
    latency = float(found.group(1))
    period = settings["period"]

    # Budget value of each kind of table entry, or None where the pin has no budget
    def budget_value(kind, pin):
        if kind == "setup":
            value = budget_of(budgets, "input", "max", pin)
            return None if value is None else period - settings["uncertainty_setup"] - latency - value
        if kind == "hold":
            value = budget_of(budgets, "input", "min", pin)
            return None if value is None else latency + value - settings["uncertainty_hold"]
        if kind == "latest":
            value = budget_of(budgets, "output", "max", pin)
            return None if value is None else (latency + period - value) / settings["derate_late"]
        if kind == "earliest":
            value = budget_of(budgets, "output", "min", pin)
            return None if value is None else (latency - value) / settings["derate_early"]
        return None

    changed = {}
    lines = []
    with open(arguments.tables) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                lines.append(line)
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"budget_tables: FAIL {arguments.tables} line {number} has {len(fields)} fields, not 7")
            kind, pin = fields[0], fields[1]
            value = float(fields[6])
            budget = None if any(matches(pin, pattern) for pattern in arguments.skip) else budget_value(kind, pin)
            if budget is not None:
                new = min(value, budget) if kind == "earliest" else max(value, budget)
                if new != value:
                    changed[kind] = changed.get(kind, 0) + 1
                fields[6] = f"{new:.5f}"
            lines.append(" ".join(fields) + "\n")
    with open(arguments.out, "w") as target:
        target.write("".join(lines))
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(changed.items())) or "none"
    print(f"budget_tables: latency {latency:.1f} ps, period {period:.0f} ps; entries set by a budget: {summary}")


if __name__ == "__main__":
    main()
