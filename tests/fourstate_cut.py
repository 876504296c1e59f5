#!/usr/bin/env python3
# ============================================================================
# fourstate_cut.py : netlist copy with one output flop's D undriven
# ============================================================================
import argparse
import re
import sys

CELL = re.compile(r"^[ \t]*(\w+_ASAP7_75t_(?:R|L|SL))[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
UNDRIVEN = "fourstate_undriven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="lvl_valid")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Driver of the port inside the module that holds it
    for module in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        drivers = {}
        for cell in CELL.finditer(module.group(0)):
            for pin, net in PIN.findall(cell.group(3)):
                if pin in OUTPUTS:
                    drivers[net.strip()] = cell
        net = args.port
        if net not in drivers:
            continue

        # Back through buffers and inverters to the flop
        for _ in range(32):
            cell = drivers.get(net)
            if cell is None:
                sys.exit(f"FAIL {net} has no driving cell in module {module.group(1)}")
            master = cell.group(1)
            if re.match(r"(DFF|SDF)", master):
                break
            if not re.match(r"(BUF|INV|HB)", master):
                sys.exit(f"FAIL {args.port} is driven by {master}, not by a flop")
            net = dict(PIN.findall(cell.group(3)))["A"].strip()
        else:
            sys.exit(f"FAIL no flop behind {args.port}")

        # D of that flop on an undriven net
        body = cell.group(0)
        cut, count = re.subn(r"\.D\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", f".D({UNDRIVEN})", body)
        if count != 1:
            sys.exit(f"FAIL flop {cell.group(2)} has {count} D pins")
        start = module.start() + cell.start()
        indent = re.match(r"[ \t]*", body).group(0)
        text = text[:start] + f"{indent}wire {UNDRIVEN};\n" + cut + text[start + len(body):]
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"D of {master} {cell.group(2)} in module {module.group(1)} left undriven")
        return

    sys.exit(f"FAIL no cell drives {args.port}")


if __name__ == "__main__":
    main()
