#!/usr/bin/env bash
# ============================================================================
# standalone_sdc_changed.sh  Slack comparison with one port delay changed
# ============================================================================
# Writes a copy of the stand-alone functional constraints in which in_valid
# alone has its slow-corner -max input delay 10 ps later, times it at the
# slow corner and passes only if the slack comparison fails on that port.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
build=${BUILD:-build}
outline=${OUTLINE:-base}
handoff=$build/handoff/$outline
run_dir=$build/spc/$outline
project=$run_dir/handoff/slack_project_func_slow.txt
work=$run_dir/handoff/changed_delay
mkdir -p "$work"

for file in "$handoff/spc_func.sdc" "$handoff/spc_slow.spef" "$project"; do
  if [[ ! -f $file ]]; then
    echo "no file at $file" >&2
    exit 1
  fi
done

awk '
  /^  slow \{/ { arm = 1 }
  /^  \}/      { arm = 0 }
  arm && !done && /^    set_input_delay -clock clk -max [0-9.]+ \[get_ports \{in_valid / {
    print
    printf "    set_input_delay -clock clk -max %.4f [get_ports in_valid]\n", $5 + 0.010
    done = 1
    next
  }
  { print }
' "$handoff/spc_func.sdc" > "$work/spc_func.sdc"
if ! grep -q 'get_ports in_valid\]' "$work/spc_func.sdc"; then
  echo "the input delay of in_valid was not found in $handoff/spc_func.sdc" >&2
  exit 1
fi

RUN_DIR=$run_dir VIEWS_DIR=$build/spc/views CORNER=slow SPEF=$handoff/spc_slow.spef \
  CHECK_SDC=$work/spc_func.sdc SLACK_OUT=$work/slack.txt \
  $PNR_RUN scripts/sdc_slack.tcl > "$work/slack.log" 2>&1 \
  || { tail -n 20 "$work/slack.log"; exit 1; }

status=0
tclsh scripts/compare_sdc_slack.tcl "$project" "$work/slack.txt" "Changed in_valid delay" \
  > "$work/compare.txt" 2>&1 || status=$?
if [[ $status -ne 1 ]]; then
  cat "$work/compare.txt"
  echo "the slack comparison gave exit $status on a changed port delay, not 1" >&2
  exit 1
fi
grep -q "^DIFFERENT in_valid max slack" "$work/compare.txt"
echo "slack comparison failed on the changed port delay, as it must"
