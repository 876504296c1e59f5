#!/usr/bin/env python3
# ============================================================================
# region_check.py : cell density and boundary wires of the floorplan regions
# ============================================================================
#
# openroad -python -exit scripts/region_check.py [--spread 10] 3_place.odb

import argparse
import os
import sys

import odb

# Region edges as fractions of the core width, west to east
EDGES = [0.0, 0.08, 0.26, 0.74, 0.92, 1.0]
NAMES = ["west end", "west lanes", "center", "east lanes", "east end"]

# Share of the horizontal tracks at a boundary that the crossing nets may take
TRACK_SHARE_PCT = 50.0


def overlap(low, high, box_low, box_high):
    return max(0, min(high, box_high) - max(low, box_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--spread", type=float, default=10.0)
    parser.add_argument("--track-share", type=float, default=TRACK_SHARE_PCT)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"FAIL regions: {args.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL regions: {args.database} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.xMax() - core.xMin()
    height = core.yMax() - core.yMin()
    bounds = [core.xMin() + round(edge * width) for edge in EDGES]

    # Free row area and cell area per region
    row_area = [0] * len(NAMES)
    for row in block.getRows():
        box = row.getBBox()
        for index in range(len(NAMES)):
            row_area[index] += overlap(bounds[index], bounds[index + 1], box.xMin(), box.xMax()) * box.dy()
    cell_area = [0] * len(NAMES)
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not instance.isPlaced():
            continue
        box = instance.getBBox()
        for index in range(len(NAMES)):
            cell_area[index] += overlap(bounds[index], bounds[index + 1], box.xMin(), box.xMax()) * box.getDY()
    if sum(row_area) == 0:
        sys.exit(f"FAIL regions: {args.database} has no rows")
    average = 100.0 * sum(cell_area) / sum(row_area)

    failed = False
    print(f"{'Region':<12} {'x span (um)':>18} {'Density':>8}")
    for index, name in enumerate(NAMES):
        if row_area[index] == 0:
            print(f"FAIL region {name}: no rows")
            failed = True
            continue
        density = 100.0 * cell_area[index] / row_area[index]
        verdict = "" if abs(density - average) <= args.spread else "  FAIL"
        failed = failed or bool(verdict)
        span = f"{bounds[index] / units:.1f} to {bounds[index + 1] / units:.1f}"
        print(f"{name:<12} {span:>18} {density:7.1f}%{verdict}")
    print(f"{'block':<12} {'':>18} {average:7.1f}%  (limit +-{args.spread:g} points)")

    # Horizontal tracks across each inner boundary, signal layers only
    tracks = 0.0
    for layer in chip.getTech().getLayers():
        if layer.getType() != "ROUTING" or layer.getDirection() != "HORIZONTAL":
            continue
        if layer.getRoutingLevel() < 2 or layer.getRoutingLevel() > 7:
            continue
        tracks += height / layer.getPitch()

    # Nets whose pins lie on both sides of a boundary
    crossing = [0] * (len(bounds) - 2)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        xs = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            if found:
                xs.append(x)
        for bterm in net.getBTerms():
            found, x, y = bterm.getFirstPinLocation()
            if found:
                xs.append(x)
        if len(xs) < 2:
            continue
        low, high = min(xs), max(xs)
        for index, bound in enumerate(bounds[1:-1]):
            if low < bound <= high:
                crossing[index] += 1

    allowed = tracks * args.track_share / 100.0
    print(f"\nHorizontal tracks M2 to M7 across the core height: {tracks:.0f}, of which {args.track_share:g}% = {allowed:.0f}")
    for index, bound in enumerate(bounds[1:-1]):
        verdict = "" if crossing[index] <= allowed else "  FAIL"
        failed = failed or bool(verdict)
        print(f"boundary at {bound / units:7.1f} um ({NAMES[index]} | {NAMES[index + 1]}): {crossing[index]:6d} nets{verdict}")

    print("REGIONS FAIL" if failed else "REGIONS PASS")
    sys.exit(1 if failed else 0)


main()
