#!/usr/bin/env python3
# ============================================================================
# network_table.py : network stage table from the per-corner figures
# ============================================================================
#
# network_table.py slow.tsv fast.tsv > network_report.rst

import argparse
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"FAIL network report: {message}", file=sys.stderr)
    sys.exit(1)


def read_corner(path):
    header = {}
    stages = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "stage" and len(fields) == 11:
            label = fields[1]
            try:
                numbers = [float(value) for value in (fields[3], fields[5], *fields[7:])]
            except ValueError:
                fail(f"{path}: unreadable figures for stage '{label}': {line}")
            stages[label] = {
                "registers": int(fields[2]),
                "in_length": numbers[0], "in_net": fields[4],
                "out_length": numbers[1], "out_net": fields[6],
                "setup": min(numbers[2], numbers[3]),
                "hold": min(numbers[4], numbers[5]),
            }
        elif len(fields) == 2 and fields[0] != "stage":
            header[fields[0]] = fields[1]
        else:
            fail(f"{path}: unparsed line: {line}")
    if header.get("corner") not in CORNERS:
        fail(f"{path}: no corner named")
    if not stages:
        fail(f"{path}: no stage figures")
    return header, stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs=2)
    args = parser.parse_args()

    corners = {}
    for path in args.figures:
        header, stages = read_corner(path)
        corners[header["corner"]] = (header, stages)
    if set(corners) != set(CORNERS):
        fail(f"figures of {', '.join(sorted(corners))} given, slow and fast needed")
    slow_header, slow = corners["slow"]
    fast_header, fast = corners["fast"]
    if list(slow) != list(fast):
        fail("the two corners found different stages")
    if slow_header["database"] != fast_header["database"]:
        fail("the two corners read different databases")

    length_name = "routed" if slow_header["lengths"] == "routed" else "half perimeter"
    print(f"Database: ``{slow_header['database']}``.")
    print(f"Parasitics: {slow_header['parasitics']} (SS), {fast_header['parasitics']} (FF).")
    print(f"Clocks: {'propagated through the built tree' if slow_header['clock_tree'] == '1' else 'ideal, no tree built'}.")
    print(f"Net lengths: {length_name}, in um. Slack in ps, each corner timed in its own session.")
    print()

    # Figures by stage
    columns = ["Stage", "Registers", "In (um)", "Out (um)", "Setup SS", "Hold SS", "Setup FF", "Hold FF"]
    rows = []
    for label, figures in slow.items():
        rows.append([
            label, str(figures["registers"]),
            f"{figures['in_length']:.1f}", f"{figures['out_length']:.1f}",
            f"{figures['setup']:.1f}", f"{figures['hold']:.1f}",
            f"{fast[label]['setup']:.1f}", f"{fast[label]['hold']:.1f}",
        ])
    widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()

    # Longest nets by name
    print("Longest nets:")
    print()
    for label, figures in slow.items():
        print(f"* {label}: in ``{figures['in_net']}``, out ``{figures['out_net']}``")


if __name__ == "__main__":
    main()
