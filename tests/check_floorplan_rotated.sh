#!/usr/bin/env bash
# ============================================================================
# check_floorplan_rotated.sh  Floorplan check on a placed DEF with RT turned
# ============================================================================
# Writes a copy of the placed base DEF in which the residual-table SRAM is
# turned from R180 (S) to R0 (N), runs the floorplan check on it and passes
# only if the check fails on the macro orientation.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
build=${BUILD:-build}
placed=$build/spc/base/3_place.def
work=$build/spc/base/rotated_macro
mkdir -p "$work"

if [[ ! -f $placed ]]; then
  echo "no placed DEF at $placed" >&2
  exit 1
fi

sed -E 's/^( *- u_phase\.u_rt\.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( [0-9]+ [0-9]+ \)) S /\1 N /' \
  "$placed" > "$work/3_place.def"
if cmp -s "$placed" "$work/3_place.def"; then
  echo "the macro line was not found in $placed" >&2
  exit 1
fi

if PLACED_DEF=$work/3_place.def CHECK_REPORT=$work/floorplan_check.txt OUTLINE=base \
   RUN_DIR=$build/spc/base VIEWS_DIR=$build/spc/views \
   $PNR_RUN scripts/check_floorplan.tcl \
   > "$work/check.log" 2>&1; then
  echo "the floorplan check passed a turned macro" >&2
  exit 1
fi
grep -q "u_phase.u_rt.u_macro is R0, not R180" "$work/floorplan_check.txt"
echo "floorplan check failed on the turned macro, as it must"
