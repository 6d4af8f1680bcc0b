#!/usr/bin/env bash
# ============================================================================
# rebuild_by_content.sh  Stage reruns after date and content edits
# ============================================================================

set -euo pipefail

# REBUILD_BY for the whole check: content, or date, with which it must fail
rebuild_by=${1:-content}
repo=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d "${TMPDIR:-/tmp}/rebuild_by_content.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
tree=$scratch/tree
kit=$scratch/kit
log=$scratch/stages.log
failed=0

# The make that runs this script must not pass its own flags down.
unset MAKEFLAGS MFLAGS MAKEOVERRIDES MAKELEVEL

# ----------------------------------------------------------------------------
# Scratch copy
# ----------------------------------------------------------------------------
# Committed and new files, without build/, which may be a link to a cache
mkdir -p "$tree/build"
git -C "$repo" ls-files -z --cached --others --exclude-standard \
  | tar -C "$repo" --null -T - -cf - | tar -C "$tree" -xf -

# Small stand-ins for the kit views that the rules read
sram=sky130_sram_2kbyte_1rw1r_32x512_8
mkdir -p "$kit/sky130A/libs.ref/sky130_sram_macros/"{lef,lib,gds} \
         "$kit/sky130A/libs.ref/sky130_fd_sc_hd/gds"
printf 'MACRO %s\n  PIN addr0[0]\n    DIRECTION INPUT ;\n  END addr0[0]\nEND %s\n' "$sram" "$sram" \
  > "$kit/sky130A/libs.ref/sky130_sram_macros/lef/$sram.lef"
printf 'library (%s) {\n  max_transition : 0.04 ;\n}\n' "$sram" \
  > "$kit/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib"
echo "sram gds" > "$kit/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds"
echo "cell gds" > "$kit/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"

# ----------------------------------------------------------------------------
# Build and compare
# ----------------------------------------------------------------------------
export STAGE_LOG=$log
stub=$tree/tools/rebuild_stub.sh
make_vars=(
  REBUILD_BY="$rebuild_by" THREADS=1 PDK_ROOT="$kit" FLOW_HOME="$kit/flow"
  SYNTH="$stub synth" PNR="$stub pnr" PNR_RUN="$stub pnr" KLAYOUT="$stub klayout"
  SIM="$stub sim" EQUIV="$stub equiv" SIGNOFF="$stub signoff"
  NETLIST=build/spc/synth/spc.v
)

# Builds the base outline to its GDS and checks the stages that ran against
# the list in 2. The scratch copy has no history, so the layout is built from
# the current synthesis netlist rather than the base layers' release RTL.
build_and_expect() {
  local label=$1 expected ran
  expected=$(printf '%s\n' $2 | sort | xargs)
  : > "$log"
  if ! timeout 120 make -C "$tree" --no-print-directory gds OUTLINE=base "${make_vars[@]}" \
       > "$scratch/make_$label.log" 2>&1; then
    echo "FAIL ($label) make stopped:"
    tail -n 20 "$scratch/make_$label.log"
    failed=1
    return
  fi
  ran=$(sort "$log" | xargs)
  if [[ $ran == "$expected" ]]; then
    echo "pass ($label) ran: ${ran:-nothing}"
  else
    echo "FAIL ($label) ran: ${ran:-nothing}; expected: ${expected:-nothing}"
    failed=1
  fi
}

all_stages="synth base/1_floorplan base/2_scan base/3_place base/4_cts base/5_route base/5_eco base/5_eco1 base/5_eco2 base/5_eco3 base/5_eco4 base/5_mend base/5_trim base/6_final base/final_gds"
echo "rebuild check with REBUILD_BY=$rebuild_by"

# (a) First build
build_and_expect a "$all_stages"

# (b) Every source and kit file with a new date, its content unchanged. The
# pause puts the new dates clearly after those of the outputs.
sleep 1
find "$tree" -path "$tree/build" -prune -o -type f -exec touch {} +
find "$kit" -type f -exec touch {} +
build_and_expect b ""

# (c) A new shift clock period, read from the clock tree stage on
sdc=$tree/constraints/spc_shift.sdc
cp "$sdc" "$scratch/spc_shift.sdc"
sed -i 's/-period 40\.0 /-period 40.5 /' "$sdc"
if cmp -s "$sdc" "$scratch/spc_shift.sdc"; then
  echo "FAIL (c) the shift clock period was not found in constraints/spc_shift.sdc"
  failed=1
fi
build_and_expect c "base/4_cts base/5_route base/5_eco base/5_eco1 base/5_eco2 base/5_eco3 base/5_eco4 base/5_mend base/5_trim base/6_final base/final_gds"

# (d) An edit of the placement script, dated back to 2001
echo 'set placement_note 1' >> "$tree/flow/place.tcl"
touch -d '2001-01-01 00:00' "$tree/flow/place.tcl"
build_and_expect d "base/3_place base/4_cts base/5_route base/5_eco base/5_eco1 base/5_eco2 base/5_eco3 base/5_eco4 base/5_mend base/5_trim base/6_final base/final_gds"

# (e) A comment in the clock tree script. The stage reruns and writes the
# same database, which starts nothing after it.
echo '# the stage writes the same database after this line' >> "$tree/flow/cts.tcl"
build_and_expect e "base/4_cts"

if [[ $failed -ne 0 ]]; then
  echo "rebuild check FAILED with REBUILD_BY=$rebuild_by"
  exit 1
fi
echo "rebuild check passed with REBUILD_BY=$rebuild_by"
