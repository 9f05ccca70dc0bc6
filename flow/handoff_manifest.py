# Hand-off manifest

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
import time

FOLDERS = ("gds", "lef", "lib", "netlist", "spef", "sdc")
HEADER = ("file", "level", "view", "corner/mode", "bytes", "sha256")
NOTES = """\
Corners. SS, TT and FF are the kit's slow, typical and fast Liberty corners (the asap7sc7p5t
LVT and SLVT files of each). Every Liberty view was written in an OpenROAD session that had
loaded that corner alone.

Liberty. Both levels' views start from write_timing_model, run on the final database with the
flow's extracted parasitics, the flow constraints without their port drivers (set_driving_cell
left out, since the view would count the driver into every arc), propagated clocks and a source
latency of 0. flow/liberty_tables.py then replaces the model's arcs by tables timed in the same
session: setup and hold of each input with the 5% derate, over data slew and clock slew, and
two clock-to-output arcs of each output (the latest and the earliest, conditioned on the level
of the related clock), nominal over clock slew and load, since your timing derates them. An
output has no capacitance of its own in the view. An input of the tile's views has the late total
of its net as its capacitance, and the early total beside it as a rise and fall capacitance range,
because the kit's cells take less for the earliest paths. The tile's views are the ones that the top's
flow reads. In the top's view the AXI4-Lite ports and scan_in[8] and scan_out[8] are related to
reg_clk, which the constraints define as clk divided by two, rising with clk, and every other
port to clk. scan_en's arcs are single-cycle: keep its multicycle of eleven cycles in your own
constraints.

Netlists. Power pins are left out. Fill, decap and tap cells are left out too, because
sign-off writes the netlist without the cells that have no signal pin. Tie cells are kept.
The top instantiates vru_tile 16 times (u_tile_0 to u_tile_15). Link it with vru_tile.v for
a flat netlist, or with the tile's Liberty view of the corner to treat the tile as a macro.

SPEF. {spef_corners} The top's SPEF holds the top's nets only. For flat timing, read the
tile's SPEF with -path at each of its 16 instances.

SDC. The func and shift constraints are the ones sign-off reads. They source
/opt/signoff/sdc.tcl, the sign-off command's helper that places the port budgets against
the mean clock arrival at the registers (at_mean_arrival). You need that file to read them
as they stand. Without it, replace each at_mean_arrival call with -clock and the clock's
name, which is what the helper returns before a clock tree exists.

LEF. Each abstract has its signal pins on their layers at the die edge, the supply pins on
their straps, and obstructions on every used layer over the whole outline. M6 is left free in
the reserved bands, which are 0.64 um high and repeat every 1.92 um from 1.264 um (32 bands in
the tile and 80 in the top), for the core's register-file buses.

GDS. The top's GDS contains the tile's layout, merged from the tile's GDS.

The folders logs/ and readback/ hold the build and read-back logs and are not part of the set.
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off set.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--manifest", default="manifest.txt", help="name of the manifest in the folder")
    return parser.parse_args()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def describe(path):
    """Level, view and corner or mode of a file of the set, from its folder and name."""
    folder, name = path.split("/", 1)
    stem = os.path.splitext(name)[0]
    match = re.fullmatch(r"(vru_tile|vru_top)(?:_(SS|TT|FF|func|shift))?", stem)
    if not match:
        sys.exit(f"handoff_manifest: {path} is not named LEVEL[_CORNER|_MODE]")
    view = {"lib": "liberty"}.get(folder, folder)
    return match.group(1), view, match.group(2) or "-"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = parse_arguments()

    # List the files of the set
    rows = []
    for folder in FOLDERS:
        folder_path = os.path.join(arguments.folder, folder)
        if not os.path.isdir(folder_path):
            sys.exit(f"handoff_manifest: {folder_path} is missing")
        for name in sorted(os.listdir(folder_path)):
            path = f"{folder}/{name}"
            full_path = os.path.join(arguments.folder, path)
            level, view, corner = describe(path)
            rows.append((path, level, view, corner, str(os.path.getsize(full_path)), sha256(full_path)))
            print(f"handoff_manifest: {path} {rows[-1][4]} bytes")

    # Record the commit and any change in the work tree
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    state = "clean" if not changes else f"dirty, {len(changes)} paths differ from the commit (listed at the end)"

    # Say whether the corners of a level share their parasitics
    spef_sums = {}
    for row in rows:
        if row[2] == "spef":
            spef_sums.setdefault(row[1], set()).add(row[5])
    if spef_sums and all(len(sums) == 1 for sums in spef_sums.values()):
        spef_corners = ("Sign-off extracts each level once, with the kit's single set of RC rules, so the three "
                        "files of a level are identical. They are named by corner for tools that read one file "
                        "per corner.")
    else:
        spef_corners = "Each file is sign-off's extraction at its corner."
    notes = "\n\n".join(textwrap.fill(" ".join(paragraph.split()), width=96)
                          for paragraph in NOTES.format(spef_corners=spef_corners).split("\n\n"))

    widths = [max(len(row[i]) for row in rows + [HEADER]) for i in range(len(HEADER))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [HEADER] + rows]
    lines = [
        "Erfurt-VRU hand-off views",
        "",
        f"commit      {commit}",
        f"work tree   {state}",
        f"written     {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
        "",
        *table,
        "",
        "Notes",
        "",
        notes.rstrip(),
    ]
    if changes:
        lines += ["", "Paths that differ from the commit:", *[f"  {line}" for line in changes]]
    with open(os.path.join(arguments.folder, arguments.manifest), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {os.path.join(arguments.folder, arguments.manifest)}, {len(rows)} files, "
          f"commit {commit[:12]}, work tree {'clean' if not changes else 'dirty'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
