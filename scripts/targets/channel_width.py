import os
import sys

import odb

# The specification's limit on the channels between tiles.
LIMIT_UM = 12.0
TILES = 8
COLUMNS = 2
TILE_MASTER = "ulsc_tile"

USAGE = "usage: openroad -exit -no_init -python scripts/targets/channel_width.py TOP.odb"


def main(argv):
    if len(argv) != 2 or not os.path.exists(argv[1]):
        print(USAGE if len(argv) != 2 else f"channel_width: {argv[1]} does not exist")
        print("CHANNELS FAIL")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, argv[1])
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != "ulsc_top":
        print(f"channel_width: {argv[1]} holds no ulsc_top block")
        print("CHANNELS FAIL")
        return 1
    unit = block.getDbUnitsPerMicron()

    failures = []
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != TILE_MASTER:
            continue
        if not inst.isPlaced():
            failures.append(f"{inst.getName()} is not placed")
            continue
        box = inst.getBBox()
        boxes.append((inst.getName(), box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
    if len(boxes) != TILES:
        failures.append(f"{len(boxes)} placed tiles, expected {TILES}")

    # COLUMNS
    # Tiles whose x ranges overlap stand in one column, and a channel is the gap between two
    # neighbours in a column.
    columns = []
    for box in sorted(boxes, key=lambda item: item[1]):
        for column in columns:
            if box[1] < column[0][3] and column[0][1] < box[3]:
                column.append(box)
                break
        else:
            columns.append([box])
    if len(columns) != COLUMNS:
        failures.append(f"{len(columns)} columns of tiles, expected {COLUMNS}")

    channels = []
    for column in columns:
        column.sort(key=lambda item: item[2])
        for lower, upper in zip(column, column[1:]):
            gap = upper[2] - lower[4]
            channels.append((gap, lower[0], upper[0]))
            print(f"     {lower[0]} to {upper[0]}: {gap:.3f} um")
    if len(boxes) == TILES and len(channels) != TILES - COLUMNS:
        failures.append(f"{len(channels)} channels, expected {TILES - COLUMNS}")
    for gap, lower, upper in channels:
        if gap < 0:
            failures.append(f"{lower} and {upper} overlap by {-gap:.3f} um")

    for failure in failures:
        print(f"FAIL {failure}")
    widest = max(channels)[0] if channels else float("nan")
    good = not failures and bool(channels) and widest <= LIMIT_UM + 1e-6
    print(f"channels: widest {widest:.3f} um of {len(channels)} (limit {LIMIT_UM} um) {'PASS' if good else 'FAIL'}")
    print("CHANNELS PASS" if good else "CHANNELS FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
