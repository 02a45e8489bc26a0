# release 1.1 testbench on the 1.0 RTL
# The 1.0 RTL reads 0 in STATUS.DROPPED, so each run below must fail, and on the drop flag check
# alone. The bench prints its first 20 errors, so every error it counts must be one of those lines.

ECO_UNPATCHED := $(ECO_DIR)/unpatched
ECO_BENCH_PATCH ?= eco/bench.patch
ECO_BENCH_RUNS := reset_core reset_trace reset_cfg overflow axil
ECO_BENCH_SOURCES = $(wildcard models/*.v) $(addprefix $(ECO_UNPATCHED)/,$(RTL_FILES) $(BENCH_FILES))
DROPPED_FAIL := ^BENCH FAIL STATUS\.DROPPED reads [01]{4} .*\(cycle [0-9]+\)$$

.PHONY: eco-bench-unpatched

eco-bench-unpatched: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_BENCH_PATCH) $(wildcard models/*.v)
	rm -rf $(ECO_UNPATCHED)
	mkdir -p $(ECO_UNPATCHED)
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(ECO_UNPATCHED)/
	patch -s -F 0 -d $(ECO_UNPATCHED) -p1 < $(ECO_BENCH_PATCH)
	$(SIM_BUILD) $(VERILATOR_OPTIONS) --top-module wte_tb --Mdir $(ECO_UNPATCHED)/obj -o wte_tb $(ECO_BENCH_SOURCES) \
	  > $(ECO_UNPATCHED)/build.log 2>&1 || { tail -20 $(ECO_UNPATCHED)/build.log; exit 1; }
	@status=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  plusargs=$$(python3 -c 'import json, sys; print(" ".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if a.split()[0] == "+test=" + sys.argv[1]))' $$run); \
	  log=$(ECO_UNPATCHED)/$$run.log; \
	  if [ -z "$$plusargs" ]; then echo "$$run: no such run in design.json"; status=1; continue; fi; \
	  if $(ECO_UNPATCHED)/obj/wte_tb $$plusargs +period_ns=1 > $$log 2>&1; then \
	    echo "$$run: the bench passed on the 1.0 RTL"; status=1; continue; \
	  fi; \
	  counted=$$(sed -n "s/^BENCH FAIL $$run seed [0-9]*: \([0-9]*\) errors$$/\1/p" $$log); \
	  flagged=$$(grep -cE '$(DROPPED_FAIL)' $$log); \
	  if [ -z "$$counted" ]; then \
	    echo "$$run: the bench did not end with its error count"; tail -5 $$log; status=1; \
	  elif [ "$$flagged" -eq 0 ] || [ "$$flagged" -ne "$$counted" ]; then \
	    echo "$$run: $$counted errors, $$flagged of them on STATUS.DROPPED"; grep '^BENCH FAIL' $$log | head -5; status=1; \
	  else \
	    echo "$$run: failed as expected, $$(grep -m1 -E '$(DROPPED_FAIL)' $$log | sed 's/^BENCH FAIL //')"; \
	  fi; \
	done; \
	exit $$status
