#!/usr/bin/env python3
"""Top supply bumps."""

import argparse
import json
from pathlib import Path

# One VDD and one VSS bump on every M9 pair, in rows this far apart along
# the pairs, the first row half a pitch from the die's south edge
ROW_PITCH = 50.0


def bump_points(plan):
    strap = plan["m9_strap"]
    core_left, core_bottom, core_right, core_top = plan["core"]
    pitch = strap["pitch"]
    first = strap["vdd_left"] - pitch * int((strap["vdd_left"] - core_left) // pitch)
    pair = 2 * strap["width"] + strap["spacing"]
    lefts = []
    left = first
    while left + pair <= core_right:
        lefts.append(round(left, 3))
        left += pitch
    rows = []
    y = plan["die"][1] + ROW_PITCH / 2
    while y < core_top:
        rows.append(round(y, 3))
        y += ROW_PITCH
    vdd = [(round(left + strap["width"] / 2, 3), y) for left in lefts for y in rows]
    vss = [(round(left + 1.5 * strap["width"] + strap["spacing"], 3), y) for left in lefts for y in rows]
    return vdd, vss


def toml_points(points):
    lines = ",\n".join(f'  ["M9", {x}, {y}]' for x, y in points)
    return f"[\n{lines},\n]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="top_plan.json of the frozen outline")
    arguments = parser.parse_args()
    plan = json.loads(Path(arguments.plan).read_text())
    vdd, vss = bump_points(plan)
    print("# Supply bumps, written by flow/top_bumps.py from the frozen outline: one VDD")
    print(f"# and one VSS point on every M9 pair, in rows {ROW_PITCH:g} um apart")
    print("[power]")
    print(f"sources.VDD = {toml_points(vdd)}")
    print(f"sources.VSS = {toml_points(vss)}")


if __name__ == "__main__":
    main()
