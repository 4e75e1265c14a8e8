# =============================================================================
# post_global_route.tcl
# Repair on the global route's parasitics, guides written again
# =============================================================================

# The flow's own repair at this step is skipped (SKIP_INCREMENTAL_REPAIR),
# because it keeps hold slack in hand at ends that already meet the margin.
# Hold waits for the extracted wires here too: the global route's estimate
# puts the top's register leaves 0.4 ns later than extraction does at the
# fast corner.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -verbose
source $::env(SETUP_REPAIR_TCL)
setup_repair margin $::env(SETUP_SLACK_MARGIN) tns $::env(TNS_END_PERCENT) label "global route setup repair"
detailed_placement
check_placement -verbose
# The flow's log_cmd writes each route command into the log, where the
# layout's overflow check judges the route after the last one.
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_update.rpt

# The update reroutes only the nets that the repair touched, in as few as
# three rounds, and can leave an edge over where the repair's buffers crowd a
# channel. The whole route is made again from the repaired netlist with the
# first route's round limit, so that the detailed router starts from a
# complete route of the final netlist. The update's congestion markers go
# first, so that the report holds this route's markers alone; a route with
# none writes no report, so an old one goes too.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete -force $::env(REPORTS_DIR)/congestion_post_repair.rpt
log_cmd global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# The flow wrote the guides before this hook
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
