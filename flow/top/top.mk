# =============================================================================
# top.mk
# Layout flow of the top, synthesis to GDS
# =============================================================================

TOP_FLOW    = $(PROJECT_ROOT)/flow/top
TOP_BUILD   = $(PROJECT_ROOT)/build/top
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/panel_tx/base
TOP_NETLIST = $(call synth_netlist,top,panel_tx)
TOP_SDC     = $(PROJECT_ROOT)/constraints/panel_tx.sdc
TOP_LOGS    = $(TOP_BUILD)/logs/ihp-sg13g2/panel_tx/base
TOP_ORFS_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/panel_tx/base
TOP_FINAL   = $(TOP_BUILD)/final

# Settings and hooks of the floorplan and placement; later stages have their
# own, so that a change there restarts the flow from that stage.
TOP_HOOKS   = $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl pins.tcl pdn.tcl supply_taps.tcl \
                  scan_swap.tcl bank_fences.tcl fastroute.tcl place_unbuffer.tcl place_repair.tcl config.mk) \
              $(addprefix $(PROJECT_ROOT)/flow/common/,tracks.tcl scan_cells.tcl scan_swap.tcl scan_stitch.tcl) \
              $(SETUP_REPAIR_TCL)

# The partition is a black box in synthesis and a macro in the layout
TOP_RTL            = $(PROJECT_ROOT)/rtl/panel_tx_pkg.sv \
                     $(filter-out %/panel_tx_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_SRAM_LEF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_SRAM_SLOW_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_PARTITION_VIEWS = $(PROJECT_ROOT)/build/partition/final
TOP_PARTITION_LEF ?= $(TOP_PARTITION_VIEWS)/link_partition.lef
TOP_PARTITION_LIBS = $(addprefix $(TOP_PARTITION_VIEWS)/link_partition_,slow.lib typ.lib fast.lib)

# The flow's own make, one step at a time; its dates are not used
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_FLOW)/config.mk PARTITION_LEF=$(TOP_PARTITION_LEF)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-picture \
    top-route-check

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

# Inputs are judged by content, as for the partition. Each stage removes only
# its own results, so that a stage whose output comes out unchanged leaves
# the later stages' results standing. Synthesis reads the constraints in a
# mode of its own (constraints/panel_tx.sdc, section Resets), which the
# stamp holds as a setting.
TOP_SYNTH_MODE := synthesis

$(TOP_BUILD)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl \
    $(PROJECT_ROOT)/tools/tools.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOOL_THREADS) $(TOP_SYNTH_MODE))

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=panel_tx \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
	SIGNOFF_MODE=$(TOP_SYNTH_MODE) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_BUILD)/synth \
	SYNTH_BLACKBOXES=link_partition \
	SYNTH_MACRO_LIBS=$(TOP_SRAM_SLOW_LIB) \
	$(SYNTH_CMD) > $(TOP_BUILD)/synth/synth.log 2>&1 \
	|| (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)

# -----------------------------------------------------------------------------
# Floorplan, power grid and pins
# -----------------------------------------------------------------------------

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/stamps/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(TOP_PARTITION_LEF) \
    $(TOP_PARTITION_LIBS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# The flow starts from the netlist as given: its own synthesis is never run.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[12]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) do-1_synth do-floorplan

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

top-place: $(TOP_BUILD)/place_report.txt $(TOP_BUILD)/placed.def

# The flow's own copy of the placement, 3_place.odb, is written again from
# the spare-cell stage's database just before the tree
$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/2_floorplan.odb
	rm -f $(TOP_RESULTS)/3_[1-5]_* $(TOP_RESULTS)/3_place.*
	$(TOP_FLOW_MAKE) do-place

# Slow corner alone, so that the report's worst and total slack are its own
$(TOP_BUILD)/place_report.txt: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FLOW)/report_place.tcl
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	    CORNERS=slow > $@.part
	grep -q "^End of placement report" $@.part
	mv $@.part $@

# The placement as DEF, for the viewer and the checks
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_5_place_dp.odb
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_CMD) $(PROJECT_ROOT)/flow/common/write_def.tcl

CI_TARGETS += top-place

# -----------------------------------------------------------------------------
# Spare cells: fixed groups ahead of the tree, which the tree and router see
# -----------------------------------------------------------------------------

.PHONY: top-spares
top-spares: $(TOP_BUILD)/spares.def

