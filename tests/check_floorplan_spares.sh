#!/usr/bin/env bash
# ============================================================================
# check_floorplan_spares.sh  Floorplan check on placed DEFs with spares broken
# ============================================================================
# Writes two copies of the placed base DEF, one with a spare input taken off
# its tie net and one without the tie cells of the east clusters, and passes
# only if the floorplan check fails on each for the spare cells.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
build=${BUILD:-build}
placed=$build/spc/base/3_place.def
work=$build/spc/base/broken_spares
mkdir -p "$work"

if [[ ! -f $placed ]]; then
  echo "no placed DEF at $placed" >&2
  exit 1
fi

expect_failure() {
  local name=$1 pattern=$2
  if cmp -s "$placed" "$work/$name.def"; then
    echo "the edit for $name changed nothing in $placed" >&2
    exit 1
  fi
  if PLACED_DEF=$work/$name.def CHECK_REPORT=$work/$name.txt OUTLINE=base \
     RUN_DIR=$build/spc/base VIEWS_DIR=$build/spc/views \
     $PNR_RUN scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "the floorplan check passed $name" >&2
    exit 1
  fi
  grep -q "$pattern" "$work/$name.txt"
  echo "floorplan check failed on $name, as it must"
}

# A spare input left open
sed -E 's/ \( spare_x4y2_inv_2_0 A \)//' "$placed" > "$work/open_input.def"
expect_failure open_input "spare cluster contents and ties .* FAIL"

# The east clusters without their tie cells
sed -E -e '/^ *- spare_x7y[0-9]_tie /d' -e 's/ \( spare_x7y[0-9]_tie LO \)//' \
  "$placed" > "$work/east_ties.def"
expect_failure east_ties "farthest row point from a cluster .* FAIL"
