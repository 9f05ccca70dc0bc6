# Layout targets

import argparse
import glob
import json
import math
import os
import re
import sys
from pathlib import Path

import odb
import openroad

FLOW = Path(__file__).resolve().parent.parent / "flow"
sys.path.insert(0, str(FLOW))

from floorplan import M6_PITCH, TRACKS_PER_PERIOD, core_of
from top_floorplan import read_tile_lef

# Targets of the specification
SLVT_SHARE_MAX = 25.0
CLOCK_PERIOD_PS = 889.0
STAGE_SPREAD_MAX_PS = 0.15 * CLOCK_PERIOD_PS
ADDER_FANOUT_MAX = 24
UTILIZATION_TARGET = 58.0
CHANNEL_MAX_UM = 10.0
IR_DROP_MAX = {"tile": 1.0, "top": 2.0}
IR_DROP_TOTAL_MAX = 3.0

ADDERS = ("lane", "node")
STAGES = (1, 2, 3, 4)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
THRESHOLD_VOLTAGES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

TILE_SIDES = [
    ("south", r"lane_sum.*|node_.*"),
    ("north", r"lane_.*|clk|rst_n|scan_en"),
    ("west", r"scan_in\[\d+\]"),
    ("east", r"scan_out\[\d+\]"),
]
TOP_SIDES = [
    ("north", r"elem_.*"),
    ("west", r"cmd_.*|res_.*|s_axi_.*|irq|clk|reg_clk|rst_n|reg_rst_n"),
    ("south", r"scan_.*"),
]

failures = []


def report(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def run(name, check, *arguments):
    """Report a check, and a check that stops on an error as failed."""
    try:
        passed, text = check(*arguments)
    except Exception as error:
        passed, text = False, f"could not run ({type(error).__name__}: {error})"
    report(name, passed, text)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(PHYSICAL_ONLY)


def logic_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical_only(inst.getMaster())]


# Cell checks

def check_slvt_share(block):
    cells = logic_cells(block)
    slvt = sum(inst.getMaster().getName().endswith("_ASAP7_75t_SL") for inst in cells)
    if not cells:
        return False, "no cells"
    share = 100.0 * slvt / len(cells)
    left_out = "taps, fillers, decaps and the tile instances" if any(inst.getMaster().isBlock() for inst in block.getInsts()) \
        else "taps, fillers and decaps"
    return share <= SLVT_SHARE_MAX, (f"{slvt} of {len(cells)} cells are SLVT, {share:.2f}% (at most {SLVT_SHARE_MAX:.0f}%); "
                                     f"{left_out} left out")


def adder_flops(block):
    prefixes = tuple(f"{adder}.adder." for adder in ADDERS)
    return [inst for inst in block.getInsts()
            if inst.getName().startswith(prefixes) and inst.getMaster().isSequential()
            and not inst.getMaster().getName().startswith("ICG")]


def sink_count(net):
    inputs = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    outputs = sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return inputs + outputs


def check_adder_fanout(block):
    flops = adder_flops(block)
    if not flops:
        return False, "no flip-flops found under lane.adder or node.adder"

    # Count the load pins on every output net of each flop
    fanouts = []
    for inst in flops:
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        fanouts.append((sum(sink_count(net) for net in nets), inst.getName()))
    worst, name = max(fanouts)
    name = name.replace("\\", "")
    over = sum(fanout > ADDER_FANOUT_MAX for fanout, _ in fanouts)
    return over == 0, f"{len(flops)} adder flops, {over} over {ADDER_FANOUT_MAX} sinks, worst {worst} sinks at {name}"


