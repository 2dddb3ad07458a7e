# Back-end stages and checks

include tools/backend.mk

PYTHON_EXE ?= /opt/eda/bin/python
SHIFT_SDC ?= constraints/shift.sdc
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
SIGNOFF_LIMITS := signoff/$(DESIGN_TOP).limits.toml
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN_TOP)/report.json
SCAN_DIR := $(LAYOUT_DIR)/scan
ROUTED_PICTURE ?= $(BUILD)/$(DESIGN_TOP)_routed.png

.PHONY: cts groute route eco final views picture-routed check-clock check-vt port-timing scan-enable-tree scan-shift signoff

# Stage inputs, hashed as the Makefile's stages are
CTS_INPUTS := $(LAYOUT_DIR)/place.sha flow/cts.tcl flow/stacks.tcl flow/corners.tcl flow/port_margin.tcl tools/timing.tcl
GROUTE_INPUTS := $(LAYOUT_DIR)/cts.sha flow/groute.tcl flow/port_margin.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/groute.sha flow/route.tcl
ECO_INPUTS := $(LAYOUT_DIR)/route.sha flow/eco.tcl flow/port_margin.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/eco.sha flow/final.tcl $(SHIFT_SDC)
VIEWS_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef \
  $(LAYOUT_DIR)/final.log $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl flow/slices.tcl scripts/check_slices.tcl \
  scripts/check_views.tcl scripts/check_view_timing.tcl scripts/check_view_gds.py scripts/power_model.py \
  scripts/power_sources.py $(SIGNOFF_LIMITS) $(wildcard $(SIGNOFF_REPORT))

# The stage rules serve a folder that the flow builds. The patched layout's folder has the patch stage's own
# rules, so a make that checks that folder sets LAYOUT_STAGES=0 and leaves these out.
LAYOUT_STAGES ?= 1
ifneq ($(LAYOUT_STAGES),0)
$(LAYOUT_DIR)/cts.sha: FORCE | $(LAYOUT_DIR)/place.odb
	@$(call stage_hash,$(CTS_INPUTS))
$(LAYOUT_DIR)/groute.sha: FORCE | $(LAYOUT_DIR)/cts.odb
	@$(call stage_hash,$(GROUTE_INPUTS))
$(LAYOUT_DIR)/route.sha: FORCE | $(LAYOUT_DIR)/groute.odb
	@$(call stage_hash,$(ROUTE_INPUTS))
$(LAYOUT_DIR)/eco.sha: FORCE | $(LAYOUT_DIR)/route.odb
	@$(call stage_hash,$(ECO_INPUTS))
$(LAYOUT_DIR)/final.sha: FORCE | $(LAYOUT_DIR)/eco.odb
	@$(call stage_hash,$(FINAL_INPUTS))
endif
$(VIEWS_DIR)/views.sha: FORCE | $(LAYOUT_DIR)/final.odb
	@$(call stage_hash,$(VIEWS_INPUTS))

ifneq ($(LAYOUT_STAGES),0)
# Clock tree: trunk, gate copies, trees, tap balance and repair
cts: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	@echo "clock tree"
	$(call run_layout,flow/cts.tcl,$(LAYOUT_DIR)/cts.log)
	grep -E '^cts:|^Clock |latency$$|skew$$' $(LAYOUT_DIR)/cts.log

# Global routing: global route, repair on its wires and antenna jumpers
groute: $(LAYOUT_DIR)/groute.odb
$(LAYOUT_DIR)/groute.odb: $(LAYOUT_DIR)/groute.sha
	@echo "global routing"
	$(call run_layout,flow/groute.tcl,$(LAYOUT_DIR)/groute.log)
	grep -E '^groute:' $(LAYOUT_DIR)/groute.log

# Routing: detailed route, fill and extraction
route: $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha
	@echo "routing"
	$(call run_layout,flow/route.tcl,$(LAYOUT_DIR)/route.log)
	grep -E '^route:' $(LAYOUT_DIR)/route.log

# ECO: repair of what the routed layout still misses
eco: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha
	@echo "ECO"
	$(call run_layout,flow/eco.tcl,$(LAYOUT_DIR)/eco.log)
	grep -E '^eco:' $(LAYOUT_DIR)/eco.log

# Final layout, netlist, parasitics and timing report of both modes
final: $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha
	@echo "final layout"
	$(call run_layout_with,flow/final.tcl,$(LAYOUT_DIR)/final.log,SHIFT_SDC=$(SHIFT_SDC))
	grep -E '^final:' $(LAYOUT_DIR)/final.log

endif

