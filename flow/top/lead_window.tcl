# =============================================================================
# lead_window.tcl
# SRAM clock lead window from Liberty and layout
# =============================================================================

source [file join [file dirname [info script]] sram_lead_procs.tcl]

source [file join [file dirname [info script]] lead_load.tcl]

# -----------------------------------------------------------------------------
# Bound of one check
# -----------------------------------------------------------------------------

namespace eval lead_window {}

proc lead_window::clock_pin {inst} {
    foreach pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    utl::error FLW 963 "Lead window: [get_full_name $inst] has no register clock pin."
}

# Delay of the hold cells on a path
proc lead_window::hold_cell_delay {points} {
    set delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_property $pin instance]]]} {
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    return $delay
}

# The lead L of a path is its register's late clock arrival less the SRAM
# pin's, as the lead report measures it. Each check is a bound on L made of
# the Liberty value (the check's setup or hold at the layout's slews), the
# data path, the period, the uncertainty and the derate on the branch of the
# tree that the removal of common path pessimism leaves. The bound is taken
# from the timer's slack and the uncertainty is what remains of it, so that
# a term read wrongly shows in that column.
proc lead_window::bound {path_end sram_clock direction} {
    set margin [expr {[$path_end margin] * 1e9}]
    set crpr   [expr {abs([$path_end check_crpr]) * 1e9}]
    set period [expr {[$path_end target_clk_time] * 1e9}]
    set slack  [get_property $path_end slack]
    set points [get_property $path_end points]
    set first  [get_property [lindex $points 0] pin]
    set last   [get_property [lindex $points end] pin]

    if {$direction eq "input"} {
        set register [lead_window::clock_pin [get_property $first instance]]
        set data_pin $last
    } else {
        set register [get_property $path_end endpoint_clock_pin]
        set data_pin $first
    }
    set sram_late      [get_property $sram_clock arrival_max_rise]
    set sram_early     [get_property $sram_clock arrival_min_rise]
    set register_late  [get_property $register arrival_max_rise]
    set register_early [get_property $register arrival_min_rise]
    set lead [expr {$register_late - $sram_late}]

    set min_max [$path_end min_max]
    if {$direction eq "input"} {
        set launch [expr {$min_max eq "min" ? $register_early : $register_late}]
    } else {
        set launch [expr {$min_max eq "min" ? $sram_early : $sram_late}]
    }
    set data [expr {[get_property [lindex $points end] arrival] - $launch}]
    set register_derate [expr {$register_late - $register_early - $crpr}]
    set sram_derate     [expr {$sram_late - $sram_early - $crpr}]

    switch $direction,$min_max {
        input,min {
            set check  "input hold"
            set limit  [expr {$lead - $slack}]
            set derate $register_derate
            set uncertainty [expr {$limit - $margin + $data - $derate}]
        }
        input,max {
            set check  "input setup"
            set limit  [expr {$lead + $slack}]
            set derate $sram_derate
            set uncertainty [expr {$period - $margin - $data - $derate - $limit}]
        }
        output,max {
            set check  "read setup"
            set limit  [expr {$lead - $slack}]
            set derate $register_derate
            set uncertainty [expr {$limit - $data - $margin + $period - $derate}]
        }
        output,min {
            set check  "read hold"
            set limit  [expr {$lead + $slack}]
            set derate $sram_derate
            set uncertainty [expr {$data - $margin - $derate - $limit}]
        }
    }

    # Slews and load behind the Liberty lookups
    set rise [expr {[$path_end end_transition] eq "^" ? "rise" : "fall"}]
    set endpoint_clock [get_property $path_end endpoint_clock_pin]
    set conditions [format "%s %s, clock slew %.3f, data slew %.3f" \
                        [get_property [get_property $last instance] ref_name] $rise \
                        [get_property $endpoint_clock slew_${min_max}_rise] \
                        [get_property $last slew_${min_max}_$rise]]
    if {$direction eq "output"} {
        set net  [get_nets -of_objects $data_pin]
        set load [expr {[$net capacitance [sta::cmd_scene] $min_max] * 1e12}]
        set access [get_property [get_timing_edges -from $sram_clock -to $data_pin] delay_${min_max}_$rise]
        append conditions [format ", B_CLK slew %.3f, B_DOUT load %.4f pF, access %.3f" \
                               [get_property $sram_clock slew_${min_max}_rise] $load $access]
    }

    return [dict create check $check limit $limit lead $lead slack $slack margin $margin \
                data $data period $period uncertainty $uncertainty derate $derate \
                hold_cells [lead_window::hold_cell_delay $points] \
                pin [get_full_name $data_pin] register [get_full_name $register] \
                conditions $conditions]
}

# -----------------------------------------------------------------------------
# Every check of every SRAM clock pin
# -----------------------------------------------------------------------------

