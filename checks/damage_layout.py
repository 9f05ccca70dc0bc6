# Damaged inputs for the layout checks

import json
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout import ADDER_FANOUT_MAX, adder_flops, logic_cells, read_tile_lef

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef")


def read(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    return db, db.getChip().getBlock()


def write(db, path, text):
    odb.write_db(db, str(path))
    print(f"damage_layout: {path.name}: {text}", flush=True)


def twin(db, master, flavour):
    """Return the same cell at another threshold voltage (L, SL or R), reading its LEF where needed."""
    name = re.sub(r"_ASAP7_75t_\w+$", f"_ASAP7_75t_{flavour}", master.getName())
    if db.findMaster(name) is None and not any(lib.getName().endswith(f"_{flavour}_1x_220121a") for lib in db.getLibs()):
        odb.read_lef(db, KIT_LEF.format(flavour))
    return db.findMaster(name)


def swap(db, insts, flavour):
    swapped = 0
    for inst in insts:
        other = twin(db, inst.getMaster(), flavour)
        if other is not None and other != inst.getMaster() and inst.swapMaster(other):
            swapped += 1
    return swapped


def move_pin(block, name, edge):
    """Move a port's shape to a die edge, keeping its size."""
    die = block.getDieArea()
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins():
        for box in list(pin.getBoxes()):
            layer = box.getTechLayer()
            width, height = box.getDX(), box.getDY()
            odb.dbBox_destroy(box)
            if edge == "south":
                left, bottom = die.xMin() + die.dx() // 3, die.yMin()
            else:
                left, bottom = die.xMax() - width, die.yMin() + die.dy() // 3
            odb.dbBox_create(pin, layer, left, bottom, left + width, bottom + height)


def draw_m6_wire(block, left, right, y):
    """Draw an M6 wire of a new net from left to right at height y."""
    m6 = block.getDataBase().getTech().findLayer("M6")
    net = odb.dbNet_create(block, "band_intruder")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(left, y)
    encoder.addPoint(right, y)
    encoder.end()


def fan_in_cone(ends):
    """Return the combinational cells that drive the given input pins, back to the registers."""
    found = {}
    waiting = list(ends)
    while waiting:
        net = waiting.pop().getNet()
        if net is None:
            continue
        for driver in net.getITerms():
            inst = driver.getInst()
            if not driver.isOutputSignal() or inst.getMaster().isSequential() or inst.getName() in found:
                continue
            found[inst.getName()] = inst
            waiting += [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return list(found.values())


# Tile

def damage_tile(database, plan_path, out):
    plan = json.loads(Path(plan_path).read_text())

    # Swap every second cell to SLVT
    db, block = read(database)
    cells = logic_cells(block)
    swapped = swap(db, cells[::2], "SL")
    write(db, out / "tile_slvt_share.odb", f"swapped {swapped} of {len(cells)} cells to SLVT")

    # Slow the lane adder's normalization stage with RVT cells
    db, block = read(database)
    registers = [inst for inst in block.getInsts() if inst.getName().startswith("lane.adder.stage3_") and inst.getMaster().isSequential()]
    cone = fan_in_cone([inst.findITerm("D") for inst in registers if inst.findITerm("D") is not None])
    swapped = swap(db, cone, "R")
    write(db, out / "tile_stage_balance.odb", f"swapped {swapped} cells in front of {len(registers)} lane adder stage 3 registers to RVT")

    # Load one adder flop with extra inverters
    db, block = read(database)
    flop = adder_flops(block)[0]
    net = next(iterm.getNet() for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None)
    inverter = block.getDataBase().findMaster("INVx1_ASAP7_75t_L")
    location = flop.getLocation()
    for index in range(ADDER_FANOUT_MAX + 1):
        load = odb.dbInst_create(block, inverter, f"extra_load_{index}")
        load.setLocation(*location)
        load.setPlacementStatus("PLACED")
        load.findITerm("A").connect(net)
    write(db, out / "tile_adder_fanout.odb", f"added {ADDER_FANOUT_MAX + 1} loads to {net.getName()}")

    # Add unconnected flops worth a tenth of the core
    db, block = read(database)
    core = block.getCoreArea()
    master = adder_flops(block)[0].getMaster()
    count = -(-core.dx() * core.dy() // (10 * master.getWidth() * master.getHeight()))
    for index in range(count):
        extra = odb.dbInst_create(block, master, f"extra_cell_{index}")
        extra.setLocation(core.xMin(), core.yMin())
        extra.setPlacementStatus("PLACED")
    write(db, out / "tile_utilization.odb", f"added {count} unconnected {master.getName()} cells")

    # Draw an M6 wire along the middle of a band
    db, block = read(database)
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    low, high = plan["bands_um"][len(plan["bands_um"]) // 2]
    y = round((low + high) / 2 * units)
    draw_m6_wire(block, core.xMin(), core.xMin() + 10 * units, y)
    write(db, out / "tile_m6_bands.odb", f"drew an M6 wire in the band at {low} um")

    # Move a north port to the south edge
    db, block = read(database)
    move_pin(block, "lane_last", "south")
    write(db, out / "tile_pin_sides.odb", "moved lane_last to the south edge")


# Top

def tiles_by_row(block):
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    return [sorted(rows[y], key=lambda inst: inst.getBBox().xMin()) for y in sorted(rows)]


def move_tile(tile, dx, dy):
    """Move a tile, which odb refuses while the tile is fixed."""
    status = tile.getPlacementStatus()
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x + dx, y + dy)
    tile.setPlacementStatus(status)


def damage_top(database, tile_lef, tile_report, out):
    _, _, _, tile_gaps, _ = read_tile_lef(tile_lef)

    # Swap every second top cell to SLVT
    db, block = read(database)
    cells = logic_cells(block)
    swapped = swap(db, cells[::2], "SL")
    write(db, out / "top_slvt_share.odb", f"swapped {swapped} of {len(cells)} top cells to SLVT")

    # Move a north tile 5 um east
    db, block = read(database)
    units = block.getDbUnitsPerMicron()
    tile = tiles_by_row(block)[-1][3]
    move_tile(tile, 5 * units, 0)
    write(db, out / "top_channel_widths.odb", f"moved {tile.getName()} 5 um east")

    # Draw an M6 wire across the channel east of a south tile, in one of its bands
    db, block = read(database)
    west, east = tiles_by_row(block)[0][2:4]
    low, high = tile_gaps[len(tile_gaps) // 2]
    y = west.getBBox().yMin() + round((low + high) / 2 * units)
    draw_m6_wire(block, west.getBBox().xMax(), east.getBBox().xMin(), y)
    write(db, out / "top_m6_bands.odb", f"drew an M6 wire between {west.getName()} and {east.getName()}")

    # Move a north tile up by half a band period, off the bands
    db, block = read(database)
    tile = tiles_by_row(block)[-1][0]
    shift = round((tile_gaps[1][0] - tile_gaps[0][0]) / 2 * units)
    move_tile(tile, 0, shift)
    write(db, out / "top_m6_bands_tile.odb", f"moved {tile.getName()} {shift / units} um north")

    # Move a west port to the east edge
    db, block = read(database)
    move_pin(block, "irq", "east")
    write(db, out / "top_pin_sides.odb", "moved irq to the east edge")

    # Raise the tile's VDD drop over its share
    report = json.loads(Path(tile_report).read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"^\s*[\d.]+ %", "1.5 %", item["text"])
    path = out / "tile_report_ir_split.json"
    path.write_text(json.dumps(report, indent=1) + "\n")
    print(f"damage_layout: {path.name}: raised the tile's VDD drop to 1.5%", flush=True)


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:]
    level = arguments[0] if arguments else None
    if level == "tile" and len(arguments) == 4:
        database, tile_plan, out = arguments[1:]
        Path(out).mkdir(parents=True, exist_ok=True)
        damage_tile(database, tile_plan, Path(out))
    elif level == "top" and len(arguments) == 5:
        database, tile_lef, tile_report, out = arguments[1:]
        Path(out).mkdir(parents=True, exist_ok=True)
        damage_top(database, tile_lef, tile_report, Path(out))
    else:
        sys.exit("usage: damage_layout.py -- tile DATABASE TILE_PLAN OUT | top DATABASE TILE_LEF TILE_REPORT OUT")


main()
