#!/usr/bin/env bash
# ============================================================================
# compare_pins_lef_moved.sh  Pin comparison on an abstract with a pin moved
# ============================================================================
# Writes a copy of the shorter outline's abstract in which the north pin
# s_axi_awvalid stands one track (0.46 um) further east. The comparison
# with the base abstract and the one with the shorter outline's DEF must
# both fail on that pin.

set -euo pipefail

build=${BUILD:-build}
base_layout=${BASE_LAYOUT:-base}
short_layout=${SHORT_LAYOUT:-short}
base=$build/handoff/$base_layout/spc.lef
short=$build/handoff/$short_layout/spc.lef
short_def=$build/spc/$short_layout/final.def
work=$build/spc/$short_layout/moved_abstract_pin
mkdir -p "$work"

for file in "$base" "$short" "$short_def"; do
  if [[ ! -f $file ]]; then
    echo "no file at $file" >&2
    exit 1
  fi
done

awk '
  /^ *PIN s_axi_awvalid *$/ { pin = 1 }
  pin && /^ *RECT / {
    printf "        RECT  %.3f %s %.3f %s ;\n", $2 + 0.46, $3, $4 + 0.46, $5
    pin = 0
    next
  }
  { print }
' "$short" > "$work/spc.lef"
if cmp -s "$short" "$work/spc.lef"; then
  echo "the pin s_axi_awvalid was not found in $short" >&2
  exit 1
fi

for args in "$base $work/spc.lef" "-same $short_def $work/spc.lef"; do
  status=0
  tclsh scripts/compare_pins.tcl $args > "$work/compare.txt" 2>&1 || status=$?
  if [[ $status -ne 1 ]]; then
    cat "$work/compare.txt"
    echo "compare_pins.tcl $args gave exit $status on a moved pin, not 1" >&2
    exit 1
  fi
  grep -q "^DIFFERENT s_axi_awvalid:" "$work/compare.txt"
done
echo "pin comparison failed on the moved abstract pin, against the base abstract and the DEF, as it must"