def check_utilization(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    if die.dx() != die.dy() or core.dx() * core.dy() == 0:
        return False, f"die {um(block, die.dx()):.3f} x {um(block, die.dy()):.3f} um is not square or has no core"

    # Count cells and taps, without fillers and decaps
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER" and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    area_um2 = area / units ** 2
    core_um2 = core.dx() * core.dy() / units ** 2
    utilization = 100.0 * area_um2 / core_um2

    # Compare with a side one band period smaller and larger
    period = TRACKS_PER_PERIOD * M6_PITCH
    side = um(block, die.dx())
    periods = side / period
    whole = abs(periods - round(periods)) < 1e-6
    neighbours = {}
    for other in (side - period, side + period):
        width, height = core_of(other)
        neighbours[other] = 100.0 * area_um2 / (width * height)
    nearest = all(abs(utilization - UTILIZATION_TARGET) <= abs(value - UTILIZATION_TARGET) for value in neighbours.values())
    others = ", ".join(f"{value:.2f}% at {other:.2f} um" for other, value in neighbours.items())
    return whole and nearest, (f"{utilization:.2f}% ({area_um2:.1f} um2 of cells and taps over a {core_um2:.2f} um2 core), "
                               f"side {side:.2f} um = {periods:.2f} band periods; {others} "
                               f"(this side must come nearest {UTILIZATION_TARGET:.0f}%)")


# Reserved M6 bands

def band_pattern(period, bottom, height):
    """Bands of a height every period, from bottom within each period, in database units."""
    return {"period": period, "bottom": bottom % period, "height": height}


def bands_between(pattern, low, high):
    """Return the bands that reach into the span from low to high."""
    first = math.floor((low - pattern["bottom"] - pattern["height"]) / pattern["period"])
    last = math.floor((high - pattern["bottom"]) / pattern["period"])
    found = []
    for index in range(first, last + 1):
        band_low = pattern["bottom"] + index * pattern["period"]
        band_high = band_low + pattern["height"]
        if band_low < high and band_high > low:
            found.append((band_low, band_high))
    return found


def on_m6(shape, via):
    if shape.isVia():
        return "M6" in (via.getTopLayer().getName(), via.getBottomLayer().getName())
    return shape.getTechLayer().getName() == "M6"


def m6_shapes(block):
    """Yield the net, kind and box of every wire, via and pin shape on M6."""
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            iterator.begin(wire)
            while iterator.getNextPath(path):
                while iterator.getNextShape(path_shape):
                    shape = path_shape.shape
                    if on_m6(shape, shape.getTechVia() or shape.getVia()):
                        yield net.getName(), "wire", shape

        # Take each supply via at its whole outline, as the wires
        for swire in net.getSWires():
            for box in swire.getWires():
                if on_m6(box, box.getTechVia() or box.getBlockVia()):
                    yield net.getName(), "supply", box

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                    yield bterm.getName(), "pin", box


def shapes_in_bands(block, pattern):
    counted = 0
    inside = []
    for name, kind, shape in m6_shapes(block):
        counted += 1
        if bands_between(pattern, shape.yMin(), shape.yMax()):
            inside.append(f"{kind} of {name} at y {um(block, shape.yMin()):.3f} um")
    return counted, inside


def band_text(block, pattern):
    die = block.getDieArea()
    count = len(bands_between(pattern, die.yMin(), die.yMax()))
    return (f"{count} bands of {um(block, pattern['height']):.2f} um every {um(block, pattern['period']):.2f} um "
            f"across {um(block, die.dy()):.2f} um")


def check_tile_bands(block, plan_path):
    plan = json.loads(Path(plan_path).read_text())
    units = block.getDbUnitsPerMicron()
    pattern = band_pattern(round(plan["band_period_um"] * units), round(plan["band_bottom_in_period_um"] * units),
                           round(plan["band_height_um"] * units))
    counted, inside = shapes_in_bands(block, pattern)
    return not inside, f"{band_text(block, pattern)}; {counted} M6 shapes, {len(inside)} in a band {inside[:3]}"


def check_top_bands(block, tile_lef):
    units = block.getDbUnitsPerMicron()
    width, height, _, tile_gaps, _ = read_tile_lef(tile_lef)
    if len(tile_gaps) < 2:
        return False, f"{tile_lef} leaves fewer than two M6 bands free"

    # Take the tile's bands from its abstract only where the top holds that abstract
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    sizes = {(um(block, inst.getMaster().getWidth()), um(block, inst.getMaster().getHeight())) for inst in tiles}
    if sizes != {(width, height)}:
        raise ValueError(f"the top holds tiles of {sorted(sizes)} um, {tile_lef} is {width} x {height} um")

    # Continue the tile's bands across the die from its lowest band
    gaps = [(round(low * units), round(high * units)) for low, high in tile_gaps]
    pattern = band_pattern(gaps[1][0] - gaps[0][0], gaps[0][0], gaps[0][1] - gaps[0][0])
    counted, inside = shapes_in_bands(block, pattern)

    # Check that every tile leaves each band free over its whole width
    broken = []
    for inst in tiles:
        box = inst.getBBox()
        if inst.getOrient() != "R0":
            broken.append(f"{inst.getName()} in {inst.getOrient()}")
            continue
        for low, high in bands_between(pattern, box.yMin(), box.yMax()):
            low, high = max(low, box.yMin()), min(high, box.yMax())
            if not any(box.yMin() + gap_low <= low and box.yMin() + gap_high >= high for gap_low, gap_high in gaps):
                broken.append(f"{inst.getName()} at y {um(block, low):.3f} um")
    return bool(tiles) and not inside and not broken, (
        f"{band_text(block, pattern)}; {counted} top M6 shapes, {len(inside)} in a band {inside[:3]}; "
        f"{len(tiles)} tiles, {len(broken)} band crossings blocked {broken[:3]}")


# Pins and channels

def pin_edges(block, bterm):
    """Return the die edges that the port's shapes touch."""
    die = block.getDieArea()
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            touched = {
                "north": box.yMax() == die.yMax(),
                "south": box.yMin() == die.yMin(),
                "west": box.xMin() == die.xMin(),
                "east": box.xMax() == die.xMax(),
            }
            edges |= {edge for edge, touches in touched.items() if touches}
    return edges


def check_pin_sides(block, sides):
    misplaced = []
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in ports:
        name = bterm.getName()
        wanted = next((side for side, pattern in sides if re.fullmatch(pattern, name)), None)
        edges = pin_edges(block, bterm)
        if wanted is None:
            misplaced.append(f"{name} has no side")
        elif edges != {wanted}:
            misplaced.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}, not {wanted}")
    counts = {side: 0 for side, _ in sides}
    for bterm in ports:
        for edge in pin_edges(block, bterm):
            counts[edge] = counts.get(edge, 0) + 1
    summary = ", ".join(f"{count} {side}" for side, count in counts.items())
    return bool(ports) and not misplaced, (f"{len(ports)} signal ports ({summary}), {len(misplaced)} misplaced "
                                           f"{misplaced[:4]}; supply ports left out")


