# seed regression of the testbench at three queue depths and two core periods

# REGRESS_RTL holds the RTL files at their paths in design.json, so that another copy of the RTL
# can be run through the same regression
REGRESS_DIR ?= build/regress
REGRESS_RTL ?= .
REGRESS_JOBS ?= 8
REGRESS_SEEDS ?= 30
REGRESS_DEPTHS ?= 2 4 8
REGRESS_TIMEOUT ?= 600

# core periods in ns, the first clock's and the fast grade's, from which the bench derives cfg_clk
# and trace_clk
REGRESS_PERIODS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null) 0.909

REGRESS_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
REGRESS_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
REGRESS_SOURCES = $(addprefix $(REGRESS_RTL)/,$(RTL_FILES))

# One job per line: depth, core period, name, seed and plusargs. Every run of design.json takes the
# seeds above the highest that design.json uses, at every core period, which comes last as
# sign-off gives it. The sustained window also runs at the reset SYNC_INTERVAL for QUEUE_DEPTH + 1
# intervals.
define regress_jobs
import json, re, sys
design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
periods = sys.argv[2].split()
used = [int(m) for run in runs for m in re.findall(r"\+seed=(\d+)", run)]
seeds = range(max(used) + 1, max(used) + 1 + int(sys.argv[1]))
for depth in sys.argv[3:]:
    for period in periods:
        for run in runs:
            name = re.search(r"\+test=(\w+)", run).group(1)
            for seed in seeds:
                words = [w for w in run.split() if not w.startswith("+seed=")]
                print(depth, period, name, seed, " ".join(words), f"+seed={seed} +period_ns={period}")
        for seed in seeds:
            print(depth, period, "window4096", seed, "+test=workload +window_interval=4096",
                  f"+window_syncs={int(depth) + 1} +seed={seed} +period_ns={period}")
endef
export regress_jobs

# A run passes with BENCH PASS, no BENCH FAIL and exit status 0. A crash or a timeout leaves no
# verdict and fails.
define regress_run
depth=$$1; period=$$2; name=$$3; seed=$$4; shift 4; \
log=$(REGRESS_DIR)/depth$$depth/logs/$$name.$$seed.$${period}ns.log; \
timeout $(REGRESS_TIMEOUT) $(REGRESS_DIR)/depth$$depth/obj/$(REGRESS_TOP) "$$@" > $$log 2>&1; status=$$?; \
first=$$(grep -m1 "^BENCH FAIL" $$log); \
if [ $$status -eq 0 ] && [ -z "$$first" ] && grep -q "^BENCH PASS" $$log; then verdict=PASS; \
else verdict=FAIL; [ -n "$$first" ] || first="no verdict, exit status $$status"; fi; \
printf "%-12s %5s %5s %6s  %s  %s\n" $$name $$seed $$depth $$period $$verdict "$$first"
endef

