# port budgets behind the tree
# The constraints are read again now that the tree is built, so that every port delay counts from the mean
# clock arrival at the registers, and only then is timing repaired. The spine taps' delay chains bring the
# spine's registers to the tiles' arrival, so hold is repaired here too, against the tiles' own hold arcs.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
# The chip-side ports are wired straight to their tile pins across the die margin, and a repair cell on
# such a net could only stand in an arm, a millimetre away, so those nets are left as they are.
set_dont_touch [get_nets -of_objects [get_ports {rx* tx*}]]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
