#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : abstract and timing reports of the hand-off
# ============================================================================
#
# handoff_check.py lef rdoq.lef
# handoff_check.py timing rdoq_*_timing.txt > rdoq_timing_summary.txt

import argparse
import fnmatch
import re
import sys

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Edge and layer of every signal pin, by name pattern
PIN_SIDES = (
    ("south", "M5", ("clk", "coef_*", "tu_*", "rst_n")),
    ("north", "M5", ("lvl_*", "snap_*")),
    ("west", "M4", ("reg_*", "cfg_clk", "cfg_rst_n", "scan_in*", "scan_en", "test_mode")),
    ("east", "M4", ("scan_out*",)),
)
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
BLOCK_LAYERS = tuple(f"M{index}" for index in range(1, 8))
TOP_LAYERS = ("M8", "M9")
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL handoff check: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    context = None
    name = None
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            context, name, layer = "pin", words[1], None
            pins[name] = {"use": None, "shapes": []}
        elif keyword == "OBS":
            context, layer = "obstruction", None
        elif keyword == "USE" and context == "pin":
            pins[name]["use"] = words[1]
        elif keyword == "LAYER" and context:
            layer = words[1]
        elif keyword == "RECT":
            if context is None or layer is None:
                fail(f"{path}:{number}: rectangle outside a pin or obstruction")
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: unreadable rectangle: {line.strip()}")
            if context == "pin":
                pins[name]["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif keyword == "END":
            if context == "pin" and words[1:] == [name]:
                context = None
            elif context == "obstruction" and len(words) == 1:
                context = None
    if macro != "rdoq":
        fail(f"{path}: no MACRO rdoq")
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins, obstructions


def touches(rect, side, size):
    width, height = size
    x0, y0, x1, y1 = rect
    return {
        "south": abs(y0) < TOLERANCE,
        "north": abs(y1 - height) < TOLERANCE,
        "west": abs(x0) < TOLERANCE,
        "east": abs(x1 - width) < TOLERANCE,
    }[side]


def check_lef(path):
    size, pins, obstructions = read_lef(path)
    width, height = size

    # Signal pins
    counts = {side: 0 for side, _, _ in PIN_SIDES}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        rules = [(side, layer) for side, layer, patterns in PIN_SIDES
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(rules) != 1:
            fail(f"{path}: pin {name} matches {len(rules)} edge rules")
        side, layer = rules[0]
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            fail(f"{path}: pin {name} has USE {pin['use']}")
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != layer:
                fail(f"{path}: pin {name} is on {shape_layer}, not {layer}")
        if not any(touches(rect, side, size) for _, rect in pin["shapes"]):
            fail(f"{path}: pin {name} is not on the {side} edge")
        counts[side] += 1
    for side, count in counts.items():
        if not count:
            fail(f"{path}: no pin on the {side} edge")

    # Supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            fail(f"{path}: no supply pin {name}")
        pin = pins[name]
        if pin["use"] != use:
            fail(f"{path}: pin {name} has USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            fail(f"{path}: supply pin {name} has no shape")
        for shape_layer, _ in pin["shapes"]:
            if shape_layer != SUPPLY_LAYER:
                fail(f"{path}: supply pin {name} has a shape on {shape_layer}, not {SUPPLY_LAYER}")

    # Obstructions
    outline = (0.0, 0.0, width, height)
    for layer in BLOCK_LAYERS:
        rects = obstructions.get(layer, [])
        if not any(all(abs(a - b) < TOLERANCE for a, b in zip(rect, outline)) for rect in rects):
            fail(f"{path}: no obstruction over the whole block on {layer}")
    for layer in TOP_LAYERS:
        if obstructions.get(layer):
            fail(f"{path}: obstruction on {layer}, which the top keeps")
        for name, pin in pins.items():
            if any(shape_layer == layer for shape_layer, _ in pin["shapes"]):
                fail(f"{path}: pin {name} has a shape on {layer}, which the top keeps")

    sides = ", ".join(f"{count} {side}" for side, count in counts.items())
    supply = {name: len(pins[name]["shapes"]) for name in SUPPLIES}
    print(f"abstract {path}: {width} by {height} um, signal pins {sides}; "
          f"VDD {supply['VDD']} and VSS {supply['VSS']} {SUPPLY_LAYER} shapes; "
          f"obstructions over {BLOCK_LAYERS[0]} to {BLOCK_LAYERS[-1]}")


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CHECKS = ("Setup", "Hold")
CLOCK_GROUPS = ("clk", "cfg_clk", "path delay")
PORT_GROUPS = ("from_coef", "from_tu", "from_lvl", "from_snap", "from_reg", "from_scan",
               "to_outputs", "reg_to_reg")
SECTIONS = (
    [(check, f"clock group {group}", group) for group in CLOCK_GROUPS for check in CHECKS]
    + [(check, f"port group {group}", group) for group in PORT_GROUPS for check in CHECKS]
    + [(check, f"remaining in {group}", group) for group in CLOCK_GROUPS for check in CHECKS]
)
RULE = "-" * 78
HEADER = re.compile(r"^Timing of rdoq at (\w+) in mode (\w+)$")
TITLE = re.compile(r"^(Setup|Hold), (.+)$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$")


def read_report(path):
    lines = read_lines(path)
    if not lines:
        fail(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        fail(f"{path}: first line is not a report title: {lines[0]}")
    corner, mode = header.groups()
    fields = {}
    sections = {}
    current = None
    index = 1
    while index < len(lines):
        line = lines[index]
        if line == RULE and index + 2 < len(lines) and lines[index + 2] == RULE:
            title = TITLE.match(lines[index + 1])
            if not title:
                fail(f"{path}:{index + 2}: unreadable section title: {lines[index + 1]}")
            current = (title.group(1), title.group(2))
            if current in sections:
                fail(f"{path}: section '{', '.join(current)}' given twice")
            sections[current] = []
            index += 3
            continue
        if current is None:
            if line.strip():
                key, _, value = line.partition(" ")
                fields[key] = value.strip()
        else:
            sections[current].append(line)
        index += 1
    for key in ("database", "parasitics", "constraints"):
        if key not in fields:
            fail(f"{path}: no {key} line")
    if not fields["parasitics"].startswith("extracted"):
        fail(f"{path}: parasitics are {fields['parasitics']}, not an extraction")
    return corner, mode, sections


def worst_path(path, title, group, lines):
    slacks = []
    endpoint = None
    no_paths = False
    for line in lines:
        if line.strip() == "No paths found.":
            no_paths = True
        elif line.startswith("Endpoint:"):
            if endpoint is None:
                endpoint = line.split(None, 1)[1].strip()
        elif line.startswith("Path Group:"):
            if line.split(":", 1)[1].strip() != group:
                fail(f"{path}: section '{title}' holds a path of group {line.split(':', 1)[1].strip()}")
        else:
            slack = SLACK.match(line)
            if slack:
                slacks.append(float(slack.group(1)))
    if no_paths and slacks:
        fail(f"{path}: section '{title}' has paths and 'No paths found.'")
    if not no_paths and not slacks:
        fail(f"{path}: section '{title}' has no path and no 'No paths found.'")
    if no_paths:
        return None, None
    return min(slacks), endpoint


def check_timing(paths):
    rows = []
    seen = set()
    for path in paths:
        corner, mode, sections = read_report(path)
        if corner not in CORNERS or mode not in MODES:
            fail(f"{path}: unknown corner {corner} or mode {mode}")
        if (corner, mode) in seen:
            fail(f"{path}: {corner} in mode {mode} given twice")
        seen.add((corner, mode))
        for check, title, group in SECTIONS:
            if (check, title) not in sections:
                fail(f"{path}: section '{check}, {title}' is missing")
            slack, endpoint = worst_path(path, f"{check}, {title}", group, sections[(check, title)])
            rows.append((corner, mode, check, title, slack, endpoint))
        extra = set(sections) - {(check, title) for check, title, _ in SECTIONS}
        if extra:
            fail(f"{path}: unexpected section '{', '.join(sorted(extra)[0])}'")
    for corner in CORNERS:
        for mode in MODES:
            if (corner, mode) not in seen:
                fail(f"no report of {corner} in mode {mode}")

    columns = ("Corner", "Mode", "Check", "Section", "Worst (ps)", "Endpoint")
    table = [(corner, mode, check, title, "no path" if slack is None else f"{slack:.1f}", endpoint or "")
             for corner, mode, check, title, slack, endpoint in rows]
    widths = [max(len(str(row[i])) for row in table + [columns]) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "timing"))
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    if args.kind == "lef":
        if len(args.files) != 1:
            fail("one abstract at a time")
        check_lef(args.files[0])
    else:
        check_timing(args.files)


if __name__ == "__main__":
    main()
