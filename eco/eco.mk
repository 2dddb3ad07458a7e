# Level ceiling of release 1.4, an ECO on the base

include tools/patch.mk

.PHONY: eco eco-source eco-netlist eco-final eco-model-tests eco-unit eco-four-state patch-taps patch-synth patch \
  patch-final

# Copy of the sources with the change, and the ECO's layout folder
ECO_SOURCE := $(BUILD)/eco/source
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_DIR := $(BUILD)/$(DESIGN_TOP)_eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tests.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

# Everything that make builds for the ECO: the copy, the ECO netlist and the patched layout with its GDS
eco: eco-source $(ECO_DIR)/synth.v $(ECO_DIR)/final.gds
eco-final: eco

# Apply the change to a copy of the checkout
# The copy holds every source, so that its own make runs the changed model tests, unit benches and four-state
# run. The patched case writer then writes the cases again, and eco/design.py describes the copy for sign-off.
ECO_SOURCE_INPUTS = $(ECO_PATCHES) eco/design.py $(RTL_FILES) design.json \
  $(shell find model tb tests tools flow scripts constraints -type f -not -name '*.pyc' | sort)
$(BUILD)/eco/source.sha: FORCE
	@$(call stage_hash,$(ECO_SOURCE_INPUTS))

eco-source: $(BUILD)/eco/source.done
$(BUILD)/eco/source.done: $(BUILD)/eco/source.sha
	@echo "eco: copy of the sources with $(notdir $(ECO_PATCHES))"
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git --exclude='*.pyc' . | tar -x -C $(ECO_SOURCE)
	for file in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$file || exit 1; done
	@echo "eco: cases of the changed model"
	cd $(ECO_SOURCE) && python3 model/make_cases.py > ../cases.log 2>&1 || { tail ../cases.log; exit 1; }
	tail -1 $(BUILD)/eco/cases.log
	python3 eco/design.py --source $(ECO_SOURCE) design.json > $(ECO_DESIGN)
	touch $@

# Checks and views of the patched layout, each by a make on its folder: eco-check-clock, eco-views and so on
# That make leaves out the flow's stage rules, since the patch stage builds the folder, and takes the
# floorplan and the scripted sites from the base, whose placement the patched layout keeps.
ECO_LAYOUT_TARGETS := check-clock check-vt port-timing scan-shift scan-enable-tree check-slices check-floorplan \
  column-crossings views picture-routed
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds LAYOUT_DIR=$(ECO_DIR) \
  LAYOUT_STAGES=0 LAYOUT_REFERENCE=$(LAYOUT_DIR) SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN_TOP)_eco/report.json
.PHONY: $(addprefix eco-,$(ECO_LAYOUT_TARGETS))
$(addprefix eco-,$(ECO_LAYOUT_TARGETS)): eco-%:
	CHECK_DB=$(ECO_DIR)/final.odb $(ECO_LAYOUT_MAKE) $*

# Model tests, unit benches and the four-state run of the changed RTL, each by the copy's own make
eco-model-tests: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) model-tests
eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) unit
eco-four-state: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) four-state

# ECO netlist: the base's synthesized netlist with the patch synthesized alone and put in at the level taps
# This netlist is the reference of sign-off's equivalence check for the patched layout. It comes from the
# base's synthesis output and not from the layout, so that the check still sees how the patch stage wired
# the layout. The patch registers take the names that the changed RTL gives them.
ECO_NETLIST_DIR := $(ECO_DIR)/netlist
ECO_LIBERTY = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ECO_NETLIST_INPUTS = $(SYNTH_DIR)/synth.v eco/eco_netlist.py eco/liberty_subset.py $(PATCH_RTL) \
  eco/level_max_patch_cells.sdc tools/patch.tcl tools/patch.mk
ECO_NETLIST ?= $(ECO_DIR)/synth.v

