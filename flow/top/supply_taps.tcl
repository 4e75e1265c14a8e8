# =============================================================================
# supply_taps.tcl
# Supply taps of the top as block pins
# =============================================================================
#
# Each rail takes five TopMetal2 taps from the chip ring: three on the left
# edge and two on the left half of the bottom edge. The notch side has none.

source [file join [file dirname [info script]] outline.tcl]

# The flow sources hooks inside a procedure
global block dbu tm2 tap_depth stub_width stub_spacing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tm2   [[ord::get_db_tech] findLayer TopMetal2]

set tap_depth    10.0
set stub_width   28.0
set stub_spacing 6.0

proc strap_boxes {net_name} {
    set boxes {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::tm2} {
                lappend boxes $box
            }
        }
    }
    return $boxes
}

# The grid builder makes a port of every strap end on the boundary. Only the
# taps below stay as pins of the supply ports.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

proc add_tap {net_name x0 y0 x1 y1} {
    set bpin [odb::dbBPin_create [$::block findBTerm $net_name]]
    odb::dbBox_create $bpin $::tm2 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Left edge
# -----------------------------------------------------------------------------

# A tap covers the end of the strap of its rail nearest to a sixth, half and
# five sixths of the height.
set depth [expr {round($tap_depth * $dbu)}]
foreach net_name {VDD VSS} {
    foreach fraction {0.1667 0.5 0.8333} {
        set target [expr {$fraction * $outline::height * $dbu}]
        set best ""
        foreach box [strap_boxes $net_name] {
            if {[$box xMin] != 0} {
                continue
            }
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $target)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "supply_taps.tcl: no $net_name strap reaches the left edge"
        }
        add_tap $net_name 0 [$best yMin] $depth [$best yMax]
    }
}

# -----------------------------------------------------------------------------
# Bottom edge
# -----------------------------------------------------------------------------

# A bottom tap is a stub up to the lowest strap of its rail. Where it passes
# a strap of the other rail, that strap is cut around it, vias included. The
# grid builder also leaves narrow TopMetal2 lines along the port band, and a
# stub that ends on one of those feeds nothing, so only straps over 10 um
# wide count. A stub is 28 um wide, below the 30 um over which the kit wants
# slits in TopMetal2 (Slt.c.TM2), and at most 90 um tall, so it adds
# 0.0145 * 90 / 28 = 0.047 ohm, 0.5 mV for every 10 mA through its tap.
set strap_min_width 10.0

proc via_top_layer {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [[$via getTopLayer] getName]
}

proc cut_strap_around {net_name x0 x1 y_top} {
    set gap [expr {round($::stub_spacing * $::dbu)}]
    set left  [expr {$x0 - $gap}]
    set right [expr {$x1 + $gap}]
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] >= $y_top || [$box xMax] <= $left || [$box xMin] >= $right} {
                continue
            }
            if {[$box isVia]} {
                if {[via_top_layer $box] eq "TopMetal2"} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $::tm2} {
                continue
            }
            set layer [$box getTechLayer]
            set wire_type [$box getWireShapeType]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
            odb::dbSBox_destroy $box
            if {$bx0 < $left} {
                odb::dbSBox_create $swire $layer $bx0 $by0 $left $by1 $wire_type
            }
            if {$bx1 > $right} {
                odb::dbSBox_create $swire $layer $right $by0 $bx1 $by1 $wire_type
            }
        }
    }
}

# The two pairs sit beside the gaps between partitions 0 and 1 and between
# partitions 1 and 2, the second as far right as the left half of the edge
# allows, so that partitions 2 and 3 are fed from as near as the taps may go.
set pair_gap 20.0
set pair_offset [expr {($stub_width + $pair_gap) / 2.0}]
foreach centre {0.24 0.48} {
    foreach net_name {VDD VSS} other {VSS VDD} offset [list -$pair_offset $pair_offset] {
        set x_centre [expr {round($centre * $outline::width + $offset) * $dbu}]
        set x0 [expr {round($x_centre - $stub_width * $dbu / 2)}]
        set x1 [expr {round($x_centre + $stub_width * $dbu / 2)}]
        set lowest ""
        foreach box [strap_boxes $net_name] {
            if {[$box xMin] <= $x0 && [$box xMax] >= $x1
                && [$box yMax] - [$box yMin] >= $strap_min_width * $dbu
                && ($lowest eq "" || [$box yMin] < [$lowest yMin])} {
                set lowest $box
            }
        }
        if {$lowest eq ""} {
            error "supply_taps.tcl: no $net_name strap above the bottom tap at $x_centre"
        }
        cut_strap_around $other $x0 $x1 [$lowest yMin]
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        odb::dbSBox_create $swire $tm2 $x0 0 $x1 [$lowest yMax] STRIPE
        add_tap $net_name $x0 0 $x1 $depth
    }
}
