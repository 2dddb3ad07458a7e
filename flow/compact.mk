# Release 1.5: the compact derivative of release 1.4

.PHONY: compact compact-synth compact-place

# The derivative synthesizes the changed RTL of the ECO's copy afresh and lays it out by the block's flow in
# an outline that the floorplan stage derives for at least COMPACT_UTILIZATION percent at COMPACT_ROWS rows.
# make compact-TARGET runs any target of the flow or its checks on the derivative's folder, for example
# make compact-place, make compact-check-floorplan or make compact-views.
COMPACT_DIR := $(BUILD)/$(DESIGN_TOP)_compact
COMPACT_UTILIZATION ?= 70
COMPACT_ROWS ?= 683
COMPACT_SETTINGS = FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) FLOORPLAN_ROWS=$(COMPACT_ROWS) \
  FLOORPLAN_CHANNELS=density FLOORPLAN_REGION_MARGIN=1.0 FLOORPLAN_HIST_PITCH=0.24 \
  FLOORPLAN_LANE_COLUMNS=between_straps FLOORPLAN_RESET_SITE=middle $(COMPACT_EXTRA)
COMPACT_REPORT := $(BUILD)/signoff/$(DESIGN_TOP)_compact/report.json
COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_DIR) LAYOUT_DIR=$(COMPACT_DIR) \
  RTL_FILES="$(ECO_RTL_FILES)" $(COMPACT_SETTINGS) \
  SIGNOFF_REPORT=$(COMPACT_REPORT) ROUTED_PICTURE=$(BUILD)/$(DESIGN_TOP)_compact_routed.png

# Synthesis, placement, and the layout through routing and GDS
compact-synth: eco-source
	$(COMPACT_MAKE) synth
compact-place: eco-source
	$(COMPACT_MAKE) place
compact: eco-source
	$(COMPACT_MAKE) $(COMPACT_DIR)/final.gds

# Any other target of the flow on the derivative
compact-%: eco-source
	$(COMPACT_MAKE) $*
