# =============================================================================
# report_clock_lead.tcl
# SRAM clock lead over its registers, one corner
# =============================================================================

source [file join [file dirname [info script]] sram_lead_procs.tcl]

# The corner's lead window, as lead_window.tcl derives it
foreach bound {LEAD_MIN LEAD_MAX} {
    if {![info exists ::env($bound)] || ![string is double -strict $::env($bound)]} {
        utl::error FLW 965 "Clock lead: no number in $bound for corner $::env(CORNERS)."
    }
}
set low  $::env(LEAD_MIN)
set high $::env(LEAD_MAX)
if {$low >= $high} {
    utl::error FLW 965 "Clock lead: the window $low to $high ns of corner $::env(CORNERS) is empty."
}

source [file join [file dirname [info script]] lead_load.tcl]

# -----------------------------------------------------------------------------
# Each clock pin of each SRAM
# -----------------------------------------------------------------------------

# The lead is the mean clock arrival at the registers that launch the pin's
# port inputs or capture its outputs, less the arrival at the pin. The window
# bounds the lead of every single register, so the pin is judged by its
# earliest and latest register.
puts "SRAM clock lead at the $corner corner (ns)"
puts [format "%-40s %-11s %8s %8s %8s %8s %8s %8s %8s" Instance Pin SRAM Mean Min Max Lead Early Late]
set rows {}
foreach row [lsort -index 0 -dictionary [sram_lead::measure]] {
    lassign $row sram pin arrival mean earliest latest lead
    set early [expr {$earliest - $arrival}]
    set late  [expr {$latest - $arrival}]
    set miss  [expr {max($low - $early, $late - $high, 0.0)}]
    lappend rows [list $pin $lead $early $late $miss]
    puts [format "%-40s %-11s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f%s" {*}$row $early $late \
              [expr {$miss > 0.0 ? "  outside" : ""}]]
}
if {[llength $rows] == 0} {
    utl::error FLW 966 "Clock lead: no SRAM clock pins found."
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts ""
set misses 0
set worst 0.0
set closest ""
foreach clock_pin {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set leads {}
    set earlies {}
    set lates {}
    foreach row $rows {
        lassign $row pin lead early late miss
        if {$pin ne $clock_pin} {
            continue
        }
        lappend leads $lead
        lappend earlies $early
        lappend lates $late
        if {$miss > 0.0} {
            incr misses
            set worst [expr {max($worst, $miss)}]
        }
        set room [expr {min($early - $low, $high - $late)}]
        if {$closest eq "" || $room < $closest} {
            set closest $room
        }
    }
    set sorted [lsort -real $leads]
    puts [format "lead %-11s %s min %.3f mean %.3f max %.3f, registers %.3f to %.3f" $clock_pin $corner \
              [lindex $sorted 0] [sram_lead::mean $leads] [lindex $sorted end] \
              [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
}
if {$misses == 0} {
    puts [format "PASS  lead %s: all %d pins within %.2f to %.2f ns, %.3f ns from the nearest bound" \
              $corner [llength $rows] $low $high $closest]
} else {
    puts [format "FAIL  lead %s: %d of %d pins outside %.2f to %.2f ns, by up to %.3f ns" \
              $corner $misses [llength $rows] $low $high $worst]
}
puts "End of clock lead report"
