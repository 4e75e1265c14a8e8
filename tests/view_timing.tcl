# =============================================================================
# view_timing.tcl
# Top timing on the partition's models, against flat timing
# =============================================================================

# Without VIEW_MODE and VIEW_CORNER the script runs itself once for each mode
# and corner, in a session of its own, as flat timing does, and sets each
# run's figures beside flat timing's results of the same mode and corner.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  read            $name is not set"
        exit 1
    }
    return $::env($name)
}

proc readable {name} {
    set path [setting $name]
    if {![file readable $path]} {
        puts "FAIL  read            $name: cannot read $path"
        exit 1
    }
    return $path
}

set out_dir [setting VIEW_OUT]
file mkdir $out_dir

# =============================================================================
# One mode at one corner
# =============================================================================

if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set mode   $::env(VIEW_MODE)
    set corner [setting VIEW_CORNER]
    set role   [string toupper $corner]
    set result [file join $out_dir ${mode}_$corner.result]
    file delete $result

    # -------------------------------------------------------------------------
    # Netlist and models
    # -------------------------------------------------------------------------

    foreach lib [concat [setting VIEW_LIBS_$role] [list [readable VIEW_PARTITION_LIB_$role]]] {
        if {![file readable $lib]} {
            puts "cannot read Liberty $lib"
            exit 1
        }
        read_liberty $lib
    }
    read_verilog [readable VIEW_TOP_NETLIST]
    set top [setting VIEW_TOP]
    if {[catch {link_design $top} message] || [llength [get_cells -quiet *]] == 0} {
        puts "cannot link $top: $message"
        exit 1
    }

    # Every copy of the block must be linked to its timing model
    set block [setting VIEW_PARTITION]
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $copies] == 0} {
        puts "no instance of $block in $top"
        exit 1
    }
    if {[llength [get_lib_cells -quiet */$block]] == 0} {
        puts "no timing model of $block was read"
        exit 1
    }
    foreach copy $copies {
        if {[llength [get_lib_cells -quiet -of_objects $copy]] == 0} {
            puts "[get_full_name $copy] is not linked to the timing model of $block"
            exit 1
        }
    }

    # -------------------------------------------------------------------------
    # Parasitics and constraints
    # -------------------------------------------------------------------------

    read_spef [readable VIEW_TOP_SPEF_$role]

    # The top's constraints of the mode as sign-off reads them, on the built tree
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [readable VIEW_SDC]
    set_propagated_clock [all_clocks]

    # -------------------------------------------------------------------------
    # Figures
    # -------------------------------------------------------------------------

    # Drivers with a load but no parasitics, as flat timing counts them
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        puts "no annotation count in report_parasitic_annotation"
        exit 1
    }
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] > 0} {
            incr unannotated
        }
    }

    set figures [list unannotated $unannotated]
    foreach {check side} {setup max hold min} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        if {abs($worst) > 1e20} {
            puts "no constrained $check path"
            exit 1
        }
        lappend figures ${check}_wns $worst ${check}_tns $total
        report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} \
            -digits 3 > [file join $out_dir ${mode}_${corner}_$check.rpt]
    }

    set channel [open $result w]
    puts $channel $figures
    close $channel
    exit 0
}

# =============================================================================
# Every mode and corner, beside flat timing
# =============================================================================

set modes    [setting VIEW_MODES]
set corners  [setting VIEW_CORNERS]
set flat_dir [setting VIEW_FLAT]

foreach name {VIEW_TOP_NETLIST VIEW_SDC} {
    readable $name
}
foreach corner $corners {
    set role [string toupper $corner]
    readable VIEW_TOP_SPEF_$role
    readable VIEW_PARTITION_LIB_$role
}
set command [list {*}[setting VIEW_STA] -no_init -no_splash -exit -threads [setting VIEW_THREADS]]

proc read_figures {path} {
    set channel [open $path]
    set figures [read $channel]
    close $channel
    return $figures
}

set failures 0
puts [format "%-4s  %-16s %-6s %9s %10s %9s %10s" "" "mode corner" "from" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach mode $modes {
    foreach corner $corners {
        set log [file join $out_dir ${mode}_$corner.log]
        set result [file join $out_dir ${mode}_$corner.result]
        file delete $result
        set status [catch {
            exec env VIEW_MODE=$mode VIEW_CORNER=$corner {*}$command [info script] > $log 2>@1
        } message]
        if {$status != 0 || ![file readable $result]} {
            set reason [lindex [split [exec tail -n 1 $log] \n] 0]
            puts [format "FAIL  %-16s could not run: %s (%s)" "$mode $corner" $reason $log]
            incr failures
            continue
        }
        set view [read_figures $result]

        set flat_result [file join $flat_dir ${mode}_$corner.result]
        if {![file readable $flat_result]} {
            puts [format "FAIL  %-16s no flat result in %s" "$mode $corner" $flat_result]
            incr failures
            continue
        }
        set flat [read_figures $flat_result]

        set status PASS
        set note ""
        if {[dict get $view setup_wns] < 0.0 || [dict get $view hold_wns] < 0.0} {
            set status FAIL
        }
        if {[dict get $view unannotated] > 0} {
            set status FAIL
            set note "  [dict get $view unannotated] drivers without parasitics"
        }
        if {$status eq "FAIL"} {
            incr failures
        }
        set keys {setup_wns setup_tns hold_wns hold_tns}
        puts [format "%-4s  %-16s %-6s %9.3f %10.3f %9.3f %10.3f%s" $status "$mode $corner" views \
            {*}[lmap key $keys {dict get $view $key}] $note]
        puts [format "INFO  %-16s %-6s %9.3f %10.3f %9.3f %10.3f" "$mode $corner" flat \
            {*}[lmap key $keys {dict get $flat $key}]]
        puts [format "INFO  %-16s %-6s %9.3f %10.3f %9.3f %10.3f" "$mode $corner" diff \
            {*}[lmap key $keys {expr {[dict get $view $key] - [dict get $flat $key]}}]]
    }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%-4s  %-16s %d failed, paths in %s" $verdict total $failures $out_dir]
exit [expr {$failures == 0 ? 0 : 1}]
