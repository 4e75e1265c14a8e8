# =============================================================================
# flat_timing.tcl
# Flat timing across the hierarchy, every mode and corner
# =============================================================================

# Without FLAT_MODE and FLAT_CORNER the script runs itself once for each mode
# and corner, in a session of its own, since a generated clock's latency mixes
# corners that share a session. It then judges the figures of every run.
# With FLAT_BLOCK_VIEW=model the block is read as its timing model in place
# of its netlist and parasitics, and FLAT_REFERENCE names the results of a
# run to set each figure beside.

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

set out_dir [setting FLAT_OUT]
file mkdir $out_dir

set block_view [expr {[info exists ::env(FLAT_BLOCK_VIEW)] ? $::env(FLAT_BLOCK_VIEW) : "netlist"}]
if {$block_view ni {netlist model}} {
    puts "FAIL  read            FLAT_BLOCK_VIEW: $block_view is neither netlist nor model"
    exit 1
}

# =============================================================================
# One mode at one corner
# =============================================================================

if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne ""} {
    set mode   $::env(FLAT_MODE)
    set corner [setting FLAT_CORNER]
    set role   [string toupper $corner]
    set result [file join $out_dir ${mode}_$corner.result]
    file delete $result

    # -------------------------------------------------------------------------
    # Netlists
    # -------------------------------------------------------------------------

    set libs [setting FLAT_LIBS_$role]
    if {$block_view eq "model"} {
        lappend libs [readable FLAT_PARTITION_LIB_$role]
    }
    foreach lib $libs {
        if {![file readable $lib]} {
            puts "cannot read Liberty $lib"
            exit 1
        }
        read_liberty $lib
    }
    if {$block_view eq "netlist"} {
        read_verilog [readable FLAT_PARTITION_NETLIST]
    }
    read_verilog [readable FLAT_TOP_NETLIST]
    set top [setting FLAT_TOP]
    if {[catch {link_design $top} message] || [llength [get_cells -quiet *]] == 0} {
        puts "cannot link $top: $message"
        exit 1
    }

    # The hardened block is linked from its own netlist and no timing view,
    # or in the model run from its timing model alone
    set block [setting FLAT_PARTITION]
    set copies [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $copies] == 0} {
        puts "no instance of $block in $top"
        exit 1
    }
    if {$block_view eq "netlist" && [llength [get_lib_cells -quiet */$block]] > 0} {
        puts "a Liberty view of $block was read; the flat run needs its netlist alone"
        exit 1
    }
    if {$block_view eq "model"} {
        foreach copy $copies {
            if {[llength [get_lib_cells -quiet -of_objects $copy]] == 0} {
                puts "[get_full_name $copy] is not linked to the timing model of $block"
                exit 1
            }
        }
    }

    # -------------------------------------------------------------------------
    # Parasitics
    # -------------------------------------------------------------------------

    proc read_parasitics {file args} {
        set divider [lindex [exec grep -m 1 {^\*DIVIDER} $file] 1]
        sta::set_path_divider $divider
        read_spef {*}$args $file
        sta::set_path_divider /
    }

    read_parasitics [readable FLAT_TOP_SPEF_$role]
    if {$block_view eq "netlist"} {
        set block_spef [readable FLAT_PARTITION_SPEF_$role]
        foreach copy $copies {
            read_parasitics $block_spef -path [get_full_name $copy]
        }
    }

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------

    # The top's constraints of the mode, as sign-off reads them, on the built
    # tree. The blocks' own constraints are not read: their clocks and test
    # controls come through their ports.
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [readable FLAT_SDC]
    set_propagated_clock [all_clocks]

    # -------------------------------------------------------------------------
    # Figures
    # -------------------------------------------------------------------------

    # Every driver with a load must have parasitics. Unread outputs (the
    # SRAMs' port A data) have none and are left out.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        puts "no annotation count in report_parasitic_annotation"
        exit 1
    }
    set unannotated 0
    set missing [open [file join $out_dir ${mode}_${corner}_unannotated.txt] w]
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
            puts $missing $name
        }
    }
    close $missing

    # Setup figures take in recovery checks and hold figures removal checks,
    # as the timer groups them by late and early paths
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
    report_check_types -violators > [file join $out_dir ${mode}_${corner}_violators.rpt]

    set channel [open $result w]
    puts $channel $figures
    close $channel
    exit 0
}

