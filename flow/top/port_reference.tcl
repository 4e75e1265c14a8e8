# =============================================================================
# port_reference.tcl
# Port hold budgets against the fast corner's own mean arrival
# =============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# sign-off takes at each corner on its own. The layout tool is given one
# reference register for all corners, and at the fast corner, where hold
# binds, that register sat about 0.13 ns after the corner's mean, so every
# link port and pixel input was padded for a requirement that sign-off does
# not make. Once the tree and its wires are known, the ports' minimum delays
# are given again against the register nearest the fast corner's mean.
proc fast_mean_register {clock bias} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks fast]} {
        utl::error FLW 957 "Port reference: no fast corner among [dict keys $sinks]."
    }
    set pins [dict get $sinks fast]
    set target [expr {[::clock_arrival::mean $pins] + $bias}]
    set nearest ""
    dict for {pin time} $pins {
        if {$nearest eq "" || abs($time - $target) < $gap} {
            set nearest $pin
            set gap [expr {abs($time - $target)}]
        }
    }
    utl::info FLW 958 [format "Port reference of %s at the fast corner: %s (%.3f ns from the mean and %.2f ns)" \
                           $clock [get_full_name $nearest] $gap $bias]
    return $nearest
}

# The pixel inputs' reference stands a little after the mean: against the
# mean itself 11 of them missed hold at sign-off by up to 0.016 ns, where the
# flow had them meet by 0.02 ns, and 4 still missed by 0.004 ns with the
# reference 0.025 ns after it.
set_output_delay -clock core_clk -reference_pin [fast_mean_register core_clk 0.0] -min 0.000 \
    [get_ports {link_data[*]}]
set_input_delay -clock pixel_clk -reference_pin [fast_mean_register pixel_clk $::env(PIXEL_REFERENCE_BIAS)] \
    -min 0.000 [get_ports {pix_*}]
