# =============================================================================
# tests.mk
# Reference-model checks and sign-off's function checks
# =============================================================================

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------

.PHONY: model-checks
model-checks:
	python3 tests/model_selftest.py
	python3 tests/check_polynomial.py
	python3 tests/gen_cases.py --check
	python3 tests/bist_fault_injection.py

# -----------------------------------------------------------------------------
# Function checks of each level (lock, design description, bench, coverage, mutants)
# -----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function-partition function-top
function-partition:
	signoff run signoff/link_partition.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/link_partition.function

function-top:
	signoff run signoff/panel_tx.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/panel_tx.function

# -----------------------------------------------------------------------------
# Early sign-off of the top's placed design (the partition's is in the Makefile)
# -----------------------------------------------------------------------------

.PHONY: top-early
top-early: $(BUILD)/top/placed.def partition-views partition-handoff-views
	signoff run signoff/panel_tx.toml --early $(BUILD)/top/placed.def --out $(BUILD)/signoff/panel_tx.early

CI_TARGETS += model-checks four-state function-top function-partition scan-sim-partition scan-sim-faults-partition \
    top-early check-floorplan-top

# LOCK_LOST's port testbench on the RTL and on the routed partition, its
# mutants, and the capture run on both levels' routed netlists. These read
# the layouts that the targets above build.
CI_TARGETS += port-sim lock-lost-mutants port-netlist-sim scan-capture
