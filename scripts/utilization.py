#!/usr/bin/env python3
# ============================================================================
# utilization.py : cell, tap and macro area over the core
# ============================================================================
#
# openroad -python -exit scripts/utilization.py 6_final.odb

import argparse
import os
import re
import sys

import odb

# Physical-only cells by master name
TAP_MASTERS = re.compile(r"^TAPCELL")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"{args.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.database} holds no design")
    block = chip.getBlock()
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron / micron
    if core_area <= 0:
        fail(f"{args.database} has no core area")

    # Area and count by kind
    kinds = ["standard cells", "taps", "fill and decap", "macros"]
    area = dict.fromkeys(kinds, 0.0)
    count = dict.fromkeys(kinds, 0)
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            kind = "macros"
        elif TAP_MASTERS.match(master.getName()) or master.getType() == "CORE_WELLTAP":
            kind = "taps"
        elif FILL_MASTERS.match(master.getName()) or master.getType() == "CORE_SPACER":
            kind = "fill and decap"
        else:
            kind = "standard cells"
        if not instance.isPlaced():
            unplaced += 1
        area[kind] += master.getWidth() * master.getHeight() / micron / micron
        count[kind] += 1
    if count["standard cells"] == 0:
        fail(f"{args.database} holds no standard cells")
    if unplaced:
        fail(f"{unplaced} instances of {args.database} are not placed")

    # Table
    print(f"database     {args.database}")
    print(f"core         {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um, {core_area:.1f} um2")
    print()
    print(f"{'Kind':<22}{'Instances':>10}{'Area (um2)':>14}{'Core (%)':>10}")
    for kind in kinds:
        print(f"{kind:<22}{count[kind]:>10}{area[kind]:>14.1f}{100 * area[kind] / core_area:>10.2f}")
    used = area["standard cells"] + area["taps"] + area["macros"]
    print()
    print(f"utilization  {100 * used / core_area:.2f}% (standard cells, taps and macros)")
    print(f"with fill    {100 * (used + area['fill and decap']) / core_area:.2f}% (fill and decap added)")


if __name__ == "__main__":
    main()
