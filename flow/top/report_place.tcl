# =============================================================================
# report_place.tcl
# Timing, area and congestion of the placed top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The session loads the slow corner alone, and the clocks are still ideal.
puts "\n==== Setup, placement parasitics"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n==== Worst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded -digits 3

puts "\n==== Setup endpoints by clock"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -to [all_registers -clock $name -data_pins]]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    puts [format "%-12s failing register endpoints: %d" $name $failing]
}

# -----------------------------------------------------------------------------
# Cells and area
# -----------------------------------------------------------------------------

set cells 0
set area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $inst_area}]
    } elseif {![$master isFiller]} {
        incr cells
        set area [expr {$area + $inst_area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts "\n==== Cells"
puts [format "Standard cells   %8d  %12.1f um2" $cells $area]
puts [format "Macros           %8d  %12.1f um2" $macros $macro_area]
puts [format "Row area                   %12.1f um2  (utilization %.1f%%)" $row_area [expr {100 * $area / $row_area}]]
report_cell_usage

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

puts "\n==== Global route of the placed design"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt \
    -allow_congestion -verbose
puts "\nEnd of placement report"
