# Release 1.2 at the tile: release 1.1's routed top with the ECO'd walker

# The top keeps release 1.1's database, so these rules read its files and run
# none of its stages. The tile's stage stamps hash the walker views through
# rse_tile_WALKER, which therefore stays release 1.1's walker here, and the
# ECO'd walker is named only in the commands below.
ECO_TILE = $(BUILD)/rse_tile_eco
ECO_TILE_DEF = $(BUILD)/rse_tile/final.def

# fails with a hint when a file of release 1.1 is missing: files
eco_needs = for file in $(1); do test -f $$file \
  || { echo "$$file is missing; release 1.1 is built first (make signoff, or make gds-rse_tile)"; exit 1; }; done

# GDS, merged as gds-rse_tile does, with the ECO'd walker's layout and abstract
eco_tile_gds_inputs = flow/lib/gds.py $(ECO_TILE_DEF) $(CELL_GDS) $(CELL_LEFS) $(ECO_WALKER)/rse_walker.lef $(ECO_WALKER)/final.gds

gds-rse_tile_eco: gds-rse_walker_eco views-rse_walker_eco
	@mkdir -p $(ECO_TILE)/logs
	@$(call eco_needs,$(ECO_TILE_DEF))
	@$(call if_changed,$(ECO_TILE)/gds.stamp,$(eco_tile_gds_inputs),$(rse_tile_SRAMS),\
	  echo "gds of rse_tile with the ECO'd walker"; \
	  $(GDS_PYTHON) flow/lib/gds.py --def $(ECO_TILE_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(abspath $(ECO_WALKER)/rse_walker.lef) --gds $(CELL_GDS) $(ECO_WALKER)/final.gds \
	    --black-box $(rse_tile_SRAMS) --top rse_tile --output $(ECO_TILE)/final.gds > $(ECO_TILE)/logs/gds.log 2>&1 \
	    || { tail -5 $(ECO_TILE)/logs/gds.log; exit 1; }; tail -1 $(ECO_TILE)/logs/gds.log,$(ECO_TILE)/final.gds)

# bump feed points of release 1.1's final stage
power-sources-rse_tile_eco:
	@$(call eco_needs,$(BUILD)/rse_tile/power_sources.toml)
	$(PYTHON) flow/rse_tile/splice_sources.py --sources $(BUILD)/rse_tile/power_sources.toml --config signoff/rse_tile_eco.toml

# Sign-off of both ECO levels, walker first, since the tile's run reads its verdict and power
signoff-eco: gds-rse_walker_eco views-rse_walker_eco gds-rse_tile_eco power-sources-rse_tile_eco
	$(SIGNOFF) run signoff/rse_walker_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/rse_tile_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: gds-rse_tile_eco power-sources-rse_tile_eco signoff-eco

# CI: the patched RTL and bench of both levels, and mutants of the patched walker
ci-eco: eco-sources
	$(SIGNOFF) run signoff/rse_walker_eco.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/rse_walker_eco_function
	$(SIGNOFF) run signoff/rse_tile_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/rse_tile_eco_function

.PHONY: ci-eco

# Own checks on the ECO'd design

# four-state reset from X on the patched RTL
fourstate_sources_rse_walker_eco = $(rse_walker_eco_RTL)
fourstate_sources_rse_tile_eco = $(rse_walker_eco_RTL) $(addprefix $(ECO_SRC)/,$(filter-out $(rse_walker_RTL),$(rse_tile_RTL)))

check-fourstate-rse_walker_eco check-fourstate-rse_tile_eco: check-fourstate-%_eco: eco-sources
	@mkdir -p $(CHECKS)
	@status=0; $(call fourstate_run,$*_fourstate,$(CHECKS)/fourstate_$*_eco.log,\
	  $(fourstate_sources_$*_eco) $(SIM_MODELS) tests/fourstate/$*_fourstate.sv) || status=$$?; \
	  $(call check_verdict,$(CHECKS)/fourstate_$*_eco.log,FOURSTATE)

# Scan shift through the ECO'd walker's final netlist and its restitched
# chains, alone and as the eight copies in release 1.1's top (48 chains).
check-scan-rse_walker_eco: scan_chains_rse_walker = $(ECO_WALKER)/scan_chains.tsv
check-scan-rse_walker_eco: $(CHECKS)/cell_models.v
	@$(call scan_run,rse_walker,$(ECO_WALKER)/$(SCAN_STAGE).v,$(CHECKS)/scan_rse_walker_eco); \
	  $(call check_verdict,$(CHECKS)/scan_rse_walker_eco/sim.log,SCAN)

check-scan-rse_tile_eco: rse_tile_WALKER = $(ECO_WALKER)
check-scan-rse_tile_eco: $(CHECKS)/cell_models.v
	@$(call scan_run,rse_tile,$(BUILD)/rse_tile/$(SCAN_STAGE).v,$(CHECKS)/scan_rse_tile_eco); \
	  $(call check_verdict,$(CHECKS)/scan_rse_tile_eco/sim.log,SCAN)

check-slvt-eco:
	$(PYTHON) scripts/check_slvt.py --top $(BUILD)/rse_tile/$(SLVT_STAGE).def \
	  --block rse_walker=$(ECO_WALKER)/$(SLVT_STAGE).def:8 --max-share 32

# static drop of both ECO levels added per rail
ECO_IR_REPORTS ?= rse_walker=$(BUILD)/signoff/rse_walker_eco/report.json rse_tile=$(BUILD)/signoff/rse_tile_eco/report.json
check-ir-eco:
	$(PYTHON) scripts/check_ir_sum.py --report $(ECO_IR_REPORTS) --rails VDD VSS --max-sum 3

# The top's placement is release 1.1's. The walker's chain list is the ECO's,
# whose new flops lengthen two chains.
check-floorplan-rse_tile_eco:
	@$(call eco_needs,$(BUILD)/rse_tile/placed.def $(BUILD)/rse_tile/scan_chains.tsv)
	$(PYTHON) scripts/check_tile_floorplan.py --def $(BUILD)/rse_tile/placed.def \
	  --settings flow/rse_tile/settings.tcl --walker-settings flow/rse_walker/settings.tcl \
	  --chains $(BUILD)/rse_tile/scan_chains.tsv --walker-chains $(ECO_WALKER)/scan_chains.tsv \
	  --lef $(CELL_LEFS) $(ECO_WALKER)/rse_walker.lef

# flat timing with the ECO'd walker's netlist and parasitics in all eight places
ECO_FLAT_DIR ?= $(CHECKS)/flat_timing_eco
flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_WALKER_NETLIST=$(ECO_WALKER)/$(FLAT_STAGE).v \
	  FLAT_WALKER_SPEF=$(ECO_WALKER)/$(FLAT_STAGE).spef FLAT_DIR=$(ECO_FLAT_DIR)

# Sign-off's frozen check refuses a start that is the final layout itself,
# which the unchanged top is. This check stands in for it: the top's DEF and
# the walker's abstract must be, byte for byte, those that release 1.1's tile
# sign-off judged.
ECO_TILE_START_REPORT ?= $(BUILD)/signoff/rse_tile/report.json
check-frozen-rse_tile_eco:
	@$(call eco_needs,$(ECO_TILE_START_REPORT) $(ECO_TILE_DEF) $(ECO_WALKER)/rse_walker.lef)
	@failed=0; \
	for pair in $(BUILD)/rse_tile/final.def=$(ECO_TILE_DEF) $(rse_tile_WALKER)/rse_walker.lef=$(ECO_WALKER)/rse_walker.lef; do \
	  judged=$${pair%%=*}; file=$${pair#*=}; sum=$$(sha256sum $$file | cut -c1-64); \
	  if grep -q "\"$$judged\": \"$$sum\"" $(ECO_TILE_START_REPORT); then echo "FROZEN ok: $$file is the $$judged that release 1.1 signed off"; \
	  else echo "FROZEN: $$file ($${sum:0:12}) is not the $$judged in $(ECO_TILE_START_REPORT)"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "FROZEN PASS: no cell, pin or wire of the top changed"; else echo "FROZEN FAIL"; exit 1; fi

# The stand-in fails on a top whose first placed cell moved by one site.
selftest-frozen-rse_tile_eco:
	@mkdir -p $(CHECKS)/frozen_selftest
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"PLACED \( (\d+) ", lambda m: "PLACED ( %d " % (int(m.group(1)) + 54), text, count=1))' \
	  $(ECO_TILE_DEF) $(CHECKS)/frozen_selftest/final.def
	@! cmp -s $(ECO_TILE_DEF) $(CHECKS)/frozen_selftest/final.def || { echo "self-test FAIL: the copy did not change"; exit 1; }
	@! $(MAKE) --no-print-directory check-frozen-rse_tile_eco ECO_TILE_DEF=$(CHECKS)/frozen_selftest/final.def \
	  > $(CHECKS)/frozen_selftest/check.log 2>&1
	@$(call selftest_verdict,$(CHECKS)/frozen_selftest/check.log,FROZEN)

own-checks-eco: check-frozen-rse_tile_eco selftest-frozen-rse_tile_eco check-fourstate-rse_walker_eco check-fourstate-rse_tile_eco \
  check-scan-rse_walker_eco check-scan-rse_tile_eco check-slvt-eco check-floorplan-rse_tile_eco check-ir-eco flat-timing-eco

.PHONY: check-fourstate-rse_walker_eco check-fourstate-rse_tile_eco check-scan-rse_walker_eco check-scan-rse_tile_eco \
  check-slvt-eco check-ir-eco check-floorplan-rse_tile_eco flat-timing-eco check-frozen-rse_tile_eco selftest-frozen-rse_tile_eco own-checks-eco