$(TOP_BUILD)/stamps/spares: $(TOP_BUILD)/placed.def $(PROJECT_ROOT)/flow/common/spares.tcl \
    $(PROJECT_ROOT)/flow/common/spares.mk $(TOP_FLOW)/config.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(TOP_BUILD)/spares.def: $(TOP_BUILD)/stamps/spares
	rm -f $(TOP_RESULTS)/3_6_*
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/spares.tcl RUN_LOG_NAME_STEM=3_6_place_spares \
	    SPARE_DB=$(TOP_RESULTS)/3_5_place_dp.odb SPARE_OUT=$(TOP_RESULTS)/3_6_place_spares.odb
	$(call top_def,3_6_place_spares.odb,$@)

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------

# Timing and area of a stage at both corners: $(call top_report,DB,PARASITICS,NAME)
define top_report
@mkdir -p $(TOP_BUILD)/reports
REPORT_DB=$(TOP_RESULTS)/$(1) REPORT_PARASITICS=$(2) REPORT_SDC_HOOK=$(TOP_FLOW)/port_reference.tcl \
    $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
    RUN_LOG_NAME_STEM=$(3)_timing > $(TOP_BUILD)/reports/$(3)_timing.txt
endef

# SRAM clock lead, each corner in a session of its own. Every register of
# every SRAM clock pin must lead the pin by no less than the corner's minimum
# and no more than its maximum. The windows are derived by lead_window.tcl
# from the SRAM's and the cells' Liberty on the final layout (top-lead-window),
# as the plan's section on the SRAM clock lead window sets out, and rounded
# inwards to 10 ps. The
# report says for each corner whether every pin is inside, and the stage
# fails only where a report is missing or cut short.
# $(call top_lead,DB,PARASITICS,NAME)
TOP_LEAD_CORNERS  = slow typ fast
TOP_LEAD_MIN_slow = 0.83
TOP_LEAD_MAX_slow = 5.87
TOP_LEAD_MIN_typ  = 0.53
TOP_LEAD_MAX_typ  = 3.66
TOP_LEAD_MIN_fast = 0.36
TOP_LEAD_MAX_fast = 2.22
define top_lead
@mkdir -p $(TOP_BUILD)/reports
rm -f $(foreach corner,$(TOP_LEAD_CORNERS),$(TOP_BUILD)/reports/$(3)_lead_$(corner).txt)
$(foreach corner,$(TOP_LEAD_CORNERS),LEAD_DB=$(1) LEAD_PARASITICS=$(2) \
    LEAD_MIN=$(TOP_LEAD_MIN_$(corner)) LEAD_MAX=$(TOP_LEAD_MAX_$(corner)) \
    $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/report_clock_lead.tcl RUN_LOG_NAME_STEM=$(3)_lead_$(corner) \
    CORNERS=$(corner) > $(TOP_BUILD)/reports/$(3)_lead_$(corner).part && \
    grep -q "^End of clock lead report" $(TOP_BUILD)/reports/$(3)_lead_$(corner).part && \
    mv $(TOP_BUILD)/reports/$(3)_lead_$(corner).part $(TOP_BUILD)/reports/$(3)_lead_$(corner).txt;)
@grep -h '^lead \|^PASS  lead\|^FAIL  lead' $(foreach corner,$(TOP_LEAD_CORNERS),$(TOP_BUILD)/reports/$(3)_lead_$(corner).txt)
endef

# A stage's database as DEF: $(call top_def,DB,DEF)
top_def = STAGE_DB=$(TOP_RESULTS)/$(1) STAGE_DEF=$(2) $(PNR_CMD) $(PROJECT_ROOT)/flow/common/write_def.tcl

# The flow's final report and GDS merge of a variant that a script on the
# routed top wrote as its fill stage, its timing report, and its GDS and
# netlist in its final folder: $(call top_variant_final,VARIANT,RESULTS,FINAL,NAME)
define top_variant_final
cp $(TOP_RESULTS)/6_final.sdc $(2)/5_route.sdc
cp $(TOP_RESULTS)/6_final.sdc $(2)/6_1_fill.sdc
$(TOP_FLOW_MAKE) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
@mkdir -p $(TOP_BUILD)/reports
REPORT_DB=$(2)/6_final.odb REPORT_PARASITICS=extraction \
    REPORT_SDC_HOOK=$(TOP_FLOW)/port_reference.tcl $(TOP_FLOW_MAKE) FLOW_VARIANT=$(1) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_timing.tcl \
    RUN_LOG_NAME_STEM=$(4)_timing > $(TOP_BUILD)/reports/$(4)_timing.txt
cp $(2)/6_final.gds $(3)/panel_tx.gds
cp $(2)/6_final.v $(3)/panel_tx.v
endef

