#!/usr/bin/env bash
# ============================================================================
# lanes.sh : testbench runs of a build at another lane count
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Build with the lane count given, 8 by default
lane_count=${1:-8}
build=build/lanes$lane_count
mkdir -p "$build"
rtl=(rtl/rdoq_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rdoq_pkg.sv ] || rtl+=("$file")
done
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module rdoq_tb -Irtl +define+RDOQ_LANES=$lane_count \
     "${rtl[@]}" tb/cells/*.sv tb/rdoq_ref_pkg.sv tb/rdoq_tb.sv \
     --Mdir "$build" -o rdoq_tb > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
failed=0
for run in "+test=workload" "+test=mixed +seed=1" "+test=mixed +seed=2" "+test=operands" "+test=reset_core"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/rdoq_tb" $run +period_ns=1.0 > "$log" 2>&1 || true
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL $(grep -m1 -E 'BENCH FAIL|%Error' "$log" | cut -c1-160)"
    failed=1
  fi
done

# Figures against 1024/LANES + 32 cycles
log="$build/test=workload.log"
lanes=$(awk '/^FIGURE lanes /{print $3}' "$log")
interval=$(awk '/^FIGURE tu32_interval_cycles /{print $3}' "$log")
latency=$(awk '/^FIGURE tu32_latency_cycles /{print $3}' "$log")
if [ -z "$lanes" ] || [ -z "$interval" ] || [ -z "$latency" ]; then
  echo "workload printed no figures"
  exit 1
fi
limit=$((1024 / lane_count + 32))
echo "lanes $lanes, interval $interval, latency $latency, limit $limit cycles"
if [ "$lanes" -ne "$lane_count" ]; then
  echo "FAIL: the build has $lanes lanes, not $lane_count"
  failed=1
fi
if [ "$interval" -gt "$limit" ]; then
  echo "FAIL: interval $interval cycles exceeds $limit"
  failed=1
fi
if [ "$latency" -gt "$limit" ]; then
  echo "FAIL: latency $latency cycles exceeds $limit"
  failed=1
fi
exit $failed
