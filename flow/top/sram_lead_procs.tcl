# =============================================================================
# sram_lead_procs.tcl
# Clock arrival at the SRAMs and at their registers
# =============================================================================

namespace eval sram_lead {}

set sram_lead::master RM_IHPSG13_2P_512x32_c2_bm_bist

# SRAM data pins of each clock pin's port, less the tied ones
set sram_lead::port_pins {
    A_CLK      {A_MEN A_WEN A_ADDR* A_DIN*}
    A_BIST_CLK {A_BIST_MEN A_BIST_WEN A_BIST_ADDR* A_BIST_DIN*}
    B_CLK      {B_MEN B_REN B_ADDR* B_DOUT*}
    B_BIST_CLK {B_BIST_MEN B_BIST_REN B_BIST_ADDR*}
}

proc sram_lead::srams {} {
    set found {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property [get_property $inst liberty_cell] name] eq $::sram_lead::master} {
            lappend found $inst
        }
    }
    return $found
}

proc sram_lead::mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

# Clock pins of the registers that launch the inputs of a port or capture its
# outputs; constants, ports and other macros are left out.
proc sram_lead::register_clock_pins {sram clock_pin} {
    set name [get_full_name $sram]
    set inputs {}
    set outputs {}
    foreach pattern [dict get $::sram_lead::port_pins $clock_pin] {
        foreach pin [get_pins -quiet $name/$pattern] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } else {
                lappend inputs $pin
            }
        }
    }
    set registers {}
    if {[llength $inputs]} {
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {![get_property $pin is_port]} {
                lappend registers [get_property $pin instance]
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
            if {![get_property $pin is_port]} {
                lappend registers [get_property $pin instance]
            }
        }
    }
    set clock_pins {}
    foreach inst [lsort -unique $registers] {
        if {$inst eq $sram} {
            continue
        }
        foreach pin [get_pins -quiet [get_full_name $inst]/*] {
            if {[get_property $pin is_register_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
}

# Lead of each clock pin of each SRAM over its registers, at the corner that
# gives the latest arrival: a list of {sram clock_pin sram_arrival
# register_mean register_min register_max lead}
proc sram_lead::measure {{clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}}} {
    set rows {}
    foreach sram [sram_lead::srams] {
        foreach clock_pin $clock_pins {
            set arrival [get_property [get_pins [get_full_name $sram]/$clock_pin] arrival_max_rise]
            set register_arrivals {}
            foreach pin [sram_lead::register_clock_pins $sram $clock_pin] {
                lappend register_arrivals [get_property $pin arrival_max_rise]
            }
            if {[llength $register_arrivals] == 0} {
                utl::error FLW 950 "SRAM lead: no registers found at [get_full_name $sram]/$clock_pin."
            }
            set sorted [lsort -real $register_arrivals]
            set mean [sram_lead::mean $register_arrivals]
            lappend rows [list [get_full_name $sram] $clock_pin $arrival $mean \
                              [lindex $sorted 0] [lindex $sorted end] [expr {$mean - $arrival}]]
        }
    }
    return $rows
}

# A delay cell goes in front of each pin whose hold slack is under the margin
# and whose setup slack can spare it, a few rounds over; after_round runs
# after each round, where the caller times on estimated wires. The cells
# carry the hold repair's names, so that they count as hold buffers.
proc sram_lead::pad_hold {pins margin cell message_id label {after_round {}}} {
    for {set round 1} {$round <= 3} {incr round} {
        set padded 0
        foreach pin $pins {
            set hold  [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "" || $setup eq "" || $hold >= $margin || $hold > 1e6 || $setup < 1.0} {
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold -net_name hold_net
            incr padded
        }
        uplevel #0 $after_round
        utl::info FLW $message_id "$label, round $round: $padded pins padded."
        if {$padded == 0} {
            break
        }
    }
}
