# =============================================================================
# partition_antennas.tcl
# Antenna diodes at the partitions' pins
# =============================================================================
#
# The partition's abstract carries no antenna values, so a top wire into a
# partition input, or from a partition output to a top gate, can break the
# antenna rule in the merged GDS while the router's own check passes. Each
# partition input and each gate that a partition drives gets a diode beside
# it before global routing.

# The flow sources hooks inside a procedure
global block diode

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y} {
    set name "partition_antenna_[incr ::diode_count]"
    set inst [odb::dbInst_create $::block $::diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set ::diode_count 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "link_partition"} {
        continue
    }
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            # Beside the pin, just outside the partition's edge
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
                set y [expr {[$box yMax] + $row_height}]
            } else {
                set y [expr {[$box yMin] - 2 * $row_height}]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            # Beside every gate that the partition output drives
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock]} {
                    continue
                }
                lassign [$load_inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
utl::info FLW 960 "Partition antennas: $::diode_count diodes."

global_connect
detailed_placement
check_placement -verbose
