# =============================================================================
# pdn.tcl
# Power grid of the top
# =============================================================================

source [file join [file dirname [info script]] outline.tcl]

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array both run on the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap sizes
# -----------------------------------------------------------------------------

# Offsets count from the core's lower left corner, and each pitch holds one
# VDD and one VSS strap.
set core_y0 $outline::core_inset_y

# TopMetal1 only joins the TopMetal2 straps to the cell rails and the SRAMs'
# Metal5 stripes, over at most 30 um, so it stays narrow.
set tm1_width 3.0
set tm1_pitch 60.0

# Partition 3 draws its current over about 3 mm of TopMetal2 from the taps at
# the left end of the bottom edge. At an estimated 35 mA for each partition,
# 22 pairs of 16 um straps drop about 5 mV (0.4% of the supply) over that run. The straps are
# 14 um apart, clear of the 5 um that TM2.bR asks beside lines over 5 um wide.
set band_width  16.0
set band_pitch  60.0
set band_first  40.0
set band_pairs  [expr {int(($outline::notch_y - $outline::edge_margin - $band_first) / $band_pitch)}]

# The arm's straps feed the SRAMs and the channel logic only
set arm_width  8.0
set arm_pitch  60.0
set arm_first  [expr {$band_first + $band_pairs * $band_pitch}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid top_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset 20.0 -starts_with POWER -extend_to_boundary

add_pdn_stripe -grid top_grid -layer TopMetal2 -width $band_width -pitch $band_pitch \
    -offset [expr {$band_first - $core_y0}] -number_of_straps $band_pairs \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top_grid -layer TopMetal2 -width $arm_width -pitch $arm_pitch \
    -offset [expr {$arm_first - $core_y0}] -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4. Metal5 stripes cross them and
# rise to TopMetal1. The stripes take 13% of Metal5 over the SRAM rows, where
# the pixel words run.
define_pdn_grid -name sram_grid -macro -cells $outline::sram_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.6 -pitch 24.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The partitions' supply pins are upright Metal5 straps. Each crossing with a
# TopMetal2 strap gets a via stack.
define_pdn_grid -name partition_grid -macro -cells $outline::partition_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {Metal5 TopMetal2}
