# =============================================================================
# post_cts.tcl
# SRAM clock lead, constraints on the built tree, timing repair
# =============================================================================

source [file join [file dirname [info script]] sram_lead_procs.tcl]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_reference.tcl]

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# Each SRAM clock root (the buffer of the core clock pins and the write clock
# gate on the pixel tree) is moved up its own tree, net by net, and is left on
# the net whose lead over the SRAMs' registers at the slow corner comes
# nearest the target. Only buffers are passed, so a root never crosses a
# root gate, a clock mux or an inverter.
set ::lead_block  [ord::get_db_block]

proc lead_root_input {inst} {
    set pin [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "A" : "CLK"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 951 "SRAM lead: [$inst getName] has no clock input $pin."
    }
    return $iterm
}

proc lead_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc lead_of {pairs} {
    set leads {}
    foreach pair $pairs {
        lassign $pair sram_pin register_pins
        set arrivals {}
        foreach pin $register_pins {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        lappend leads [expr {[sram_lead::mean $arrivals] - [get_property $sram_pin arrival_max_rise]}]
    }
    return [sram_lead::mean $leads]
}

# Each clock pin of every SRAM with its registers' clock pins
proc sram_pairs {clock_pins} {
    set pairs {}
    foreach sram [sram_lead::srams] {
        foreach clock_pin $clock_pins {
            lappend pairs [list [get_pins [get_full_name $sram]/$clock_pin] \
                               [sram_lead::register_clock_pins $sram $clock_pin]]
        }
    }
    return $pairs
}

set root_core ""
foreach inst [$::lead_block getInsts] {
    if {[string match sram_clock_root* [$inst getName]]} {
        set root_core $inst
    }
}
set root_pixel [$::lead_block findInst u_line_write.u_sram_clock_gate.u_cell]
if {$root_core eq "" || $root_pixel eq "NULL"} {
    utl::error FLW 952 "SRAM lead: a clock root of the SRAMs is missing."
}

foreach root [list $root_core $root_pixel] clock_pins {{B_CLK A_BIST_CLK B_BIST_CLK} {A_CLK}} \
    target [list $::env(SRAM_CLOCK_LEAD_CORE) $::env(SRAM_CLOCK_LEAD_PIXEL)] {
    set pairs [sram_pairs $clock_pins]

    set input [lead_root_input $root]
    set net [$input getNet]
    set best_net $net
    set best_lead [lead_of $pairs]
    set level 0
    utl::info FLW 953 [format "SRAM lead %s on %s: %.3f ns" [$root getName] [$net getName] $best_lead]
    while {1} {
        set driver [lead_net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[lead_root_input [$driver getInst]] getNet]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set lead [lead_of $pairs]
        incr level
        utl::info FLW 953 [format "SRAM lead %s on %s, %d up: %.3f ns" [$root getName] [$net getName] $level $lead]
        if {abs($lead - $target) < abs($best_lead - $target)} {
            set best_net $net
            set best_lead $lead
        }
        if {$lead > $target + 0.3} {
            break
        }
    }
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    utl::info FLW 954 [format "SRAM lead %s left on %s: %.3f ns (target %.2f)" \
                           [$root getName] [$best_net getName] [lead_of $pairs] $target]
}

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# The tree balances each partition's clock pin against the internal latency
# of its slow view, so its registers meet the top's mean arrival at the slow
# corner. At the fast corner the partition's tree shrinks more than the
# top's, and its link outputs would launch about 0.14 ns before the mean,
# which padded all 384 link ports with hold cells. A short chain of buffers
# in front of each clock pin moves the partition later, by about 0.1 ns at
# the fast corner and 0.25 ns at the slow one, where its own paths to the
# top keep several nanoseconds of slack.
foreach partition [get_cells u_part*] {
    set pin [get_pins [get_full_name $partition]/clk]
    foreach cell $::env(PARTITION_CLOCK_CELLS) {
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name clkbuf_partition -net_name clknet_partition
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_partition* [$net getName]]} {
        $net setSigType CLOCK
    }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------

# Moved up their trees, the SRAM clock roots take their clock from a net up
# to 2 mm away (the write clock gate from the pixel clock mux beside the
# pixel port), and some tree cells drive two far branches. The roots' wires
# get repeaters, and clock cells whose nets pass the target are sized up.
# Each wire's first repeater stands beside its driver, which may be the
# pixel clock mux or the core root gate, both weak: split evenly, the root
# gate drove 480 um to the first repeater at 0.397 ns. The lead that the
# repeaters cost is won back below, where the rest of each tree moves later.
source $::env(FLOW_COMMON)/clock_slew.tcl
set pixel_first [clock_slew::repeat_load [$root_pixel getName]/CLK $::env(CLOCK_REPEATER_CELL) \
                        $::env(CLOCK_REPEAT_STEP) clkbuf_sram_pixel_repeat 1]
set core_first [clock_slew::repeat_load [$root_core getName]/A $::env(CLOCK_REPEATER_CELL) \
                       $::env(CLOCK_REPEAT_STEP) clkbuf_sram_core_repeat 1]
estimate_parasitics -placement
clock_slew::size_drivers $::env(CLOCK_SLEW_TARGET)

# -----------------------------------------------------------------------------
# Trees behind the SRAM roots
# -----------------------------------------------------------------------------

# Both SRAM roots already take the highest net that the lead may use, and
# their repeated wires leave the registers' lead short of its target. The
# rest of each tree is moved later instead: buffers go in front of the
# tree's other loads on that net, one at a time, until the estimated lead
# reaches the target. CELLS names the cell of the first buffer, which drives
# the tree, and of each later one, which drives only the buffer after it.
# EXTRA pins get the same chain, so that they stay with the tree. Returns
# the number of buffers.
proc delay_tree_behind {first_name pairs target cells max prefix extra} {
    set first [$::lead_block findInst $first_name]
    set top_net [[lead_root_input $first] getNet]
    set tree_pins {}
    foreach iterm [$top_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $first} {
            lappend tree_pins [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        }
    }
    # Each buffer stands beside the net's driver, so that the wires to the
    # tree's loads stay as they were
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[[lead_net_driver $top_net] getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set delays 0
    while {[lead_of $pairs] < $target && $delays < $max} {
        set cell [lindex $cells [expr {min($delays, [llength $cells] - 1)}]]
        incr delays
        set buffer [insert_buffer -buffer_cell $cell -load_pins $tree_pins -location $location \
                        -buffer_name ${prefix}_$delays -net_name ${prefix}_net_$delays]
        set tree_pins [get_pins [get_full_name $buffer]/A]
        set index 0
        foreach pin $extra {
            incr index
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name ${prefix}_extra_${index}_$delays -net_name ${prefix}_extra_net_${index}_$delays
        }
        estimate_parasitics -placement
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${prefix}_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    return $delays
}

# The write registers' tree, behind the pixel clock mux
set pixel_pairs [sram_pairs A_CLK]
set delays [delay_tree_behind $pixel_first $pixel_pairs $::env(SRAM_CLOCK_LEAD_PIXEL) \
                $::env(TREE_DELAY_CELL) $::env(TREE_DELAY_MAX) clkbuf_pixel_tree_delay {}]
utl::info FLW 956 [format "SRAM lead: %d buffers in front of the pixel tree's root, lead %.3f ns (target %.2f)" \
                       $delays [lead_of $pixel_pairs] $::env(SRAM_CLOCK_LEAD_PIXEL)]

# The top's own core tree, behind the root gate. The partitions' clock pins,
# which the tree balanced against the top's registers, take the same chain.
# Strong cells keep each step small: a buf_4 driving the tree's first level
# moved it 0.53 ns at once, against 0.08 ns at a partition pin.
set partition_clocks [get_pins -quiet u_part*/clk]
set core_pairs [sram_pairs {B_CLK A_BIST_CLK B_BIST_CLK}]
set delays [delay_tree_behind $core_first $core_pairs $::env(SRAM_CORE_TREE_LEAD) \
                $::env(CORE_TREE_DELAY_CELL) $::env(TREE_DELAY_MAX) clkbuf_core_tree_delay $partition_clocks]
utl::info FLW 957 [format "SRAM lead: %d buffers in front of the core tree and each partition clock pin, lead %.3f ns (target %.2f)" \
                       $delays [lead_of $core_pairs] $::env(SRAM_CORE_TREE_LEAD)]
foreach net [[ord::get_db_block] getNets] {
    if {[string match clkbuf_sram_*_repeat_net_* [$net getName]]} {
        $net setSigType CLOCK
    }
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Slew, capacitance and fanout on the built tree, then setup. The root gates'
# enables are repaired in the scan modes after this step
# (scan_mode_repair.tcl). Hold is left to the routed design: on the tree's estimated
# wires the top's register leaves arrive about 0.33 ns later at the fast
# corner than once extracted, and the partitions' clock pins 0.17 ns later,
# so a hold repair here padded all 384 link ports for misses that the
# extracted design does not have (854 delay cells, 45% of the hold area).
repair_design_helper
source $::env(SETUP_REPAIR_TCL)
setup_repair margin $::env(SETUP_SLACK_MARGIN) tns $::env(TNS_END_PERCENT) label "tree setup repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
