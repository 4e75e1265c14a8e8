# =============================================================================
# spare_cells.tcl
# Spare-cell groups: share, reach, ties and inventory
# =============================================================================

set ::failures 0

proc report {status check figure} {
    if {$status ne "PASS" && $status ne "INFO"} {
        set status FAIL
        incr ::failures
    }
    puts [format "%-4s  %-12s %s" $status $check $figure]
}

proc finish {} {
    set status [expr {$::failures == 0 ? "PASS" : "FAIL"}]
    puts [format "%-4s  %-12s %d failed" $status total $::failures]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL read "$name is not set"
        finish
    }
    return $::env($name)
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set share_limit_pct 2.0
# An upper bound on the share, where the level sets one (SPARE_SHARE_MAX, in
# percent; the top's is 5)
set share_max_pct ""
if {[info exists ::env(SPARE_SHARE_MAX)] && $::env(SPARE_SHARE_MAX) ne ""} {
    set share_max_pct $::env(SPARE_SHARE_MAX)
    if {![string is double -strict $share_max_pct]} {
        report FAIL read "SPARE_SHARE_MAX is not a number: $share_max_pct"
        finish
    }
}
set reach_limit_um  200.0
set prefix          spare_

source [file join [file dirname [file normalize [info script]]] .. flow common spare_rule.tcl]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

foreach lef [setting SPARE_LEFS] {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
        report FAIL read "LEF $lef cannot be read"
        finish
    }
}
set def_file [setting SPARE_DEF]
if {![file readable $def_file] || [catch {read_def $def_file} message] || [ord::get_db_block] eq "NULL"} {
    report FAIL read "DEF $def_file cannot be read"
    finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Active-low inputs stand inactive when high, all others when low
proc inactive_level {pin} {
    return [expr {[string match *_B $pin] || [string match *_N $pin] ? "high" : "low"}]
}

# -----------------------------------------------------------------------------
# Fault copy
# -----------------------------------------------------------------------------

# With SPARE_FAULT_DEF set, every second group is taken out of a copy of the
# DEF, and the script stops
if {[info exists ::env(SPARE_FAULT_DEF)] && $::env(SPARE_FAULT_DEF) ne ""} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[regexp $spare_group_pattern [plain_name [$inst getName]] -> group]
            && [scan [string range $group 1 end] %d] % 2 == 1} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    write_def $::env(SPARE_FAULT_DEF)
    puts "Wrote $::env(SPARE_FAULT_DEF) without $removed spare cells of the odd groups"
    exit 0
}

# With SPARE_FAULT_CROSS_DEF set, one input of every spare gate, buffer and
# flop is moved in a copy of the DEF to the tie net of the same level in the
# next group, and the script stops
if {[info exists ::env(SPARE_FAULT_CROSS_DEF)] && $::env(SPARE_FAULT_CROSS_DEF) ne ""} {
    set tie_nets [dict create]
    foreach net [$block getNets] {
        set tie [spare_tie $net]
        if {$tie ne "" && ![dict exists $tie_nets $tie]} {
            dict set tie_nets $tie $net
        }
    }
    set group_list [lsort -unique [lmap key [dict keys $tie_nets] {lindex $key 0}]]
    set moved 0
    foreach inst [$block getInsts] {
        set group [spare_group [$inst getName]]
        if {$group eq "" || [[$inst getMaster] getName] in $spare_tie_masters} {
            continue
        }
        set next [lindex $group_list [expr {([lsearch -exact $group_list $group] + 1) % [llength $group_list]}]]
        foreach iterm [$inst getITerms] {
            set tie [expr {[$iterm isInputSignal] ? [spare_tie [$iterm getNet]] : ""}]
            if {[lindex $tie 0] eq $group && [dict exists $tie_nets [list $next [lindex $tie 1]]]} {
                $iterm disconnect
                $iterm connect [dict get $tie_nets [list $next [lindex $tie 1]]]
                incr moved
                break
            }
        }
    }
    write_def $::env(SPARE_FAULT_CROSS_DEF)
    puts "Wrote $::env(SPARE_FAULT_CROSS_DEF) with $moved spare inputs tied in the next group"
    exit 0
}

# -----------------------------------------------------------------------------
# Spares and logic
# -----------------------------------------------------------------------------