def check_channel_widths(block):
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst.getBBox())
    sizes = [len(row) for row in rows.values()]
    if len(rows) != 2 or sizes[0] != sizes[1]:
        return False, f"tiles stand in {len(rows)} rows of {sizes}, not two equal rows"
    south, north = (sorted(rows[y], key=lambda box: box.xMin()) for y in sorted(rows))

    # Measure each column channel in both rows; a straight one has the same edges in both
    widths = []
    jogged = []
    for column in range(len(south) - 1):
        gaps = [row[column + 1].xMin() - row[column].xMax() for row in (south, north)]
        widths.append(um(block, max(gaps)))
        if south[column].xMax() != north[column].xMax() or south[column + 1].xMin() != north[column + 1].xMin():
            jogged.append(f"columns {column}-{column + 1}")

    # Measure the middle channel between the rows
    south_top = [box.yMax() for box in south]
    north_bottom = [box.yMin() for box in north]
    middle = um(block, max(north_bottom) - min(south_top))
    if len(set(south_top)) > 1 or len(set(north_bottom)) > 1:
        jogged.append("middle")
    widest = max(widths + [middle])
    columns = ", ".join(f"{width:.2f}" for width in widths)
    return widest <= CHANNEL_MAX_UM and not jogged, (
        f"column channels {columns} um, middle {middle:.2f} um, at most {CHANNEL_MAX_UM:.0f} um; "
        f"{len(jogged)} not straight {jogged}")


# Static IR drop of both levels

def ir_drops(path, design):
    """Return the static IR drop of each rail, in percent, from a sign-off report."""
    report_json = json.loads(Path(path).read_text())
    if report_json.get("top") != design:
        raise ValueError(f"{path} is the report of {report_json.get('top')}, not {design}")
    drops = {}
    for item in report_json.get("checks", {}).get("ir", {}).get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path} has no static IR drop per rail")
    return drops


def check_ir_split(tile_report, top_report):
    levels = {"tile": ir_drops(tile_report, "vru_tile"), "top": ir_drops(top_report, "vru_top")}
    rails = sorted(set(levels["tile"]) | set(levels["top"]))
    passed = True
    texts = []
    for rail in rails:
        if any(rail not in drops for drops in levels.values()):
            passed = False
            texts.append(f"{rail} missing at a level")
            continue
        tile, top = levels["tile"][rail], levels["top"][rail]
        misses = [f"{level} over {IR_DROP_MAX[level]:.0f}%" for level in levels if levels[level][rail] > IR_DROP_MAX[level]]
        if tile + top > IR_DROP_TOTAL_MAX:
            misses.append(f"sum over {IR_DROP_TOTAL_MAX:.0f}%")
        passed &= not misses
        texts.append(f"{rail} tile {tile:.3f}% + top {top:.3f}% = {tile + top:.3f}%" + (f" ({', '.join(misses)})" if misses else ""))
    limits = f"at most {IR_DROP_MAX['tile']:.0f}% + {IR_DROP_MAX['top']:.0f}% = {IR_DROP_TOTAL_MAX:.0f}%"
    return passed, f"{', '.join(texts)} ({limits})"


# Stage balance at the slow corner

