# ============================================================================
# post_cts.tcl : timing repair on the built tree
# ============================================================================

# The mesh budgets count from the tree's mean arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
