# warp trace encoder

SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/wte_func.sdc
WRAPPER_SOURCES := tests/wrappers_tb.sv rtl/wte_sram_64x64.sv rtl/wte_sram_128x64.sv rtl/wte_clock_gate.sv \
  rtl/wte_clock_mux.sv rtl/wte_sync.sv rtl/wte_reset_sync.sv $(wildcard models/*.v)
SIGNOFF_CONFIG := signoff/wte.toml
SIGNOFF_FAST_CONFIG := signoff/wte_fast.toml

# speed grade of the layout flow, synthesis and the own timing checks
# The layout closes at the fast grade, whose periods are the shorter; the sign-off configurations set
# their own grade (signoff/wte.toml the mission grade, signoff/wte_fast.toml the fast one).
export WTE_GRADE ?= fast
SIGNOFF_CORES ?= 4

# content stamps
# A stamp is rewritten only when the content of its inputs changes. A stage that depends on
# stamps is therefore redone in a new checkout beside older results only where an input's
# content changed, not where a file merely has a newer date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include flow/stages.mk
include flow/spares.mk
include flow/handoff.mk
include flow/picture.mk
include flow/trace.mk
include flow/drc.mk
include flow/eco.mk
include tests/unit.mk
include tests/regress.mk

# synthesis and equivalence
.PHONY: synth lec lec-placed lec-fault
synth: $(SYNTH_NETLIST)


lec: $(SYNTH_NETLIST) tools/wte.lec.yaml tools/lec_netlist.py
	@$(call run_lec,$(SYNTH_NETLIST),0)

# the placed netlist has scan cells and stitched chains
lec-placed: $(PNR_DIR)/4_place.v tools/wte.lec.yaml tools/lec_netlist.py
	@$(call run_lec,$(PNR_DIR)/4_place.v,1)

# the RTL against another netlist, such as an earlier release's, to show that a change kept the
# function at the ports (LEC_NETLIST names the netlist, SYNTH_DIR a folder without synthesis hints)
.PHONY: lec-netlist
lec-netlist:
	@test -f "$(LEC_NETLIST)" || { echo "lec-netlist: LEC_NETLIST names no file: '$(LEC_NETLIST)'"; exit 1; }
	@$(call run_lec,$(LEC_NETLIST),0)

# the check must fail on a netlist with one gate changed
lec-fault: $(SYNTH_NETLIST)
	@mkdir -p build/wte/lec-fault
	sed -f tests/cases/lec_swapped_gate.sed $(SYNTH_NETLIST) > build/wte/lec-fault/wte.synth.v
	cmp -s $(SYNTH_NETLIST) build/wte/lec-fault/wte.synth.v && { echo "lec-fault: the netlist was not changed"; exit 1; } || true
	@if ( $(call run_lec,build/wte/lec-fault/wte.synth.v,0) ); then echo "lec-fault: the changed netlist passed"; exit 1; \
	elif $(lec_found_difference); then echo "lec-fault: the changed netlist failed, as it must"; \
	else echo "lec-fault: the check ended without finding the difference"; exit 1; fi

# wrappers and macro models
.PHONY: wrappers wrappers-verilator
wrappers: wrappers-sim wrappers-verilator

# Verilator itself, not the simulator, since sign-off runs the testbench with these models in it
wrappers-verilator: $(WRAPPER_SOURCES)
	@mkdir -p $(WRAPPER_DIR)
	verilator --binary --timing -Wno-fatal -Wno-LATCH --top-module wrappers_tb --Mdir $(WRAPPER_DIR)/obj \
	  -o wrappers_tb $(WRAPPER_SOURCES) > $(WRAPPER_DIR)/verilator.log 2>&1 \
	  || (tail -30 $(WRAPPER_DIR)/verilator.log; exit 1)
	$(WRAPPER_DIR)/obj/wrappers_tb

# sign-off
.PHONY: bench bench-fast function early early-synth signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

# the sign-off runs of the testbench at the fast grade's clocks
bench-fast:
	signoff run $(SIGNOFF_FAST_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench-fast

# mutants since the bench first passed, coverage since RTL freeze
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-synth

SIGNOFF_INPUTS = $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds

# the project's own checks run beside the sign-off command, CHECK_JOBS at a time, since neither
# reads what the other writes
# $(call with_own_checks,SIGNOFF_OPTIONS,TARGETS)
CHECK_JOBS ?= 4
# Both grades' configurations judge the same layout side by side.
define with_own_checks
mkdir -p build/logs; \
$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(2) > build/logs/own-checks.log 2>&1 & checks=$$!; \
signoff run $(SIGNOFF_FAST_CONFIG) $(1) -j $(SIGNOFF_CORES) > build/logs/signoff.wte_fast.log 2>&1 & fast=$$!; \
signoff run $(SIGNOFF_CONFIG) $(1) -j $(SIGNOFF_CORES) > build/logs/signoff.wte.log 2>&1; status=$$?; \
wait $$fast || status=1; \
cat build/logs/signoff.wte.log build/logs/signoff.wte_fast.log; \
wait $$checks || status=1; \
echo "own checks:"; cat build/logs/own-checks.log; \
exit $$status
endef

OWN_CHECKS := own-checks check-floorplan-routed check-clocks hold-report chain-picture handoff spares-check spares-stages
OWN_CHECK_CASES := own-checks-cases check-floorplan check-floorplan-cases check-clocks-cases hold-report-cases \
  spares-check-cases csr-hold csr-hold-cases filter-range filter-range-cases wrappers-fault lec-fault gds-cases floorplan-picture handoff-cases abstract-compare-cases chain-picture-cases \
  bench-phase-cases eco-cost-cases

# the sign-off command, and the project's own checks, which it does not make
signoff: $(SIGNOFF_INPUTS)
	@$(call with_own_checks,,$(OWN_CHECKS))

# release: the sign-off command at the release bars, and every own check with its bad inputs and
# the hand-off views
.PHONY: release
release: $(SIGNOFF_INPUTS)
	@$(call with_own_checks,--release,$(OWN_CHECKS) $(OWN_CHECK_CASES))

# continuous integration
.PHONY: ci
ci: function bench-fast wrappers wrappers-fault bench-phase-cases csr-hold csr-hold-cases filter-range filter-range-cases synth place check-floorplan spares-placed early lec-placed

# own sign-off scripts
# these cover the targets that the sign-off command does not measure, and CHECK_LAYOUT names the
# layout stage they read, the routed one unless given (CHECK_LAYOUT=4_place before routing).
CHECK_LAYOUT ?= 6_final
CHECK_LAYOUT_ODB = $(CHECK_DIR)/$(CHECK_LAYOUT).odb
CHECK_LAYOUT_DEF = $(CHECK_DIR)/$(CHECK_LAYOUT).def
OWN_DIR := build/wte/own
SIM_CELL_LIBS := $(foreach lib,$(KIT_LIBS),$(if $(findstring _RVT_,$(lib))$(findstring fakeregfile,$(lib)),,$(lib)))
SIM_MODELS := models/ICGx1_ASAP7_75t_L.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v
VERILATOR_OPTIONS := --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique

.PHONY: own-checks own-checks-cases scan-shift scan-shift-cases xprop xprop-cases slvt-share slvt-share-cases \
  utilization utilization-cases
own-checks: scan-shift xprop slvt-share utilization
own-checks-cases: scan-shift-cases xprop-cases slvt-share-cases utilization-cases

# gate models from the Liberty functions of the LVT and SLVT cells
# synthesis writes none for the clock gates, whose latch Liberty gives as a state table, so every
# size of clock gate gets a copy of the project's own model
$(OWN_DIR)/cells.v: $(SIM_CELL_LIBS) models/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(OWN_DIR)
	$(call cell_models,$(SIM_CELL_LIBS),$@.tmp) > $(OWN_DIR)/cells.log 2>&1 || (cat $(OWN_DIR)/cells.log; exit 1)
	for gate in $$(zcat -f $(SIM_CELL_LIBS) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\).*/\1/p' | sort -u); do \
	  [ $$gate = ICGx1_ASAP7_75t_L ] || sed "s/ICGx1_ASAP7_75t_L/$$gate/" models/ICGx1_ASAP7_75t_L.v >> $@.tmp; \
	done
	mv $@.tmp $@

# scan shift through every chain
SCAN_DIR = $(OWN_DIR)/scan_$(CHECK_LAYOUT)

$(SCAN_DIR)/wte.v: $(CHECK_LAYOUT_ODB) scripts/scan_chains.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_DEF=$(CHECK_LAYOUT_DEF) SCAN_TABLE=$(SCAN_DIR)/chains.txt SCAN_NETLIST=$@ $(LAYOUT_CHECK) scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || (grep -v '^\[INFO' $(SCAN_DIR)/chains.log; exit 1)

define scan_shift_run
$(SIM_BUILD) $(VERILATOR_OPTIONS) --top-module scan_shift_tb --Mdir $(1)/obj -o scan_shift_tb \
  $(OWN_DIR)/cells.v $(SIM_MODELS) $(1)/wte.v tests/scan_shift_tb.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }; \
