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
    "signoff run signoff/panel_tx.toml -D layout=build/top/eco/final --only parasitics --out $(SIGNOFF_OUT)/panel_tx.eco" \
    "$(MAKE) --no-print-directory top-eco-slew-parasitics TOP_ECO_SLEW_PARASITICS=$(SIGNOFF_OUT)/panel_tx.eco/parasitics" \
    "$(MAKE) --no-print-directory top-eco-slew-final" \
    "signoff run signoff/panel_tx.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/panel_tx" \
    "$(MAKE) --no-print-directory own-checks" \
    "$(MAKE) --no-print-directory top-lead-check" \
    "$(MAKE) --no-print-directory scan-sim SCAN_PARTITION_NETLIST=$(BUILD)/partition/final/link_partition.v SCAN_TOP_NETLIST=$(BUILD)/top/final/panel_tx.v" \
    "$(MAKE) --no-print-directory scan-capture" \
    "$(MAKE) --no-print-directory bist-sim BIST_PARTITION_NETLIST=$(BUILD)/partition/final/link_partition.v BIST_TOP_NETLIST=$(BUILD)/top/final/panel_tx.v" \
    "$(MAKE) --no-print-directory check-floorplan CHECK_PARTITION_DEF=$(BUILD)/partition/final/link_partition.def CHECK_TOP_DEF=$(BUILD)/top/final/panel_tx.def" \
    "$(MAKE) --no-print-directory partition-equivalence" \
    "$(MAKE) --no-print-directory top-equivalence" \
    "$(MAKE) --no-print-directory four-state" \
    "$(MAKE) --no-print-directory port-netlist-sim" \
    "$(MAKE) --no-print-directory lock-lost-mutants"

# Runs every step of the list that a variable holds, and fails at the end
# if any failed: $(call signoff_steps,VARIABLE)
define signoff_steps
@failed=""; \
for step in $($(1)); do \
    echo "==== $$step"; \
    eval "$$step" || failed="$$failed\n  $$step"; \
done; \
if [ -n "$$failed" ]; then echo -e "sign-off steps that failed:$$failed"; exit 1; fi; \
echo "every sign-off step passed"
endef

.PHONY: signoff
signoff: partition-final partition-abstract partition-views partition-handoff-views top-final
	$(call signoff_steps,SIGNOFF_STEPS)

# -----------------------------------------------------------------------------
# Faults of the own checks
# -----------------------------------------------------------------------------

# Sign-off's faults check alone, on whatever layouts the build holds, so that
# CI plants every registered fault of the own checks that is not marked for
# the release run
.PHONY: signoff-faults
signoff-faults: partition-final partition-abstract top-final
	signoff run signoff/link_partition.toml --only faults -j 2 --out $(SIGNOFF_OUT)/faults_partition
	signoff run signoff/panel_tx.toml --only faults -j 2 --out $(SIGNOFF_OUT)/faults_top

CI_TARGETS += spare-cells signoff-faults

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF           ?= $(BUILD)/handoff
HANDOFF_PARTITION := $(HANDOFF)/link_partition
HANDOFF_TOP       := $(HANDOFF)/panel_tx
HANDOFF_WORK      := $(HANDOFF)/work

HANDOFF_CORNERS         := slow typ fast
HANDOFF_PARTITION_MODES := func capture shift
HANDOFF_TOP_MODES       := func bist capture shift

# Sign-off's name of each corner's extraction, and the Liberty of the cells
# and the SRAM in the revision that sign-off reads
HANDOFF_EXTRACTION_slow := $(OWN_SLOW)
HANDOFF_EXTRACTION_typ  := $(OWN_TYP)
HANDOFF_EXTRACTION_fast := $(OWN_FAST)
HANDOFF_LIBS_slow        = $(OWN_LIBS_SLOW)
HANDOFF_LIBS_typ         = $(OWN_LIBS_TYP)
HANDOFF_LIBS_fast        = $(OWN_LIBS_FAST)

