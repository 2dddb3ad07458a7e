# Tool command lines of the back end

# One layout script with extra settings in its environment: $(call run_layout_with,SCRIPT,LOG,SETTINGS)
define run_layout_with
	mkdir -p $(LAYOUT_DIR)
	DESIGN_TOP=$(DESIGN_TOP) LANES=$(LANES) NETLIST=$(SYNTH_DIR)/synth.v SDC_FILE=$(FUNC_SDC) \
	LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(TOOL_THREADS) $(3) \
	$(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Scan shift run of the routed netlist with one corner's delays: $(call run_scan_shift,CORNER,min|max,FILES,FOLDER)
# The simulator only counts timing check violations, so the count in its last line must be 0. A violation
# also turns the flop unknown, which the testbench then sees.
define run_scan_shift
	$(SIM) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps --top scan_shift_tb +incdir+$(4) +scan_shift \
	  -sdf $(2):scan_shift_tb.dut=$(4)/$(1).sdf -tchk_xgen $(3) > $(4)/shift_$(1).log 2>&1; \
	  status=$$?; grep -E '^scan:|^\[tchk\]|ERROR' $(4)/shift_$(1).log | head -40; \
	  test $$status -eq 0 && grep -q '^scan: PASS' $(4)/shift_$(1).log && \
	  grep -q '^\[tchk\] .*: 0 violation' $(4)/shift_$(1).log
endef
