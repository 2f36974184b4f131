# port budgets behind the tree
# The constraints are read again now that the tree is built, so that every port delay counts from the mean
# clock arrival at the registers, and only then is timing repaired. The spine's trees are first brought to
# the tiles' arrival, and the constraints read once more on the balanced tree, so hold is repaired here too,
# against the tiles' own hold arcs.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] balance.tcl]
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
# The chip-side ports reach their band buffers straight across the die margin, and a repair cell on such
# a net would crowd the band, so those nets are left as they are.
set_dont_touch [get_nets -of_objects [get_ports {rx* tx*}]]
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] test_drivers.tcl]
detailed_placement
