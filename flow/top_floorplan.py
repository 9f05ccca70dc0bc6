#!/usr/bin/env python3
"""Control top floorplan."""

import argparse
import json
import math
import re
from pathlib import Path

COLUMNS = 8

# Placement and routing grid of the kit, in um
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012
M7_PITCH, M7_OFFSET = 0.064, 0.016

# Tile origins stay on the sites and on the M5 tracks of the tile pins
TILE_GRID_X = 0.432

# Channel between tile columns, at least this wide and widened to the grid.
# It holds a tap column, the M5 and M9 straps that feed its rows, and the
# repeaters of the scan links and broadcast nets, with about 3 um to spare
# against the specification's 10 um.
CHANNEL_MINIMUM = 6.9

# Strip heights, rounded up to whole M6 strap pitches so that every tile row
# starts where the tile's bands and straps start. The south strip carries the
# east-west tree routes and the hop registers, the north strip the element
# registers under their pins.
NORTH_STRIP = 5.76
SOUTH_STRIP = 17.28
MIDDLE_MINIMUM = 4.0
MIDDLE_MAXIMUM = 10.0

# Core inset from the die edge: four rows, twenty sites
CORE_MARGIN = 1.080

# West region: sequencer, AXI registers, queues and result FIFO at this
# utilization of their synthesized area, with the port buffers beside them
WEST_UTILIZATION = 0.40
SPINE_PREFIX = "u_spine."

