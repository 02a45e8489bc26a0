# hand-off views
HANDOFF_DIR ?= build/wte/handoff
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_SCENES = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(HANDOFF_CORNERS)))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/wte.,odb def gds lef v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wte.$(corner).spef) \
  $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF_DIR)/wte_$(scene).sdc $(HANDOFF_DIR)/wte_$(scene).lib)

# one layout session: $(call handoff_session,SCRIPT,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(PNR_ENV) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
	  $(PNR) -exit $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { rm -f $@; tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# routed layout
$(HANDOFF_DIR)/wte.odb: $(PNR_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wte.def: $(PNR_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(PNR_DIR)/6_final.def $@

$(HANDOFF_DIR)/wte.gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wte.lef $(HANDOFF_DIR)/wte.v &: $(PNR_DIR)/6_final.odb flow/handoff_abstract.tcl
	$(call handoff_session,flow/handoff_abstract.tcl,abstract)

$(HANDOFF_DIR)/wte.%.spef: $(PNR_DIR)/6_final.odb flow/handoff.tcl
	$(call handoff_session,flow/handoff.tcl,parasitics.$*,HANDOFF_CORNER=$*)

# constraints and timing views of one mode at one corner
# The timing views are written without the port drivers, because a view would count the driver
# into every arc. The shift views also leave scan_en free, so that they carry its setup and hold
# against scan_clk, which case analysis would remove.
define handoff_scene
$(HANDOFF_DIR)/wte_$(1).$(2).sdc: $(PNR_DIR)/6_final.odb $(HANDOFF_DIR)/wte.$(2).spef $(3) flow/handoff_sdc.tcl
	$$(call handoff_session,flow/handoff_sdc.tcl,constraints.$(1).$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))

$(HANDOFF_WORK)/wte_$(1).$(2).view.sdc: $(HANDOFF_DIR)/wte_$(1).$(2).sdc
	@mkdir -p $(HANDOFF_WORK)
	grep -v -e '^set_driving_cell' $(if $(filter shift,$(1)),-e '^set_case_analysis .*{scan_en}') $$< > $$@

$(HANDOFF_DIR)/wte_$(1).$(2).lib: $(PNR_DIR)/6_final.odb $(HANDOFF_DIR)/wte.$(2).spef $(HANDOFF_WORK)/wte_$(1).$(2).view.sdc \
    flow/handoff_view.tcl
	$$(call handoff_session,flow/handoff_view.tcl,view.$(1).$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/wte_$(1).$(2).view.sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_scene,$(mode),$(corner),$(if $(filter shift,$(mode)),$(SDC_SHIFT),$(SDC_FUNC))))))

# timing with the project's constraints and with the hand-off's
# Both read the same parasitics, the hand-off's own unless HANDOFF_COMPARE_SPEF names others,
# with {corner} or {CORNER} in the path. Every endpoint's setup and hold slack must be equal.
HANDOFF_COMPARE_SPEF ?= $(HANDOFF_DIR)/wte.{corner}.spef
HANDOFF_COMPARE_NAME ?= handoff
HANDOFF_COMPARE_DIR = $(HANDOFF_WORK)/compare_$(HANDOFF_COMPARE_NAME)
compare_spef = $(subst {corner},$(1),$(subst {CORNER},$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))),$(HANDOFF_COMPARE_SPEF)))

define handoff_compare
$(HANDOFF_COMPARE_DIR)/$(1).$(2).project.worst.rpt: $(PNR_DIR)/6_final.odb $(call compare_spef,$(2)) $(3) flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	$$(call handoff_session,flow/handoff_timing.tcl,compare_$(HANDOFF_COMPARE_NAME).$(1).$(2).project,HANDOFF_CORNER=$(2) \
	  TIMING_SPEF=$(call compare_spef,$(2)) TIMING_SDC=$(3) TIMING_TREE_BUILT=1 TIMING_OUT=$(HANDOFF_COMPARE_DIR)/$(1).$(2).project)

