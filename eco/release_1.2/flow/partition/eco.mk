# =============================================================================
# eco.mk
# Metal-only LOCK_LOST ECO on the routed partition
# =============================================================================

# Release 1.1's routed partition is the start. The edit wires spare cells
# only; the router then routes the changed nets with every other net held,
# and their wiring is spliced into the edited layout. The flow's final
# report and GDS merge run on the result as a variant of their own.
PARTITION_ECO         := $(BUILD)/partition_eco
PARTITION_ECO_ORFS    := $(PARTITION)/orfs/results/ihp-sg13g2/link_partition/eco
PARTITION_ECO_LOGS    := $(PARTITION)/orfs/logs/ihp-sg13g2/link_partition/eco
PARTITION_ECO_REPORTS := $(PARTITION_ECO)/reports
PARTITION_ECO_FINAL   := $(PARTITION_ECO)/final
PARTITION_ECO_NET     := $(PARTITION_ECO)/synth/link_partition.v

.PHONY: partition-eco-synth partition-eco partition-eco-views partition-eco-route-check \
    partition-eco-equivalence
partition-eco-synth: $(PARTITION_ECO_NET)
partition-eco: $(PARTITION_ECO_FINAL)/link_partition.def
partition-eco-views: $(PARTITION_ECO_FINAL)/link_partition.lef \
    $(addprefix $(PARTITION_ECO_FINAL)/link_partition_,$(addsuffix .lib,$(PARTITION_CORNERS)))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, the netlist that the ECO must equal
# -----------------------------------------------------------------------------

$(PARTITION_ECO)/stamps/synth: $(ECO_BUILD)/rtl.done $(PARTITION_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(ECO_PARTITION_RTL) $(filter-out FORCE %rtl.done,$^),$(TOOL_THREADS))

$(PARTITION_ECO_NET): $(PARTITION_ECO)/stamps/synth
	@mkdir -p $(dir $@) $(PARTITION_ECO)/logs
	SYNTH_TOP=link_partition \
	SYNTH_RTL="$(ECO_PARTITION_RTL)" \
	SYNTH_SDC=$(PROJECT_ROOT)/$(PARTITION_SDC) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(PARTITION_ECO)/synth/reports \
	$(SYNTH_CMD) 2>&1 | tee $(PARTITION_ECO)/logs/synth.log

# -----------------------------------------------------------------------------
# Edit, route, splice
# -----------------------------------------------------------------------------

PARTITION_ECO_SCRIPTS := flow/partition/eco_edit.tcl flow/partition/eco_route.tcl \
    flow/partition/eco_splice.py flow/partition/eco_final.tcl \
    flow/common/fastroute.tcl flow/common/grt_layers.tcl

$(PARTITION_ECO)/stamps/edit: $(PARTITION_FINAL)/link_partition.def $(PARTITION_ECO_SCRIPTS) \
    $(PARTITION_CONFIG) FORCE
	$(call content_stamp,$(PARTITION_ORFS)/6_final.odb $(filter-out FORCE,$^),)

# The edit names nets and cells of release 1.1's routed partition, as run 15
# signed it off, so it starts only from that layout
PARTITION_ECO_BASE_SHA256 := 1fbebdbc4ac6fe02907acc3f799a2bfd77ee5b274097a46ec3d329ad09dc59df

