# Clock activity of the workload run

POWER_FOLDER = build/power
POWER_COUNTERS = tests/power/clock_activity.sv tests/power/power_counts.sv
POWER_MODELS = $(sort $(wildcard tb/models/*.sv))
POWER_SECONDS = 120

# Take the RTL files, the first bench run and the clock period from design.json
POWER_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POWER_RUN := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])')
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Extra plusargs, such as +force_gate_enable=1 to see the check fail
POWER_PLUSARGS ?=

.PHONY: power-counts

# Run the locked testbench with the counters bound into it, then hold the
# macro counts to the pass schedule. A run that fails, stops early or prints
# no verdict fails the target.
power-counts: $(POWER_RTL) $(POWER_MODELS) tb/zone_optimizer_tb.sv $(POWER_COUNTERS)
	@mkdir -p $(POWER_FOLDER)
	@echo "power: simulating $(POWER_RUN) +period_ns=$(POWER_PERIOD) $(POWER_PLUSARGS) in four states"
	@timeout $(POWER_SECONDS) $(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) zone_optimizer_tb $(SIM_FOUR_STATE_SEED) 1 \
	  $(POWER_RTL) $(POWER_MODELS) tb/zone_optimizer_tb.sv $(POWER_COUNTERS) \
	  $(POWER_RUN) +period_ns=$(POWER_PERIOD) $(POWER_PLUSARGS) > $(POWER_FOLDER)/workload.log 2>&1; \
	  status=$$?; \
	  cat $(POWER_FOLDER)/workload.log; \
	  if [ $$status -ne 0 ]; then echo "power: FAIL the simulation exited with $$status"; exit 1; fi; \
	  if ! grep -qx 'BENCH PASS' $(POWER_FOLDER)/workload.log || grep -q 'BENCH FAIL' $(POWER_FOLDER)/workload.log; then \
	    echo "power: FAIL the workload run failed"; exit 1; fi; \
	  if ! grep -q '^power: PASS' $(POWER_FOLDER)/workload.log || grep -q '^power: FAIL' $(POWER_FOLDER)/workload.log; then \
	    echo "power: FAIL the clock gate check failed"; exit 1; fi
	@python3 tests/power/schedule_counts.py $(POWER_FOLDER)/workload.log
