# scan-shift hold trace
# TRACE_SIGNOFF names sign-off's FF shift timing facts of the same layout, and the scan inputs
# are compared with it only where it is given
TRACE_ODB ?= $(CHECK_DIR)/6_final.odb
TRACE_DIR ?= $(CHECK_DIR)/trace
TRACE_SIGNOFF ?=

.PHONY: scan-trace
scan-trace: $(TRACE_ODB) scripts/scan_trace.tcl
	@mkdir -p $(TRACE_DIR)
	TRACE_ODB=$(TRACE_ODB) TRACE_DIR=$(TRACE_DIR) TRACE_SIGNOFF=$(TRACE_SIGNOFF) $(TIMING_CHECK) scripts/scan_trace.tcl \
	  > $(TRACE_DIR)/scan_trace.log 2>&1 || (grep '^FAIL\|^trace:\|rror' $(TRACE_DIR)/scan_trace.log; exit 1)
	@grep '^trace:' $(TRACE_DIR)/scan_trace.log
