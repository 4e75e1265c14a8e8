# =============================================================================
# eco_route.tcl
# Routes the ECO's changed nets around held wiring
# =============================================================================

# The router moves wires of neighbours and clock trunks on a routed design,
# so every net outside the ECO's list is held as special wiring while the
# listed nets are routed. Read from DEF: the flow's database does not load
# in this scratch form.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_def $::env(ECO_EDIT_DEF)

set block [ord::get_db_block]

set changed {}
set in [open $::env(ECO_CHANGED_NETS)]
foreach name [split [string trim [read $in]] \n] {
    dict set changed $name 1
}
close $in

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Pins of the spares that the ECO wires. Release 1.1's router ran wires over
# them while they were open, and a held wire over a pin on Metal1 or Metal2
# shuts the pin in, so such a net is released and routed again too.
set spare_pins {}
foreach name [dict keys $changed] {
    if {[string match spare_*_tie*_net $name]} {
        continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            lappend spare_pins [$iterm getBBox]
        }
    }
}

proc covers_pin {wire} {
    $::shapes begin $wire
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set layers {}
            foreach box [[$::shape getTechVia] getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            set layers [[$::shape getTechLayer] getName]
        }
        if {"Metal1" ni $layers && "Metal2" ni $layers} {
            continue
        }
        foreach pin $::spare_pins {
            if {[$::shape xMax] > [$pin xMin] && [$::shape xMin] < [$pin xMax]
                && [$::shape yMax] > [$pin yMin] && [$::shape yMin] < [$pin yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Each untouched net is either released, when it covers a spare pin, or
# held. Special wiring keeps only the layers' own spacing, so the wires of a
# net with a non-default rule (the clock's root and trunks) are held wider
# by the rule's extra spacing, and new wires keep clear of them as the tree
# builder asked.
set released {}
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [dict exists $changed [$net getName]]} {
        continue
    }
    if {[covers_pin $wire]} {
        lappend released [$net getName]
        dict set changed [$net getName] 1
        odb::dbWire_destroy $wire
        continue
    }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set layer [$shape getTechLayer]
            set extra 0
            if {$rule ne "NULL"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
                }
            }
            odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: [llength $released] nets released from spare pins: $released"
puts "ECO: $held nets held as special wiring, [dict size $changed] to route"

# -----------------------------------------------------------------------------
# Route the changed nets
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(ECO_ROUTE_REPORTS)/congestion.rpt
detailed_route -output_drc $::env(ECO_ROUTE_REPORTS)/drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_ROUTE_REPORTS)/antenna.log

# The held wiring is not written: only the routed nets' entries are taken
# from this DEF
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
        $net clearSpecial
    }
}

set out [open $::env(ECO_ROUTED_NETS) w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
write_def $::env(ECO_ROUTE_DEF)
