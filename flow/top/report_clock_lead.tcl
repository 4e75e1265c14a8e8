# =============================================================================
# report_clock_lead.tcl
# SRAM clock lead over its registers, one corner
# =============================================================================

source [file join [file dirname [info script]] sram_lead_procs.tcl]

# One corner's libraries, so that the flow's SDC, which names the slow
# library, is not read; the constraints come from the project's SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(LEAD_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, an earlier one estimated
set corner [lindex $::env(CORNERS) 0]
if {$::env(LEAD_PARASITICS) eq "extraction"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) lead_$corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Each clock pin of each SRAM
# -----------------------------------------------------------------------------

# The lead is the mean clock arrival at the registers that launch the pin's
# port inputs or capture its outputs, less the arrival at the pin.
puts "SRAM clock lead at the $corner corner (ns)"
puts [format "%-40s %-11s %8s %8s %8s %8s %8s" Instance Pin SRAM Mean Min Max Lead]
set rows [sram_lead::measure]
foreach row [lsort -index 0 -dictionary $rows] {
    puts [format "%-40s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# The target is met where every pin's lead lies within the tolerance of the
# corner's target.
set target    $::env(LEAD_TARGET)
set tolerance $::env(LEAD_TOLERANCE)
set misses 0
puts ""
foreach pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set leads {}
    foreach row $rows {
        if {[lindex $row 1] eq $pin} {
            lappend leads [lindex $row 6]
        }
    }
    set sorted [lsort -real $leads]
    puts [format "lead %-11s %s min %.3f mean %.3f max %.3f" $pin $corner \
              [lindex $sorted 0] [sram_lead::mean $leads] [lindex $sorted end]]
    foreach lead $leads {
        if {abs($lead - $target) > $tolerance} {
            incr misses
        }
    }
}
if {$misses == 0} {
    puts [format "PASS  lead %s: all %d pins within %.2f ns of %.2f ns" $corner [llength $rows] $tolerance $target]
} else {
    puts [format "FAIL  lead %s: %d of %d pins more than %.2f ns from %.2f ns" $corner $misses \
              [llength $rows] $tolerance $target]
}
puts "End of clock lead report"
