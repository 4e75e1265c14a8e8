# =============================================================================
# scan.mk
# Scan shift and capture runs on the levels' netlists
# =============================================================================

SCAN_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/scan
SCAN_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Placed and stitched netlists until the routed ones take their place
SCAN_PARTITION_NETLIST ?= $(SCAN_ROOT)/build/partition/placed.v
SCAN_TOP_NETLIST       ?= $(SCAN_ROOT)/build/top/placed.v

# The capture runs read the final netlists
SCAN_CAPTURE_PARTITION_NETLIST ?= $(SCAN_ROOT)/build/partition/final/link_partition.v
SCAN_CAPTURE_TOP_NETLIST       ?= $(SCAN_ROOT)/build/top/final/panel_tx.v
SCAN_CAPTURE_SEED              ?= 1

SCAN_CELL_MODELS := \
    $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SRAM_MODELS := \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SCAN_PACKAGE := $(SCAN_ROOT)/rtl/panel_tx_pkg.sv
SCAN_BENCH   := $(SCAN_ROOT)/tests/scan_shift_tb.sv
SCAN_CHAINS  := tclsh $(SCAN_ROOT)/tests/scan_chains.tcl

# Each level's top module, netlists (its own first) and models. The runs
# start in their own folder, so a netlist given by a relative path is made
# absolute.
SCAN_partition_MODULE   := link_partition
SCAN_partition_NETLISTS  = $(abspath $(SCAN_PARTITION_NETLIST))
SCAN_partition_MODELS    = $(SCAN_CELL_MODELS)

SCAN_top_MODULE         := panel_tx
SCAN_top_NETLISTS        = $(abspath $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST))
SCAN_top_MODELS          = $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS)

SCAN_capture_partition_NETLISTS = $(abspath $(SCAN_CAPTURE_PARTITION_NETLIST))
SCAN_capture_top_NETLISTS       = $(abspath $(SCAN_CAPTURE_TOP_NETLIST) $(SCAN_CAPTURE_PARTITION_NETLIST))

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Shell commands, run in the folder of the log, that take the chain lengths
# from the netlists, run the bench on them and leave the exit status in
# $status and the output in NAME.log.
# $(call scan_simulate,LEVEL,NAME,NETLISTS,SCRIPT_OPTIONS,PLUSARGS)
define scan_simulate
{ $(SCAN_CHAINS) -top $(SCAN_$(1)_MODULE) -root scan_shift_tb.dut $(4) \
    -table $(2)_chains.txt -package $(2)_chains.sv $(3) && \
  $(SIM4_CMD) --top scan_shift_tb $(addprefix $(SIM4_LIBRARY) ,$(SCAN_$(1)_MODELS)) \
    $(SCAN_PACKAGE) $(2)_chains.sv $(3) $(SCAN_BENCH) $(5); } > $(2).log 2>&1 && status=0 || status=$$?
endef

# A run passes only on exit 0 with its pass line, so that a run that stops
# early never passes.
# $(call scan_run,LEVEL)
define scan_run
@mkdir -p $(SCAN_BUILD)
@for netlist in $(SCAN_$(1)_NETLISTS); do \
    test -r $$netlist || { echo "scan-sim-$(1): cannot read $$netlist" >&2; exit 1; }; \
done
@cd $(SCAN_BUILD) && $(call scan_simulate,$(1),$(1),$(SCAN_$(1)_NETLISTS),); \
    grep -m 20 -E '^(scan_chains|SCAN SHIFT|ERROR|FATAL)|: group ' $(1).log || true; \
    echo "log: $(SCAN_BUILD)/$(1).log"; \
    test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1).log
endef

# The simulator is pinned to two threads. The setting stays with these
# targets and does not reach another level's build.
.PHONY: scan-sim scan-sim-partition scan-sim-top
scan-sim: scan-sim-partition scan-sim-top

scan-sim-partition: private TOOL_THREADS := 2
scan-sim-partition:
	$(call scan_run,partition)

scan-sim-top: private TOOL_THREADS := 2
scan-sim-top:
	$(call scan_run,top)

# -----------------------------------------------------------------------------
# Capture
# -----------------------------------------------------------------------------

# The same load, capture and unload on the final netlists, where any unknown
# bit unloaded fails the run. The member list names the flops of the first
# unknown bits.
scan_capture_members  = -members capture_$(1)_members.txt
scan_capture_plusargs = +capture +seed=$(SCAN_CAPTURE_SEED) +members=capture_$(1)_members.txt

# $(call scan_capture_run,LEVEL)
define scan_capture_run
@mkdir -p $(SCAN_BUILD)
@for netlist in $(SCAN_capture_$(1)_NETLISTS); do \
    test -r $$netlist || { echo "scan-capture-$(1): cannot read $$netlist" >&2; exit 1; }; \
