#!/usr/bin/env python3
# ============================================================================
# scan_shift_break.py : netlist copy with one scan chain link broken
# ============================================================================
import argparse
import re
import sys

CELL = re.compile(r"^[ \t]*(SDF\w+_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
UNDRIVEN = "scan_shift_undriven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The middle flop among those fed by another flop
    links = []
    for cell in CELL.finditer(text):
        match = SCAN_INPUT.search(cell.group(3))
        if match and not re.fullmatch(r"\\?scan_in\[\d+\]", match.group(1).strip()):
            links.append(cell)
    if not links:
        sys.exit("FAIL no scan flop fed by another flop")
    cell = links[len(links) // 2]

    body = cell.group(0)
    broken = SCAN_INPUT.sub(f".SI({UNDRIVEN})", body, count=1)
    indent = re.match(r"[ \t]*", body).group(0)
    text = text[:cell.start()] + f"{indent}wire {UNDRIVEN};\n" + broken + text[cell.end():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"SI of {cell.group(1)} {cell.group(2)} left undriven")


if __name__ == "__main__":
    main()
