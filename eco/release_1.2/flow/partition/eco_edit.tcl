# =============================================================================
# eco_edit.tcl
# LOCK_LOST netlist edit on spare cells, metal only
# =============================================================================

read_db $::env(ECO_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::changed_nets {}
set ::report_lines {}

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

proc eco_error {message} {
    utl::error FLW 990 "ECO: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        eco_error "no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        eco_error "no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_error "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        eco_error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc mark_changed {net} {
    set name [$net getName]
    if {[lsearch -exact $::changed_nets $name] < 0} {
        lappend ::changed_nets $name
    }
}

# Moves a pin onto a net; both the net it leaves and the net it joins change
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_error "[$inst getName] has no pin $pin"
    }
    # Spares and their tie nets are dont_touch; they stay so once wired
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark_changed $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    mark_changed $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        eco_error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst net} {
    lassign [center $inst] x y
    set best ""
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc um {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A spare is free unless the rule that the spare and hold-buffer checks
# share calls it used
source [file join [file dirname [file normalize [info script]]] .. common spare_rule.tcl]

set ::taken {}

proc take_spare {group master} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match ${group}_* $name] || [[$inst getMaster] getName] ne $master} {
            continue
        }
        if {[lsearch -exact $::taken $name] >= 0 || [spare_in_use $inst]} {
            continue
        }
        lappend ::taken $name
        return $inst
    }
    eco_error "group $group has no free $master"
}

# -----------------------------------------------------------------------------
# Tapped nets of release 1.1
# -----------------------------------------------------------------------------

# Registers keep their RTL names; the decodes are nets of the register
# block's read select and write enables, named as synthesis left them.
set lanes {0 1 2 3}

proc register_q {name} {
    return [pin_net [find_inst $name] Q]
}

foreach lane $lanes {
    set training "g_lane\[$lane\].u_lane.u_training"
    set state0($lane) [register_q "$training.current\[0\]\$_DFF_PN0_"]
    set state1($lane) [register_q "$training.current\[1\]\$_DFF_PN0_"]
    set locked($lane) [register_q "$training.u_lock_synchronizer.stage\[1\]\$_DFF_PN0_"]
}

# Lane l's STATUS address (address = 16 l + 3), from the read select
array set status_select {0 _03148_ 1 _03144_ 2 _03145_ 3 _03147_}
foreach lane $lanes {
    set status_select($lane) [find_net $status_select($lane)]
}

# Not (access and write), and write data bit 3
set write_access_n [find_net _00461_]
set write_data_3   [register_q "reg_write_data_q\[3\]\$_DFF_PN0_"]

# Read data bit 3: its register and the select in front of it
set read_data_3       [find_inst "u_registers.read_data\[3\]\$_DFFE_PN0P_"]
set read_select_3     [pin_net $read_data_3 D]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Each lane's flag sits in the group nearest its training state and lock
# synchronizer; the shared write decode and the read select in the group
# beside the register block's read data
array set lane_group {0 spare_g017 1 spare_g001 2 spare_g010 3 spare_g016}
set read_group spare_g008

# -----------------------------------------------------------------------------
# Shared write decode and read select
# -----------------------------------------------------------------------------

set data_n     [take_spare $read_group sg13g2_inv_1]
set clear_all  [take_spare $read_group sg13g2_nor2_1]
set read_01    [take_spare $read_group sg13g2_nand2_1]
set read_23    [take_spare $read_group sg13g2_nand2_1]
set read_any   [take_spare $read_group sg13g2_or2_1]
set read_or_n  [take_spare $read_group sg13g2_nor2_1]
set read_or    [take_spare $read_group sg13g2_inv_1]

set net_data_n    [new_net eco_lock_lost_write_data_3_n]
set net_clear_all [new_net eco_lock_lost_clear]
connect $data_n A $write_data_3
connect $data_n Y $net_data_n
connect $clear_all A $write_access_n
connect $clear_all B $net_data_n
connect $clear_all Y $net_clear_all

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

