# the README's picture of the routed layout, drawn from the GDS, with the spare islands ringed
$(PNR_DIR)/layout.png: $(PNR_DIR)/6_final.gds flow/layout_picture.py
	PICTURE_GDS=$< PICTURE_LYP=$(PLATFORM_DIR)/KLayout/asap7.lyp PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  PICTURE_SPARES=$(wildcard $(PNR_DIR)/4_2_spares.txt) \
	  $(PYTHON_EXE) flow/layout_picture.py > $(PNR_DIR)/logs/layout_picture.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/logs/layout_picture.log; exit 1)

.PHONY: layout-picture
layout-picture: $(PNR_DIR)/layout.png

# floorplan picture with the cells coloured by unit, copied to runs/floorplan.png for the README
$(PNR_DIR)/floorplan.png: $(PNR_DIR)/6_final.def flow/floorplan_picture.py
	@mkdir -p $(PNR_DIR)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  $(PYTHON_EXE) flow/floorplan_picture.py > $(PNR_DIR)/logs/floorplan_picture.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/logs/floorplan_picture.log; exit 1)
	@grep '^floorplan:' $(PNR_DIR)/logs/floorplan_picture.log

.PHONY: floorplan-picture
floorplan-picture: $(PNR_DIR)/floorplan.png

# scan chains in chain order over the die, with their hop lengths
CHAIN_DEF ?= $(PNR_DIR)/6_final.def
CHAIN_COUNT := $(shell sed -n 's/^set scan_chain_count //p' flow/settings.tcl)
CHAIN_PICTURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHAIN_COUNT=$(CHAIN_COUNT) PICTURE_WIDTH=800

$(PNR_DIR)/chains.png: $(CHAIN_DEF) flow/chain_picture.py flow/settings.tcl
	@mkdir -p $(PNR_DIR)/logs
	$(CHAIN_PICTURE_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(PYTHON_EXE) flow/chain_picture.py > $(PNR_DIR)/logs/chain_picture.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/logs/chain_picture.log; exit 1)
	@grep '^chain' $(PNR_DIR)/logs/chain_picture.log

.PHONY: chain-picture chain-picture-cases
chain-picture: $(PNR_DIR)/chains.png

# each known fault, made from the intact DEF by a sed script, must fail with its own message
chain-picture-cases: $(PNR_DIR)/chains.png $(wildcard tests/cases/chain_picture/*.sed)
	@mkdir -p $(PNR_DIR)/chain_cases
	@for case in tests/cases/chain_picture/*.sed; do \
	  name=$$(basename $$case .sed); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  def=$(PNR_DIR)/chain_cases/$$name.def; \
	  log=$(PNR_DIR)/chain_cases/$$name.log; \
	  sed -f $$case $(CHAIN_DEF) > $$def; \
	  if cmp -s $(CHAIN_DEF) $$def; then echo "case $$name: the DEF was not changed"; exit 1; fi; \
	  if $(CHAIN_PICTURE_ENV) PICTURE_DEF=$$def PICTURE_PNG=$(PNR_DIR)/chain_cases/$$name.png \
	      $(PYTHON_EXE) flow/chain_picture.py > $$log 2>&1; then \
	    echo "case $$name: the picture passed a known fault"; exit 1; \
	  fi; \
	  if ! grep -qE "^chain_picture: FAIL .*$$expected" $$log; then \
	    echo "case $$name: the picture failed without '$$expected'"; tail -5 $$log; exit 1; \
	  fi; \
	  rm $$def; \
	  echo "case $$name: failed as expected, $$(grep '^chain_picture: FAIL' $$log)"; \
	done