# -----------------------------------------------------------------------------
# Clock tree: SRAM clock root, tree, SRAM lead, SDC again, repairs in each mode
# -----------------------------------------------------------------------------

top-cts: $(TOP_BUILD)/cts.def

TOP_CTS_SCRIPTS = $(addprefix $(TOP_FLOW)/,cts.mk pre_cts.tcl sram_clock_root.tcl sram_lead_procs.tcl \
                      port_reference.tcl post_cts.tcl scan_mode_repair.tcl repair_mode.tcl) \
                  $(PROJECT_ROOT)/flow/common/clock_slew.tcl

$(TOP_BUILD)/stamps/cts: $(TOP_BUILD)/spares.def $(TOP_SDC) $(TOP_CTS_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/stamps/cts
	rm -f $(TOP_RESULTS)/4_*
	cp $(TOP_RESULTS)/3_6_place_spares.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW_MAKE) do-cts
	$(foreach mode,capture shift test_mode_free,SCAN_REPAIR_MODE=$(mode) $(TOP_FLOW_MAKE) run \
	    RUN_SCRIPT=$(TOP_FLOW)/scan_mode_repair.tcl RUN_LOG_NAME_STEM=4_2_repair_$(mode) &&) true
	$(call top_def,4_cts.odb,$@)
	$(call top_report,4_cts.odb,cts,cts)
	$(call top_lead,4_cts.odb,placement,cts)

# -----------------------------------------------------------------------------
# Global routing: partition diodes, route, repair on its parasitics, antennas
# -----------------------------------------------------------------------------

top-grt: $(TOP_BUILD)/grt.def

TOP_GRT_SCRIPTS = $(addprefix $(TOP_FLOW)/,route.mk pre_global_route.tcl partition_antennas.tcl \
                      post_global_route.tcl) \
                  $(PROJECT_ROOT)/flow/common/grt_layers.tcl

$(TOP_BUILD)/stamps/grt: $(TOP_BUILD)/cts.def $(TOP_GRT_SCRIPTS) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# Detailed routing starts only from a global route that needs no more tracks
# than there are: the capacity that the route is held to is the layers'
# tracks less the adjustments of route.mk. The route as it stands after the
# last route command in the log is judged: the router's final overflow must
# read 0, and no gcell edge may exceed the adjusted capacity (the router states
# each such edge, also where the layer still has free tracks). Release 1.3
# accepted two such tracks; release 1.4 accepts none. A log that can't be
# read fails.
# $(call top_overflow_check,LOG)
define top_overflow_check
@overflow=$$(awk '/GRT-0096/ {report = 1} report && /^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {total = $$NF} END {print total}' $(1)); \
    routes=$$(grep -c '^global_route' $(1) || true); \
    last=$$(awk '/^global_route/ {line = ""} /GRT-9010/ {line = $$0} END {print line}' $(1)); \
    echo "global route overflow: first route $${overflow:-unread}, after the last update: $${last:-none}"; \
    test -n "$$overflow" && test "$$overflow" = 0 && test "$$routes" -gt 0 && test -z "$$last"
endef

$(TOP_BUILD)/grt.def: $(TOP_BUILD)/stamps/grt
	rm -f $(TOP_RESULTS)/5_1_* $(TOP_RESULTS)/route.guide
	$(TOP_FLOW_MAKE) do-5_1_grt
	$(call top_overflow_check,$(TOP_LOGS)/5_1_grt.log)
	$(call top_def,5_1_grt.odb,$@)
	$(call top_report,5_1_grt.odb,global_routing,grt)

# -----------------------------------------------------------------------------
# Detailed routing, antenna repair, fill cells
# -----------------------------------------------------------------------------

top-route: $(TOP_BUILD)/routed.def

# The tree builder balanced the write clock tree (the A_CLK pins under the
# write clock gate) on estimated wires. Routed, the pins of the SRAM column
# farthest from its root came up to 0.18 ns after the nearest at the fast
# corner, and their earliest write registers led them by less than the
# window allows. On the routed top, ahead of hold repair, each A_CLK pin
# that leads its earliest register by less than the fast corner's least lead
# and this margin gets its leaf moved onto a branch buffer fed from the
# tree's root net. Built after the repair, as up to release 1.0, the
# branches left 106 pads on those pins that the repair had sized for the
# late clock.
TOP_CLOCK_BRANCH_MARGIN = 0.02
TOP_CLOCK_BRANCH_CELL   = sg13g2_buf_16
TOP_CLOCK_LEAF_CELL     = sg13g2_buf_8

