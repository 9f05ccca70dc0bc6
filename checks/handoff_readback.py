# Hand-off read-back

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import floorplan  # noqa: E402

SCRIPT = os.path.join(HERE, "handoff_readback.tcl")
LEVELS = ("vru_tile", "vru_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FOLDERS = ("gds", "lef", "lib", "netlist", "spef", "sdc")
TILE_COPIES = 16
ROW = re.compile(r"^(\S+/\S+)\s+(vru_tile|vru_top)\s+(\S+)\s+(\S+)\s+(\d+)\s+([0-9a-f]{64})$")

# Warnings that a session may print, each with its reason. Any other warning fails.
EXPECTED_WARNINGS = [
    # The kit's SIMPLE Liberty files give a few cells timing groups on output pins
    re.compile(r"timing group from output port"),
    # The abstract sessions read LEF alone, without Liberty
    re.compile(r"ORD-2011\].*has no liberty cell"),
]
print_lock = threading.Lock()


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off set back as an integrator would.")
    parser.add_argument("folder", help="hand-off folder with manifest.txt")
    parser.add_argument("--report", required=True, help="folder for the session logs")
    parser.add_argument("--kit-lefs", required=True, help="the kit's technology and cell LEF files")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES",
                        help="the kit's Liberty files of a corner")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    arguments = parser.parse_args()
    libraries = {}
    for entry in arguments.liberty:
        corner, _, files = entry.partition("=")
        if corner not in CORNERS or not files.split():
            parser.error(f"--liberty {entry} is not CORNER=FILES with CORNER one of {' '.join(CORNERS)}")
        libraries[corner] = files.split()
    missing = [corner for corner in CORNERS if corner not in libraries]
    if missing:
        parser.error(f"no --liberty for {' '.join(missing)}")
    arguments.libraries = libraries
    return arguments


def say(text):
    with print_lock:
        print(text, flush=True)


class Verdicts:
    def __init__(self):
        self.items = []

    def add(self, name, passed, text):
        self.items.append((name, passed, text))
        say(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_files():
    files = []
    for level in LEVELS:
        files += [f"gds/{level}.gds", f"lef/{level}.lef", f"netlist/{level}.v"]
        files += [f"lib/{level}_{corner}.lib" for corner in CORNERS]
        files += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"sdc/{level}_{mode}.sdc" for mode in MODES]
    return files


