# =============================================================================
# sram_hold.tcl
# Hold margin of the SRAM inputs, padded with delay cells
# =============================================================================

# A delay cell goes in front of each live SRAM input pin whose hold slack is
# under the SRAM margin and whose setup slack can spare it, a few rounds
# over. The cells carry the hold repair's names, so that they count as hold
# buffers.
source [file join [file dirname [info script]] sram_lead_procs.tcl]

set sram_margin $::env(SRAM_HOLD_MARGIN)
set sram_inputs {}
foreach sram [sram_lead::srams] {
    foreach pattern {A_MEN A_WEN A_ADDR* A_DIN* A_BIST_MEN A_BIST_WEN A_BIST_ADDR* A_BIST_DIN*
                     B_MEN B_REN B_ADDR* B_BIST_MEN B_BIST_REN B_BIST_ADDR*} {
        foreach pin [get_pins -quiet [get_full_name $sram]/$pattern] {
            lappend sram_inputs $pin
        }
    }
}

for {set round 1} {$round <= 3} {incr round} {
    set padded 0
    foreach pin $sram_inputs {
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $sram_margin || $hold > 1e6 || $setup < 1.0} {
            continue
        }
        insert_buffer -buffer_cell $::env(SRAM_HOLD_CELL) -load_pins $pin -buffer_name hold -net_name hold_net
        incr padded
    }
    estimate_parasitics {*}$::sram_hold_parasitics
    utl::info FLW 955 "SRAM hold margin, round $round: $padded pins padded."
    if {$padded == 0} {
        break
    }
}
