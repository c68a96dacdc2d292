# port budgets after the tree
# The SDC is read again once the tree is built, so that every port delay
# counts from its clock's mean arrival at the registers. Timing is repaired
# only then, which is why the tree step skips its own repair.
set ::clock_tree_built 1
read_sdc $::env(SARP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
