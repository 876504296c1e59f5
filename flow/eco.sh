#!/bin/sh
# ============================================================================
# eco.sh : post-route ECO rounds of rdoq, a session each
# ============================================================================
#
# Usage: eco.sh RESULTS_DIR ORFS_COMMAND...
# Runs eco.tcl round after round until a round writes 5_route.odb, then
# eco_route.tcl where RDOQ_ECO_ROUTE is 1 and a margin is still missed.

set -e
results=$1
shift

rounds=16
round=0
database=5_3_fillcell.odb
apply=
state="setup 1"
rm -f "$results"/5_4_eco_*.odb "$results"/5_4_eco_*.swaps "$results"/5_4_eco_*.next

while :; do
  round=$((round + 1))
  if [ $round -gt $rounds ]; then
    echo "eco: no result after $rounds rounds" >&2
    exit 1
  fi
  "$@" run RUN_SCRIPT="$RDOQ_FLOW_DIR/eco.tcl" RUN_LOG_NAME_STEM=5_4_eco_$round \
    ECO_DB=$database ECO_APPLY=$apply ECO_OUT=5_4_eco_$round.odb ECO_STATE="$state" \
    ECO_SWAPS=5_4_eco_$round.swaps ECO_NEXT=5_4_eco_$round.next
  next=$results/5_4_eco_$round.next
  if [ ! -s "$next" ]; then
    echo "eco: round $round wrote no state" >&2
    exit 1
  fi
  if [ -n "$apply" ]; then
    database=5_4_eco_$round.odb
  fi
  state=$(cat "$next")
  case $state in
    met|missed) break ;;
  esac
  apply=5_4_eco_$round.swaps
done

swaps=$(cat "$results"/5_4_eco_*.swaps 2>/dev/null | wc -l)
echo "eco: $swaps threshold-voltage swaps in $round rounds, margins $state"

if [ "$state" = missed ] && [ "$RDOQ_ECO_ROUTE" = 1 ]; then
  "$@" run RUN_SCRIPT="$RDOQ_FLOW_DIR/eco_route.tcl" RUN_LOG_NAME_STEM=5_4_eco_route
fi