def check_manifest(folder, verdicts):
    """Every file of the set is listed, with its size and checksum."""
    path = os.path.join(folder, "manifest.txt")
    if not os.path.exists(path):
        verdicts.add("manifest", False, f"{path} is missing")
        return
    rows = {}
    commit = tree = None
    for line in open(path):
        line = line.rstrip("\n")
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = (int(match.group(5)), match.group(6))
        elif line.startswith("commit "):
            commit = line.split()[1]
        elif line.startswith("work tree "):
            tree = line[len("work tree "):].strip()
    say(f"handoff_readback: manifest of commit {commit}, work tree {tree}, {len(rows)} files")
    if not commit or not tree:
        verdicts.add("manifest", False, "the manifest names no commit or work tree state")
    present = set()
    for name in FOLDERS:
        if os.path.isdir(os.path.join(folder, name)):
            present |= {f"{name}/{entry}" for entry in os.listdir(os.path.join(folder, name))}
    for name in sorted(set(expected_files()) - present):
        verdicts.add(f"manifest {name}", False, "missing from the set")
    for name in sorted(present - set(rows)):
        verdicts.add(f"manifest {name}", False, "in the set but not in the manifest")
    for name, (size, digest) in sorted(rows.items()):
        file_path = os.path.join(folder, name)
        if not os.path.exists(file_path):
            verdicts.add(f"manifest {name}", False, "listed but missing")
        elif os.path.getsize(file_path) != size:
            verdicts.add(f"manifest {name}", False, f"{os.path.getsize(file_path)} bytes, listed with {size}")
        elif sha256(file_path) != digest:
            verdicts.add(f"manifest {name}", False, "its sha256 differs from the manifest's")
    if not any(name.startswith("manifest") and not passed for name, passed, _ in verdicts.items):
        verdicts.add("manifest", True, f"{len(rows)} files with the listed sizes and sha256 sums")


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def check_layout(folder, verdicts):
    """Top cells of both GDS files, the tile inside the top, and outlines against the abstracts."""
    try:
        import klayout.db as db
    except ImportError:
        verdicts.add("gds", False, "the klayout module is not available to this Python")
        return
    outlines = {}
    for level in LEVELS:
        path = os.path.join(folder, "gds", f"{level}.gds")
        name = f"gds {level}"
        try:
            layout = db.Layout()
            layout.read(path)
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                verdicts.add(name, False, f"top cells {tops}, expected {level} alone")
                continue
            box = layout.top_cell().dbbox()
            width, height = lef_size(os.path.join(folder, "lef", f"{level}.lef"))
            outlines[level] = (box.left, box.bottom, box.right, box.top)
            text = f"top cell {level}, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})"
            if box.left < -1e-6 or box.bottom < -1e-6 or box.right > width + 1e-6 or box.top > height + 1e-6:
                verdicts.add(name, False, f"{text}, outside the abstract's {width} x {height} um")
                continue
            if level == "vru_top":
                tile = layout.cell("vru_tile")
                copies = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == "vru_tile")
                if tile is None or tile.dbbox().empty():
                    verdicts.add(name, False, f"{text}, without the tile's layout")
                    continue
                tile_box = tile.dbbox()
                text += f", {copies} placements of vru_tile ({tile_box.width():.3f} x {tile_box.height():.3f} um)"
                if copies != TILE_COPIES:
                    verdicts.add(name, False, f"{text}, expected {TILE_COPIES}")
                    continue
                tile_outline = outlines.get("vru_tile")
                if tile_outline and tile_outline != (tile_box.left, tile_box.bottom, tile_box.right, tile_box.top):
                    verdicts.add(name, False, f"{text}, whose extent differs from the tile's own GDS")
                    continue
            verdicts.add(name, True, text)
        except Exception as error:
            verdicts.add(name, False, f"cannot read {path}: {error}")


def bands_of(height):
    """The reserved M6 bands of the floorplan, in um, over an outline of this height."""
    period = floorplan.TRACKS_PER_PERIOD * floorplan.M6_PITCH
    bottom = floorplan.M6_OFFSET + (floorplan.TRACKS_PER_PERIOD - floorplan.BAND_TRACKS) * floorplan.M6_PITCH \
        - floorplan.M6_PITCH / 2
    band = floorplan.BAND_TRACKS * floorplan.M6_PITCH
    bands = []
    low = bottom
    while low + band <= height + 1e-6:
        bands.append((round(low, 4), round(low + band, 4)))
        low += period
    return bands


def sessions(arguments):
    folder = arguments.folder
    libraries = arguments.libraries

    def path(name):
        return os.path.join(folder, name)

    found = []
    for corner in CORNERS:
        found.append(("sta", f"tile_{corner}", {
            "KIND": "level", "TOP": "vru_tile", "LIBS": libraries[corner],
            "NETLISTS": [path("netlist/vru_tile.v")], "SPEF": path(f"spef/vru_tile_{corner}.spef"),
            "VIEW": path(f"lib/vru_tile_{corner}.lib")}))
        found.append(("sta", f"top_{corner}", {
            "KIND": "level", "TOP": "vru_top", "LIBS": libraries[corner] + [path(f"lib/vru_tile_{corner}.lib")],
            "NETLISTS": [path("netlist/vru_top.v")], "SPEF": path(f"spef/vru_top_{corner}.spef"),
            "VIEW": path(f"lib/vru_top_{corner}.lib"), "MACRO": "vru_tile", "MACRO_COPIES": TILE_COPIES}))
    found.append(("sta", "flat", {
        "KIND": "flat", "TOP": "vru_top", "LIBS": libraries["SS"],
        "NETLISTS": [path("netlist/vru_tile.v"), path("netlist/vru_top.v")],
        "MACRO": "vru_tile", "MACRO_COPIES": TILE_COPIES, "HIERARCHICAL": TILE_COPIES}))
    for level in LEVELS:
        views = [path("lib/vru_tile_SS.lib")] if level == "vru_top" else []
        for mode in MODES:
            found.append(("sta", f"sdc_{level}_{mode}", {
                "KIND": "constraints", "TOP": level, "LIBS": libraries["SS"] + views,
                "NETLISTS": [path(f"netlist/{level}.v")], "SDC": path(f"sdc/{level}_{mode}.sdc")}))
    for level in LEVELS:
        abstracts = [path("lef/vru_tile.lef")] + ([path("lef/vru_top.lef")] if level == "vru_top" else [])
        try:
            bands = bands_of(lef_size(abstracts[-1])[1])
        except (OSError, ValueError):
            bands = []
        found.append(("openroad", f"lef_{level}", {
            "KIND": "abstract", "TOP": level, "KIT_LEFS": arguments.kit_lefs.split(), "ABSTRACTS": abstracts,
            "NETLISTS": [path(f"netlist/{level}.v")], "BANDS": [f"{low} {high}" for low, high in bands]}))
    return found


