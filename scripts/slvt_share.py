#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a placed or routed block
# ============================================================================
#
# openroad -python -exit scripts/slvt_share.py [--limit 35] 3_place.odb

import argparse
import os
import re
import sys

import odb

LIMIT_PCT = 35.0

# Physical cells that carry no logic
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"FAIL slvt share: {args.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL slvt share: {args.database} holds no design")

    # Standard cells by flavour
    cells = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    for instance in chip.getBlock().getInsts():
        master = instance.getMaster()
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if master.isBlock():
            macros += 1
        elif match is None:
            sys.exit(f"FAIL slvt share: {instance.getName()} is a {master.getName()}, of no known flavour")
        elif PHYSICAL_MASTERS.match(master.getName()) or master.getType() in PHYSICAL_TYPES:
            physical += 1
        else:
            cells[match.group(1)] += 1

    total = sum(cells.values())
    if total == 0:
        sys.exit(f"FAIL slvt share: no standard cells in {args.database}")
    share = 100.0 * cells["SL"] / total

    print(f"Standard cells     {total:8d}  (taps, fill and decap excluded: {physical}, macros: {macros})")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:<18} {cells[flavour]:8d}  {100.0 * cells[flavour] / total:5.1f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt share {share:.2f}% against a limit of {args.limit:g}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
