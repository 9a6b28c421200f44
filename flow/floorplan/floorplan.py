import math
import os
import re
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
SETTINGS = os.path.join(HERE, "settings.toml")

DATA_MACRO = "fakeram_256x64"
WEIGHT_MACRO = "fakeram_256x128"
TABLE_MACRO = "fakeram7_256x32"
MACRO_COUNTS = {DATA_MACRO: 12, WEIGHT_MACRO: 2, TABLE_MACRO: 2}


def load_settings(path=SETTINGS):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def macro_size(name):
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", name + ".lef")
    with open(lef) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(found.group(1)), float(found.group(2))


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def m6_reservation(settings):
    return {"offset": settings["m6_offset_um"], "pitch": settings["m6_pitch_um"], "every": settings["m6_reserved_every"]}


# TILE

def tile_plan(settings):
    grid = settings["grid_um"]
    tile = settings["tile"]

    # OUTLINE FROM THE PREDICTED FINAL CELL AREA
    macro_area = sum(count * macro_size(name)[0] * macro_size(name)[1] for name, count in MACRO_COUNTS.items())
    hold_area = tile["sram_inputs"] * tile["hold_buffers_per_input"] * tile["hold_buffer_area_um2"]
    final_cells = tile["synth_cell_area_um2"] * tile["growth"] + hold_area
    core_area = (macro_area + final_cells) / tile["utilization"]

    data_w, data_h = macro_size(DATA_MACRO)
    weight_w, weight_h = macro_size(WEIGHT_MACRO)
    table_w, table_h = macro_size(TABLE_MACRO)

    # Height is set by the macro columns, width by the area. A column holds six data macros
    # (or two weight and two table macros of the same height) with a gap between neighbours,
    # since a macro's lowest read-data pin sits 48 nm above its edge and the router cannot
    # keep M4 spacing from the obstruction of a macro that abuts it there. The core is cut to
    # whole rows, and the rows must cover the columns.
    gap = tile["macro_gap_um"]
    column = 6 * data_h + 5 * gap
    if 2 * weight_h + 2 * table_h + 3 * gap > column + 1e-6:
        raise SystemExit("floorplan: the weight and table column is taller than the data columns")
    rows = math.ceil((column + 0.096) / settings["row_um"])
    height = up(rows * settings["row_um"], grid)
    width = up(core_area / height, grid)

    # COLUMNS, WEST TO EAST, FOR THE R0 COPY
    # Width beyond the minimum channel and strip is shared between them.
    spare = width - 3 * data_w - tile["engine_channel_um"] - tile["port_strip_um"]
    if spare < 0:
        raise SystemExit(f"floorplan: tile width {width} um leaves no room for the channel and the strip")
    channel = tile["engine_channel_um"] + spare / 2
    west_x = 0.0
    east_x = down(west_x + data_w + channel, 0.432)
    third_x = round(east_x + data_w, 3)
    strip_x = round(third_x + weight_w, 3)
    bottom = 0.048

    # DATA MACROS
    # The three buffers of one bank sit together, so the buffer select stays next to the
    # macros and only four bank outputs cross to the engine input register.
    slots = {}
    for bank in range(4):
        column_x, orient = (west_x, "MY") if bank < 2 else (east_x, "R0")
        for buffer in range(3):
            row = (bank % 2) * 3 + buffer
            slots[f"data/{buffer}/{bank}"] = (column_x, round(bottom + row * (data_h + gap), 3), orient)

    # WEIGHTS AND TABLES
    # Tables sit between the weight banks, against the back of the east data column, so their
    # pins face a pocket that opens onto the port strip.
    y = bottom
    for key, h in (("weight/0", weight_h), ("table/0", table_h), ("table/1", table_h), ("weight/1", weight_h)):
        slots[key] = (third_x, round(y, 3), "MY")
        y += h + gap

    # SOFT BLOCKAGES
    # Global placement leaves 2 um in front of every macro pin face and the table pocket free.
    # They start beyond the end caps that stand at the halo's edge.
    halo = tile["halo_um"] + 0.216
    soft = [
        (west_x + data_w + halo, bottom, west_x + data_w + halo + 2.16, bottom + column),
        (east_x - halo - 2.16, bottom, east_x - halo, bottom + column),
        (third_x + table_w + halo, bottom + weight_h + gap, strip_x + 2.16, bottom + weight_h + 2 * table_h + 2 * gap),
    ]

    return {
        "width": width,
        "height": height,
        "macro_area": round(macro_area, 1),
        "hold_area": round(hold_area, 1),
        "final_cells": round(final_cells, 1),
        "core_area": round(core_area, 1),
        "channel": round(east_x - west_x - data_w, 3),
        "strip": round(width - strip_x, 3),
        "slots": slots,
        "halo": tile["halo_um"],
        "soft": [tuple(round(v, 3) for v in rect) for rect in soft],
        "pin_edge": "east",
        "pin_layer": tile["pin_layer"],
        "pin_pitch": tile["pin_pitch_um"],
        "pin_order": tile["pin_order"],
        "m6": m6_reservation(settings),
    }


# TOP

