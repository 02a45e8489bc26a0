# synthesis, layout, simulation and equivalence tools

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQUIV := eqcheck

# the layout tool's own commands, which the stage scripts reach through procs
PNR_HOOKS := tools/pnr_hooks.tcl

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
# the synthesis script finds the kit through the environment
export FLOW_HOME
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries, as the synthesis script reads them
KIT_LIBS := $(foreach vt,LVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/fakeregfile_64x64.lib \
  $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# synthesis
SYNTH_DIR := build/wte/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wte.synth.v

$(SYNTH_DIR)/inputs.sha: tools/synth.tcl $(SDC_FUNC) $(RTL_FILES) design.json
	$(content_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log
	@grep -E '^ +[0-9]+ +[0-9.]+ +cells$$' $(SYNTH_DIR)/wte.cells.rpt

# equivalence
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one level down. A netlist with scan loses scan_out on both sides.
LEC_DIR = $(shell mkdir -p build && cd build && pwd -P)/wte/lec

define run_lec
rm -rf $(LEC_DIR) && mkdir -p $(LEC_DIR)/in \
&& { $(SYNTH) ref --top wte $(addprefix --lib ,$(KIT_LIBS)) $(if $(filter 1,$(2)),--remove-port scan_out) \
     --threads $(THREADS) --findings $(LEC_DIR)/in/wte.findings -o $(LEC_DIR)/in/wte.ref.v $(RTL_FILES) \
     > $(LEC_DIR)/ref.log 2>&1 || { tail -30 $(LEC_DIR)/ref.log; false; }; } \
&& python3 tools/lec_netlist.py $(1) $(LEC_DIR)/in/wte.netlist.v $(2) \
&& { if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/in/stages; else mkdir $(LEC_DIR)/in/stages; fi; } \
&& sed -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(KIT_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
     tools/wte.lec.yaml > $(LEC_DIR)/wte.lec.yaml \
&& cd $(LEC_DIR) && { $(EQUIV) --config wte.lec.yaml > eqcheck.out 2>&1; status=$$?; \
     grep 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status; }
endef
comma := ,

# true only when the last equivalence run found a difference, not when it ran out of time
lec_found_difference = grep -q 'Verdict: NOT-EQUIVALENT' $(LEC_DIR)/eqcheck.out

# wrapper and model test, four-state
WRAPPER_DIR ?= build/wte/wrappers

.PHONY: wrappers-sim
wrappers-sim: $(WRAPPER_SOURCES)
	@mkdir -p $(WRAPPER_DIR)
	$(SIM) sim $(WRAPPER_SOURCES) --top wrappers_tb --seed 1 > $(WRAPPER_DIR)/sim.log 2>&1; status=$$?; \
	  tail -3 $(WRAPPER_DIR)/sim.log; exit $$status

# The test must fail on each wrong macro model under tests/cases (one that returns old data during a
# write, one that compares edge times in whole ns), and with every check that the case's .fails file
# names, so that a build error or a crash does not count as the expected failure.
WRAPPER_FAULT_CASES := read_first whole_ns

.PHONY: wrappers-fault
wrappers-fault: $(WRAPPER_SOURCES) $(wildcard tests/cases/fakeregfile_*.v tests/cases/wrappers_*.fails)
	@mkdir -p $(WRAPPER_DIR)
	@for case in $(WRAPPER_FAULT_CASES); do \
	  sources="$(filter-out models/fakeregfile_%,$(WRAPPER_SOURCES))"; \
	  for model in 64x64 128x64; do \
	    wrong=tests/cases/fakeregfile_$${model}_$$case.v; \
	    if [ -f $$wrong ]; then sources="$$sources $$wrong"; else sources="$$sources models/fakeregfile_$$model.v"; fi; \
	  done; \
	  log=$(WRAPPER_DIR)/fault.$$case.log; \
	  if $(SIM) sim $$sources --top wrappers_tb --seed 1 > $$log 2>&1; then \
	    echo "wrappers-fault: the $$case model passed"; exit 1; fi; \
	  while read -r check; do \
	    grep -q "^FAIL [0-9]* $$check\$$" $$log || { echo "wrappers-fault: the $$case model did not fail '$$check'"; exit 1; }; \
	  done < tests/cases/wrappers_$$case.fails; \
	  grep -E '^FAIL|failed' $$log; echo "wrappers-fault: the $$case model failed, as it must"; \
	done

# four-state run of a testbench: $(call sim_run,SOURCES,TOP,LOG)
sim_run = $(SIM) sim $(1) --top $(2) --seed 1 > $(3) 2>&1

# cell models for the own simulations: $(call cell_models,LIBS,OUT)
cell_models = $(SYNTH) models $(addprefix --lib ,$(1)) -o $(2)

# two-state build of a testbench, with Verilator's options
SIM_BUILD = $(SIM) verilate
