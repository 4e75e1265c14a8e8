# =============================================================================
# abstract.tcl
# Partition abstract or timing view, one per session
# =============================================================================

# One corner per session, because with several loaded every view takes the
# slow corner's clock-to-output.
read_db $::env(ABSTRACT_DB)

set view $::env(ABSTRACT_VIEW)
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
    exit
}

read_liberty $::env([string toupper $view]_LIB_FILES)

# A routed partition is timed on its built tree and extracted wires
set routed [expr {[info exists ::env(ABSTRACT_PARASITICS)] && $::env(ABSTRACT_PARASITICS) eq "extraction"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Timing sees the extracted wires only once they are read back
    set spef [file rootname $::env(ABSTRACT_OUT)].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$view \
    -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_OUT)