def top_plan(settings):
    grid = settings["grid_um"]
    top = settings["top"]
    tile = tile_plan(settings)
    tile_w, tile_h = tile["width"], tile["height"]

    spine = up(top["spine_um"], grid)
    channel = down(top["channel_um"], grid)
    end = up(top["end_um"], grid)
    # The core is cut to whole sites, so the die is one grid step wider than the tiles and spine.
    width = round(2 * tile_w + spine + grid, 3)
    height = round(2 * end + 4 * tile_h + 3 * channel, 3)

    # TILES
    # Tile 2p is the west tile of pair p and placed R0, tile 2p+1 the east one, placed MY.
    tiles = {}
    for index in range(8):
        pair = index // 2
        y = round(height - end - (pair + 1) * tile_h - pair * channel, 3)
        x = 0.0 if index % 2 == 0 else round(tile_w + spine, 3)
        tiles[index] = (x, y, "R0" if index % 2 == 0 else "MY")

    # CHANNEL MOUTHS ON THE WEST EDGE, NORTH TO SOUTH
    mouths = []
    for pair in range(3):
        upper = tiles[2 * pair][1]
        lower = round(upper - channel, 3)
        mouths.append((lower, upper))

    # WEST-EDGE OPENINGS, NORTH TO SOUTH
    # The end strips and the channel mouths, where a west pin reaches the spine without crossing
    # a tile. Each takes its share of the spine's scan chains, so that every chain sits near its
    # pins.
    openings = [(round(height - end, 3), height)] + mouths + [(0.0, end)]
    if len(top["scan_openings"]) != len(openings) or sum(top["scan_openings"]) != top["scan_chains"]:
        raise SystemExit("floorplan: scan_openings must give every spine chain one of the five openings")
    scan_opening = [index for index, count in enumerate(top["scan_openings"]) for _ in range(count)]

    # VERTICAL SUPPLY STRAPS
    # VDD and VSS straps alternate at one step, with a VDD strap on the spine's axis, so that
    # the mirror image of every strap about the axis is a strap of the same rail. A mirrored pair
    # of tiles then meets the straps at the same places in its own coordinates. On M7, which
    # lands on the tiles' M6 supply pins, the step is a whole number of grid steps and divides
    # the distance between the middles of a mirrored pair an odd number of times, so that every
    # pin's middle lies halfway between a VDD and a VSS strap.
    axis = round(tile_w + spine / 2, 3)
    span = round(tile_w + spine, 3)
    supply = {}
    for layer in ("m7", "m9"):
        strap = top[f"{layer}_strap_um"]
        half_pitch = top[f"{layer}_rail_pitch_um"] / 2
        if layer == "m7":
            grid_steps = round(span / grid)
            counts = [n for n in range(1, grid_steps + 1, 2) if grid_steps % n == 0 and span / n <= half_pitch + 1e-9]
            if not counts:
                raise SystemExit("floorplan: no M7 step divides the tile middles' distance an odd number of times")
            step = round(span / counts[0], 3)
        else:
            step = half_pitch
        first = math.floor((axis - strap / 2) / step + 1e-9)
        if axis + (first + 1) * step + strap / 2 <= width + 1e-9:
            raise SystemExit(f"floorplan: the {layer.upper()} strap east of the mirror of the westmost one fits in the die")
        supply[layer] = {
            "width": strap,
            "step": step,
            "first": round(axis - first * step, 3),
            "first_rail": "POWER" if first % 2 == 0 else "GROUND",
        }

    # Channels west and east of the spine hold only repeaters.
    soft = []
    for lower, upper in mouths:
        soft.append((0.0, lower, tile_w, upper))
        soft.append((round(tile_w + spine, 3), lower, width, upper))

    return {
        "width": width,
        "height": height,
        "spine": (tile_w, round(tile_w + spine, 3)),
        "channel": channel,
        "end": end,
        "tiles": tiles,
        "tile_size": (tile_w, tile_h),
        "mouths": mouths,
        "openings": openings,
        "scan_opening": scan_opening,
        "halo": top["halo_um"],
        "soft": soft,
        "pin_pitch": top["pin_pitch_um"],
        "m6": m6_reservation(settings),
        "axis": axis,
        "supply": supply,
    }


# OUTPUT

def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(str(k))} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, float):
        return f"{value:.3f}"
    text = str(value)
    return text if text and re.fullmatch(r"[\w./:+-]+", text) else "{" + text + "}"


def describe(design, plan, settings):
    if design == "ulsc_tile":
        tile = settings["tile"]
        lines = [
            f"macros {plan['macro_area']} um2",
            f"cells {tile['synth_cell_area_um2']} um2 synthesized x {tile['growth']} growth"
            f" + {plan['hold_area']} um2 hold buffers = {plan['final_cells']} um2",
            f"core at {tile['utilization']:.0%}: {plan['core_area']} um2",
            f"outline {plan['width']} x {plan['height']} um, channel {plan['channel']} um, strip {plan['strip']} um",
        ]
    else:
        lines = [f"die {plan['width']} x {plan['height']} um, spine {plan['spine']}, channel {plan['channel']} um"]
    return "\n".join(lines)


def plan_for(design, settings=None):
    settings = settings or load_settings()
    return tile_plan(settings) if design == "ulsc_tile" else top_plan(settings)


USAGE = """usage: floorplan.py ulsc_tile|ulsc_top die|tcl|text
  die   DIE_AREA for the flow
  tcl   the plan as a Tcl dict, for the flow's hooks
  text  the derivation of the outline"""


def main(argv):
    if len(argv) != 3 or argv[1] not in ("ulsc_tile", "ulsc_top") or argv[2] not in ("die", "tcl", "text"):
        raise SystemExit(USAGE)
    settings = load_settings()
    plan = plan_for(argv[1], settings)
    if argv[2] == "die":
        print(f"0 0 {plan['width']:.3f} {plan['height']:.3f}")
    elif argv[2] == "tcl":
        print(tcl_value(plan)[1:-1])
    else:
        print(describe(argv[1], plan, settings))


if __name__ == "__main__":
    main(sys.argv)
