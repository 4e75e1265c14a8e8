# =============================================================================
# pins.tcl
# Partition pins on the top and bottom edges
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ::die_width  [expr {double([$die dx]) / $dbu}]
set ::die_height [expr {double([$die dy]) / $dbu}]
set ::core_left  [expr {double([$core xMin]) / $dbu}]
set ::core_right [expr {double([$core xMax]) / $dbu}]

# Pins sit on vertical tracks of Metal4, the top layer of the partition's
# signals, so the top reaches them from above and below.
set ::pin_layer   Metal4
set ::track_pitch 0.48
set ::pin_spacing [expr {6 * $::track_pitch}]
set ::bus_pitch   [expr {10 * $::track_pitch}]

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

# Bits of a port in index order
proc port_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend bits [list $index $name]
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Wanted positions of a group of pins, centred on x
proc centred {names centre pitch} {
    set wanted {}
    set count [llength $names]
    set i 0
    foreach name $names {
        lappend wanted [list [expr {$centre + ($i - ($count - 1) / 2.0) * $pitch}] $name]
        incr i
    }
    return $wanted
}

# Pins of one edge keep their order and at least the pin spacing; a group
# that runs into the next is pushed along, and the edge's ends push back.
proc place_edge {wanted y low high} {
    set wanted [lsort -real -index 0 $wanted]
    set positions {}
    set last [expr {$low - $::pin_spacing}]
    foreach pin $wanted {
        set x [expr {max([lindex $pin 0], $last + $::pin_spacing)}]
        lappend positions $x
        set last $x
    }
    set next [expr {$high + $::pin_spacing}]
    for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
        set x [expr {min([lindex $positions $i], $next - $::pin_spacing)}]
        lset positions $i $x
        set next $x
    }
    foreach pin $wanted x $positions {
        set x [expr {round($x / $::track_pitch) * $::track_pitch}]
        place_pin -pin_name [lindex $pin 1] -layer $::pin_layer \
            -location [list $x $y] -force_to_die_boundary
    }
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

# Lanes stand side by side, so each lane's words enter above it and its
# link leaves below it.
set lanes      [llength [port_bits {link_lock[*]}]]
set ::lane_width [expr {($::core_right - $::core_left) / $lanes}]
set word_bits  [expr {[llength [port_bits {xbar_data[*]}]] / $lanes}]
set link_bits  [expr {[llength [port_bits {link_data[*]}]] / $lanes}]
proc lane_centre {lane} {
    return [expr {$::core_left + ($lane + 0.5) * $::lane_width}]
}

# -----------------------------------------------------------------------------
# Top edge
# -----------------------------------------------------------------------------

set top {}

# Clock and reset at the centre, line control beside them for all lanes
set centre  [expr {$::die_width / 2.0}]
set control {line_strobe line_frame_start line_parity clk rst_n line_valid xbar_valid}
lappend top {*}[centred $control $centre $::pin_spacing]

# Pixel words above their lane; a lane under the centre leaves a gap there
# for the control pins
set gap   [expr {([llength $control] + 1) * $::pin_spacing}]
set words [port_bits {xbar_data[*]}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits [lrange $words [expr {$lane * $word_bits}] [expr {($lane + 1) * $word_bits - 1}]]
    foreach pin [centred $bits [lane_centre $lane] $::bus_pitch] {
        set x [lindex $pin 0]
        if {abs([lane_centre $lane] - $centre) < $word_bits * $::bus_pitch / 2.0} {
            set x [expr {$x < $centre ? $x - $gap / 2.0 : $x + $gap / 2.0}]
        }
        lappend top [list $x [lindex $pin 1]]
    }
}

# Register access between the first two lanes, where the register block sits
set registers [concat {reg_request reg_write} [port_bits {reg_address[*]}] \
    [port_bits {reg_write_data[*]}] [port_bits {reg_read_data[*]}] {reg_ready}]
lappend top {*}[centred $registers [expr {$::core_left + $::lane_width}] $::pin_spacing]

# Test ports at the left end, nearest the tester's side of the top
set test [concat {test_mode scan_en} [port_bits {scan_in[*]}] [port_bits {scan_out[*]}]]
set x $::core_left
foreach name $test {
    lappend top [list $x $name]
    set x [expr {$x + $::bus_pitch}]
}

place_edge $top $::die_height $::core_left $::core_right

# -----------------------------------------------------------------------------
# Bottom edge
# -----------------------------------------------------------------------------

# Link bits in order under their lane, the lane's lock input after them
set bottom {}
set links [port_bits {link_data[*]}]
set locks [port_bits {link_lock[*]}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bits [lrange $links [expr {$lane * $link_bits}] [expr {($lane + 1) * $link_bits - 1}]]
    lappend bits [lindex $locks $lane]
    lappend bottom {*}[centred $bits [lane_centre $lane] $::bus_pitch]
}

place_edge $bottom 0.0 $::core_left $::core_right

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 920 "Pin [$bterm getName] has no place."
    }
}
