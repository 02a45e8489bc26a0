# layout stages
# PNR is set by the tools include, and the pictures use the open tools

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
SYNTH_NETLIST ?= build/wte/synth/wte.synth.v
SDC_FUNC ?= constraints/wte_func.sdc
SDC_SHIFT ?= constraints/wte_shift.sdc
PNR_DIR ?= build/wte/pnr
PNR_HOOKS ?= tools/pnr_hooks.tcl

# the layout repeats exactly only at the thread count it was built with
PNR_THREADS ?= 6

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(PNR_HOOKS) $(SDC_FUNC)
PNR_ENV = PNR_THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) PNR_HOOKS=$(PNR_HOOKS) RESULTS_DIR=$(PNR_DIR)

define run_stage
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) $(2) $(PNR) -exit $(1) > $(PNR_DIR)/logs/$(notdir $@).log 2>&1 \
	  || (tail -30 $(PNR_DIR)/logs/$(notdir $@).log; exit 1)
endef

$(PNR_DIR)/stamps/floorplan.sha: flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(PNR_DIR)/stamps/floorplan.sha
	$(call run_stage,flow/floorplan.tcl)
	@grep '^floorplan:' $(PNR_DIR)/logs/1_floorplan.odb.log

$(PNR_DIR)/stamps/pdn.sha: flow/pdn.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/stamps/pdn.sha
	$(call run_stage,flow/pdn.tcl)

$(PNR_DIR)/stamps/scan.sha: flow/scan_swap.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pdn.odb $(PNR_DIR)/stamps/scan.sha
	$(call run_stage,flow/scan_swap.tcl)
	@grep '^scan:' $(PNR_DIR)/logs/3_scan.odb.log | grep -v kept

$(PNR_DIR)/stamps/place_global.sha: flow/place_global.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/4_1_global.odb: $(PNR_DIR)/3_scan.odb $(PNR_DIR)/stamps/place_global.sha
	$(call run_stage,flow/place_global.tcl)

$(PNR_DIR)/stamps/spares.sha: flow/spares.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/4_2_spares.odb: $(PNR_DIR)/4_1_global.odb $(PNR_DIR)/stamps/spares.sha
	$(call run_stage,flow/spares.tcl)
	@grep '^spares:' $(PNR_DIR)/logs/4_2_spares.odb.log

$(PNR_DIR)/4_2_spares.txt $(PNR_DIR)/4_2_spares.def: $(PNR_DIR)/4_2_spares.odb

$(PNR_DIR)/stamps/place.sha: flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(content_stamp)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_2_spares.odb $(PNR_DIR)/stamps/place.sha
	$(call run_stage,flow/place.tcl)

$(PNR_DIR)/4_place.v $(PNR_DIR)/4_place.def: $(PNR_DIR)/4_place.odb

$(PNR_DIR)/stamps/tree.sha: flow/cts.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(PNR_DIR)/5_1_tree.odb: $(PNR_DIR)/4_place.odb $(PNR_DIR)/stamps/tree.sha
	$(call run_stage,flow/cts.tcl)
	@grep '^cts:' $(PNR_DIR)/logs/5_1_tree.odb.log | grep -v 'buffered\|mean arrival'

$(PNR_DIR)/stamps/scan_order.sha: flow/scan_order.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(PNR_DIR)/5_2_scan.odb: $(PNR_DIR)/5_1_tree.odb $(PNR_DIR)/stamps/scan_order.sha
	$(call run_stage,flow/scan_order.tcl)
	@grep '^scan order:' $(PNR_DIR)/logs/5_2_scan.odb.log | grep -v '^scan order: chain'

$(PNR_DIR)/stamps/cts.sha: flow/cts_repair.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_2_scan.odb $(PNR_DIR)/stamps/cts.sha
	$(call run_stage,flow/cts_repair.tcl)
	@grep '^cts:' $(PNR_DIR)/logs/5_cts.odb.log | grep -v 'added .* on scan net '

