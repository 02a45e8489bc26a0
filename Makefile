# warp trace encoder

SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FUNC := constraints/wte_func.sdc
WRAPPER_SOURCES := tests/wrappers_tb.sv rtl/wte_sram_64x64.sv rtl/wte_sram_128x64.sv rtl/wte_clock_gate.sv \
  rtl/wte_clock_mux.sv rtl/wte_sync.sv rtl/wte_reset_sync.sv $(wildcard models/*.v)
SIGNOFF_CONFIG := signoff/wte.toml
SIGNOFF_CORES ?= 4

include tools/tools.mk
include flow/stages.mk

# synthesis and equivalence
.PHONY: synth lec lec-placed lec-fault
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): design.json

lec: $(SYNTH_NETLIST) tools/wte.lec.yaml tools/lec_netlist.py
	@$(call run_lec,$(SYNTH_NETLIST),0)

# the placed netlist has scan cells and stitched chains
lec-placed: $(PNR_DIR)/4_place.v tools/wte.lec.yaml tools/lec_netlist.py
	@$(call run_lec,$(PNR_DIR)/4_place.v,1)

# the check must fail on a netlist with one gate changed
lec-fault: $(SYNTH_NETLIST)
	@mkdir -p build/wte/lec-fault
	sed -f tests/cases/lec_swapped_gate.sed $(SYNTH_NETLIST) > build/wte/lec-fault/wte.synth.v
	cmp -s $(SYNTH_NETLIST) build/wte/lec-fault/wte.synth.v && { echo "lec-fault: the netlist was not changed"; exit 1; } || true
	@if ( $(call run_lec,build/wte/lec-fault/wte.synth.v,0) ); then echo "lec-fault: the changed netlist passed"; exit 1; \
	else echo "lec-fault: the changed netlist failed, as it must"; fi

# wrappers and macro models
.PHONY: wrappers wrappers-verilator
wrappers: wrappers-sim wrappers-verilator

wrappers-verilator: $(WRAPPER_SOURCES)
	@mkdir -p build/wte/wrappers
	verilator --binary --timing -Wno-fatal -Wno-LATCH --top-module wrappers_tb --Mdir build/wte/wrappers/obj \
	  -o wrappers_tb $(WRAPPER_SOURCES) > build/wte/wrappers/verilator.log 2>&1 \
	  || (tail -30 build/wte/wrappers/verilator.log; exit 1)
	build/wte/wrappers/obj/wrappers_tb

# sign-off
.PHONY: bench early early-synth signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-bench

early: $(PNR_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def -j $(SIGNOFF_CORES) --out build/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff-early-synth

signoff: $(SYNTH_NETLIST) $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# continuous integration
.PHONY: ci
ci: bench wrappers synth place check-floorplan early lec-placed
