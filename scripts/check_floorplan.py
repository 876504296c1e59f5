#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of the placed strip
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
#     --floorplan 2_floorplan.odb [--placed 3_place.odb | --placed x.def --lef ...]
#     [--global-placement]

import argparse
import math
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.05
MIN_HALO_UM = 4.0
RATE_PIN_CLEARANCE_UM = 15.0
SNAP_PIN_REACH_UM = 40.0
POSITION_TOLERANCE = 0.02
ROUTING_LAYERS = ("M2", "M7")
SUPPLY_LAYER = "M7"
SCAN_CHAINS = 16
CONFIG_CHAIN = 15

# M4 track pitch in um
M4_PITCH_UM = 0.048

# Master, unit, edge it stands flush with
MACROS = {
    "u_bank_a0": ("fakeram7_128x64", "south"),
    "u_bank_b0": ("fakeram7_128x64", "south"),
    "u_bank_a1": ("fakeram7_128x64", "south"),
    "u_bank_b1": ("fakeram7_128x64", "south"),
    "u_rate0": ("fakeram7_64x256", "north"),
    "u_rate1": ("fakeram7_64x256", "north"),
    "u_snapshot": ("fakeram_256x64", "north"),
}

# Port pattern, edge, span as fractions of the core width (None: anywhere)
PIN_SIDES = [
    (r"coef_.*|tu_.*|clk|rst_n", "south", (0.26, 0.74)),
    (r"lvl_.*", "north", (0.26, 0.74)),
    (r"snap_.*", "north", "snapshot"),
    (r"reg_.*|cfg_clk|cfg_rst_n|scan_in\[\d+\]|scan_en|test_mode", "west", None),
    (r"scan_out\[\d+\]", "east", None),
]

failures = []


