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

# Sign-off's faults check runs each target below in its own copy of the
# project and then the level's check, which must fail on the named item. A
# target writes its fault over the level's own input, so it must never run
# in a working tree. The fault names are those of the check's CHECK_FAULT.
# $(call plant_fault,INPUTS,DEF,FAULT)
define plant_fault
env $(CHECK_LEFS) $(1) CHECK_FAULT=$(3) CHECK_FAULT_DEF=$(2).fault $(CHECK_RUN)
mv $(2).fault $(2)
endef

plant-floorplan-partition-%:
	$(call plant_fault,$(CHECK_PARTITION_INPUTS),$(CHECK_PARTITION_DEF),$*)

plant-floorplan-top-%:
	$(call plant_fault,$(CHECK_TOP_INPUTS),$(CHECK_TOP_DEF),$*)

# Signals allowed up to TopMetal2 in the level's flow settings
CHECK_LAYER_FAULT := s/^(\s*(export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*).*/\1TopMetal2/

.PHONY: plant-floorplan-partition-config plant-floorplan-top-config
plant-floorplan-partition-config:
	sed -i -E '$(CHECK_LAYER_FAULT)' $(CHECK_PARTITION_CONFIG)

plant-floorplan-top-config:
	sed -i -E '$(CHECK_LAYER_FAULT)' $(CHECK_TOP_CONFIG)
