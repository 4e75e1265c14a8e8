# =============================================================================
# panel_tx.toml
# Sign-off configuration of the transmitter top
# =============================================================================

include  = "signoff/panel_tx.limits.toml"
design   = "design.json"
patience = 4

# The layout's folder, which a run may name with -D layout=FOLDER
[vars]
layout = "build/top/final"

[files]
synth = "build/top/synth/panel_tx.v"
def   = "$layout/panel_tx.def"
gds   = "$layout/panel_tx.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/panel_tx.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/panel_tx.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/panel_tx.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/panel_tx.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The bench's model of the SRAM also flags accesses next to a BIST enable change
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_512x32_check_model.sv"]

[[macro]]
name = "link_partition"
lef  = "build/partition/final/link_partition.lef"
gds  = "build/partition/final/link_partition.gds"
lib  = { slow = "build/handoff/link_partition/link_partition_slow.lib", typical = "build/handoff/link_partition/link_partition_typ.lib", fast = "build/handoff/link_partition/link_partition_fast.lib" }

# -----------------------------------------------------------------------------
# Transition limit
# -----------------------------------------------------------------------------

# The SDC's data limit of 0.8 ns, about a tenth of the core period (plan
# section on transition limits). Its clock-path limit of 0.3 ns is read at
# every clock pin by the project's own clock-slew check.
[timing]
max_slew_ns = 0.8

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's (drivers and loads of every port,
# and the tester's timing in the scan modes)
# -----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# In capture and shift the tester applies inputs halfway through the 50 ns
# frame and strobes outputs 20 ns before the next root edge.
[[timing.port]]
name      = "*"
modes     = ["capture", "shift"]
input_ns  = [25.0, 25.0]
output_ns = [20.0, 20.0]

# -----------------------------------------------------------------------------
# Test logic added after synthesis
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# In test mode the reset bypass takes each reset port straight to every flop,
# so the test modes get an entry of their own ahead of the functional one.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pixel_rst_n", "ring_rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode every reset comes from its port through the bypass, and the tester changes it only while the test clock is stopped"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pixel_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset port is asserted asynchronously and released through its domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pixel_input.line_toggle", "u_mbist.bist_request", "u_line_write.bist_acknowledge", "u_ring_node.access_request", "u_control_registers.access_acknowledge", "u_scan_phase.u_reset_core.stage", "u_scan_phase.u_reset_pixel.stage"]
reason = "the line toggle, the four-phase BIST and register handshakes, and the synchronized core and pixel resets each enter the other domain through a synchronizer wrapper"

# Which registers end the scan chains follows the placement's stitching, and
# a chain may end on a pixel or ring register, also on one that a qualified
# entry below lists; this entry comes first, so that it takes those paths.
[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "bist", "capture"]
reason = "the tester reads scan_out only in shift mode"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_write_data", "u_control_registers.access_read_data"]
reason = "registers without reset, loaded only in the cycle that raises the request or the acknowledge, and not loaded again before the other domain has seen that handshake end; neither reset changes them (assertions in control_registers and ring_node)"

[[crossing]]
scheme = "qualified"
from   = ["u_pixel_input.line_frame", "u_pixel_input.line_complete"]
reason = "two slots without reset, each marker writing the one of the toggle's new value; markers are at least two pixel cycles apart, so a slot is written again at least 53.9 ns after its toggle change, and the core samples it at most 47.1 ns after (the 7.843 ns crossing bound and five core cycles, a metastable first synchronizer stage included)"

[[crossing]]
scheme = "other"
from   = ["link_lock"]
to     = ["u_part*.link_lock"]
reason = "each partition synchronizes its lock inputs in two flops, which the partition's own sign-off checks"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "bist", "capture"]
reason = "scan data: outside shift mode scan_en holds every scan flop on its functional input"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The traffic load is taken over the payload window of a line in steady
# traffic, where every bank is read and every lane sends pixels; the line's
# average would understate it by about 1.6 times.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# -----------------------------------------------------------------------------
# Goals of release 1.4 (the plan's section on release 1.4)
# -----------------------------------------------------------------------------

# Standard-cell area and power of the top, the partitions' power included,
# derived from the account of release 1.3's classes
[[goal]]
figure = "cell_area_um2"
max    = 620000

[[goal]]
figure = "power_mw"
max    = 150.0

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------

# Each build writes its fault over the check's own input in sign-off's copy
# of the project, and the check must then fail on the named item. The copy
# keeps no files of sign-off's run folders, so the IR check reads the flow's
# own extraction of the final layout in place of sign-off's.
# Up to release 1.3 a fault put every spare buffer, inverter and delay cell
# of the top in use as a hold pad and the hold-buffer check failed on the
# share. Release 1.4's spare groups hold two inverters and, near the SRAMs,
# two delay cells, and all of them in use as pads bring the share to about
# 1.99%, under the 2% limit, so that input no longer fails the check and the
# fault is gone (make -f tests/checks.mk plant-hold-spare-pads still plants
# it). The hold check's count of used spares is listed among the weaknesses.

[[fault]]
name    = "spare_groups"
build   = "make -f tests/checks.mk plant-spare-cells-top"
command = "make -f tests/checks.mk spare-cells-top"
says    = "FAIL  reach"
needs   = ["build/top/final/panel_tx.def", "build/partition/final/link_partition.lef"]