# GDS of the final layout, with the cells' layouts merged in: $(call merge_gds,FOLDER)
define merge_gds
	@echo "GDS"
	$(PYTHON_EXE) flow/gds_merge.py --def $(1)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef) \
	  $(foreach vt,L SL R,--lef $(abspath $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)) \
	  $(foreach macro,fakeram_256x128 fakeram_256x64,--lef $(abspath $(PLATFORM_DIR)/lef/$(macro).lef)) \
	  $(foreach vt,L SL R,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty '^fakeram' --out $(1)/final.gds > $(1)/gds.log 2>&1 || { cat $(1)/gds.log; exit 1; }
	cat $(1)/gds.log
endef
ifneq ($(LAYOUT_STAGES),0)
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds_merge.py
	$(call merge_gds,$(LAYOUT_DIR))
endif

# Hand-off views: constraints as timed, a timing view per corner, each from a session of its own, then the
# abstract, netlist, parasitics, GDS, slice placement and power model, each read back once it is written
# The power model needs the sign-off report of this layout, so make signoff writes the views after its run.
# The timing views' SDC leaves out the driving cell of the ports, whose delay would otherwise enter every arc.
views: $(VIEWS_DIR)/views.done
$(VIEWS_DIR)/views.done: $(VIEWS_DIR)/views.sha $(LAYOUT_DIR)/final.gds
	@echo "hand-off views"
	rm -f $@
	mkdir -p $(VIEWS_LOGS)
	$(call run_layout_with,flow/views.tcl,$(VIEWS_LOGS)/constraints.log,\
	  VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC))
	grep -v '^set_driving_cell' $(VIEWS_DIR)/func.sdc > $(VIEWS_LOGS)/timing_views.sdc
	$(call run_layout_with,flow/views.tcl,$(VIEWS_LOGS)/fast.log,\
	  VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_LOGS)/timing_views.sdc)
	$(call run_layout_with,flow/views.tcl,$(VIEWS_LOGS)/typical.log,\
	  VIEW_CORNER=typical VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_LOGS)/timing_views.sdc)
	$(call run_layout_with,flow/views.tcl,$(VIEWS_LOGS)/slow.log,\
	  VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_LOGS)/timing_views.sdc)
	grep -hE '^views:' $(VIEWS_LOGS)/constraints.log $(VIEWS_LOGS)/fast.log $(VIEWS_LOGS)/typical.log \
	  $(VIEWS_LOGS)/slow.log
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(DESIGN_TOP).v
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN_TOP).spef
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN_TOP).gds
	cp flow/slices.tcl scripts/check_slices.tcl $(VIEWS_DIR)/slices/
	python3 scripts/power_model.py --top $(DESIGN_TOP) --def $(LAYOUT_DIR)/final.def --limits $(SIGNOFF_LIMITS) \
	  --report $(SIGNOFF_REPORT) --out $(VIEWS_DIR)/$(DESIGN_TOP)_power.toml
	@echo "views: reading the abstract and the timing views back"
	$(call run_layout_with,scripts/check_views.tcl,$(VIEWS_LOGS)/check_views.log,VIEWS_DIR=$(VIEWS_DIR))
	grep -E '^(check|PASS|FAIL)' $(VIEWS_LOGS)/check_views.log
	@echo "views: timing the netlist with the delivered constraints and parasitics"
	$(call run_layout_with,scripts/check_view_timing.tcl,$(VIEWS_LOGS)/check_func.log,VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_MODE=func NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v SDC_FILE=$(VIEWS_DIR)/func.sdc FINAL_LOG=$(LAYOUT_DIR)/final.log)
	grep -E '^(check|PASS|FAIL)' $(VIEWS_LOGS)/check_func.log
	$(call run_layout_with,scripts/check_view_timing.tcl,$(VIEWS_LOGS)/check_shift.log,VIEWS_DIR=$(VIEWS_DIR) \
	  VIEW_MODE=shift NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v SDC_FILE=$(VIEWS_DIR)/shift.sdc FINAL_LOG=$(LAYOUT_DIR)/final.log)
	grep -E '^(check|PASS|FAIL)' $(VIEWS_LOGS)/check_shift.log
	@echo "views: reading the GDS back against the abstract"
	$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEWS_DIR)/$(DESIGN_TOP).gds --lef $(VIEWS_DIR)/$(DESIGN_TOP).lef \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt
	touch $@

