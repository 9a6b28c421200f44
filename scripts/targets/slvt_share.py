import os
import re
import sys

import odb

# The specification's limit, at each level and over the whole subsystem.
LIMIT = 0.28
TILES = 8
TILE_MASTER = "ulsc_tile"
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

USAGE = "usage: openroad -exit -no_init -python scripts/targets/slvt_share.py TILE.odb TOP.odb"


def count(path, design):
    """Logic cells and SLVT cells of one database, and its tile instances."""
    if not os.path.exists(path):
        raise ValueError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    if block.getName() != design:
        raise ValueError(f"{path} holds {block.getName()}, expected {design}")

    # Cells with a signal pin count, so fill, decap and taps are left out.
    cells = 0
    slvt = 0
    tiles = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            tiles += name == TILE_MASTER
            continue
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            continue
        found = THRESHOLD.search(name)
        if not found:
            unknown.append(name)
            continue
        cells += 1
        slvt += found.group(1) == "SL"
    if unknown:
        raise ValueError(f"{path}: {len(unknown)} cells of no known threshold ({sorted(set(unknown))[:3]})")
    if cells == 0:
        raise ValueError(f"{path} holds no logic cell")
    return cells, slvt, tiles


def line(label, slvt, cells):
    share = slvt / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt {label}: {share:.1%} ({slvt} of {cells} cells; limit {LIMIT:.0%}) {verdict}")
    return share <= LIMIT


def main(argv):
    if len(argv) != 3:
        print(USAGE)
        print("SLVT FAIL")
        return 1
    try:
        tile_cells, tile_slvt, _ = count(argv[1], "ulsc_tile")
        spine_cells, spine_slvt, tiles = count(argv[2], "ulsc_top")
    except (ValueError, RuntimeError) as error:
        print(f"slvt_share: {error}")
        print("SLVT FAIL")
        return 1

    good = True
    if tiles != TILES:
        print(f"FAIL the top places {tiles} tiles, expected {TILES}")
        good = False
    good &= line("ulsc_tile", tile_slvt, tile_cells)
    good &= line("ulsc_top spine", spine_slvt, spine_cells)
    good &= line(f"subsystem ({TILES} tiles and the spine)", TILES * tile_slvt + spine_slvt, TILES * tile_cells + spine_cells)
    print("SLVT PASS" if good else "SLVT FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
