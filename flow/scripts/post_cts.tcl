# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree exists, so that port delays count from the registers' mean clock
# arrival. The flow's own repair after the tree is skipped for this reason.
set ::clock_tree_built 1
source $::env(RAST_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
