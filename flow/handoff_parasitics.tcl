# ============================================================================
# handoff_parasitics.tcl  Extracted parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$corner_rules($corner).calibre
write_spef $::env(SPEF_OUT)
