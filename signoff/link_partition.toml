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