$(HANDOFF_COMPARE_DIR)/$(1).$(2).handoff.worst.rpt: $(PNR_DIR)/6_final.odb $(call compare_spef,$(2)) \
    $(HANDOFF_DIR)/wte_$(1).$(2).sdc flow/handoff_timing.tcl
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	$$(call handoff_session,flow/handoff_timing.tcl,compare_$(HANDOFF_COMPARE_NAME).$(1).$(2).handoff,HANDOFF_CORNER=$(2) \
	  TIMING_SPEF=$(call compare_spef,$(2)) TIMING_SDC=$(HANDOFF_DIR)/wte_$(1).$(2).sdc TIMING_TREE_BUILT=0 \
	  TIMING_OUT=$(HANDOFF_COMPARE_DIR)/$(1).$(2).handoff)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_compare,$(mode),$(corner),$(if $(filter shift,$(mode)),$(SDC_SHIFT),$(SDC_FUNC))))))

HANDOFF_COMPARE_REPORTS = $(foreach scene,$(HANDOFF_SCENES),\
  $(HANDOFF_COMPARE_DIR)/$(scene).project.worst.rpt $(HANDOFF_COMPARE_DIR)/$(scene).handoff.worst.rpt)

# worst slack in ps, then the number of setup and hold endpoints whose report line differs
.PHONY: handoff-compare
handoff-compare: $(HANDOFF_COMPARE_REPORTS)
	@status=0; \
	printf '%-6s %-6s %14s %14s %14s %14s %10s\n' mode corner "setup project" "setup handoff" "hold project" "hold handoff" differing; \
	for scene in $(HANDOFF_SCENES); do \
	  prefix=$(HANDOFF_COMPARE_DIR)/$$scene; \
	  if grep -q '^\[WARNING STA\|^\[ERROR' $(HANDOFF_LOGS)/compare_$(HANDOFF_COMPARE_NAME).$$scene.handoff.log; then \
	    echo "FAIL: $$scene: the hand-off constraints read with warnings"; \
	    grep '^\[WARNING STA\|^\[ERROR' $(HANDOFF_LOGS)/compare_$(HANDOFF_COMPARE_NAME).$$scene.handoff.log | head -5; status=1; \
	  fi; \
	  differing=0; \
	  for check in setup hold; do \
	    for side in project handoff; do \
	      sort $$prefix.$$side.$$check.rpt > $$prefix.$$side.$$check.sorted; \
	      [ $$(grep -c '(MET)\|(VIOLATED)' $$prefix.$$side.$$check.sorted) -gt 1000 ] \
	        || { echo "FAIL: $$scene: $$side $$check report lists too few endpoints"; status=1; }; \
	    done; \
	    differing=$$((differing + $$(comm -3 $$prefix.project.$$check.sorted $$prefix.handoff.$$check.sorted | awk '{ print $$1 }' | sort -u | wc -l))); \
	  done; \
	  worst() { sed -n "s/^worst slack $$2 //p" $$1; }; \
	  row="$$(worst $$prefix.project.worst.rpt max) $$(worst $$prefix.handoff.worst.rpt max)"; \
	  row="$$row $$(worst $$prefix.project.worst.rpt min) $$(worst $$prefix.handoff.worst.rpt min)"; \
	  [ $$(echo $$row | wc -w) -eq 4 ] || { echo "FAIL: $$scene: no worst slack in the reports"; status=1; }; \
	  printf '%-6s %-6s %14s %14s %14s %14s %10s\n' $${scene%.*} $${scene#*.} $$row $$differing; \
	  set -- $$row; \
	  if [ "$$1" != "$$2" ] || [ "$$3" != "$$4" ] || [ $$differing -ne 0 ]; then \
	    echo "FAIL: $$scene: the hand-off constraints time the layout differently"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: handoff
handoff: $(HANDOFF_FILES) handoff-compare flow/handoff_check.tcl
	@$(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff_check.tcl > $(HANDOFF_LOGS)/check.log 2>&1; \
	  status=$$?; grep '^FAIL\|^handoff:' $(HANDOFF_LOGS)/check.log || tail -20 $(HANDOFF_LOGS)/check.log; exit $$status

# each case hides or swaps a view and must fail the check with its own message
.PHONY: handoff-cases
handoff-cases: $(HANDOFF_FILES) flow/handoff_check.tcl
	@for case in tests/cases/handoff/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(HANDOFF_LOGS)/check.$$name.log; \
	  if $(PNR_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CASE=$$case $(PNR) -exit flow/handoff_check.tcl > $$log 2>&1; then \
	    echo "case $$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if [ -z "$$expected" ] || ! grep -qE "^FAIL: .*$$expected" $$log; then \
	    echo "case $$name: the check failed without '$$expected'"; grep '^FAIL\|rror' $$log; exit 1; \
	  fi; \
	  echo "case $$name: failed as expected"; \
	done
