# =============================================================================
# sources.mk
# Patched RTL and testbench of release 1.2
# =============================================================================

ECO_BUILD := $(BUILD)/eco

ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))
ECO_TB_FILES    := $(sort $(wildcard eco/tb/*.sv))

# Every module of the patched design, the package first
ECO_ALL_RTL       = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(ALL_RTL))
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(PARTITION_RTL))

# A patch applies without fuzz, and a rejected hunk fails the target
ECO_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -p1

# Applies every patch of a list to a copy of one source folder
# $(call eco_copy,FOLDER,PATCHES,EXTRA_FILES,TARGET_FOLDER)
define eco_copy
@rm -rf $(4) $(4).new
@mkdir -p $(4).new/$(1)
@cp -p $(1)/* $(4).new/$(1)/
@for patch in $(2); do \
    echo "$(notdir $(4)): applying $$patch"; \
    $(ECO_PATCH) -d $(4).new -i $(PROJECT_ROOT)/$$patch; \
done
$(if $(strip $(3)),@cp -p $(3) $(4).new/$(1)/)
@mv $(4).new/$(1) $(4)
@rm -rf $(4).new
endef

# -----------------------------------------------------------------------------
# Copies of rtl/ and tb/
# -----------------------------------------------------------------------------

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done

$(ECO_BUILD)/stamps/rtl: $(sort $(wildcard rtl/*)) $(ECO_RTL_PATCHES) eco/sources.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/stamps/rtl
	$(call eco_copy,rtl,$(ECO_RTL_PATCHES),,$(ECO_BUILD)/rtl)
	@cp $< $@

$(ECO_BUILD)/stamps/tb: $(sort $(wildcard tb/*)) $(ECO_TB_PATCHES) $(ECO_TB_FILES) eco/sources.mk FORCE
	$(call content_stamp,$(filter-out FORCE,$^),)

$(ECO_BUILD)/tb.done: $(ECO_BUILD)/stamps/tb
	$(call eco_copy,tb,$(ECO_TB_PATCHES),$(ECO_TB_FILES),$(ECO_BUILD)/tb)
	@cp $< $@

# -----------------------------------------------------------------------------
# Four-state run of the patched design
# -----------------------------------------------------------------------------

.PHONY: four-state-eco
four-state-eco: tests/four_state_tb.sv $(ECO_BUILD)/rtl.done
	@mkdir -p $(ECO_BUILD)/sim
	cd $(ECO_BUILD)/sim && $(SIM4_CMD) --top $(FOUR_STATE_TOP) \
	    $(addprefix $(SIM4_LIBRARY) ,$(KIT_MODELS)) \
	    $(ECO_ALL_RTL) $(PROJECT_ROOT)/tests/four_state_tb.sv \
	    2>&1 | tee four_state.log
	@grep -q '^FOUR STATE PASS' $(ECO_BUILD)/sim/four_state.log

# -----------------------------------------------------------------------------
# Partition-port testbench
# -----------------------------------------------------------------------------

ECO_PORT_TOP     := link_partition_port_tb
ECO_PORT_BENCH    = $(ECO_BUILD)/tb/link_partition_port_tb.sv
ECO_PORT_NETLIST ?= $(BUILD)/partition_eco/final/link_partition.v
ECO_PORT_SIM     := $(ECO_BUILD)/port_sim

# Runs the port testbench on FILES; the run passes on exit 0 with BENCH PASS
# as its last line, as sign-off reads a bench.
# $(call eco_port_run,NAME,FILES,LIBRARIES)
define eco_port_run
@mkdir -p $(ECO_PORT_SIM)
@for file in $(2); do \
    test -r $$file || { echo "$(1): cannot read $$file" >&2; exit 1; }; \
done
@cd $(ECO_PORT_SIM) && { $(SIM4_CMD) --top $(ECO_PORT_TOP) $(addprefix $(SIM4_LIBRARY) ,$(3)) \
    $(2) $(ECO_PORT_BENCH) +test=lock_lost +period_ns=7.843; } > $(1).log 2>&1 && status=0 || status=$$?; \
    grep -E '^(run|BENCH|ERROR)' $(1).log | head -n 20 || true; \
    echo "$(1): exit $$status, log $(ECO_PORT_SIM)/$(1).log"; \
    test $$status -eq 0 && test "$$(grep -v '^\s*$$' $(1).log | tail -n 1)" = "BENCH PASS"
endef

.PHONY: eco-port-sim eco-port-netlist-sim
eco-port-sim: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done
	$(call eco_port_run,port_rtl,$(ECO_PARTITION_RTL),)

eco-port-netlist-sim: $(ECO_BUILD)/tb.done
	$(call eco_port_run,port_netlist,$(abspath $(ECO_PORT_NETLIST)),$(KIT_MODELS))

# -----------------------------------------------------------------------------
# Mutants of the change
# -----------------------------------------------------------------------------

ECO_MUTANTS      := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_BUILD := $(ECO_BUILD)/mutants

# Files of the top testbench in the order of design.json, and its runs that
# read STATUS
ECO_TOP_BENCH = $(addprefix $(ECO_BUILD)/tb/,panel_tx_tb_pkg.sv sram_2p_512x32_check_model.sv \
    clock_reset_driver.sv pixel_source.sv ring_master.sv lock_driver.sv link_monitor.sv line_scoreboard.sv \
    panel_tx_tb.sv)
ECO_MUTANT_RUNS := workload lock_loss reset_core

# Runs one bench on a mutant's RTL and appends its verdict to the mutant's
# line: "failed" on BENCH FAIL (the watchdog's too), "passed" on exit 0 with
# BENCH PASS last, "broken" otherwise, which fails the target.
# $(call eco_mutant_sim,LOG,TOP,FILES,PLUSARGS)
define eco_mutant_sim
{ $(SIM4_CMD) --top $(2) $(addprefix $(SIM4_LIBRARY) ,$(KIT_MODELS)) $(3) $(4) +period_ns=7.843; } \
    > $(1) 2>&1 && status=0 || status=$$?; \
if grep -q '^BENCH FAIL' $(1); then verdict=failed; \
elif [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then verdict=passed; \
else verdict=broken; fi; \
line="$$line $$(basename $(1) .log) $$verdict,"
endef

# Every mutant goes through the port testbench and the top testbench's runs;
# it is caught when one of them fails.
.PHONY: eco-mutants
eco-mutants: $(ECO_BUILD)/rtl.done $(ECO_BUILD)/tb.done
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no patch in eco/mutants" >&2; exit 1; }
	@rm -rf $(ECO_MUTANT_BUILD)
	@mkdir -p $(ECO_MUTANT_BUILD)
	@for patch in $(ECO_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(ECO_MUTANT_BUILD)/$$name; \
	    mkdir -p $$folder; \
	    cp -r $(ECO_BUILD)/rtl $$folder/rtl; \
	    if ! $(ECO_PATCH) -d $$folder -i $(PROJECT_ROOT)/$$patch; then \
	        echo "BROKEN    $$name: the patch does not apply" | tee -a $(ECO_MUTANT_BUILD)/results.txt; \
	        continue; \
	    fi; \
	    line=""; \
	    $(call eco_mutant_sim,$$folder/port.log,$(ECO_PORT_TOP), \
	        $(addprefix $$folder/rtl/,$(notdir $(PARTITION_RTL))),$(ECO_PORT_BENCH) +test=lock_lost); \
	    for run in $(ECO_MUTANT_RUNS); do \
	        $(call eco_mutant_sim,$$folder/$$run.log,panel_tx_tb, \
	            $(addprefix $$folder/rtl/,$(notdir $(ALL_RTL))) $(ECO_TOP_BENCH),+test=$$run); \
	    done; \
	    case "$$line" in \
	        *broken*) result=BROKEN;; \
	        *failed*) result=caught;; \
	        *)        result=SURVIVED;; \
	    esac; \
	    printf '%-9s %-18s%s\n' $$result $$name "$${line%,}" | tee -a $(ECO_MUTANT_BUILD)/results.txt; \
	done
	@echo "eco-mutants: $$(grep -c '^caught' $(ECO_MUTANT_BUILD)/results.txt) of $(words $(ECO_MUTANTS)) caught"
	@! grep -E '^(SURVIVED|BROKEN)' $(ECO_MUTANT_BUILD)/results.txt
