# =============================================================================
# equivalence.mk
# Equivalence of the top's final netlist with its RTL
# =============================================================================

TOP_EQUIV_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_EQUIV_FINAL   := $(PROJECT_ROOT)/build/top/final
TOP_EQUIV_BUILD   := $(PROJECT_ROOT)/build/equivalence_top
TOP_EQUIV_NETLIST ?= $(TOP_EQUIV_FINAL)/panel_tx.v
TOP_EQUIV_HINTS   ?= $(call synth_hints,top)

# Sources in the order of the design description, the package first
TOP_EQUIV_RTL := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

# -----------------------------------------------------------------------------
# Libraries and boxes
# -----------------------------------------------------------------------------

TOP_EQUIV_CELL_LIB  := $(TOP_EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_EQUIV_MACRO_LIB := $(TOP_EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The partition has its own proof against the same RTL, so the top compares
# it at its pins only, by the port list of its RTL
TOP_EQUIV_BLACKBOXES := link_partition

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# The three clocks meet in the root gates and clock muxes, and the checker
# decides such a design only with its guard against pulses on clocks and
# clears turned off. Glitches on clocks, clears and gated clocks, and the
# clock domain crossings, are therefore not covered by this proof.
# test_mode is left free, so both clock selections are compared.
.PHONY: top-equivalence
top-equivalence: $(TOP_EQUIV_FINAL)/panel_tx.def
	@mkdir -p $(TOP_EQUIV_BUILD)
	@test -n "$(filter %/panel_tx_pkg.sv,$(firstword $(TOP_EQUIV_RTL)))" \
	    || (echo "equivalence.mk: no source list read from design.json" >&2; exit 1)
	@sha256sum $(TOP_EQUIV_NETLIST) > $(TOP_EQUIV_BUILD)/equivalence.log
	EQUIV_TOP=panel_tx \
	EQUIV_RTL="$(TOP_EQUIV_RTL)" \
	EQUIV_NETLIST=$(TOP_EQUIV_NETLIST) \
	EQUIV_HINTS=$(TOP_EQUIV_HINTS) \
	EQUIV_DIR=$(TOP_EQUIV_BUILD)/run \
	EQUIV_CLOCKS="core_clk pixel_clk ring_clk" \
	EQUIV_LIB=$(TOP_EQUIV_CELL_LIB) \
	EQUIV_MACRO_LIBS=$(TOP_EQUIV_MACRO_LIB) \
	EQUIV_BLACKBOXES=$(TOP_EQUIV_BLACKBOXES) \
	EQUIV_GLITCH_CHECK=off \
	    $(EQUIV_CMD) >> $(TOP_EQUIV_BUILD)/equivalence.log 2>&1 && status=0 || status=$$?; \
	    tail -n 3 $(TOP_EQUIV_BUILD)/equivalence.log; \
	    echo "log: $(TOP_EQUIV_BUILD)/equivalence.log"; \
	    exit $$status

CI_TARGETS += top-equivalence
