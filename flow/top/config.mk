# =============================================================================
# config.mk
# Layout flow settings of the top
# =============================================================================

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# The layout tool (OPENROAD_EXE) and the synthesized netlist come from here
include $(PROJECT_ROOT)/tools/tools.mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME         = panel_tx
export DESIGN_NICKNAME     = panel_tx
export PLATFORM            = ihp-sg13g2
export WORK_HOME           = $(PROJECT_ROOT)/build/top
export SDC_FILE            = $(PROJECT_ROOT)/constraints/panel_tx.sdc
export FLOW_COMMON         = $(PROJECT_ROOT)/flow/common
export SYNTH_NETLIST_FILES = $(call synth_netlist,top,panel_tx)
export NUM_CORES           = $(TOOL_THREADS)
export OR_SEED             = 1

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

TOP_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM       = RM_IHPSG13_2P_512x32_c2_bm_bist

# The routed partition's hand-off views, from its own flow
PARTITION_VIEWS       = $(PROJECT_ROOT)/build/partition/final
export SRAM_LEF       = $(TOP_SRAM_VIEWS)/lef/$(TOP_SRAM).lef
export PARTITION_LEF ?= $(PARTITION_VIEWS)/link_partition.lef
PARTITION_SLOW_LIB   ?= $(PARTITION_VIEWS)/link_partition_slow.lib
PARTITION_FAST_LIB   ?= $(PARTITION_VIEWS)/link_partition_fast.lib
PARTITION_TYP_LIB    ?= $(PARTITION_VIEWS)/link_partition_typ.lib
PARTITION_GDS        ?= $(PARTITION_VIEWS)/link_partition.gds

export ADDITIONAL_LEFS      = $(SRAM_LEF) $(PARTITION_LEF)
export ADDITIONAL_GDS       = $(TOP_SRAM_VIEWS)/gds/$(TOP_SRAM).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS  = $(TOP_SRAM_VIEWS)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(PARTITION_TYP_LIB)
export CORNERS              = slow fast

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline and core are the L of outline.tcl, with the notch at the upper right
export DIE_AREA  = $(shell tclsh $(TOP_FLOW)/outline.tcl die)
export CORE_AREA = $(shell tclsh $(TOP_FLOW)/outline.tcl core)

# Rows, macros and pins are placed by the hooks, so no pad views are loaded
export FOOTPRINT_TCL         = $(TOP_FLOW)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export IO_CONSTRAINTS        = $(TOP_FLOW)/pins.tcl
export MAKE_TRACKS           = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL         = $(TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# The floorplan's own timing repair would run on wire-load estimates before
# any placement (79 ns of negative slack on the reset net alone); the
# synthesis buffers are removed instead and placement buffers anew.
export REMOVE_ABC_BUFFERS = 1

# Scan flip-flops replace the plain ones before the grid is built, and the
# banks' registers get their fences after that
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/bank_fences.tcl

# The grid, then the supply taps as block pins
export PDN_TCL      = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/supply_taps.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The strip above the partitions is sized at this density (outline.tcl)
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# The timing-driven placement places with the buffers of its own repairs,
# which place_unbuffer.tcl takes out again ahead of the slew repair
export PRE_RESIZE_TCL         = $(TOP_FLOW)/place_unbuffer.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# The top's own eight chains are stitched by location after the first global
# placement. The partitions' chains pass straight through to their ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export SCAN_CHAINS     = 8
export SCAN_MAX_LENGTH = 1000
export SCAN_BAND_ROWS  = 4

# Slew margin (percent) of every repair before routing: at placement, after
# the tree, in the scan modes and on the global route (set here, so that a
# change restarts the flow from the floorplan's stamp). It was 30 while the
# Liberty's 2.5 ns bound the slew, for the enable of partition 3's root gate,
# which the scan-mode repairs now reach. Against the 0.8 ns data limit a
# margin of 30 repaired every net over 0.56 ns: 10,370 buffers in 3,803 nets
# at placement once the placer kept none of its own (release 1.4's run
# record). The routed repairs and the hold ECO repair to the same 10% on
# extracted wires.
export SLEW_MARGIN = 10

# Setup repair on the placed design, hold left to the clock tree
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Setup slack that every setup repair before routing aims for (ns). With no
# margin the repair keeps slack in hand beyond the ends that fail: on the
# placed top with no failing end it removed 5,246 buffers and put in 8,426
# (release 1.4's run record). A margin just under 0 repairs the failing ends
# alone and gives no slack away; sign-off's own slack is closed after
# routing, on extracted wires and by the ECO on sign-off's parasitics.
# (The flow clears its own setting of the margin at placement, so the
# placement's repair reads it under the top's own name.)
export TOP_SETUP_MARGIN   = -0.005
export SETUP_SLACK_MARGIN = $(TOP_SETUP_MARGIN)

# Spare-cell groups after placement. The top's groups are sized for a
# metal-only change of the kind that release 1.2 made (the plan's section on
# release 1.4): one flop, two nand2, a nor2 and two inverters, about 111 um2
# with their tie cells, against 307.6 um2 before. Groups beside an
# SRAM's pins get two delay cells, for late hold fixes at the SRAM inputs.
# The groups cover every bin within the reach less the bin's half size and
# 10 um for the legalizer's moves, since the top's cells move little after
# the groups are fixed.
include $(FLOW_COMMON)/spares.mk
export SPARE_CELLS = \
    sg13g2_nand2_1   2 \
    sg13g2_nor2_1    1 \
    sg13g2_inv_1     2 \
    sg13g2_sdfrbpq_1 1
export SPARE_MOVE_ALLOWANCE = 10
export SPARE_MOVE_NEIGHBOURS = 0
export SPARE_SRAM_MASTER   = $(TOP_SRAM)
export SPARE_SRAM_DISTANCE = 60
export SPARE_SRAM_CELLS    = sg13g2_dlygate4sd1_1 2

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------

# Each stage after placement keeps its settings in a file of its own, so that
# a change there restarts the flow from that stage.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