set groups [dict create]
set logic {}
set logic_area 0.0
set spare_area 0.0
set used {}
set loose {}
set unfixed {}
set misnamed {}
set wrong_level {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![string match ${prefix}* $name]} {
        lappend logic [list $x $y $name]
        set logic_area [expr {$logic_area + [area $master]}]
        continue
    }
    if {![regexp $spare_group_pattern $name -> group]} {
        lappend misnamed $name
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend unfixed $name
    }
    dict lappend groups $group [list $inst $x $y]

    # A spare in use counts as logic, by the rule that the hold-buffer check
    # shares
    set in_use [spare_in_use $inst]
    set levels {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        set tie [spare_tie [$iterm getNet]]
        if {[$iterm getNet] eq "NULL"} {
            lappend loose "$name/$pin"
        } elseif {[lindex $tie 0] eq $group && [lindex $tie 1] ne [inactive_level $pin]} {
            lappend levels "$name/$pin"
        }
    }
    if {!$in_use} {
        lappend wrong_level {*}$levels
    }
    if {$in_use} {
        lappend used $name
        lappend logic [list $x $y $name]
        set logic_area [expr {$logic_area + [area $master]}]
    } else {
        set spare_area [expr {$spare_area + [area $master]}]
    }
}

if {[dict size $groups] == 0} {
    report FAIL read "no spare cells named ${prefix}* in [file tail $def_file]"
    finish
}
report PASS read "[file tail $def_file]: [dict size $groups] spare groups, [llength $logic] logic cells"

# -----------------------------------------------------------------------------
# Names, placement and ties
# -----------------------------------------------------------------------------

report [expr {[llength $misnamed] ? "FAIL" : "PASS"}] names \
    "[llength $misnamed] spare cells outside a group[expr {[llength $misnamed] ? ", first [lindex $misnamed 0]" : ""}]"
report [expr {[llength $unfixed] ? "FAIL" : "PASS"}] fixed \
    "[llength $unfixed] spare cells not fixed[expr {[llength $unfixed] ? ", first [lindex $unfixed 0]" : ""}]"
set bad_ties [concat $loose $wrong_level]
report [expr {[llength $bad_ties] ? "FAIL" : "PASS"}] ties \
    "[llength $loose] spare inputs open, [llength $wrong_level] tied to their active level[expr {
        [llength $bad_ties] ? ", first [lindex $bad_ties 0]" : ""}]; [llength $used] spare cells in use"

# -----------------------------------------------------------------------------
# Share of the logic
# -----------------------------------------------------------------------------

set share_pct [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
if {$share_max_pct eq ""} {
    report [expr {$share_pct >= $share_limit_pct ? "PASS" : "FAIL"}] share \
        [format "spare cells %.1f um2, %.2f%% of %.1f um2 of logic (at least %.1f%%)" \
             $spare_area $share_pct $logic_area $share_limit_pct]
} else {
    report [expr {$share_pct >= $share_limit_pct && $share_pct <= $share_max_pct ? "PASS" : "FAIL"}] share \
        [format "spare cells %.1f um2, %.2f%% of %.1f um2 of logic (%.1f%% to %.1f%%)" \
             $spare_area $share_pct $logic_area $share_limit_pct $share_max_pct]
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# A group stands at the centre of its cells' bounding box
set centres {}
set inventory {}
dict for {group members} $groups {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend centres [list $x $y]
    set counts [dict create]
    foreach member $members {
        dict incr counts [[[lindex $member 0] getMaster] getName]
    }
    lappend inventory [list $group $x $y $spread $counts]
}

set reach_limit [expr {round($reach_limit_um * $dbu)}]
set worst 0
set worst_point {}
set out_of_reach {}
foreach point $logic {
    lassign $point x y name
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $reach_limit} {
        lappend out_of_reach $name
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_point $point
    }
}
report [expr {[llength $out_of_reach] ? "FAIL" : "PASS"}] reach [format \
    "%d logic cells farther than %.0f um from a group; farthest %.1f um at (%.1f %.1f)%s" \
    [llength $out_of_reach] $reach_limit_um [um $worst] [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] \
    [expr {[llength $out_of_reach] ? ", first [join [lrange $out_of_reach 0 3] {, }]" : ""}]]

set spreads [lmap entry $inventory {lindex $entry 3}]
report INFO spread [format "groups span %.1f to %.1f um (width plus height of their cells' centres)" \
    [um [tcl::mathfunc::min {*}$spreads]] [um [tcl::mathfunc::max {*}$spreads]]]

# -----------------------------------------------------------------------------
# Inventory
# -----------------------------------------------------------------------------

if {[info exists ::env(SPARE_INVENTORY)] && $::env(SPARE_INVENTORY) ne ""} {
    set handle [open $::env(SPARE_INVENTORY) w]
    puts $handle "# Spare-cell groups of [file rootname [file tail $def_file]], written by tests/spare_cells.tcl"
    puts $handle "# from the final DEF. Location is the centre of the group's cells in um."
    puts $handle [format "%-6s %10s %10s  %s" group x y cells]
    foreach entry [lsort -index 0 $inventory] {
        lassign $entry group x y spread counts
        set cells [lmap {master count} $counts {string cat "$count $master"}]
        puts $handle [format "%-6s %10.2f %10.2f  %s" $group [um $x] [um $y] [join $cells {, }]]
    }
    close $handle
    report INFO inventory "[llength $inventory] groups written to [file tail $::env(SPARE_INVENTORY)]"
}

finish