[[fault]]
name    = "ir_bist"
build   = "make -f tests/checks.mk plant-ir-bist OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/eco_slew OWN_TYP=6_final"
command = "make -f tests/checks.mk ir-bist-top OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/eco_slew OWN_TYP=6_final"
says    = "FAIL  bist VDD"
needs   = ["build/top/final/panel_tx.def", "build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.spef"]
release = true

[[fault]]
name    = "ir_partitions_stopped"
patch   = "tests/faults/ir_partitions_stopped.patch"
command = "make -f tests/checks.mk ir-shift-top OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/eco_slew OWN_TYP=6_final"
says    = "clk_part1 draws no shift power in the frame"
needs   = ["build/top/final/panel_tx.def", "build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.spef"]
release = true

# Flat timing runs on the flow's own netlists and extraction of both levels,
# which stand in for sign-off's, in the functional mode at the slow corner.
# The top's are those of top-final, which CI builds too.
[[fault]]
name    = "flat_slack"
build   = "make -f tests/checks.mk plant-flat-slack OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_SLOW=6_final"
command = "make -f tests/checks.mk flat-timing OWN_TOP_NETLIST=build/top/results/ihp-sg13g2/panel_tx/base/6_final.v OWN_PARTITION_NETLIST=build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.v OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/base OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_SLOW=6_final OWN_FAST=6_final OWN_MODES=func OWN_FLAT_CORNERS=slow"
says    = "FAIL  func slow"
needs   = ["build/top/results/ihp-sg13g2/panel_tx/base/6_final.v", "build/top/results/ihp-sg13g2/panel_tx/base/6_final.spef", "build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.v", "build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.spef"]

# The clock-slew check on the hold ECO's netlist and extraction, with the
# partitions read through their committed models
[[fault]]
name    = "clock_slew_branch"
build   = "make -f tests/checks.mk plant-clock-slew-top OWN_TOP_NETLIST=build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.v OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/eco_slew OWN_SLOW=6_final OWN_PARTITION_VIEWS=views/link_partition"
command = "make -f tests/checks.mk clock-slew-top OWN_TOP_NETLIST=build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.v OWN_TOP_SPEF=build/top/results/ihp-sg13g2/panel_tx/eco_slew OWN_SLOW=6_final OWN_PARTITION_VIEWS=views/link_partition OWN_MODES=func OWN_CLOCK_SLEW_CORNERS=slow"
says    = "/X (sg13g2_buf_1)"
needs   = ["build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.v", "build/top/results/ihp-sg13g2/panel_tx/eco_slew/6_final.spef"]
release = true

[[fault]]
name    = "tm2_run"
build   = "make -f tests/checks.mk plant-tm2-run"
command = "make -f tests/checks.mk tm2-spacing"
says    = "FAIL  TM2.bR"
needs   = ["build/top/final/panel_tx.gds"]

# -----------------------------------------------------------------------------
# Faults of the floorplan check
# -----------------------------------------------------------------------------

[[fault]]
name    = "floorplan_outline"
build   = "make -f flow/common/checks.mk plant-floorplan-top-outline"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  outline.notch"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_notch_cell"
build   = "make -f flow/common/checks.mk plant-floorplan-top-notch_cell"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  outline.notch_empty"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_sram_orientation"
build   = "make -f flow/common/checks.mk plant-floorplan-top-sram_orientation"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  sram.orientation"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_partition_channel"
build   = "make -f flow/common/checks.mk plant-floorplan-top-partition_channel"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  partitions.row"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_pin_edge"
build   = "make -f flow/common/checks.mk plant-floorplan-top-pin_edge"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  pins.notch_edge"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_lane_order"
build   = "make -f flow/common/checks.mk plant-floorplan-top-lane_order"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  pins.link_order"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_pin_layer"
build   = "make -f flow/common/checks.mk plant-floorplan-top-pin_layer"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  layers.signals"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_wire_layer"
build   = "make -f flow/common/checks.mk plant-floorplan-top-wire_layer"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  layers.signals"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_strap_direction"
build   = "make -f flow/common/checks.mk plant-floorplan-top-strap_direction"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  layers.supply"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_chain_break"
build   = "make -f flow/common/checks.mk plant-floorplan-top-chain_break"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  scan.chains"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_chain_end_sync"
build   = "make -f flow/common/checks.mk plant-floorplan-top-chain_end_sync"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  scan.ends"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_partition_scan"
build   = "make -f flow/common/checks.mk plant-floorplan-top-partition_scan"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  scan.partition_ports"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_config"
build   = "make -f flow/common/checks.mk plant-floorplan-top-config"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  flow.routing_layers"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

[[fault]]
name    = "floorplan_pin_notch"
build   = "make -f flow/common/checks.mk plant-floorplan-top-pin_notch"
command = "make -f flow/common/checks.mk check-floorplan-top"
says    = "FAIL  pins.inside"
needs   = ["build/top/placed.def", "build/partition/link_partition.lef"]

# -----------------------------------------------------------------------------
# Faults of the scan capture run
# -----------------------------------------------------------------------------

# Every bank output gate is held open, so the output registers capture the
# SRAMs' outputs while every SRAM enable is low.
[[fault]]
name    = "scan_capture_output_gate"
build   = "make plant-scan-capture-top"
command = "make scan-capture-top"
says    = "unloaded bits are unknown"
needs   = ["build/top/final/panel_tx.v", "build/partition/final/link_partition.v"]
