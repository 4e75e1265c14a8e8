# =============================================================================
# top.mk
# Synthesis, floorplan and placement of the top
# =============================================================================

TOP_FLOW    = $(PROJECT_ROOT)/flow/top
TOP_BUILD   = $(PROJECT_ROOT)/build/top
TOP_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/panel_tx/base
TOP_NETLIST = $(call synth_netlist,top,panel_tx)
TOP_SDC     = $(PROJECT_ROOT)/constraints/panel_tx.sdc
TOP_HOOKS   = $(filter-out %/report_place.tcl %/picture.tcl,$(wildcard $(TOP_FLOW)/*.tcl)) \
              $(TOP_FLOW)/config.mk \
              $(addprefix $(PROJECT_ROOT)/flow/common/,tracks.tcl scan_cells.tcl scan_swap.tcl scan_stitch.tcl)

# The partition is a black box in synthesis and a macro in the layout
TOP_RTL            = $(PROJECT_ROOT)/rtl/panel_tx_pkg.sv \
                     $(filter-out %/panel_tx_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_SRAM_SLOW_LIB  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_PARTITION_LEF ?= $(PROJECT_ROOT)/build/partition/link_partition.lef

# The flow's own make, one step at a time; its dates are not used
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(TOP_FLOW)/config.mk PARTITION_LEF=$(TOP_PARTITION_LEF)

.PHONY: top-synth top-floorplan top-place top-picture

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

top-synth: $(TOP_NETLIST)

# Inputs are judged by content, as for the partition
$(TOP_BUILD)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl \
    $(PROJECT_ROOT)/tools/tools.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOOL_THREADS))

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=panel_tx \
	SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) \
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

$(TOP_BUILD)/stamps/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(TOP_PARTITION_LEF) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

# The flow starts from the netlist as given: its own synthesis is never run.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[1-6]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW_MAKE) do-1_synth do-floorplan

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

top-place: $(TOP_BUILD)/place_report.txt $(TOP_BUILD)/placed.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(TOP_FLOW_MAKE) do-place

# Slow corner alone, so that the report's worst and total slack are its own
$(TOP_BUILD)/place_report.txt: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report_place.tcl
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	    CORNERS=slow > $@.part
	grep -q "^End of placement report" $@.part
	mv $@.part $@

# The placement as DEF, for the viewer and the checks
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_CMD) $(PROJECT_ROOT)/flow/common/write_def.tcl

CI_TARGETS += top-place

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The layout tool draws no picture: the viewer reads the placement as DEF.
top-picture: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	@test -n "$(VIEW_CMD)" || (echo "top.mk: tools.mk gives no VIEW_CMD for the layout viewer" >&2; exit 1)
	$(TOP_FLOW_MAKE) run OPENROAD_EXE="$(VIEW_CMD)" RUN_SCRIPT=$(TOP_FLOW)/picture.tcl \
	    RUN_LOG_NAME_STEM=picture LAYOUT_DEF=$< LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen
	test -s $@