# =============================================================================
# Every mode and corner
# =============================================================================

set modes   [setting FLAT_MODES]
set corners [setting FLAT_CORNERS]

set reference [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : ""}]

foreach name {FLAT_TOP_NETLIST FLAT_SDC} {
    readable $name
}
if {$block_view eq "netlist"} {
    readable FLAT_PARTITION_NETLIST
}
foreach corner $corners {
    set role [string toupper $corner]
    readable FLAT_TOP_SPEF_$role
    if {$block_view eq "netlist"} {
        readable FLAT_PARTITION_SPEF_$role
    } else {
        readable FLAT_PARTITION_LIB_$role
    }
    foreach lib [setting FLAT_LIBS_$role] {
        if {![file readable $lib]} {
            puts "FAIL  read            FLAT_LIBS_$role: cannot read $lib"
            exit 1
        }
    }
}
set command [list {*}[setting FLAT_STA] -no_init -no_splash -exit -threads [setting FLAT_THREADS]]

proc read_figures {path} {
    set channel [open $path]
    set figures [read $channel]
    close $channel
    return $figures
}
set keys {setup_wns setup_tns hold_wns hold_tns}

set failures 0
puts [format "%-4s  %-16s %9s %10s %9s %10s" "" "mode corner" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach mode $modes {
    foreach corner $corners {
        set log [file join $out_dir ${mode}_$corner.log]
        set result [file join $out_dir ${mode}_$corner.result]
        file delete $result
        set status [catch {
            exec env FLAT_MODE=$mode FLAT_CORNER=$corner {*}$command [info script] > $log 2>@1
        } message]
        if {$status != 0 || ![file readable $result]} {
            set reason [lindex [split [exec tail -n 1 $log] \n] 0]
            puts [format "FAIL  %-16s could not run: %s (%s)" "$mode $corner" $reason $log]
            incr failures
            continue
        }
        set figures [read_figures $result]
        set setup_wns [dict get $figures setup_wns]
        set hold_wns  [dict get $figures hold_wns]
        set status PASS
        set note ""
        if {$setup_wns < 0.0 || $hold_wns < 0.0} {
            set status FAIL
        }
        if {[dict get $figures unannotated] > 0} {
            set status FAIL
            set note "  [dict get $figures unannotated] drivers without parasitics"
        }
        if {$status eq "FAIL"} {
            incr failures
        }
        puts [format "%-4s  %-16s %9.3f %10.3f %9.3f %10.3f%s" $status "$mode $corner" \
            $setup_wns [dict get $figures setup_tns] $hold_wns [dict get $figures hold_tns] $note]

        # The reference run's figures of the same mode and corner, and this
        # run's less them
        if {$reference ne ""} {
            set reference_result [file join $reference ${mode}_$corner.result]
            if {![file readable $reference_result]} {
                puts [format "FAIL  %-16s no reference result in %s" "$mode $corner" $reference_result]
                incr failures
                continue
            }
            set other [read_figures $reference_result]
            puts [format "INFO  %-16s %9.3f %10.3f %9.3f %10.3f  reference" "$mode $corner" \
                {*}[lmap key $keys {dict get $other $key}]]
            puts [format "INFO  %-16s %9.3f %10.3f %9.3f %10.3f  difference" "$mode $corner" \
                {*}[lmap key $keys {expr {[dict get $figures $key] - [dict get $other $key]}}]]
        }
    }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%-4s  %-16s %d failed, paths in %s" $verdict total $failures $out_dir]
exit [expr {$failures == 0 ? 0 : 1}]
