#!/usr/bin/env python3
# ============================================================================
# scan_shift_chains.py : scan chains traced through a flat netlist
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CONFIG_CHAIN = 15
CELL = re.compile(r"^[ \t]*(\w+_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")
INSTANCE = re.compile(r"^[ \t]*(?!input\b|output\b|inout\b|wire\b|assign\b|module\b)(\w+)[ \t]+(\\\S+|\w+)[ \t]*\(", re.M)
MACROS = {"fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64"}


def fail(message):
    sys.exit(f"SCAN_SHIFT FAIL {message}")


def name(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include")
    parser.add_argument("--cone")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != ["rdoq"]:
        fail(f"expected one flat module rdoq, found {len(modules)} modules")

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    masters = {}
    pins = {}
    blocks = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for cell in CELL.finditer(text):
        master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell.group(1))
        instance = name(cell.group(2))
        masters[instance] = master
        blocks[instance] = cell.group(0)
        pins[instance] = {}
        for pin, net in PIN.findall(cell.group(3)):
            net = name(net)
            pins[instance][pin] = net
            if pin in OUTPUTS:
                drivers[net].append((instance, pin))
            else:
                loads[net].append((instance, pin))
    if not masters:
        fail("no kit cells in the netlist")
    others = [match.group(1) for match in INSTANCE.finditer(text)
              if not re.search(r"_ASAP7_75t_(R|L|SL)$", match.group(1))]
    unknown = sorted(set(others) - MACROS)
    if unknown or len(others) + len(masters) != len(INSTANCE.findall(text)):
        fail(f"instances not parsed ({', '.join(unknown[:4])})")

    # A port assigned from a net is one more load of that net
    ports = {}
    for port, net in ASSIGN.findall(text):
        port, net = name(port), name(net)
        drivers[port].append(("assign", net))
        ports.setdefault(net, []).append(port)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        width, port = declaration
        inputs.update([f"{port}[{bit}]" for bit in range(int(width) + 1)] if width else [port])

    def reached(net, inverted, seen):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = [("port", port, inverted) for port in ports.get(net, []) + [net] if SCAN_OUT.fullmatch(port)]
        for instance, pin in loads[net]:
            master = masters[instance]
            if pin == "SI":
                found.append(("flop", instance, inverted))
            elif PASS_THROUGH.match(master) and pin == "A" and instance not in seen:
                seen.add(instance)
                output = pins[instance].get("Y")
                if output:
                    found += reached(output, inverted ^ master.startswith("INV"), seen)
        return found

    def describe(driver):
        instance, source = driver
        return f"assign from {source}" if instance == "assign" else f"{masters[instance]} {instance}"

    def clock_port(net):
        for _ in range(256):
            if net in inputs:
                return net
            if len(drivers[net]) != 1:
                return None
            instance, _pin = drivers[net][0]
            if instance == "assign":
                return None
            master = masters[instance]
            if master.startswith("ICG"):
                net = pins[instance].get("CLK")
            elif PASS_THROUGH.match(master):
                net = pins[instance].get("A")
            else:
                return None
        return None

    if args.cone:
        write_cone(args.cone, text, masters, pins, blocks, drivers, ports)
    if not args.include:
        return

    # ------------------------------------------------------------------------
    # Chains
    # ------------------------------------------------------------------------

    lines = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = False
        length = 0
        clocks = set()
        while True:
            found = reached(net, inverted, set())
            if len(found) != 1:
                fail(f"chain {chain}: {net} after {length} flops reaches {len(found)} scan inputs or ports "
                     f"({', '.join(item for _kind, item, _inv in found[:4])})")
            kind, item, inverted = found[0]
            if kind == "port":
                break
            if not masters[item].startswith("SDF"):
                fail(f"chain {chain}: {item} is a {masters[item]}, not a scan flop")
            if item in on_chain:
                fail(f"chain {chain}: {item} is stitched twice")
            on_chain.add(item)
            length += 1
            clocks.add(clock_port(pins[item].get("CLK", "")))

            # Every scan flop of the kit has only QN
            inverted = not inverted
            net = pins[item].get("QN")
            if net is None:
                fail(f"chain {chain}: {item} has no QN connection")

        if item != f"scan_out[{chain}]":
            fail(f"chain {chain} ends on {item}")
        if len(drivers[item]) != 1:
            fail(f"chain {chain}: {item} has {len(drivers[item])} drivers "
                 f"({', '.join(describe(driver) for driver in drivers[item])})")
        if None in clocks:
            fail(f"chain {chain}: a flop's clock reaches no clock port")
        expected = {"cfg_clk"} if chain == CONFIG_CHAIN else {"clk"}
        if length == 0 or clocks != expected:
            fail(f"chain {chain}: {length} flops on {', '.join(sorted(clocks)) or 'no clock'}")

        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if inverted else 'non-inverting'}, "
              f"{next(iter(clocks))}")
        lines.append(f"length[{chain}] = {length};")
        lines.append(f"parity[{chain}] = {int(inverted)};")

    # Every scan flop on a chain
    unstitched = [instance for instance, master in masters.items()
                  if master.startswith("SDF") and instance not in on_chain]
    if unstitched:
        fail(f"{len(unstitched)} scan flops on no chain, {unstitched[0]} first")
    plain = [instance for instance, master in masters.items() if re.match(r"DFF|DHL|DLL", master)]
    if plain:
        fail(f"{len(plain)} flops or latches without scan, {plain[0]} first")

    with open(args.include, "w") as handle:
        handle.write("// Generated by tests/scan_shift_chains.py\n")
        handle.write("\n".join(lines) + "\n")


def write_cone(path, text, masters, pins, blocks, drivers, ports):
    """Netlist of the cells that the scan path, scan enable and clocks pass through."""
    # With SE high a scan flop ignores D and a clock gate ignores ENA. Both are
    # left undriven, so they read X, and any X that reached a chain would fail.
    used_pins = {"SDF": ("SI", "SE", "CLK"), "ICG": ("CLK", "SE")}
    kept = set()
    nets = [net for net in ports] + [port for port in drivers if re.fullmatch(r"scan_out\[\d+\]", port)]
    for instance, master in masters.items():
        if master[:3] in used_pins:
            nets += [pins[instance][pin] for pin in used_pins[master[:3]] if pin in pins[instance]]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _pin in drivers[net]:
            if instance == "assign" or instance in kept:
                continue
            kept.add(instance)
            master = masters[instance]
            inputs = used_pins.get(master[:3])
            nets += [net for pin, net in pins[instance].items()
                     if (pin in inputs if inputs else pin not in OUTPUTS)]
    for instance, master in masters.items():
        if master[:3] in used_pins:
            kept.add(instance)

    first = INSTANCE.search(text)
    header = text[:first.start()]
    with open(path, "w") as handle:
        handle.write(header)
        for instance in sorted(kept):
            handle.write(blocks[instance] + "\n")
        for line in re.findall(r"^\s*assign\s.*;$", text, re.M):
            handle.write(line + "\n")
        handle.write("endmodule\n")
    print(f"Scan cone: {len(kept)} of {len(masters)} kit cells, macros and logic ahead of D and ENA left out")


if __name__ == "__main__":
    main()
