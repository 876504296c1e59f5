#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state reset check of the rdoq netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/asap7/rdoq/base/1_2_yosys.v}
work=${2:-${CHECKS_WORK:-$root/build/checks}/fourstate}

fail() {
  echo "FOURSTATE FAIL $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -s $netlist ]] || fail "netlist $netlist not found"
macros=("$root"/tb/cells/fakeram7_128x64.sv "$root"/tb/cells/fakeram7_64x256.sv "$root"/tb/cells/fakeram_256x64.sv)
for model in "${macros[@]}"; do
  [[ -s $model ]] || fail "macro model $model not found"
done

mkdir -p "$work"
rm -f "$work"/cells.v "$work"/fourstate.vvp "$work"/compile.log "$work"/sim.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The RTL does not elaborate in Icarus 13, so the check runs on a netlist
python3 "$root"/tests/fourstate_cells.py "$work"/cells.v || fail "cell models not written"

iverilog -g2012 -o "$work"/fourstate.vvp -s fourstate_tb \
  "$root"/tests/fourstate_tb.v "$netlist" "$work"/cells.v "${macros[@]}" \
  > "$work"/compile.log 2>&1 || { tail -20 "$work"/compile.log >&2; fail "netlist does not compile, see $work/compile.log"; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

status=0
timeout 900 vvp -n "$work"/fourstate.vvp ${FOURSTATE_PLUSARGS:-} > "$work"/sim.log 2>&1 || status=$?
grep '^FOURSTATE' "$work"/sim.log || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $work/sim.log"

grep -q '^FOURSTATE FAIL' "$work"/sim.log && fail "on $netlist"
[[ $(grep '^FOURSTATE' "$work"/sim.log | tail -1) == "FOURSTATE PASS" ]] || fail "no verdict in $work/sim.log"
echo "FOURSTATE PASS on $netlist"
