# unit testbenches, four-state

UNIT_DIR ?= build/wte/unit

.PHONY: csr-hold csr-hold-cases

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
