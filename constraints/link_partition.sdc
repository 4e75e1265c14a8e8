# =============================================================================
# link_partition.sdc
# Timing constraints of the link partition, every mode
# =============================================================================

# Sign-off names the mode; the layout flow, which names none, times the
# functional clock with scan_en left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Scan modes: the partition's root gate passes one 6.25 ns pulse every 50 ns
if {$mode in {capture shift}} {
    create_clock -name clk -period 50.000 -waveform {0.000 6.250} [get_ports clk]
} else {
    create_clock -name clk -period 7.843 [get_ports clk]
}
set_clock_uncertainty -setup 0.235 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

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
    func {
        # Functional mode: test logic held off
        set_case_analysis 0 [get_ports test_mode]
        # Functional mode: flops capture their functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # Capture mode: test clocking and reset bypass on
        set_case_analysis 1 [get_ports test_mode]
        # Capture mode: flops capture their functional inputs
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift mode: test clocking and reset bypass on
        set_case_analysis 1 [get_ports test_mode]
        # Shift mode: flops take the chain's previous bit
        set_case_analysis 1 [get_ports scan_en]
    }
    default {
        # Layout flow: functional clocking, scan_en free so shift paths are repaired too
        set_case_analysis 0 [get_ports test_mode]
    }
}

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Line control, pixel words and reset from the top
# -----------------------------------------------------------------------------

# Each of these is launched by a top register within about 100 um of the
# partition's top edge, so the budget is that register's clock-to-output and
# a short wire (the top's placement, plan section 6).
set top_inputs [get_ports {rst_n line_strobe line_frame_start line_parity line_valid xbar_valid xbar_data[*]}]
set_input_delay {*}$outside -max 2.500 $top_inputs
set_input_delay {*}$outside -min 0.200 $top_inputs

# -----------------------------------------------------------------------------
# Register access
# -----------------------------------------------------------------------------

# The register master sits at the top's left edge, up to 5 mm away, and
# registers both directions; the wire takes most of the cycle.
set register_inputs [get_ports {reg_request reg_write reg_address[*] reg_write_data[*]}]
set_input_delay {*}$outside -max 3.000 $register_inputs
set_input_delay {*}$outside -min 0.200 $register_inputs
set register_outputs [get_ports {reg_ready reg_read_data[*]}]
set_output_delay {*}$outside -max 3.500 $register_outputs
set_output_delay {*}$outside -min 0.000 $register_outputs

# -----------------------------------------------------------------------------
# Links
# -----------------------------------------------------------------------------

# The top's own output budget is 3.1 ns; the partition's bottom edge lies
# 30 um from the top's link pins, so the wire between them is short.
set_output_delay {*}$outside -max 3.400 [get_ports {link_data[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {link_data[*]}]

# Lock inputs are asynchronous by protocol and enter a two-flop synchronizer
# in each lane; the bound keeps the wire to the first stage short.
set_max_delay -ignore_clock_latency 4.000 -from [get_ports {link_lock[*]}]
# Lock inputs: no hold relation to clk exists
set_false_path -hold -from [get_ports {link_lock[*]}]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Scan ports are driven and read by the tester through the top's left edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.000 $scan_inputs
set_input_delay {*}$outside -min 0.200 $scan_inputs
set_output_delay {*}$outside -max 3.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]
