# Tile port budgets on the routed top

import argparse
import fnmatch
import os
import re
import sys

DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+([-0-9.]+)\s+(.+?)\s*$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]+)\}|(\S+?))\]$")
GROUP = re.compile(r"^\s*set\s+(\w+)\s+(\[(?:get_ports|all_inputs|all_outputs)\b.*\])\s*$")
EVERY = re.compile(r"^\[(all_inputs|all_outputs)(\s+-no_clocks)?\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare each tile pin's arrival or required time on the top "
                                                 "with the tile's port budget.")
    parser.add_argument("--sdc", required=True, help="the tile's flow constraints, which hold its budgets")
    parser.add_argument("--latency", required=True, help="the tile's mean register latency (view .latency file)")
    parser.add_argument("--times", required=True, help="pin_times.tsv of a top run through the tile's view")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--untimed", action="append", default=[], metavar="PATTERN",
                        help="tile pins that the mode holds still, so that the top times no path through them")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="tile pins that another mode's run compares")
    parser.add_argument("--report", required=True, help="table to write")
    return parser.parse_args()


def port_patterns(text, path, number):
    """Port name patterns of a get_ports, all_inputs or all_outputs command."""
    ports = PORTS.match(text)
    if ports:
        return (ports.group(1) or ports.group(2)).split()
    if EVERY.match(text):
        return ["*"]
    raise SystemExit(f"tile_budgets: FAIL {path} line {number}: cannot read the ports {text}")


def read_budgets(path):
    """{(direction, side): [(patterns, ps)]} from the SDC, in its order."""
    groups = {}
    budgets = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].rstrip()
        group = GROUP.match(line)
        if group:
            groups[group.group(1)] = port_patterns(group.group(2), path, number)
            continue
        if not re.match(r"^\s*set_(input|output)_delay\b", line):
            continue
        delay = DELAY.match(line)
        if not delay:
            raise SystemExit(f"tile_budgets: FAIL {path} line {number}: cannot read '{line.strip()}'")
        command, side, value, target = delay.groups()
        if target.startswith("$"):
            if target[1:] not in groups:
                raise SystemExit(f"tile_budgets: FAIL {path} line {number}: {target} is not a port list")
            patterns = groups[target[1:]]
        else:
            patterns = port_patterns(target, path, number)
        direction = "input" if command == "set_input_delay" else "output"
        budgets.append((direction, side, patterns, float(value)))
    if not budgets:
        raise SystemExit(f"tile_budgets: FAIL {path} sets no port budget")
    return budgets


def matches(name, pattern):
    """SDC glob match, where brackets are literal bus brackets."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def budget_of(budgets, direction, side, pin):
    found = None
    for entry_direction, entry_side, patterns, value in budgets:
        if entry_direction == direction and entry_side == side and any(matches(pin, p) for p in patterns):
            found = value
    return found


def number(text):
    return None if text == "none" else float(text)


def main():
    arguments = parse_arguments()
    budgets = read_budgets(arguments.sdc)
    text = open(arguments.latency).read()
    latency = re.search(r"mean_ps ([-0-9.]+)", text)
    if not latency:
        raise SystemExit(f"tile_budgets: FAIL {arguments.latency} holds no mean_ps")
    latency = float(latency.group(1))
    if not os.path.exists(arguments.times):
        raise SystemExit(f"tile_budgets: FAIL {arguments.times} is missing")
    print(f"tile_budgets: {len(budgets)} budgets from {arguments.sdc}, tile register latency {latency:.1f} ps", flush=True)

    # Margin of each pin against its budget, late and early
    worst = {}
    failures = []
    untimed = []
    unconnected = []
    with open(arguments.times) as source:
        header = source.readline().split()
        expected = ["instance", "pin", "direction", "connected", "arrival_late_ps", "arrival_early_ps",
                    "required_late_ps", "required_early_ps", "clock_ps"]
        if header != expected:
            raise SystemExit(f"tile_budgets: FAIL {arguments.times} has the header {header}")
        rows = 0
        for line_number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != len(expected):
                raise SystemExit(f"tile_budgets: FAIL {arguments.times} line {line_number} has {len(fields)} fields")
            rows += 1
            instance, pin, direction, connected = fields[:4]
            late, early, required_late, required_early, clock = (number(field) for field in fields[4:])
            if connected == "0":
                unconnected.append(f"{instance}/{pin}")
                continue
            if any(matches(pin, pattern) for pattern in arguments.skip):
                continue
            if clock is None:
                raise SystemExit(f"tile_budgets: FAIL {instance}/clk has no clock arrival")
            mean = clock + latency
            if direction == "input":
                times = {"max": None if late is None else late - mean,
                         "min": None if early is None else early - mean}
            else:
                times = {"max": None if required_late is None else required_late - mean,
                         "min": None if required_early is None else required_early - mean}
            for side in ("max", "min"):
                budget = budget_of(budgets, direction, side, pin)
                if budget is None:
                    failures.append(f"{instance}/{pin} has no {side} budget in {arguments.sdc}")
                    continue
                if times[side] is None:
                    if any(matches(pin, pattern) for pattern in arguments.untimed):
                        untimed.append(f"{instance}/{pin} {side}")
                        continue
                    failures.append(f"{instance}/{pin}: the top times no {side} path through it")
                    continue
                if direction == "input":
                    margin = budget - times[side] if side == "max" else times[side] - budget
                    seen = f"arrives {times[side]:.1f} ps after the tile's clock"
                else:
                    margin = times[side] - (arguments.period - budget) if side == "max" else -budget - times[side]
                    seen = f"is required {times[side]:.1f} ps after the tile's clock"
                key = (re.sub(r"\[\d+\]$", "[*]", pin), direction, side)
                if key not in worst or margin < worst[key][0]:
                    worst[key] = (margin, f"{instance}/{pin}", budget, seen)
        if not rows:
            raise SystemExit(f"tile_budgets: FAIL {arguments.times} holds no pin")

    # Table by port, worst copy first
    lines = ["port                 direction  check  budget_ps  margin_ps  worst_pin"]
    for (port, direction, side), (margin, where, budget, seen) in sorted(worst.items(), key=lambda item: item[1][0]):
        lines.append(f"{port:20} {direction:10} {'late' if side == 'max' else 'early':6} {budget:9.1f}  {margin:9.1f}  {where} ({seen})")
        if margin < 0:
            failures.append(f"{where} {'late' if side == 'max' else 'early'}: {seen}, {-margin:.1f} ps beyond the budget of {budget:.1f} ps")
    if unconnected:
        lines.append(f"left open on the top: {len(unconnected)} pins ({', '.join(sorted(set(u.split('/')[1] for u in unconnected)))})")
    if arguments.skip:
        lines.append(f"compared in another mode: {', '.join(arguments.skip)}")
    if untimed:
        lines.append(f"untimed in this mode, as listed: {len(untimed)} pin checks ({', '.join(sorted(set(u.split('/')[1] for u in untimed)))})")
    lines += [f"FAIL {text}" for text in failures]
    lines.append("verdict " + ("FAIL" if failures else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