$(1)/obj/scan_shift_tb +chains=$(1)/chains.txt +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1; \
  status=$$?; grep -E 'scan_shift: (chain [0-9]+,|PASS|FAIL)|Fatal' $(1)/run.log; exit $$status
endef

scan-shift: $(SCAN_DIR)/wte.v $(OWN_DIR)/cells.v $(SIM_MODELS) tests/scan_shift_tb.sv
	@$(call scan_shift_run,$(SCAN_DIR))

# a netlist with chain 5 cut from its scan input must fail on that chain
scan-shift-cases: $(CHECK_LAYOUT_ODB) scripts/scan_chains.tcl $(OWN_DIR)/cells.v $(SIM_MODELS) tests/scan_shift_tb.sv \
    tests/cases/scan_shift/cut_chain.tcl
	@mkdir -p $(SCAN_DIR)/cut_chain
	@SCAN_DEF=$(CHECK_LAYOUT_DEF) SCAN_TABLE=$(SCAN_DIR)/cut_chain/chains.txt SCAN_NETLIST=$(SCAN_DIR)/cut_chain/wte.v \
	  SCAN_CASE=tests/cases/scan_shift/cut_chain.tcl $(LAYOUT_CHECK) scripts/scan_chains.tcl > $(SCAN_DIR)/cut_chain/chains.log 2>&1 \
	  || { echo "case cut_chain: no netlist was written"; grep -v '^\[INFO' $(SCAN_DIR)/cut_chain/chains.log; exit 1; }
	@if ( $(call scan_shift_run,$(SCAN_DIR)/cut_chain) ) > $(SCAN_DIR)/cut_chain/case.log 2>&1; then \
	  echo "case cut_chain: the check passed a cut chain"; exit 1; fi
	@grep -q 'scan_shift: chain 5, .* [1-9][0-9]* wrong' $(SCAN_DIR)/cut_chain/case.log \
	  && echo "case cut_chain: chain 5 failed, as it must" \
	  || { echo "case cut_chain: the check failed, but not on chain 5"; tail -5 $(SCAN_DIR)/cut_chain/case.log; exit 1; }

