# =============================================================================
# post_cts.tcl
# Constraints on the built tree, then slew and timing repair
# =============================================================================

# Port budgets count from the mean arrival at the registers, which the SDC
# can only read once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
