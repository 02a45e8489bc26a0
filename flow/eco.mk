# cost of a spare gate inserted at the islands' largest reach, and the endpoints without room for it
# ECO_SPEF names the sign-off extraction at SS of the same database, ECO_REACH the largest straight
# distance in um from a standard cell to its nearest island
ECO_ODB ?= $(PNR_DIR)/6_final.odb
ECO_SPEF ?=
ECO_REACH ?=
ECO_SAMPLES ?= 20
ECO_OUT ?= $(PNR_DIR)/eco_cost.$(WTE_GRADE)
ECO_ENV = ECO_ODB=$(ECO_ODB) ECO_SPEF=$(ECO_SPEF) ECO_REACH=$(ECO_REACH) ECO_SAMPLES=$(ECO_SAMPLES)

# The database is not a prerequisite, because remaking it would leave the extraction behind.
.PHONY: eco-cost eco-cost-cases
eco-cost: flow/eco_cost.tcl
	@mkdir -p $(dir $(ECO_OUT))
	@$(ECO_ENV) ECO_OUT=$(ECO_OUT) $(TIMING_CHECK) flow/eco_cost.tcl > $(ECO_OUT).log 2>&1 \
	  || { grep '^eco cost:\|rror' $(ECO_OUT).log; exit 1; }
	@grep '^eco cost:' $(ECO_OUT).log

# a missing extraction and a reach of 0 must each fail with their own message
# Both are checked ahead of the database, so the cases need no layout.
eco-cost-cases: flow/eco_cost.tcl
	@mkdir -p $(dir $(ECO_OUT))
	@for case in "no_spef|ECO_SPEF=$(ECO_OUT).missing.spef ECO_REACH=10|no extraction at" \
	    "zero_reach|ECO_SPEF=$(ECO_OUT).missing.spef ECO_REACH=0|ECO_REACH must be a distance"; do \
	  IFS='|' read -r name settings expected <<< "$$case"; \
	  log=$(ECO_OUT).$$name.log; \
	  if env ECO_ODB=$(ECO_ODB) ECO_OUT=$(ECO_OUT).$$name $$settings $(TIMING_CHECK) flow/eco_cost.tcl > $$log 2>&1; then \
	    echo "case $$name: the script passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "^eco cost: FAIL $$expected" $$log; then \
	    echo "case $$name: the script failed without '$$expected'"; tail -5 $$log; exit 1; \
	  fi; \
	  echo "case $$name: $$(grep '^eco cost: FAIL' $$log)"; \
	done
