# Flat timing runner

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
COLUMNS = ["setup_slack_ns", "setup_violations", "hold_slack_ns", "hold_violations",
           "unconstrained_endpoints", "unannotated_drivers", "partially_unannotated_drivers"]
print_lock = threading.Lock()


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time a hierarchy flat in OpenSTA, one session per mode and corner.")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--level", help="sign-off output folder of the top (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FOLDER",
                        help="sign-off output folder of a block, read with -path at each of its copies")
    parser.add_argument("--view", action="append", default=[], metavar="MODULE=LIBERTY",
                        help="time a block through its Liberty view; {corner} in the path becomes slow or fast")
    parser.add_argument("--reference", metavar="FOLDER",
                        help="report folder of the flat run whose port references a run through the views takes")
    parser.add_argument("--pins", action="store_true", help="write the worst slack at every block pin (pins.tsv)")
    parser.add_argument("--clocks", action="store_true",
                        help="write each clock's arrivals at the registers (clocks.txt) and across clocks (crossings.tsv)")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="mode name and its sign-off SDC")
    parser.add_argument("--corner", action="append", choices=["SS", "FF"], help="default: SS and FF")
    parser.add_argument("--report", required=True, help="report folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--vt", default="LVT SLVT", help="threshold flavours of the cells")
    parser.add_argument("--netlist", help="top netlist in place of the level's final.v (development only)")
    parser.add_argument("--development", action="store_true",
                        help="allow a top without parasitics; such a run never passes")
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.development:
        parser.error("--netlist needs --development")
    if arguments.reference and not arguments.view:
        parser.error("--reference serves a run through the views")
    if not arguments.level and not arguments.development:
        parser.error("--level is required")
    for entry in arguments.block + arguments.view + arguments.mode:
        if "=" not in entry or entry.startswith("=") or entry.endswith("="):
            parser.error(f"{entry} is not of the form NAME=VALUE")
    return arguments


def say(text):
    with print_lock:
        print(text, flush=True)


def session_settings(arguments, mode, sdc, corner):
    netlists = []
    if arguments.netlist:
        netlists.append(arguments.netlist)
    elif arguments.level:
        netlists.append(os.path.join(arguments.level, "layout", "final.v"))
    top_spef = ""
    if arguments.level:
        top_spef = os.path.join(arguments.level, "parasitics", f"{corner}.spef")
    blocks = []
    for entry in arguments.block:
        module, folder = entry.split("=", 1)
        netlists.append(os.path.join(folder, "layout", "final.v"))
        blocks += [module, os.path.join(folder, "parasitics", f"{corner}.spef")]
    views = []
    for entry in arguments.view:
        module, pattern = entry.split("=", 1)
        views += [module, pattern.replace("{corner}", {"SS": "slow", "FF": "fast"}[corner])]
    reference = ""
    if arguments.reference:
        reference = os.path.join(arguments.reference, f"{mode}_{corner}", "summary.txt")
    return {
        "FLAT_REFERENCE": reference,
        "FLAT_VIEWS": " ".join(views),
        "FLAT_PINS": "1" if arguments.pins else "0",
        "FLAT_CLOCKS": "1" if arguments.clocks else "0",
        "FLAT_TOP": arguments.top,
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_BLOCKS": " ".join(blocks),
        "FLAT_SDC": sdc,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORT": os.path.join(arguments.report, f"{mode}_{corner}"),
        "FLAT_ROOT": os.getcwd(),
        "FLAT_VT": arguments.vt,
        "FLAT_DEVELOPMENT": "1" if arguments.development else "0",
    }


def run_session(arguments, mode, sdc, corner):
    settings = session_settings(arguments, mode, sdc, corner)
    folder = settings["FLAT_REPORT"]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env={**os.environ, **settings})
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat_timing ") or line.startswith("Error"):
                say(line.rstrip())
        code = process.wait()
        timer.cancel()
    seconds = time.time() - start
    if seconds >= arguments.timeout:
        say(f"flat_timing {mode} {corner}: FAIL stopped after the time-out of {arguments.timeout} s")
    say(f"flat_timing {mode} {corner}: finished in {seconds:.0f} s with exit code {code}")
    return mode, corner, code, seconds


def read_summary(arguments, mode, corner, code, seconds):
    figures = {"mode": mode, "corner": corner, "seconds": f"{seconds:.0f}", "failure": []}
    path = os.path.join(arguments.report, f"{mode}_{corner}", "summary.txt")
    if os.path.exists(path):
        for line in open(path):
            key, _, value = line.rstrip("\n").partition(" ")
            if key == "failure":
                figures["failure"].append(value)
            else:
                figures[key] = value
    if "verdict" not in figures:
        figures["verdict"] = "FAIL"
        figures["failure"].append(f"the session ended with exit code {code} and no summary (sta.log)")
    elif (code == 0) != (figures["verdict"] == "PASS"):
        figures["verdict"] = "FAIL"
        figures["failure"].append(f"the session's exit code {code} contradicts its summary")
    return figures


def write_table(arguments, results):
    header = ["mode", "corner"] + COLUMNS + ["seconds", "verdict"]
    rows = [header] + [[result.get(key, "-") for key in header] for result in results]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    for result in results:
        for text in result["failure"]:
            lines.append(f"FAIL {result['mode']} {result['corner']}: {text}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.report, "summary.txt"), "w") as out:
        out.write(text)
    say(text.rstrip())


def main():
    arguments = parse_arguments()
    if shutil.which("sta") is None:
        say("flat_timing: FAIL sta is not on PATH")
        return 1
    modes = []
    for entry in arguments.mode:
        name, _, sdc = entry.partition("=")
        modes.append((name, sdc))
    corners = arguments.corner or ["SS", "FF"]
    os.makedirs(arguments.report, exist_ok=True)

    # Run one session for each mode and corner
    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in corners]
    say(f"flat_timing: {len(sessions)} sessions of {arguments.top}, {arguments.jobs} at a time")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        finished = list(pool.map(lambda session: run_session(arguments, *session), sessions))

    # Collect the verdicts
    results = [read_summary(arguments, *outcome) for outcome in finished]
    write_table(arguments, results)
    if arguments.development:
        say("flat_timing: DEVELOPMENT run, the top has no parasitics: not a pass")
        return 1
    if arguments.view:
        # A run through the views serves a comparison, so only a session that
        # could not run fails it; a missed slack is its result
        broken = [text for result in results for text in result["failure"]
                  if not re.match(r"(setup|hold) slack -?[0-9.]+ ns at \d+ endpoints", text)]
        say("flat_timing: blocks timed through their views, which is not flat timing: not a pass")
        return 1 if broken else 0
    if all(result["verdict"] == "PASS" for result in results):
        say("flat_timing: PASS")
        return 0
    say("flat_timing: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