# Top power grid: M5 and M6 straps as in the tile, and M9 pairs narrow
# enough to stand in a channel between the tiles' halos
M5_STRAP = {"width": 0.12, "spacing": 0.072}
M5_STRAPS_PER_COLUMN = 12
M9_STRAP = {"width": 1.6, "spacing": 0.8}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def read_tile_lef(path):
    """Return the tile's size, pins, M6 bands and M6 supply straps."""
    text = Path(path).read_text()
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    body = macro.group(2)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())

    pins = {}
    supplies = {}
    for name, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
        layer = re.search(r"LAYER (\S+)", pin_body).group(1)
        rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin_body)]
        if "USE POWER" in pin_body or "USE GROUND" in pin_body:
            supplies[name] = sorted(rects, key=lambda rect: rect[1])
            continue
        x1, y1, x2, y2 = rects[0]
        pins[name] = {"layer": layer, "x": round((x1 + x2) / 2, 4), "y": round((y1 + y2) / 2, 4)}

    # The bands are the gaps between the M6 obstruction rows
    obstructions = re.search(r"\n\s*OBS\s*\n(.*?)\n\s*END\s*\n", body, re.S).group(1)
    m6 = re.search(r"LAYER M6 ;\n(.*?)(?:\n\s*LAYER|\Z)", obstructions, re.S).group(1)
    rows = sorted((tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", m6)),
                  key=lambda rect: rect[1])
    bands = [(round(low[3], 4), round(high[1], 4)) for low, high in zip(rows, rows[1:]) if high[1] > low[3]]
    if rows and rows[-1][3] < height:
        bands.append((round(rows[-1][3], 4), height))
    return width, height, pins, bands, supplies


def read_cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def west_area(netlist_path, areas):
    """Return the area of the cells that belong in the west region.

    Synthesis keeps the names of registers and clock gates only. Every
    spine register drives its tile pin through one inverter (DFFHQN has
    only QN), so the west region gets the rest of the area.
    """
    total = 0.0
    spine = 0.0
    spine_registers = 0
    for master, name in re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(", Path(netlist_path).read_text(), re.M):
        total += areas[master]
        if name.startswith(SPINE_PREFIX):
            spine += areas[master]
            spine_registers += master.startswith("DFF")
    return total - spine - spine_registers * areas["INVx1_ASAP7_75t_L"]


def port_bits(netlist_path):
    """Return the top's ports by direction, each bus bit by bit."""
    text = Path(netlist_path).read_text()
    module = re.search(r"module vru_top\s*\((.*?)\);(.*?)endmodule", text, re.S).group(2)
    ports = {"input": [], "output": []}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[direction] += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports[direction].append(name)
    return ports


def plan_top(tile_width, tile_height, tile_pins, tile_bands, supplies, west_cells_area, ports):
    period = round(tile_bands[1][0] - tile_bands[0][0], 4)
    band_height = round(tile_bands[0][1] - tile_bands[0][0], 4)
    band_bottom = tile_bands[0][0] % period

    # M6 straps as in the tile: same width, spacing, pitch and place in a
    # band period, so that they stay clear of the bands
    vdd = supplies["VDD"]
    vss = supplies["VSS"][0]
    m6_pitch = round(vdd[1][1] - vdd[0][1], 4)
    m6_strap = {
        "width": round(vdd[0][3] - vdd[0][1], 4),
        "spacing": round(vss[1] - vdd[0][3], 4),
        "pitch": m6_pitch,
        "vdd_bottom": round(vdd[0][1] % m6_pitch, 4),
    }
    m6_pair = 2 * m6_strap["width"] + m6_strap["spacing"]

    # Rows: the row pitch is a whole number of M6 strap pitches, themselves
    # whole band periods, so that the bands and the straps of both rows and
    # of the top line up
    if abs(m6_pitch / period - round(m6_pitch / period)) > 1e-6:
        raise SystemExit(f"The tile's M6 strap pitch {m6_pitch} um is not a whole number of band periods")
    row_pitch = round(snap_up(tile_height + MIDDLE_MINIMUM, m6_pitch), 4)
    middle = round(row_pitch - tile_height, 4)
    if middle > MIDDLE_MAXIMUM:
        raise SystemExit(f"The middle channel would be {middle} um, over {MIDDLE_MAXIMUM} um")
    south_y = round(snap_up(SOUTH_STRIP, m6_pitch), 4)
    north_y = round(south_y + row_pitch, 4)
    die_height = round(north_y + tile_height + snap_up(NORTH_STRIP, m6_pitch), 4)

    # West region from its cells' area over the core height
    core_height = round(snap_down(die_height - 2 * CORE_MARGIN, ROW_HEIGHT), 4)
    west_width = round(snap_up(CORE_MARGIN + west_cells_area / WEST_UTILIZATION / core_height, TILE_GRID_X), 4)
    column_pitch = round(snap_up(tile_width + CHANNEL_MINIMUM, TILE_GRID_X), 4)
    channel = round(column_pitch - tile_width, 4)
    die_width = round(west_width + COLUMNS * column_pitch, 4)
    core_width = round(snap_down(die_width - 2 * CORE_MARGIN, SITE_WIDTH), 4)

    # Tiles: column c holds tile 14 - 2c north and tile 15 - 2c south
    tiles = {}
    for column in range(COLUMNS):
        x = round(west_width + column * column_pitch, 4)
        tiles[14 - 2 * column] = {"column": column, "row": "north", "x": x, "y": north_y}
        tiles[15 - 2 * column] = {"column": column, "row": "south", "x": x, "y": south_y}

    # Bands and M6 straps over the whole die, in phase with the tile's
    bands = []
    start = band_bottom - period * math.ceil(band_bottom / period)
    y = start
    while y < die_height:
        low, high = max(0.0, y), min(die_height, y + band_height)
        if high > low:
            bands.append([round(low, 4), round(high, 4)])
        y += period
    # M5 and M9 pairs stand in the middle of every channel, which the tiles
    # leave without rails of their own. M9 also crosses the middle of every tile.
    channel_centre = west_width + tile_width + channel / 2
    m5_pair = 2 * M5_STRAP["width"] + M5_STRAP["spacing"]
    m5_strap = dict(M5_STRAP, pitch=round(column_pitch / M5_STRAPS_PER_COLUMN, 4),
                    vdd_left=round(channel_centre - m5_pair / 2, 4))
    m9_pair = 2 * M9_STRAP["width"] + M9_STRAP["spacing"]
    m9_strap = dict(M9_STRAP, pitch=round(column_pitch / 2, 4), vdd_left=round(channel_centre - m9_pair / 2, 4))

    pins = place_pins(tiles, tile_pins, ports, die_height, west_width, column_pitch, channel, core_height)

    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 4), round(CORE_MARGIN + core_height, 4)],
        "tile_size": [tile_width, tile_height],
        "tiles": tiles,
        "channel_um": channel,
        "middle_channel_um": middle,
        "column_pitch_um": column_pitch,
        "row_pitch_um": row_pitch,
        "north_strip": [west_width, round(north_y + tile_height, 4), die_width, die_height],
        "middle_channel": [west_width, round(south_y + tile_height, 4), die_width, north_y],
        "south_strip": [west_width, 0.0, die_width, south_y],
        "west_region": [0.0, 0.0, west_width, die_height],
        "west_cell_area_um2": round(west_cells_area, 1),
        "band_period_um": period,
        "band_height_um": band_height,
        "bands_um": bands,
        "m5_strap": m5_strap,
        "m6_strap": m6_strap,
        "m9_strap": m9_strap,
        "pins": pins,
    }


