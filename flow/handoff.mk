# hand-off views
# The timing views come from a copy of the functional constraints without the port drivers,
# because a timing view would count the driver into every arc.
HANDOFF_DIR ?= build/wte/handoff

$(HANDOFF_DIR)/wte_view.sdc: $(SDC_FUNC)
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(HANDOFF_DIR)/wte.%.lib: $(PNR_DIR)/6_final.odb $(HANDOFF_DIR)/wte_view.sdc flow/handoff.tcl
	@mkdir -p $(PNR_DIR)/logs
	$(PNR_ENV) HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_DIR)/wte_view.sdc \
	  $(PNR) -exit flow/handoff.tcl > $(PNR_DIR)/logs/handoff_$*.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/logs/handoff_$*.log; exit 1)

.PHONY: handoff
handoff: $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/wte.ss.lib $(HANDOFF_DIR)/wte.tt.lib $(HANDOFF_DIR)/wte.ff.lib
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/wte.gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
