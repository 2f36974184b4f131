source [file join [file dirname [info script]] sram_clock.tcl]
detailed_placement

# port budgets against the built tree
# The flow has unset SDC_FILE by now, so the constraints come in under their
# own name; at_mean_arrival then gives each budget its reference pin.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
