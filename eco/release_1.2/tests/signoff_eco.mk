# =============================================================================
# signoff_eco.mk
# Sign-off and hand-off of release 1.2
# =============================================================================

# Release 1.2 is release 1.1 with the partition's LOCK_LOST ECO. Release 1.1
# is built first, its top up to the hold ECO's layout; the partition's ECO
# then starts from release 1.1's routed partition. The top's own layout
# stays as release 1.1 left it, and its GDS is merged again with the ECO's
# partition.
TOP_R12         := $(BUILD)/top_1_2
TOP_R12_FINAL   := $(TOP_R12)/final
TOP_R12_RESULTS := $(TOP_BUILD)/results/ihp-sg13g2/panel_tx/release_1_2
HANDOFF_R12     := $(BUILD)/handoff_1_2
OWN_BUILD_R12   := $(BUILD)/own_checks_1_2

# -----------------------------------------------------------------------------
# Top of release 1.2
# -----------------------------------------------------------------------------

.PHONY: top-1.2
top-1.2: $(TOP_R12_FINAL)/panel_tx.gds $(TOP_R12)/start/panel_tx.def

$(TOP_R12)/stamps/final: $(TOP_FINAL)/eco.sha256 $(PARTITION_ECO_FINAL)/link_partition.gds \
    $(PARTITION_ECO_FINAL)/link_partition.lef FORCE
	$(call content_stamp,$(TOP_FINAL)/panel_tx.def $(filter-out FORCE,$^),)

# The DEF and netlist are release 1.1's files, unchanged; the flow merges
# the GDS from that DEF with the SRAM's and the ECO partition's GDS
$(TOP_R12_FINAL)/panel_tx.gds: $(TOP_R12)/stamps/final
	rm -rf $(TOP_R12_RESULTS) $(TOP_R12_FINAL)
	mkdir -p $(TOP_R12_RESULTS) $(TOP_R12_FINAL) $(TOP_BUILD)/logs/ihp-sg13g2/panel_tx/release_1_2
	cp $(TOP_FINAL)/panel_tx.def $(TOP_R12_FINAL)/panel_tx.def
	cp $(TOP_FINAL)/panel_tx.v $(TOP_R12_FINAL)/panel_tx.v
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.odb $(TOP_R12_RESULTS)/
	cmp $(TOP_R12_RESULTS)/6_final.def $(TOP_FINAL)/panel_tx.def
	$(TOP_FLOW_MAKE) FLOW_VARIANT=release_1_2 PARTITION_LEF=$(PARTITION_ECO_FINAL)/link_partition.lef \
	    PARTITION_GDS=$(PARTITION_ECO_FINAL)/link_partition.gds do-gds 2>&1 | tee $(TOP_R12)/gds.log
	cp $(TOP_R12_RESULTS)/6_final.gds $@

# Sign-off refuses a start that is byte-equal to the final layout, so the
# start is release 1.1's routed database written out again
$(TOP_R12)/start/panel_tx.def: $(TOP_R12)/stamps/final
	@mkdir -p $(dir $@)
	STAGE_DB=$(TOP_ECO_RESULTS)/6_final.odb STAGE_DEF=$@ $(PNR_CMD) $(PROJECT_ROOT)/flow/common/write_def.tcl
	! cmp -s $@ $(TOP_FINAL)/panel_tx.def

# -----------------------------------------------------------------------------
# Hand-off views of release 1.2
# -----------------------------------------------------------------------------

# The hand-off rules of release 1.1, on release 1.2's layouts and runs
R12_HANDOFF = HANDOFF=$(HANDOFF_R12) \
    HANDOFF_PARTITION_DEF=$(PARTITION_ECO_FINAL)/link_partition.def \
    HANDOFF_PARTITION_GDS=$(PARTITION_ECO_FINAL)/link_partition.gds \
    HANDOFF_PARTITION_ABSTRACT=$(PARTITION_ECO_FINAL)/link_partition.lef \
    HANDOFF_TOP_DEF=$(TOP_R12_FINAL)/panel_tx.def HANDOFF_TOP_GDS=$(TOP_R12_FINAL)/panel_tx.gds \
    HANDOFF_PARTITION_CONFIG=signoff/link_partition_eco.toml \
    HANDOFF_PARTITION_RUN=link_partition_eco HANDOFF_TOP_RUN=panel_tx_eco \
    OWN_PARTITION_LEF=$(PARTITION_ECO_FINAL)/link_partition.lef

.PHONY: partition-eco-handoff-views handoff
partition-eco-handoff-views: partition-eco-views
	$(MAKE) --no-print-directory partition-handoff-views $(R12_HANDOFF)

handoff: partition-eco-views top-1.2
	$(MAKE) --no-print-directory handoff-release $(R12_HANDOFF)

