# ============================================================================
# feed_points.py : power feed points where the top's M8 straps cross M7
# ============================================================================
"""Writes the [power] sources of the sign-off configuration.

Run with `openroad -python -exit scripts/feed_points.py DB OUT`. The top's M8
straps run east to west across the block. Each net has one strap every
PITCH um, VDD at OFFSET_VDD and VSS at OFFSET_VSS from the die's south edge
(doc/integration.rst, section 5). A feed point is placed at every crossing of
such a strap with an M7 strap of the same net.
"""

import argparse
import sys

import odb

PITCH = 21.6
OFFSETS = {"VDD": 5.4, "VSS": 16.2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    lines = [
        "# " + "=" * 76,
        "# rdoq.sources.toml : feed points, written by scripts/feed_points.py",
        "# " + "=" * 76,
        "",
        "[power]",
    ]
    for name, offset in OFFSETS.items():
        net = block.findNet(name)
        if net is None:
            sys.exit(f"feed_points: no net {name}")
        columns = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "M7":
                    continue
                columns.add((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
        if not columns:
            sys.exit(f"feed_points: net {name} has no M7 strap")
        points = []
        for x_min, x_max, y_min, y_max in sorted(columns):
            x = (x_min + x_max) / 2 / unit
            y = offset
            while y * unit <= die.yMax():
                if y_min <= y * unit <= y_max:
                    points.append(f'["M7", {x:.3f}, {y:.3f}]')
                y = round(y + PITCH, 3)
        if not points:
            sys.exit(f"feed_points: no M8 strap of {name} crosses its M7 straps")
        print(f"feed_points: {name}: {len(columns)} M7 straps, {len(points)} feed points")
        lines.append(f"sources.{name} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
