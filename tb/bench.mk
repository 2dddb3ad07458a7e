# Testbench targets

BENCH_FOLDER = build/bench
BENCH_BENCH = tb/zone_optimizer_tb.sv
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_TOP_FILE = rtl/zone_optimizer.sv
BENCH_LANES = 4 5 7 8 10

# Take the RTL files, the runs and the clock period from design.json
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run every run of a bench program from the project root: $(call bench_runs,PROGRAM,LOG_FOLDER)
define bench_runs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "$$run" | tr ',' ' '); \
	  name=$$(echo "$$run" | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/$$name.log && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
	    echo "bench: $$name passed in $$seconds s"; \
	  else \
	    echo "bench: $$name FAILED in $$seconds s: $$(grep -m 1 'BENCH FAIL' $(2)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench: $$failed failed in $(2)"; \
	test $$failed -eq 0
endef

# Build the sign-off bench on the RTL
$(BENCH_FOLDER)/rtl/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_BENCH)
	@mkdir -p $(@D)
	@echo "bench: building $@"
	@$(SIM_BUILD) $(SIM_BUILD_TOP) zone_optimizer_tb $(SIM_BUILD_FOLDER) $(@D) $(SIM_BUILD_PROGRAM) bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

# Rename the top, so that a wrapper of the same name can set LANES
$(BENCH_FOLDER)/lanes%/zone_optimizer_core.sv: $(BENCH_TOP_FILE)
	@mkdir -p $(@D)
	sed -E 's/^(\s*module\s+)zone_optimizer\b/\1zone_optimizer_core/' $< > $@
	@test "$$(grep -cE '^\s*module\s+zone_optimizer_core\b' $@)" -eq 1 || { echo "bench: no module zone_optimizer in $<"; false; }

# Build the sign-off bench at another lane count
$(BENCH_FOLDER)/lanes%/bench: $(BENCH_FOLDER)/lanes%/zone_optimizer_core.sv tests/lanes/zone_optimizer_lanes.sv \
    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_BENCH)
	@echo "bench: building $@"
	@$(SIM_BUILD) $(SIM_BUILD_TOP) zone_optimizer_tb $(SIM_BUILD_FOLDER) $(@D) $(SIM_BUILD_PROGRAM) bench \
	  $(SIM_BUILD_DEFINE)ZONE_LANES=$* $(filter-out $(BENCH_TOP_FILE),$(BENCH_RTL)) $< tests/lanes/zone_optimizer_lanes.sv \
	  $(BENCH_MODELS) $(BENCH_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

.PHONY: bench bench-lanes four-state
.PRECIOUS: $(BENCH_FOLDER)/lanes%/bench $(BENCH_FOLDER)/lanes%/zone_optimizer_core.sv

bench: $(BENCH_FOLDER)/rtl/bench
	$(call bench_runs,$<,$(BENCH_FOLDER)/rtl)

bench-lanes: $(addprefix bench-lanes,$(BENCH_LANES))

bench-lanes%: $(BENCH_FOLDER)/lanes%/bench
	$(call bench_runs,$<,$(BENCH_FOLDER)/lanes$*)

four-state: $(BENCH_RTL) $(BENCH_MODELS) tests/four_state/four_state_tb.sv
	@mkdir -p $(BENCH_FOLDER)/four_state
	@echo "four-state: reset and idle run in four states"
	@$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) four_state_tb $(SIM_FOUR_STATE_SEED) 1 $^ > $(BENCH_FOLDER)/four_state/run.log 2>&1; \
	  status=$$?; cat $(BENCH_FOLDER)/four_state/run.log; test $$status -eq 0 && grep -qx 'four_state: PASS' $(BENCH_FOLDER)/four_state/run.log

# Unit benches in four states
UNIT_FOLDER = $(BENCH_FOLDER)/unit
UNIT_BENCHES = config_decoder_tb histogram_ingest_tb streamers_tb sram_model_tb gain_lane_tb zone_updater_tb
UNIT_FILES_config_decoder_tb = rtl/zone_pkg.sv tb/models/kit_cells.sv rtl/clock_gate.sv rtl/config_decoder.sv \
  rtl/histogram_ingest.sv
UNIT_FILES_histogram_ingest_tb = tb/models/kit_cells.sv rtl/clock_gate.sv rtl/histogram_ingest.sv
UNIT_FILES_streamers_tb = tb/models/kit_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  rtl/clock_gate.sv rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/level_streamer.sv rtl/field_streamer.sv
UNIT_FILES_sram_model_tb = tb/models/kit_cells.sv rtl/clock_gate.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.sv
UNIT_FILES_gain_lane_tb = rtl/zone_pkg.sv rtl/carry_save_tree.sv rtl/gain_lane.sv
UNIT_FILES_zone_updater_tb = rtl/zone_pkg.sv rtl/zone_updater.sv

.PHONY: unit unit-vectors
unit-vectors:
	python3 tests/unit/make_vectors.py

unit: unit-vectors
	@mkdir -p $(UNIT_FOLDER)
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  case $$bench in \
	    config_decoder_tb) files="$(UNIT_FILES_config_decoder_tb)";; \
	    histogram_ingest_tb) files="$(UNIT_FILES_histogram_ingest_tb)";; \
	    streamers_tb) files="$(UNIT_FILES_streamers_tb)";; \
	    sram_model_tb) files="$(UNIT_FILES_sram_model_tb)";; \
	    gain_lane_tb) files="$(UNIT_FILES_gain_lane_tb)";; \
	    zone_updater_tb) files="$(UNIT_FILES_zone_updater_tb)";; \
	  esac; \
	  if $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) $$bench $(SIM_FOUR_STATE_SEED) 1 $$files tests/unit/$$bench.sv \
	      > $(UNIT_FOLDER)/$$bench.log 2>&1 && grep -q "PASS" $(UNIT_FOLDER)/$$bench.log \
	      && ! grep -q "FAIL" $(UNIT_FOLDER)/$$bench.log; then \
	    echo "unit: $$bench passed"; \
	  else \
	    echo "unit: $$bench FAILED, see $(UNIT_FOLDER)/$$bench.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "unit: $$failed failed"; test $$failed -eq 0
