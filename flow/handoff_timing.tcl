# ============================================================================
# handoff_timing.tcl  Timing view of one corner
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

# The constraints are the hand-off copy of the functional mode without its
# driving cells. A driving cell on the clock ports would be counted into
# every arc of the view.
read_mode_constraints $::env(VIEW_SDC)

write_timing_model -library_name spc_$corner -cell_name spc $::env(LIB_OUT)
