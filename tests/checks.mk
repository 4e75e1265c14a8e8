# =============================================================================
# checks.mk
# Own sign-off checks beside the sign-off command, and their faults
# =============================================================================

OWN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_BUILD   := $(OWN_ROOT)/build/own_checks
OWN_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_THREADS := 2

OWN_OPENROAD ?= openroad
OWN_STA      ?= sta
OWN_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Final layouts of each level, the DEF before its clock tree, and the
# netlist, parasitics and workload power that sign-off writes from them
OWN_SIGNOFF := $(OWN_ROOT)/build/signoff

OWN_PARTITION_DEF       ?= $(OWN_ROOT)/build/partition/final/link_partition.def
OWN_PARTITION_REFERENCE ?= $(OWN_ROOT)/build/partition/placed.def
OWN_PARTITION_NETLIST   ?= $(OWN_SIGNOFF)/link_partition/layout/final.v
OWN_PARTITION_SPEF      ?= $(OWN_SIGNOFF)/link_partition/parasitics
OWN_PARTITION_POWER     ?= $(OWN_SIGNOFF)/link_partition/power/instances.tsv
OWN_PARTITION_LEF       ?= $(OWN_ROOT)/build/partition/final/link_partition.lef

OWN_TOP_DEF       ?= $(OWN_ROOT)/build/top/final/panel_tx.def
OWN_TOP_GDS       ?= $(OWN_ROOT)/build/top/final/panel_tx.gds
OWN_TOP_REFERENCE ?= $(OWN_ROOT)/build/top/placed.def
OWN_TOP_NETLIST   ?= $(OWN_SIGNOFF)/panel_tx/layout/final.v
OWN_TOP_SPEF      ?= $(OWN_SIGNOFF)/panel_tx/parasitics
OWN_TOP_POWER     ?= $(OWN_SIGNOFF)/panel_tx/power/instances.tsv

# Corners by sign-off's names: parasitics are CORNER.spef in each folder
OWN_SLOW := slow_1p08V_125C
OWN_FAST := fast_1p32V_m40C
OWN_TYP  := typ_1p20V_25C

