# =============================================================================
# clock_slew.tcl
# Slew at every pin of every clock tree
# =============================================================================

# Without CLOCK_SLEW_MODE and CLOCK_SLEW_CORNER the script runs itself once
# for each mode and corner, in a session of its own, and judges the slews of
# every run. With CLOCK_SLEW_BLOCK the block's netlist is read behind the
# level's and each instance of it gets the block's parasitics, so the trees
# inside the blocks are read too. CLOCK_SLEW_FAULT_NETLIST makes the single
# session write a copy of the netlist with one tree buffer made weak.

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

proc optional {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set out_dir [setting CLOCK_SLEW_OUT]
file mkdir $out_dir

set limit [optional CLOCK_SLEW_LIMIT 0.3]
if {![string is double -strict $limit] || $limit <= 0.0} {
    puts "FAIL  read            CLOCK_SLEW_LIMIT: $limit is no slew in ns"
    exit 1
}
set block [optional CLOCK_SLEW_BLOCK]

# =============================================================================
# One mode at one corner
# =============================================================================

if {[optional CLOCK_SLEW_MODE] ne ""} {
    set mode   $::env(CLOCK_SLEW_MODE)
    set corner [setting CLOCK_SLEW_CORNER]
    set role   [string toupper $corner]
    set result [file join $out_dir ${mode}_$corner.result]
    file delete $result

    # -------------------------------------------------------------------------
    # Netlists
    # -------------------------------------------------------------------------

    foreach lib [setting CLOCK_SLEW_LIBS_$role] {
        if {![file readable $lib]} {
            puts "cannot read Liberty $lib"
            exit 1
        }
        read_liberty $lib
    }
    if {$block ne ""} {
        read_verilog [readable CLOCK_SLEW_BLOCK_NETLIST]
    }
    set netlist [readable CLOCK_SLEW_NETLIST]
    read_verilog $netlist
    set design [setting CLOCK_SLEW_DESIGN]
    if {[catch {link_design $design} message] || [llength [get_cells -quiet *]] == 0} {
        puts "cannot link $design: $message"
        exit 1
    }

    # The block must come from its netlist, or its trees would be hidden
    # behind a timing model
    if {$block ne ""} {
        set copies [get_cells -quiet -filter "ref_name == $block" *]
        if {[llength $copies] == 0} {
            puts "no instance of $block in $design"
            exit 1
        }
        if {[llength [get_lib_cells -quiet */$block]] > 0} {
            puts "a Liberty view of $block was read; the flat run needs its netlist alone"
            exit 1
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

    read_parasitics [readable CLOCK_SLEW_SPEF_$role]
    if {$block ne ""} {
        set block_spef [readable CLOCK_SLEW_BLOCK_SPEF_$role]
        foreach copy $copies {
            read_parasitics $block_spef -path [get_full_name $copy]
        }
    }

    # -------------------------------------------------------------------------
    # Constraints
    # -------------------------------------------------------------------------

    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_ROLE) $corner
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_sdc [readable CLOCK_SLEW_SDC]
    set_propagated_clock [all_clocks]
    if {[llength [all_clocks]] == 0} {
        puts "the constraints of $mode define no clock"
        exit 1
    }

    # -------------------------------------------------------------------------
    # Clock network
    # -------------------------------------------------------------------------

    # The timer traces each clock, generated ones included, from its source
    # through buffers, inverters, gates and muxes to the clock pins of the
    # registers, SRAMs and macros, and stops where case analysis blocks it.
    set network {}
    foreach pin [get_pins -hierarchical -quiet *] {
        if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
            lappend network $pin
        }
    }
    set ports {}
    foreach port [get_ports -quiet *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock $pin]} {
            lappend ports $pin
        }
    }

    # Sinks are clock pins of cells that pass no clock on
    set sinks 0
    set passing {}
    foreach pin $network {
        if {[get_property $pin direction] ne "input"} {
            dict set passing [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach pin $network {
        if {[get_property $pin direction] eq "input"
            && ![dict exists $passing [get_full_name [get_cells -of_objects $pin]]]} {
            incr sinks
        }
    }

    # -------------------------------------------------------------------------
    # Weak tree buffer
    # -------------------------------------------------------------------------

    # The buffer with the largest load on its clock net, other than the
    # weakest cell itself, becomes sg13g2_buf_1 in a copy of the netlist.
    # Only its cell name changes, so the parasitics still annotate its nets.
    set fault_netlist [optional CLOCK_SLEW_FAULT_NETLIST]
    if {$fault_netlist ne ""} {
        set weakest sg13g2_buf_1
        if {[llength [get_lib_cells -quiet */$weakest]] == 0} {
            puts "no Liberty cell $weakest"
            exit 1
        }
        set scene [sta::cmd_scene]
        set chosen ""
        set chosen_load 0.0
        foreach pin $network {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            set name [get_full_name $cell]
            if {[llength $lib_cell] == 0 || ![get_property $lib_cell is_buffer]
                || [get_property $cell ref_name] eq $weakest} {
                continue
            }
            set load [[get_nets -of_objects $pin] capacitance $scene max]
            if {$load > $chosen_load} {
                set chosen $name
                set chosen_load $load
                set chosen_cell [get_property $cell ref_name]
                set chosen_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                    -filter "direction == input"]]
            }
        }
        if {$chosen eq ""} {
            puts "no clock tree buffer in $design"
            exit 1
        }

        set input [open $netlist]
        set output [open $fault_netlist.part w]
        set swapped 0
        while {[gets $input line] >= 0} {
            if {[regexp {^(\s*)(\S+)(\s+)(\S+)(\s.*)$} $line -> indent cell gap instance rest]
                && $cell eq $chosen_cell
                && ($instance eq $chosen || $instance eq "\\$chosen")} {
                set line "$indent$weakest$gap$instance$rest"
                incr swapped
            }
            puts $output $line
        }
        close $input
        close $output
        if {$swapped != 1} {
            file delete $fault_netlist.part
            puts "found $chosen $swapped times in $netlist"
            exit 1
        }
        file rename -force $fault_netlist.part $fault_netlist
        puts [format "INFO  fault           %s (%s, %d loads, %.3f pF) is now %s in %s" \
            $chosen $chosen_cell $chosen_loads [expr {$chosen_load * 1e12}] $weakest $fault_netlist]
        exit 0
    }

    # -------------------------------------------------------------------------
    # Parasitics of the clock nets
    # -------------------------------------------------------------------------

    # A clock net without parasitics reads an optimistic slew, so each one
    # with a load counts against the run. Tree buffers that an ECO left
    # without loads have no parasitics and are passed over.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        puts "no annotation count in report_parasitic_annotation"
        exit 1
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads] > 0} {
            lappend unannotated $name
        }
    }

    # -------------------------------------------------------------------------
    # Slews
    # -------------------------------------------------------------------------

    if {abs([sta::time_sta_ui 1e-9] - 1.0) > 1e-6} {
        puts "the time unit of the Liberty is not 1 ns"
        exit 1
    }
    set slews {}
    foreach pin $network {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin] \
            [get_property [get_cells -of_objects $pin] ref_name] $pin]
    }
    foreach pin $ports {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin] port $pin]
    }
    set slews [lsort -real -decreasing -index 0 [lsort -index 1 $slews]]

    set over 0
    set report [open [file join $out_dir ${mode}_$corner.slews] w]
    puts $report [format "%-8s %s" "slew ns" "pin (cell)"]
    foreach entry $slews {
        lassign $entry slew name cell
        if {$slew > $limit} {
            incr over
        }
        puts $report [format "%8.3f %s (%s)" $slew $name $cell]
    }
    close $report

    # The cell that drives each of the worst pins names its branch
    set worst {}
    foreach entry [lrange $slews 0 9] {
        lassign $entry slew name cell pin
        set driver $name
        set driver_cell $cell
        if {[get_property $pin direction] eq "input"} {
            set edges [[lindex [$pin vertices] 0] in_edge_iterator]
            if {[$edges has_next]} {
                set source [[$edges next] from_pin]
                set driver [get_full_name $source]
                set source_cell [get_cells -quiet -of_objects $source]
                set driver_cell [expr {[llength $source_cell] ? [get_property $source_cell ref_name] : "port"}]
            }
            $edges finish
        }
        lappend worst [list $slew $name $cell $driver $driver_cell]
    }

    # The worst slew on any other pin, for information: sign-off judges the
    # data limit
    set data_worst [list 0.0 none none]
    foreach pin [get_pins -quiet */*] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > [lindex $data_worst 0]} {
            set data_worst [list $slew [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
        }
    }

    set channel [open $result w]
    puts $channel [list pins [llength $slews] sinks $sinks over $over \
        unannotated $unannotated worst $worst data $data_worst]
    close $channel
    exit 0
}

# =============================================================================
# Every mode and corner
# =============================================================================

set modes   [setting CLOCK_SLEW_MODES]
set corners [setting CLOCK_SLEW_CORNERS]

setting CLOCK_SLEW_DESIGN
foreach name {CLOCK_SLEW_NETLIST CLOCK_SLEW_SDC} {
    readable $name
}
if {$block ne ""} {
    readable CLOCK_SLEW_BLOCK_NETLIST
}
foreach corner $corners {
    set role [string toupper $corner]
    readable CLOCK_SLEW_SPEF_$role
    if {$block ne ""} {
        readable CLOCK_SLEW_BLOCK_SPEF_$role
    }
    foreach lib [setting CLOCK_SLEW_LIBS_$role] {
        if {![file readable $lib]} {
            puts "FAIL  read            CLOCK_SLEW_LIBS_$role: cannot read $lib"
            exit 1
        }
    }
}
set command [list {*}[setting CLOCK_SLEW_STA] -no_init -no_splash -exit -threads [setting CLOCK_SLEW_THREADS]]

set failures 0
foreach mode $modes {
    foreach corner $corners {
        set log [file join $out_dir ${mode}_$corner.log]
        set result [file join $out_dir ${mode}_$corner.result]
        file delete $result
        set start [clock milliseconds]
        set status [catch {
            exec env CLOCK_SLEW_MODE=$mode CLOCK_SLEW_CORNER=$corner {*}$command [info script] > $log 2>@1
        } message]
        set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
        if {$status != 0 || ![file readable $result]} {
            set reason [lindex [split [exec tail -n 1 $log] \n] 0]
            puts [format "FAIL  %-16s could not run: %s (%s)" "$mode $corner" $reason $log]
            incr failures
            continue
        }
        set channel [open $result]
        set figures [read $channel]
        close $channel

        set pins [dict get $figures pins]
        set over [dict get $figures over]
        set unannotated [dict get $figures unannotated]
        set worst [dict get $figures worst]
        if {$pins == 0} {
            puts [format "FAIL  %-16s no clock pin traced (%s)" "$mode $corner" $log]
            incr failures
            continue
        }

        lassign [lindex $worst 0] slew name cell
        set status [expr {$over == 0 && [llength $unannotated] == 0 ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            incr failures
        }
        set note ""
        if {[llength $unannotated] > 0} {
            set note ", [llength $unannotated] clock drivers without parasitics"
        }
        puts [format "%-4s  %-16s %6d pins %5d sinks %5d over, worst %6.3f ns at %s (%s), %.0f s%s" \
            $status "$mode $corner" $pins [dict get $figures sinks] $over $slew $name $cell $seconds $note]

        foreach entry $worst {
            lassign $entry slew name cell driver driver_cell
            if {$slew <= $limit} {
                break
            }
            set branch ""
            if {$driver ne $name} {
                set branch ", driven by $driver ($driver_cell)"
            }
            puts [format "INFO  %-16s %6.3f ns at %s (%s)%s" "$mode $corner" $slew $name $cell $branch]
        }
        foreach name [lrange $unannotated 0 9] {
            puts [format "INFO  %-16s no parasitics on clock net of %s" "$mode $corner" $name]
        }
        lassign [dict get $figures data] slew name cell
        puts [format "INFO  %-16s worst data pin %.3f ns at %s (%s), not judged here" "$mode $corner" \
            $slew $name $cell]
    }
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%-4s  %-16s %d of %d runs over %.3f ns or unread, slews in %s" $verdict total \
    $failures [expr {[llength $modes] * [llength $corners]}] $limit $out_dir]
exit [expr {$failures == 0 ? 0 : 1}]
