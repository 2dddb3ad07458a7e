# Equivalence of the flow's last netlist with the RTL

EQUIV_DIR = $(BUILD)/equiv
NETLIST ?= $(LAYOUT_DIR)/place.v
EQUIV_WALL_S ?= 480
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# Slow-corner LVT and SLVT cells, the LVT flops and the SRAM views
EQUIV_LIB_DIR = $(realpath $(PLATFORM_DIR))/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# Lists for the job file
equiv_comma := ,
equiv_list = $(subst ' ','$(equiv_comma) ',$(foreach item,$(1),'$(item)'))

# Netlist to prove
# The placement stage writes no netlist, so the placed one is written from place.odb when place.v is missing.
EQUIV_NETLIST = $(if $(wildcard $(NETLIST)),$(NETLIST),$(EQUIV_DIR)/place.v)

.PHONY: equiv equiv-final

equiv:
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log $(EQUIV_DIR)/status
	@mkdir -p $(EQUIV_DIR)/in

# Write the placed netlist
	@if [ ! -f $(NETLIST) ]; then \
	  if [ $(NETLIST) != $(LAYOUT_DIR)/place.v ] || [ ! -f $(LAYOUT_DIR)/place.odb ]; then \
	    echo "equiv: FAIL, no netlist $(NETLIST)"; exit 1; \
	  fi; \
	  if [ ! $(EQUIV_DIR)/place.v -nt $(LAYOUT_DIR)/place.odb ]; then \
	    echo "equiv: writing $(EQUIV_DIR)/place.v from $(LAYOUT_DIR)/place.odb"; \
	    printf 'read_db %s\nwrite_verilog %s\n' $(LAYOUT_DIR)/place.odb $(EQUIV_DIR)/place.v > $(EQUIV_DIR)/place_netlist.tcl; \
	    $(PNR) -exit -no_init -no_splash -threads $(TOOL_THREADS) $(EQUIV_DIR)/place_netlist.tcl \
	      > $(EQUIV_DIR)/place_netlist.log 2>&1 || { tail $(EQUIV_DIR)/place_netlist.log; echo "equiv: FAIL, netlist not written"; exit 1; }; \
	  fi; \
	fi

# Copy the netlist without the scan outputs
	@echo "equiv: netlist $(EQUIV_NETLIST)"
	@python3 tools/equiv_netlist.py --top $(DESIGN_TOP) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v || { echo "equiv: FAIL, netlist copy"; exit 1; }

# Write the reference
	@echo "equiv: reference of $(DESIGN_TOP) at LANES=$(LANES)"
	@$(SYNTH) ref --top $(DESIGN_TOP) -G LANES=$(LANES) --ignore-assertions --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@sed -n 's/^\(x\|z\|undriven\|full_case\|parallel_case\) /equiv: reference holds \1 at /p' $(EQUIV_DIR)/in/ref.findings

# Synthesize again for the stages that guide the search
# The flow's synthesis script runs unchanged, with its synthesize call wrapped to add -stages. The stages
# do not change the netlist, which is compared with the flow's own to show whether the RTL has changed since.
	@echo "equiv: synthesis stages"
	@DESIGN_TOP=$(DESIGN_TOP) LANES=$(LANES) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(EQUIV_DIR)/synth PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTH) -e 'rename synthesize flow_synthesize' \
	  'proc synthesize {args} { flow_synthesize {*}$$args -stages $(EQUIV_DIR)/in/stages }' 'source tools/synth.tcl' \
	  > $(EQUIV_DIR)/synth.log 2>&1 || { tail $(EQUIV_DIR)/synth.log; echo "equiv: FAIL, no stages"; exit 1; }
	@if cmp -s $(EQUIV_DIR)/synth/synth.v $(SYNTH_DIR)/synth.v; then \
	  echo "equiv: the RTL synthesizes to $(SYNTH_DIR)/synth.v"; \
	else \
	  echo "equiv: the RTL synthesizes to another netlist than $(SYNTH_DIR)/synth.v, so the stages guide less"; \
	fi