done
@cd $(SCAN_BUILD) && $(call scan_simulate,$(1),capture_$(1),$(SCAN_capture_$(1)_NETLISTS),$(call scan_capture_members,$(1)),$(call scan_capture_plusargs,$(1))); \
    grep -m 30 -E '^(scan_chains|SCAN CAPTURE|ERROR|FATAL)|: (group|seed) |bits unloaded' capture_$(1).log || true; \
    echo "log: $(SCAN_BUILD)/capture_$(1).log"; \
    test $$status -eq 0 && grep -q '^SCAN CAPTURE PASS' capture_$(1).log
endef

.PHONY: scan-capture scan-capture-partition scan-capture-top
scan-capture: scan-capture-partition scan-capture-top

scan-capture-partition: private TOOL_THREADS := 2
scan-capture-partition:
	$(call scan_capture_run,partition)

scan-capture-top: private TOOL_THREADS := 2
scan-capture-top:
	$(call scan_capture_run,top)

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each fault goes into a copy of the level's netlist (length goes into the
# chain package instead), and the run must then fail with a line that holds
# the named text. Entries are fault:text. The partition's scan_enable and
# chain_break faults are planted by sign-off's faults check (plant-scan-
# partition below), so only length, which has no file to plant in, runs here.
SCAN_partition_FAULTS := \
    length:missed

SCAN_top_FAULTS := \
    root_swap:roots \
    registered_enable:capture

SCAN_FAULTS := $(SCAN_BUILD)/faults

# $(call scan_fault,LEVEL,FAULT,TEXT)
define scan_fault
	@cd $(SCAN_FAULTS) && name=$(1)_$(2); \
	    if [ $(2) = length ]; then \
	        $(call scan_simulate,$(1),$(1)_$(2),$(SCAN_$(1)_NETLISTS),-fault length); \
	    elif $(SCAN_CHAINS) -top $(SCAN_$(1)_MODULE) -fault $(2) -faulty $$name.v \
	            $(SCAN_$(1)_NETLISTS) > $${name}_write.log 2>&1; then \
	        $(call scan_simulate,$(1),$(1)_$(2),$$name.v $(wordlist 2,9,$(SCAN_$(1)_NETLISTS)),); \
	    else \
	        status=write; \
	    fi; \
	    line=$$(grep -m 1 -E '^(scan_chains:|ERROR|FATAL).*$(3)' $$name.log 2>/dev/null || true); \
	    if [ $$status = write ]; then \
	        echo "UNSHOWN   $(1) $(2): $$(tail -n 1 $${name}_write.log)" >> $(1)_results.txt; \
	    elif [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	        echo "rejected  $(1) $(2): $$line" >> $(1)_results.txt; \
	    else \
	        echo "MISSED    $(1) $(2): exit $$status, no line with '$(3)'" >> $(1)_results.txt; \
	    fi

endef

# The level's own run must pass first. Results go to a list, and the target
# fails at the end if a fault was missed or could not be written.
# $(call scan_faults,LEVEL)
define scan_faults
	@mkdir -p $(SCAN_FAULTS)
	@rm -f $(SCAN_FAULTS)/$(1)_*
	$(foreach entry,$(SCAN_$(1)_FAULTS),$(call scan_fault,$(1),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry)))))
	@cat $(SCAN_FAULTS)/$(1)_results.txt
	@! grep -q -E '^(MISSED|UNSHOWN)' $(SCAN_FAULTS)/$(1)_results.txt
endef

.PHONY: scan-sim-faults scan-sim-faults-partition scan-sim-faults-top
scan-sim-faults: scan-sim-faults-partition scan-sim-faults-top

scan-sim-faults-partition: private TOOL_THREADS := 2
scan-sim-faults-partition: scan-sim-partition
	$(call scan_faults,partition)

scan-sim-faults-top: private TOOL_THREADS := 2
scan-sim-faults-top: scan-sim-top
	$(call scan_faults,top)

# Sign-off's faults check runs this in its own copy of the project, then
# scan-sim-partition. It writes the fault over the partition's netlist, so it
# must never run in a working tree.
plant-scan-partition-%:
	$(SCAN_CHAINS) -top $(SCAN_partition_MODULE) -fault $* -faulty $(SCAN_PARTITION_NETLIST).fault \
	    $(SCAN_partition_NETLISTS)
	mv $(SCAN_PARTITION_NETLIST).fault $(SCAN_PARTITION_NETLIST)

# Sign-off's faults check runs this in its own copy of the project, then
# scan-capture-top. Every bank output gate is held open, so the output
# registers capture the SRAMs again. It writes over the top's final netlist,
# so it must never run in a working tree.
.PHONY: plant-scan-capture-top
plant-scan-capture-top:
	python3 $(SCAN_ROOT)/tests/scan_capture_fault.py $(SCAN_CAPTURE_TOP_NETLIST) $(SCAN_CAPTURE_TOP_NETLIST).fault
	mv $(SCAN_CAPTURE_TOP_NETLIST).fault $(SCAN_CAPTURE_TOP_NETLIST)
