# =============================================================================
# repair_mode.tcl
# Constraints of a repair session that times nets the flow's own mode holds still
# =============================================================================

# capture and shift are sign-off's scan modes. test_mode_free is the flow's
# own mode with test_mode left free: test_mode is held by case analysis in
# every mode, so no repair sees its tree, while sign-off still reads the
# slew of its wires. Its fanout tree spans the die (SRAM hold-offs, clock
# muxes, reset bypass).
proc read_repair_mode {mode} {
    set ::clock_tree_built 1
    if {$mode eq "test_mode_free"} {
        set ::SIGNOFF_MODE flow
    } elseif {$mode in {capture shift}} {
        set ::SIGNOFF_MODE $mode
    } else {
        utl::error FLW 990 "Repair mode: unknown mode '$mode'."
    }
    read_sdc $::env(LEVEL_SDC)
    if {$mode eq "test_mode_free"} {
        unset_case_analysis [get_ports test_mode]
    }
    set_propagated_clock [all_clocks]
}
