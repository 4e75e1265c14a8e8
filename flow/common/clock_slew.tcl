# =============================================================================
# clock_slew.tcl
# Clock-path slew on a built tree: repeaters on long root wires, stronger drivers
# =============================================================================

# The tree builder aims at the clock-path limit at the register pins. Wires
# that are laid after it (a root moved up its tree, an SRAM clock root) and
# tree cells that drive two far branches can still pass the limit. Both
# procedures work on estimated wires, so their target keeps a margin below
# the SDC's 0.3 ns for the extracted ones.

namespace eval clock_slew {}

# Worst slew at the loads of a net, and at its driver's output
proc clock_slew::worst_on_net {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Repeaters of CELL on the wire from a load pin's driver to the pin, at most
# STEP um apart on the straight line between them. With BESIDE_DRIVER the
# first stands beside the driver, for a weak driver whose own wire must stay
# short; else they split the wire evenly. Returns the name of the repeater
# nearest the driver, or the load's own name where none was needed.
# Greatest slew at the pins of a net in one scene
proc clock_slew::worst_in_scene {net scene} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        sta::redirect_string_begin
        report_slews -scenes [get_scenes $scene] -digits 4 $pin
        set text [sta::redirect_string_end]
        foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            if {[string is double -strict $value] && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

proc clock_slew::repeat_load {pin_name cell step prefix beside_driver} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pin   [get_pins $pin_name]
    set net   [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::error FLW 980 "Clock slew: $pin_name has no single driver."
    }
    set load_inst   [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$load_inst getLocation] load_x load_y
    lassign [$driver_inst getLocation] driver_x driver_y
    set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    set stages [expr {$length > $step ? int(ceil($length / $step)) : 1}]
    set count [expr {$beside_driver ? ($length > $step ? $stages : 0) : $stages - 1}]
    # From the load back to the driver, each new repeater drives the last
    set target $pin
    set first [get_full_name [get_cells -of_objects $pin]]
    for {set k $count} {$k >= 1} {incr k -1} {
        set share [expr {$beside_driver ? double($k - 1) / $count : double($k) / ($count + 1)}]
        set x [expr {($driver_x + $share * ($load_x - $driver_x)) / $dbu}]
        set y [expr {($driver_y + $share * ($load_y - $driver_y)) / $dbu}]
        set repeater [insert_buffer -buffer_cell $cell -load_pins $target -location [list $x $y] \
                          -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k]
        set target [get_pins [get_full_name $repeater]/A]
        set first [get_full_name $repeater]
    }
    utl::info FLW 981 [format "Clock slew: %d repeaters on the %.0f um wire to %s." $count $length $pin_name]
    return $first
}

# Clock buffers and inverters whose net passes LIMIT get the next size of
# their family, until none does or the largest is reached
proc clock_slew::size_drivers {limit} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set sized 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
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
            if {$driver eq "" || ![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [[$driver getMaster] getName] -> family size]} {
                continue
            }
            if {[clock_slew::worst_on_net $net] <= $limit} {
                continue
            }
            set bigger [$db findMaster ${family}_[expr {2 * $size}]]
            if {$bigger eq "NULL"} {
                utl::warn FLW 982 [format "Clock slew: %s on %s stays over %.2f ns at the largest size." \
                                       [$driver getName] [$net getName] $limit]
                continue
            }
            $driver swapMaster $bigger
            incr changed
        }
        if {$changed == 0} {
            break
        }
        incr sized $changed
        estimate_parasitics -placement
    }
    utl::info FLW 983 "Clock slew: $sized clock cells sized up for $limit ns."
    return $sized
}