# The branches reach the far SRAM column over up to 2.5 mm of wire. Driven
# from one buffer, that gave 0.7 to 1.3 ns of slew, over the clock-path limit
# of 0.3 ns; a repeater every 500 um keeps each stage's wire short enough.
TOP_CLOCK_REPEATER_CELL = sg13g2_buf_8
TOP_CLOCK_BRANCH_STEP   = 500

$(TOP_BUILD)/stamps/route: $(TOP_BUILD)/grt.def $(TOP_FLOW)/route.mk $(TOP_FLOW)/post_route.tcl \
    $(PROJECT_ROOT)/flow/common/decap.tcl $(TOP_FLOW)/port_reference.tcl $(TOP_FLOW)/scan_mode_routed_hold.tcl \
    $(TOP_FLOW)/clock_branches.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_FLOW)/sram_lead_procs.tcl $(TOP_FLOW)/repair_mode.tcl \
    $(TOP_FLOW)/lead_load.tcl $(TOP_FLOW)/outline.tcl $(ROUTED_REPAIR_TCL) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_LEAD_MIN_fast) $(TOP_CLOCK_BRANCH_MARGIN) \
	    $(TOP_CLOCK_BRANCH_CELL) $(TOP_CLOCK_LEAF_CELL) $(TOP_CLOCK_REPEATER_CELL) $(TOP_CLOCK_BRANCH_STEP))

# The router's last count and its report must both show no marker of any
# kind, as for the partition. A log or report that can't be read fails.
# $(call top_router_check,LOG,REPORT)
top_router_check = $(call router_check,$(1),$(2))

# The route, the clock branches (selected at the fast corner alone), then
# hold in the functional mode and in each scan mode, and slew with test_mode
# free, one mode to a session, each routed again. The last route is the one
# that the check reads.
$(TOP_BUILD)/routed.def: $(TOP_BUILD)/stamps/route
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route.*
	$(TOP_FLOW_MAKE) do-5_2_route
	$(call top_router_check,$(TOP_LOGS)/5_2_route.log,$(TOP_ORFS_REPORTS)/5_route_drc.rpt)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/clock_branches.tcl RUN_LOG_NAME_STEM=5_2_clock_branches \
	    CORNERS=fast LEAD_DB=5_2_route.odb LEAD_PARASITICS=extraction LEAD_MIN=$(TOP_LEAD_MIN_fast) \
	    CLOCK_BRANCH_MARGIN=$(TOP_CLOCK_BRANCH_MARGIN) CLOCK_BRANCH_CELL=$(TOP_CLOCK_BRANCH_CELL) \
	    CLOCK_LEAF_CELL=$(TOP_CLOCK_LEAF_CELL) CLOCK_REPEATER_CELL=$(TOP_CLOCK_REPEATER_CELL) \
	    CLOCK_BRANCH_STEP=$(TOP_CLOCK_BRANCH_STEP) CLOCK_BRANCH_DRC=$(TOP_ORFS_REPORTS)/5_2_clock_drc.rpt
	$(call top_router_check,$(TOP_LOGS)/5_2_clock_branches.log,$(TOP_ORFS_REPORTS)/5_2_clock_drc.rpt)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/post_route.tcl RUN_LOG_NAME_STEM=5_2_hold_func
	$(foreach mode,shift capture test_mode_free,SCAN_HOLD_MODE=$(mode) $(TOP_FLOW_MAKE) run \
	    RUN_SCRIPT=$(TOP_FLOW)/scan_mode_routed_hold.tcl RUN_LOG_NAME_STEM=5_2_hold_$(mode) &&) true
	$(call top_router_check,$(TOP_LOGS)/5_2_hold_test_mode_free.log,$(TOP_ORFS_REPORTS)/5_route_drc.rpt)
	$(TOP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_def,5_route.odb,$@)

# -----------------------------------------------------------------------------
# Final database, DEF, netlist and merged GDS
# -----------------------------------------------------------------------------

top-final: $(TOP_FINAL)/panel_tx.def

$(TOP_BUILD)/stamps/final: $(TOP_BUILD)/routed.def $(TOP_PARTITION_VIEWS)/link_partition.gds FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# The GDS is merged from the DEF with the SRAM's and the partition's GDS
$(TOP_FINAL)/panel_tx.def: $(TOP_BUILD)/stamps/final
	@mkdir -p $(TOP_FINAL)
	rm -f $(TOP_RESULTS)/6_* $(TOP_FINAL)/panel_tx.* $(TOP_FINAL)/eco.sha256 $(TOP_FINAL)/eco_slew.sha256
	$(TOP_FLOW_MAKE) do-finish
	$(TOP_FLOW_MAKE) do-gds
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/panel_tx.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/panel_tx.v
	$(call top_report,6_final.odb,extraction,final)
	$(call top_lead,6_final.odb,extraction,final)
	cp $(TOP_RESULTS)/6_final.def $@

