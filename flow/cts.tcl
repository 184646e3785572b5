# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of each clock at its registers, which exists
# only once the tree is built, so the flow constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
