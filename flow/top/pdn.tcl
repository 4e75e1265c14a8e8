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

# TopMetal1 joins the TopMetal2 straps to the cell rails and the SRAMs'
# Metal5 stripes. It stays 3 um wide, so that its via stacks down to the cell
# rails block no more Metal2 to Metal5 tracks than the signals can spare.
set tm1_width 3.0
set tm1_pitch 60.0

# Each rail draws about 116 mA (139 mW at 1.2 V), and the four partitions'
# 35 mA of it is farthest from the taps. TopMetal2 (0.0145 ohm/sq) straps of
# 18 um at a 60 um pitch give each rail 30% of the height. The 23 straps of
# each rail below the notch are 414 um wide in all, so the 2.3 mm run from the
# second bottom tap to the middle of partition 3 is 0.0145 * 2300 / 414 =
# 0.08 ohm, or about 2.5 mV at the 30 mA of partitions 2 and 3 and the logic
# above them. The straps cover 60% of TopMetal2, under its 70% maximum
# density, and keep 6 um apart, clear of the 5 um that TM2.bR asks beside
# lines over 5 um wide.
set strap_width   18.0
set strap_spacing 6.0
set strap_pitch   60.0

# Sign-off draws a partition's whole current at one point of a Metal5 strap
# near the partition's mid-height. A VSS and a VDD strap therefore pass on
# either side of that height, 3 um from it.
set partition_middle [expr {$outline::partition_y + $outline::partition_height / 2.0}]
set strap_first [expr {$partition_middle - $strap_spacing / 2.0 - $strap_width - $strap_pitch}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name top_grid -voltage_domains CORE

add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid top_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
    -offset 20.0 -starts_with POWER -extend_to_boundary

add_pdn_stripe -grid top_grid -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$strap_first - $core_y0}] -starts_with GROUND \
    -extend_to_boundary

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

# The partitions' supply pins are upright Metal5 straps, 2.2 um wide and
# 50.4 um apart, VSS first. A partition's 8.7 mA per rail enters one strap at
# one point, and 20 um of that strap (0.103 ohm/sq) is 0.9 ohm, or 8 mV. Each
# strap is therefore covered by a TopMetal1 strap (0.021 ohm/sq) of 10 um
# along its whole length, with TopVia1 cuts all the way, and every TopMetal2
# strap that crosses it gets a via. Even 30 um of that TopMetal1 is only
# 0.06 ohm, or 0.5 mV.
set partition_tm1_width 10.0
set partition_halo      5.0

set partition_strap ""
foreach mterm [[[ord::get_db] findMaster $outline::partition_master] getMTerms] {
    if {[$mterm getSigType] ne "GROUND"} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal5"
                && ($partition_strap eq "" || [$box xMin] < [$partition_strap xMin])} {
                set partition_strap $box
            }
        }
    }
}
if {$partition_strap eq ""} {
    error "pdn.tcl: no Metal5 VSS strap in $outline::partition_master"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_strap_x [expr {([$partition_strap xMin] + [$partition_strap xMax]) / 2.0 / $dbu}]

# Stripe offsets in a macro grid count from the edge of its halo, 5 um by
# default. A stripe off its Metal5 strap shows as PDN-0110 in the log.
define_pdn_grid -name partition_grid -macro -cells $outline::partition_master -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid partition_grid -layer TopMetal1 -width $partition_tm1_width -pitch 50.4 \
    -offset [expr {$partition_halo + $partition_strap_x - $partition_tm1_width / 2.0}] -starts_with GROUND
add_pdn_connect -grid partition_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
