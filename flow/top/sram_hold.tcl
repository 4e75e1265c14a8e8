# =============================================================================
# sram_hold.tcl
# Hold margin of the SRAM inputs, padded with delay cells
# =============================================================================

# Every live SRAM input pin gets the SRAM hold margin, padded with delay
# cells on the tree's estimated wires.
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

sram_lead::pad_hold $sram_inputs $sram_margin $::env(SRAM_HOLD_CELL) 955 "SRAM hold margin" \
    {estimate_parasitics {*}$::sram_hold_parasitics}