# The edit and its lists: changed nets (pins moved), then the nets that the
# routing releases from spare pins, which together are every rerouted net
$(PARTITION_ECO)/spliced.def: $(PARTITION_ECO)/stamps/edit
	echo "$(PARTITION_ECO_BASE_SHA256)  $(PARTITION_FINAL)/link_partition.def" | sha256sum --check --quiet \
	    || { echo "FAIL  $(PARTITION_FINAL)/link_partition.def is not release 1.1's routed partition"; exit 1; }
	rm -rf $(PARTITION_ECO_ORFS) $(PARTITION_ECO_LOGS) $(PARTITION_ECO_REPORTS) $(PARTITION_ECO)/*.def
	mkdir -p $(PARTITION_ECO_ORFS) $(PARTITION_ECO_LOGS) $(PARTITION_ECO_REPORTS)
	ECO_DB=$(PARTITION_ORFS)/6_final.odb ECO_EDIT_DB=$(PARTITION_ECO)/edit.odb \
	ECO_EDIT_DEF=$(PARTITION_ECO)/edit.def ECO_CHANGED_NETS=$(PARTITION_ECO)/changed_nets.txt \
	ECO_EDIT_REPORT=$(PARTITION_ECO_REPORTS)/edit.txt \
	    $(call partition_run,flow/partition/eco_edit.tcl,eco_edit) \
	    2>&1 | tee $(PARTITION_ECO_LOGS)/6_0_eco_edit.log
	ECO_EDIT_DEF=$(PARTITION_ECO)/edit.def ECO_CHANGED_NETS=$(PARTITION_ECO)/changed_nets.txt \
	ECO_ROUTE_DEF=$(PARTITION_ECO)/routed.def ECO_ROUTED_NETS=$(PARTITION_ECO)/routed_nets.txt \
	ECO_ROUTE_REPORTS=$(PARTITION_ECO_REPORTS) \
	    $(call partition_run,flow/partition/eco_route.tcl,eco_route) \
	    2>&1 | tee $(PARTITION_ECO_LOGS)/6_0_eco_route.log
	python3 flow/partition/eco_splice.py $(PARTITION_ECO)/edit.def $(PARTITION_ECO)/routed.def \
	    $(PARTITION_ECO)/routed_nets.txt $@

# The spliced layout as the variant's fill stage, whose final report and GDS
# merge the flow then runs
$(PARTITION_ECO_FINAL)/link_partition.def: $(PARTITION_ECO)/spliced.def
	rm -rf $(PARTITION_ECO_FINAL) $(PARTITION_ECO_ORFS)/6_*
	mkdir -p $(PARTITION_ECO_FINAL)
	ECO_SPLICED_DEF=$< ECO_ROUTE_REPORTS=$(PARTITION_ECO_REPORTS) \
	ECO_FINAL_DB=$(PARTITION_ECO_ORFS)/6_1_fill.odb \
	    $(call partition_run,flow/partition/eco_final.tcl,eco_final) \
	    2>&1 | tee $(PARTITION_ECO_LOGS)/6_0_eco_final.log
	cp $(PARTITION_ORFS)/6_final.sdc $(PARTITION_ECO_ORFS)/5_route.sdc
	cp $(PARTITION_ORFS)/6_final.sdc $(PARTITION_ECO_ORFS)/6_1_fill.sdc
	$(ORFS_PARTITION) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds 2>&1 | tee $(PARTITION_ECO_LOGS)/final.log
	cp $(PARTITION_ECO_ORFS)/6_final.gds $(PARTITION_ECO_FINAL)/link_partition.gds
	cp $(PARTITION_ECO_ORFS)/6_final.v $(PARTITION_ECO_FINAL)/link_partition.v
	@mkdir -p $(PARTITION)/reports
	REPORT_DB=$(PARTITION_ECO_ORFS)/6_final.odb REPORT_PARASITICS=extraction \
	    $(call partition_run,flow/common/report_timing.tcl,eco_timing) > $(PARTITION)/reports/eco_timing.txt
	cp $(PARTITION_ECO_ORFS)/6_final.def $@

# -----------------------------------------------------------------------------
# Checks of the ECO's layout
# -----------------------------------------------------------------------------

# No wiring fault or router marker on the whole layout, no antenna
# violation, no cell added, removed or moved, and no negative slack
PARTITION_ECO_FINAL_LOG := $(PARTITION_ECO_LOGS)/6_0_eco_final.log

partition-eco-route-check: $(PARTITION_ECO_FINAL)/link_partition.def
	@line=$$(grep -E '^ECO final: wiring faults [0-9]+, router markers [0-9]+$$' $(PARTITION_ECO_FINAL_LOG) || true); \
	    echo "$${line:-ECO final: no check line in $(PARTITION_ECO_FINAL_LOG)}"; \
	    test -n "$$line" && echo "$$line" | grep -q 'wiring faults 0, router markers 0$$'
	@antenna=$$(grep -cE '^\[INFO ANT-000[12]\] Found 0 (net|pin) violations' $(PARTITION_ECO_FINAL_LOG) || true); \
	    echo "antenna lines with no violation: $$antenna of 2"; test "$$antenna" -eq 2
	@grep -v '^#' $(PARTITION_ECO_NETS) | diff - $(PARTITION_ECO)/routed_nets.txt > /dev/null \
	    || { echo "FAIL  the rerouted nets differ from $(PARTITION_ECO_NETS): make partition-eco-nets"; exit 1; }
	@bound=$$(awk '/figure = "nets_rerouted"/ {found = 1} found && /^max/ {print $$3; exit}' $(PARTITION_ECO_TARGETS)); \
	    listed=$$(grep -vc '^#' $(PARTITION_ECO_NETS)); \
	    echo "rerouted nets: $$listed listed, bound $${bound:-unread}"; \
	    test -n "$$bound" && test "$$listed" -eq "$$bound"
	$(call slack_check,$(PARTITION)/reports/eco_timing.txt,link_partition_eco)

# The ECO's list of rerouted nets, committed so that its bound is reviewed
# with it; written on request from the stage's own lists
PARTITION_ECO_NETS    := flow/partition/eco_nets.txt
PARTITION_ECO_TARGETS := signoff/link_partition_eco.targets.toml

.PHONY: partition-eco-nets
partition-eco-nets: $(PARTITION_ECO_FINAL)/link_partition.def
	{ printf '%s\n' \
	    '# Generated by make partition-eco-nets (flow/partition/eco.mk) from the ECO' \
	    '# stage, sorted: the nets whose pins the edit moved and those that the' \
	    '# routing released from spare pins. Each is routed again, and no other net.'; \
	  cat $(PARTITION_ECO)/routed_nets.txt; } > $(PARTITION_ECO_NETS)

# -----------------------------------------------------------------------------
# Views of the ECO's layout
# -----------------------------------------------------------------------------

$(PARTITION_ECO_FINAL)/link_partition.lef: $(PARTITION_ECO_FINAL)/link_partition.def flow/common/abstract.tcl
	ABSTRACT_DB=$(PARTITION_ECO_ORFS)/6_final.odb ABSTRACT_VIEW=lef ABSTRACT_OUT=$@ \
	    $(call partition_run,flow/common/abstract.tcl,eco_lef)

# Each corner's view in a session of its own
$(PARTITION_ECO_FINAL)/link_partition_%.lib: $(PARTITION_ECO_FINAL)/link_partition.def \
    $(PARTITION)/abstract/view.sdc flow/common/abstract.tcl
	ABSTRACT_DB=$(PARTITION_ECO_ORFS)/6_final.odb ABSTRACT_VIEW=$* ABSTRACT_OUT=$@ \
	ABSTRACT_SDC=$(PARTITION)/abstract/view.sdc ABSTRACT_PARASITICS=extraction \
	    $(call partition_run,flow/common/abstract.tcl,eco_$*)

# -----------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# -----------------------------------------------------------------------------

partition-eco-equivalence: $(PARTITION_ECO_FINAL)/link_partition.def $(PARTITION_ECO_NET)
	EQUIV_TOP=link_partition \
	EQUIV_RTL="$(ECO_PARTITION_RTL)" \
	EQUIV_NETLIST=$(PARTITION_ECO_FINAL)/link_partition.v \
	EQUIV_HINTS=$(PARTITION_ECO)/synth/stages \
	EQUIV_DIR=$(PARTITION_ECO)/equivalence \
	EQUIV_CLOCKS=clk \
	EQUIV_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(EQUIV_CMD) 2>&1 | tee $(PARTITION_ECO)/logs/equivalence.log

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The routed partition after the ECO with the spares it used highlighted, at
# 1 um a pixel. It is committed, so it is made on request only.
.PHONY: partition-eco-picture
partition-eco-picture: $(PARTITION_ECO_FINAL)/link_partition.def flow/top/picture.tcl
	@test -n "$(VIEW_CMD)" || (echo "eco.mk: tools.mk gives no VIEW_CMD for the layout viewer" >&2; exit 1)
	$(ORFS_PARTITION) run OPENROAD_EXE="$(VIEW_CMD)" RUN_SCRIPT=$(PROJECT_ROOT)/flow/top/picture.tcl \
	    RUN_LOG_NAME_STEM=eco_picture LAYOUT_DEF=$< QT_QPA_PLATFORM=offscreen LAYOUT_RESOLUTION=1.0 LAYOUT_CELLS_ONLY=1 \
	    LAYOUT_PICTURE=$(PROJECT_ROOT)/doc/images/link_partition_eco_spares.png \
	    LAYOUT_HIGHLIGHT="$$(sed -n '/^used spare cells:/,$$p' $(PARTITION_ECO_REPORTS)/edit.txt | tail -n +2)"
	test -s doc/images/link_partition_eco_spares.png