# four-state simulation of the RTL from unknown flops and memories
XPROP_RTL ?= $(RTL_FILES)
XPROP_SOURCES = $(XPROP_RTL) $(wildcard models/*.v) tests/xprop_tb.sv

xprop: $(XPROP_SOURCES)
	@mkdir -p $(OWN_DIR)
	$(call sim_run,$(XPROP_SOURCES),xprop_tb,$(OWN_DIR)/xprop.log); status=$$?; \
	  grep '^xprop:' $(OWN_DIR)/xprop.log; exit $$status

# each patch takes out a reset or a qualifier and must leave an output unknown
xprop-cases: $(XPROP_SOURCES) $(wildcard tests/cases/xprop/*.patch)
	@for patch in tests/cases/xprop/*.patch; do \
	  name=$$(basename $$patch .patch); \
	  copy=$(OWN_DIR)/xprop_$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -d $$copy -p1 < $$patch || exit 1; \
	  if $(call sim_run,$(addprefix $$copy/,$(RTL_FILES)) $(wildcard models/*.v) tests/xprop_tb.sv,xprop_tb,$$copy/xprop.log); then \
	    echo "case $$name: the check passed a missing reset"; exit 1; \
	  fi; \
	  grep -q 'output was unknown after reset' $$copy/xprop.log \
	    && echo "case $$name: failed as expected" \
	    || { echo "case $$name: the check failed for another reason"; tail -5 $$copy/xprop.log; exit 1; }; \
	done

# layout checks, each with the known faults under tests/cases
define layout_check
$(1): $$(CHECK_LAYOUT_ODB) scripts/$(2).tcl
	@mkdir -p $$(OWN_DIR)
	@CHECK_DEF=$$(CHECK_LAYOUT_DEF) $$(LAYOUT_CHECK) scripts/$(2).tcl > $$(OWN_DIR)/$(2).$$(CHECK_LAYOUT).log 2>&1; status=$$$$?; \
	  grep -E '^[a-z]+: |^FAIL' $$(OWN_DIR)/$(2).$$(CHECK_LAYOUT).log; exit $$$$status

$(1)-cases: $$(CHECK_LAYOUT_ODB) scripts/$(2).tcl
	@mkdir -p $$(OWN_DIR)
	@for case in tests/cases/$(2)/*.tcl; do \
	  name=$$$$(basename $$$$case .tcl); \
	  expected=$$$$(sed -n 's/^# expect: //p' $$$$case); \
	  log=$$(OWN_DIR)/$(2).$$$$name.log; \
	  if CHECK_DEF=$$(CHECK_LAYOUT_DEF) CHECK_CASE=$$$$case $$(LAYOUT_CHECK) scripts/$(2).tcl > $$$$log 2>&1; then \
	    echo "case $$$$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if [ -z "$$$$expected" ] || ! grep -qE "^FAIL: .*$$$$expected" $$$$log; then \
	    echo "case $$$$name: the check failed without '$$$$expected'"; grep '^FAIL\|rror' $$$$log; exit 1; \
	  fi; \
	  echo "case $$$$name: failed as expected"; \
	done
endef
$(eval $(call layout_check,slvt-share,slvt_share))
$(eval $(call layout_check,utilization,utilization))
