#!/usr/bin/env bash
# ============================================================================
# check_views_bad.sh  View check on a netlist with an unknown cell
# ============================================================================
# Gives the view check the hand-off views of one outline with a netlist in
# which one cell names a master that no library holds, and passes only if
# the check fails.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
: "${VIEW_WARNINGS:?VIEW_WARNINGS must name the list of allowed warnings}"
build=${BUILD:-build}
outline=${OUTLINE:-base}
handoff=$build/handoff/$outline
work=$build/spc/$outline/handoff/bad_views
rm -rf "$work"
mkdir -p "$work"

for file in spc.lef spc.v spc_slow.lib spc_typical.lib spc_fast.lib \
            spc_slow.spef spc_typical.spef spc_fast.spef; do
  if [[ ! -f $handoff/$file ]]; then
    echo "no file at $handoff/$file" >&2
    exit 1
  fi
  [[ $file == spc.v ]] || ln -s "$(realpath "$handoff/$file")" "$work/$file"
done

awk '
  !done && /^ sky130_fd_sc_hd__[a-z0-9_]+ / {
    sub(/sky130_fd_sc_hd__[a-z0-9_]+/, "sky130_fd_sc_hd__missing_1")
    done = 1
  }
  { print }
' "$handoff/spc.v" > "$work/spc.v"
if ! grep -q sky130_fd_sc_hd__missing_1 "$work/spc.v"; then
  echo "no cell line found in $handoff/spc.v" >&2
  exit 1
fi

status=0
bash scripts/check_views.sh "$work" "$work/view_check.log" > "$work/check.txt" 2>&1 || status=$?
if [[ $status -ne 1 ]]; then
  cat "$work/check.txt"
  echo "the view check gave exit $status on an unknown cell, not 1" >&2
  exit 1
fi
grep -q "view check FAILED" "$work/check.txt"
grep -q sky130_fd_sc_hd__missing_1 "$work/view_check.log"
echo "view check failed on the unknown cell, as it must"
