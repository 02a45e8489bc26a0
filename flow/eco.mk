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

# layout patch on the routed 1.0 database
$(ECO_PNR_DIR)/stamps/eco.sha: flow/eco1.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(ECO_PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/stamps/eco.sha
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
