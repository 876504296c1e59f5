#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift through every chain of the stitched netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/flow/results/asap7/rdoq/base/3_3_place_gp.odb}
work=${2:-${CHECKS_WORK:-$root/build/checks}/scan_shift}

fail() {
  echo "SCAN_SHIFT FAIL $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -s $design ]] || fail "stitched design $design not found"

mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/scan_shift_chains.vh "$work"/cone.v "$work"/cells.v "$work"/scan_shift.vvp \
      "$work"/write_verilog.log "$work"/compile.log "$work"/sim.log

# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "read_db $design" > "$work"/write_verilog.tcl
    echo "write_verilog $work/netlist.v" >> "$work"/write_verilog.tcl
    openroad -no_init -exit "$work"/write_verilog.tcl > "$work"/write_verilog.log 2>&1 \
      || fail "netlist not written from $design, see $work/write_verilog.log"
    netlist=$work/netlist.v
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither an .odb nor a .v file"
    ;;
esac
[[ -s $netlist ]] || fail "netlist $netlist is empty"

# A given table stands in for the trace only where a broken netlist must
# reach the simulation
if [[ -n ${SCAN_SHIFT_TABLE:-} ]]; then
  [[ -s $SCAN_SHIFT_TABLE ]] || fail "chain table $SCAN_SHIFT_TABLE not found"
  echo "Chains taken from $SCAN_SHIFT_TABLE, not traced"
  cp "$SCAN_SHIFT_TABLE" "$work"/scan_shift_chains.vh
  python3 "$root"/tests/scan_shift_chains.py "$netlist" --cone "$work"/cone.v
else
  python3 "$root"/tests/scan_shift_chains.py "$netlist" --include "$work"/scan_shift_chains.vh --cone "$work"/cone.v
fi
[[ -s $work/scan_shift_chains.vh && -s $work/cone.v ]] || fail "chain table or scan cone not written"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

python3 "$root"/tests/fourstate_cells.py "$work"/cells.v > /dev/null || fail "cell models not written"

# Only the cone of the scan path, scan enable and clocks is simulated, without
# the SRAMs. The whole netlist takes over 3 s a shift cycle in Icarus, and
# with scan_en high the logic ahead of D and ENA cannot reach a chain without
# an X showing.
iverilog -g2012 -I "$work" -o "$work"/scan_shift.vvp -s scan_shift_tb \
  "$root"/tests/scan_shift_tb.v "$work"/cone.v "$work"/cells.v \
  > "$work"/compile.log 2>&1 || { tail -20 "$work"/compile.log >&2; fail "netlist does not compile, see $work/compile.log"; }

status=0
timeout 1800 vvp -n "$work"/scan_shift.vvp > "$work"/sim.log 2>&1 || status=$?
grep '^SCAN_SHIFT' "$work"/sim.log || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $work/sim.log"

grep -q '^SCAN_SHIFT FAIL' "$work"/sim.log && fail "on $design"
[[ $(grep -c '^SCAN_SHIFT chain' "$work"/sim.log) -eq 16 ]] || fail "not all 16 chains reported in $work/sim.log"
[[ $(grep '^SCAN_SHIFT' "$work"/sim.log | tail -1) == "SCAN_SHIFT PASS" ]] || fail "no verdict in $work/sim.log"
echo "SCAN_SHIFT PASS on $design"
