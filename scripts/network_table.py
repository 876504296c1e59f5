#!/usr/bin/env python3
# ============================================================================
# network_table.py : network stage table from the per-corner figures
# ============================================================================
#
# network_table.py slow.tsv fast.tsv > network_report.rst

import argparse
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
HEADER = ("corner", "database", "parasitics", "clock_tree")
STAGE_FIELDS = 13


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
        if fields[0] == "stage" and len(fields) == STAGE_FIELDS:
            label = fields[1]
            try:
                registers = int(fields[2])
                in_length, out_length = float(fields[3]), float(fields[5])
                setup_in, setup_out, hold_in, hold_out = (float(value) for value in fields[7:11])
            except ValueError:
                fail(f"{path}: unreadable figures for stage '{label}': {line}")
            if label in stages:
                fail(f"{path}: stage '{label}' given twice")
            stages[label] = {
                "registers": registers,
                "in_length": in_length, "in_net": fields[4],
                "out_length": out_length, "out_net": fields[6],
                "setup": min(setup_in, setup_out),
                "setup_side": "in" if setup_in <= setup_out else "out",
                "hold": min(hold_in, hold_out),
                "hold_side": "in" if hold_in <= hold_out else "out",
                "setup_pin": fields[11], "hold_pin": fields[12],
            }
        elif fields[0] in HEADER and len(fields) == 2:
            header[fields[0]] = fields[1]
        else:
            fail(f"{path}: unparsed line: {line}")

    # Every section of the session's output must be there
    for key in HEADER:
        if key not in header:
            fail(f"{path}: no {key} line")
    if header["corner"] not in CORNERS:
        fail(f"{path}: unknown corner {header['corner']}")
    if not header["parasitics"].startswith("extracted"):
        fail(f"{path}: parasitics are {header['parasitics']}, not an extraction")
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
    for label in slow.keys() - fast.keys():
        fail(f"stage '{label}' has no figures at fast")
    for label in fast.keys() - slow.keys():
        fail(f"stage '{label}' has no figures at slow")
    if slow_header["database"] != fast_header["database"]:
        fail("the two corners read different databases")

    print(f"Database: ``{slow_header['database']}``.")
    print(f"Parasitics: {slow_header['parasitics']} (SS), {fast_header['parasitics']} (FF).")
    print(f"Clocks: {'propagated through the built tree' if slow_header['clock_tree'] == '1' else 'ideal, no tree built'}.")
    print("Net lengths: routed, in um. Slack in ps, the worse of the stage's input and output side,")
    print("each corner timed in its own session.")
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

    # Longest nets and limiting pins by name
    print("Longest nets:")
    print()
    for label, figures in slow.items():
        print(f"* {label}: in ``{figures['in_net']}``, out ``{figures['out_net']}``")
    print()
    print("Worst setup at SS and worst hold at FF, by pin:")
    print()
    for label, figures in slow.items():
        print(f"* {label}: setup {figures['setup_side']} ``{figures['setup_pin']}``,"
              f" hold {fast[label]['hold_side']} ``{fast[label]['hold_pin']}``")


if __name__ == "__main__":
    main()
