# PORT BUDGETS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again here and timing is repaired only after that.
set ::clock_tree_built 1
read_sdc $::env(SIC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
