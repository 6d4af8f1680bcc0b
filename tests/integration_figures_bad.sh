#!/usr/bin/env bash
# ============================================================================
# integration_figures_bad.sh  Integration figures on bad inputs
# ============================================================================
# Passes only if every case below fails as it should: the clock script on a
# missing parasitics file and on the shorter outline's parasitics over the
# base database, the table on a corner report with a garbled line, and the
# layout summary on a final DEF whose scan_out[3] is cut off its chain.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
tclsh=${TCLSH:-tclsh}
build=${BUILD:-build}
signoff=${SIGNOFF_OUT:-build/signoff}
layout=${LAYOUT_NAME:-base}
other_signoff=${OTHER_SIGNOFF:-spc_short}
base=$build/spc/$layout
work=$base/integration_bad
rm -rf "$work"
mkdir -p "$work"

for input in "$base/6_final.odb" "$base/final.def" "$base/reports/clock_insertion_typical.txt" \
             "$signoff/$other_signoff/parasitics/tt_025C_1v80.spef"; do
  if [[ ! -f $input ]]; then
    echo "no $input: run make integration-figures OUTLINE=$layout after sign-off of both outlines" >&2
    exit 1
  fi
done

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$name: passed, but must fail" >&2
    exit 1
  fi
  if ! grep -q -- "$pattern" "$work/$name.log"; then
    tail -5 "$work/$name.log" >&2
    echo "$name: failed without '$pattern'" >&2
    exit 1
  fi
  echo "$name: fails as it should ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-90))"
}

clock_run() {
  FINAL_DB=$base/6_final.odb CORNER=typical VIEWS_DIR=$build/spc/views SPEF=$1 \
    CLOCK_REPORT=$work/clock_insertion_typical.txt $PNR_RUN scripts/clock_insertion.tcl
}

# Missing parasitics
expect_failure missing_spef "cannot read" clock_run "$work/none.spef"

# Parasitics of the other outline, whose nets share many names
expect_failure other_outline "clock drivers without parasitics" \
  clock_run "$signoff/$other_signoff/parasitics/tt_025C_1v80.spef"

# A corner report with one row cut short
for corner in slow typical fast; do
  cp "$base/reports/clock_insertion_typical.txt" "$work/corner_$corner.txt"
  sed -i "s/corner typical (tt_025C_1v80)/corner $corner (tt_025C_1v80)/" "$work/corner_$corner.txt"
done
sed -i -E 's/^(s_axi_aclk +register +[0-9]+ +[0-9.]+ +[0-9.]+).*/\1/' "$work/corner_fast.txt"
if cmp -s "$work/corner_typical.txt" "$work/corner_fast.txt"; then
  echo "the s_axi_aclk register row was not found" >&2
  exit 1
fi
expect_failure garbled_report "unparsed line" \
  "$tclsh" scripts/clock_table.tcl base "$work"/corner_{slow,typical,fast}.txt

# A final DEF with scan_out[3] moved from its chain's last net to a net of its
# own
sed -e 's/ ( PIN scan_out\[3\] )//' \
    -e 's/^\( *- scan_out\[3\] + NET \)scan_out_3 /\1scan_out_3_open /' "$base/final.def" > "$work/final.def"
if cmp -s "$base/final.def" "$work/final.def"; then
  echo "the scan_out[3] connection was not found" >&2
  exit 1
fi
expect_failure cut_chain "FAULT chain 3 ends at" \
  env LAYOUT="$work/final.def" VIEWS_DIR="$build/spc/views" SUMMARY_REPORT="$work/layout_summary.txt" \
  $PNR_RUN scripts/layout_summary.tcl

echo "integration figures fail on every bad input, as they must"
