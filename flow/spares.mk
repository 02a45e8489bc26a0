# spare cells against the record of the spare stage
SPARES_ODB ?= $(CHECK_DIR)/6_final.odb
SPARES_RECORD ?= $(CHECK_DIR)/4_2_spares.txt
SPARES_REPORT ?= $(CHECK_LOG_DIR)/spares.$(basename $(notdir $(SPARES_ODB))).rpt
SPARES_STAGES := 4_2_spares 4_place 5_1_tree 5_2_scan 5_cts 6_final
SPARES_CASE_ODB ?= $(SPARES_ODB)

.PHONY: spares-check spares-stages spares-check-cases
spares-check: $(SPARES_ODB) scripts/spares.tcl
	@mkdir -p $(CHECK_LOG_DIR) $(dir $(SPARES_REPORT))
	@log=$(CHECK_LOG_DIR)/spares.$(basename $(notdir $(SPARES_ODB))).log; \
	  SPARES_ODB=$(SPARES_ODB) SPARES_RECORD=$(SPARES_RECORD) SPARES_REPORT=$(SPARES_REPORT) \
	  $(LAYOUT_CHECK) scripts/spares.tcl > $$log 2>&1; status=$$?; \
	  grep -v '^\[INFO\|^read \|^generated-by' $$log; exit $$status

# The stages are read as they stand and are not made here, each against the record of its own
# layout.
spares-stages: scripts/spares.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@failed=0; \
	for stage in $(SPARES_STAGES); do \
	  log=$(CHECK_LOG_DIR)/spares.$$stage.log; \
	  SPARES_ODB=$(PNR_DIR)/$$stage.odb SPARES_RECORD=$(PNR_DIR)/4_2_spares.txt \
	    SPARES_REPORT=$(CHECK_LOG_DIR)/spares.$$stage.rpt $(LAYOUT_CHECK) scripts/spares.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^spares: .* passed$$' $$log; then \
	    grep '^spares: .* passed$$' $$log; \
	  else \
	    failed=1; \
	    grep '^spares: [0-9]* failures' $$log || echo "spares: the check stopped on $$stage.odb"; \
	    grep '^FAIL\|^Error' $$log | head -20; \
	  fi; \
	done; \
	exit $$failed

spares-check-cases: $(SPARES_CASE_ODB) scripts/spares.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@for case in tests/cases/spares/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(CHECK_LOG_DIR)/spares.case.$$name.log; \
	  if SPARES_ODB=$(SPARES_CASE_ODB) SPARES_RECORD=$(SPARES_RECORD) SPARES_REPORT=$(CHECK_LOG_DIR)/spares.case.$$name.rpt \
	      SPARES_CASE=$$case $(LAYOUT_CHECK) scripts/spares.tcl > $$log 2>&1; then \
	    echo "case $$name: the check passed a known fault"; exit 1; \
	  fi; \
	  if [ -z "$$expected" ] || ! grep -qE "^FAIL: .*$$expected" $$log; then \
	    echo "case $$name: the check failed without '$$expected'"; grep '^FAIL\|rror' $$log; exit 1; \
	  fi; \
	  echo "case $$name: failed as expected"; \
	  grep -m 1 -E "^FAIL: .*$$expected" $$log; \
	done

# the check on the placed database, which continuous integration reaches
.PHONY: spares-placed
spares-placed: $(PNR_DIR)/4_place.odb
	@$(MAKE) --no-print-directory spares-check SPARES_ODB=$(PNR_DIR)/4_place.odb SPARES_RECORD=$(PNR_DIR)/4_2_spares.txt