foreach lane $lanes {
    set group $lane_group($lane)
    set state_n  [take_spare $group sg13g2_nand2_1]
    set set_gate [take_spare $group sg13g2_nor2_1]
    set clear    [take_spare $group sg13g2_and2_1]
    set hold     [take_spare $group sg13g2_or2_1]
    set next     [take_spare $group sg13g2_mux2_1]
    set read     [take_spare $group sg13g2_nand2_1]
    set flag($lane) [take_spare $group sg13g2_sdfrbpq_1]

    set prefix eco_lock_lost_$lane
    set net_state_n [new_net ${prefix}_data_n]
    set net_set     [new_net ${prefix}_set]
    set net_clear   [new_net ${prefix}_clear]
    set net_hold    [new_net ${prefix}_hold]
    set net_next    [new_net ${prefix}_next]
    set net_flag($lane) [new_net ${prefix}_flag]
    set net_read($lane) [new_net ${prefix}_read_n]

    # Set: state DATA (3) with the synchronized lock low
    connect $state_n A $state0($lane)
    connect $state_n B $state1($lane)
    connect $state_n Y $net_state_n
    connect $set_gate A $net_state_n
    connect $set_gate B $locked($lane)
    connect $set_gate Y $net_set

    # Clear: this lane's STATUS written with bit 3 set
    connect $clear A $status_select($lane)
    connect $clear B $net_clear_all
    connect $clear X $net_clear

    # Next state: clear ? set : flag | set, so that set wins
    connect $hold A $net_flag($lane)
    connect $hold B $net_set
    connect $hold X $net_hold
    connect $next A0 $net_hold
    connect $next A1 $net_set
    connect $next S $net_clear
    connect $next X $net_next

    connect $flag($lane) D $net_next
    connect $flag($lane) Q $net_flag($lane)

    # Read: low while this lane's STATUS is selected and its flag is set
    connect $read A $status_select($lane)
    connect $read B $net_flag($lane)
    connect $read Y $net_read($lane)

    note "lane $lane: group $group, flag [$flag($lane) getName]"
}

# Read data bit 3 takes the flag of the lane whose STATUS is selected
set net_read_01  [new_net eco_lock_lost_read_01]
set net_read_23  [new_net eco_lock_lost_read_23]
set net_read_any [new_net eco_lock_lost_read]
set net_read_n   [new_net eco_lock_lost_read_data_3_n]
set net_read_d   [new_net eco_lock_lost_read_data_3]
connect $read_01 A $net_read(0)
connect $read_01 B $net_read(1)
connect $read_01 Y $net_read_01
connect $read_23 A $net_read(2)
connect $read_23 B $net_read(3)
connect $read_23 Y $net_read_23
connect $read_any A $net_read_01
connect $read_any B $net_read_23
connect $read_any X $net_read_any
connect $read_or_n A $read_select_3
connect $read_or_n B $net_read_any
connect $read_or_n Y $net_read_n
connect $read_or A $net_read_n
connect $read_or Y $net_read_d
connect $read_data_3 D $net_read_d

# -----------------------------------------------------------------------------
# Clock, reset and scan of the flag flops
# -----------------------------------------------------------------------------

set fanout_limit 8

# Nets that drive a pin kind of real (non-spare) flops, with room for a load
proc nets_on_pin {pin} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    return [dict values $nets]
}

proc nearest_with_room {inst nets what} {
    set best ""
    set best_distance ""
    foreach net $nets {
        if {[loads $net] >= $::fanout_limit} {
            continue
        }
        set d [distance $inst $net]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        eco_error "no $what net with room near [$inst getName]"
    }
    return $best
}

# Clocks of the flags. Each flag is clocked in every cycle, also without a
# register access, so it takes a leaf of the core clock's tree that no clock
# gate drives and that clocks registers already: the tree's shallower leaves
# feed clock gates and arrive about 0.3 ns before the registers. Lanes 0 and
# 1 join leaf 73, which has room; lanes 2 and 3 share a spare buf_4 that
# splits leaf 88, which has room for one more load only.
array set flag_clock {0 clknet_leaf_73_clk 1 clknet_leaf_73_clk 2 split 3 split}
set split_leaf   clknet_leaf_88_clk
set split_group  spare_g010

