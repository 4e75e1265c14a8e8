# =============================================================================
# signoff.mk
# Sign-off of every level and the hand-off views
# =============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Sign-off: every level from its sources to GDS, the top's hold ECO, the
# command, the own scripts
# -----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the target fails at the
# end with the list of failed steps. The partition comes first, since the top
# reads its views and its sign-off run. The top's hold ECO times the routed
# layout on sign-off's own parasitics, so those are extracted first from the
# layout it starts from, and the full run then judges the layout after it.
# SIGNOFF_ARGS reaches each level's whole run: --record renews
# runs/signoff.csv from it.
SIGNOFF_ARGS ?=

SIGNOFF_STEPS := \
    "signoff run signoff/link_partition.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/link_partition" \
    "$(MAKE) --no-print-directory top-pre-eco" \
    "signoff run signoff/panel_tx.toml -D layout=build/top/pre_eco --only parasitics --out $(SIGNOFF_OUT)/panel_tx.pre_eco" \
    "$(MAKE) --no-print-directory top-eco-parasitics TOP_ECO_PARASITICS=$(SIGNOFF_OUT)/panel_tx.pre_eco/parasitics" \
    "$(MAKE) --no-print-directory top-eco-final" \
    "signoff run signoff/panel_tx.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/panel_tx" \
    "$(MAKE) --no-print-directory own-checks" \
    "$(MAKE) --no-print-directory top-lead-check" \
    "$(MAKE) --no-print-directory scan-sim SCAN_PARTITION_NETLIST=$(BUILD)/partition/final/link_partition.v SCAN_TOP_NETLIST=$(BUILD)/top/final/panel_tx.v" \
    "$(MAKE) --no-print-directory check-floorplan CHECK_PARTITION_DEF=$(BUILD)/partition/final/link_partition.def CHECK_TOP_DEF=$(BUILD)/top/final/panel_tx.def"

.PHONY: signoff
signoff: partition-final partition-views top-final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    eval "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo -e "sign-off steps that failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, from the final
# layouts and the sign-off runs' extraction
.PHONY: handoff
handoff: partition-final partition-views top-final
	@test -d $(SIGNOFF_OUT)/link_partition/parasitics || (echo "handoff: run make signoff first, for the SPEF" >&2; exit 1)
	@test -d $(SIGNOFF_OUT)/panel_tx/parasitics || (echo "handoff: run make signoff first, for the SPEF" >&2; exit 1)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/link_partition $(HANDOFF)/panel_tx
	cp $(BUILD)/partition/final/link_partition.gds $(BUILD)/partition/final/link_partition.lef \
	   $(BUILD)/partition/final/link_partition_slow.lib $(BUILD)/partition/final/link_partition_typ.lib \
	   $(BUILD)/partition/final/link_partition_fast.lib $(BUILD)/partition/final/link_partition.v \
	   constraints/link_partition.sdc $(HANDOFF)/link_partition/
	cp $(SIGNOFF_OUT)/link_partition/parasitics/*.spef $(HANDOFF)/link_partition/
	cp $(BUILD)/top/final/panel_tx.gds $(BUILD)/top/final/panel_tx.v constraints/panel_tx.sdc $(HANDOFF)/panel_tx/
	cp $(SIGNOFF_OUT)/panel_tx/parasitics/*.spef $(HANDOFF)/panel_tx/
	@ls -l $(HANDOFF)/*
