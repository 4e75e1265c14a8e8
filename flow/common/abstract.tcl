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
} else {
    read_liberty $::env([string toupper $view]_LIB_FILES)
    read_sdc $::env(ABSTRACT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    write_timing_model -library_name $::env(DESIGN_NAME)_$view \
        -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_OUT)
}
