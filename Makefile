# Zone optimizer build

DESIGN_TOP := zone_optimizer
LANES ?= 6
BUILD := build
SYNTH_DIR ?= $(BUILD)/$(DESIGN_TOP)
LAYOUT_DIR ?= $(BUILD)/$(DESIGN_TOP)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FUNC_SDC := constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

all: place

include tools/tools.mk
-include tools/equiv.mk
include tools/sim.mk
include tb/bench.mk
include tests/power/power.mk

.PHONY: all synth floorplan global place picture check-floorplan check-slices column-crossings early clean FORCE
.PHONY: ci model-tests signoff-front flow-slack final-checks final-equiv layouts layouts-block layouts-compact

# Stage inputs
# A stage reruns when the content of its inputs changes, not their dates. Each stage's .sha file is
# rewritten only when the hash differs, and the stage's outputs depend on that file alone.
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
FLOORPLAN_INPUTS := $(SYNTH_DIR)/synth.v $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/pdn.tcl flow/stacks.tcl flow/scan.tcl
GLOBAL_INPUTS := $(LAYOUT_DIR)/floorplan.sha flow/global.tcl flow/slices.tcl flow/macro_gates.tcl flow/regions.tcl flow/spares.tcl flow/chains.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/global.sha flow/place.tcl flow/reports.tcl tools/repair.tcl

# Settings of the floorplan stage, which a derivative gives on make's command line (empty for the block)
# They reach the layout scripts through the environment and enter every stage's hash when set.
FLOORPLAN_VARIABLES := FLOORPLAN_ROWS FLOORPLAN_UTILIZATION FLOORPLAN_CHANNELS FLOORPLAN_REGION_MARGIN FLOORPLAN_HIST_PITCH \
  FLOORPLAN_LANE_COLUMNS FLOORPLAN_RESET_SITE FLOORPLAN_MOUTHS FLOORPLAN_EAST \
  FLOORPLAN_MARGIN_SIDES FLOORPLAN_LANE_ROWS FLOORPLAN_MOUTH_ROWS FLOORPLAN_GATE_CLEAR GROUTE_M3_ADJUSTMENT \
  GROUTE_UPPER_ADJUSTMENT
$(foreach variable,$(FLOORPLAN_VARIABLES),$(eval $(variable) ?=))
export $(FLOORPLAN_VARIABLES)
FLOORPLAN_SETTINGS = $(strip $(foreach variable,$(FLOORPLAN_VARIABLES),$(if $($(variable)),$(variable)=$($(variable)))))