# Each level's signed-off layout, read as DEF with the LEFs of the own checks,
# its GDS and abstract, and the sign-off runs that judged it
HANDOFF_PARTITION_DEF    ?= $(PARTITION_FINAL)/link_partition.def
HANDOFF_PARTITION_GDS    ?= $(PARTITION_FINAL)/link_partition.gds
HANDOFF_PARTITION_ABSTRACT ?= $(PARTITION_FINAL)/link_partition.lef
HANDOFF_TOP_DEF          ?= $(TOP_FINAL)/panel_tx.def
HANDOFF_TOP_GDS          ?= $(TOP_FINAL)/panel_tx.gds
HANDOFF_PARTITION_CONFIG ?= signoff/link_partition.toml
HANDOFF_PARTITION_RUN    ?= link_partition
HANDOFF_TOP_RUN          ?= panel_tx
HANDOFF_PARTITION_LAYOUT = HANDOFF_DEF=$(HANDOFF_PARTITION_DEF) HANDOFF_LEFS="$(OWN_PARTITION_LEFS)"
HANDOFF_TOP_LAYOUT       = HANDOFF_DEF=$(HANDOFF_TOP_DEF) HANDOFF_LEFS="$(OWN_TOP_LEFS)"

# Sessions of the layout tool run three at a time, on two threads each
HANDOFF_JOBS    := 3
HANDOFF_THREADS := 2
HANDOFF_SCRIPT  := $(PROJECT_ROOT)/flow/common/handoff_views.tcl

# One timed session of the views script with its own log. The view is
# written aside and moved into place only once the session has passed.
# $(call handoff_session,NAME,SETTINGS)
define handoff_session
@mkdir -p $(HANDOFF_WORK) $(dir $@)
@start=$$(date +%s.%N); \
    env $(2) HANDOFF_OUT=$@.part \
        $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPT) \
        > $(HANDOFF_WORK)/$(1).log 2>&1 \
        || { tail -n 20 $(HANDOFF_WORK)/$(1).log; rm -f $@.part; echo "FAIL  $(1): see $(HANDOFF_WORK)/$(1).log"; exit 1; }; \
    test -s $@.part || { echo "FAIL  $(1): nothing written"; exit 1; }; \
    mv $@.part $@; \
    awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%-28s %6.1f s\n", "$(1)", end - start}'
endef

# -----------------------------------------------------------------------------
# Partition: abstract and timing views for the top
# -----------------------------------------------------------------------------

# The abstract that the top's flow reads, and timing models of the routed
# partition on sign-off's own extraction, each behind a header that marks it
# as generated. The flow's views are timed on the layout tool's extraction,
# which read a hold path into partition 2 0.046 ns better at the slow corner
# than flat timing does; on sign-off's extraction the models come within
# 5 ps of flat timing. The top's sign-off reads these models, and the copies
# committed under views/link_partition are held to them by sign-off's
# rebuilt check: copy them there when the partition changes.
HANDOFF_PARTITION_VIEWS := $(HANDOFF_PARTITION)/link_partition.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/link_partition_$(corner).lib)

.PHONY: partition-handoff-views
partition-handoff-views: $(HANDOFF_PARTITION_VIEWS)

$(HANDOFF_PARTITION)/link_partition.lef: $(HANDOFF_PARTITION_ABSTRACT)
	@mkdir -p $(dir $@)
	{ printf '%s\n' \
	    '# Generated by make partition-handoff-views (tests/signoff.mk) from the abstract' \
	    '# that flow/common/abstract.tcl writes of the routed partition. Do not edit it:' \
	    '# make the target again.'; \
	  sed '1{/generated-by/d}' $<; } > $@.part
	mv $@.part $@

# Sign-off's extraction of the routed partition, in a run of its own, since
# the partition's whole run checks these models
HANDOFF_PARTITION_EXTRACTION := $(SIGNOFF_OUT)/$(HANDOFF_PARTITION_RUN).views