def read_slow_liberty(tech, block, liberty_dir):
    """Read the slow Liberty files of each threshold voltage that the block uses."""
    suffixes = {inst.getMaster().getName().rpartition("_ASAP7_75t_")[2] for inst in logic_cells(block)}
    flavours = sorted(THRESHOLD_VOLTAGES[suffix] for suffix in suffixes if suffix in THRESHOLD_VOLTAGES)
    files = []
    for flavour in flavours:
        files += [path for path in sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")) if "FAKE" not in path]
    if not files:
        raise FileNotFoundError(f"no slow Liberty files in {liberty_dir}")
    for path in files:
        tech.readLiberty(path)
    return flavours


def unloaded_drivers(block):
    count = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and (iterm.getNet() is None or sink_count(iterm.getNet()) == 0):
                count += 1
    return count


def evaluate(design, command):
    """Run a Tcl command and raise its error, which evalTclString returns as the result."""
    status = design.evalTclString(f"catch {{{command}}} layout_result")
    result = design.evalTclString("set layout_result")
    if status != "0":
        raise RuntimeError(f"{command.splitlines()[0]}: {result}")
    return result


def check_stage_balance(design, tech, spef, sdc, liberty_dir):
    block = design.getBlock()
    for path in (spef, sdc):
        if not Path(path).is_file():
            raise FileNotFoundError(path)
    print(f"layout: timing {block.getName()} at the slow corner with {spef}", flush=True)
    flavours = read_slow_liberty(tech, block, liberty_dir)

    # Read the constraints with the clock tree built, then the parasitics
    evaluate(design, "set ::clock_tree_built 1")
    evaluate(design, f"read_sdc {sdc}")
    evaluate(design, "set_propagated_clock [all_clocks]")
    evaluate(design, f"read_spef {spef}")
    annotation = evaluate(design, "sta::with_output_to_variable text { report_parasitic_annotation }; set text")
    counts = [int(count) for count in re.findall(r"Found (\d+) (?:partially )?unannotated drivers", annotation)]
    if len(counts) != 2:
        raise ValueError(f"unread parasitic annotation report {annotation!r}")
    if counts[0] > unloaded_drivers(block) or counts[1]:
        return False, f"{spef} leaves {counts[0]} drivers unannotated and {counts[1]} in part"

    # Find the worst setup arrival at each stage's registers
    evaluate(design, f"source {FLOW / 'scripts' / 'stage_report.tcl'}")
    texts = []
    passed = True
    for adder in ADDERS:
        arrivals = []
        for stage in STAGES:
            if not int(evaluate(design, f"llength [set pins [stage_data_pins {adder} {stage}]]")):
                raise ValueError(f"no registers of {adder} adder stage {stage}")
            evaluate(design, "set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]")
            arrivals.append(float(evaluate(design, "sta::time_sta_ui [$path data_arrival_time]")))
        spread = max(arrivals) - min(arrivals)
        passed &= spread <= STAGE_SPREAD_MAX_PS
        texts.append(f"{adder} {' / '.join(f'{arrival:.1f}' for arrival in arrivals)} ps, spread {spread:.1f}")
    return passed, f"{'; '.join(texts)} (at most {STAGE_SPREAD_MAX_PS:.1f} ps; SS {'+'.join(flavours)} Liberty, 5% OCV)"


# Levels

def read_block(design, database):
    if not Path(database).is_file():
        print(f"layout: no database {database}", flush=True)
        return None
    design.readDb(database)
    return design.getBlock()


def main():
    parser = argparse.ArgumentParser(prog="layout.py")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's NLDM Liberty files")
    levels = parser.add_subparsers(dest="level", required=True)
    tile = levels.add_parser("tile")
    tile.add_argument("database")
    tile.add_argument("spef")
    tile.add_argument("sdc")
    tile.add_argument("tile_plan")
    top = levels.add_parser("top")
    top.add_argument("database")
    top.add_argument("tile_lef")
    top.add_argument("tile_report")
    top.add_argument("top_report")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    print(f"layout: {arguments.level} {arguments.database}", flush=True)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    if arguments.level == "tile":
        database_checks = [
            ("slvt_share", check_slvt_share),
            ("stage_balance", lambda block: check_stage_balance(design, tech, arguments.spef, arguments.sdc, arguments.liberty_dir)),
            ("adder_fanout", check_adder_fanout),
            ("utilization", check_utilization),
            ("m6_bands", lambda block: check_tile_bands(block, arguments.tile_plan)),
            ("pin_sides", lambda block: check_pin_sides(block, TILE_SIDES)),
        ]
    else:
        database_checks = [
            ("slvt_share", check_slvt_share),
            ("channel_widths", check_channel_widths),
            ("m6_bands", lambda block: check_top_bands(block, arguments.tile_lef)),
            ("pin_sides", lambda block: check_pin_sides(block, TOP_SIDES)),
        ]

    block = read_block(design, arguments.database)
    for name, check in database_checks:
        if block is None:
            report(name, False, f"no database {arguments.database}")
        else:
            run(name, check, block)
    if arguments.level == "top":
        run("ir_split", check_ir_split, arguments.tile_report, arguments.top_report)

    print(f"layout: {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
