# =============================================================================
# eco_procs.tcl
# Legalization and routing of an ECO on the routed top
# =============================================================================

namespace eval eco {}

# Every placed cell but the ECO's own (a dict by name) is locked while the
# placement is legalized, so that only new and resized cells move. Decaps and
# fill go back in before the nets that the ECO touched lose their wires and
# are routed again inside the incremental global route that the caller opened.
proc eco::legalize_and_route {moved_insts touched_nets drc_report} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_insts [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # The caller's remove_fillers took the decaps out with the fill. They go
    # back ahead of the route, so that the router sees their Metal1, and the
    # fill cells, narrower than any decap, close the gaps between them.
    filler_placement [concat [dict keys $::env(DECAP_CELLS)] $::env(FILL_CELLS)]
    global_connect

    foreach net $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $drc_report
    check_placement -verbose
}

# The next drive of a cell's family, for sizing a driver up: buffers and
# inverters step to 4 and 8, other cells to 2 and 4
proc eco_larger_master {name} {
    if {![regexp {^(.*_)([0-9]+)$} $name -> stem drive]} {
        return ""
    }
    set sizes [expr {[regexp {^sg13g2_(buf|inv)_$} $stem] ? {4 8} : {2 4}}]
    foreach size $sizes {
        if {$size > $drive && [get_lib_cells -quiet */$stem$size] ne ""} {
            return $stem$size
        }
    }
    return ""
}

# New and resized cells since the session began (master_before, which the
# session fills), and the nets on their pins
proc eco_touched {} {
    set touched_insts [dict create]
    set touched_nets [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[info exists ::master_before($name)] && $::master_before($name) eq [[$inst getMaster] getName]} {
            continue
        }
        dict set touched_insts $name $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched_nets [$net getName] $net
            }
        }
    }
    return [list $touched_insts $touched_nets]
}

# Of the data nets given, each with more wire than MIN_LENGTH um whose slew
# passes MIN_SLEW at any load pin gets the next size of its driver, or, with
# one load and more wire than SPLIT um, a buffer of BUFFER halfway between
# driver and load, named PREFIX_N. Returns the counts of sized drivers and
# of split wires.
proc eco::strengthen_wires {nets min_length min_slew split buffer prefix} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sized {}
    set splits 0
    foreach net $nets {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
            || [[$net getWire] getLength] < $min_length * $dbu} {
            continue
        }
        set driver ""
        set driver_iterm NULL
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driver [get_cells -of_objects $pin]
                set driver_iterm $iterm
            } else {
                lappend loads [list $iterm $pin]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver eq "" || $worst < $min_slew} {
            continue
        }
        if {[llength $loads] == 1 && [[$net getWire] getLength] >= $split * $dbu} {
            lassign [lindex $loads 0] load_iterm load_pin
            lassign [[$driver_iterm getInst] getLocation] x0 y0
            lassign [[$load_iterm getInst] getLocation] x1 y1
            set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
            incr splits
            insert_buffer -buffer_cell $buffer -load_pins $load_pin -location $location \
                -buffer_name ${prefix}_$splits -net_name ${prefix}_net_$splits
            continue
        }
        set larger [eco_larger_master [get_property $driver ref_name]]
        if {$larger ne "" && [lsearch $sized [get_full_name $driver]] < 0} {
            replace_cell $driver [lindex [get_lib_cells */$larger] 0]
            lappend sized [get_full_name $driver]
        }
    }
    return [list [llength $sized] $splits]
}

# Clock cells on sign-off's parasitics: each clock buffer or inverter whose
# net passes ECO_CLOCK_SLEW at any scene, or ECO_CLOCK_TYPICAL_SLEW at the
# functional mode's typical scene, takes the next size of its family, a few
# rounds over. A net whose driver has no larger size (a buf_16, the pixel
# clock mux) gives each of its far loads, those at least half as far as the
# farthest, a repeater of its own halfway along its wire. The far loads of
# such a tree net lie in different directions, so one shared repeater would
# only add a stage (seen once: 0.43 ns behind it). Returns the cells sized
# and the repeaters added, which are named PREFIX_N.
proc eco::repair_clock_slew {prefix} {
    set block [ord::get_db_block]
    set clock_sized 0
    set clock_split {}
    for {set round 1} {$round <= 3} {incr round} {
        set sized 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                continue
            }
            set worst [clock_slew::worst_on_net $net]
            if {$worst <= $::env(ECO_CLOCK_TYPICAL_SLEW)
                || ($worst <= $::env(ECO_CLOCK_SLEW)
                    && [clock_slew::worst_in_scene $net func_typ] <= $::env(ECO_CLOCK_TYPICAL_SLEW))} {
                continue
            }
            set larger ""
            if {[regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} [[$driver getMaster] getName] -> stem drive]} {
                set larger [get_lib_cells -quiet */$stem[expr {2 * $drive}]]
            }
            if {$larger eq ""} {
                if {[lsearch $clock_split $net] < 0} {
                    lappend clock_split $net
                }
                continue
            }
            replace_cell [get_cells [$driver getName]] [lindex $larger 0]
            incr sized
        }
        utl::info FLW 964 "ECO clock slew, round $round: $sized clock cells sized up."
        incr clock_sized $sized
        if {$sized == 0} {
            break
        }
    }

    set dbu [$block getDbUnitsPerMicron]
    set split_count 0
    foreach net $clock_split {
        if {[clock_slew::worst_on_net $net] <= $::env(ECO_CLOCK_SLEW)} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set farthest 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) < $farthest / 2.0} {
                continue
            }
            incr split_count
            set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
            set repeater [insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -load_pins $pin \
                              -location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]] \
                              -buffer_name ${prefix}_$split_count -net_name ${prefix}_net_$split_count]
            [[[$block findInst [get_full_name $repeater]] findITerm X] getNet] setSigType CLOCK
            utl::info FLW 967 [format "ECO clock slew: %s halfway from %s to %s." [get_full_name $repeater] \
                                   [$net getName] [get_full_name $pin]]
        }
    }
    return [list $clock_sized $split_count]
}