$(PNR_DIR)/stamps/route.sha: flow/route.tcl $(FLOW_COMMON) $(SDC_SHIFT)
	$(content_stamp)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_cts.odb $(PNR_DIR)/stamps/route.sha
	$(call run_stage,flow/route.tcl)
	@grep '^route:' $(PNR_DIR)/logs/6_final.odb.log

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$(PNR_DIR)/6_final.def GDS_OUT=$@ \
	  klayout -zz -r flow/gds.py > $(PNR_DIR)/logs/6_final.gds.log 2>&1 || (tail -30 $(PNR_DIR)/logs/6_final.gds.log; exit 1)
	@grep '^gds:' $(PNR_DIR)/logs/6_final.gds.log

$(PNR_DIR)/4_place.rpt: $(PNR_DIR)/4_place.odb flow/report.tcl
	$(call run_stage,flow/report.tcl,REPORT_STAGE=4_place)
	@cat $@

$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_DIR)/logs/$*.picture.log 2>&1

.PHONY: floorplan pdn scan global-place spares place place-report place-picture tree scan-order cts route gds pictures check-floorplan check-floorplan-routed check-floorplan-cases check-clocks check-clocks-cases gds-cases hold-report hold-report-cases
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
global-place: $(PNR_DIR)/4_1_global.odb
spares: $(PNR_DIR)/4_2_spares.odb
place: $(PNR_DIR)/4_place.odb
place-report: $(PNR_DIR)/4_place.rpt
place-picture: $(PNR_DIR)/4_place.png
tree: $(PNR_DIR)/5_1_tree.odb
scan-order: $(PNR_DIR)/5_2_scan.odb
cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
pictures: $(PNR_DIR)/4_place.png $(PNR_DIR)/5_cts.png $(PNR_DIR)/6_final.png

# layout checks
# CHECK_DIR names the layout that the checks of the routed database read, 1.0's unless given
CHECK_DIR ?= $(PNR_DIR)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
LAYOUT_CHECK = $(CHECK_ENV) $(PNR) -exit -no_init -threads 1
TIMING_CHECK = $(PNR_ENV) PNR_THREADS=$(THREADS) $(PNR) -exit
CHECK_LOG_DIR ?= $(CHECK_DIR)/logs

check-floorplan: $(PNR_DIR)/4_place.odb scripts/check_floorplan.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/3_scan.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	  > $(CHECK_LOG_DIR)/check_floorplan.floorplan.log 2>&1 || (grep -v '^\[INFO' $(CHECK_LOG_DIR)/check_floorplan.floorplan.log; exit 1)
	@grep '^ok\|^note\|^check_floorplan' $(CHECK_LOG_DIR)/check_floorplan.floorplan.log
	CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/4_place.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	  > $(CHECK_LOG_DIR)/check_floorplan.placed.log 2>&1 || (grep -v '^\[INFO' $(CHECK_LOG_DIR)/check_floorplan.placed.log; exit 1)
	@grep '^ok\|^note\|^check_floorplan' $(CHECK_LOG_DIR)/check_floorplan.placed.log

# the placed check again on the routed layout, whose later repairs must keep the scan_en tree
check-floorplan-routed: $(CHECK_DIR)/6_final.odb scripts/check_floorplan.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	CHECK_STAGE=placed CHECK_DEF=$(CHECK_DIR)/6_final.def $(LAYOUT_CHECK) scripts/check_floorplan.tcl \
	  > $(CHECK_LOG_DIR)/check_floorplan.routed.log 2>&1 || (grep -v '^\[INFO' $(CHECK_LOG_DIR)/check_floorplan.routed.log; exit 1)
	@grep '^ok\|^note\|^check_floorplan' $(CHECK_LOG_DIR)/check_floorplan.routed.log

check-clocks: $(CHECK_DIR)/6_final.odb scripts/check_clocks.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	CHECK_ODB=$(CHECK_DIR)/6_final.odb $(TIMING_CHECK) scripts/check_clocks.tcl > $(CHECK_LOG_DIR)/check_clocks.log 2>&1 \
	  || (grep '^FAIL\|^clock:\|rror' $(CHECK_LOG_DIR)/check_clocks.log; exit 1)
	@grep '^clock:\|^check_clocks' $(CHECK_LOG_DIR)/check_clocks.log