# -----------------------------------------------------------------------------
# Sign-off of release 1.2
# -----------------------------------------------------------------------------

# The own checks on release 1.2's layouts and on sign-off's netlists,
# extraction and power of its two runs
R12_OWN = OWN_BUILD=$(OWN_BUILD_R12) \
    OWN_PARTITION_DEF=$(PARTITION_ECO_FINAL)/link_partition.def \
    OWN_PARTITION_LEF=$(PARTITION_ECO_FINAL)/link_partition.lef \
    OWN_PARTITION_NETLIST=$(SIGNOFF_OUT)/link_partition_eco/layout/final.v \
    OWN_PARTITION_SPEF=$(SIGNOFF_OUT)/link_partition_eco/parasitics \
    OWN_PARTITION_POWER=$(SIGNOFF_OUT)/link_partition_eco/power/instances.tsv \
    OWN_TOP_DEF=$(TOP_R12_FINAL)/panel_tx.def OWN_TOP_GDS=$(TOP_R12_FINAL)/panel_tx.gds \
    OWN_TOP_NETLIST=$(SIGNOFF_OUT)/panel_tx_eco/layout/final.v \
    OWN_TOP_SPEF=$(SIGNOFF_OUT)/panel_tx_eco/parasitics \
    OWN_TOP_POWER=$(SIGNOFF_OUT)/panel_tx_eco/power/instances.tsv

# Release 1.1's top is built to its hold ECO's layout as in its own
# sign-off, which reads release 1.1's partition models; its whole runs are
# left to make signoff-1.1.
SIGNOFF_R12_STEPS := \
    "$(MAKE) --no-print-directory top-pre-eco" \
    "signoff run signoff/panel_tx.toml -D layout=build/top/pre_eco --only parasitics --out $(SIGNOFF_OUT)/panel_tx.pre_eco" \
    "$(MAKE) --no-print-directory top-eco-parasitics TOP_ECO_PARASITICS=$(SIGNOFF_OUT)/panel_tx.pre_eco/parasitics" \
    "$(MAKE) --no-print-directory top-eco-final" \
    "$(MAKE) --no-print-directory partition-eco partition-eco-views partition-eco-synth" \
    "$(MAKE) --no-print-directory partition-eco-route-check" \
    "$(MAKE) --no-print-directory partition-eco-equivalence" \
    "$(MAKE) --no-print-directory partition-eco-handoff-views" \
    "signoff run signoff/link_partition_eco.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/link_partition_eco" \
    "$(MAKE) --no-print-directory top-1.2" \
    "signoff run signoff/panel_tx_eco.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/panel_tx_eco" \
    "$(MAKE) --no-print-directory own-checks $(R12_OWN)" \
    "$(MAKE) --no-print-directory top-lead-check" \
    "$(MAKE) --no-print-directory scan-sim SCAN_PARTITION_NETLIST=$(PARTITION_ECO_FINAL)/link_partition.v SCAN_TOP_NETLIST=$(TOP_R12_FINAL)/panel_tx.v" \
    "$(MAKE) --no-print-directory bist-sim BIST_PARTITION_NETLIST=$(PARTITION_ECO_FINAL)/link_partition.v BIST_TOP_NETLIST=$(TOP_R12_FINAL)/panel_tx.v" \
    "$(MAKE) --no-print-directory check-floorplan CHECK_PARTITION_DEF=$(PARTITION_ECO_FINAL)/link_partition.def CHECK_TOP_DEF=$(TOP_R12_FINAL)/panel_tx.def" \
    "$(MAKE) --no-print-directory four-state-eco" \
    "$(MAKE) --no-print-directory eco-port-netlist-sim ECO_PORT_NETLIST=$(PARTITION_ECO_FINAL)/link_partition.v"

.PHONY: signoff
signoff: partition-final partition-abstract partition-views partition-handoff-views top-final eco-sources
	$(call signoff_steps,SIGNOFF_R12_STEPS)

# -----------------------------------------------------------------------------
# Continuous integration of release 1.2
# -----------------------------------------------------------------------------

# Lock, design description and bench of both ECO configurations, on the
# patched sources
ECO_FUNCTION_CHECKS ?= lock,design,bench

.PHONY: function-eco
function-eco: eco-sources
	signoff run signoff/link_partition_eco.toml --only $(ECO_FUNCTION_CHECKS) \
	    --out $(SIGNOFF_OUT)/link_partition_eco.function
	signoff run signoff/panel_tx_eco.toml --only $(ECO_FUNCTION_CHECKS) \
	    --out $(SIGNOFF_OUT)/panel_tx_eco.function

CI_TARGETS += function-eco four-state-eco eco-port-sim partition-eco-route-check partition-eco-equivalence \
    eco-port-netlist-sim