define stage_hash
	mkdir -p $(@D)
	new=$@.$$$$.new; { echo LANES=$(LANES)$(if $(FLOORPLAN_SETTINGS), $(FLOORPLAN_SETTINGS)); sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(SYNTH_DIR)/synth.sha: FORCE
	@$(call stage_hash,$(SYNTH_INPUTS))
$(LAYOUT_DIR)/floorplan.sha: FORCE | $(SYNTH_DIR)/synth.v
	@$(call stage_hash,$(FLOORPLAN_INPUTS))
$(LAYOUT_DIR)/global.sha: FORCE | $(LAYOUT_DIR)/floorplan.odb
	@$(call stage_hash,$(GLOBAL_INPUTS))
$(LAYOUT_DIR)/place.sha: FORCE | $(LAYOUT_DIR)/global.odb
	@$(call stage_hash,$(PLACE_INPUTS))

# Synthesis
synth: $(SYNTH_DIR)/synth.v
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/synth.sha
	@echo "synthesis of $(DESIGN_TOP) at LANES=$(LANES)"
	$(run_synthesis)

# Floorplan: outline, macros, taps, pins, power grid and scan replacement
floorplan: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	@echo "floorplan"
	$(call run_layout,flow/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)
	grep -E '^(floorplan|macros|pins|pdn|scan):' $(LAYOUT_DIR)/floorplan.log

# Global placement: slices, timing-driven spreading and scan stitching
global: $(LAYOUT_DIR)/global.odb
$(LAYOUT_DIR)/global.odb: $(LAYOUT_DIR)/global.sha
	@echo "global placement"
	$(call run_layout,flow/global.tcl,$(LAYOUT_DIR)/global.log)
	grep -E '^(slices|macro_gates|spares|chains|global):' $(LAYOUT_DIR)/global.log

# Placement: repair, legalization and the placed timing report
place: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sha
	@echo "placement"
	$(call run_layout,flow/place.tcl,$(LAYOUT_DIR)/place.log)
	grep -E '^(place|report):' $(LAYOUT_DIR)/place.log

# Clock tree, routing, final views and ECOs
include flow/backend.mk

# Base check, and the level ceiling as an ECO on the base
include flow/base.mk
include eco/eco.mk

# Compact derivative of release 1.4
include flow/compact.mk

# Layout picture of the placed design
picture: $(BUILD)/$(DESIGN_TOP)_placed.png
$(BUILD)/$(DESIGN_TOP)_placed.png: $(LAYOUT_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(LAYOUT_DIR)/place.def IMAGE_FILE=$@ \
	openroad -gui -exit -no_init -no_splash -threads $(TOOL_THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: $@"

# Checks of the placed design, or of the database in CHECK_DB
# LAYOUT_REFERENCE names the folder that holds the floorplan and the scripted sites, when it is not the layout's.
LAYOUT_REFERENCE ?= $(LAYOUT_DIR)
export LAYOUT_REFERENCE
check-floorplan: $(LAYOUT_REFERENCE)/place.odb
	$(call run_layout,scripts/check_floorplan.tcl,$(LAYOUT_DIR)/check_floorplan.log)
	grep -E '^(check|PASS|FAIL)' $(LAYOUT_DIR)/check_floorplan.log
check-slices: $(LAYOUT_REFERENCE)/place.odb
	$(call run_layout,scripts/check_slices.tcl,$(LAYOUT_DIR)/check_slices.log)
	grep -E '^(check|PASS|FAIL)' $(LAYOUT_DIR)/check_slices.log
column-crossings: $(LAYOUT_DIR)/place.odb
	$(call run_layout,scripts/column_crossings.tcl,$(LAYOUT_DIR)/column_crossings.log)
	grep -E '^crossings:' $(LAYOUT_DIR)/column_crossings.log

# Constraints and taps of the placed design, before routing
early: $(LAYOUT_DIR)/place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(LAYOUT_DIR)/place.def --out $(BUILD)/signoff/early

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(ECO_DIR) $(COMPACT_DIR) $(BUILD)/eco $(BUILD)/signoff/early \
	  $(BUILD)/signoff/early_compact $(BUILD)/$(DESIGN_TOP)_placed.png $(BUILD)/$(DESIGN_TOP)_routed.png \
	  $(BUILD)/$(DESIGN_TOP)_compact_routed.png

# Reference model tests
model-tests:
	python3 -m unittest discover -s tests/model -v

# Sign-off groups that need only the sources: lock, design and bench of the base, of the ECO with its
# mutants and coverage, since the changed RTL is the one that ships, and of the derivative
signoff-front: eco-source
	@failed=""; \
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/front || failed="$$failed base"; \
	signoff run signoff/$(DESIGN_TOP)_eco.toml --only lock,design,bench,mutants,coverage -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/front_eco || failed="$$failed eco"; \
	signoff run signoff/$(DESIGN_TOP)_compact.toml --only lock,design,bench -j $(TOOL_THREADS) \
	  --out $(BUILD)/signoff/front_compact || failed="$$failed compact"; \
	if [ -n "$$failed" ]; then echo "signoff-front: FAILED:$$failed"; exit 1; fi

# Slack and electrical figures of the flow's final layouts, and the checks on their databases
flow-slack:
	scripts/listed_miss.sh flow-slack python3 scripts/check_flow_slack.py $(LAYOUT_DIR)/final.log
	scripts/listed_miss.sh flow-slack-eco python3 scripts/check_flow_slack.py $(ECO_DIR)/final.log
	scripts/listed_miss.sh flow-slack-compact python3 scripts/check_flow_slack.py $(COMPACT_DIR)/final.log
final-checks:
	CHECK_DB=$(LAYOUT_DIR)/final.odb $(MAKE) --no-print-directory check-floorplan check-slices
	$(MAKE) --no-print-directory eco-check-floorplan eco-check-slices
	CHECK_DB=$(COMPACT_DIR)/final.odb $(MAKE) --no-print-directory compact-check-floorplan compact-check-slices

# The base and the ECO, and the derivative, side by side
# The copy that both read is written first, so that the two makes do not write it at once.
layouts: eco-source
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse layouts-block layouts-compact
layouts-block:
	$(MAKE) --no-print-directory base eco
layouts-compact:
	$(MAKE) --no-print-directory compact

# Equivalence of the ECO netlist with the changed RTL, and of the patched layout's netlist with the ECO netlist,
# then of the derivative's final netlist with the changed RTL
# The base's own proof is left to make equiv-final, since make base holds its layout to the signed-off one.
final-equiv:
	scripts/listed_miss.sh flow-equiv sh -c '$(MAKE) --no-print-directory equiv-eco && \
	  $(MAKE) --no-print-directory equiv-patch PATCH_GOLDEN=$(ECO_DIR)/synth.v PATCH_NETLIST=$(ECO_DIR)/final.v'
	scripts/listed_miss.sh flow-equiv-compact $(MAKE) --no-print-directory equiv-compact

# Continuous integration, the README's test command
CI_STEPS := model-tests unit four-state eco-model-tests eco-unit eco-four-state signoff-front place early layouts \
  compact-early flow-slack final-checks final-equiv
ci:
	@for step in $(CI_STEPS); do echo "ci: $$step"; $(MAKE) --no-print-directory $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
