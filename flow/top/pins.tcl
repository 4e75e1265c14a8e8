# =============================================================================
# pins.tcl
# Port placement of the top by interface
# =============================================================================

source [file join [file dirname [info script]] outline.tcl]

# The flow sources hooks inside a procedure
global block dbu pin_depth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins on a vertical edge lie on Metal3, on the bottom edge on the layer of
# the partition pin above them. place_pin fixes them, so that the flow's pin
# placer leaves them where they are.
set pin_depth 2.0
proc place_on_vertical_edge {name x y} {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
        -pin_size [list $::pin_depth 0.2]
}
proc place_on_bottom_edge {name layer x} {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$::pin_depth / 2}]] \
        -pin_size [list 0.2 $::pin_depth]
}

# Places a list of ports upward along a vertical edge, centred on y_centre,
# each on a Metal3 track
proc place_column {names x y_centre pitch} {
    set y [expr {$y_centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_on_vertical_edge $name $x [outline::fmt [expr {round($y / 0.42) * 0.42}]]
        set y [expr {$y + $pitch}]
    }
}

# -----------------------------------------------------------------------------
# Pixel input: inner vertical edge of the notch
# -----------------------------------------------------------------------------

# Pixel data in bit order from the bottom, with the clock, reset and markers
# in the middle, next to the pixel input logic of the arm's pixel strip
set pixel_ports [concat [bus_bits pix_data 0 119] \
                     {pixel_clk pixel_rst_n pix_valid pix_line_start pix_frame_start} \
                     [bus_bits pix_data 120 239]]
set notch_edge [expr {$outline::notch_x - $pin_depth / 2}]
place_column $pixel_ports $notch_edge [expr {($outline::notch_y + $outline::height) / 2}] 4.2

# -----------------------------------------------------------------------------
# Links: bottom edge, each under its partition lane's link pin
# -----------------------------------------------------------------------------

proc partition_instance {index} {
    set inst [$::block findInst u_part$index]
    if {$inst eq "NULL"} {
        error "pins.tcl: no instance u_part$index"
    }
    return $inst
}

proc pin_box {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "pins.tcl: [$inst getName] has no pin $pin_name"
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    return [list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]]
}

# Lanes of a partition and bits of a link, counted on its pins
set lanes 0
set lane_bits 0
foreach mterm [[[partition_instance 0] getMaster] getMTerms] {
    if {[string match {link_lock*} [$mterm getName]]} {
        incr lanes
    } elseif {[string match {link_data*} [$mterm getName]]} {
        incr lane_bits
    }
}
set link_bits [expr {$lane_bits / $lanes}]

for {set link 0} {$link < 4 * $lanes} {incr link} {
    set inst [partition_instance [expr {$link / $lanes}]]
    set lane [expr {$link % $lanes}]
    for {set bit 0} {$bit < $link_bits} {incr bit} {
        lassign [pin_box $inst "link_data\[[expr {$link_bits * $lane + $bit}]\]"] layer x
        place_on_bottom_edge "link_data\[[expr {$link_bits * $link + $bit}]\]" $layer $x
    }
    lassign [pin_box $inst "link_lock\[$lane\]"] layer x
    place_on_bottom_edge "link_lock\[$link\]" $layer $x
}

# -----------------------------------------------------------------------------
# Core clock and reset: bottom edge, channel between partitions 1 and 2
# -----------------------------------------------------------------------------

# Eleven Metal4 tracks apart in the middle of the channel
set channel_centre [expr {[[[partition_instance 2] getBBox] xMin] / double($dbu) - $outline::part_gap / 2}]
place_on_bottom_edge core_clk   Metal4 [outline::fmt [expr {$channel_centre - 2.64}]]
place_on_bottom_edge core_rst_n Metal4 [outline::fmt [expr {$channel_centre + 2.64}]]

# -----------------------------------------------------------------------------
# Ring, test and scan: left edge, beside the ring node in the top strip
# -----------------------------------------------------------------------------

# The strip's rows are those that start at the left edge between the
# partitions and the arm
set strip_low  ""
set strip_high ""
set partition_top [[[partition_instance 0] getBBox] yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [outline::up $outline::edge_margin $outline::site_width] * $dbu + 1
        || [$box yMin] < $partition_top || [$box yMax] > $outline::notch_y * $dbu} {
        continue
    }
    if {$strip_low eq "" || [$box yMin] < $strip_low} {
        set strip_low [$box yMin]
    }
    if {$strip_high eq "" || [$box yMax] > $strip_high} {
        set strip_high [$box yMax]
    }
}
if {$strip_low eq ""} {
    error "pins.tcl: no rows of the strip at the left edge"
}

set left_ports [concat {ring_clk ring_rst_n ring_in_valid} [bus_bits ring_in_data 0 7] \
                    {ring_out_valid} [bus_bits ring_out_data 0 7] \
                    {test_mode scan_en} [port_names {scan_in*}] [port_names {scan_out*}]]
place_column $left_ports [expr {$pin_depth / 2}] \
    [expr {($strip_low + $strip_high) / 2.0 / $dbu}] 2.1

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
