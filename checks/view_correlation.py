# Block view against flat timing

import argparse
import fnmatch
import os
import re
import sys

CLASSES = [
    ("lane inputs", ["lane_data[*]", "lane_active", "lane_valid", "lane_last"]),
    ("node inputs", ["node_valid", "node_a[*]", "node_b[*]", "node_flags[*]"]),
    ("lane sums", ["lane_sum_valid", "lane_sum[*]", "lane_sum_flags[*]"]),
    ("node sums", ["node_sum_valid", "node_sum[*]", "node_sum_flags[*]"]),
    ("rst_n", ["rst_n"]),
    ("scan_en", ["scan_en"]),
    ("scan_in", ["scan_in[*]"]),
    ("scan_out", ["scan_out[*]"]),
]
SKIPPED = ["clk", "VDD", "VSS"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the slack at each block pin through the block's view "
                                                 "with the flat netlist's, by class of boundary path.")
    parser.add_argument("--flat", required=True, help="report folder of a flat timing run with --pins")
    parser.add_argument("--view", required=True, help="report folder of the same run through the views")
    parser.add_argument("--session", action="append", required=True, metavar="MODE_CORNER",
                        help="session folder in both reports, such as func_SS")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which the view may time a pin more kindly than the flat netlist")
    parser.add_argument("--report", required=True, help="folder for the table")
    return parser.parse_args()


def read_pins(path):
    if not os.path.exists(path):
        raise SystemExit(f"view_correlation: FAIL {path} is missing")
    pins = {}
    with open(path) as source:
        header = source.readline().split()
        if header != ["instance", "pin", "direction", "setup_ns", "hold_ns"]:
            raise SystemExit(f"view_correlation: FAIL {path} has an unknown header {header}")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"view_correlation: FAIL {path} line {number} has {len(fields)} fields")
            instance, pin, direction, setup, hold = fields
            values = []
            for text in (setup, hold):
                try:
                    values.append(None if text == "none" else float(text) * 1000.0)
                except ValueError:
                    raise SystemExit(f"view_correlation: FAIL {path} line {number} has a slack {text}")
            pins[(instance, pin)] = (direction, values[0], values[1])
    if not pins:
        raise SystemExit(f"view_correlation: FAIL {path} holds no pin")
    return pins


def read_references(path):
    """Port references of a session's summary: (register, early, late) by
    clock, each reference the run took from the flat run, and its shifts."""
    if not os.path.exists(path):
        raise SystemExit(f"view_correlation: FAIL {path} is missing")
    found = {"own": {}, "flat": {}, "shift": {}}
    with open(path) as source:
        for line in source:
            match = re.match(r"(flat_)?reference_(\S+) (\S+) early (\S+) late (\S+)$", line.rstrip("\n"))
            if match:
                side = "flat" if match.group(1) else "own"
                found[side][match.group(2)] = (match.group(3), float(match.group(4)), float(match.group(5)))
                continue
            match = re.match(r"reference_shift_(\S+) early (\S+) late (\S+)$", line.rstrip("\n"))
            if match:
                found["shift"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


# Both runs must launch and capture port paths at the same clock arrival:
# the run through the views moves its port delays to the flat run's
# reference register
def check_references(session, flat_summary, view_summary):
    lines = []
    failures = []
    flat = read_references(flat_summary)["own"]
    view = read_references(view_summary)
    if not flat:
        failures.append(f"{session}: the flat run's summary names no port reference ({flat_summary})")
    for clock, (register, early, late) in sorted(flat.items()):
        lines.append(f"{session} {clock}: flat run's reference {register}, early {early:.2f} ps, late {late:.2f} ps")
        if clock not in view["own"]:
            failures.append(f"{session} {clock}: the run through the views names no port reference")
            continue
        own = view["own"][clock]
        lines.append(f"{session} {clock}: views' own reference {own[0]}, early {own[1]:.2f} ps, late {own[2]:.2f} ps")
        if clock not in view["flat"] or clock not in view["shift"]:
            failures.append(f"{session} {clock}: the run through the views did not take the flat run's reference")
            continue
        if view["flat"][clock] != (register, early, late):
            failures.append(f"{session} {clock}: the run through the views took {view['flat'][clock][0]} at "
                            f"{view['flat'][clock][1]:.2f}/{view['flat'][clock][2]:.2f} ps, not the flat run's reference")
        shift_early, shift_late = view["shift"][clock]
        lines.append(f"{session} {clock}: port delays through the views moved by {shift_early:+.2f} ps early, "
                     f"{shift_late:+.2f} ps late")
    return lines, failures


def class_of(pin):
    for name, patterns in CLASSES:
        if any(fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]")) for pattern in patterns):
            return name
    return None


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def compare(session, flat, view, tolerance):
    rows = []
    failures = []
    if set(flat) != set(view):
        failures.append(f"{session}: the runs list different pins ({len(set(flat) ^ set(view))} apart)")
    for name, _ in CLASSES:
        figures = {"setup": [None, None, None, ""], "hold": [None, None, None, ""]}
        count = 0
        for key in sorted(set(flat) & set(view)):
            if class_of(key[1]) != name:
                continue
            count += 1
            for index, side in ((1, "setup"), (2, "hold")):
                flat_slack = flat[key][index]
                view_slack = view[key][index]
                if (flat_slack is None) != (view_slack is None):
                    failures.append(f"{session} {key[0]}/{key[1]}: {side} is timed in only one run")
                    continue
                if flat_slack is None:
                    continue
                entry = figures[side]
                entry[0] = view_slack if entry[0] is None else min(entry[0], view_slack)
                entry[1] = flat_slack if entry[1] is None else min(entry[1], flat_slack)
                kinder = view_slack - flat_slack
                if entry[2] is None or kinder > entry[2]:
                    entry[2] = kinder
                    entry[3] = f"{key[0]}/{key[1]}"
        if not count:
            failures.append(f"{session}: no pin of class {name}")
        for side in ("setup", "hold"):
            worst_view, worst_flat, kinder, where = figures[side]
            rows.append([session, name, side, fmt(worst_view), fmt(worst_flat), fmt(kinder), where])
            if kinder is not None and kinder > tolerance:
                failures.append(f"{session} {name} {side}: the view is {kinder:.1f} ps kinder than flat at {where}")
    return rows, failures


def main():
    arguments = parse_arguments()
    header = ["session", "class", "check", "view_worst_ps", "flat_worst_ps", "view_kinder_ps", "at_pin"]
    rows = [header]
    failures = []
    references = []
    for session in arguments.session:
        print(f"view_correlation: comparing {session}", flush=True)
        session_lines, session_failures = check_references(
            session, os.path.join(arguments.flat, session, "summary.txt"),
            os.path.join(arguments.view, session, "summary.txt"))
        references += session_lines
        failures += session_failures
        flat = read_pins(os.path.join(arguments.flat, session, "pins.tsv"))
        view = read_pins(os.path.join(arguments.view, session, "pins.tsv"))
        session_rows, session_failures = compare(session, flat, view, arguments.tolerance)
        rows += session_rows
        failures += session_failures
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = references + ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(f"tolerance {arguments.tolerance:.1f} ps")
    lines += [f"FAIL {text}" for text in failures]
    lines.append("verdict " + ("FAIL" if failures else "PASS"))
    os.makedirs(arguments.report, exist_ok=True)
    with open(os.path.join(arguments.report, "correlation.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
