# =============================================================================
# lead_load.tcl
# One corner's database and parasitics for the lead scripts
# =============================================================================

# One corner's libraries, so that the flow's SDC, which names the slow
# library, is not read; the constraints come from the project's SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(LEAD_DB)]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, an earlier one estimated
set corner [lindex $::env(CORNERS) 0]
if {$::env(LEAD_PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(OBJECTS_DIR) lead_$corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
