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
    set pairs {}
    foreach sram [sram_lead::srams] {
        foreach clock_pin $clock_pins {
            lappend pairs [list [get_pins [get_full_name $sram]/$clock_pin] \
                               [sram_lead::register_clock_pins $sram $clock_pin]]
        }
    }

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
# Root gate enables
# -----------------------------------------------------------------------------

# The enables of the five root gates are decoded in the shift sequencer and
# run to each gate beside its partition, up to 2 mm away. They are constant
# in the functional modes, so the flow's repairs never see them, and at
# sign-off partition 3's enable had 2.86 ns of slew in the scan modes, over
# the 2.5 ns limit. Each long enable gets a strong buffer beside its driver,
# which the repairs keep.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach gate [get_cells -quiet {u_scan_phase.u_gate_top.u_cell u_scan_phase.g_part_gate*.u_gate.u_cell}] {
    set gate_inst [$block findInst [get_full_name $gate]]
    set enable [[$gate_inst findITerm GATE] getNet]
    set driver ""
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [$gate_inst getLocation] gate_x gate_y
    lassign [$driver getLocation] driver_x driver_y
    set length [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
    if {$length < $::env(ROOT_ENABLE_SPLIT)} {
        continue
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [get_full_name $gate]/GATE] \
                    -location [list [expr {($driver_x + 0.05 * ($gate_x - $driver_x)) / $dbu}] \
                                   [expr {($driver_y + 0.05 * ($gate_y - $driver_y)) / $dbu}]] \
                    -buffer_name split -net_name split_net]
    set_dont_touch $buffer
    utl::info FLW 959 [format "Root gate enable of %s buffered, %.0f um." [get_full_name $gate] $length]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Setup only. Hold is left to the routed design: on the tree's estimated
# wires the top's register leaves arrive about 0.33 ns later at the fast
# corner than once extracted, and the partitions' clock pins 0.17 ns later,
# so a hold repair here padded all 384 link ports for misses that the
# extracted design does not have (854 delay cells, 45% of the hold area).
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement
