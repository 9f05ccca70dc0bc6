#!/usr/bin/env python3
"""Lane tile floorplan."""

import argparse
import json
import math
import re
from pathlib import Path

# Placement grid of the kit, in um
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M6_PITCH = 0.064
M6_OFFSET = 0.016

# Reserved M6 bands: the top third of every period of 30 tracks (1.92 um),
# a period short enough to size the square tile within a few percent
TRACKS_PER_PERIOD = 30
BAND_TRACKS = 10

# Cell and tap area of the routed tile at the outline's freeze
FROZEN_ROUTED_AREA = 2034.3

# Core inset from the die edge: four rows, twenty sites
CORE_MARGIN = 1.080

# M6 supply straps: one VDD and VSS pair in every third period
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PERIODS = 3


def read_synthesis(stat_path):
    """Return the cell area and the count of plain flip-flops by drive."""
    text = Path(stat_path).read_text()
    areas = re.findall(r"Chip area for module '\\\S+': ([\d.]+)", text)
    if len(areas) != 1:
        raise SystemExit(f"{stat_path}: expected the statistics of one flat module, found {len(areas)}")
    area = float(areas[0])
    flops = {}
    for count, name in re.findall(r"^\s+(\d+)\s+[\d.E+]+\s+(DFFHQN\w+)$", text, re.MULTILINE):
        flops[name] = flops.get(name, 0) + int(count)
    return area, flops


def read_areas(liberty_paths):
    """Return the area of every cell in some Liberty files."""
    areas = {}
    for path in liberty_paths:
        text = Path(path).read_text()
        for name, area in re.findall(r"cell \((\w+)\) \{[^}]*?area : ([\d.]+)", text):
            areas[name] = float(area)
    return areas


def scan_growth(flops, areas):
    """Return the area that replacing every flip-flop by its scan twin adds."""
    added = 0.0
    for name, count in flops.items():
        scan_name = re.sub(r"^DFFHQN", "SDFH", name)
        added += count * (areas[scan_name] - areas[name])
    return added


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def core_of(side):
    """Return the core's width and height inside a die of this side."""
    return snap_down(side - 2 * CORE_MARGIN, SITE_WIDTH), snap_down(side - 2 * CORE_MARGIN, ROW_HEIGHT)


def plan_tile(synthesized_area, scan_area, routed_area, utilization):
    """Size the square tile and lay out the M6 bands and straps."""
    # Take the side of whole band periods whose utilization is nearest the
    # target. One period more or less moves it by about four points.
    period = TRACKS_PER_PERIOD * M6_PITCH
    sides = [periods * period for periods in range(1, 200) if min(core_of(periods * period)) > 0]
    side = min(sides, key=lambda side: abs(routed_area / (core_of(side)[0] * core_of(side)[1]) - utilization))
    periods = round(side / period)
    core_width, core_height = core_of(side)
    core_area = core_width * core_height

    # Band edges lie midway between tracks, so that a wire on the track next
    # to a band keeps its spacing to a wire inside it.
    band_bottom = M6_OFFSET + (TRACKS_PER_PERIOD - BAND_TRACKS) * M6_PITCH - M6_PITCH / 2
    band_height = BAND_TRACKS * M6_PITCH
    bands = [[round(n * period + band_bottom, 4), round(n * period + band_bottom + band_height, 4)] for n in range(periods)]

    # Centre the strap pair in the free part of its period
    free_centre = (M6_OFFSET - M6_PITCH / 2 + band_bottom) / 2
    pair_height = 2 * STRAP_WIDTH + STRAP_SPACING
    strap_bottom = free_centre - pair_height / 2

    return {
        "side_um": round(side, 4),
        "core": [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4)],
        "core_area_um2": round(core_area, 1),
        "synthesized_area_um2": round(synthesized_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "routed_area_um2": round(routed_area, 1),
        "predicted_routed_utilization_pct": round(100 * routed_area / core_area, 1),
        "scan_netlist_utilization_pct": round(100 * scan_area / core_area, 1),
        "band_period_um": round(period, 4),
        "band_height_um": round(band_height, 4),
        "band_bottom_in_period_um": round(band_bottom, 4),
        "bands_um": bands,
        "strap_pitch_um": round(STRAP_PERIODS * period, 4),
        "strap_width_um": STRAP_WIDTH,
        "strap_spacing_um": STRAP_SPACING,
        "strap_bottom_in_period_um": round(strap_bottom, 4),
    }


def write_make(plan, path):
    side = plan["side_um"]
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    path.write_text(f"export DIE_AREA = 0 0 {side:.3f} {side:.3f}\nexport CORE_AREA = {core}\n")


def write_tcl(plan, path):
    lines = [
        f"set tile_side {plan['side_um']}",
        f"set tile_core {{{' '.join(str(value) for value in plan['core'])}}}",
        f"set band_period {plan['band_period_um']}",
        f"set band_height {plan['band_height_um']}",
        f"set band_bottom {plan['band_bottom_in_period_um']}",
        f"set band_count {len(plan['bands_um'])}",
        f"set strap_width {plan['strap_width_um']}",
        f"set strap_spacing {plan['strap_spacing_um']}",
        f"set strap_pitch {plan['strap_pitch_um']}",
        f"set strap_bottom {plan['strap_bottom_in_period_um']}",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-stat", required=True, help="Yosys statistics of the synthesized tile")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of the flip-flops and their scan twins")
    # The outline is frozen: the side comes from the cell and tap area of
    # the routed tile of the first full pass (run signoff-tile-2), not from
    # this synthesis, so that later RTL changes keep the tile's size.
    parser.add_argument("--routed-area", type=float, default=FROZEN_ROUTED_AREA,
                        help="cell and tap area of the routed tile, in um2")
    parser.add_argument("--utilization", type=float, default=0.58, help="utilization of the routed tile")
    parser.add_argument("--out", required=True, help="folder for tile_plan.mk, .tcl and .json")
    arguments = parser.parse_args()

    print(f"Reading {arguments.synth_stat}")
    synthesized_area, flops = read_synthesis(arguments.synth_stat)
    scan_area = synthesized_area + scan_growth(flops, read_areas(arguments.liberty))
    plan = plan_tile(synthesized_area, scan_area, arguments.routed_area, arguments.utilization)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "tile_plan.mk")
    write_tcl(plan, out / "tile_plan.tcl")
    (out / "tile_plan.json").write_text(json.dumps(plan, indent=2) + "\n")

    print(f"Flip-flops {sum(flops.values())}, synthesized {synthesized_area:.1f} um2, with scan {scan_area:.1f} um2")
    print(f"Tile side {plan['side_um']} um, core {plan['core_area_um2']} um2, "
          f"predicted routed utilization {plan['predicted_routed_utilization_pct']}%")
    print(f"M6 bands: {len(plan['bands_um'])} of {plan['band_height_um']} um every {plan['band_period_um']} um, "
          f"from {plan['band_bottom_in_period_um']} um in each period")
    print(f"Wrote {out}/tile_plan.mk, tile_plan.tcl and tile_plan.json")


if __name__ == "__main__":
    main()
