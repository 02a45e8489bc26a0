# DRC windows judged over several sign-off runs
# DRC_RUNS lists output folders of runs whose drc check finished, the default draw first, and
# DRC_DRAWN those of runs stopped once their windows were written
DRC_RUNS ?= build/signoff/wte
DRC_DRAWN ?=
DRC_MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DRC_CASES_DIR ?= build/drc-windows-cases
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --def $(PNR_DIR)/6_final.def $(addprefix --lef ,$(DRC_MACRO_LEFS))

# The routed DEF is not a prerequisite, so that a report never starts a new layout. The script
# fails when the runs judged another layout than that DEF.
.PHONY: drc-windows drc-windows-cases
drc-windows: scripts/drc_windows.py
	$(DRC_WINDOWS) $(addprefix --drawn ,$(DRC_DRAWN)) $(DRC_RUNS)

# a folder with no drc results must fail
drc-windows-cases: scripts/drc_windows.py
	@rm -rf $(DRC_CASES_DIR) && mkdir -p $(DRC_CASES_DIR)/empty
	@if $(DRC_WINDOWS) $(DRC_CASES_DIR)/empty > $(DRC_CASES_DIR)/empty.log; then \
	  echo "drc-windows-cases: a folder without drc results passed"; exit 1; \
	elif grep '^drc_windows: FAIL' $(DRC_CASES_DIR)/empty.log; then \
	  echo "drc-windows-cases: failed, as it must"; \
	else echo "drc-windows-cases: no FAIL line"; exit 1; fi