# -----------------------------------------------------------------------------
# SRAM clock lead window
# -----------------------------------------------------------------------------

# The window of each corner from the final layout, on request. Its last two
# lines give the values of TOP_LEAD_MIN and TOP_LEAD_MAX above. Once the hold
# ECO's layout has replaced top-final's, give its database:
#   make top-lead-window TOP_LEAD_WINDOW_DB=build/top/results/ihp-sg13g2/panel_tx/eco/6_final.odb
TOP_LEAD_WINDOW_DB ?= $(TOP_RESULTS)/6_final.odb

.PHONY: top-lead-window
top-lead-window: $(TOP_FINAL)/panel_tx.def
	@mkdir -p $(TOP_BUILD)/reports
	$(foreach corner,$(TOP_LEAD_CORNERS),LEAD_DB=$(abspath $(TOP_LEAD_WINDOW_DB)) LEAD_PARASITICS=extraction \
	    $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/lead_window.tcl RUN_LOG_NAME_STEM=lead_window_$(corner) \
	    CORNERS=$(corner) > $(TOP_BUILD)/reports/lead_window_$(corner).part && \
	    grep -q "^End of lead window report" $(TOP_BUILD)/reports/lead_window_$(corner).part && \
	    mv $(TOP_BUILD)/reports/lead_window_$(corner).part $(TOP_BUILD)/reports/lead_window_$(corner).txt &&) true
	@grep -h '^window \|^TOP_LEAD' $(foreach corner,$(TOP_LEAD_CORNERS),$(TOP_BUILD)/reports/lead_window_$(corner).txt)

# -----------------------------------------------------------------------------
# Hold ECO on sign-off's parasitics
# -----------------------------------------------------------------------------

# Sign-off's extraction of the final layout read hold 0.11 ns worse at the
# fast corner than the flow's own (-0.094 against +0.020 ns at the SRAM write
# inputs), and the flow times no typical corner. The ECO times the routed
# database on sign-off's own parasitics, every corner in the functional,
# capture and shift modes at once, pads the misses, and routes the touched
# nets again. Those parasitics are copied once into the ECO's folder from a
# sign-off run of the layout that top-final wrote (top-pre-eco copies it):
#   make top-eco-parasitics TOP_ECO_PARASITICS=build/signoff/RUN/parasitics
TOP_ECO          = $(TOP_BUILD)/eco
TOP_ECO_RESULTS  = $(TOP_BUILD)/results/ihp-sg13g2/panel_tx/eco
TOP_ECO_LOGS     = $(TOP_BUILD)/logs/ihp-sg13g2/panel_tx/eco
TOP_ECO_REPORTS  = $(TOP_BUILD)/reports/ihp-sg13g2/panel_tx/eco
TOP_ECO_FINAL    = $(TOP_ECO)/final
TOP_ECO_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TOP_ECO_SPEF     = $(foreach corner,$(TOP_ECO_CORNERS),$(TOP_ECO)/parasitics/$(corner).spef)

# Margin over sign-off's parasitics, for the new cells' own wires, which are
# estimated until they are routed. The SRAM inputs get the same margin.
TOP_ECO_HOLD_MARGIN      = 0.05
TOP_ECO_SRAM_HOLD_MARGIN = 0.05

# Drivers on paths under this setup slack are sized up where their output
# slew passes the limit (ns). With the 0.8 ns data limit the slow drivers
# are gone, and a line read path missed by 0.48 ns on sign-off's parasitics
# through inv_1 and inv_2 drivers at 0.3 to 0.46 ns of slew; sized from
# 0.2 ns, it met.
TOP_ECO_SETUP_MARGIN = 0.05
TOP_ECO_SETUP_SLEW   = 0.2

# Clock cells whose net's slew passes this on sign-off's parasitics are sized
# up, below the SDC's clock-path limit of 0.3 ns for the resized cells' own
# wires (ns)
TOP_ECO_CLOCK_SLEW    = 0.28
TOP_ECO_CLOCK_REPEATER = sg13g2_buf_16