def bus(ports, name):
    return [port for port in ports if port == name or port.startswith(name + "[")]


def spread(names, low, high, offset, pitch):
    """Return positions spread evenly over a span, on a layer's tracks."""
    step = (high - low) / len(names)
    return [on_track(low + (index + 0.5) * step, offset, pitch) for index in range(len(names))]


def place_pins(tiles, tile_pins, ports, die_height, west_width, column_pitch, channel, core_height):
    pins = {}
    inputs = ports["input"]
    outputs = ports["output"]

    # North edge: each lane's elements above its tile's lane pins. The north
    # row's lanes come down on M5, and the south row's on M7, which crosses
    # the north tile to the middle channel, half a pin step to the east.
    lane_step = tile_pins["lane_data[1]"]["x"] - tile_pins["lane_data[0]"]["x"]
    for lane, tile in tiles.items():
        if tile["row"] == "north":
            layer, shift, offset, pitch = "M5", 0.0, M5_OFFSET, M5_PITCH
        else:
            layer, shift, offset, pitch = "M7", lane_step / 2, M7_OFFSET, M7_PITCH
        for bit in range(64):
            x = on_track(tile["x"] + tile_pins[f"lane_data[{bit}]"]["x"] + shift, offset, pitch)
            pins[f"elem_data[{64 * lane + bit}]"] = [layer, x, die_height, "north"]
        x = on_track(tile["x"] + tile_pins["lane_active"]["x"] + shift, offset, pitch)
        pins[f"elem_mask[{lane}]"] = [layer, x, die_height, "north"]

    # North edge: the beat handshake above the west region, beside the
    # sequencer that takes it. The registered beat valid is broadcast from
    # the centre of the tiles instead (see top_spine.tcl).
    pins["elem_valid"] = ["M5", on_track(west_width / 2 - 4 * M5_PITCH, M5_OFFSET, M5_PITCH), die_height, "north"]
    pins["elem_ready"] = ["M5", on_track(west_width / 2 + 4 * M5_PITCH, M5_OFFSET, M5_PITCH), die_height, "north"]

    # West edge, from north to south: AXI4-Lite, clocks and resets, commands, results
    axi = [name for name in inputs + outputs if name.startswith("s_axi_")] + ["irq", "reg_rst_n"]
    clocks = ["reg_clk", "clk", "rst_n"]
    commands = bus(inputs, "cmd_valid") + bus(outputs, "cmd_ready") + bus(inputs, "cmd_length") + \
        bus(inputs, "cmd_tag") + bus(inputs, "cmd_scalar")
    results = bus(outputs, "res_valid") + bus(inputs, "res_ready") + bus(outputs, "res_tag") + \
        bus(outputs, "res_flags") + bus(outputs, "res_value")
    west = axi + clocks + commands + results
    positions = spread(west, CORE_MARGIN, CORE_MARGIN + core_height, M4_OFFSET, M4_PITCH)
    for name, y in zip(west, reversed(positions)):
        pins[name] = ["M4", 0.0, y, "west"]

    # South edge: the core chains' inputs at the west end of the tile rows,
    # where each chain enters its row's first tile, their outputs below the
    # west region, where each chain ends, the register clock chain beside
    # them, and the scan enable at the centre
    centre = west_width + COLUMNS / 2 * column_pitch - channel / 2
    for chain in range(8):
        x = west_width - channel / 2 + (chain - 4) * 4 * M5_PITCH
        pins[f"scan_in[{chain}]"] = ["M5", on_track(x, M5_OFFSET, M5_PITCH), 0.0, "south"]
        x = west_width / 2 + (chain - 2) * 4 * M5_PITCH
        pins[f"scan_out[{chain}]"] = ["M5", on_track(x, M5_OFFSET, M5_PITCH), 0.0, "south"]
    pins["scan_in[8]"] = ["M5", on_track(west_width / 2 - 16 * M5_PITCH, M5_OFFSET, M5_PITCH), 0.0, "south"]
    pins["scan_out[8]"] = ["M5", on_track(west_width / 2 - 12 * M5_PITCH, M5_OFFSET, M5_PITCH), 0.0, "south"]
    pins["scan_en"] = ["M5", on_track(centre, M5_OFFSET, M5_PITCH), 0.0, "south"]

    missing = [name for name in inputs + outputs if name not in pins]
    if missing:
        raise SystemExit(f"No place for the ports {' '.join(missing[:8])}")
    return pins


