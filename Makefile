# =============================================================================
# Makefile
# Build of the panel-link transmitter, level by level
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := $(PROJECT_ROOT)/build

.PHONY: all
all: partition

# Inputs of a stage are judged by content, not by date: the stamp of a stage
# is rewritten only when the hash of its inputs and settings changes.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Sources
# =============================================================================

PACKAGE_RTL := rtl/panel_tx_pkg.sv

PARTITION_RTL := $(PACKAGE_RTL) \
    rtl/synchronizer.sv \
    rtl/link_scrambler.sv \
    rtl/symbol_encoder.sv \
    rtl/packet_arbiter.sv \
    rtl/pixel_gearbox.sv \
    rtl/link_training.sv \
    rtl/link_lane.sv \
    rtl/link_registers.sv \
    rtl/link_partition.sv

# Every module of the design, the package first
ALL_RTL := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/*.sv)))

# =============================================================================
# Link partition
# =============================================================================

PARTITION        := $(BUILD)/partition
PARTITION_CONFIG := $(PROJECT_ROOT)/flow/partition/config.mk
PARTITION_SDC    := constraints/link_partition.sdc
PARTITION_NET    := $(call synth_netlist,partition,link_partition)
PARTITION_ORFS   := $(PARTITION)/orfs/results/ihp-sg13g2/link_partition/base
PARTITION_LOGS   := $(PARTITION)/orfs/logs/ihp-sg13g2/link_partition/base
PARTITION_ORFS_REPORTS := $(PARTITION)/orfs/reports/ihp-sg13g2/link_partition/base
PARTITION_FINAL  := $(PARTITION)/final
PARTITION_CORNERS := slow typ fast

# The flow's own make, one step at a time; its dates are not used
ORFS_PARTITION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PARTITION_CONFIG)

# A script of our own in the flow's environment: $(call partition_run,SCRIPT,LOG)
partition_run = $(ORFS_PARTITION) run RUN_SCRIPT=$(PROJECT_ROOT)/$(1) RUN_LOG_NAME_STEM=$(2)

# Timing and area of a stage: $(call partition_report,DB,PARASITICS,NAME)
define partition_report
@mkdir -p $(PARTITION)/reports
REPORT_DB=$(PARTITION_ORFS)/$(1) REPORT_PARASITICS=$(2) \
    $(call partition_run,flow/common/report_timing.tcl,$(3)_timing) > $(PARTITION)/reports/$(3)_timing.txt
endef

FLOORPLAN_SCRIPTS := \
    flow/common/tracks.tcl \
    flow/common/fastroute.tcl \
    flow/common/scan_cells.tcl \
    flow/common/scan_swap.tcl \
    flow/partition/pins.tcl \
    flow/partition/pdn.tcl \
    flow/partition/pdn_done.tcl

PLACE_SCRIPTS := \
    flow/common/scan_cells.tcl \
    flow/common/scan_stitch.tcl \
    flow/common/report_timing.tcl

.PHONY: partition partition-synth partition-floorplan partition-place partition-spares partition-abstract \
    partition-cts partition-grt partition-route partition-final partition-views
partition: partition-abstract partition-views
partition-synth: $(PARTITION)/size.txt
partition-floorplan: $(PARTITION)/floorplan.def
partition-place: $(PARTITION)/placed.def
partition-spares: $(PARTITION)/spares.def
partition-abstract: $(PARTITION)/link_partition.lef \
    $(PARTITION)/link_partition_slow.lib $(PARTITION)/link_partition_fast.lib
partition-cts: $(PARTITION)/cts.def
partition-grt: $(PARTITION)/grt.def
partition-route: $(PARTITION)/routed.def
partition-final: $(PARTITION_FINAL)/link_partition.def
partition-views: $(PARTITION_FINAL)/link_partition.lef \
    $(addprefix $(PARTITION_FINAL)/link_partition_,$(addsuffix .lib,$(PARTITION_CORNERS)))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/synth: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOOL_THREADS))

$(PARTITION_NET): $(PARTITION)/stamps/synth
	@mkdir -p $(dir $@) $(PARTITION_LOGS)
	SYNTH_TOP=link_partition \
	SYNTH_RTL="$(addprefix $(PROJECT_ROOT)/,$(PARTITION_RTL))" \
	SYNTH_SDC=$(PROJECT_ROOT)/$(PARTITION_SDC) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(PARTITION)/synth/reports \
	$(SYNTH_CMD) 2>&1 | tee $(PARTITION_LOGS)/synth.log

# Outline at the specification's utilization, for this floorplan and the top's
$(PARTITION)/stamps/size: $(PARTITION_NET) flow/partition/size.tcl flow/common/scan_cells.tcl \
    $(PARTITION_CONFIG) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION)/size.txt: $(PARTITION)/stamps/size
	SIZE_TXT=$@ SIZE_MK=$(PARTITION)/floorplan.mk \
	    $(call partition_run,flow/partition/size.tcl,size)

# -----------------------------------------------------------------------------
# Floorplan: outline, pins, scan swap, grid
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/floorplan: $(PARTITION_NET) $(PARTITION)/size.txt $(PARTITION_SDC) \
    $(PARTITION_CONFIG) $(FLOORPLAN_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(PARTITION)/floorplan.mk,)

$(PARTITION)/floorplan.def: $(PARTITION)/stamps/floorplan
	@mkdir -p $(PARTITION_ORFS) $(PARTITION_LOGS)
	rm -f $(PARTITION_ORFS)/[12]_*
	cp $(PARTITION_NET) $(PARTITION_ORFS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_ORFS)/1_2_yosys.sdc
	$(ORFS_PARTITION) do-1_synth do-floorplan 2>&1 | tee $(PARTITION_LOGS)/floorplan.log
	STAGE_DB=$(PARTITION_ORFS)/2_floorplan.odb STAGE_DEF=$@ \
	    $(call partition_run,flow/common/write_def.tcl,floorplan_def)

# -----------------------------------------------------------------------------
# Placement: first placement, scan stitch, placement, timing repair
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/place: $(PARTITION)/floorplan.def $(PARTITION_CONFIG) $(PLACE_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION)/placed.def: $(PARTITION)/stamps/place
	rm -f $(PARTITION_ORFS)/3_[1-6]_* $(PARTITION_ORFS)/3_place.*
	$(ORFS_PARTITION) do-place do-3_6_place_repair_timing 2>&1 | tee $(PARTITION_LOGS)/place.log
	STAGE_DB=$(PARTITION_ORFS)/3_6_place_repair_timing.odb STAGE_DEF=$@ STAGE_NETLIST=$(PARTITION)/placed.v \
	    $(call partition_run,flow/common/write_def.tcl,placed_def)
	$(call partition_report,3_6_place_repair_timing.odb,placement,place)

# -----------------------------------------------------------------------------
# Spare cells: fixed groups ahead of the tree, which the tree and router see
# -----------------------------------------------------------------------------

# Each stage removes only its own results, so that a stage whose output comes
# out unchanged leaves the later stages' results standing. The flow's own
# copy of the placement, 3_place.odb, is written again from the spare stage's
# database just before the tree.

$(PARTITION)/stamps/spares: $(PARTITION)/placed.def flow/common/spares.tcl flow/common/spares.mk \
    $(PARTITION_CONFIG) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION)/spares.def: $(PARTITION)/stamps/spares
	rm -f $(PARTITION_ORFS)/3_7_*
	SPARE_DB=$(PARTITION_ORFS)/3_6_place_repair_timing.odb SPARE_OUT=$(PARTITION_ORFS)/3_7_place_spares.odb \
	    $(call partition_run,flow/common/spares.tcl,3_7_place_spares)
	STAGE_DB=$(PARTITION_ORFS)/3_7_place_spares.odb STAGE_DEF=$@ \
	    $(call partition_run,flow/common/write_def.tcl,spares_def)

# -----------------------------------------------------------------------------
# Clock tree: tree, SDC again on the built tree, timing repair
# -----------------------------------------------------------------------------

CTS_SCRIPTS := \
    flow/partition/cts.mk \
    flow/common/post_cts.tcl

$(PARTITION)/stamps/cts: $(PARTITION)/spares.def $(PARTITION_SDC) $(CTS_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION)/cts.def: $(PARTITION)/stamps/cts
	rm -f $(PARTITION_ORFS)/4_*
	cp $(PARTITION_ORFS)/3_7_place_spares.odb $(PARTITION_ORFS)/3_place.odb
	$(ORFS_PARTITION) do-cts 2>&1 | tee $(PARTITION_LOGS)/cts.log
	STAGE_DB=$(PARTITION_ORFS)/4_cts.odb STAGE_DEF=$@ \
	    $(call partition_run,flow/common/write_def.tcl,cts_def)
	$(call partition_report,4_cts.odb,cts,cts)

# -----------------------------------------------------------------------------
# Global routing, repair on its parasitics, antenna repair
# -----------------------------------------------------------------------------

ROUTE_SCRIPTS := \
    flow/partition/route.mk \
    flow/common/fastroute.tcl \
    flow/common/grt_layers.tcl

$(PARTITION)/stamps/grt: $(PARTITION)/cts.def $(ROUTE_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

PARTITION_GRT_LOG ?= $(PARTITION_LOGS)/5_1_grt.log

# Detailed routing starts only from a global route without overflow: the
# last column of the final congestion report's total must be zero.
# $(call overflow_check,LOG)
define overflow_check
@overflow=$$(awk '/GRT-0096/ {report = 1} report && /^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {total = $$NF} END {print total}' $(1)); \
    echo "global route overflow: $${overflow:-unread}"; \
    test -n "$$overflow" && test "$$overflow" -eq 0
endef

$(PARTITION)/grt.def: $(PARTITION)/stamps/grt
	rm -f $(PARTITION_ORFS)/5_1_* $(PARTITION_ORFS)/route.guide
	$(ORFS_PARTITION) do-5_1_grt 2>&1 | tee $(PARTITION_LOGS)/grt.log
	$(call overflow_check,$(PARTITION_GRT_LOG))
	STAGE_DB=$(PARTITION_ORFS)/5_1_grt.odb STAGE_DEF=$@ \
	    $(call partition_run,flow/common/write_def.tcl,grt_def)
	$(call partition_report,5_1_grt.odb,global_routing,grt)

# -----------------------------------------------------------------------------
# Detailed routing, antenna repair, repair on the extracted wires, fill cells
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/route: $(PARTITION)/grt.def flow/partition/route.mk flow/common/decap.tcl \
    flow/partition/post_route.tcl $(ROUTED_REPAIR_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

PARTITION_ROUTE_LOG ?= $(PARTITION_LOGS)/5_2_route.log
PARTITION_ROUTE_DRC ?= $(PARTITION_ORFS_REPORTS)/5_route_drc.rpt
PARTITION_REPAIR_LOG ?= $(PARTITION_LOGS)/5_2_repair.log

# The router's count after its last pass and the markers of its report must
# both be zero; a log without the count fails.
# $(call router_check,LOG,REPORT)
define router_check
@last=$$(grep -oE 'Number of violations = [0-9]+' $(1) | tail -n 1 | grep -oE '[0-9]+' || true); \
    markers=$$(grep -c '^violation type' $(2) || true); \
    echo "router violations: $${last:-unread}, markers in its report: $${markers:-unread}"; \
    test -n "$$last" && test "$$last" -eq 0 && test -n "$$markers" && test "$$markers" -eq 0
endef

$(PARTITION)/routed.def: $(PARTITION)/stamps/route
	rm -f $(PARTITION_ORFS)/5_[23]_* $(PARTITION_ORFS)/5_route.*
	$(ORFS_PARTITION) do-5_2_route 2>&1 | tee $(PARTITION_LOGS)/route.log
	$(call router_check,$(PARTITION_ROUTE_LOG),$(PARTITION_ROUTE_DRC))
	$(call partition_run,flow/partition/post_route.tcl,5_2_repair)
	$(call router_check,$(PARTITION_REPAIR_LOG),$(PARTITION_ROUTE_DRC))
	$(ORFS_PARTITION) do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee -a $(PARTITION_LOGS)/route.log
	STAGE_DB=$(PARTITION_ORFS)/5_route.odb STAGE_DEF=$@ \
	    $(call partition_run,flow/common/write_def.tcl,routed_def)

# -----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/final: $(PARTITION)/routed.def FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# The flow writes the DEF ahead of extraction, which drops the router's
# patches, and the GDS is merged from that DEF.
$(PARTITION_FINAL)/link_partition.def: $(PARTITION)/stamps/final
	@mkdir -p $(PARTITION_FINAL)
	rm -f $(PARTITION_ORFS)/6_* $(PARTITION_FINAL)/link_partition.*
	$(ORFS_PARTITION) do-finish 2>&1 | tee $(PARTITION_LOGS)/final.log
	$(ORFS_PARTITION) do-gds 2>&1 | tee $(PARTITION_LOGS)/gds.log
	cp $(PARTITION_ORFS)/6_final.gds $(PARTITION_FINAL)/link_partition.gds
	cp $(PARTITION_ORFS)/6_final.v $(PARTITION_FINAL)/link_partition.v
	$(call partition_report,6_final.odb,extraction,final)
	cp $(PARTITION_ORFS)/6_final.def $@

# -----------------------------------------------------------------------------
# Abstract for the top
# -----------------------------------------------------------------------------

# A timing view takes its ports' drivers from the top, so the SDC's own
# driving cells are left out of it.
$(PARTITION)/abstract/view.sdc: $(PARTITION_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(PARTITION)/stamps/abstract: $(PARTITION)/placed.def $(PARTITION)/abstract/view.sdc \
    flow/common/abstract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION)/link_partition.lef: $(PARTITION)/stamps/abstract
	ABSTRACT_DB=$(PARTITION_ORFS)/3_6_place_repair_timing.odb ABSTRACT_VIEW=lef ABSTRACT_OUT=$@ \
	    $(call partition_run,flow/common/abstract.tcl,abstract_lef)

# Each corner's view in a session of its own
$(PARTITION)/link_partition_%.lib: $(PARTITION)/stamps/abstract
	ABSTRACT_DB=$(PARTITION_ORFS)/3_6_place_repair_timing.odb ABSTRACT_VIEW=$* ABSTRACT_OUT=$@ \
	ABSTRACT_SDC=$(PARTITION)/abstract/view.sdc \
	    $(call partition_run,flow/common/abstract.tcl,abstract_$*)

# -----------------------------------------------------------------------------
# Hand-off views of the routed partition
# -----------------------------------------------------------------------------

$(PARTITION)/stamps/views: $(PARTITION_FINAL)/link_partition.def $(PARTITION)/abstract/view.sdc \
    flow/common/abstract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(PARTITION_FINAL)/link_partition.lef: $(PARTITION)/stamps/views
	ABSTRACT_DB=$(PARTITION_ORFS)/6_final.odb ABSTRACT_VIEW=lef ABSTRACT_OUT=$@ \
	    $(call partition_run,flow/common/abstract.tcl,final_lef)

# Each corner's view in a session of its own, with the routed parasitics and
# the built tree's latency
$(PARTITION_FINAL)/link_partition_%.lib: $(PARTITION)/stamps/views
	ABSTRACT_DB=$(PARTITION_ORFS)/6_final.odb ABSTRACT_VIEW=$* ABSTRACT_OUT=$@ \
	ABSTRACT_SDC=$(PARTITION)/abstract/view.sdc ABSTRACT_PARASITICS=extraction \
	    $(call partition_run,flow/common/abstract.tcl,final_$*)

# -----------------------------------------------------------------------------
# Checks of the placed partition
# -----------------------------------------------------------------------------

# Floorplan, pin, layer and scan targets held against the placed layouts:
# check-floorplan-partition and check-floorplan-top, whose faults sign-off's
# faults check plants
include $(PROJECT_ROOT)/flow/common/checks.mk

# Sign-off's constraint checks on the placed layout
.PHONY: partition-early
partition-early: $(PARTITION)/placed.def
	signoff run signoff/link_partition.toml --early $<

# The routed partition: no global route overflow, no router violation, and
# no negative slack at either corner unless the pending list holds the
# partition's slack
PARTITION_TIMING ?= $(PARTITION)/reports/final_timing.txt

# The four worst slacks (setup and hold at the slow and fast corners) of a
# level's timing report: none negative, unless the pending list holds the
# level's slack. $(call slack_check,REPORT,LEVEL)
define slack_check
@slacks=$$(awk '/^worst slack (max|min) (slow|fast) /{print $$5}' $(1)); \
    count=$$(echo $$slacks | wc -w); \
    echo "$(notdir $(1)): worst slacks" $$slacks; \
    if [ "$$count" -ne 4 ]; then echo "FAIL  expected 4 slacks, read $$count"; exit 1; fi; \
    negative=$$(echo $$slacks | tr ' ' '\n' | awk '$$1 < 0' | wc -l); \
    if [ "$$negative" -eq 0 ]; then echo "PASS  slack"; \
    elif grep -qs '^$(2):slack' $(PROJECT_ROOT)/signoff/pending; then echo "OPEN  slack, pending"; \
    else echo "FAIL  $$negative negative slacks"; exit 1; fi
endef

.PHONY: partition-route-check
partition-route-check: $(PARTITION_FINAL)/link_partition.def
	$(call overflow_check,$(PARTITION_GRT_LOG))
	$(call router_check,$(PARTITION_ROUTE_LOG),$(PARTITION_ROUTE_DRC))
	$(call router_check,$(PARTITION_REPAIR_LOG),$(PARTITION_ROUTE_DRC))
	$(call slack_check,$(PARTITION_TIMING),link_partition)

CI_TARGETS := partition-place partition-abstract check-floorplan-partition partition-early \
    partition-route partition-final partition-route-check partition-views partition-equivalence

# =============================================================================
# Top level
# =============================================================================

# The top's synthesis, floorplan and placement are defined in its own
# include, which uses the partition's abstract above and may add its own
# targets to CI_TARGETS.
-include $(PROJECT_ROOT)/flow/top/top.mk

# =============================================================================
# Simulation and equivalence
# =============================================================================

# The kit's models of the cells and SRAM that the wrappers instantiate
KIT_MODELS := \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# No control output may be unknown after reset
FOUR_STATE_TOP ?= four_state_tb

.PHONY: four-state
four-state: tests/four_state_tb.sv
	@mkdir -p $(BUILD)/sim
	cd $(BUILD)/sim && $(SIM4_CMD) --top $(FOUR_STATE_TOP) \
	    $(addprefix $(SIM4_LIBRARY) ,$(KIT_MODELS)) \
	    $(addprefix $(PROJECT_ROOT)/,$(ALL_RTL)) $(PROJECT_ROOT)/tests/four_state_tb.sv \
	    2>&1 | tee four_state.log

# Final netlist, scan stitched and routed, against the partition's RTL
.PHONY: partition-equivalence
partition-equivalence: $(PARTITION_FINAL)/link_partition.def
	EQUIV_TOP=link_partition \
	EQUIV_RTL="$(addprefix $(PROJECT_ROOT)/,$(PARTITION_RTL))" \
	EQUIV_NETLIST=$(PARTITION_FINAL)/link_partition.v \
	EQUIV_HINTS=$(call synth_hints,partition) \
	EQUIV_DIR=$(PARTITION)/equivalence \
	EQUIV_CLOCKS=clk \
	EQUIV_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(EQUIV_CMD) 2>&1 | tee $(PARTITION_LOGS)/equivalence.log

include $(PROJECT_ROOT)/tests/tests.mk
include $(PROJECT_ROOT)/tests/scan.mk
include $(PROJECT_ROOT)/tests/bist.mk
include $(PROJECT_ROOT)/tests/lock_lost.mk
include $(PROJECT_ROOT)/tests/checks.mk
include $(PROJECT_ROOT)/tests/signoff.mk
include $(PROJECT_ROOT)/flow/common/equivalence.mk
include $(PROJECT_ROOT)/flow/common/account.mk

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci
ci: $(CI_TARGETS)
	@echo "ci: $(words $(CI_TARGETS)) passed, 0 failed"

.PHONY: clean-partition
clean-partition:
	rm -rf $(PARTITION)