# Sign-off bounds the slew at the registers' clock pins at the typical corner
# to 150 ps. A leaf buffer of the smallest size with eight scan flops on its
# net can read just over it, so a clock cell whose net passes this at the
# functional mode's typical scene is sized up too (ns)
TOP_ECO_CLOCK_TYPICAL_SLEW = 0.14

# Slew and capacitance margin of the repair on sign-off's parasitics (percent)
TOP_ECO_SLEW_MARGIN = 10

# A net that the ECO routes again, with more wire than this (um) and a slew
# over this at any pin on sign-off's parasitics (ns), gets a stronger driver
# first, or with one load and more wire than the split length (um) a buffer
# halfway (eco_hold.tcl says why)
TOP_ECO_REROUTE_LENGTH = 400
TOP_ECO_REROUTE_SLEW   = 0.6
TOP_ECO_REROUTE_SPLIT  = 700
TOP_ECO_REROUTE_BUFFER = sg13g2_buf_4

.PHONY: top-eco top-eco-parasitics top-eco-final

# Sign-off's parasitics of every corner into an ECO pass's folder:
# $(call top_eco_parasitics,VARIABLE,FOLDER), VARIABLE naming the source
define top_eco_parasitics
@test -n "$($(1))" || (echo "top.mk: give $(1), a sign-off run's parasitics folder" >&2; exit 1)
mkdir -p $(2)/parasitics
$(foreach corner,$(TOP_ECO_CORNERS),cp $($(1))/$(corner).spef $(2)/parasitics/ &&) true
endef

# An ECO pass's layout into the folder that sign-off reads, with the hashes
# of what it put there: $(call top_eco_install,FINAL,HASHES)
define top_eco_install
cp $(1)/panel_tx.gds $(1)/panel_tx.v $(1)/panel_tx.def $(TOP_FINAL)/
cd $(TOP_FINAL) && sha256sum panel_tx.def panel_tx.gds panel_tx.v > $(2)
endef

top-eco-parasitics:
	$(call top_eco_parasitics,TOP_ECO_PARASITICS,$(TOP_ECO))

# The layout that the ECO starts from, in a folder of its own in the form that
# sign-off reads, so that its parasitics are extracted from it even once the
# ECO's layout has replaced top-final's in build/top/final
TOP_PRE_ECO = $(TOP_BUILD)/pre_eco

.PHONY: top-pre-eco
top-pre-eco: $(TOP_FINAL)/panel_tx.def
	mkdir -p $(TOP_PRE_ECO)
	cp $(TOP_RESULTS)/6_final.def $(TOP_PRE_ECO)/panel_tx.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_PRE_ECO)/panel_tx.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_PRE_ECO)/panel_tx.v

top-eco: $(TOP_ECO_FINAL)/panel_tx.def

# top-final writes the routed database with its DEF
$(TOP_RESULTS)/6_final.odb: $(TOP_FINAL)/panel_tx.def

$(TOP_BUILD)/stamps/eco: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_SPEF) \
    $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_session.tcl $(TOP_FLOW)/eco_procs.tcl $(TOP_FLOW)/sram_lead_procs.tcl \
    $(TOP_FLOW)/route.mk \
    $(HOLD_REPAIR_TCL) \
    $(PROJECT_ROOT)/flow/common/clock_slew.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SRAM_HOLD_MARGIN) \
	    $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_SLEW) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CLOCK_REPEATER) \
	    $(TOP_ECO_CLOCK_TYPICAL_SLEW) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_REROUTE_LENGTH) $(TOP_ECO_REROUTE_SLEW) $(TOP_ECO_REROUTE_SPLIT) \
	    $(TOP_ECO_REROUTE_BUFFER))