.PHONY: regress
regress: design.json $(REGRESS_SOURCES) $(REGRESS_BENCH) $(wildcard models/*.v)
	@rm -rf $(REGRESS_DIR)
	@mkdir -p $(REGRESS_DIR)
# one copy of the RTL per depth, changed in the top's parameter alone
	@for depth in $(REGRESS_DEPTHS); do \
	  copy=$(REGRESS_DIR)/depth$$depth; \
	  mkdir -p $$copy/logs; \
	  for file in $(RTL_FILES); do \
	    mkdir -p $$copy/src/$$(dirname $$file); \
	    cp $(REGRESS_RTL)/$$file $$copy/src/$$file || exit 1; \
	  done; \
	  top=$$(grep -l "parameter int QUEUE_DEPTH = " $(addprefix $$copy/src/,$(RTL_FILES))); \
	  [ $$(echo $$top | wc -w) -eq 1 ] || { echo "regress: QUEUE_DEPTH is set in '$$top'"; exit 1; }; \
	  sed -i -E "s/(parameter int QUEUE_DEPTH = )[0-9]+/\1$$depth/" $$top; \
	  grep -q "parameter int QUEUE_DEPTH = $$depth\b" $$top || { echo "regress: depth $$depth not set in $$top"; exit 1; }; \
	  $(SIM_BUILD) $(VERILATOR_OPTIONS) --top-module $(REGRESS_TOP) --Mdir $$copy/obj -o $(REGRESS_TOP) \
	    $(wildcard models/*.v) $(addprefix $$copy/src/,$(RTL_FILES)) $(REGRESS_BENCH) > $$copy/build.log 2>&1 \
	    || { tail -20 $$copy/build.log; exit 1; }; \
	done
	@python3 -c "$$regress_jobs" $(REGRESS_SEEDS) "$(REGRESS_PERIODS)" $(REGRESS_DEPTHS) > $(REGRESS_DIR)/jobs.txt
	@echo "regress: $$(wc -l < $(REGRESS_DIR)/jobs.txt) runs, $(REGRESS_JOBS) at a time, RTL from $(REGRESS_RTL)"
	@xargs -P $(REGRESS_JOBS) -L 1 bash -c '$(regress_run)' run < $(REGRESS_DIR)/jobs.txt \
	  | tee $(REGRESS_DIR)/results.txt
	@sort -k3,3n -k4,4nr -k1,1 -k2,2n $(REGRESS_DIR)/results.txt > $(REGRESS_DIR)/summary.txt
	@echo "failures:"; awk '$$5 != "PASS"' $(REGRESS_DIR)/summary.txt
	@for period in $(REGRESS_PERIODS); do \
	  jobs=$$(awk -v p=$$period '$$2 == p' $(REGRESS_DIR)/jobs.txt | wc -l); \
	  runs=$$(awk -v p=$$period '$$4 == p' $(REGRESS_DIR)/summary.txt | wc -l); \
	  failed=$$(awk -v p=$$period '$$4 == p && $$5 != "PASS"' $(REGRESS_DIR)/summary.txt | wc -l); \
	  echo "regress: period $$period ns: $$runs of $$jobs runs, $$((runs - failed)) passed, $$failed failed"; \
	done | tee -a $(REGRESS_DIR)/summary.txt
	@runs=$$(grep -vc "^regress:" $(REGRESS_DIR)/summary.txt); \
	jobs=$$(wc -l < $(REGRESS_DIR)/jobs.txt); \
	failed=$$(grep -v "^regress:" $(REGRESS_DIR)/summary.txt | awk '$$5 != "PASS"' | wc -l); \
	echo "regress: $$runs of $$jobs runs, $$((runs - failed)) passed, $$failed failed" | tee -a $(REGRESS_DIR)/summary.txt; \
	[ $$failed -eq 0 ] && [ $$runs -eq $$jobs ]

# The testbench must fail a run whose trace clock keeps a fixed phase against core_clk, and pass
# the same run with the default drift, so that the coverage check is seen to decide.
BENCH_PHASE_DIR ?= build/wte/bench-phase
BENCH_PHASE_RUN := +test=atoms +seed=10

.PHONY: bench-phase-cases
bench-phase-cases: design.json $(RTL_FILES) $(REGRESS_BENCH) $(wildcard models/*.v)
	@mkdir -p $(BENCH_PHASE_DIR)
	@$(SIM_BUILD) $(VERILATOR_OPTIONS) --top-module $(REGRESS_TOP) --Mdir $(BENCH_PHASE_DIR)/obj -o $(REGRESS_TOP) \
	  $(wildcard models/*.v) $(RTL_FILES) $(REGRESS_BENCH) > $(BENCH_PHASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_PHASE_DIR)/build.log; exit 1; }
	@period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	log=$(BENCH_PHASE_DIR)/drift.log; \
	$(BENCH_PHASE_DIR)/obj/$(REGRESS_TOP) $(BENCH_PHASE_RUN) +period_ns=$$period > $$log 2>&1 \
	  && ! grep -q "^BENCH FAIL" $$log && grep -q "^BENCH PASS" $$log \
	  || { echo "bench-phase-cases: the run with the default drift failed"; grep -m3 "^BENCH FAIL" $$log; exit 1; }; \
	grep "^FIGURE phase_" $$log; \
	log=$(BENCH_PHASE_DIR)/fixed.log; \
	if $(BENCH_PHASE_DIR)/obj/$(REGRESS_TOP) $(BENCH_PHASE_RUN) +trace_drift_ps=0 +period_ns=$$period > $$log 2>&1; then \
	  echo "bench-phase-cases: the run with a fixed phase passed"; exit 1; fi; \
	grep -q "^BENCH FAIL trace_clk rose at [0-9]* of the [0-9]* offsets" $$log \
	  || { echo "bench-phase-cases: the run with a fixed phase failed, but not on phase coverage"; grep -m3 "^BENCH FAIL" $$log; exit 1; }; \
	[ $$(grep -c "^BENCH FAIL" $$log) -eq 2 ] \
	  || { echo "bench-phase-cases: the run with a fixed phase failed on more than phase coverage"; grep "^BENCH FAIL" $$log; exit 1; }; \
	grep "^BENCH FAIL" $$log; echo "bench-phase-cases: a fixed phase fails the run, as it must"
