# =============================================================================
# decap.tcl
# Decap cells and fill in the free rows before routing
# =============================================================================

# Decaps go in ahead of the detailed route, so that the router sees their
# Metal1. insert_decap places them in the order of the static drop that
# analyze_power_grid leaves behind.
analyze_power_grid -net $::env(DECAP_NET)
insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS) -net $::env(DECAP_NET)

# Plain fill closes the gaps too narrow for a decap now, not after routing.
# Repair on the routed design re-lays fill from the masters that are placed,
# and stops on a gap that decaps alone cannot close (DPL-0002).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count and capacitance
set decap_count 0
set decap_area 0.0
set decap_cap 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::env(DECAP_CELLS) [$master getName]]} {
        continue
    }
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set decap_cap [expr {$decap_cap + [dict get $::env(DECAP_CELLS) [$master getName]]}]
}
utl::info FLW 990 [format "Decaps: %d cells, %.0f um2, %.1f pF." $decap_count $decap_area $decap_cap]