# The cells' Liberty is the revision that sign-off and the top's flow read.
# The kit's newer one gives input pins a capacitance range of about 7%,
# which spreads early and late clock arrivals apart: on it, flat timing read
# a top scan path 0.064 ns worse than sign-off does.
OWN_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
OWN_SRAM      = $(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
OWN_LIBS_SLOW = $(OWN_CELL_LIBS)_slow_1p08V_125C.lib $(OWN_SRAM)_slow_1p08V_125C.lib
OWN_LIBS_FAST = $(OWN_CELL_LIBS)_fast_1p32V_m40C.lib $(OWN_SRAM)_fast_1p32V_m55C.lib
OWN_LIBS_TYP  = $(OWN_CELL_LIBS)_typ_1p20V_25C.lib $(OWN_SRAM)_typ_1p20V_25C.lib
OWN_SUPPLY_V  = 1.20

OWN_PARTITION_LEFS = $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The top's flow reads the flow platform's technology LEF, whose generated
# via rules its DEF names
OWN_TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $(OWN_PARTITION_LEF)

OWN_MODES        ?= func bist capture shift
OWN_FLAT_CORNERS ?= slow fast

# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

# Runs a check into a log, shows its result lines and passes only on exit 0
# with a passing total line, so that a run that stops early never passes.
# $(call own_check,ENVIRONMENT,COMMAND,LOG)
define own_check
@mkdir -p $(dir $(3))
@env $(1) $(2) > $(3) 2>&1 && status=0 || status=$$?; \
    grep -E '^(PASS|FAIL|INFO) ' $(3) || tail -n 20 $(3); \
    echo "log: $(3)"; \
    test $$status -eq 0 && grep -q '^PASS  total' $(3)
endef

OWN_TCL = $(OWN_OPENROAD) -no_init -no_splash -exit -threads $(OWN_THREADS)

# Runs each target in turn, so that one miss does not hide the others, and
# fails at the end if any failed.
# $(call own_targets,TARGETS)
define own_targets
@failed=""; \
    for target in $(1); do \
        $(MAKE) --no-print-directory -f $(OWN_ROOT)/tests/checks.mk $$target || failed="$$failed $$target"; \
    done; \
    if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

# -----------------------------------------------------------------------------
# Hold-buffer area
# -----------------------------------------------------------------------------

OWN_HOLD_PARTITION = HOLD_DEF=$(OWN_PARTITION_DEF) HOLD_REFERENCE=$(OWN_PARTITION_REFERENCE) \
    HOLD_LEFS="$(OWN_PARTITION_LEFS)"
OWN_HOLD_TOP = HOLD_DEF=$(OWN_TOP_DEF) HOLD_REFERENCE=$(OWN_TOP_REFERENCE) \
    HOLD_LEFS="$(OWN_TOP_LEFS)"

.PHONY: hold-buffers hold-buffers-partition hold-buffers-top
hold-buffers:
	$(call own_targets,hold-buffers-partition hold-buffers-top)

hold-buffers-partition:
	$(call own_check,$(OWN_HOLD_PARTITION),$(OWN_TCL) $(OWN_ROOT)/tests/hold_buffers.tcl,$(OWN_BUILD)/hold/partition.log)

hold-buffers-top:
	$(call own_check,$(OWN_HOLD_TOP),$(OWN_TCL) $(OWN_ROOT)/tests/hold_buffers.tcl,$(OWN_BUILD)/hold/top.log)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Share of the logic, reach of every logic cell and the ties of each group
OWN_SPARE_PARTITION = SPARE_DEF=$(OWN_PARTITION_DEF) SPARE_LEFS="$(OWN_PARTITION_LEFS)"
OWN_SPARE_TOP       = SPARE_DEF=$(OWN_TOP_DEF) SPARE_LEFS="$(OWN_TOP_LEFS)" SPARE_SHARE_MAX=5.0

.PHONY: spare-cells spare-cells-partition spare-cells-top
spare-cells:
	$(call own_targets,spare-cells-partition spare-cells-top)

spare-cells-partition:
	$(call own_check,$(OWN_SPARE_PARTITION),$(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl,$(OWN_BUILD)/spares/partition.log)

spare-cells-top:
	$(call own_check,$(OWN_SPARE_TOP),$(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl,$(OWN_BUILD)/spares/top.log)

# -----------------------------------------------------------------------------
# Static IR drop in shift
# -----------------------------------------------------------------------------

# The shift load is the mean of a frame in which every root pulses once. The
# top takes each partition's power from the partition's own run of the
# same load, so the partition runs first. The functional load gives the
# second map, from sign-off's workload power, and is not judged. The BIST
# load is an estimate of one bank group under test, with the partitions at
# their functional figure, and is judged against the top's share.
OWN_IR_PARTITION = IR_LEVEL=partition IR_DEF=$(OWN_PARTITION_DEF) \
    IR_SPEF=$(OWN_PARTITION_SPEF)/$(OWN_TYP).spef IR_SDC=$(OWN_ROOT)/constraints/link_partition.sdc \
    IR_LEFS="$(OWN_PARTITION_LEFS)" IR_LIBS="$(OWN_LIBS_TYP)" IR_SUPPLY_V=$(OWN_SUPPLY_V) \
    IR_OUT=$(OWN_BUILD)/ir/partition
OWN_IR_TOP = IR_LEVEL=top IR_DEF=$(OWN_TOP_DEF) \
    IR_SPEF=$(OWN_TOP_SPEF)/$(OWN_TYP).spef IR_SDC=$(OWN_ROOT)/constraints/panel_tx.sdc \
    IR_LEFS="$(OWN_TOP_LEFS)" IR_LIBS="$(OWN_LIBS_TYP)" IR_SUPPLY_V=$(OWN_SUPPLY_V) \
    IR_MACRO_POWER="link_partition $(OWN_BUILD)/ir/partition" IR_OUT=$(OWN_BUILD)/ir/top

OWN_IR_TARGETS := ir-shift-partition ir-func-partition ir-shift-top ir-func-top ir-bist-top

.PHONY: ir-shift $(OWN_IR_TARGETS)
ir-shift:
	$(call own_targets,$(OWN_IR_TARGETS))

ir-shift-partition:
	$(call own_check,$(OWN_IR_PARTITION) IR_LOAD=shift,$(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl,$(OWN_BUILD)/ir/partition_shift.log)

ir-func-partition:
	$(call own_check,$(OWN_IR_PARTITION) IR_LOAD=func IR_FUNC_INSTANCES=$(OWN_PARTITION_POWER),$(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl,$(OWN_BUILD)/ir/partition_func.log)

ir-shift-top:
	$(call own_check,$(OWN_IR_TOP) IR_LOAD=shift,$(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl,$(OWN_BUILD)/ir/top_shift.log)

ir-func-top:
	$(call own_check,$(OWN_IR_TOP) IR_LOAD=func IR_FUNC_INSTANCES=$(OWN_TOP_POWER),$(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl,$(OWN_BUILD)/ir/top_func.log)

ir-bist-top:
	$(call own_check,$(OWN_IR_TOP) IR_LOAD=bist,$(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl,$(OWN_BUILD)/ir/top_bist.log)

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

.PHONY: tm2-spacing
tm2-spacing:
	$(call own_check,,$(OWN_PYTHON) $(OWN_ROOT)/tests/tm2_spacing.py $(OWN_TOP_GDS) \
	    --markers $(OWN_BUILD)/tm2/top.lyrdb,$(OWN_BUILD)/tm2/top.log)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

OWN_FLAT = FLAT_TOP=panel_tx FLAT_PARTITION=link_partition \
    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(OWN_PARTITION_NETLIST) \
    FLAT_TOP_SPEF_SLOW=$(OWN_TOP_SPEF)/$(OWN_SLOW).spef FLAT_TOP_SPEF_FAST=$(OWN_TOP_SPEF)/$(OWN_FAST).spef \
    FLAT_PARTITION_SPEF_SLOW=$(OWN_PARTITION_SPEF)/$(OWN_SLOW).spef \
    FLAT_PARTITION_SPEF_FAST=$(OWN_PARTITION_SPEF)/$(OWN_FAST).spef \
    FLAT_LIBS_SLOW="$(OWN_LIBS_SLOW)" FLAT_LIBS_FAST="$(OWN_LIBS_FAST)" \
    FLAT_SDC=$(OWN_ROOT)/constraints/panel_tx.sdc FLAT_MODES="$(OWN_MODES)" FLAT_CORNERS="$(OWN_FLAT_CORNERS)" \
    FLAT_STA=$(OWN_STA) FLAT_THREADS=$(OWN_THREADS) FLAT_OUT=$(OWN_BUILD)/flat

.PHONY: flat-timing
flat-timing:
	$(call own_check,$(OWN_FLAT),$(OWN_STA) -no_init -no_splash -exit $(OWN_ROOT)/tests/flat_timing.tcl,$(OWN_BUILD)/flat/flat.log)

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# Each level on its own netlist and extraction at every corner and mode. The
# top alone reads the partitions as macros through their timing models, and
# the flat run reads them from their netlists and extraction behind the top.
CLOCK_SLEW_LIMIT       ?= 0.3
OWN_CLOCK_SLEW_CORNERS ?= slow typ fast
OWN_PARTITION_MODES    ?= func capture shift
OWN_PARTITION_VIEWS    ?= $(OWN_ROOT)/build/handoff/link_partition

OWN_SLEW = CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_CORNERS="$(OWN_CLOCK_SLEW_CORNERS)" \
    CLOCK_SLEW_STA=$(OWN_STA) CLOCK_SLEW_THREADS=$(OWN_THREADS)
OWN_SLEW_PARTITION = $(OWN_SLEW) CLOCK_SLEW_DESIGN=link_partition \
    CLOCK_SLEW_NETLIST=$(OWN_PARTITION_NETLIST) CLOCK_SLEW_SDC=$(OWN_ROOT)/constraints/link_partition.sdc \
    CLOCK_SLEW_SPEF_SLOW=$(OWN_PARTITION_SPEF)/$(OWN_SLOW).spef \
    CLOCK_SLEW_SPEF_TYP=$(OWN_PARTITION_SPEF)/$(OWN_TYP).spef \
    CLOCK_SLEW_SPEF_FAST=$(OWN_PARTITION_SPEF)/$(OWN_FAST).spef \
    CLOCK_SLEW_LIBS_SLOW="$(OWN_LIBS_SLOW)" CLOCK_SLEW_LIBS_TYP="$(OWN_LIBS_TYP)" \
    CLOCK_SLEW_LIBS_FAST="$(OWN_LIBS_FAST)" CLOCK_SLEW_MODES="$(OWN_PARTITION_MODES)"
OWN_SLEW_TOP = $(OWN_SLEW) CLOCK_SLEW_DESIGN=panel_tx \
    CLOCK_SLEW_NETLIST=$(OWN_TOP_NETLIST) CLOCK_SLEW_SDC=$(OWN_ROOT)/constraints/panel_tx.sdc \
    CLOCK_SLEW_SPEF_SLOW=$(OWN_TOP_SPEF)/$(OWN_SLOW).spef \
    CLOCK_SLEW_SPEF_TYP=$(OWN_TOP_SPEF)/$(OWN_TYP).spef \
    CLOCK_SLEW_SPEF_FAST=$(OWN_TOP_SPEF)/$(OWN_FAST).spef \
    CLOCK_SLEW_LIBS_SLOW="$(OWN_LIBS_SLOW) $(OWN_PARTITION_VIEWS)/link_partition_slow.lib" \
    CLOCK_SLEW_LIBS_TYP="$(OWN_LIBS_TYP) $(OWN_PARTITION_VIEWS)/link_partition_typ.lib" \
    CLOCK_SLEW_LIBS_FAST="$(OWN_LIBS_FAST) $(OWN_PARTITION_VIEWS)/link_partition_fast.lib" \
    CLOCK_SLEW_MODES="$(OWN_MODES)"
OWN_SLEW_FLAT = $(OWN_SLEW) CLOCK_SLEW_DESIGN=panel_tx CLOCK_SLEW_BLOCK=link_partition \
    CLOCK_SLEW_NETLIST=$(OWN_TOP_NETLIST) CLOCK_SLEW_BLOCK_NETLIST=$(OWN_PARTITION_NETLIST) \
    CLOCK_SLEW_SDC=$(OWN_ROOT)/constraints/panel_tx.sdc \
    CLOCK_SLEW_SPEF_SLOW=$(OWN_TOP_SPEF)/$(OWN_SLOW).spef \
    CLOCK_SLEW_SPEF_TYP=$(OWN_TOP_SPEF)/$(OWN_TYP).spef \
    CLOCK_SLEW_SPEF_FAST=$(OWN_TOP_SPEF)/$(OWN_FAST).spef \
    CLOCK_SLEW_BLOCK_SPEF_SLOW=$(OWN_PARTITION_SPEF)/$(OWN_SLOW).spef \
    CLOCK_SLEW_BLOCK_SPEF_TYP=$(OWN_PARTITION_SPEF)/$(OWN_TYP).spef \
    CLOCK_SLEW_BLOCK_SPEF_FAST=$(OWN_PARTITION_SPEF)/$(OWN_FAST).spef \
    CLOCK_SLEW_LIBS_SLOW="$(OWN_LIBS_SLOW)" CLOCK_SLEW_LIBS_TYP="$(OWN_LIBS_TYP)" \
    CLOCK_SLEW_LIBS_FAST="$(OWN_LIBS_FAST)" CLOCK_SLEW_MODES="$(OWN_MODES)"

OWN_SLEW_TCL = $(OWN_STA) -no_init -no_splash -exit $(OWN_ROOT)/tests/clock_slew.tcl

.PHONY: clock-slew clock-slew-partition clock-slew-top clock-slew-flat
clock-slew:
	$(call own_targets,clock-slew-partition clock-slew-top clock-slew-flat)

clock-slew-partition:
	$(call own_check,$(OWN_SLEW_PARTITION) CLOCK_SLEW_OUT=$(OWN_BUILD)/clock_slew/partition,$(OWN_SLEW_TCL),$(OWN_BUILD)/clock_slew/partition.log)

clock-slew-top:
	$(call own_check,$(OWN_SLEW_TOP) CLOCK_SLEW_OUT=$(OWN_BUILD)/clock_slew/top,$(OWN_SLEW_TCL),$(OWN_BUILD)/clock_slew/top.log)

clock-slew-flat:
	$(call own_check,$(OWN_SLEW_FLAT) CLOCK_SLEW_OUT=$(OWN_BUILD)/clock_slew/flat,$(OWN_SLEW_TCL),$(OWN_BUILD)/clock_slew/flat.log)

# -----------------------------------------------------------------------------
# All
# -----------------------------------------------------------------------------

.PHONY: own-checks
own-checks:
	$(call own_targets,hold-buffers-partition hold-buffers-top spare-cells-partition spare-cells-top \
	    $(OWN_IR_TARGETS) tm2-spacing flat-timing clock-slew-partition clock-slew-top clock-slew-flat)

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Sign-off's faults check runs each target below in its own copy of the
# project and then the check that must catch the fault. A target writes its
# fault over the check's own input, so it must never run in a working tree.
.PHONY: plant-flat-slack plant-hold-area plant-hold-spare-pads plant-hold-spare-chain \
    plant-spare-cells-partition plant-spare-cells-top plant-spare-cross-tie-partition plant-spare-cross-tie-top \
    plant-ir-taps plant-ir-bist plant-tm2-run plant-clock-slew-partition plant-clock-slew-top

# Unplaced hold-named delay cells worth 3% of the partition's cell area
plant-hold-area:
	env $(OWN_HOLD_PARTITION) HOLD_FAULT_DEF=$(OWN_PARTITION_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/hold_buffers.tcl
	mv $(OWN_PARTITION_DEF).fault $(OWN_PARTITION_DEF)

# Every spare buffer, inverter and delay cell of the top in use as a pad
plant-hold-spare-pads:
	env $(OWN_HOLD_TOP) HOLD_FAULT_SPARE_DEF=$(OWN_TOP_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/hold_buffers.tcl
	mv $(OWN_TOP_DEF).fault $(OWN_TOP_DEF)

# The same cells of every top group chained between spares alone
plant-hold-spare-chain:
	env $(OWN_HOLD_TOP) HOLD_FAULT_SPARE_CHAIN_DEF=$(OWN_TOP_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/hold_buffers.tcl
	mv $(OWN_TOP_DEF).fault $(OWN_TOP_DEF)

# Every second spare group taken out
plant-spare-cells-partition:
	env $(OWN_SPARE_PARTITION) SPARE_FAULT_DEF=$(OWN_PARTITION_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl
	mv $(OWN_PARTITION_DEF).fault $(OWN_PARTITION_DEF)

plant-spare-cells-top:
	env $(OWN_SPARE_TOP) SPARE_FAULT_DEF=$(OWN_TOP_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl
	mv $(OWN_TOP_DEF).fault $(OWN_TOP_DEF)

# Every spare cell with one input on the next group's tie
plant-spare-cross-tie-partition:
	env $(OWN_SPARE_PARTITION) SPARE_FAULT_CROSS_DEF=$(OWN_PARTITION_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl
	mv $(OWN_PARTITION_DEF).fault $(OWN_PARTITION_DEF)

plant-spare-cross-tie-top:
	env $(OWN_SPARE_TOP) SPARE_FAULT_CROSS_DEF=$(OWN_TOP_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/spare_cells.tcl
	mv $(OWN_TOP_DEF).fault $(OWN_TOP_DEF)

# One supply tap left to each rail
plant-ir-taps:
	env $(OWN_IR_PARTITION) IR_LOAD=shift IR_FAULT_DEF=$(OWN_PARTITION_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl
	mv $(OWN_PARTITION_DEF).fault $(OWN_PARTITION_DEF)

plant-ir-bist:
	env $(OWN_IR_TOP) IR_LOAD=bist IR_FAULT_DEF=$(OWN_TOP_DEF).fault $(OWN_TCL) $(OWN_ROOT)/tests/ir_shift.tcl
	mv $(OWN_TOP_DEF).fault $(OWN_TOP_DEF)

# A TopMetal2 line 4 um beside a wide one. KLayout takes the format of the
# copy from its name, which must end in .gds.
plant-tm2-run:
	$(OWN_PYTHON) $(OWN_ROOT)/tests/tm2_spacing.py $(OWN_TOP_GDS) --fault $(OWN_TOP_GDS:.gds=.fault.gds)
	mv $(OWN_TOP_GDS:.gds=.fault.gds) $(OWN_TOP_GDS)

# The partition's slow-corner parasitics scaled a thousandfold
plant-flat-slack:
	sed -E 's/^\*C_UNIT +[0-9.]+ +/*C_UNIT 1000 /' $(OWN_PARTITION_SPEF)/$(OWN_SLOW).spef > $(OWN_PARTITION_SPEF)/$(OWN_SLOW).fault.spef
	mv $(OWN_PARTITION_SPEF)/$(OWN_SLOW).fault.spef $(OWN_PARTITION_SPEF)/$(OWN_SLOW).spef

# The clock tree buffer with the largest load made the kit's weakest buffer
plant-clock-slew-partition:
	env $(OWN_SLEW_PARTITION) CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=slow CLOCK_SLEW_OUT=$(OWN_BUILD)/clock_slew/fault \
	    CLOCK_SLEW_FAULT_NETLIST=$(OWN_PARTITION_NETLIST).fault $(OWN_SLEW_TCL)
	mv $(OWN_PARTITION_NETLIST).fault $(OWN_PARTITION_NETLIST)

plant-clock-slew-top:
	env $(OWN_SLEW_TOP) CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=slow CLOCK_SLEW_OUT=$(OWN_BUILD)/clock_slew/fault \
	    CLOCK_SLEW_FAULT_NETLIST=$(OWN_TOP_NETLIST).fault $(OWN_SLEW_TCL)
	mv $(OWN_TOP_NETLIST).fault $(OWN_TOP_NETLIST)