# A leaf that no clock gate drives, traced up to the clock port, whose loads
# are registers
proc register_leaf {name} {
    set net [find_net $name]
    set upstream $net
    while {[llength [$upstream getBTerms]] == 0} {
        set driver ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            eco_error "clock leaf $name has no driver upstream at [$upstream getName]"
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            eco_error "clock leaf $name lies behind the clock gate [$driver getName]"
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            eco_error "clock leaf $name: [$driver getName] is no buffer"
        }
        set upstream [$input getNet]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] findMTerm D] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            eco_error "clock leaf $name drives [[$iterm getInst] getName], which is no register"
        }
    }
    return $net
}

set resets  [nets_on_pin RESET_B]
set enables [nets_on_pin SCE]

# Scan chains in order, from each scan input through buffers and delay cells
proc buffer_like {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[buffer_like $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc chain_flops {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        eco_error "no port $port"
    }
    set net [$bterm getNet]
    set flops {}
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            eco_error "chain from $port branches after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [pin_net [lindex $next 0] Q]
    }
    return $flops
}

set chain_count 4
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_members($chain) [chain_flops "scan_in\[$chain\]"]
    note "chain $chain: [llength $chain_members($chain)] flops in release 1.1"
}

# Each flag enters a chain of its own, in front of that chain's flop nearest
# to it, so that the chains stay balanced. Pairs are taken nearest first.
set pairs {}
foreach lane $lanes {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [center $flag($lane)] x y
        set best ""
        foreach member [lrange $chain_members($chain) 1 end] {
            lassign [center $member] mx my
            set d [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $member]
            }
        }
        lappend pairs [list [lindex $best 0] $lane $chain [lindex $best 1]]
    }
}
set lane_chain {}
set chain_used {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d lane chain member
    if {[dict exists $lane_chain $lane] || [lsearch $chain_used $chain] >= 0} {
        continue
    }
    dict set lane_chain $lane [list $chain $member]
    lappend chain_used $chain
}

foreach lane $lanes {
    set flop $flag($lane)
    if {$flag_clock($lane) eq "split"} {
        if {![info exists split_net]} {
            set split_buffer [take_spare $split_group sg13g2_buf_4]
            set split_net [new_net eco_lock_lost_clock]
            $split_net setSigType CLOCK
            connect $split_buffer A [register_leaf $split_leaf]
            connect $split_buffer X $split_net
            note "clock: [$split_buffer getName] on $split_leaf drives eco_lock_lost_clock"
        }
        set leaf $split_net
    } else {
        set leaf [register_leaf $flag_clock($lane)]
    }
    connect $flop CLK $leaf
    set reset [nearest_with_room $flop $resets reset]
    connect $flop RESET_B $reset

    lassign [dict get $lane_chain $lane] chain successor
    set enable [pin_net $successor SCE]
    if {[loads $enable] >= $fanout_limit} {
        set enable [nearest_with_room $flop $enables "scan enable"]
    }
    connect $flop SCE $enable
    set scan_data [pin_net $successor SCD]
    set scan_distance [um [distance $flop $scan_data]]
    connect $flop SCD $scan_data
    connect $successor SCD $net_flag($lane)

    note "lane $lane: clock [$leaf getName], reset [$reset getName], scan enable [$enable getName],\
          chain $chain ahead of [$successor getName], scan data $scan_distance um away"
}

# -----------------------------------------------------------------------------
# Checks and outputs
# -----------------------------------------------------------------------------

# Every net that the edit touched keeps within the fanout limit
foreach name $changed_nets {
    set net [find_net $name]
    if {[loads $net] > $fanout_limit} {
        eco_error "net $name drives [loads $net] loads, over $fanout_limit"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers + [llength [$net getBTerms]] == 0} {
        eco_error "net $name has no driver"
    }
}

# The changed nets lose their wires and are routed again
foreach name $changed_nets {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

note "spare cells used: [llength $taken]"
note "changed nets: [llength $changed_nets]"

set out [open $::env(ECO_CHANGED_NETS) w]
puts $out [join [lsort $changed_nets] \n]
close $out
set out [open $::env(ECO_EDIT_REPORT) w]
puts $out [join $report_lines \n]
puts $out "used spare cells:"
puts $out [join [lsort $taken] \n]
close $out

write_db $::env(ECO_EDIT_DB)
write_def $::env(ECO_EDIT_DEF)
