# =============================================================================
# link_partition.toml
# Sign-off configuration of the hardened link partition
# =============================================================================

include = "signoff/link_partition.limits.toml"
design  = "designs/link_partition.json"
patience = 2

[files]
synth = "build/partition/synth/link_partition.v"
def   = "build/partition/final/link_partition.def"
gds   = "build/partition/final/link_partition.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/link_partition.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/link_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/link_partition.sdc"]

# -----------------------------------------------------------------------------
# Partition-port testbench of LOCK_LOST
# -----------------------------------------------------------------------------

# A set against a clear in one cycle, and a read in the set cycle, need the
# partition's register port, which the top testbench reaches only through
# the ring. Sign-off counts this bench except at a release.
[[extra_bench]]
top      = "link_partition_port_tb"
files    = ["tb/link_partition_port_tb.sv"]
plusargs = ["+test=lock_lost"]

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

[[crossing]]
scheme = "synchroniser"
from   = ["link_lock"]
reason = "lock inputs of the source drivers are asynchronous by protocol"

# -----------------------------------------------------------------------------
# Transition limit
# -----------------------------------------------------------------------------

# The SDC's data limit of 0.8 ns, about a tenth of the core period (plan
# section on transition limits). Its clock-path limit of 0.3 ns is read at
# every clock pin by the project's own clock-slew check.
[timing]
max_slew_ns = 0.8

# -----------------------------------------------------------------------------
# Port budgets (the partition's own, from the top's placement)
# -----------------------------------------------------------------------------

# Line control, pixel words and reset come from top registers beside the
# partition's top edge; outputs leave for the top's registers and pins.
[[timing.port]]
name      = "*"
input_ns  = [0.2, 2.5]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The register master and the tester sit at the top's left edge
[[timing.port]]
name     = "reg_*"
input_ns = [0.2, 3.0]
output_ns = [0.0, 3.5]

[[timing.port]]
name     = "scan_*"
input_ns = [0.2, 3.0]

[[timing.port]]
name      = "link_data*"
output_ns = [0.0, 3.4]

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# A pixel word holds its 30-bit pixel in bits 29:0 and zeros above it, and the
# partition has no test-mode logic of its own (the top bypasses its resets).
[[allow]]
what   = "unread_input"
names  = ["test_mode", "xbar_data[30]", "xbar_data[31]", "xbar_data[62]", "xbar_data[63]", "xbar_data[94]", "xbar_data[95]", "xbar_data[126]", "xbar_data[127]"]
reason = "bits 31:30 of each pixel word are zero by the interface, and test_mode only acts in the top"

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

# The partition's power stays at release 1.3's
[[goal]]
figure = "power_mw"
max    = 14.41

# -----------------------------------------------------------------------------
# Committed views
# -----------------------------------------------------------------------------

# The abstract and timing views that the top reads, as make
# partition-handoff-views writes them from the routed partition
[[rebuilt]]
committed = "views/link_partition/*.lef"
built     = "build/handoff/link_partition/*.lef"

[[rebuilt]]
committed = "views/link_partition/*.lib"
built     = "build/handoff/link_partition/*.lib"

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------

# Each build writes its fault over the check's own input in sign-off's copy
# of the project, and the check must then fail on the named item.
[[fault]]
name    = "hold_area"
build   = "make -f tests/checks.mk plant-hold-area"
command = "make -f tests/checks.mk hold-buffers-partition"
says    = "FAIL  hold_area"
needs   = ["build/partition/final/link_partition.def", "build/partition/placed.def"]

[[fault]]
name    = "spare_groups"
build   = "make -f tests/checks.mk plant-spare-cells-partition"
command = "make -f tests/checks.mk spare-cells-partition"
says    = "FAIL  reach"
needs   = ["build/partition/final/link_partition.def"]

# The copy keeps no files of sign-off's run folders, so the IR check reads
# the flow's own extraction of the final layout in place of sign-off's.
[[fault]]
name    = "ir_taps"
build   = "make -f tests/checks.mk plant-ir-taps OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_TYP=6_final"
command = "make -f tests/checks.mk ir-shift-partition OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_TYP=6_final"
says    = "FAIL  shift VDD"
needs   = ["build/partition/final/link_partition.def", "build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.spef"]

# The clock-slew check reads the flow's own netlist and extraction of the
# final layout, in the functional mode at the slow corner, and must name the
# weakened buffer's output.
[[fault]]
name    = "clock_slew_branch"
build   = "make -f tests/checks.mk plant-clock-slew-partition OWN_PARTITION_NETLIST=build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.v OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_SLOW=6_final"
command = "make -f tests/checks.mk clock-slew-partition OWN_PARTITION_NETLIST=build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.v OWN_PARTITION_SPEF=build/partition/orfs/results/ihp-sg13g2/link_partition/base OWN_SLOW=6_final OWN_PARTITION_MODES=func OWN_CLOCK_SLEW_CORNERS=slow"
says    = "/X (sg13g2_buf_1)"
needs   = ["build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.v", "build/partition/orfs/results/ihp-sg13g2/link_partition/base/6_final.spef"]

# -----------------------------------------------------------------------------
# Faults of the floorplan check
# -----------------------------------------------------------------------------

[[fault]]
name    = "floorplan_pin_edge"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-pin_edge"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  pins.top_edge"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_lane_order"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-lane_order"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  pins.lane_order"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_pin_layer"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-pin_layer"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  layers.signals"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_wire_layer"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-wire_layer"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  layers.signals"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_strap_direction"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-strap_direction"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  layers.supply"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_chain_break"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-chain_break"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  scan.chains"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_chain_end_sync"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-chain_end_sync"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  scan.ends"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_utilization"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-utilization"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  partition.utilization"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

[[fault]]
name    = "floorplan_config"
build   = "make -f flow/common/checks.mk plant-floorplan-partition-config"
command = "make -f flow/common/checks.mk check-floorplan-partition"
says    = "FAIL  flow.routing_layers"
needs   = ["build/partition/placed.def", "build/partition/synth/link_partition.v"]

# -----------------------------------------------------------------------------
# Faults of the scan shift simulation
# -----------------------------------------------------------------------------

[[fault]]
name    = "scan_enable"
build   = "make plant-scan-partition-scan_enable"
command = "make scan-sim-partition"
says    = "shifted bits"
needs   = ["build/partition/placed.v"]

[[fault]]
name    = "scan_chain_break"
build   = "make plant-scan-partition-chain_break"
command = "make scan-sim-partition"
says    = "breaks after"
needs   = ["build/partition/placed.v"]
