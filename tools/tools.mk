# =============================================================================
# tools.mk
# Commands of synthesis, layout, simulation and equivalence
# =============================================================================

# Every run is pinned to this many threads, so that it repeats exactly
TOOL_THREADS := 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The script reads SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_REPORTS and, where set, SYNTH_BLACKBOXES and SYNTH_MACRO_LIBS.
SYNTH_CMD = SYNTH_THREADS=$(TOOL_THREADS) gatesyn $(PROJECT_ROOT)/tools/synth.tcl

# Netlist that synthesis writes for a level: $(call synth_netlist,AREA,TOP)
synth_netlist = $(PROJECT_ROOT)/build/$(1)/synth/$(2).v

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# OpenROAD-flow-scripts runs its steps on this executable
export OPENROAD_EXE := $(or $(shell command -v laypnr),laypnr-is-not-installed)
PNR_CMD = $(OPENROAD_EXE) -no_init -threads $(TOOL_THREADS) -exit

# Repair of a routed design on extracted wires, which the layout scripts
# source and call as routed_repair
export ROUTED_REPAIR_TCL := $(PROJECT_ROOT)/tools/routed_repair.tcl

# Hold repair of a routed design that moves no placed cell, which the hold
# ECO sources and calls as hold_repair
export HOLD_REPAIR_TCL := $(PROJECT_ROOT)/tools/hold_repair.tcl

# Options of the detailed router: antennas left after the global route are
# cured with metal bridges inside the detailed route
export ROUTER_ANTENNA_ARGS := -bridge_antennas

# Setup repair before routing of the failing ends alone, which the layout
# scripts source and call as setup_repair
export SETUP_REPAIR_TCL := $(PROJECT_ROOT)/tools/setup_repair.tcl

# The layout tool draws no picture; OpenROAD's viewer reads the DEF
VIEW_CMD := $(or $(shell command -v openroad),openroad-is-not-installed)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Four-state event simulation, compiled and run at once: SIM4_CMD --top TB
# FILES. It exits 1 on $error or a failed assertion. Library files (the
# kit's cell and SRAM models) go behind SIM4_LIBRARY.
SIM4_CMD     = poppy sim --threads $(TOOL_THREADS) --seed 1 -nospecify
SIM4_LIBRARY = -v

# Two-state simulation in Verilator's terms: SIM2_CMD --top-module TB
# --Mdir DIR FILES builds DIR/VTB
SIM2_CMD = poppy verilate --binary --timing -j $(TOOL_THREADS)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The script reads EQUIV_TOP, EQUIV_RTL, EQUIV_NETLIST, EQUIV_HINTS,
# EQUIV_DIR, EQUIV_CLOCKS and EQUIV_LIB; only exit 0 is a proof.
EQUIV_CMD = EQUIV_THREADS=$(TOOL_THREADS) bash $(PROJECT_ROOT)/tools/equivalence.sh

# Folder of the hints that synthesis leaves for the equivalence checker
synth_hints = $(PROJECT_ROOT)/build/$(1)/synth/stages
