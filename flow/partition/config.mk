# =============================================================================
# config.mk
# Layout settings of the link partition
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME     = link_partition
export DESIGN_NICKNAME = link_partition
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(PROJECT_ROOT)/build/partition/orfs
export FLOW_COMMON     = $(PROJECT_ROOT)/flow/common
export NUM_CORES       = $(TOOL_THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(call synth_netlist,partition,link_partition)
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/link_partition.sdc

# Hooks after the tree read the SDC again under this name, since the flow
# unsets SDC_FILE by then
export LEVEL_SDC = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

export TECH_LEF       = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF         = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export GDS_FILES      = $(KIT_CELLS)/gds/sg13g2_stdcell.gds
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB_FILES  = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline from the synthesized area (size.tcl writes DIE_AREA and CORE_AREA)
export PARTITION_WIDTH       = 1470
export PARTITION_UTILIZATION = 0.68
export PARTITION_MARGIN_X    = 9.60
export PARTITION_MARGIN_Y    = 7.56
-include $(PROJECT_ROOT)/build/partition/floorplan.mk

export MAKE_TRACKS    = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL  = $(FLOW_COMMON)/fastroute.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/partition/pins.tcl

# Signals route on Metal2 to Metal4 above the cells' Metal1 pins; Metal5
# carries the grid alone
export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = Metal4
export ROUTING_LAYER_ADJUSTMENT = 0.3

# Scan flip-flops replace the plain ones before the grid is built
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# Grid. The strap pitch is a whole number of both track pitches (0.48 and
# 0.42 um), with a VSS strap halfway between two VDD straps.
export PDN_TCL               = $(PROJECT_ROOT)/flow/partition/pdn.tcl
export POST_PDN_TCL          = $(PROJECT_ROOT)/flow/partition/pdn_done.tcl
export PARTITION_STRAP_WIDTH = 2.20
export PARTITION_STRAP_PITCH = 50.40

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.74

# Chains stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS     = 4
export SCAN_MAX_LENGTH = 1000
export SCAN_BAND_ROWS  = 4

export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 0.05

# Spare-cell groups, placed after timing repair
include $(FLOW_COMMON)/spares.mk
export SPARE_MOVE_NEIGHBOURS = 1

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# Each stage after placement keeps its settings in a file of its own, so that
# a change there restarts the flow from that stage.
include $(PROJECT_ROOT)/flow/partition/cts.mk
include $(PROJECT_ROOT)/flow/partition/route.mk
