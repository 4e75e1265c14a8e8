# =============================================================================
# clock_branches.tcl
# Write clock branches to the late SRAM clock pins
# =============================================================================

source [file join [file dirname [info script]] sram_lead_procs.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] lead_load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Late A_CLK pins
# -----------------------------------------------------------------------------

# A pin is late where its earliest write register leads it by less than the
# corner's least lead and the margin. The tree builder balanced the write
# clock tree on estimated wires; once routed, the pins of the column farthest
# from its root came 0.18 ns after the nearest at the fast corner.
set least  $::env(LEAD_MIN)
set margin $::env(CLOCK_BRANCH_MARGIN)
set late_leaves {}
foreach row [lsort -index 0 -dictionary [sram_lead::measure A_CLK]] {
    lassign $row sram pin arrival mean earliest latest lead
    set early [expr {$earliest - $arrival}]
    if {$early >= $least + $margin} {
        continue
    }
    set net [get_nets -of_objects [get_pins $sram/$pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        utl::error FLW 970 "Clock branches: $sram/$pin is not driven by a clock buffer."
    }
    if {[lsearch $late_leaves $leaf] < 0} {
        lappend late_leaves $leaf
    }
    utl::info FLW 971 [format "Clock branches: %s/%s leads its earliest register by %.3f ns, leaf %s." \
                           $sram $pin $early [$leaf getName]]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# The root buffer of the write clock tree sits beside the write clock gate
# and is the gate's only load
set gate [$block findInst u_line_write.u_sram_clock_gate.u_cell]
if {$gate eq "NULL"} {
    utl::error FLW 972 "Clock branches: the write clock gate is missing."
}
set loads {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
    }
}
if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    utl::error FLW 972 "Clock branches: the write clock gate does not drive one root buffer."
}
set root_net [[[lindex $loads 0] findITerm X] getNet]

source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/grt_layers.tcl
remove_fillers
global_route -start_incremental

# One branch buffer for the late leaves on each side of the back-to-back gap
# between SRAM rows 2 and 3, fed from the root's net. Each stands just right
# of vertical channel 1, at the height of its leaves, so that the long wire
# to the far column runs straight along their bank channel on a buffer of
# its own and the root's net grows by a short stub only. With both branches
# in bank channel B, the upper one reached its leaves in channel A over
# 1.8 mm of wire and gained 0.02 ns against the lower one's 0.09. The leaves
# are sized up to drive their SRAM pins from the longer wire.
set gap_y [expr {($outline::sram_row_y(2) + $outline::sram_row_y(3) + $outline::sram_height) / 2.0}]
set groups [dict create]
foreach leaf $late_leaves {
    set side [expr {[lindex [$leaf getLocation] 1] > $gap_y * $dbu ? "upper" : "lower"}]
    dict lappend groups $side $leaf
}

set moved [dict create]
set touched [dict create]
set index 0
dict for {side leaves} $groups {
    set x [expr {[outline::column_x 2] + 20.0 + 25.0 * $index}]
    set branch_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [$leaf getLocation] 1}]] / double([llength $leaves]) / $dbu}]
    set name clkbuf_branch_$side
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BRANCH_CELL)] $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($branch_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clknet_branch_$side]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $branch_net
    dict set moved $name $buffer
    dict set touched [$root_net getName] $root_net
    dict set touched [$branch_net getName] $branch_net

    # Repeaters along the channel every CLOCK_BRANCH_STEP um on each side of
    # the branch buffer, so that no stage drives a longer run of wire than
    # the clock-path slew limit allows. A leaf hangs on the last repeater
    # between the branch buffer and itself.
    set step [expr {$::env(CLOCK_BRANCH_STEP) * $dbu}]
    set x_dbu [expr {round($x * $dbu)}]
    set stages [dict create left [list [list 0 $branch_net]] right [list [list 0 $branch_net]]]
    foreach leaf $leaves {
        set dx [expr {[lindex [$leaf getLocation] 0] - $x_dbu}]
        set way [expr {$dx < 0 ? "left" : "right"}]
        set needed [expr {int(abs($dx) / $step)}]
        while {[llength [dict get $stages $way]] <= $needed} {
            set count [llength [dict get $stages $way]]
            set driver_net [lindex [dict get $stages $way] end 1]
            set repeater_name clkbuf_branch_${side}_${way}_$count
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_REPEATER_CELL)] \
                              $repeater_name]
            set sign [expr {$way eq "left" ? -1 : 1}]
            $repeater setLocation [expr {$x_dbu + $sign * round($count * $step)}] [expr {round($branch_y * $dbu)}]
            $repeater setPlacementStatus PLACED
            set repeater_net [odb::dbNet_create $block clknet_branch_${side}_${way}_$count]
            $repeater_net setSigType CLOCK
            [$repeater findITerm A] connect $driver_net
            [$repeater findITerm X] connect $repeater_net
            dict set moved $repeater_name $repeater
            dict set touched [$repeater_net getName] $repeater_net
            dict set touched [$driver_net getName] $driver_net
            dict with stages {lappend $way [list $count $repeater_net]}
        }
        set leaf_net [lindex [dict get $stages $way] $needed 1]
        set input [$leaf findITerm A]
        dict set touched [[$input getNet] getName] [$input getNet]
        dict set touched [$leaf_net getName] $leaf_net
        $input disconnect
        $input connect $leaf_net
        $leaf swapMaster [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
        dict set touched [[[$leaf findITerm X] getNet] getName] [[$leaf findITerm X] getNet]
        dict set moved [$leaf getName] $leaf
    }
    utl::info FLW 973 [format "Clock branches: %s at (%.1f %.1f) drives %s, with %d repeaters." $name \
                           $x $branch_y [join [lmap leaf $leaves {$leaf getName}] {, }] \
                           [expr {[llength [dict get $stages left]] + [llength [dict get $stages right]] - 2}]]
    incr index
}
if {$index == 0} {
    utl::info FLW 974 "Clock branches: every A_CLK pin leads its registers by the margin; nothing changed."
}

# -----------------------------------------------------------------------------
# Legalization and routing
# -----------------------------------------------------------------------------

# Only the branch buffers and the resized leaves move
source [file join [file dirname [info script]] eco_procs.tcl]
eco::legalize_and_route $moved [dict values $touched] $::env(CLOCK_BRANCH_DRC)

write_db [file join $::env(RESULTS_DIR) $::env(LEAD_DB)]
