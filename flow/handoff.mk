# hand-off views
# HANDOFF_SOURCE names the routed layout (6_final.odb, .def and .gds) that the views are made from
HANDOFF_SOURCE ?= $(PNR_DIR)
HANDOFF_DIR ?= build/wte/handoff
HANDOFF_THREADS ?= 1
HANDOFF_GRADES := mission fast
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STA = $(HANDOFF_WORK)/sta
HANDOFF_SCENES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(addprefix $(grade).$(mode).,$(HANDOFF_CORNERS))))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/wte.,odb def gds lef v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wte.$(corner).spef) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/wte_$(grade)_$(mode).$(corner).sdc $(HANDOFF_DIR)/wte_$(grade)_$(mode).$(corner).lib)))
HANDOFF_RAW_RESETS := core_rst_n cfg_rst_n trace_rst_n

# one layout session: $(call handoff_session,SCRIPT,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(PNR_ENV) PNR_THREADS=$(HANDOFF_THREADS) RESULTS_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
	  $(PNR) -exit $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { rm -f $@; tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# one OpenSTA session on the hand-off DEF and SPEF: $(call handoff_timer,SCRIPT,LOG,VARIABLES)
define handoff_timer
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_STA)
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
	  $(OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { rm -f $@; tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

# routed layout
$(HANDOFF_DIR)/wte.odb: $(HANDOFF_SOURCE)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wte.def: $(HANDOFF_SOURCE)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/6_final.def $@

$(HANDOFF_DIR)/wte.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wte.lef $(HANDOFF_DIR)/wte.v &: $(HANDOFF_SOURCE)/6_final.odb flow/handoff_abstract.tcl
	$(call handoff_session,flow/handoff_abstract.tcl,abstract)

$(HANDOFF_DIR)/wte.%.spef: $(HANDOFF_SOURCE)/6_final.odb flow/handoff.tcl
	$(call handoff_session,flow/handoff.tcl,parasitics.$*,HANDOFF_CORNER=$*)

# constraints and timing views of one grade and mode at one corner
# The constraints are resolved by OpenSTA, the sign-off timer, because the layout tool's timer picks
# other reference registers. The same session times every endpoint with the project's constraints
# for handoff-sta.
# Every session of a grade gets WTE_GRADE on its own command line, since the Makefile exports the
# layout's grade to every recipe. The shift constraints do not depend on the grade, but each grade
# gets its own shift files, so that a grade's files form a complete set.
# The views are written without the port drivers, which a view would count into every arc. The
# shift views leave scan_en free, so that they carry its setup and hold against scan_clk. The
# functional views take a false path from each raw reset, because the constraints bound its path
# to the first synchronizer stage inside the block and check no hold.
define handoff_scene
$(HANDOFF_DIR)/wte_$(1)_$(2).$(3).sdc $(HANDOFF_STA)/$(1).$(2).$(3).project.worst.rpt &: $(HANDOFF_DIR)/wte.def \
    $(HANDOFF_DIR)/wte.$(3).spef $(4) flow/handoff_sdc.tcl flow/handoff_layout.tcl
	$$(call handoff_timer,flow/handoff_sdc.tcl,constraints.$(1).$(2).$(3),WTE_GRADE=$(1) HANDOFF_GRADE=$(1) \
	  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_PROJECT_SDC=$(4) HANDOFF_REFERENCE=$(HANDOFF_STA)/$(1).$(2).$(3).project)

$(HANDOFF_WORK)/wte_$(1)_$(2).$(3).view.sdc: $(HANDOFF_DIR)/wte_$(1)_$(2).$(3).sdc
	@mkdir -p $(HANDOFF_WORK)
	{ grep -v -e '^set_driving_cell' $(if $(filter shift,$(2)),-e '^set_case_analysis .*\[get_pins ') $$<; \
	  $(if $(filter func,$(2)),echo 'set_false_path -from [get_ports {$(HANDOFF_RAW_RESETS)}]';) } > $$@

$(HANDOFF_DIR)/wte_$(1)_$(2).$(3).lib: $(HANDOFF_SOURCE)/6_final.odb $(HANDOFF_DIR)/wte.$(3).spef \
    $(HANDOFF_WORK)/wte_$(1)_$(2).$(3).view.sdc flow/handoff_view.tcl
	$$(call handoff_session,flow/handoff_view.tcl,view.$(1).$(2).$(3),WTE_GRADE=$(1) HANDOFF_GRADE=$(1) \
	  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/wte_$(1)_$(2).$(3).view.sdc)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_scene,$(grade),$(mode),$(corner),$(if $(filter shift,$(mode)),$(SDC_SHIFT),$(SDC_FUNC)))))))

