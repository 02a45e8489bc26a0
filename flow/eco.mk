# release 1.1: drop flags, made as a functional ECO on the routed 1.0 layout
# The RTL and bench of 1.0 stay as they are. Their patched copy lives under $(ECO_SRC), and the
# layout change is a script on the routed 1.0 database.

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
ECO_SIGNOFF_CONFIG := signoff/$(ECO_NAME).toml

.PHONY: eco-source eco-synth eco eco-gds

# patched copy
$(ECO_SRC)/inputs.sha: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) flow/eco_design.py
	$(content_stamp)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -F 0 -d $(ECO_SRC).new -p1 < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC).new/design.json
	mv $(ECO_SRC)/inputs.sha $(ECO_SRC).new/inputs.sha
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH_NETLIST)

# the patched copy's bench with the sign-off command's design and bench checks
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff-eco-bench

# layout patch on the routed 1.0 database
# The patch applies to the released layout alone, so the start is checked first against the
# routed DEF of release 1.0 (run 009).
.PHONY: eco-base
eco-base: $(PNR_DIR)/6_final.def
	sha256sum --check --strict eco/base.sha256

$(ECO_PNR_DIR)/stamps/eco.sha: flow/eco1.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(ECO_PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/stamps/eco.sha eco/base.sha256
	sha256sum --check --strict eco/base.sha256
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(PNR_ENV) RESULTS_DIR=$(ECO_PNR_DIR) ECO_START=$(PNR_DIR)/6_final.odb \
	  $(PNR) -exit flow/eco1.tcl > $(ECO_PNR_DIR)/logs/6_final.odb.log 2>&1 \
	  || (tail -30 $(ECO_PNR_DIR)/logs/6_final.odb.log; exit 1)
	@grep '^eco:' $(ECO_PNR_DIR)/logs/6_final.odb.log

$(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v: $(ECO_PNR_DIR)/6_final.odb

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.odb flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(ECO_PNR_DIR)/6_final.def GDS_OUT=$@ \
	  klayout -zz -r flow/gds.py > $(ECO_PNR_DIR)/logs/6_final.gds.log 2>&1 || (tail -30 $(ECO_PNR_DIR)/logs/6_final.gds.log; exit 1)
	@grep '^gds:' $(ECO_PNR_DIR)/logs/6_final.gds.log

eco: $(ECO_PNR_DIR)/6_final.odb
eco-gds: $(ECO_PNR_DIR)/6_final.gds

# own checks on the ECO's database, in a folder of their own beside 1.0's
ECO_OWN_DIR := $(ECO_DIR)/own
ECO_CHECKS = $(MAKE) --no-print-directory CHECK_DIR=$(ECO_PNR_DIR) OWN_DIR=$(ECO_OWN_DIR) XPROP_RTL="$(ECO_RTL_FILES)"

.PHONY: eco-own-checks eco-check-floorplan
eco-own-checks: $(ECO_PNR_DIR)/6_final.def $(ECO_SRC)/design.json
	$(ECO_CHECKS) own-checks check-clocks hold-report eco-check-floorplan

# the floorplan check of placed cells, on the routed layouts of 1.0 and of the ECO
# The check was written for the placed stage, and on 1.0's routed layout it reports one scan_en
# net over its fanout bound after repair. The ECO must give exactly 1.0's lines, but for the count
# of placed cells, which the new gates and fillers change.
eco-check-floorplan: $(ECO_PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.odb scripts/check_floorplan.tcl
	@mkdir -p $(ECO_OWN_DIR)
	@for layout in $(PNR_DIR) $(ECO_PNR_DIR); do \
	  name=$$(echo $$layout | tr / _); \
	  CHECK_STAGE=placed CHECK_DEF=$$layout/6_final.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	    > $(ECO_OWN_DIR)/check_floorplan.$$name.log 2>&1; \
	  grep '^ok\|^note\|^FAIL\|^check_floorplan' $(ECO_OWN_DIR)/check_floorplan.$$name.log \
	    | sed 's/^ok: [0-9]* placed cells/ok: all placed cells/' > $(ECO_OWN_DIR)/check_floorplan.$$name.lines; \
	  grep -q '^check_floorplan' $(ECO_OWN_DIR)/check_floorplan.$$name.lines \
	    || { echo "FAIL: the floorplan check did not finish on $$layout"; exit 1; }; \
	done; \
	cat $(ECO_OWN_DIR)/check_floorplan.$$(echo $(ECO_PNR_DIR) | tr / _).lines; \
	if cmp -s $(ECO_OWN_DIR)/check_floorplan.$$(echo $(PNR_DIR) | tr / _).lines $(ECO_OWN_DIR)/check_floorplan.$$(echo $(ECO_PNR_DIR) | tr / _).lines; then \
	  echo "eco-check-floorplan: the ECO layout gives exactly the lines of 1.0"; \
	else \
	  echo "FAIL: the ECO layout's floorplan check differs from 1.0's"; \
	  diff $(ECO_OWN_DIR)/check_floorplan.$$(echo $(PNR_DIR) | tr / _).lines $(ECO_OWN_DIR)/check_floorplan.$$(echo $(ECO_PNR_DIR) | tr / _).lines; exit 1; \
	fi

# hand-off of release 1.1, the ECO's database with every view of 1.0
.PHONY: eco-handoff
eco-handoff: $(ECO_PNR_DIR)/6_final.gds
	$(MAKE) --no-print-directory HANDOFF_SOURCE=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff handoff handoff-cases

# picture of the ECO's gates among the counters and the register block, copied to runs/eco.png
$(ECO_PNR_DIR)/eco.png: $(ECO_PNR_DIR)/6_final.odb flow/eco_picture.py flow/floorplan_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ECO_PNR_DIR)/6_final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
	  $(PYTHON_EXE) flow/eco_picture.py > $(ECO_PNR_DIR)/logs/eco_picture.log 2>&1 \
	  || (tail -20 $(ECO_PNR_DIR)/logs/eco_picture.log; exit 1)
	@grep '^eco picture:' $(ECO_PNR_DIR)/logs/eco_picture.log

.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/eco.png
	cp $< runs/eco.png