# Write the job
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|" \
	  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml.in > $(EQUIV_DIR)/job.yaml

# Run the check in the real folder, because it refuses paths through links
	@echo "equiv: proof of $(notdir $(EQUIV_NETLIST)) against the RTL, at most $(EQUIV_WALL_S) s"
	@cd $$(realpath $(EQUIV_DIR)) && { $(EQUIV) --config job.yaml; echo $$? > status; } 2>&1 \
	  | tee eqcheck.out | grep --line-buffered -E 'at work|Verdict' | sed -u 's/^.*\] //; s/^/equiv: /'
	@status=$$(cat $(EQUIV_DIR)/status); elapsed=$$(( $$(date +%s) - $(shell date +%s) )); \
	if [ "$$status" = 0 ]; then \
	  echo "equiv: PASS, $(notdir $(EQUIV_NETLIST)) equals the RTL ($$elapsed s)"; \
	else \
	  echo "equiv: FAIL, eqcheck exit $$status ($$elapsed s), see $(EQUIV_DIR)/eqcheck.out"; exit 1; \
	fi

# Final netlist against the placed netlist, with registers paired
# The clock-gate copies of the clock tree have no partner in the RTL, and with registers free the proof of
# final.v against the RTL finds no relation (exit 2). So the final netlist is proved against the placed
# netlist register by register, and the placed netlist against the RTL by the equiv target first.
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
EQUIV_FINAL_DIR = $(EQUIV_DIR)/final
EQUIV_FINAL_WALL_S ?= 300

equiv-final: equiv
	@rm -rf $(EQUIV_FINAL_DIR)
	@mkdir -p $(EQUIV_FINAL_DIR)/in
	@[ -f $(FINAL_NETLIST) ] || { echo "equiv: FAIL, no netlist $(FINAL_NETLIST)"; exit 1; }

# Copy both netlists without the tap cells, keeping the scan ports
	@echo "equiv: final netlist $(FINAL_NETLIST) against $(EQUIV_NETLIST)"
	@python3 tools/equiv_netlist.py --top $(DESIGN_TOP) $(EQUIV_NETLIST) $(EQUIV_FINAL_DIR)/in/placed.v \
	  || { echo "equiv: FAIL, netlist copy"; exit 1; }
	@python3 tools/equiv_netlist.py --top $(DESIGN_TOP) $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/final.v \
	  || { echo "equiv: FAIL, netlist copy"; exit 1; }

# Write the job
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_FINAL_WALL_S)|" tools/equiv_final_job.yaml.in > $(EQUIV_FINAL_DIR)/job.yaml

# Run the check in the real folder
	@echo "equiv: proof of $(notdir $(FINAL_NETLIST)) against the placed netlist, registers paired, at most $(EQUIV_FINAL_WALL_S) s"
	@cd $$(realpath $(EQUIV_FINAL_DIR)) && { $(EQUIV) --config job.yaml; echo $$? > status; } 2>&1 \
	  | tee eqcheck.out | grep --line-buffered -E 'at work|Verdict' | sed -u 's/^.*\] //; s/^/equiv: /'
	@status=$$(cat $(EQUIV_FINAL_DIR)/status); elapsed=$$(( $$(date +%s) - $(shell date +%s) )); \
	if [ "$$status" = 0 ]; then \
	  echo "equiv: PASS, $(notdir $(FINAL_NETLIST)) equals the placed netlist, and so the RTL ($$elapsed s)"; \
	else \
	  echo "equiv: FAIL, eqcheck exit $$status ($$elapsed s), see $(EQUIV_FINAL_DIR)/eqcheck.out"; exit 1; \
	fi

# Patched layout against the synthesized netlist of the changed RTL
# PATCH_GOLDEN is the netlist that synthesis writes from the RTL with the change, and PATCH_NETLIST the
# patched layout's netlist, both with scan_out taken off. The spare flops that hold the patch's registers
# take the names of the RTL's registers (PATCH_REGISTER_NAMES) in the copy, because with the spare names
# eqcheck found no relation between the registers (exit 2).
PATCH_GOLDEN ?=
PATCH_NETLIST ?= $(PATCH_LAYOUT_DIR)/final.v
PATCH_RENAME ?= 1
EQUIV_PATCH_DIR = $(EQUIV_DIR)/patch
EQUIV_PATCH_WALL_S ?= 1200

