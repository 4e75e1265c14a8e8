# =============================================================================
# post_global_route.tcl
# Repair on the global route's parasitics, guides written again
# =============================================================================

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR),
# because it keeps hold slack in hand at ends that already meet the margin:
# it added 813 hold cells for 26 ends. This repair pads only the ends that
# miss. The SRAM inputs keep the margin that the tree's repair gave them; a
# second round of it here put 155 delay cells into bank channel B, and the
# route overflowed there.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_helper
repair_timing_helper -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# The flow wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