def tcl_value(value):
    if isinstance(value, list):
        return " ".join(f"{{{item}}}" if " " in str(item) else str(item) for item in value)
    return str(value)


def run_session(arguments, program, name, settings):
    """Run one session and return its failures."""
    log_path = os.path.join(arguments.report, f"{name}.log")
    environment = {**os.environ, "READBACK_SESSION": name}
    environment.update({f"READBACK_{key}": tcl_value(value) for key, value in settings.items()})
    if program == "sta":
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    else:
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT]
    failures = []
    warnings = {}
    finished = False
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith(f"readback {name}: "):
                text = line[len(f"readback {name}: "):]
                say(line)
                if text.startswith("FAIL "):
                    failures.append(text[len("FAIL "):])
                if text.startswith("done, "):
                    finished = True
            elif re.search(r"\bwarning\b", line, re.IGNORECASE):
                if not any(pattern.search(line) for pattern in EXPECTED_WARNINGS):
                    warnings[line] = warnings.get(line, 0) + 1
            elif re.search(r"\berror\b", line, re.IGNORECASE):
                failures.append(f"tool error: {line}")
        code = process.wait()
        timer.cancel()
    seconds = time.time() - start
    for line, count in warnings.items():
        failures.append(f"unexpected warning ({count}x): {line}")
    if seconds >= arguments.timeout:
        failures.append(f"stopped after the time-out of {arguments.timeout} s")
    if code != 0 and not failures:
        failures.append(f"exit code {code}")
    if not finished:
        failures.append(f"the session ended without finishing ({log_path})")
    say(f"handoff_readback: session {name} finished in {seconds:.0f} s with exit code {code}")
    return name, failures, seconds


def main():
    arguments = parse_arguments()
    verdicts = Verdicts()
    shutil.rmtree(arguments.report, ignore_errors=True)
    os.makedirs(arguments.report)
    started = time.time()

    # Check the files against the manifest
    say(f"handoff_readback: reading back {arguments.folder}")
    check_manifest(arguments.folder, verdicts)

    # Read both GDS files
    check_layout(arguments.folder, verdicts)

    # Link, annotate and read the views in sessions of their own
    for tool in ("sta", "openroad"):
        if shutil.which(tool) is None:
            verdicts.add(tool, False, f"{tool} is not on PATH")
    planned = sessions(arguments)
    say(f"handoff_readback: {len(planned)} sessions, {arguments.jobs} at a time")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(arguments, *session), planned))
    for name, failures, seconds in results:
        if failures:
            for text in failures:
                verdicts.add(f"session {name}", False, text)
        else:
            verdicts.add(f"session {name}", True, f"read without error in {seconds:.0f} s")

    # Summary
    failed = [item for item in verdicts.items if not item[1]]
    say(f"handoff_readback: {len(verdicts.items) - len(failed)} passed, {len(failed)} failed "
        f"in {time.time() - started:.0f} s")
    for name, _, text in failed:
        say(f"FAIL {name}: {text}")
    say(f"handoff_readback: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
