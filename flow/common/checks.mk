# =============================================================================
# checks.mk
# Floorplan and scan target checks of the placed levels
# =============================================================================

CHECK_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECK_SCRIPT   := $(CHECK_ROOT)/tests/check_floorplan.tcl
CHECK_BUILD    := $(CHECK_ROOT)/build/floorplan_check
CHECK_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_OPENROAD ?= openroad

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

CHECK_PARTITION_DEF     ?= $(CHECK_ROOT)/build/partition/placed.def
CHECK_PARTITION_NETLIST ?= $(CHECK_ROOT)/build/partition/synth/link_partition.v
CHECK_PARTITION_CONFIG  ?= $(CHECK_ROOT)/flow/partition/config.mk
CHECK_ABSTRACT          ?= $(CHECK_ROOT)/build/partition/link_partition.lef
CHECK_TOP_DEF           ?= $(CHECK_ROOT)/build/top/placed.def
CHECK_TOP_CONFIG        ?= $(CHECK_ROOT)/flow/top/config.mk

# The top's LEF abstract, whose pin shapes are then checked as well
CHECK_TOP_LEF           ?=

# Each level is read with the technology LEF of its own flow. The top's flow
# takes the flow platform's copy, whose generated via rules its DEF names.
CHECK_PARTITION_TECH_LEF ?= $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_TOP_TECH_LEF       ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

