# =============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# =============================================================================

# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
