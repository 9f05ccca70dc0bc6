# Floorplan and scan targets
#
# Run with: openroad -python -exit flow/check_floorplan.py -- LEVEL DATABASE CONFIG
# LEVEL is tile or top. The script prints each check and exits 1 on any miss.

import re
import sys
from pathlib import Path

import odb

# Targets of the specification and of the floorplan
TILE_UTILIZATION_MAX = 58.0
M6_FREE_SHARE_MIN = 1.0 / 3.0
CHANNEL_MAX_UM = 10.0
TILE_ROUTING_LAYER = "M6"
TOP_ROUTING_LAYER = "M7"
TILE_CHAINS = 4
TOP_ROWS = 2

TILE_SIDES = {
    "north": [r"lane_valid", r"lane_data\[\d+\]", r"lane_active", r"lane_last"],
    "south": [r"lane_sum.*", r"node_.*"],
}
TOP_SIDES = {
    "north": [r"elem_.*"],
    "west": [r"cmd_.*", r"res_.*", r"s_axi_.*", r"irq", r"clk", r"reg_clk", r"rst_n", r"reg_rst_n"],
    "south": [r"scan_.*"],
}

failures = []


def report(name, passed, text):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def config_value(config, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", re.M)
    found = pattern.findall(Path(config).read_text())
    return found[-1] if found else None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    distances = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def check_pin_sides(block, sides):
    misplaced = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        wanted = [side for side, patterns in sides.items() if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not wanted:
            continue
        counted += 1
        side = pin_side(block, bterm)
        if side != wanted[0]:
            misplaced.append(f"{name} on {side}")
    report("pin_sides", counted > 0 and not misplaced,
           f"{counted} pins checked, {len(misplaced)} misplaced {misplaced[:5]}")


def check_routing_layer(config, layer):
    value = config_value(config, "MAX_ROUTING_LAYER")
    report("routing_layers", value == layer, f"MAX_ROUTING_LAYER is {value}, the target {layer}")


def m6_bands(block, layer):
    """Merged y spans of M6 obstructions that run across the whole die."""
    die = block.getDieArea()
    spans = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != layer:
            continue
        if box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
            spans.append([box.yMin(), box.yMax()])
    spans.sort()
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def check_m6_bands(block, tech):
    layer = tech.findLayer("M6")
    die = block.getDieArea()
    bands = m6_bands(block, layer)
    blocked = sum(high - low for low, high in bands)
    share = blocked / die.dy() if die.dy() else 0.0
    report("m6_bands", share >= M6_FREE_SHARE_MIN - 0.02,
           f"{len(bands)} full-width bands keep {100 * share:.1f}% of the height free on M6 (target 33.3%)")

    # Find M6 supply and signal shapes inside a band
    inside = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() != layer:
                    continue
                if any(box.yMin() < high and box.yMax() > low for low, high in bands):
                    inside.append(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if shape.getTechLayer() == layer and any(shape.yMin() < high and shape.yMax() > low for low, high in bands):
                inside.append(net.getName())
    report("m6_bands_clear", not inside, f"{len(inside)} M6 shapes in a band {sorted(set(inside))[:5]}")
    return bands


def check_utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    share = 100.0 * area / (core.dx() * core.dy())
    report("utilization", share <= TILE_UTILIZATION_MAX, f"{share:.1f}% of the core (at most {TILE_UTILIZATION_MAX}%)")


def check_square(block):
    die = block.getDieArea()
    report("square", die.dx() == die.dy(), f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um")


def flops_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")]


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def sinks_through_repeaters(net):
    """Input pins that the net reaches through buffers and inverters, repeaters left out."""
    found = []
    waiting = [net]
    seen = set()
    while waiting:
        current = waiting.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                waiting += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
            else:
                found.append(iterm)
    return found, seen


def check_scan(block, chains):
    flops = flops_of(block)
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(("SDF", "DLL"))]
    report("scan_flops", bool(flops) and not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    enable = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getName() for iterm in sinks_through_repeaters(enable.getNet() if enable else None)[0]
               if iterm.getMTerm().getName() == "SE"}
    unconnected = [inst.getName() for inst in flops if inst.findITerm("SE") is not None and inst.getName() not in enabled]
    report("scan_enable", not unconnected, f"{len(unconnected)} scan enables not on scan_en {unconnected[:3]}")

    # Follow each chain from its scan input to its scan output
    reached = set()
    lengths = []
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port else None
        length = 0
        closed = False
        for _ in range(len(flops) + 2):
            if net is None:
                break
            sinks, nets = sinks_through_repeaters(net)
            if end is not None and end.getNet() is not None and end.getNet().getName() in nets:
                closed = True
                break
            following = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SI"
                         or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName().startswith("DLL"))]
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in reached:
                break
            reached.add(inst.getName())
            length += 1
            output = inst.findITerm("QN") or inst.findITerm("Q")
            net = output.getNet() if output else None
        lengths.append(length if closed else -1)
    open_chains = [index for index, length in enumerate(lengths) if length < 0]
    scan_flops = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")}
    missing = len(scan_flops - reached)
    report("scan_chains", not open_chains and missing == 0,
           f"{chains} chains of {lengths} flops, {len(open_chains)} open, {missing} scan flops on no chain")


def check_tiles(block, tech):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "vru_tile"]
    orientations = sorted({inst.getOrient() for inst in tiles})
    report("tile_orientation", bool(tiles) and orientations == ["R0"], f"{len(tiles)} tiles, orientations {orientations}")

    rows = {}
    for inst in tiles:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    sizes = sorted(len(row) for row in rows.values())
    report("tile_rows", len(rows) == TOP_ROWS and len(set(sizes)) == 1, f"{len(rows)} rows of {sizes} tiles")

    # Measure the channels between neighbours in a row and between the rows
    widest = 0.0
    for row in rows.values():
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            widest = max(widest, microns(block, right.getBBox().xMin() - left.getBBox().xMax()))
    ordered = sorted(rows)
    for lower, upper in zip(ordered, ordered[1:]):
        widest = max(widest, microns(block, upper - rows[lower][0].getBBox().yMax()))
    report("channels", bool(tiles) and widest <= CHANNEL_MAX_UM, f"widest channel {widest:.2f} um (at most {CHANNEL_MAX_UM} um)")

    # Line the tile rows up with the top's own M6 bands
    bands = m6_bands(block, tech.findLayer("M6"))
    if len(bands) > 1 and len(rows) > 1:
        period = bands[1][0] - bands[0][0]
        pitch = ordered[1] - ordered[0]
        report("row_pitch", period > 0 and pitch % period == 0,
               f"row pitch {microns(block, pitch):.3f} um, band period {microns(block, period):.3f} um")
    else:
        report("row_pitch", False, "fewer than two M6 bands or tile rows")


def main():
    arguments = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    level, database, config = arguments
    print(f"check_floorplan: {level} {database}", flush=True)
    if not Path(database).is_file() or not Path(config).is_file():
        report("inputs", False, f"missing {database} or {config}")
        sys.exit(1)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()

    if level == "tile":
        check_square(block)
        check_utilization(block)
        check_pin_sides(block, TILE_SIDES)
        check_m6_bands(block, tech)
        check_routing_layer(config, TILE_ROUTING_LAYER)
        check_scan(block, TILE_CHAINS)
    elif level == "top":
        check_tiles(block, tech)
        check_pin_sides(block, TOP_SIDES)
        check_m6_bands(block, tech)
        check_routing_layer(config, TOP_ROUTING_LAYER)
    else:
        report("level", False, f"unknown level {level}")

    print(f"check_floorplan: {len(failures)} failed", flush=True)
    sys.exit(1 if failures else 0)


main()
