#!/usr/bin/env bash
# ============================================================================
# rebuild_stub.sh  Stand-in for the tools in the rebuild check
# ============================================================================

set -euo pipefail
: "${STAGE_LOG:?STAGE_LOG must name the log of the steps that ran}"

# Outputs are a digest of the non-comment lines of what the real step reads,
# so a comment edit gives the same output and any other edit a new one.
digest() { cat "$@" | grep -v '^[[:space:]]*#' | sha256sum | cut -c1-16; }

tool=$1
shift
case $tool in

  # gatesyn --run-record FILE SCRIPT -out DIR -threads N SOURCES...
  synth)
    files=()
    while [[ $# -gt 0 ]]; do
      case $1 in
        -out) out=$2; shift 2 ;;
        --run-record|-threads) shift 2 ;;
        -*) shift ;;
        *) files+=("$1"); shift ;;
      esac
    done
    echo synth >> "$STAGE_LOG"
    echo "// $(digest "${files[@]}" constraints/spc_func.sdc constraints/spc_common.sdc)" > "$out/spc.v"
    echo "FLOW-040 netlist written"
    ;;

  # laypnr OPTIONS... SCRIPT, with the stage set-up in the environment
  pnr)
    script=${!#}
    case $script in
      flow/floorplan.tcl) stage=1_floorplan; input=$NETLIST ;;
      flow/scan_swap.tcl) stage=2_scan;      input=$RUN_DIR/1_floorplan.odb ;;
      flow/place.tcl)     stage=3_place;     input=$RUN_DIR/2_scan.odb ;;
      flow/cts.tcl)       stage=4_cts;       input=$RUN_DIR/3_place.odb ;;
      flow/route.tcl)     stage=5_route;     input=$RUN_DIR/4_cts.odb ;;
      flow/eco.tcl)       stage=$ECO_OUTPUT; input=$RUN_DIR/$ECO_INPUT.odb ;;
      flow/mend.tcl)      stage=5_mend;      input=$RUN_DIR/5_eco.odb ;;
      flow/trim.tcl)      stage=5_trim;      input=$RUN_DIR/5_mend.odb ;;
      flow/finish.tcl)    stage=6_final;     input=$RUN_DIR/5_trim.odb ;;
      *) echo "stub: no stage runs $script" >&2; exit 1 ;;
    esac
    echo "$OUTLINE/$stage" >> "$STAGE_LOG"
    reads=("$script" "$input" flow/setup.tcl flow/read_constraints.tcl "$SDC" constraints/spc_common.sdc)
    if grep -q 'scenes.tcl' "$script"; then
      reads+=(flow/scenes.tcl "$SHIFT_SDC")
    fi
    sum=$(digest "${reads[@]}")
    echo "odb $stage $sum" > "$RUN_DIR/$stage.odb"
    echo "def $stage $sum" > "$RUN_DIR/$stage.def"
    if [[ $stage == 6_final ]]; then
      cp "$RUN_DIR/6_final.def" "$RUN_DIR/final.def"
    fi
    ;;

  # klayout -zz -r SCRIPT -rd NAME=VALUE...
  klayout)
    while [[ $# -gt 0 ]]; do
      case $1 in
        -rd)
          case $2 in
            def_file=*) def=${2#def_file=} ;;
            gds_file=*) gds=${2#gds_file=} ;;
          esac
          shift 2 ;;
        *) shift ;;
      esac
    done
    echo "$(basename "$(dirname "$gds")")/final_gds" >> "$STAGE_LOG"
    echo "gds $(digest "$def" flow/gds.py)" > "$gds"
    echo "gds written"
    ;;

  *)
    echo "$tool" >> "$STAGE_LOG"
    echo "stub: $tool is not part of the rebuild check" >&2
    exit 1
    ;;
esac
