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
