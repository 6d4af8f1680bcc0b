# ============================================================================
# tools.mk  Commands that run each step of the flow
# ============================================================================

# Synthesis, place and route, simulation, equivalence
SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck

# Thread counts are pinned so that runs repeat exactly
THREADS      ?= 8
PNR_RUN       = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Global route options of this router alone: routes held to the tracks, or
# the upper layers are routed off them where the die is crowded
PNR_GLOBAL_ROUTE_ARGS ?= -keep_to_tracks

# Repair on global routes held to the cells of failing paths
PNR_ROUTE_REPAIR_ARGS ?= -few_cells

# Warnings of the router that the check of the hand-off views allows
VIEW_WARNINGS ?= tools/view_warnings.txt