.PHONY: equiv-patch
equiv-patch:
	@[ -n "$(PATCH_GOLDEN)" ] && [ -f "$(PATCH_GOLDEN)" ] || { echo "equiv: FAIL, no netlist of the changed RTL (PATCH_GOLDEN)"; exit 1; }
	@[ -f "$(PATCH_NETLIST)" ] || { echo "equiv: FAIL, no netlist $(PATCH_NETLIST)"; exit 1; }
	@rm -rf $(EQUIV_PATCH_DIR)
	@mkdir -p $(EQUIV_PATCH_DIR)/in
	@echo "equiv: patched netlist $(PATCH_NETLIST) against $(PATCH_GOLDEN)"
	@python3 tools/equiv_netlist.py --top $(DESIGN_TOP) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  $(PATCH_GOLDEN) $(EQUIV_PATCH_DIR)/in/golden.v || { echo "equiv: FAIL, netlist copy"; exit 1; }
	@if [ -n "$(PATCH_RENAME)" ]; then \
	  python3 eco/patch_register_names.py --registers $(PATCH_DIR)/registers.tsv --names "$(PATCH_REGISTER_NAMES)" \
	    --netlist $(PATCH_GOLDEN) --out $(EQUIV_PATCH_DIR)/register_names.tsv || { echo "equiv: FAIL, register names"; exit 1; }; \
	else \
	  : > $(EQUIV_PATCH_DIR)/register_names.tsv; \
	fi
	@python3 tools/equiv_netlist.py --top $(DESIGN_TOP) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --rename $(EQUIV_PATCH_DIR)/register_names.tsv $(PATCH_NETLIST) $(EQUIV_PATCH_DIR)/in/patched.v \
	  || { echo "equiv: FAIL, netlist copy"; exit 1; }
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call equiv_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|" \
	  -e "s|@THREADS@|$(TOOL_THREADS)|" -e "s|@WALL@|$(EQUIV_PATCH_WALL_S)|" tools/equiv_patch_job.yaml.in > $(EQUIV_PATCH_DIR)/job.yaml
	@echo "equiv: proof of the patched netlist against the changed RTL's netlist, at most $(EQUIV_PATCH_WALL_S) s"
	@cd $$(realpath $(EQUIV_PATCH_DIR)) && { $(EQUIV) --config job.yaml; echo $$? > status; } 2>&1 \
	  | tee eqcheck.out | grep --line-buffered -E 'at work|Verdict' | sed -u 's/^.*\] //; s/^/equiv: /'
	@status=$$(cat $(EQUIV_PATCH_DIR)/status); \
	if [ "$$status" = 0 ]; then \
	  echo "equiv: PASS, the patched netlist equals the changed RTL's netlist"; \
	else \
	  echo "equiv: FAIL, eqcheck exit $$status, see $(EQUIV_PATCH_DIR)/eqcheck.out"; exit 1; \
	fi

# ECO netlist against the changed RTL
# The copy's own make synthesizes the changed RTL and proves that netlist equal to the RTL, as the equiv
# target does for the base. The ECO netlist is then proved equal to the copy's netlist with the job of
# equiv-patch. Its patch registers already carry the RTL's names, so nothing is renamed.
.PHONY: equiv-eco
equiv-eco: eco-source eco-netlist
	@echo "equiv: synthesis of the changed RTL in $(ECO_SOURCE), and its proof against that RTL"
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) equiv NETLIST=$(SYNTH_DIR)/synth.v
	$(MAKE) --no-print-directory equiv-patch PATCH_GOLDEN=$(ECO_SOURCE)/$(SYNTH_DIR)/synth.v \
	  PATCH_NETLIST=$(ECO_NETLIST) PATCH_RENAME= EQUIV_PATCH_DIR=$(EQUIV_DIR)/eco
