# port budgets behind the tree
# The constraints are read again now that the tree is built, so that every port delay counts from the mean
# clock arrival at the registers, and only then is setup repaired. Hold waits until the spine's trees are
# balanced to the insertion delay that the tile's abstract gives, since hold cells bought against an
# unbalanced tree would only crowd the hub.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