CHECK_LEFS = \
    CHECK_CELL_LEF=$(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    CHECK_SRAM_LEF=$(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    CHECK_PARTITION_LEF=$(CHECK_ABSTRACT)

CHECK_PARTITION_INPUTS = CHECK_LEVEL=partition CHECK_DEF=$(CHECK_PARTITION_DEF) \
    CHECK_TECH_LEF=$(CHECK_PARTITION_TECH_LEF) CHECK_NETLIST=$(CHECK_PARTITION_NETLIST) \
    CHECK_CONFIG=$(CHECK_PARTITION_CONFIG)
CHECK_TOP_INPUTS = CHECK_LEVEL=top CHECK_DEF=$(CHECK_TOP_DEF) CHECK_TECH_LEF=$(CHECK_TOP_TECH_LEF) \
    CHECK_CONFIG=$(CHECK_TOP_CONFIG) CHECK_TOP_LEF=$(CHECK_TOP_LEF)

CHECK_RUN = $(CHECK_OPENROAD) -exit -no_init -threads 1 $(CHECK_SCRIPT)

# Runs the check with the given inputs into a log, shows its result lines and
# passes only on exit 0 with a passing total line, so that a run that stops
# early never passes. Recipes run under -e, so the exit status is caught.
# $(call check_floorplan,INPUTS,LOG)
define check_floorplan
@mkdir -p $(CHECK_BUILD)
@env $(CHECK_LEFS) $(1) $(CHECK_RUN) > $(2) 2>&1 && status=0 || status=$$?; \
    grep -E '^(PASS|FAIL) ' $(2) || tail -n 20 $(2); \
    echo "log: $(2)"; \
    test $$status -eq 0 && grep -q '^PASS  total' $(2)
endef

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-partition check-floorplan-top
check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition: $(CHECK_PARTITION_DEF) $(CHECK_PARTITION_NETLIST)
	$(call check_floorplan,$(CHECK_PARTITION_INPUTS),$(CHECK_BUILD)/partition.log)

check-floorplan-top: $(CHECK_TOP_DEF) $(CHECK_ABSTRACT)
	$(call check_floorplan,$(CHECK_TOP_INPUTS),$(CHECK_BUILD)/top.log)

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each fault is written into a copy of the level's placed DEF, and the check
# must then exit non-zero with the named check failing, where that check
# passes on the DEF itself. Entries are fault:check.
CHECK_PARTITION_FAULTS := \
    pin_edge:pins.top_edge \
    lane_order:pins.lane_order \
    pin_layer:layers.signals \
    wire_layer:layers.signals \
    strap_direction:layers.supply \
    chain_break:scan.chains \
    chain_end_sync:scan.ends \
    utilization:partition.utilization

CHECK_TOP_FAULTS := \
    outline:outline.notch \
    notch_cell:outline.notch_empty \
    sram_orientation:sram.orientation \
    partition_channel:partitions.row \
    pin_edge:pins.notch_edge \
    pin_notch:pins.inside \
    lane_order:pins.link_order \
    pin_layer:layers.signals \
    wire_layer:layers.signals \
    strap_direction:layers.supply \
    chain_break:scan.chains \
    chain_end_sync:scan.ends \
    partition_scan:scan.partition_ports

CHECK_FAULTS := $(CHECK_BUILD)/faults

# Results go to a list, and the target fails at the end if any fault was
# missed or could not be shown.
# $(call check_fault,LEVEL,INPUTS,FAULT,CHECK)
define check_fault
	@cd $(CHECK_FAULTS); \
	    if ! grep -q '^PASS  $(4) ' $(1)_base.log; then \
	        echo "UNSHOWN   $(1) $(3): $(4) fails without the fault" >> $(1)_results.txt; \
	    elif ! env $(CHECK_LEFS) $(2) CHECK_FAULT=$(3) CHECK_FAULT_DEF=$(CHECK_FAULTS)/$(1)_$(3).def \
	            $(CHECK_RUN) > $(1)_$(3)_write.log 2>&1; then \
	        echo "UNSHOWN   $(1) $(3): $$(grep -m 1 '^FAIL' $(1)_$(3)_write.log)" >> $(1)_results.txt; \
	    else \
	        env $(CHECK_LEFS) $(2) CHECK_DEF=$(CHECK_FAULTS)/$(1)_$(3).def \
	            $(CHECK_RUN) > $(1)_$(3).log 2>&1 && status=0 || status=$$?; \
	        line=$$(grep -m 1 '^FAIL  $(4) ' $(1)_$(3).log || true); \
	        if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	            echo "rejected  $(1) $(3): $$line" >> $(1)_results.txt; \
	        else \
	            echo "MISSED    $(1) $(3): exit $$status, $(4) not failed" >> $(1)_results.txt; \
	        fi; \
	    fi

endef

# The flow settings are checked against a copy with the wrong top layer.
# $(call check_config_fault,LEVEL,INPUTS,CONFIG)
define check_config_fault
	@cd $(CHECK_FAULTS); \
	    sed -E 's/^(\s*(export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*).*/\1TopMetal2/' $(3) > $(1)_config.mk; \
	    env $(CHECK_LEFS) $(2) CHECK_CONFIG=$(CHECK_FAULTS)/$(1)_config.mk \
	        $(CHECK_RUN) > $(1)_config.log 2>&1 && status=0 || status=$$?; \
	    line=$$(grep -m 1 '^FAIL  flow.routing_layers ' $(1)_config.log || true); \
	    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        echo "rejected  $(1) config: $$line" >> $(1)_results.txt; \
	    else \
	        echo "MISSED    $(1) config: exit $$status, flow.routing_layers not failed" >> $(1)_results.txt; \
	    fi

endef

# $(call check_faults,LEVEL,INPUTS,FAULTS,CONFIG)
define check_faults
	@mkdir -p $(CHECK_FAULTS)
	@rm -f $(CHECK_FAULTS)/$(1)_*
	@env $(CHECK_LEFS) $(2) $(CHECK_RUN) > $(CHECK_FAULTS)/$(1)_base.log 2>&1 || true
	$(foreach entry,$(3),$(call check_fault,$(1),$(2),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))
	$(call check_config_fault,$(1),$(2),$(4))
	@cat $(CHECK_FAULTS)/$(1)_results.txt
	@! grep -q -E '^(MISSED|UNSHOWN)' $(CHECK_FAULTS)/$(1)_results.txt
endef

.PHONY: check-floorplan-faults check-floorplan-faults-partition check-floorplan-faults-top
check-floorplan-faults: check-floorplan-faults-partition check-floorplan-faults-top

check-floorplan-faults-partition: $(CHECK_PARTITION_DEF) $(CHECK_PARTITION_NETLIST)
	$(call check_faults,partition,$(CHECK_PARTITION_INPUTS),$(CHECK_PARTITION_FAULTS),$(CHECK_PARTITION_CONFIG))

check-floorplan-faults-top: $(CHECK_TOP_DEF) $(CHECK_ABSTRACT)
	$(call check_faults,top,$(CHECK_TOP_INPUTS),$(CHECK_TOP_FAULTS),$(CHECK_TOP_CONFIG))