check-clocks-cases: $(PNR_DIR)/5_cts.odb scripts/check_clocks.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@for case in tests/cases/check_clocks/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_LOG_DIR)/check_clocks.$$name.log; \
	  if CHECK_ODB=$(PNR_DIR)/5_cts.odb CHECK_CASE=$$case $(TIMING_CHECK) scripts/check_clocks.tcl > $$log 2>&1; then \
	    echo "case $$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if ! grep -qE "^FAIL: .*$$expected" $$log; then \
	    echo "case $$name: the check failed without '$$expected'"; grep '^FAIL\|rror' $$log; exit 1; \
	  fi; \
	  echo "case $$name: failed as expected"; \
	done

hold-report: $(CHECK_DIR)/6_final.odb scripts/hold_buffers.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	REPORT_ODB=$(CHECK_DIR)/6_final.odb $(TIMING_CHECK) scripts/hold_buffers.tcl > $(CHECK_LOG_DIR)/hold_buffers.log 2>&1 \
	  || (grep '^FAIL\|^hold:\|rror' $(CHECK_LOG_DIR)/hold_buffers.log; exit 1)
	@grep '^hold:' $(CHECK_LOG_DIR)/hold_buffers.log

hold-report-cases: $(PNR_DIR)/6_final.odb scripts/hold_buffers.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@for case in tests/cases/hold_buffers/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_LOG_DIR)/hold_buffers.$$name.log; \
	  if REPORT_ODB=$(PNR_DIR)/6_final.odb CHECK_CASE=$$case $(TIMING_CHECK) scripts/hold_buffers.tcl > $$log 2>&1; then \
	    echo "case $$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if ! grep -qE "^FAIL: .*$$expected" $$log; then \
	    echo "case $$name: the check failed without '$$expected'"; grep '^FAIL\|rror' $$log; exit 1; \
	  fi; \
	  echo "case $$name: failed as expected"; \
	done

# a layout without signal routing must fail the GDS check
gds-cases: flow/gds.py tests/cases/gds/unrouted.def
	@if PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=tests/cases/gds/unrouted.def GDS_OUT=$(PNR_DIR)/unrouted.gds \
	    klayout -zz -r flow/gds.py > $(PNR_DIR)/logs/gds.unrouted.log 2>&1; then \
	  echo "case unrouted: the check passed a layout without routing"; exit 1; \
	fi
	@grep -q '^gds: FAIL no signal vias' $(PNR_DIR)/logs/gds.unrouted.log && echo "case unrouted: failed as expected"

# each known fault must fail the check with its own message
check-floorplan-cases: $(PNR_DIR)/4_place.odb scripts/check_floorplan.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@for case in tests/cases/check_floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_LOG_DIR)/check_floorplan.$$name.log; \
	  if CHECK_STAGE=placed CHECK_DEF=$(PNR_DIR)/4_place.def CHECK_CASE=$$case \
	      $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "case $$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if ! grep -qE "^FAIL: .*$$expected" $$log; then \
	    echo "case $$name: the check failed without '$$expected'"; grep '^FAIL\|rror' $$log; exit 1; \
	  fi; \
	  echo "case $$name: failed as expected"; \
	done

# failing setup endpoints by path group at the grade in WTE_GRADE, and the worst path to each
# crossing bound (PATHS_SPEF names a sign-off extraction, else the placement estimate is used;
# PATHS_TREE=0 before the clock tree)
PATHS_ODB ?= $(PNR_DIR)/6_final.odb
PATHS_SPEF ?=
PATHS_TREE ?= 1
PATHS_SLACK ?= 0
PATHS_OUT ?= $(PNR_DIR)/paths.$(WTE_GRADE)

.PHONY: path-groups
path-groups: $(PATHS_ODB) flow/path_groups.tcl
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) PATHS_TREE=$(PATHS_TREE) PATHS_SLACK=$(PATHS_SLACK) \
	  PATHS_OUT=$(PATHS_OUT) $(TIMING_CHECK) flow/path_groups.tcl > $(PATHS_OUT).log 2>&1 \
	  || (tail -20 $(PATHS_OUT).log; exit 1)
	@cat $(PATHS_OUT).groups.txt $(PATHS_OUT).crossings.txt
