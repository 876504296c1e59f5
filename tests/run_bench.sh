#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the top-level testbench and run it
# ============================================================================
# With no argument every run of the testbench is made. Otherwise the
# arguments are the plusargs of one run, for example +test=mixed +seed=3.
set -euo pipefail
cd "$(dirname "$0")/.."

# Build, with the bench's probes into the RTL hierarchy, which the
# sign-off's builds leave out
build=build/tb
mkdir -p "$build"
rtl=(rtl/rdoq_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rdoq_pkg.sv ] || rtl+=("$file")
done
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module rdoq_tb -Irtl +define+RDOQ_BENCH_PROBES ${BENCH_DEFINES:-} \
     "${rtl[@]}" tb/cells/*.sv tb/rdoq_ref_pkg.sv tb/rdoq_tb.sv \
     --Mdir "$build" -o rdoq_tb > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
if [ $# -gt 0 ]; then
  runs=("$*")
else
  runs=("+test=workload"
        "+test=mixed +seed=1"
        "+test=mixed +seed=2"
        "+test=tables"
        "+test=reset_core"
        "+test=reset_cfg"
        "+test=snapshot"
        "+test=extremes"
        "+test=commit"
        "+test=operands"
        "+test=cases +case=tests/cases/mixed.txt"
        "+test=cases +case=tests/cases/extremes.txt")

  # Each run again from random initial state, as the gate-level runs start.
  # A result that rests on a register or table entry never reset or written
  # fails here.
  starts=()
  for seed in 1 2 3; do
    for run in "${runs[@]}"; do
      starts+=("$run +verilator+rand+reset+2 +verilator+seed+$seed")
    done
  done
  runs+=("${starts[@]}")
fi

# A run passes when the last line it prints itself is BENCH PASS. Lines
# starting with "- " are the simulator's closing report.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s|/|_|g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/rdoq_tb" $run +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf "%-40s %6.2f s  pass\n" "$name" "$seconds"
  else
    printf "%-40s %6.2f s  FAIL  %s\n" "$name" "$seconds" "$(grep -m1 -E 'BENCH FAIL|%Error' "$log" | cut -c1-160)"
    failed=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $failed