# The ECO's database is the fill stage of a flow variant of its own, from
# which the flow's final report and GDS merge run as for top-final. The
# router's check reads the ECO's own route.
$(TOP_ECO_FINAL)/panel_tx.def: $(TOP_BUILD)/stamps/eco
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_FINAL)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_FINAL)
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold \
	    ECO_DB=$(TOP_RESULTS)/6_final.odb \
	    ECO_SPEF_slow=$(TOP_ECO)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_typ=$(TOP_ECO)/parasitics/typ_1p20V_25C.spef \
	    ECO_SPEF_fast=$(TOP_ECO)/parasitics/fast_1p32V_m40C.spef \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SRAM_HOLD_MARGIN=$(TOP_ECO_SRAM_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SETUP_SLEW=$(TOP_ECO_SETUP_SLEW) \
	    ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_REPEATER=$(TOP_ECO_CLOCK_REPEATER) \
	    ECO_CLOCK_TYPICAL_SLEW=$(TOP_ECO_CLOCK_TYPICAL_SLEW) \
	    ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_REROUTE_LENGTH=$(TOP_ECO_REROUTE_LENGTH) \
	    ECO_REROUTE_SLEW=$(TOP_ECO_REROUTE_SLEW) ECO_REROUTE_SPLIT=$(TOP_ECO_REROUTE_SPLIT) \
	    ECO_REROUTE_BUFFER=$(TOP_ECO_REROUTE_BUFFER)
	$(call top_router_check,$(TOP_ECO_LOGS)/6_0_eco_hold.log,$(TOP_ECO_REPORTS)/eco_drc.rpt)
	$(call top_variant_final,eco,$(TOP_ECO_RESULTS),$(TOP_ECO_FINAL),eco)
	cp $(TOP_ECO_RESULTS)/6_final.def $@

# Once the ECO's layout passes sign-off, it replaces top-final's in the
# folder that sign-off reads
top-eco-final: $(TOP_FINAL)/eco.sha256

$(TOP_FINAL)/eco.sha256: $(TOP_ECO_FINAL)/panel_tx.def
	$(call top_eco_install,$(TOP_ECO_FINAL),$@)

# -----------------------------------------------------------------------------
# Second ECO pass: the wires that the hold ECO's route left over the limit
# -----------------------------------------------------------------------------

# The hold ECO routes every net that it touches again, and a few long wires
# in bank channel B came back over the data limit, or a clock wire over the
# clock-path limit (eco_slew.tcl says why).
# The second pass reads the ECO's layout with sign-off's parasitics of it,
# copied once into its folder from a sign-off run of build/top/eco/final:
#   make top-eco-slew-parasitics TOP_ECO_SLEW_PARASITICS=build/signoff/RUN/parasitics
# and its layout replaces the ECO's in the folder that sign-off reads.
TOP_ECO_SLEW         = $(TOP_BUILD)/eco_slew
TOP_ECO_SLEW_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/panel_tx/eco_slew
TOP_ECO_SLEW_LOGS    = $(TOP_BUILD)/logs/ihp-sg13g2/panel_tx/eco_slew
TOP_ECO_SLEW_REPORTS = $(TOP_BUILD)/reports/ihp-sg13g2/panel_tx/eco_slew
TOP_ECO_SLEW_FINAL   = $(TOP_ECO_SLEW)/final
TOP_ECO_SLEW_SPEF    = $(foreach corner,$(TOP_ECO_CORNERS),$(TOP_ECO_SLEW)/parasitics/$(corner).spef)

# The data limit (ns) and the margin under it (percent) that the pass mends
TOP_ECO_SLEW2_LIMIT  = 0.8
TOP_ECO_SLEW2_MARGIN = 3

.PHONY: top-eco-slew top-eco-slew-parasitics top-eco-slew-final

top-eco-slew-parasitics:
	$(call top_eco_parasitics,TOP_ECO_SLEW_PARASITICS,$(TOP_ECO_SLEW))

top-eco-slew: $(TOP_ECO_SLEW_FINAL)/panel_tx.def

$(TOP_BUILD)/stamps/eco_slew: $(TOP_ECO_FINAL)/panel_tx.def $(TOP_ECO_SLEW_SPEF) \
    $(addprefix $(TOP_FLOW)/,eco_slew.tcl eco_session.tcl eco_procs.tcl route.mk) $(HOLD_REPAIR_TCL) \
    $(PROJECT_ROOT)/flow/common/clock_slew.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SLEW2_LIMIT) $(TOP_ECO_SLEW2_MARGIN) \
	    $(TOP_ECO_REROUTE_SPLIT) $(TOP_ECO_REROUTE_BUFFER) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CLOCK_REPEATER) \
	    $(TOP_ECO_CLOCK_TYPICAL_SLEW))

