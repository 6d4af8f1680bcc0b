#!/usr/bin/env bash
# ============================================================================
# check_views.sh  Load check of one outline's hand-off views
# ============================================================================
# Usage: PNR_RUN=... VIEW_WARNINGS=... bash scripts/check_views.sh HANDOFF_DIR LOG

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
: "${VIEW_WARNINGS:?VIEW_WARNINGS must name the list of allowed warnings}"
handoff_dir=$1
log=$2
if [[ ! -f $VIEW_WARNINGS ]]; then
  echo "view check FAILED: no list of allowed warnings at $VIEW_WARNINGS" >&2
  exit 1
fi

status=0
HANDOFF_DIR=$handoff_dir $PNR_RUN scripts/check_views.tcl > "$log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  grep -E '^(fault|Error)|ERROR' "$log" || tail -n 20 "$log"
  echo "view check FAILED: the load script stopped with exit $status" >&2
  exit 1
fi

# Every error and warning counts, except those on the list, each of which
# gives the reason that it does not matter to the views
allowed=$(grep -Ev '^(#|$)' "$VIEW_WARNINGS" || true)
problems=$(grep -E '\[(ERROR|WARNING|CRITICAL)|^(Error|Warning)' "$log" \
           | { if [[ -n $allowed ]]; then grep -Ev -f <(echo "$allowed"); else cat; fi; } || true)
if [[ -n $problems ]]; then
  echo "$problems" | head -n 20
  echo "view check FAILED: $(echo "$problems" | wc -l) errors or warnings in $log" >&2
  exit 1
fi

if ! tail -n 1 "$log" | grep -qx 'views loaded'; then
  tail -n 20 "$log"
  echo "view check FAILED: the load script did not finish" >&2
  exit 1
fi
grep -E '^(netlist|spc)' "$log"
echo "view check passed"