def write_make(plan, path):
    die = " ".join(f"{value:.3f}" for value in plan["die"])
    core = " ".join(f"{value:.3f}" for value in plan["core"])
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(plan, path):
    lines = [
        f"set top_die {tcl_list(plan['die'])}",
        f"set top_core {tcl_list(plan['core'])}",
        f"set channel_width {plan['channel_um']}",
        f"set north_strip {tcl_list(plan['north_strip'])}",
        f"set middle_channel {tcl_list(plan['middle_channel'])}",
        f"set south_strip {tcl_list(plan['south_strip'])}",
        f"set west_region {tcl_list(plan['west_region'])}",
        f"set band_period {plan['band_period_um']}",
        f"set bands {tcl_list(tcl_list(band) for band in plan['bands_um'])}",
    ]
    for layer in ("m5", "m6", "m9"):
        strap = plan[f"{layer}_strap"]
        lines.append(f"array set {layer}_strap {tcl_list(f'{key} {value}' for key, value in strap.items())}")
    lines.append("set tile_origins {")
    for lane, tile in sorted(plan["tiles"].items()):
        lines.append(f"  u_tile_{lane} {{{tile['x']} {tile['y']} {tile['row']} {tile['column']}}}")
    lines.append("}")
    lines.append("set pin_places {")
    for name, (layer, x, y, edge) in plan["pins"].items():
        lines.append(f"  {{{name}}} {{{layer} {x} {y} {edge}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of the lane tile")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--kit-lefs", required=True, nargs="+", help="technology and cell LEFs of the kit")
    parser.add_argument("--out", required=True, help="folder for top_plan.mk, .tcl and .json")
    arguments = parser.parse_args()

    print(f"Reading {arguments.lef}")
    tile_width, tile_height, tile_pins, tile_bands, supplies = read_tile_lef(arguments.lef)
    print(f"Tile {tile_width} x {tile_height} um, {len(tile_pins)} pins, {len(tile_bands)} M6 bands")

    print(f"Reading {arguments.netlist}")
    areas = read_cell_areas(arguments.kit_lefs)
    west_cells_area = west_area(arguments.netlist, areas)
    ports = port_bits(arguments.netlist)
    plan = plan_top(tile_width, tile_height, tile_pins, tile_bands, supplies, west_cells_area, ports)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "top_plan.mk")
    write_tcl(plan, out / "top_plan.tcl")
    (out / "top_plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    die = plan["die"]
    print(f"Die {die[2]} x {die[3]} um, west region {plan['west_region'][2]} um wide "
          f"for {plan['west_cell_area_um2']} um2 of cells")
    print(f"Channels {plan['channel_um']} um between columns, middle channel {plan['middle_channel_um']} um, "
          f"rows {plan['row_pitch_um']} um apart ({plan['row_pitch_um'] / plan['band_period_um']:.0f} band periods)")
    print(f"M6 bands: {len(plan['bands_um'])} of {plan['band_height_um']} um every {plan['band_period_um']} um")
    print(f"Wrote {out}/top_plan.mk, top_plan.tcl and top_plan.json")


if __name__ == "__main__":
    main()
