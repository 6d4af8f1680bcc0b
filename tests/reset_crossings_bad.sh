#!/usr/bin/env bash
# ============================================================================
# reset_crossings_bad.sh  Reset crossing check on bad inputs
# ============================================================================
# Passes only if the check fails on the netlist of release 1.2, whose core
# samples signals cleared by the control port's reset and the other way
# round, and stops without a verdict where it cannot decide: a missing
# netlist or library, cells with no Liberty cell, a flop that no clock
# reaches and a netlist without registers. A small clean netlist must pass,
# so that the check is seen to pass at all.

set -euo pipefail

: "${PNR_RUN:?PNR_RUN must name the command that runs a layout script}"
: "${NETLIST:?NETLIST must name the netlist of release 1.2}"
: "${LIBERTY:?LIBERTY must name the cell and SRAM Liberty files}"
sdc=${SDC:-constraints/spc_func.sdc}
work=${WORK:-build/spc/reset_crossings/bad}
rm -rf "$work"
mkdir -p "$work"

if [[ ! -f $NETLIST ]]; then
  echo "no $NETLIST: synthesize release 1.2 first" >&2
  exit 1
fi

# Netlist, Liberty files, constraints, case name
check() {
  NETLIST=$1 LIBERTY=$2 CHECK_SDC=$3 CROSSINGS_OUT=$work/$4.txt \
    $PNR_RUN scripts/reset_crossings.tcl > "$work/$4.log" 2>&1
}

expect_undecided() {
  local name=$1 pattern=$2
  shift 2
  if check "$@" "$name"; then
    echo "$name: passed, but must stop" >&2
    exit 1
  fi
  if grep -q -E '^reset crossings (PASS|FAIL)' "$work/$name.log" || ! grep -q -- "$pattern" "$work/$name.log"; then
    tail -5 "$work/$name.log" >&2
    echo "$name: did not stop with '$pattern'" >&2
    exit 1
  fi
  echo "$name: stops as it should ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-90))"
}

# Release 1.2
if check "$NETLIST" "$LIBERTY" "$sdc" release_1_2; then
  echo "release_1_2: passed, but must fail" >&2
  exit 1
fi
verdict=$(tail -n 1 "$work/release_1_2.txt" 2>/dev/null || true)
if [[ ! $verdict =~ ^reset\ crossings\ FAIL:\ [1-9][0-9]*\ flops ]]; then
  tail -5 "$work/release_1_2.log" >&2
  echo "release_1_2: no FAIL line" >&2
  exit 1
fi
echo "release_1_2: fails as it should ($verdict)"

# Missing inputs
cell_liberty=$(tr ' ' '\n' <<< "$LIBERTY" | grep sky130_fd_sc_hd__ || true)
if [[ -z $cell_liberty ]]; then
  echo "LIBERTY names no sky130_fd_sc_hd library" >&2
  exit 1
fi
expect_undecided missing_netlist "missing file" "$work/none.v" "$LIBERTY" "$sdc"
expect_undecided missing_library "missing file" "$NETLIST" "$LIBERTY $work/none.lib" "$sdc"

# The SRAM macros left without their Liberty cell
expect_undecided unmapped_cells "have no Liberty cell" "$NETLIST" "$cell_liberty" "$sdc"

# The first flop of the netlist clocked from a reset port
awk '!done && /^ *sky130_fd_sc_hd__df/ { found = 1 }
     found && !done && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(rst_n)"); done = 1 }
     { print }' "$NETLIST" > "$work/unclocked.v"
if cmp -s "$NETLIST" "$work/unclocked.v"; then
  echo "no flop clock pin found in $NETLIST" >&2
  exit 1
fi
expect_undecided unclocked "no clock reaches" "$work/unclocked.v" "$LIBERTY" "$sdc"

# A netlist without registers
grep -v -E '^ *sky130_fd_sc_hd__(df|sdlclkp)' tests/reset_crossings/clean.v > "$work/no_registers.v"
expect_undecided no_registers "has no registers" "$work/no_registers.v" "$LIBERTY" tests/reset_crossings/clean.sdc

# A clean netlist passes
if ! check tests/reset_crossings/clean.v "$LIBERTY" tests/reset_crossings/clean.sdc clean; then
  tail -5 "$work/clean.log" >&2
  echo "clean: failed, but must pass" >&2
  exit 1
fi
if ! grep -q ', 2 synchronizer stages$' "$work/clean.txt"; then
  echo "clean: the two stages of u_core_sees_axi_reset are not recognized" >&2
  exit 1
fi
echo "clean: passes as it should ($(tail -n 1 "$work/clean.txt"))"

echo "the reset crossing check fails on every bad input"