# Faults of a wrong netlist, which shows that the proof finds a fault
# Two level taps exchanged (ECO_NETLIST_SWAP=LEVEL,LEVEL), one inverted (ECO_NETLIST_INVERT=LEVEL), or a
# register read inverted by all its readers (ECO_NETLIST_INVERT_REGISTER=NAME). A wrong netlist is built in a
# folder of its own, for example with ECO_DIR=$(BUILD)/eco/wrong_invert, and never in the ECO's folder, where
# it would become sign-off's reference.
ECO_NETLIST_SWAP ?=
ECO_NETLIST_INVERT ?=
ECO_NETLIST_INVERT_REGISTER ?=
ECO_NETLIST_FAULTS = $(strip $(if $(ECO_NETLIST_SWAP),--swap-taps $(ECO_NETLIST_SWAP)) \
  $(if $(ECO_NETLIST_INVERT),--invert-tap $(ECO_NETLIST_INVERT)) \
  $(if $(ECO_NETLIST_INVERT_REGISTER),--invert-register $(ECO_NETLIST_INVERT_REGISTER)))
ifneq ($(ECO_NETLIST_FAULTS),)
eco_netlist_folder = $(or $(realpath $(1)),$(abspath $(1)))
ifeq ($(call eco_netlist_folder,$(ECO_DIR)),$(call eco_netlist_folder,$(BUILD)/$(DESIGN_TOP)_eco))
$(error a wrong ECO netlist needs a folder of its own, such as ECO_DIR=$(BUILD)/eco/wrong_invert)
endif
endif

