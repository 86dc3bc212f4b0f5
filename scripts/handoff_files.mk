# Pin and budget files of the hand-off, and its flat timing reports

HANDOFF_FILES_DIR ?= handoff
HANDOFF_TILE_DEF ?= $(BUILD)/rse_tile/final.def
HANDOFF_FLAT_DIR ?= $(BUILD)/handoff/flat_timing

# Notch pins stop short of their edges by the floorplan's gap, which the tile
# pins may therefore leave open.
HANDOFF_PIN_GAP ?= $(shell sed -n 's/^set notch_pin_gap //p' flow/rse_tile/settings.tcl)

handoff-files: $(HANDOFF_WALKER_LEF) $(HANDOFF_TILE_DEF)
	$(PYTHON) scripts/handoff_files.py pins --lef $(HANDOFF_WALKER_LEF) --def $(HANDOFF_TILE_DEF) --top rse_tile \
	  --max-gap $(HANDOFF_PIN_GAP) --out $(HANDOFF_FILES_DIR)
	$(PYTHON) scripts/handoff_files.py budgets --lef $(HANDOFF_WALKER_LEF) --budgets constraints/rse_walker_budgets.tcl \
	  --signoff signoff/rse_walker.toml --sdc-read-dir $(SDC_READ_DIR) --out $(HANDOFF_FILES_DIR)

handoff-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(HANDOFF_FLAT_DIR)

selftest-handoff-files:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_handoff_files.py

.PHONY: handoff-files handoff-flat-timing selftest-handoff-files
handoff: handoff-files handoff-flat-timing
