# =============================================================================
# spare_rule.tcl
# When a spare cell counts as used
# =============================================================================

# A spare is used when an output drives a net with any other pin or a port,
# or when an input sits on a net other than its own group's tie nets. A tie
# cell's own group is its normal load, so a tie is used only when its net
# reaches a pin outside the group or a port. An open input alone does not
# make a spare used.
#
# Both forms of the rule, for a database read from DEF and for a parsed
# netlist, are defined here and nowhere else. With scan set, the scan pins
# are left out (SCD and SCE, and SCD loads and scan_out ports on an output),
# so that a spare flop stitched into a chain counts as used only by its
# clock, reset, data or functional loads.

set spare_group_pattern {^spare_(g[0-9]+)_}
set spare_tie_masters   {sg13g2_tielo sg13g2_tiehi}
set spare_scan_inputs   {SCD SCE}

# Output pins of the kit's cells, for the netlist form
set spare_output_pins   {X Y Z Q Q_N GCLK L_HI L_LO}

proc spare_group {name} {
    set name [string trimleft [string map {\\ {}} $name]]
    if {[regexp $::spare_group_pattern $name -> group]} {
        return $group
    }
    return ""
}

# -----------------------------------------------------------------------------
# Database form
# -----------------------------------------------------------------------------

# Group and level (low or high) of the spare tie cell that drives a net, or
# empty
proc spare_tie {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            set group [spare_group [$driver getName]]
            if {$master in $::spare_tie_masters && $group ne ""} {
                return [list $group [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]]
            }
            return ""
        }
    }
    return ""
}

proc spare_in_use {inst {scan 0}} {
    set group [spare_group [$inst getName]]
    set tie [expr {[[$inst getMaster] getName] in $::spare_tie_masters}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            foreach bterm [$net getBTerms] {
                if {!$scan || ![string match scan_out* [$bterm getName]]} {
                    return 1
                }
            }
            foreach other [$net getITerms] {
                if {$other eq $iterm || ($scan && [[$other getMTerm] getName] eq "SCD")} {
                    continue
                }
                if {!$tie || [spare_group [[$other getInst] getName]] ne $group} {
                    return 1
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$scan && $pin in $::spare_scan_inputs} {
                continue
            }
            if {[lindex [spare_tie $net] 0] ne $group || $group eq ""} {
                return 1
            }
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Netlist form
# -----------------------------------------------------------------------------

# Names of the used spares of one module. Instances are {cell name
# connections} with connections a dict from pin to its bits, ports the
# module's port bits and assigns its {to from} bit pairs.
proc spare_used_in_module {instances ports assigns {scan 0}} {
    set pins [dict create]
    set tie_groups [dict create]
    set position 0
    foreach entry $instances {
        lassign $entry cell name connections
        dict for {pin bits} $connections {
            foreach bit $bits {
                dict lappend pins $bit [list $position $pin]
            }
            if {$cell in $::spare_tie_masters && $pin in $::spare_output_pins} {
                dict set tie_groups [lindex $bits 0] [spare_group $name]
            }
        }
        incr position
    }
    set port_bits [dict create]
    foreach bit $ports {
        dict set port_bits $bit 1
    }
    foreach pair $assigns {
        foreach bit $pair {
            dict set port_bits $bit 1
        }
    }

    set used {}
    set position 0
    foreach entry $instances {
        lassign $entry cell name connections
        set self $position
        incr position
        set group [spare_group $name]
        if {$group eq ""} {
            continue
        }
        set tie [expr {$cell in $::spare_tie_masters}]
        set in_use 0
        dict for {pin bits} $connections {
            set bit [lindex $bits 0]
            if {$pin in $::spare_output_pins} {
                if {[dict exists $port_bits $bit] && !($scan && [string match scan_out* $bit])} {
                    set in_use 1
                }
                foreach other [expr {[dict exists $pins $bit] ? [dict get $pins $bit] : {}}] {
                    lassign $other other_position other_pin
                    if {$other_position == $self || ($scan && $other_pin eq "SCD")} {
                        continue
                    }
                    if {!$tie || [spare_group [lindex $instances $other_position 1]] ne $group} {
                        set in_use 1
                    }
                }
            } elseif {!($scan && $pin in $::spare_scan_inputs)} {
                if {![dict exists $tie_groups $bit] || [dict get $tie_groups $bit] ne $group} {
                    set in_use 1
                }
            }
        }
        if {$in_use} {
            lappend used $name
        }
    }
    return $used
}
