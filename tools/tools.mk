# Tool commands and the recipes that hold their options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Every run is held to four threads, pinned so that results repeat
TOOL_THREADS := 4

# Synthesis of the top, writing $(SYNTH_DIR)/synth.v and its reports
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN_TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2 } $$3 ~ /^(DFF|SDF)/ { flops += $$1 } \
	  END { printf "synthesis: %d standard cells, %d flops, standard-cell area %.1f um2\n", cells, flops, area }' \
	  $(SYNTH_DIR)/synth_cells.rpt
endef

# One layout script on the router's Tcl shell: $(call run_layout,SCRIPT,LOG)
define run_layout
	mkdir -p $(LAYOUT_DIR)
	DESIGN_TOP=$(DESIGN_TOP) LANES=$(LANES) NETLIST=$(SYNTH_DIR)/synth.v SDC_FILE=$(FUNC_SDC) \
	LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(TOOL_THREADS) \
	$(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