$(TOP_ECO_SLEW_FINAL)/panel_tx.def: $(TOP_BUILD)/stamps/eco_slew
	rm -rf $(TOP_ECO_SLEW_RESULTS) $(TOP_ECO_SLEW_FINAL)
	mkdir -p $(TOP_ECO_SLEW_RESULTS) $(TOP_ECO_SLEW_FINAL)
	$(TOP_FLOW_MAKE) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(TOP_FLOW)/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew \
	    ECO_DB=$(TOP_ECO_RESULTS)/6_final.odb \
	    ECO_SPEF_slow=$(TOP_ECO_SLEW)/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_typ=$(TOP_ECO_SLEW)/parasitics/typ_1p20V_25C.spef \
	    ECO_SPEF_fast=$(TOP_ECO_SLEW)/parasitics/fast_1p32V_m40C.spef \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW2_LIMIT=$(TOP_ECO_SLEW2_LIMIT) \
	    ECO_SLEW2_MARGIN=$(TOP_ECO_SLEW2_MARGIN) ECO_REROUTE_SPLIT=$(TOP_ECO_REROUTE_SPLIT) \
	    ECO_REROUTE_BUFFER=$(TOP_ECO_REROUTE_BUFFER) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	    ECO_CLOCK_REPEATER=$(TOP_ECO_CLOCK_REPEATER) ECO_CLOCK_TYPICAL_SLEW=$(TOP_ECO_CLOCK_TYPICAL_SLEW)
	$(call top_router_check,$(TOP_ECO_SLEW_LOGS)/6_0_eco_slew.log,$(TOP_ECO_SLEW_REPORTS)/eco_slew_drc.rpt)
	$(call top_variant_final,eco_slew,$(TOP_ECO_SLEW_RESULTS),$(TOP_ECO_SLEW_FINAL),eco_slew)
	cp $(TOP_ECO_SLEW_RESULTS)/6_final.def $@

top-eco-slew-final: $(TOP_FINAL)/eco_slew.sha256

$(TOP_FINAL)/eco_slew.sha256: $(TOP_ECO_SLEW_FINAL)/panel_tx.def
	$(call top_eco_install,$(TOP_ECO_SLEW_FINAL),$@)

# -----------------------------------------------------------------------------
# SRAM clock lead of the final layout
# -----------------------------------------------------------------------------

# The lead report of the ECO's database, each corner, which fails where a pin
# lies outside its corner's window
.PHONY: top-lead-check
top-lead-check: $(TOP_FINAL)/eco_slew.sha256
	$(call top_lead,$(TOP_ECO_SLEW_RESULTS)/6_final.odb,extraction,eco)
	@! grep -h '^FAIL  lead' $(foreach corner,$(TOP_LEAD_CORNERS),$(TOP_BUILD)/reports/eco_lead_$(corner).txt)

# -----------------------------------------------------------------------------
# Checks of the routed top
# -----------------------------------------------------------------------------

# The global route's and the router's checks above, and no negative slack at
# either corner unless the pending list holds the top's slack
TOP_TIMING ?= $(TOP_BUILD)/reports/final_timing.txt

top-route-check: $(TOP_FINAL)/panel_tx.def
	$(call top_overflow_check,$(TOP_LOGS)/5_1_grt.log)
	$(call top_router_check,$(TOP_LOGS)/5_2_hold_test_mode_free.log,$(TOP_ORFS_REPORTS)/5_route_drc.rpt)
	$(call slack_check,$(TOP_TIMING),panel_tx)

CI_TARGETS += top-cts top-grt top-route top-final top-route-check

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The layout tool draws no picture: the viewer reads the DEF.
# $(call top_picture,DEF,PNG[,MORE SETTINGS])
define top_picture
@test -n "$(VIEW_CMD)" || (echo "top.mk: tools.mk gives no VIEW_CMD for the layout viewer" >&2; exit 1)
$(TOP_FLOW_MAKE) run OPENROAD_EXE="$(VIEW_CMD)" RUN_SCRIPT=$(TOP_FLOW)/picture.tcl \
    RUN_LOG_NAME_STEM=picture LAYOUT_DEF=$(1) LAYOUT_PICTURE=$(2) QT_QPA_PLATFORM=offscreen $(3)
test -s $(2)
endef

top-picture: $(TOP_BUILD)/placed.png $(TOP_BUILD)/routed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	$(call top_picture,$<,$@)

$(TOP_BUILD)/routed.png: $(TOP_FINAL)/panel_tx.def $(TOP_FLOW)/picture.tcl
	$(call top_picture,$<,$@)

# The README's small picture of the routed top, at 5 um a pixel. It is
# committed, so it is made on request only.
README_PICTURE_DEF ?= $(TOP_FINAL)/panel_tx.def

.PHONY: readme-picture
readme-picture: $(README_PICTURE_DEF) $(TOP_FLOW)/picture.tcl
	$(call top_picture,$(abspath $(README_PICTURE_DEF)),$(PROJECT_ROOT)/doc/images/panel_tx_routed.png,LAYOUT_RESOLUTION=5.0)
	$(call top_picture,$(abspath $(README_PICTURE_DEF)),$(PROJECT_ROOT)/doc/images/panel_tx_spares.png,LAYOUT_RESOLUTION=5.0 LAYOUT_HIGHLIGHT=spare_*)
