# =============================================================================
# place_unbuffer.tcl
# The timing-driven placement's buffers out again, ahead of the slew repair
# =============================================================================

# The timing-driven placement buffers and sizes the netlist twice on its
# way (at 30% and 18% overflow) and goes on placing with those cells in it,
# so that it leaves room for them along their nets. Release 1.3 kept them:
# 12,986 buffers and inverters, 30% of the cell area, most of them for slew
# on the wires of a placement still spreading, and on the final layout not
# one of them lay on a path with less than 0.5 ns of setup slack (release
# 1.4's run record). Without them in the placement (GPL_KEEP_OVERFLOW = 0),
# the slew repair's buffers land beside their drivers, and the corner where
# bank channel B meets vertical channel 1 overflowed the global route by up
# to 93 gcell edges. So the placement keeps them, and they are taken out
# here, before the slew repair buffers the placed nets anew into the room
# they leave.
#
# Most of them are inverter pairs, which the resizer's buffer removal
# leaves in place, so the nets are joined again here: from each net whose
# driver is no placement cell, the tree of placement cells (rebuffer*) below
# it is followed to its loads, and where every load sits behind an even
# number of inverters, the loads go back on the driver's net and the tree's
# cells and nets are deleted. A tree with a load behind an odd number of
# inverters is left as it is. Port buffers and the netlist's own cells stay.
# The equivalence checks of the final netlist cover the joins.
set block [ord::get_db_block]

proc unbuffer_is_placement_cell {inst} {
    return [expr {[string match rebuffer* [$inst getName]] && [[$inst getMaster] isCore]}]
}

proc unbuffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc unbuffer_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Placement cells must be buffers or inverters with one input and one output
set trees 0
set joined 0
set kept_trees 0
set removed {}
foreach net [$block getNets] {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [unbuffer_is_placement_cell $driver]} {
        continue
    }
    # The tree of placement cells below this net, each load with the number
    # of inverters above it
    set loads {}
    set cells {}
    set odd 0
    set stack [list [list $net 0]]
    set has_tree 0
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] current parity
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[unbuffer_is_placement_cell $inst]} {
                set output [unbuffer_output $inst]
                if {$output eq "NULL" || [llength [unbuffer_input $inst]] != 1 || [$output getNet] eq "NULL"} {
                    utl::error FLW 995 "Placement buffers: [$inst getName] is no buffer or inverter."
                }
                set has_tree 1
                lappend cells $inst
                set inverting [string match *inv* [[$inst getMaster] getName]]
                lappend stack [list [$output getNet] [expr {($parity + $inverting) % 2}]]
            } elseif {$current ne $net} {
                lappend loads $iterm
                if {$parity} {
                    set odd 1
                }
            }
        }
        if {$current ne $net && [llength [$current getBTerms]] > 0} {
            # A port below a placement cell: the tree stays
            set odd 1
        }
    }
    if {!$has_tree} {
        continue
    }
    incr trees
    if {$odd} {
        incr kept_trees
        continue
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        incr joined
    }
    lappend removed {*}$cells
}

set cells_removed 0
set tree_nets {}
foreach inst $removed {
    lappend tree_nets [[unbuffer_output $inst] getNet]
    odb::dbInst_destroy $inst
    incr cells_removed
}
foreach tree_net $tree_nets {
    if {[llength [$tree_net getITerms]] > 0 || [llength [$tree_net getBTerms]] > 0} {
        utl::error FLW 996 "Placement buffers: net [$tree_net getName] keeps pins once its tree is gone."
    }
    odb::dbNet_destroy $tree_net
}
set left 0
foreach inst [$block getInsts] {
    if {[unbuffer_is_placement_cell $inst]} {
        incr left
    }
}
utl::info FLW 994 [format "Placement buffers: %d cells of %d trees taken out, %d loads joined again to their drivers' nets; %d trees with a load behind an odd number of inverters kept (%d cells)." \
                       $cells_removed $trees $joined $kept_trees $left]