# hand-off constraints timed by OpenSTA with the kit's own libraries
# HANDOFF_STA_SDC names other constraints to time in their place, with {grade}, {mode} and
# {corner} in the path, and HANDOFF_STA_NAME keeps their reports apart. Every endpoint's setup
# and hold slack must equal the project's.
HANDOFF_STA_SDC ?= $(HANDOFF_DIR)/wte_{grade}_{mode}.{corner}.sdc
HANDOFF_STA_NAME ?= handoff
sta_sdc = $(subst {grade},$(1),$(subst {mode},$(2),$(subst {corner},$(3),$(HANDOFF_STA_SDC))))

define handoff_sta_scene
$(HANDOFF_STA)/$(1).$(2).$(3).$(HANDOFF_STA_NAME).worst.rpt: $(HANDOFF_DIR)/wte.def $(HANDOFF_DIR)/wte.$(3).spef \
    $(call sta_sdc,$(1),$(2),$(3)) flow/handoff_sta.tcl flow/handoff_layout.tcl
	$$(call handoff_timer,flow/handoff_sta.tcl,sta.$(HANDOFF_STA_NAME).$(1).$(2).$(3),WTE_GRADE=$(1) \
	  HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_STA_SDC=$(call sta_sdc,$(1),$(2),$(3)) \
	  HANDOFF_STA_OUT=$(HANDOFF_STA)/$(1).$(2).$(3).$(HANDOFF_STA_NAME))
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sta_scene,$(grade),$(mode),$(corner))))))

HANDOFF_STA_REPORTS = $(foreach scene,$(HANDOFF_SCENES),\
  $(HANDOFF_STA)/$(scene).project.worst.rpt $(HANDOFF_STA)/$(scene).$(HANDOFF_STA_NAME).worst.rpt)