# Picture of the routed layout
picture-routed: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(LAYOUT_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$@ \
	openroad -gui -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1 \
	  || { tail $(LAYOUT_DIR)/picture_routed.log; exit 1; }
	@echo "picture: $@"

# Clock insertion delay and skew over every sink at every corner, on the final extracted layout
check-clock: $(LAYOUT_DIR)/final.odb
	$(call run_layout,scripts/check_clock.tcl,$(LAYOUT_DIR)/check_clock.log)
	sed -n '/^check: /p; /^corner /,/^$$/p; /^PASS/p' $(LAYOUT_DIR)/check_clock.log

# Setup requirement and arrival of the worst path through each stream port group, slow corner
port-timing: $(LAYOUT_DIR)/final.odb
	$(call run_layout,scripts/port_timing.tcl,$(LAYOUT_DIR)/port_timing.log)
	grep '^port_timing:' $(LAYOUT_DIR)/port_timing.log

# Scan enable tree in shift mode: levels, SE pins reached, arrivals and slack at the slow and fast corners
scan-enable-tree: $(LAYOUT_DIR)/final.odb
	$(call run_layout_with,scripts/scan_enable_tree.tcl,$(LAYOUT_DIR)/scan_enable_tree.log,SDC_FILE=$(SHIFT_SDC))
	grep '^scan_enable_tree:' $(LAYOUT_DIR)/scan_enable_tree.log

# SLVT share of the final netlist
check-vt: $(LAYOUT_DIR)/final.odb
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.v

# Scan shift through every chain of the routed netlist, with the late delays of the slow corner and the
# early ones of the fast corner
SCAN_FILES = $(LAYOUT_DIR)/final.v $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v \
  $(sort $(wildcard tb/models/fakeram_*.sv)) tests/scan/scan_shift_tb.sv
scan-shift: $(LAYOUT_DIR)/final.odb tests/scan/chains.tcl tests/scan/scan_shift_tb.sv
	@echo "scan: chains of the final layout"
	mkdir -p $(SCAN_DIR)
	$(call run_layout_with,tests/scan/chains.tcl,$(SCAN_DIR)/chains.log,SDC_FILE=$(SHIFT_SDC) SCAN_DIR=$(SCAN_DIR))
	grep -E '^scan:' $(SCAN_DIR)/chains.log
	@echo "scan: cell models renamed from the kit's RVT files"
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > $(SCAN_DIR)/cells_L.v
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > $(SCAN_DIR)/cells_SL.v
	@failed=0; for run in slow:max fast:min; do \
	  corner=$${run%%:*}; delays=$${run##*:}; \
	  echo "scan: shift at 200 MHz with the $$corner corner's $$delays delays"; \
	  $(call run_scan_shift,$$corner,$$delays,$(SCAN_FILES),$(SCAN_DIR)) || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# Sign-off: the base, the ECO and the derivative to GDS, sign-off of each, then the hand-off views and the own checks
# One run takes 20 to 24 GB and two at once about 32 GB of a 48 GB machine, so the base and the ECO run one
# after the other while the derivative runs beside them (SIGNOFF_ARGS=--record renews the run records). The
# views and pictures come from the two layouts that ship, the patched layout and the derivative, after their
# sign-off runs, because the power model takes its workload power from the run's report. The own checks run
# on every layout, each through its own targets. Every check runs even when an earlier one fails, and the
# target ends with one line for each configuration and fails unless every line passes.
SIGNOFF_CHECKS := check-clock check-vt scan-shift scan-enable-tree check-slices check-floorplan
SIGNOFF_ARGS ?=
signoff: base eco compact
	@rm -f $(BUILD)/signoff_*.log
	@{ signoff run signoff/$(DESIGN_TOP).toml -j $(TOOL_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$(DESIGN_TOP).log 2>&1; \
	  signoff run signoff/$(DESIGN_TOP)_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$(DESIGN_TOP)_eco.log 2>&1; } & \
	signoff run signoff/$(DESIGN_TOP)_compact.toml -j $(TOOL_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_$(DESIGN_TOP)_compact.log 2>&1; \
	wait
	@base=""; eco=""; compact=""; \
	for config in $(DESIGN_TOP) $(DESIGN_TOP)_eco $(DESIGN_TOP)_compact; do \
	  echo "signoff: $$config"; sed -n '/^PASS\|^FAIL\|^OPEN\|^N\/A\|^SIGNOFF/p' $(BUILD)/signoff_$$config.log; \
	done; \
	tail -1 $(BUILD)/signoff_$(DESIGN_TOP).log | grep -q '^SIGNOFF PASS' || base="$$base sign-off"; \
	tail -1 $(BUILD)/signoff_$(DESIGN_TOP)_eco.log | grep -q '^SIGNOFF PASS' || eco="$$eco sign-off"; \
	tail -1 $(BUILD)/signoff_$(DESIGN_TOP)_compact.log | grep -q '^SIGNOFF PASS' || compact="$$compact sign-off"; \
	$(MAKE) --no-print-directory eco-views || eco="$$eco views"; \
	$(MAKE) --no-print-directory eco-picture-routed || eco="$$eco picture-routed"; \
	$(MAKE) --no-print-directory compact-views || compact="$$compact views"; \
	$(MAKE) --no-print-directory compact-picture-routed || compact="$$compact picture-routed"; \
	for check in $(SIGNOFF_CHECKS); do \
	  CHECK_DB=$(LAYOUT_DIR)/final.odb $(MAKE) --no-print-directory $$check || base="$$base $$check"; \
	  $(MAKE) --no-print-directory eco-$$check || eco="$$eco $$check"; \
	  CHECK_DB=$(COMPACT_DIR)/final.odb $(MAKE) --no-print-directory compact-$$check || compact="$$compact $$check"; \
	done; \
	$(MAKE) --no-print-directory four-state || base="$$base four-state"; \
	$(MAKE) --no-print-directory eco-four-state || { eco="$$eco four-state"; compact="$$compact four-state"; }; \
	for config in base eco compact; do \
	  eval "failed=\$$$$config"; \
	  if [ -n "$$failed" ]; then echo "signoff: $$config FAILED:$$failed"; else echo "signoff: $$config SIGNOFF PASS, and every own check passed"; fi; \
	done; \
	test -z "$$base$$eco$$compact"
