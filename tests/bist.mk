# =============================================================================
# bist.mk
# Memory BIST runs on the routed netlists
# =============================================================================

BIST_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BIST_BUILD := $(BIST_ROOT)/build/bist_sim

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

BIST_TOP_NETLIST       ?= $(BIST_ROOT)/build/top/final/panel_tx.v
BIST_PARTITION_NETLIST ?= $(BIST_ROOT)/build/partition/final/link_partition.v

BIST_NETLISTS = $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST)
BIST_BENCH   := $(BIST_ROOT)/tests/bist_netlist_tb.sv

# One cell of one bank is held stuck in the stuck run
BIST_STUCK_BANK  := 5
BIST_STUCK_BIT   := 7
BIST_OTHER_BANK  := 6
BIST_STUCK       := +stuck_bank=$(BIST_STUCK_BANK) +stuck_bit=$(BIST_STUCK_BIT)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Shell commands, run in the folder of the log, that run the bench on FILES
# with PLUSARGS and leave the exit status in $status, the output in NAME.log
# and the wall time in seconds in $seconds.
# $(call bist_simulate,NAME,FILES,PLUSARGS)
define bist_simulate
start=$$SECONDS; \
{ $(SIM4_CMD) --top bist_netlist_tb $(addprefix $(SIM4_LIBRARY) ,$(KIT_MODELS)) \
    $(2) $(BIST_BENCH) $(3); } > $(1).log 2>&1 && status=0 || status=$$?; \
seconds=$$((SECONDS - start)); \
echo "wall time: $$seconds s" >> $(1).log
endef

# A run passes only on exit 0 with its own pass line, so that a run that
# stops early, or passes with another expectation, never passes.
# $(call bist_run,NAME,FILES,PLUSARGS,PASS_LINE)
define bist_run
@mkdir -p $(BIST_BUILD)
@for file in $(2); do \
    test -r $$file || { echo "bist-sim-$(1): cannot read $$file" >&2; exit 1; }; \
done
@cd $(BIST_BUILD) && $(call bist_simulate,$(1),$(2),$(3)); \
    grep -E '^(bist: (bank|busy|BIST_STATUS)|BIST |ERROR|FATAL)' $(1).log | head -n 20 || true; \
    echo "$(1): exit $$status, wall time $$seconds s, log $(BIST_BUILD)/$(1).log"; \
    test $$status -eq 0 && grep -q '^$(4)' $(1).log
endef

# Pass lines of the runs
BIST_CLEAN_PASS := BIST NETLIST PASS: done, pass and 16 bank flags set
BIST_STUCK_PASS := BIST NETLIST PASS: stuck bit in bank $(BIST_STUCK_BANK) reported
BIST_RTL_PASS   := BIST RTL PASS: done, pass and 16 bank flags set

# The simulator is pinned to two threads in every run
.PHONY: bist-sim bist-sim-clean bist-sim-stuck bist-sim-rtl
bist-sim: bist-sim-clean bist-sim-stuck

bist-sim-clean: private TOOL_THREADS := 2
bist-sim-clean:
	$(call bist_run,clean,$(BIST_NETLISTS),,$(BIST_CLEAN_PASS))

bist-sim-stuck: private TOOL_THREADS := 2
bist-sim-stuck:
	$(call bist_run,stuck,$(BIST_NETLISTS),$(BIST_STUCK) +expect_stuck=$(BIST_STUCK_BANK),$(BIST_STUCK_PASS))

# The same bench on the RTL tells a fault of the bench from one of the
# netlist. A macro in a file of its own selects the RTL's hierarchy.
bist-sim-rtl: private TOOL_THREADS := 2
bist-sim-rtl:
	@mkdir -p $(BIST_BUILD)
	@printf '`define BIST_RTL\n' > $(BIST_BUILD)/rtl_level.sv
	$(call bist_run,rtl,$(BIST_BUILD)/rtl_level.sv $(addprefix $(BIST_ROOT)/,$(ALL_RTL)),,$(BIST_RTL_PASS))

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

BIST_FAULT_BUILD := $(BIST_BUILD)/faults

# Runs the netlist with the stuck cell against a wrong expectation. The run
# must fail with an error line that holds TEXT.
# $(call bist_fault,NAME,PLUSARGS,TEXT)
define bist_fault
@cd $(BIST_FAULT_BUILD) && $(call bist_simulate,$(1),$(BIST_NETLISTS),$(2)); \
    line=$$(grep -m 1 -E '^ERROR.*$(3)' $(1).log || true); \
    if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
        echo "rejected  $(1) ($$seconds s): $$line" >> results.txt; \
    else \
        echo "MISSED    $(1) ($$seconds s): exit $$status, no error line with '$(3)'" >> results.txt; \
    fi
endef

# The own runs must pass first. Results go to a list, and the target fails
# at the end if a fault was missed.
.PHONY: bist-sim-faults
bist-sim-faults: private TOOL_THREADS := 2
bist-sim-faults: bist-sim
	@mkdir -p $(BIST_FAULT_BUILD)
	@rm -f $(BIST_FAULT_BUILD)/*
	$(call bist_fault,clean_expected,$(BIST_STUCK),expected 0xffff0006)
	$(call bist_fault,other_bank,$(BIST_STUCK) +expect_stuck=$(BIST_OTHER_BANK),bank $(BIST_OTHER_BANK) signatures .*unequal pair)
	@cat $(BIST_FAULT_BUILD)/results.txt
	@! grep -q '^MISSED' $(BIST_FAULT_BUILD)/results.txt

# CI runs them on the routed netlists that it builds, after top-final
CI_TARGETS += bist-sim-faults
