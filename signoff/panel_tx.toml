# =============================================================================
# panel_tx.toml
# Sign-off configuration of the transmitter top
# =============================================================================

include  = "signoff/panel_tx.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/top/synth/panel_tx.v"
def   = "build/top/final/panel_tx.def"
gds   = "build/top/final/panel_tx.gds"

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
lib  = { slow = "build/partition/final/link_partition_slow.lib", typical = "build/partition/final/link_partition_typ.lib", fast = "build/partition/final/link_partition_fast.lib" }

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

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pixel_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset port is asserted asynchronously and released through its domain's synchronizer"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The traffic load is taken over the payload window of a line in steady
# traffic, where every bank is read and every lane sends pixels; the line's
# average would understate it by about 1.6 times.
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
