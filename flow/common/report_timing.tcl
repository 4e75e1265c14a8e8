# =============================================================================
# report_timing.tcl
# Timing and area of a stage at both corners
# =============================================================================

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
read_db $::env(REPORT_DB)

source $::env(PLATFORM_DIR)/setRC.tcl

# Routed stages are extracted with the kit's rules; the SPEF is read back so
# that both corners see it.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
switch $parasitics {
    placement -
    cts {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef [file join [file dirname $::env(REPORT_DB)] report_timing.spef]
        write_spef $spef
        read_spef $spef
        file delete $spef
    }
    default {
        utl::error FLW 930 "Unknown parasitics '$parasitics'."
    }
}

# The constraints are read once the wires are known, as sign-off reads them,
# because port budgets that count from the registers' mean arrival take
# their reference register when they are read. A level may give a script
# that sets the references as its own repairs did (REPORT_SDC_HOOK).
if {$parasitics ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
if {$parasitics ne "placement"} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SDC_HOOK)] && $::env(REPORT_SDC_HOOK) ne ""} {
    source $::env(REPORT_SDC_HOOK)
}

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
set clock_buffers 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
        incr flops
    }
    if {[string match clkbuf* [$inst getName]]} {
        incr clock_buffers
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}

puts "cells          $cells"
puts "sequential     $flops"
puts "clock_buffers  $clock_buffers"
puts "hold_buffers   $hold_buffers"
puts [format "hold_area_pct  %.2f%%" [expr {100.0 * $hold_area / $cell_area}]]
puts [format "cell_area_um2  %.1f" $cell_area]
puts [format "core_area_um2  %.1f" $core_area]
puts [format "utilization    %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
puts [format "die_um         %.2f x %.2f" \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]

# Worst slack of every path group, each corner alone
foreach corner {slow fast} {
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts [format "worst slack %s %s %.3f" $delay $corner $worst]
    }
}
report_tns -max -digits 3
report_tns -min -digits 3

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Latency and skew of the tree at each corner
if {$parasitics ne "placement"} {
    foreach corner {slow fast} {
        puts "corner $corner"
        report_clock_latency -corner $corner -digits 3
        report_clock_skew -corner $corner -digits 3
    }
}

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
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