def check(name, ok, detail=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not ok:
        failures.append(name)


# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------


def load(path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            sys.exit("check_floorplan: a DEF needs --lef files")
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return chip.getBlock()


class Geometry:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        core = block.getCoreArea()
        die = block.getDieArea()
        self.core = [self.um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.die = [self.um(v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.width = self.core[2] - self.core[0]
        self.height = self.core[3] - self.core[1]

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return [self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    def x(self, fraction):
        return self.core[0] + fraction * self.width


def find_macros(block):
    found = {}
    for unit, (master, _) in MACROS.items():
        pattern = re.compile(rf"(^|[./]){unit}([./]|$)")
        insts = [i for i in block.getInsts()
                 if i.getMaster().getName() == master and pattern.search(i.getName())]
        check(f"macro {unit} present", len(insts) == 1, f"{len(insts)} {master} found")
        if len(insts) == 1:
            found[unit] = insts[0]
    return found


# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------


def check_utilization(geometry):
    area = 0.0
    for inst in geometry.block.getInsts():
        master = inst.getMaster()
        area += geometry.um(master.getWidth()) * geometry.um(master.getHeight())
    utilization = 100.0 * area / (geometry.width * geometry.height)
    check("utilization at floorplan",
          abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{utilization:.2f}% against {UTILIZATION_PCT}% +- {UTILIZATION_TOLERANCE_PCT}")
    aspect = geometry.width / geometry.height
    check("outline aspect ratio",
          abs(aspect / ASPECT_RATIO - 1.0) <= ASPECT_TOLERANCE,
          f"{geometry.width:.2f} x {geometry.height:.2f} um, {aspect:.2f}:1")


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------


def pin_edge_x(geometry, inst):
    box = geometry.box(inst.getBBox())
    return box[0] if inst.getOrient() == "R0" else box[2]


def check_macros(geometry, macros):
    core = geometry.core
    boxes = {unit: geometry.box(inst.getBBox()) for unit, inst in macros.items()}
    grid = geometry.block.getTech().getManufacturingGrid()

    for unit, inst in macros.items():
        box = boxes[unit]
        orient = inst.getOrient()
        check(f"macro {unit} orientation", orient in ("R0", "MY"), orient)
        check(f"macro {unit} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              inst.getPlacementStatus())
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check(f"macro {unit} inside core", inside, f"{box}")
        x, y = inst.getLocation()
        check(f"macro {unit} on grid", x % grid == 0 and y % grid == 0, f"{x} {y} dbu")
        edge = MACROS[unit][1]
        # Flush within one M4 track pitch, by which a macro moves to put its pins on the tracks
        gap = box[1] - core[1] if edge == "south" else core[3] - box[3]
        flush = -1e-3 < gap < M4_PITCH_UM
        check(f"macro {unit} flush with {edge} edge", flush, f"{box}")

        halo = inst.getHalo()
        if halo is None:
            check(f"macro {unit} halo", False, "none")
        else:
            sides = [geometry.um(v) for v in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
            check(f"macro {unit} halo", min(sides) >= MIN_HALO_UM, f"{sides} um")

    units = sorted(boxes)
    for i, first in enumerate(units):
        for second in units[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            check(f"macros {first} and {second} apart", not overlap)

    tolerance = POSITION_TOLERANCE * geometry.width
    for pair, target in ((("u_bank_a0", "u_bank_b0"), 0.17), (("u_bank_a1", "u_bank_b1"), 0.83)):
        if all(unit in boxes for unit in pair):
            centre = (min(boxes[u][0] for u in pair) + max(boxes[u][2] for u in pair)) / 2
            check(f"banks {pair[0]} {pair[1]} near {target} W",
                  abs(centre - geometry.x(target)) <= tolerance,
                  f"centre at {centre:.2f} um, target {geometry.x(target):.2f}")

    if "u_rate0" in boxes:
        check("u_rate0 at 0.26 W in MY, pins east",
              abs(boxes["u_rate0"][0] - geometry.x(0.26)) <= tolerance and macros["u_rate0"].getOrient() == "MY",
              f"west edge {boxes['u_rate0'][0]:.2f} um, {macros['u_rate0'].getOrient()}")
    if "u_rate1" in boxes:
        check("u_rate1 ending at 0.74 W in R0, pins west",
              abs(boxes["u_rate1"][2] - geometry.x(0.74)) <= tolerance and macros["u_rate1"].getOrient() == "R0",
              f"east edge {boxes['u_rate1'][2]:.2f} um, {macros['u_rate1'].getOrient()}")

    if all(unit in boxes for unit in ("u_snapshot", "u_rate0", "u_rate1")):
        snapshot = boxes["u_snapshot"]
        check("u_snapshot on the pinless east side of u_rate1",
              snapshot[0] >= boxes["u_rate1"][2] - 1e-3 and macros["u_rate1"].getOrient() == "R0",
              f"west edge {snapshot[0]:.2f} um, u_rate1 ends at {boxes['u_rate1'][2]:.2f}")
        for rate in ("u_rate0", "u_rate1"):
            edge = pin_edge_x(geometry, macros[rate])
            gap_x = max(snapshot[0] - edge, edge - snapshot[2], 0.0)
            gap_y = max(snapshot[1] - boxes[rate][3], boxes[rate][1] - snapshot[3], 0.0)
            clearance = math.hypot(gap_x, gap_y)
            check(f"u_snapshot clear of {rate} pin edge",
                  clearance >= RATE_PIN_CLEARANCE_UM, f"{clearance:.2f} um")

    for bank in ("u_bank_a0", "u_bank_b0", "u_bank_a1", "u_bank_b1"):
        for rate in ("u_rate0", "u_rate1"):
            if bank in boxes and rate in boxes:
                a, b = boxes[bank], boxes[rate]
                shared = a[0] - MIN_HALO_UM < b[2] and b[0] - MIN_HALO_UM < a[2]
                check(f"{bank} outside the column of {rate}", not shared)


def check_keepouts(geometry, macros, legalized):
    zones = []
    for unit, inst in macros.items():
        box = geometry.box(inst.getBBox())
        zones.append((unit, [box[0] - MIN_HALO_UM, box[1] - MIN_HALO_UM,
                             box[2] + MIN_HALO_UM, box[3] + MIN_HALO_UM]))

    def intrusions(boxes):
        found = []
        for name, box in boxes:
            for unit, zone in zones:
                if box[0] < zone[2] - 1e-3 and zone[0] < box[2] - 1e-3 and box[1] < zone[3] - 1e-3 and zone[1] < box[3] - 1e-3:
                    found.append(f"{name} in the keep-out of {unit}")
        return found

    rows = intrusions((row.getName(), geometry.box(row.getBBox())) for row in geometry.block.getRows())
    check("no row within 4 um of a macro", not rows,
          f"{len(rows)} rows, first: {rows[0]}" if rows else "")

    # Global placement leaves cells off their rows; the rows hold them out
    # once they are legalized
    if legalized:
        cells = intrusions((inst.getName(), geometry.box(inst.getBBox())) for inst in geometry.block.getInsts()
                           if not inst.getMaster().isBlock() and inst.isPlaced())
        check("no cell within 4 um of a macro", not cells,
              f"{len(cells)} cells, first: {cells[0]}" if cells else "")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------


def layer_order(tech, name):
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f"check_floorplan: no layer {name}")
    return layer.getRoutingLevel()


def check_pins(geometry, macros):
    tech = geometry.block.getTech()
    lowest = layer_order(tech, ROUTING_LAYERS[0])
    highest = layer_order(tech, ROUTING_LAYERS[1])
    die = geometry.die
    misplaced = []
    unmatched = []
    for bterm in geometry.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(f"supply pins of {name} on {SUPPLY_LAYER}", layers == {SUPPLY_LAYER}, f"{sorted(layers)}")
            continue
        rule = next((r for r in PIN_SIDES if re.fullmatch(r[0], name)), None)
        if rule is None:
            unmatched.append(name)
            continue
        pins = bterm.getBPins()
        if not pins or not all(p.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for p in pins):
            misplaced.append(f"{name} unplaced")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                box = geometry.box(shape)
                level = shape.getTechLayer().getRoutingLevel()
                if not lowest <= level <= highest:
                    misplaced.append(f"{name} on {shape.getTechLayer().getName()}")
                edge = ("west" if abs(box[0] - die[0]) < 1e-3 else
                        "east" if abs(box[2] - die[2]) < 1e-3 else
                        "south" if abs(box[1] - die[1]) < 1e-3 else
                        "north" if abs(box[3] - die[3]) < 1e-3 else "inside")
                if edge != rule[1]:
                    misplaced.append(f"{name} on the {edge} edge, not {rule[1]}")
                    continue
                centre = (box[0] + box[2]) / 2
                if rule[2] == "snapshot" and "u_snapshot" in macros:
                    snapshot = geometry.box(macros["u_snapshot"].getBBox())
                    if not snapshot[0] - SNAP_PIN_REACH_UM <= centre <= snapshot[2] + SNAP_PIN_REACH_UM:
                        misplaced.append(f"{name} at x {centre:.2f}, away from the snapshot bank")
                elif isinstance(rule[2], tuple):
                    if not geometry.x(rule[2][0]) <= centre <= geometry.x(rule[2][1]):
                        misplaced.append(f"{name} at x {centre:.2f}, outside {rule[2][0]} to {rule[2][1]} W")
    check("every signal port has a side", not unmatched, ", ".join(unmatched[:8]))
    check("pins on their interface's side and layers", not misplaced,
          f"{len(misplaced)} pins, first: {misplaced[0]}" if misplaced else "")


def check_layers(geometry, config):
    text = open(config).read()
    settings = {}
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        match = re.search(rf"^export\s+{key}\s*=\s*(\S+)", text, re.M)
        settings[key] = match.group(1) if match else None
    check("flow routing layers M2 to M7",
          (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == ROUTING_LAYERS,
          f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

    tech = geometry.block.getTech()
    highest = layer_order(tech, ROUTING_LAYERS[1])
    above = set()
    for net in geometry.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > highest:
                    above.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > highest:
                    above.add(shape.getTechLayer().getName())
    check("no wire above M7", not above, f"{sorted(above)}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------


def is_buffer(inst):
    return re.match(r"(BUF|HB)\w*_ASAP7", inst.getMaster().getName()) is not None


def scan_flops(block):
    return [i for i in block.getInsts() if re.match(r"SDF[HL]x\d_ASAP7", i.getMaster().getName())]


def sinks(net, seen=None):
    """Input pins and ports that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            out = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                found += sinks(out.getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def clock_root(net, depth=0):
    """Clock port that drives a clock net through buffers, inverters and gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            for pin in ("A", "CLK"):
                source = inst.findITerm(pin)
                if source is not None:
                    return clock_root(source.getNet(), depth + 1)
    return None


def check_scan(block):
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)\w*_ASAP7", i.getMaster().getName())]
    check("every flop is a scan flop", not plain,
          f"{len(plain)} plain, first {plain[0]}" if plain else "")

    flops = scan_flops(block)
    enable = block.findBTerm("scan_en")
    reached = set()
    if enable is not None and enable.getNet() is not None:
        reached = {t.getInst().getName() for t in sinks(enable.getNet()) if hasattr(t, "getInst")
                   and t.getMTerm().getName() == "SE"}
    unenabled = [f.getName() for f in flops if f.getName() not in reached]
    check("scan_en reaches every SE pin", flops and not unenabled,
          f"{len(unenabled)} of {len(flops)} not reached" if unenabled else f"{len(flops)} flops")

    on_chain = {}
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            check(f"scan chain {chain}", False, "no scan_in port")
            continue
        members, clocks, net, end = [], set(), port.getNet(), None
        while net is not None and len(members) <= len(flops):
            targets = [t for t in sinks(net) if not hasattr(t, "getInst") or t.getMTerm().getName() == "SI"]
            if len(targets) != 1:
                break
            target = targets[0]
            if not hasattr(target, "getInst"):
                end = target.getName()
                break
            flop = target.getInst()
            members.append(flop.getName())
            clocks.add(clock_root(flop.findITerm("CLK").getNet()))
            net = flop.findITerm("QN").getNet()
        for name in members:
            on_chain.setdefault(name, []).append(chain)
        expected_clock = {"cfg_clk"} if chain == CONFIG_CHAIN else {"clk"}
        check(f"scan chain {chain}",
              end == f"scan_out[{chain}]" and members and clocks == expected_clock,
              f"{len(members)} flops, clocks {sorted(c or '?' for c in clocks)}, ends at {end}")
    missing = [f.getName() for f in flops if len(on_chain.get(f.getName(), [])) != 1]
    check("every scan flop on one chain", flops and not missing,
          f"{len(missing)} of {len(flops)} off chain or on several" if missing else "")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="flow config.mk")
    parser.add_argument("--floorplan", required=True, help="database at the floorplan stage")
    parser.add_argument("--placed", help="placed database or DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    args = parser.parse_args()

    floorplan = Geometry(load(args.floorplan, args.lef))
    print(f"Floorplan: {args.floorplan}")
    check_utilization(floorplan)

    placed = Geometry(load(args.placed, args.lef)) if args.placed else floorplan
    print(f"Placed: {args.placed or args.floorplan}")
    macros = find_macros(placed.block)
    check_macros(placed, macros)
    check_keepouts(placed, macros, args.placed and not args.global_placement)
    check_pins(placed, macros)
    check_layers(placed, args.config)
    check_scan(placed.block)

    print(f"CHECK FLOORPLAN {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


sys.exit(main())
