#!/usr/bin/env python3
# ============================================================================
# ci_check.py : verdict on the placed-flow logs and check report
# ============================================================================

import pathlib
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*('[^']*' not found|no valid objects)")


def section(lines, name):
    """Lines between CI BEGIN name and CI END name; None when either is missing."""
    try:
        start = lines.index(f"CI BEGIN {name}")
        end = lines.index(f"CI END {name}", start)
    except ValueError:
        return None
    return lines[start + 1:end]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: ci_check.py CHECK_LOG [FLOW_LOG ...]")
    failures = []
    paths = [pathlib.Path(name) for name in sys.argv[1:]]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        print(f"FAIL logs missing: {', '.join(missing)}")
        return 1

    lines = [line.rstrip() for line in paths[0].read_text(errors="replace").splitlines()]
    if "CI DONE" not in lines:
        failures.append("check session did not finish")

    errors = [line for line in lines if "[ERROR" in line]
    if errors:
        failures.append(f"check session errors: {errors[0]}")

    sdc = section(lines, "sdc")
    if sdc is None:
        failures.append("SDC was not read")
    else:
        unmatched = [line for line in sdc if UNMATCHED.search(line)]
        if unmatched:
            failures.append(f"{len(unmatched)} SDC warnings, first: {unmatched[0]}")

    setup = section(lines, "check_setup")
    if setup is None:
        failures.append("check_setup did not run")
    else:
        findings = [line for line in setup if line.strip()]
        if findings:
            failures.append(f"check_setup: {findings[0]} ({len(findings)} lines)")

    for key, what in (("unconstrained_endpoints", "unconstrained endpoints"),
                      ("supply_pins_unconnected", "supply pins unconnected")):
        counts = [int(m.group(1)) for m in (re.fullmatch(rf"CI {key} (\d+)", line) for line in lines) if m]
        if len(counts) != 1:
            failures.append(f"count of {what} missing")
        elif counts[0]:
            failures.append(f"{counts[0]} {what}")

    for net in ("VDD", "VSS"):
        grid = section(lines, f"power_grid {net}")
        if grid is None:
            failures.append(f"power grid check of {net} did not finish")
        else:
            findings = [line for line in grid if "WARNING" in line or "ERROR" in line]
            if findings:
                failures.append(f"power grid {net}: {findings[0]}")

    for path in paths[1:]:
        for line in path.read_text(errors="replace").splitlines():
            if UNMATCHED.search(line):
                failures.append(f"{path.name}: {line.strip()}")
                break

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"CI CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
