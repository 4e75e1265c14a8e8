# =============================================================================
# lock_lost.mk
# LOCK_LOST port testbench and mutants
# =============================================================================

LOCK_LOST_PERIOD := +period_ns=7.843

# -----------------------------------------------------------------------------
# Partition-port testbench
# -----------------------------------------------------------------------------

PORT_TOP     := link_partition_port_tb
PORT_BENCH   := $(PROJECT_ROOT)/tb/link_partition_port_tb.sv
PORT_NETLIST ?= $(BUILD)/partition/final/link_partition.v
PORT_SIM      = $(abspath $(BUILD)/port_sim)

# The run passes on exit 0 with BENCH PASS as its last line, as sign-off
# reads a bench.
# $(call port_run,TARGET,LOG,FILES,LIBRARIES)
define port_run
@mkdir -p $(PORT_SIM)
@for file in $(3) $(PORT_BENCH); do \
    test -r $$file || { echo "$(1): cannot read $$file" >&2; exit 1; }; \
done
@cd $(PORT_SIM) && { $(SIM4_CMD) --top $(PORT_TOP) $(addprefix $(SIM4_LIBRARY) ,$(4)) \
    $(3) $(PORT_BENCH) +test=lock_lost $(LOCK_LOST_PERIOD); } > $(2).log 2>&1 && status=0 || status=$$?; \
    grep -E '^(run|BENCH|ERROR)' $(2).log | head -n 20 || true; \
    echo "$(1): exit $$status, log $(PORT_SIM)/$(2).log"; \
    if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(2).log | tail -n 1)" = "BENCH PASS" ]; then \
        echo "PASS  $(1)"; \
    else \
        echo "FAIL  $(1)"; exit 1; \
    fi
endef

.PHONY: port-sim port-netlist-sim
port-sim:
	$(call port_run,port-sim,port_rtl,$(addprefix $(PROJECT_ROOT)/,$(PARTITION_RTL)),)

port-netlist-sim:
	$(call port_run,port-netlist-sim,port_netlist,$(abspath $(PORT_NETLIST)),$(KIT_MODELS))

# -----------------------------------------------------------------------------
# Mutants of LOCK_LOST
# -----------------------------------------------------------------------------

LOCK_LOST_MUTANT_DIR   ?= $(PROJECT_ROOT)/tests/mutants/lock_lost
LOCK_LOST_MUTANTS       = $(sort $(wildcard $(LOCK_LOST_MUTANT_DIR)/*.patch))
LOCK_LOST_MUTANT_BUILD  = $(abspath $(BUILD)/mutants/lock_lost)

# A patch applies without fuzz, and a rejected hunk counts as broken
LOCK_LOST_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -p1

# Top testbench in the order of design.json, and its runs that read STATUS
LOCK_LOST_TOP_BENCH = $(addprefix $(PROJECT_ROOT)/tb/,panel_tx_tb_pkg.sv sram_2p_512x32_check_model.sv \
    clock_reset_driver.sv pixel_source.sv ring_master.sv lock_driver.sv link_monitor.sv line_scoreboard.sv \
    panel_tx_tb.sv)
LOCK_LOST_RUNS := workload lock_loss reset_core

# One bench on one copy of rtl/, its verdict appended to $line: "failed" on
# BENCH FAIL (the watchdog's too), "passed" on exit 0 with BENCH PASS last,
# "broken" for anything else.
# $(call lock_lost_sim,LOG,TOP,FILES,PLUSARGS)
define lock_lost_sim
{ $(SIM4_CMD) --top $(2) $(addprefix $(SIM4_LIBRARY) ,$(KIT_MODELS)) $(3) $(4) $(LOCK_LOST_PERIOD); } \
    > $(1) 2>&1 && status=0 || status=$$?; \
if grep -q '^BENCH FAIL' $(1); then verdict=failed; \
elif [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then verdict=passed; \
else verdict=broken; fi; \
line="$$line $$(basename $(1) .log) $$verdict,"
endef

# The port testbench and every run of the top testbench on the copy of rtl/
# in FOLDER. The top testbench reads its vectors from the project's root.
# $(call lock_lost_benches,FOLDER)
define lock_lost_benches
line=""; \
$(call lock_lost_sim,$(1)/port.log,$(PORT_TOP), \
    $(addprefix $(1)/rtl/,$(notdir $(PARTITION_RTL))),$(PORT_BENCH) +test=lock_lost); \
for run in $(LOCK_LOST_RUNS); do \
    $(call lock_lost_sim,$(1)/$$run.log,panel_tx_tb, \
        $(addprefix $(1)/rtl/,$(notdir $(ALL_RTL))) $(LOCK_LOST_TOP_BENCH),+test=$$run); \
done
endef

# The unchanged RTL must pass every run first, so that a bench fault is
# never counted as a caught mutant. A mutant is caught when one run fails.
.PHONY: lock-lost-mutants
lock-lost-mutants:
	@test -n "$(LOCK_LOST_MUTANTS)" || { echo "lock-lost-mutants: no patch in $(LOCK_LOST_MUTANT_DIR)" >&2; exit 1; }
	@rm -rf $(LOCK_LOST_MUTANT_BUILD)
	@mkdir -p $(LOCK_LOST_MUTANT_BUILD)/reference
	@cd $(PROJECT_ROOT); \
	folder=$(LOCK_LOST_MUTANT_BUILD)/reference; \
	cp -r rtl $$folder/rtl; \
	$(call lock_lost_benches,$$folder); \
	printf '%-9s %-18s%s\n' unchanged reference "$${line%,}"; \
	case "$$line" in \
	    *failed*|*broken*) echo "lock-lost-mutants: the unchanged RTL fails a run" >&2; exit 1;; \
	esac
	@cd $(PROJECT_ROOT); \
	for patch in $(LOCK_LOST_MUTANTS); do \
	    name=$$(basename $$patch .patch); \
	    folder=$(LOCK_LOST_MUTANT_BUILD)/$$name; \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r rtl $$folder/rtl; \
	    if ! $(LOCK_LOST_PATCH) -d $$folder -i $$patch; then \
	        echo "BROKEN    $$name: the patch does not apply" | tee -a $(LOCK_LOST_MUTANT_BUILD)/results.txt; \
	        continue; \
	    fi; \
	    $(call lock_lost_benches,$$folder); \
	    case "$$line" in \
	        *broken*) result=BROKEN;; \
	        *failed*) result=caught;; \
	        *)        result=SURVIVED;; \
	    esac; \
	    printf '%-9s %-18s%s\n' $$result $$name "$${line%,}" | tee -a $(LOCK_LOST_MUTANT_BUILD)/results.txt; \
	done
	@echo "lock-lost-mutants: $$(grep -c '^caught' $(LOCK_LOST_MUTANT_BUILD)/results.txt) of $(words $(LOCK_LOST_MUTANTS)) caught"
	@! grep -E '^(SURVIVED|BROKEN)' $(LOCK_LOST_MUTANT_BUILD)/results.txt > /dev/null