# A run empties its folder, so the stamp lies beside it
$(HANDOFF)/stamps/extraction: $(HANDOFF_PARTITION_DEF) $(HANDOFF_PARTITION_CONFIG) \
    signoff/link_partition.limits.toml FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(HANDOFF_PARTITION_EXTRACTION)/parasitics.done: $(HANDOFF)/stamps/extraction
	rm -f $@
	signoff run $(HANDOFF_PARTITION_CONFIG) --only parasitics --out $(HANDOFF_PARTITION_EXTRACTION)
	$(foreach corner,$(HANDOFF_CORNERS),test -s $(HANDOFF_PARTITION_EXTRACTION)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef &&) touch $@

# One corner to a session, in the mode that leaves scan_en free, so that one
# model serves every mode: test_mode has no load in the partition.
$(HANDOFF_PARTITION)/link_partition_%.lib: $(HANDOFF_PARTITION_EXTRACTION)/parasitics.done \
    $(PARTITION)/abstract/view.sdc $(HANDOFF_PARTITION_DEF) $(HANDOFF_SCRIPT)
	$(call handoff_session,link_partition_$*_model,HANDOFF_VIEW=model HANDOFF_MODE=flow \
	    $(HANDOFF_PARTITION_LAYOUT) HANDOFF_SDC=$(PARTITION)/abstract/view.sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_SPEF=$(HANDOFF_PARTITION_EXTRACTION)/parasitics/$(HANDOFF_EXTRACTION_$*).spef \
	    HANDOFF_CELL=link_partition HANDOFF_LIBRARY=$*)
	{ printf '%s\n' \
	    '/* Generated by make partition-handoff-views (tests/signoff.mk) with' \
	    '   flow/common/handoff_views.tcl: the timing model of the routed partition on' \
	    '   sign-off'"'"'s extraction. Do not edit it: make the target again. */'; \
	  sed '1{/generated-by/d}' $@; } > $@.head
	mv $@.head $@

# -----------------------------------------------------------------------------
# Both levels: GDS, netlist, parasitics, constraints
# -----------------------------------------------------------------------------

# GDS as the flow merged it, with every cell, SRAM and partition
$(HANDOFF_PARTITION)/link_partition.gds: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/panel_tx.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# Netlists with supply pins, filler and tap cells included
$(HANDOFF_PARTITION)/link_partition.v: $(HANDOFF_PARTITION_DEF) $(HANDOFF_SCRIPT)
	$(call handoff_session,link_partition_netlist,HANDOFF_VIEW=netlist $(HANDOFF_PARTITION_LAYOUT))

$(HANDOFF_TOP)/panel_tx.v: $(HANDOFF_TOP_DEF) $(HANDOFF_SCRIPT)
	$(call handoff_session,panel_tx_netlist,HANDOFF_VIEW=netlist $(HANDOFF_TOP_LAYOUT))

# Sign-off's extraction, renamed by corner: $(call handoff_spef,LEVEL,CORNER)
define handoff_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(SIGNOFF_OUT)/$(3)/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_spef,link_partition,$(corner),$(HANDOFF_PARTITION_RUN)))\
    $(eval $(call handoff_spef,panel_tx,$(corner),$(HANDOFF_TOP_RUN))))

# Each mode's constraints as sign-off reads them, on the built tree with
# the slow corner's extraction. Port budgets then name the register nearest
# the mean clock arrival at that corner, where sign-off picks one at each.
$(HANDOFF_PARTITION)/link_partition_%.sdc: $(PARTITION_SDC) $(HANDOFF_PARTITION_DEF) \
    $(HANDOFF_PARTITION)/link_partition_slow.spef $(HANDOFF_SCRIPT)
	$(call handoff_session,link_partition_$*_sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	    $(HANDOFF_PARTITION_LAYOUT) HANDOFF_SDC=$(PROJECT_ROOT)/$(PARTITION_SDC) \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(HANDOFF_PARTITION)/link_partition_slow.spef)

