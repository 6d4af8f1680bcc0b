#!/usr/bin/env bash
# ============================================================================
# compare_pins_moved.sh  Pin comparison on a shorter DEF with a pin moved
# ============================================================================
# Writes a copy of the placed shorter DEF in which the north pin
# s_axi_awvalid stands one track (0.46 um) further east, runs the pin
# comparison on it and passes only if the comparison fails on that pin.

set -euo pipefail

build=${BUILD:-build}
base=$build/spc/base/3_place.def
short=$build/spc/short/3_place.def
work=$build/spc/short/moved_pin
mkdir -p "$work"

for def in "$base" "$short"; do
  if [[ ! -f $def ]]; then
    echo "no placed DEF at $def" >&2
    exit 1
  fi
done

awk '
  /^ *- s_axi_awvalid / { pin = 1 }
  pin && /\+ (FIXED|PLACED) \(/ {
    match($0, /\( -?[0-9]+ /)
    x = substr($0, RSTART + 2, RLENGTH - 3)
    sub(/\( -?[0-9]+ /, "( " x + 460 " ")
    pin = 0
  }
  { print }
' "$short" > "$work/3_place.def"
if cmp -s "$short" "$work/3_place.def"; then
  echo "the pin s_axi_awvalid was not found in $short" >&2
  exit 1
fi

status=0
tclsh scripts/compare_pins.tcl "$base" "$work/3_place.def" > "$work/compare.txt" 2>&1 || status=$?
if [[ $status -ne 1 ]]; then
  cat "$work/compare.txt"
  echo "the pin comparison gave exit $status on a moved pin, not 1" >&2
  exit 1
fi
grep -q "^DIFFERENT s_axi_awvalid:" "$work/compare.txt"
echo "pin comparison failed on the moved pin, as it must"
