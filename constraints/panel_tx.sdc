# =============================================================================
# panel_tx.sdc
# Timing constraints of the transmitter top, every mode
# =============================================================================

# Sign-off names the mode; the layout flow, which names none, times the
# functional clocks with scan_en left free, so that shift paths get hold repair.
# Synthesis names the mode synthesis: the layout flow's constraints, but for
# the resets (section Resets).
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set scan_mode [expr {$mode in {capture shift}}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Output pins of the five root clock gates in the shift-phase sequencer
set root_gates {
    top   u_scan_phase.u_gate_top.u_cell
    part0 u_scan_phase.g_part_gate\[0\].u_gate.u_cell
    part1 u_scan_phase.g_part_gate\[1\].u_gate.u_cell
    part2 u_scan_phase.g_part_gate\[2\].u_gate.u_cell
    part3 u_scan_phase.g_part_gate\[3\].u_gate.u_cell
}

if {$scan_mode} {
    # The tester drives core_clk at 80 MHz in both scan modes
    create_clock -name core_clk -period 12.500 [get_ports core_clk]

    # Each root pulses once in four test clock cycles (50 ns). In shift, root k
    # takes cycle k (top with partition 0); in capture, all take cycle 0.
    foreach {root cell} $root_gates {
        set phase 0
        if {$mode eq "shift" && [string match part* $root]} {
            set phase [string index $root end]
        }
        set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]]
        # Root clock: a generated clock on the gate's output, as the stagger sets it
        create_generated_clock -name clk_$root -source [get_ports core_clk] -edges $edges [get_pins $cell/GCLK]
    }
} else {
    create_clock -name core_clk -period 7.843 [get_ports core_clk]
    create_clock -name pixel_clk -period 13.468 [get_ports pixel_clk]
    create_clock -name ring_clk -period 80.000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Transition limits, every mode and corner (plan section on transition
# limits): data about a tenth of the core period, clock paths 0.3 ns
set_max_transition 0.800 [current_design]
set_max_transition -clock_path 0.300 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

switch $mode {
    func -
    bist {
        # Functional and BIST modes: test clocking, reset bypass and SRAM hold-off off
        set_case_analysis 0 [get_ports test_mode]
        # Functional and BIST modes: flops capture their functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # Capture mode: root gates, clock muxes and reset bypass in test position
        set_case_analysis 1 [get_ports test_mode]
        # Capture mode: flops capture their functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift mode: root gates, clock muxes and reset bypass in test position
        set_case_analysis 1 [get_ports test_mode]
        # Shift mode: flops take the chain's previous bit
        set_case_analysis 1 [get_ports scan_en]
    }
    default {
        # Layout flow and synthesis: functional clocking, scan_en free so shift paths are repaired too
        set_case_analysis 0 [get_ports test_mode]
    }
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock domain crossings (functional and BIST modes)
# -----------------------------------------------------------------------------

# Pixel data crosses only through the SRAMs. The line toggle, its held flags,
# the BIST handshake and the ring handshake cross through synchronizers or are
# held stable by a handshake, so each needs only a bounded wire, not a phase.
if {!$scan_mode} {
    foreach {from to} {pixel_clk core_clk core_clk pixel_clk ring_clk core_clk core_clk ring_clk} {
        # Crossing: bound the wire to the synchronizer or holding register
        set_max_delay -ignore_clock_latency 7.843 -from [get_clocks $from] -to [get_clocks $to]
        # Crossing: asynchronous clocks have no hold relation
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# -----------------------------------------------------------------------------
# Pixel input
# -----------------------------------------------------------------------------

if {!$scan_mode} {
    set outside [at_mean_arrival pixel_clk]
    set_input_delay {*}$outside -max 5.400 [get_ports {pix_*}]
    set_input_delay {*}$outside -min 0.000 [get_ports {pix_*}]
}

# -----------------------------------------------------------------------------
# Links
# -----------------------------------------------------------------------------

if {!$scan_mode} {
    set outside [at_mean_arrival core_clk]
    set_output_delay {*}$outside -max 3.100 [get_ports {link_data[*]}]
    set_output_delay {*}$outside -min 0.000 [get_ports {link_data[*]}]
}

# Lock inputs are asynchronous by protocol; the partitions synchronize them.
set_max_delay -ignore_clock_latency 4.000 -from [get_ports {link_lock[*]}]
# Lock inputs: no hold relation to any clock exists
set_false_path -hold -from [get_ports {link_lock[*]}]

# -----------------------------------------------------------------------------
# Register ring
# -----------------------------------------------------------------------------

if {!$scan_mode} {
    set outside [at_mean_arrival ring_clk]
    set_input_delay {*}$outside -max 40.000 [get_ports {ring_in_*}]
    set_input_delay {*}$outside -min 0.000 [get_ports {ring_in_*}]
    set_output_delay {*}$outside -max 40.000 [get_ports {ring_out_*}]
    set_output_delay {*}$outside -min 0.000 [get_ports {ring_out_*}]
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Each reset port is asserted asynchronously and released through a
# synchronizer in its own domain (in test mode, straight through the bypass).
set reset_ports [get_ports {core_rst_n pixel_rst_n ring_rst_n}]
if {$scan_mode} {
    # Resets in test mode: the tester holds them across whole frames
    set_max_delay -ignore_clock_latency 20.000 -from $reset_ports
} elseif {$mode eq "synthesis"} {
    # Synthesis: each register's clear comes from its synchronizer's bypass
    # multiplexer, whose inputs are the reset port and test_mode. Synthesis
    # turns a register's enable into a clock gate only where that clear is
    # timed to the register's clock, so here each reset port is timed to its
    # own clock and the static test_mode to the core clock. The layout and
    # sign-off modes bound the reset wires instead; test_mode is constant in
    # each of them.
    set_input_delay 0.000 -clock core_clk [get_ports core_rst_n]
    set_input_delay 0.000 -clock pixel_clk [get_ports pixel_rst_n]
    set_input_delay 0.000 -clock ring_clk [get_ports ring_rst_n]
    set_input_delay 0.000 -clock core_clk [get_ports test_mode]
} else {
    # Resets: bound the wire to the synchronizers
    set_max_delay -ignore_clock_latency 4.000 -from $reset_ports
}
# Resets: an asynchronous assertion has no hold relation
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Ports NAME[FIRST] to NAME[LAST]
proc port_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return [get_ports $names]
}

if {$scan_mode} {
    # The tester applies every input 25 ns after the edge of the root that
    # captures it, halfway through the 50 ns frame, and strobes every output
    # 20 ns before the next edge of the root that launches it. In capture
    # every root has the same edges.
    #
    # Bits 7:0 of the scan ports are the top's own chains, bits 8+4k to
    # 11+4k partition k's, and partition k drives link_data[96k+95:96k].
    set outside [at_mean_arrival clk_top]
    set top_inputs  [concat [get_ports {pix_* ring_in_*}] [port_bits scan_in 0 7]]
    set top_outputs [concat [get_ports {ring_out_*}] [port_bits scan_out 0 7]]
    set_input_delay {*}$outside -max 25.000 $top_inputs
    set_input_delay {*}$outside -min 25.000 $top_inputs
    set_output_delay {*}$outside -max 20.000 $top_outputs
    set_output_delay {*}$outside -min 20.000 $top_outputs
    foreach k {0 1 2 3} {
        set outside [at_mean_arrival clk_part$k]
        set inputs  [port_bits scan_in [expr {8 + 4 * $k}] [expr {11 + 4 * $k}]]
        set outputs [concat [port_bits link_data [expr {96 * $k}] [expr {96 * $k + 95}]] \
                            [port_bits scan_out [expr {8 + 4 * $k}] [expr {11 + 4 * $k}]]]
        set_input_delay {*}$outside -max 25.000 $inputs
        set_input_delay {*}$outside -min 25.000 $inputs
        set_output_delay {*}$outside -max 20.000 $outputs
        set_output_delay {*}$outside -min 20.000 $outputs
    }
} else {
    # Functional timing of the scan ports from the left edge
    set outside [at_mean_arrival core_clk]
    set scan_inputs [get_ports {scan_en scan_in[*]}]
    set_input_delay {*}$outside -max 3.000 $scan_inputs
    set_input_delay {*}$outside -min 0.200 $scan_inputs
    set_output_delay {*}$outside -max 3.000 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]

    # Outside shift the chains carry no data: scan_in reaches only the scan
    # inputs of flops whose select scan_en holds at 0, which the kit's
    # Liberty does not make conditional, and the tester reads scan_out only
    # in shift. Shift mode times both. A chain may start or end on a pixel
    # or ring register, so the scan ports keep a bound like the crossings,
    # as long as the tester's frame in the test modes: it keeps the wire
    # finite, since no data crosses there (the left edge lies 5 mm from
    # partition 3's scan pins).
    set_max_delay -ignore_clock_latency 20.000 -from [get_ports {scan_in[*]}]
    # Scan inputs: no hold relation outside shift
    set_false_path -hold -from [get_ports {scan_in[*]}]
    set_max_delay -ignore_clock_latency 20.000 -to [get_ports {scan_out[*]}]
    # Scan outputs: read by the tester in shift mode only
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

if {$mode in {flow synthesis}} {
    # Layout flow and synthesis only: scan_en is free here, so it would be
    # timed into the pixel and ring registers as a crossing from the core
    # clock. Every sign-off mode holds scan_en by case analysis, and in the
    # scan modes those registers run on the top's root.
    set_false_path -from [get_ports scan_en] -to [get_clocks {pixel_clk ring_clk}]
    # Nor does any sign-off mode time scan_en into the core clock's
    # registers: each holds it constant. The tester changes it halfway
    # through the 50 ns frame of the test modes, so it keeps the scan ports'
    # bound of the tester's frame. Timed against the 7.843 ns core period
    # from a 3 ns input delay, its tree to 5,129 scan enables was the worst
    # setup path of the placed top (-3.2 ns) and drew 960 of its 981
    # failing ends into setup repair (release 1.4's run record).
    set_max_delay -ignore_clock_latency 20.000 -from [get_ports scan_en]
}