$(HANDOFF_TOP)/panel_tx_%.sdc: $(TOP_SDC) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP)/panel_tx_slow.spef \
    $(HANDOFF_PARTITION)/link_partition_slow.lib $(HANDOFF_SCRIPT)
	$(call handoff_session,panel_tx_$*_sdc,HANDOFF_VIEW=sdc HANDOFF_MODE=$* \
	    $(HANDOFF_TOP_LAYOUT) HANDOFF_SDC=$(TOP_SDC) \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(HANDOFF_PARTITION)/link_partition_slow.lib" \
	    HANDOFF_SPEF=$(HANDOFF_TOP)/panel_tx_slow.spef)

# -----------------------------------------------------------------------------
# Both levels: spare-cell inventory
# -----------------------------------------------------------------------------

# Group, location and cells of every spare group, from the signed-off DEF
$(HANDOFF_PARTITION)/link_partition_spares.txt: $(HANDOFF_PARTITION_DEF) tests/spare_cells.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	SPARE_DEF=$(HANDOFF_PARTITION_DEF) SPARE_LEFS="$(OWN_PARTITION_LEFS)" SPARE_INVENTORY=$@.part \
	    $(OPENROAD_EXE) -no_init -exit $(PROJECT_ROOT)/tests/spare_cells.tcl > $(HANDOFF_WORK)/link_partition_spares.log 2>&1
	mv $@.part $@

$(HANDOFF_TOP)/panel_tx_spares.txt: $(HANDOFF_TOP_DEF) tests/spare_cells.tcl
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	SPARE_DEF=$(HANDOFF_TOP_DEF) SPARE_LEFS="$(OWN_TOP_LEFS)" SPARE_INVENTORY=$@.part \
	    $(OPENROAD_EXE) -no_init -exit $(PROJECT_ROOT)/tests/spare_cells.tcl > $(HANDOFF_WORK)/panel_tx_spares.log 2>&1
	mv $@.part $@

# -----------------------------------------------------------------------------
# Top: abstract and timing models
# -----------------------------------------------------------------------------

# Blockages keep to the notched outline, and the supply pins lie on the
# grid's top layer
$(HANDOFF_TOP)/panel_tx.lef: $(HANDOFF_TOP_DEF) $(HANDOFF_SCRIPT)
	$(call handoff_session,panel_tx_lef,HANDOFF_VIEW=lef $(HANDOFF_TOP_LAYOUT) \
	    HANDOFF_SUPPLY_LAYER=TopMetal2)

# A timing model counts the clock port's driving cell into every arc, so its
# constraints leave the driving cells out
$(HANDOFF_WORK)/panel_tx_view.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One mode at one corner to a session, since with several corners loaded the
# fast model takes the slow corner's clock-to-output. The partitions are
# read as their own models. $(call handoff_top_model,MODE,CORNER)
define handoff_top_model
$(HANDOFF_TOP)/panel_tx_$(1)_$(2).lib: $(HANDOFF_TOP_DEF) $(HANDOFF_WORK)/panel_tx_view.sdc \
    $(HANDOFF_TOP)/panel_tx_$(2).spef $(HANDOFF_PARTITION)/link_partition_$(2).lib $(HANDOFF_SCRIPT)
	$$(call handoff_session,panel_tx_$(1)_$(2),HANDOFF_VIEW=model HANDOFF_MODE=$(1) \
	    $(HANDOFF_TOP_LAYOUT) HANDOFF_SDC=$(HANDOFF_WORK)/panel_tx_view.sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_$(2)) $(HANDOFF_PARTITION)/link_partition_$(2).lib" \
	    HANDOFF_SPEF=$(HANDOFF_TOP)/panel_tx_$(2).spef HANDOFF_CELL=panel_tx HANDOFF_LIBRARY=$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_top_model,$(mode),$(corner)))))

# -----------------------------------------------------------------------------
# All views
# -----------------------------------------------------------------------------

HANDOFF_FILES := \
    $(HANDOFF_PARTITION_VIEWS) \
    $(addprefix $(HANDOFF_PARTITION)/link_partition,.gds .v _spares.txt \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
        $(foreach mode,$(HANDOFF_PARTITION_MODES),_$(mode).sdc)) \
    $(addprefix $(HANDOFF_TOP)/panel_tx,.gds .lef .v _spares.txt \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
        $(foreach mode,$(HANDOFF_TOP_MODES),_$(mode).sdc) \
        $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))