# The faults enter the hash, so that a folder rebuilds when they change
$(ECO_NETLIST_DIR)/netlist.sha: FORCE | $(SYNTH_DIR)/synth.v
	@mkdir -p $(@D)
	@{ echo LANES=$(LANES) $(ECO_NETLIST_FAULTS); sha256sum $(ECO_NETLIST_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-netlist: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(ECO_NETLIST_DIR)/netlist.sha
	@echo "eco: netlist of the changed RTL from $(SYNTH_DIR)/synth.v"
	python3 eco/eco_netlist.py --netlist $(SYNTH_DIR)/synth.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --taps $(ECO_NETLIST_DIR)/taps.tsv --invert $(ECO_NETLIST_DIR)/level_invert.txt
	rm -rf $(ECO_NETLIST_DIR)/lib
	python3 eco/liberty_subset.py --pattern '$(PATCH_NEW_CELLS)' --cell DFFHQNx1_ASAP7_75t_L \
	  --out $(ECO_NETLIST_DIR)/lib $(PATCH_NEW_LIBRARIES)
	PATCH_PARAMETERS="LEVEL_INVERT=$$(cat $(ECO_NETLIST_DIR)/level_invert.txt) SELECT_FORMS=20'b0" \
	  $(call patch_synthesis_with,$(ECO_NETLIST_DIR),balanced,eco/level_max_patch_cells.sdc)
	python3 eco/eco_netlist.py --netlist $(SYNTH_DIR)/synth.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --patch $(ECO_NETLIST_DIR)/patch.v --names "$(PATCH_REGISTER_NAMES)" --out $@.new \
	  $(ECO_NETLIST_FAULTS)
	mv $@.new $@

# What the patch keeps of the base
# placement adds new cells beside the logic they serve and leaves every base cell in its place, which is
# the release. base_layers maps the patch onto the spare cells with metal alone.
PATCH_KEEP ?= placement
ifeq ($(PATCH_KEEP),placement)
PATCH_SUFFIX := _cells
else ifneq ($(PATCH_KEEP),base_layers)
$(error PATCH_KEEP must be base_layers or placement)
endif

# Start database, and the folder of the patched layout
# The release patches the base into the ECO's folder. The metal-only patch goes to a folder of its own.
PATCH_START ?= $(LAYOUT_DIR)/final.odb
ifeq ($(PATCH_KEEP),placement)
PATCH_LAYOUT_DIR ?= $(ECO_DIR)
else
PATCH_LAYOUT_DIR ?= $(BUILD)/$(DESIGN_TOP)_metal_only
endif
PATCH_DIR = $(PATCH_LAYOUT_DIR)/patch
PATCH_RTL := eco/level_max_patch.sv
PATCH_TOP := level_max_patch
PATCH_SDC := eco/level_max_patch$(PATCH_SUFFIX).sdc

# Registers of the changed RTL that the patch's registers stand for, by their first bit
PATCH_REGISTER_NAMES := shadow_level_max_q=u_config.shadow_q@580 active_level_max_q=u_config.active_q@580

# Spare types, and the synthesis settings that steer the patch towards the types the spare plan holds most of
# The plan of 144 modules holds four AO22 in each, so synthesis picks the level selects itself. A plan with
# two AO22 a module needs the fixed forms (PATCH_SELECT_FORMS = 20'b11100110011001100110) and a start of
# PATCH_AREA_FACTORS = OR2x2=1.249 AO22x1=0.915, with which the trial base of 90 modules took all its OR2.
PATCH_CELLS := INVx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO22x1 OA21x2 XOR2x1 XNOR2x1 BUFx4f
PATCH_AREA_FACTORS ?=
PATCH_SELECT_FORMS ?= 0
PATCH_ROUNDS ?= 12

# New cells of the patch with new cells: LVT and SLVT of one to four times the smallest drive
PATCH_NEW_CELLS := ^(?!TIE|DFF|SDF|ICG|DHL|DLL)\w+x[1-4]f?_ASAP7_75t_S?L$$

PATCH_SETTINGS = LAYOUT_DIR=$(PATCH_LAYOUT_DIR) PATCH_DIR=$(PATCH_DIR) PATCH_START=$(PATCH_START)

# Stage inputs, hashed as the Makefile's stages are, with the synthesis settings in the patch's hash
PATCH_LIBRARIES = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
PATCH_NEW_LIBRARIES = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
PATCH_TAPS_INPUTS = $(PATCH_START) flow/setup.tcl eco/patch_taps.tcl
PATCH_SYNTH_INPUTS = $(PATCH_DIR)/taps.sha $(PATCH_RTL) $(PATCH_SDC) tools/patch.tcl tools/patch.mk \
  eco/liberty_subset.py eco/patch_fit.py
ifeq ($(PATCH_KEEP),placement)
PATCH_STAGE_INPUTS = $(PATCH_DIR)/synth.sha eco/patch_cells.tcl flow/corners.tcl tools/timing.tcl \
  eco/patch_netlist.py eco/patch_cells_place.py eco/compare_layouts.py $(FUNC_SDC)
else
PATCH_STAGE_INPUTS = $(PATCH_DIR)/synth.sha eco/patch.tcl eco/patch_report.tcl flow/corners.tcl tools/timing.tcl \
  eco/patch_netlist.py eco/patch_place.py eco/compare_layouts.py $(FUNC_SDC)
endif
ECO_FINAL_INPUTS = $(PATCH_DIR)/stage.sha flow/final.tcl $(SHIFT_SDC)

# The start is the base that make base has checked
$(PATCH_DIR)/taps.sha: FORCE | $(LAYOUT_DIR)/base.checked
	@$(call stage_hash,$(PATCH_TAPS_INPUTS))
$(PATCH_DIR)/synth.sha: FORCE | $(PATCH_DIR)/taps.tsv
	@{ echo "$(PATCH_KEEP) $(PATCH_CELLS) $(PATCH_AREA_FACTORS) $(PATCH_SELECT_FORMS) $(PATCH_ROUNDS)"; \
	  sha256sum $(PATCH_SYNTH_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(PATCH_DIR)/stage.sha: FORCE | $(PATCH_DIR)/patch.v
	@$(call stage_hash,$(PATCH_STAGE_INPUTS))
$(PATCH_LAYOUT_DIR)/final.sha: FORCE | $(PATCH_LAYOUT_DIR)/eco.odb
	@$(call stage_hash,$(ECO_FINAL_INPUTS))

# Level taps and free spares of the start
patch-taps: $(PATCH_DIR)/taps.tsv
$(PATCH_DIR)/taps.tsv: $(PATCH_DIR)/taps.sha
	@echo "patch: level taps of $(PATCH_START)"
	mkdir -p $(PATCH_DIR)
	ln -sfn $(abspath $(PATCH_START)) $(PATCH_LAYOUT_DIR)/base.odb
	$(call run_layout_with,eco/patch_taps.tcl,$(PATCH_DIR)/taps.log,$(PATCH_SETTINGS))
	grep '^patch_taps:' $(PATCH_DIR)/taps.log

patch-synth: $(PATCH_DIR)/patch.v
ifeq ($(PATCH_KEEP),placement)

# Synthesis of the patch onto new cells for the timing of its SDC, with spare flops for its registers
$(PATCH_DIR)/patch.v: $(PATCH_DIR)/synth.sha
	@echo "patch: synthesis of $(PATCH_TOP) onto new cells"
	rm -rf $(PATCH_DIR)/lib
	python3 eco/liberty_subset.py --pattern '$(PATCH_NEW_CELLS)' --cell DFFHQNx1_ASAP7_75t_L \
	  --out $(PATCH_DIR)/lib $(PATCH_NEW_LIBRARIES)
	PATCH_PARAMETERS="LEVEL_INVERT=$$(cat $(PATCH_DIR)/level_invert.txt) SELECT_FORMS=20'b0" \
	  $(call patch_synthesis,$(PATCH_DIR)) || { rm -f $@; exit 1; }

else

# Synthesis of the patch onto the spare types, with each select in the polarity of its pin
# Each round prices the type that the patch takes the largest share of higher, and the round with the
# smallest such share stands, since that share sets how far from its logic the patch has to reach.
$(PATCH_DIR)/patch.v: $(PATCH_DIR)/synth.sha
	@echo "patch: synthesis of $(PATCH_TOP) onto the spare types"
	python3 eco/patch_fit.py --dir $(PATCH_DIR) --factors "$(PATCH_AREA_FACTORS)" --rounds $(PATCH_ROUNDS) \
	  $(foreach cell,$(PATCH_CELLS),--cell $(cell)_ASAP7_75t_SL) --cell DFFHQNx1_ASAP7_75t_L \
	  --parameters "LEVEL_INVERT=$$(cat $(PATCH_DIR)/level_invert.txt) SELECT_FORMS=$(PATCH_SELECT_FORMS)" \
	  --synthesis '$(call patch_synthesis,$(PATCH_DIR))' \
	  $(PATCH_LIBRARIES) || { rm -f $@; exit 1; }
endif

# Patch stage: cells, wiring, routing, comparison with the start and timing
patch: $(PATCH_LAYOUT_DIR)/eco.odb
$(PATCH_LAYOUT_DIR)/eco.odb: $(PATCH_DIR)/stage.sha
ifeq ($(PATCH_KEEP),placement)
	@echo "patch: stage with new cells on $(PATCH_START)"
	$(call run_layout_with,eco/patch_cells.tcl,$(PATCH_LAYOUT_DIR)/patch.log,$(PATCH_SETTINGS))
	grep -E '^(patch|patch_cells_place|compare):' $(PATCH_LAYOUT_DIR)/patch.log
else
	@echo "patch: stage on $(PATCH_START)"
	$(call run_layout_with,eco/patch.tcl,$(PATCH_LAYOUT_DIR)/patch.log,$(PATCH_SETTINGS))
	grep -E '^(patch|compare):' $(PATCH_LAYOUT_DIR)/patch.log
endif

# Final stage and GDS of the patched layout, by the base's final stage on the patch's eco.odb
patch-final: $(PATCH_LAYOUT_DIR)/final.gds
$(PATCH_LAYOUT_DIR)/final.odb: $(PATCH_LAYOUT_DIR)/final.sha
	@echo "final layout of the patched layout"
	$(call run_layout_with,flow/final.tcl,$(PATCH_LAYOUT_DIR)/final.log,LAYOUT_DIR=$(PATCH_LAYOUT_DIR) SHIFT_SDC=$(SHIFT_SDC))
	grep -E '^final:' $(PATCH_LAYOUT_DIR)/final.log
$(PATCH_LAYOUT_DIR)/final.gds: $(PATCH_LAYOUT_DIR)/final.odb flow/gds_merge.py
	$(call merge_gds,$(PATCH_LAYOUT_DIR))
