# =============================================================================
# report_timing.tcl
# Slow-corner timing and area of a placed stage
# =============================================================================

read_liberty $::env(SLOW_LIB_FILES)
read_db $::env(REPORT_DB)
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isSequential]} {
        incr flops
    }
}

puts "cells          $cells"
puts "sequential     $flops"
puts [format "cell_area_um2  %.1f" $cell_area]
puts [format "core_area_um2  %.1f" $core_area]
puts [format "utilization    %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
puts [format "die_um         %.2f x %.2f" \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# Worst paths between registers, from inputs and to outputs
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 5 \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from [all_inputs] -to $registers -group_path_count 3 \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from $registers -to [all_outputs] -group_path_count 3 \
    -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