# Sign-off's extraction belongs to the layout that its run judged, so each
# level's DEF must still be the one that the run's report names. Files of an
# earlier hand-off that are no view now are removed, and every view must be
# there and not empty at the end.
.PHONY: handoff handoff-release handoff-views
handoff: partition-final partition-views partition-handoff-views top-final
	$(MAKE) --no-print-directory handoff-release

handoff-release:
	@for pair in $(HANDOFF_PARTITION_RUN):$(HANDOFF_PARTITION_DEF) $(HANDOFF_TOP_RUN):$(HANDOFF_TOP_DEF); do \
	    level=$${pair%%:*}; def=$${pair#*:}; \
	    judged=$$(grep -o "\"$${def#$(PROJECT_ROOT)/}\": \"[0-9a-f]*\"" $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null \
	        | grep -o '[0-9a-f]\{64\}' || true); \
	    test -n "$$judged" || { echo "handoff: no sign-off run of $$level in $(SIGNOFF_OUT), run make signoff first" >&2; exit 1; }; \
	    test "$$judged" = "$$(sha256sum < $$def | cut -c1-64)" \
	        || { echo "handoff: $$def is not the layout that sign-off judged, run make signoff again" >&2; exit 1; }; \
	    echo "handoff: $${def#$(PROJECT_ROOT)/} is the layout that sign-off judged"; \
	done
	@for file in $$(find $(HANDOFF_PARTITION) $(HANDOFF_TOP) -type f 2>/dev/null); do \
	    case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) echo "removed $$file"; rm -f $$file;; esac; \
	done
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	    if [ -s $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $${file#$(HANDOFF)/}; \
	    else echo "FAIL  missing or empty: $$file"; missing=$$((missing + 1)); fi; \
	done; \
	echo "handoff: $(words $(HANDOFF_FILES)) views, $$missing missing"; \
	test $$missing -eq 0

handoff-views: $(HANDOFF_FILES)

# -----------------------------------------------------------------------------
# Timing on the committed partition models, beside flat timing
# -----------------------------------------------------------------------------

# The top on the partition's committed models and sign-off's top extraction,
# run by the flat timing script with the block read as its model, beside
# flat timing's results (make -f tests/checks.mk flat-timing) of the same
# netlists, each mode at the slow and fast corners
HANDOFF_TIMING_OUT  ?= $(HANDOFF)/timing
HANDOFF_TIMING_FLAT ?= $(OWN_BUILD)/flat

HANDOFF_TIMING = $(OWN_FLAT) FLAT_OUT=$(HANDOFF_TIMING_OUT) FLAT_BLOCK_VIEW=model \
    FLAT_PARTITION_LIB_SLOW=$(PROJECT_ROOT)/views/link_partition/link_partition_slow.lib \
    FLAT_PARTITION_LIB_FAST=$(PROJECT_ROOT)/views/link_partition/link_partition_fast.lib \
    FLAT_REFERENCE=$(HANDOFF_TIMING_FLAT)

.PHONY: handoff-timing
handoff-timing:
	$(call own_check,$(HANDOFF_TIMING),$(OWN_STA) -no_init -no_splash -exit $(PROJECT_ROOT)/tests/flat_timing.tcl,$(HANDOFF_TIMING_OUT)/view.log)
