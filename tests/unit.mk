# unit testbenches, four-state

UNIT_DIR ?= build/wte/unit

.PHONY: csr-hold csr-hold-cases filter-range filter-range-cases

# counter holding registers across the carry into bit 32
CSR_HOLD_RTL := rtl/wte_csr.sv
CSR_HOLD_BENCH := tests/csr_hold_tb.sv

# the run must end with the bench's own PASS line, not merely with exit status 0
csr-hold: $(CSR_HOLD_RTL) $(CSR_HOLD_BENCH)
	@mkdir -p $(UNIT_DIR)
	@$(call sim_run,$(CSR_HOLD_RTL) $(CSR_HOLD_BENCH),csr_hold_tb,$(UNIT_DIR)/csr_hold.log); status=$$?; \
	  grep -E '^csr_hold: |FATAL|rror' $(UNIT_DIR)/csr_hold.log; \
	  [ $$status -eq 0 ] && grep -q '^csr_hold: PASS' $(UNIT_DIR)/csr_hold.log

# each patch is a known fault in the register block, which the bench must report by its expected line
csr-hold-cases: $(CSR_HOLD_RTL) $(CSR_HOLD_BENCH) $(wildcard tests/cases/csr_hold/*.patch)
	@cases=$$(ls tests/cases/csr_hold/*.patch 2>/dev/null); \
	[ -n "$$cases" ] || { echo "csr-hold-cases: no patch in tests/cases/csr_hold"; exit 1; }; \
	for patch in $$cases; do \
	  name=$$(basename $$patch .patch); \
	  copy=$(UNIT_DIR)/csr_hold_$$name; \
	  expected=$$(sed -n 's/^expect: //p' $$patch); \
	  [ -n "$$expected" ] || { echo "case $$name: no expect line"; exit 1; }; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -F 0 -d $$copy -p1 < $$patch || exit 1; \
	  if $(call sim_run,$$copy/$(CSR_HOLD_RTL) $(CSR_HOLD_BENCH),csr_hold_tb,$$copy/csr_hold.log); then \
	    echo "case $$name: the bench passed a known fault"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$copy/csr_hold.log && grep -q 'csr_hold: FAIL' $$copy/csr_hold.log \
	    && echo "case $$name: failed as expected ($$(grep -m1 -F "$$expected" $$copy/csr_hold.log))" \
	    || { echo "case $$name: the bench failed without '$$expected'"; tail -5 $$copy/csr_hold.log; exit 1; }; \
	done

# address range filter, every bit position of both range compares
FILTER_RANGE_RTL := rtl/wte_filter.sv
FILTER_RANGE_BENCH := tests/filter_tb.sv

filter-range: $(FILTER_RANGE_RTL) $(FILTER_RANGE_BENCH)
	@mkdir -p $(UNIT_DIR)
	@$(call sim_run,$(FILTER_RANGE_RTL) $(FILTER_RANGE_BENCH),filter_tb,$(UNIT_DIR)/filter_range.log); status=$$?; \
	  grep -E '^filter_range: |FATAL|rror' $(UNIT_DIR)/filter_range.log; \
	  [ $$status -eq 0 ] && grep -q '^filter_range: PASS' $(UNIT_DIR)/filter_range.log

# each patch makes one range compare wrong at one bit or one group of bits, as one wrong gate in a
# compare tree would, and the bench must report it by its expected line
filter-range-cases: $(FILTER_RANGE_RTL) $(FILTER_RANGE_BENCH) $(wildcard tests/cases/filter_range/*.patch)
	@cases=$$(ls tests/cases/filter_range/*.patch 2>/dev/null); \
	[ -n "$$cases" ] || { echo "filter-range-cases: no patch in tests/cases/filter_range"; exit 1; }; \
	for patch in $$cases; do \
	  name=$$(basename $$patch .patch); \
	  copy=$(UNIT_DIR)/filter_range_$$name; \
	  expected=$$(sed -n 's/^expect: //p' $$patch); \
	  [ -n "$$expected" ] || { echo "case $$name: no expect line"; exit 1; }; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -F 0 -d $$copy -p1 < $$patch || exit 1; \
	  if $(call sim_run,$$copy/$(FILTER_RANGE_RTL) $(FILTER_RANGE_BENCH),filter_tb,$$copy/filter_range.log); then \
	    echo "case $$name: the bench passed a known fault"; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$copy/filter_range.log && grep -q 'filter_range: FAIL' $$copy/filter_range.log \
	    && echo "case $$name: failed as expected ($$(grep -m1 -F "$$expected" $$copy/filter_range.log))" \
	    || { echo "case $$name: the bench failed without '$$expected'"; tail -5 $$copy/filter_range.log; exit 1; }; \
	done