# worst slack in ps, then the endpoints whose report line differs and the timer's findings
# The timer's messages are compared apart from the endpoints. At the fast grade the project's
# constraints warn that core_clk and trace_clk have no common period, where the hand-off file times
# the same paths to the same slack without the message, so the project's messages are listed as
# notes. Any message in a hand-off session fails.
.PHONY: handoff-sta
handoff-sta: $(HANDOFF_STA_REPORTS)
	@status=0; \
	messages='^\[WARNING\|^\[ERROR\|^Warning\|^Error'; \
	printf '%-8s %-6s %-6s %14s %14s %14s %14s %10s %9s\n' grade mode corner "setup project" "setup handoff" "hold project" "hold handoff" differing findings; \
	for scene in $(HANDOFF_SCENES); do \
	  IFS=. read grade mode corner <<< "$$scene"; \
	  project=$(HANDOFF_STA)/$$scene.project; \
	  handoff=$(HANDOFF_STA)/$$scene.$(HANDOFF_STA_NAME); \
	  log=$(HANDOFF_LOGS)/sta.$(HANDOFF_STA_NAME).$$scene.log; \
	  warnings=$$( { sed -n '/^handoff: reading the layout/,$$p' $$log; cat $$handoff.setup.rpt $$handoff.hold.rpt 2>/dev/null; } \
	    | grep "$$messages"); \
	  if [ -n "$$warnings" ] || ! grep -q '^handoff: reading the layout' $$log; then \
	    echo "FAIL: $$scene: the hand-off files read or time with warnings"; echo "$$warnings" | head -5; status=1; \
	  fi; \
	  findings=$$(sed -n 's/^findings //p' $$handoff.unconstrained.rpt 2>/dev/null); \
	  if [ "$$findings" != 0 ]; then \
	    echo "FAIL: $$scene: unconstrained endpoints or registers without a clock ($${findings:-no report})"; \
	    sed -n 2,6p $$handoff.unconstrained.rpt 2>/dev/null; status=1; \
	  fi; \
	  differing=0; \
	  for check in setup hold; do \
	    for side in $$project $$handoff; do \
	      [ -f $$side.$$check.rpt ] && grep -v "$$messages" $$side.$$check.rpt | sort > $$side.$$check.sorted \
	        || : > $$side.$$check.sorted; \
	      [ $$(grep -c '(MET)\|(VIOLATED)' $$side.$$check.sorted) -gt 1000 ] \
	        || { echo "FAIL: $$scene: $${side##*.} $$check report lists too few endpoints"; status=1; }; \
	    done; \
	    differing=$$((differing + $$(comm -3 $$project.$$check.sorted $$handoff.$$check.sorted | awk '{ print $$1 }' | sort -u | wc -l))); \
	  done; \
	  worst() { sed -n "s/^worst slack $$2 //p" $$1 2>/dev/null; }; \
	  row="$$(worst $$project.worst.rpt max) $$(worst $$handoff.worst.rpt max)"; \
	  row="$$row $$(worst $$project.worst.rpt min) $$(worst $$handoff.worst.rpt min)"; \
	  [ $$(echo $$row | wc -w) -eq 4 ] || { echo "FAIL: $$scene: no worst slack in the reports"; status=1; row="- - - -"; }; \
	  printf '%-8s %-6s %-6s %14s %14s %14s %14s %10s %9s\n' $$grade $$mode $$corner $$row $$differing $${findings:--}; \
	  cat $$project.setup.rpt $$project.hold.rpt 2>/dev/null | grep "$$messages" | sort -u | sed "s/^/note: $$scene: the project's constraints: /"; \
	  set -- $$row; \
	  if [ "$$1" != "$$2" ] || [ "$$3" != "$$4" ] || [ $$differing -ne 0 ]; then \
	    echo "FAIL: $$scene: the hand-off constraints time the layout differently"; status=1; \
	  fi; \
	done; \
	exit $$status

.PHONY: handoff
handoff: $(HANDOFF_FILES) handoff-sta flow/handoff_check.tcl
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

# the abstract against an earlier release's, whose hand-off LEF ABSTRACT_REF names
.PHONY: abstract-compare abstract-compare-cases
abstract-compare: $(HANDOFF_DIR)/wte.lef flow/abstract_compare.py
	@test -f "$(ABSTRACT_REF)" || { echo "abstract-compare: ABSTRACT_REF names no file: '$(ABSTRACT_REF)'"; exit 1; }
	python3 flow/abstract_compare.py $(ABSTRACT_REF) $(HANDOFF_DIR)/wte.lef

# a copy with one pin moved by a track must fail
abstract-compare-cases: $(HANDOFF_DIR)/wte.lef flow/abstract_compare.py
	@mkdir -p $(HANDOFF_DIR)/cases
	awk '/^  PIN /{ pin++ } pin == 1 && /^ *RECT / && !done { $$3 = $$3 + 0.216; $$5 = $$5 + 0.216; done = 1 } { print }' \
	  $(HANDOFF_DIR)/wte.lef > $(HANDOFF_DIR)/cases/moved_pin.lef
	@if python3 flow/abstract_compare.py $(HANDOFF_DIR)/wte.lef $(HANDOFF_DIR)/cases/moved_pin.lef; then \
	  echo "abstract-compare-cases: a moved pin passed"; exit 1; \
	else echo "abstract-compare-cases: a moved pin failed, as it must"; fi
