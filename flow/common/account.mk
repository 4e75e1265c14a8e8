# =============================================================================
# account.mk
# Account of both levels' standard cells by class, stage and path
# =============================================================================

# After make signoff, each level's account reads the final DEF, the DEFs
# that the flow wrote after each stage (which stage put a cell in), and the
# sign-off run's own power of every instance (build/signoff/NAME/power). The
# top's also reads the worst setup path through every setup-repair buffer,
# timed on sign-off's parasitics in the functional mode (buffer_paths.tcl).
#   make cell-account            both levels, build/reports/account_*.txt

ACCOUNT_REPORTS  = $(BUILD)/reports
ACCOUNT_SCRIPT   = $(PROJECT_ROOT)/flow/common/cell_account.py
ACCOUNT_SIGNOFF ?= $(BUILD)/signoff
ACCOUNT_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACCOUNT_PYTHON  ?= python3

ACCOUNT_PARTITION_LEFS = $(ACCOUNT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $(ACCOUNT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ACCOUNT_TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(ACCOUNT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(ACCOUNT_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $(BUILD)/partition/final/link_partition.lef

ACCOUNT_PARTITION_STAGES = $(foreach stage,placed spares cts grt routed,$(stage)=$(BUILD)/partition/$(stage).def)
ACCOUNT_TOP_STAGES = $(foreach stage,placed spares cts grt routed,$(stage)=$(BUILD)/top/$(stage).def) \
    pre_eco=$(BUILD)/top/pre_eco/panel_tx.def

.PHONY: cell-account cell-account-partition cell-account-top
cell-account: cell-account-partition cell-account-top

cell-account-partition:
	@mkdir -p $(ACCOUNT_REPORTS)
	$(ACCOUNT_PYTHON) $(ACCOUNT_SCRIPT) --lef $(ACCOUNT_PARTITION_LEFS) \
	    --def $(BUILD)/partition/final/link_partition.def --stage $(ACCOUNT_PARTITION_STAGES) \
	    --macros RM_IHPSG13_2P_512x32_c2_bm_bist \
	    --power $(ACCOUNT_SIGNOFF)/link_partition/power/instances.tsv \
	    --title "link_partition" > $(ACCOUNT_REPORTS)/account_partition.txt.part
	mv $(ACCOUNT_REPORTS)/account_partition.txt.part $(ACCOUNT_REPORTS)/account_partition.txt

# The worst path through each setup-repair buffer of the final top
$(ACCOUNT_REPORTS)/buffer_paths_top.txt: $(BUILD)/top/final/panel_tx.def $(PROJECT_ROOT)/flow/common/buffer_paths.tcl
	@mkdir -p $(ACCOUNT_REPORTS)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/buffer_paths.tcl RUN_LOG_NAME_STEM=buffer_paths \
	    BUFFER_DB=$(TOP_ECO_SLEW_RESULTS)/6_final.odb BUFFER_MODE=func \
	    BUFFER_SPEF_SLOW=$(ACCOUNT_SIGNOFF)/panel_tx/parasitics/slow_1p08V_125C.spef \
	    BUFFER_SPEF_FAST=$(ACCOUNT_SIGNOFF)/panel_tx/parasitics/fast_1p32V_m40C.spef \
	    BUFFER_OUT=$@.part BUFFER_PREFIXES="rebuffer clone split" \
	    REPORT_SDC_HOOK=$(TOP_FLOW)/port_reference.tcl
	mv $@.part $@

cell-account-top: $(ACCOUNT_REPORTS)/buffer_paths_top.txt
	$(ACCOUNT_PYTHON) $(ACCOUNT_SCRIPT) --lef $(ACCOUNT_TOP_LEFS) \
	    --def $(BUILD)/top/final/panel_tx.def --stage $(ACCOUNT_TOP_STAGES) \
	    --power $(ACCOUNT_SIGNOFF)/panel_tx/power/instances.tsv \
	    --slack $(ACCOUNT_REPORTS)/buffer_paths_top.txt \
	    --title "panel_tx" > $(ACCOUNT_REPORTS)/account_top.txt.part
	mv $(ACCOUNT_REPORTS)/account_top.txt.part $(ACCOUNT_REPORTS)/account_top.txt