# The data pins of A_CLK and both BIST clocks are inputs, and B_CLK adds
# B_DOUT. A pin with several launching registers gets a path from each.
set bounds {}
set untimed 0
foreach sram [sram_lead::srams] {
    set name [get_full_name $sram]
    foreach {clock_pin patterns} $sram_lead::port_pins {
        set sram_clock [get_pins $name/$clock_pin]
        set data_pins {}
        foreach pattern $patterns {
            lappend data_pins {*}[get_pins -quiet $name/$pattern]
        }
        foreach pin [lsort -unique $data_pins] {
            set direction [get_property $pin direction]
            set found 0
            foreach min_max {min max} {
                set option [expr {$direction eq "output" ? "-through" : "-to"}]
                set path_ends [find_timing_paths $option $pin -path_delay $min_max \
                                   -group_path_count 4 -endpoint_path_count 4 -unique_paths_to_endpoint]
                foreach path_end $path_ends {
                    set bound [lead_window::bound $path_end $sram_clock $direction]
                    dict set bound clock_pin $clock_pin
                    lappend bounds $bound
                    incr found
                }
            }
            if {$found == 0} {
                incr untimed
            }
        }
    }
}

if {[info exists ::env(LEAD_WINDOW_PATHS)] && $::env(LEAD_WINDOW_PATHS) ne ""} {
    set file [open $::env(LEAD_WINDOW_PATHS) w]
    foreach bound $bounds {
        puts $file $bound
    }
    close $file
}

# -----------------------------------------------------------------------------
# Binding check of each bound
# -----------------------------------------------------------------------------

# Lower bounds come from input hold and read setup, upper ones from input
# setup and read hold. Cells is the delay of the hold cells on the path. The
# bare hold row takes that delay out, since it is what the tree must give
# before any hold cell is placed; it is shown but does not bound the window.
puts "SRAM clock lead window at the $corner corner (ns)"
puts "[llength $bounds] checks, $untimed tied data pins without any"
puts [format "%-11s %-12s %7s %7s %7s %7s %7s %7s %7s  %s" \
          Pin Check Bound Liberty Path Derate Period Uncert Cells "Data pin, register"]

set windows {}
set window_low  ""
set window_high ""
foreach clock_pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set low  ""
    set high ""
    foreach check {"input hold" "read setup" "input setup" "read hold" "bare hold"} {
        set lower [expr {$check in {"input hold" "read setup" "bare hold"}}]
        set binding ""
        foreach bound $bounds {
            if {[dict get $bound clock_pin] ne $clock_pin} {
                continue
            }
            set limit [dict get $bound limit]
            if {$check eq "bare hold"} {
                if {[dict get $bound check] ne "input hold"} {
                    continue
                }
                set limit [expr {$limit + [dict get $bound hold_cells]}]
            } elseif {[dict get $bound check] ne $check} {
                continue
            }
            if {$binding eq "" || ($lower && $limit > $best) || (!$lower && $limit < $best)} {
                set binding $bound
                set best $limit
            }
        }
        if {$binding eq ""} {
            if {$check ni {"read setup" "read hold"} || $clock_pin eq "B_CLK"} {
                utl::error FLW 964 "Lead window: no $check check at any $clock_pin pin."
            }
            continue
        }
        puts [format "%-11s %-12s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s %s" \
                  $clock_pin $check $best [dict get $binding margin] [dict get $binding data] \
                  [dict get $binding derate] [dict get $binding period] [dict get $binding uncertainty] \
                  [dict get $binding hold_cells] [dict get $binding pin] [dict get $binding register]]
        puts [format "%-32s %s" "" [dict get $binding conditions]]
        if {$check eq "bare hold"} {
            continue
        }
        if {$lower && ($low eq "" || $best > $low)} {
            set low $best
        }
        if {!$lower && ($high eq "" || $best < $high)} {
            set high $best
        }
    }
    lappend windows $clock_pin $low $high
    if {$window_low eq "" || $low > $window_low} {
        set window_low $low
    }
    if {$window_high eq "" || $high < $window_high} {
        set window_high $high
    }
}

# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------

# The corner's window holds for every pin; it is rounded inwards to 10 ps for
# the lead report.
puts ""
foreach {clock_pin low high} $windows {
    puts [format "window %-11s %s min %.3f max %.3f" $clock_pin $corner $low $high]
}
puts [format "window %s min %.3f max %.3f" $corner $window_low $window_high]
puts [format "TOP_LEAD_MIN_%s = %.2f" $corner [expr {ceil($window_low * 100.0 - 1e-6) / 100.0}]]
puts [format "TOP_LEAD_MAX_%s = %.2f" $corner [expr {floor($window_high * 100.0 + 1e-6) / 100.0}]]
puts "End of lead window report"
