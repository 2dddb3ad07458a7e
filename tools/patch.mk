# Synthesis of an ECO patch onto the spare types

# Patch synthesis, one command: $(call patch_synthesis,FOLDER)
# The folder must hold the Liberty subset in lib/, which limits the cells to the spare types, and the
# patch's parameters come from PATCH_PARAMETERS in the environment. The log is synth.log in the folder,
# and its note FLOW-040 gives cells and slack.
# Onto spares the patch is built for area, since a smaller patch reaches fewer spares far from its logic,
# and onto new cells for the timing of its SDC.
PATCH_GOAL = $(if $(filter placement,$(PATCH_KEEP)),balanced,area)
patch_synthesis = $(call patch_synthesis_with,$(1),$(PATCH_GOAL),$(PATCH_SDC))

# The same with the goal and the SDC given: $(call patch_synthesis_with,FOLDER,GOAL,SDC)
patch_synthesis_with = PATCH_GOAL=$(2) PATCH_TOP=$(PATCH_TOP) PATCH_RTL=$(PATCH_RTL) PATCH_SDC=$(3) PATCH_DIR=$(1) \
  PATCH_LIB_DIR=$(1)/lib SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/patch.tcl > $(1)/synth.log 2>&1 \
  && grep -h 'FLOW-040' $(1)/synth.log
