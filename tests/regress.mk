# seed regression of the testbench at three queue depths

# REGRESS_RTL holds the RTL files at their paths in design.json, so that another copy of the RTL
# can be run through the same regression
REGRESS_DIR ?= build/regress
REGRESS_RTL ?= .
REGRESS_JOBS ?= 8
REGRESS_SEEDS ?= 30
REGRESS_DEPTHS ?= 2 4 8
REGRESS_TIMEOUT ?= 600

REGRESS_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
REGRESS_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
REGRESS_SOURCES = $(addprefix $(REGRESS_RTL)/,$(RTL_FILES))

# One job per line: depth, name, seed and plusargs. Every run of design.json takes the seeds
# above the highest that design.json uses, with the first clock's period last, as sign-off
# gives it. The sustained window also runs at the reset SYNC_INTERVAL for QUEUE_DEPTH + 1
# intervals.
define regress_jobs
import json, re, sys
design = json.load(open("design.json"))
runs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
used = [int(m) for run in runs for m in re.findall(r"\+seed=(\d+)", run)]
seeds = range(max(used) + 1, max(used) + 1 + int(sys.argv[1]))
for depth in sys.argv[2:]:
    for run in runs:
        name = re.search(r"\+test=(\w+)", run).group(1)
        for seed in seeds:
            words = [w for w in run.split() if not w.startswith("+seed=")]
            print(depth, name, seed, " ".join(words), f"+seed={seed} +period_ns={period}")
    for seed in seeds:
        print(depth, "window4096", seed, "+test=workload +window_interval=4096",
              f"+window_syncs={int(depth) + 1} +seed={seed} +period_ns={period}")
endef
export regress_jobs

# A run passes with BENCH PASS, no BENCH FAIL and exit status 0. A crash or a timeout leaves no
# verdict and fails.
define regress_run
depth=$$1; name=$$2; seed=$$3; shift 3; \
log=$(REGRESS_DIR)/depth$$depth/logs/$$name.$$seed.log; \
timeout $(REGRESS_TIMEOUT) $(REGRESS_DIR)/depth$$depth/obj/$(REGRESS_TOP) "$$@" > $$log 2>&1; status=$$?; \
first=$$(grep -m1 "^BENCH FAIL" $$log); \
if [ $$status -eq 0 ] && [ -z "$$first" ] && grep -q "^BENCH PASS" $$log; then verdict=PASS; \
else verdict=FAIL; [ -n "$$first" ] || first="no verdict, exit status $$status"; fi; \
printf "%-12s %5s %5s  %s  %s\n" $$name $$seed $$depth $$verdict "$$first"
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
	@python3 -c "$$regress_jobs" $(REGRESS_SEEDS) $(REGRESS_DEPTHS) > $(REGRESS_DIR)/jobs.txt
	@echo "regress: $$(wc -l < $(REGRESS_DIR)/jobs.txt) runs, $(REGRESS_JOBS) at a time, RTL from $(REGRESS_RTL)"
	@xargs -P $(REGRESS_JOBS) -L 1 bash -c '$(regress_run)' run < $(REGRESS_DIR)/jobs.txt \
	  | tee $(REGRESS_DIR)/results.txt
	@sort -k3,3n -k1,1 -k2,2n $(REGRESS_DIR)/results.txt > $(REGRESS_DIR)/summary.txt
	@runs=$$(wc -l < $(REGRESS_DIR)/summary.txt); \
	jobs=$$(wc -l < $(REGRESS_DIR)/jobs.txt); \
	failed=$$(awk '$$4 != "PASS"' $(REGRESS_DIR)/summary.txt | wc -l); \
	echo "failures:"; awk '$$4 != "PASS"' $(REGRESS_DIR)/summary.txt; \
	echo "regress: $$runs of $$jobs runs, $$((runs - failed)) passed, $$failed failed" | tee -a $(REGRESS_DIR)/summary.txt; \
	[ $$failed -eq 0 ] && [ $$runs -eq $$jobs ]
