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
