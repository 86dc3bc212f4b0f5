# Own checks of the project, beside sign-off

include tools/sim.mk

CHECKS = $(BUILD)/checks
YOSYS ?= yosys
# Flat timing runs in the layout tool: sta kept only the driver's half of each
# net that crosses a walker edge, which read walker outputs up to 145 ps
# optimistic on setup.
STA ?= $(PNR)

# A run passes only on its own PASS line: log, word
check_verdict = if grep -q '^$(2) PASS' $(1) && [ $$status -eq 0 ]; then grep '^$(2) PASS' $(1); \
  else grep -m 20 -E '^($(2)|ERROR)' $(1); echo "$(2) FAIL: exit $$status, see $(1)"; exit 1; fi

# A self-test passes only when its check fails on the bad input: log, word
selftest_verdict = if grep -q '^$(2) FAIL' $(1); then echo "self-test: $$(grep -m1 '^$(2) FAIL' $(1))"; \
  else echo "self-test FAIL: no $(2) FAIL line in $(1)"; exit 1; fi

# simulation models of the macros and the clock gate
SIM_MODELS = rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv

# four-state reset from X on the RTL
fourstate_sources_rse_walker = $(rse_walker_RTL)
fourstate_sources_rse_tile = $(rse_walker_RTL) $(filter-out $(rse_walker_RTL),$(rse_tile_RTL))
FOURSTATE_ARGS ?=
FOURSTATE_TAG ?=

check-fourstate-%:
	@mkdir -p $(CHECKS)
	@status=0; $(call fourstate_run,$*_fourstate,$(CHECKS)/fourstate_$*$(FOURSTATE_TAG).log,\
	  $(fourstate_sources_$*) $(SIM_MODELS) tests/fourstate/$*_fourstate.sv $(FOURSTATE_ARGS)) || status=$$?; \
	  $(call check_verdict,$(CHECKS)/fourstate_$*$(FOURSTATE_TAG).log,FOURSTATE)

selftest-fourstate-%:
	@! $(MAKE) --no-print-directory check-fourstate-$* FOURSTATE_TAG=_noreset \
	  FOURSTATE_ARGS="+reset_cycles=0 +bus_reset_cycles=0" > /dev/null 2>&1
	@$(call selftest_verdict,$(CHECKS)/fourstate_$*_noreset.log,FOURSTATE)

# scan shift through a level's netlist
SCAN_STAGE ?= final
scan_clocks_rse_walker = clk
scan_clocks_rse_tile = clk hclk
scan_models_rse_tile = $(rse_tile_WALKER)/$(SCAN_STAGE).v
scan_blocks_rse_tile = --block-chains $(rse_tile_WALKER)/scan_chains.tsv --block-copies 8
# The tile's clock stage stitches its chains again in the tree's order.
scan_chain_file = $(or $(scan_chains_$(1)),$(BUILD)/$(1)/scan_chains.tsv)
scan_chains_rse_tile = $(BUILD)/rse_tile/scan_chains_tree.tsv
scan_break_rse_tile = --chain 33
scan_folder = $(BUILD)/$(1)

# Cell models come from the slow Liberty files, whose functions every corner shares.
$(CHECKS)/cell_models.v: $(SLOW_LIBS)
	@mkdir -p $(CHECKS)
	@echo "cell models from the slow Liberty files"
	@$(YOSYS) -q -l $(CHECKS)/cell_models.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# level, netlist, folder
scan_run = test -f $(2) || { echo "SCAN FAIL: there is no netlist $(2)"; exit 1; }; \
  $(PYTHON) scripts/scan_shift.py --netlist $(2) --top $(1) --chains $(call scan_chain_file,$(1)) --spares flow/lib/spares.tcl \
    --clocks $(scan_clocks_$(1)) $(scan_blocks_$(1)) --models $(CHECKS)/cell_models.v $(SIM_MODELS) $(scan_models_$(1)) \
    --bench tests/scan/scan_shift_tb.sv --out $(3); \
  status=0; $(call netlist_run,scan_shift_tb,$(3)/sim.log,$(3)/files.f) || status=$$?

check-scan-%: $(CHECKS)/cell_models.v
	@$(call scan_run,$*,$(call scan_folder,$*)/$(SCAN_STAGE).v,$(CHECKS)/scan_$*); \
	  $(call check_verdict,$(CHECKS)/scan_$*/sim.log,SCAN)

# The copy's chain 1 (the tile's 33) has one flop's scan input tied low.
selftest-scan-%: $(CHECKS)/cell_models.v
	@mkdir -p $(CHECKS)/scan_$*_broken
	@$(PYTHON) tests/scan/break_chain.py --netlist $(call scan_folder,$*)/$(SCAN_STAGE).v \
	  --chains $(call scan_chain_file,$*) $(scan_break_$*) --out $(CHECKS)/scan_$*_broken/netlist.v
	@$(call scan_run,$*,$(CHECKS)/scan_$*_broken/netlist.v,$(CHECKS)/scan_$*_broken) > /dev/null; \
	  $(call selftest_verdict,$(CHECKS)/scan_$*_broken/sim.log,SCAN)

# SLVT share of each level and of the whole tile
SLVT_STAGE ?= final
check-slvt:
	$(PYTHON) scripts/check_slvt.py --top $(BUILD)/rse_tile/$(SLVT_STAGE).def \
	  --block rse_walker=$(rse_tile_WALKER)/$(SLVT_STAGE).def:8 --max-share 32

# channel width and segment density of the tile
CHANNEL_STAGE ?= placed
check-channels:
	$(PYTHON) scripts/check_channels.py --def $(BUILD)/rse_tile/$(CHANNEL_STAGE).def \
	  --lef $(CELL_LEFS) $(call macro_lefs,rse_tile) --max-width 12 --max-density 60

# static drop of both levels added per rail
IR_REPORTS ?= rse_walker=$(BUILD)/signoff/rse_walker/report.json rse_tile=$(BUILD)/signoff/rse_tile/report.json
check-ir:
	$(PYTHON) scripts/check_ir_sum.py --report $(IR_REPORTS) --rails VDD VSS --max-sum 3

# Flat timing of the routed tile and walkers, one session for each mode and corner.
FLAT_STAGE ?= final
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS TT FF
FLAT_TOP_NETLIST ?= $(BUILD)/rse_tile/$(FLAT_STAGE).v
FLAT_WALKER_NETLIST ?= $(rse_tile_WALKER)/$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(BUILD)/rse_tile/$(FLAT_STAGE)_CORNER.spef
FLAT_WALKER_SPEF ?= $(rse_tile_WALKER)/$(FLAT_STAGE).spef
# The kit has one set of extraction rules, and the finish stage writes the
# top's SPEF under SS and FF only, so TT reads the SS file.
FLAT_SPEF_CORNER_TT ?= SS
FLAT_NO_PARASITICS ?= 0
# 1: write each port's worst slack (MODE_CORNER.io.tsv) and stop
FLAT_IO_ONLY ?= 0
FLAT_MAX_SKEW_PS ?= 100
FLAT_PAIRED_MODES ?= func
# goal across corners, and the corners it covers
FLAT_CORNER_GOAL ?= port registers against the mean arrival
FLAT_GOAL_CORNERS ?= SS TT FF
# logs, path reports, the group, tap, skew and port-register tables, and each port group's worst paths
FLAT_DIR ?= $(CHECKS)/flat_timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	  spef_corner=$$corner; [ $$corner != TT ] || spef_corner=$(FLAT_SPEF_CORNER_TT); \
	  echo "flat timing: $$mode mode at $$corner ($(THREADS) threads)"; \
	  FLAT_TOP=rse_tile FLAT_BLOCK=rse_walker FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_CELL_LIBS="$$libs" FLAT_MACRO_LIBS="$(call macro_libs,rse_walker)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BLOCK_NETLIST=$(FLAT_WALKER_NETLIST) \
	  FLAT_TOP_SPEF=$(subst CORNER,$$spef_corner,$(FLAT_TOP_SPEF)) FLAT_BLOCK_SPEF=$(subst CORNER,$$spef_corner,$(FLAT_WALKER_SPEF)) \
	  FLAT_SDC=constraints/rse_tile_$$mode.sdc FLAT_REPORT_DIR=$(FLAT_DIR) \
	  FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) FLAT_IO_ONLY=$(FLAT_IO_ONLY) FLAT_MAX_SKEW_PS=$(FLAT_MAX_SKEW_PS) FLAT_PAIRED_MODES="$(FLAT_PAIRED_MODES)" FLAT_SETTINGS=flow/rse_tile/settings.tcl \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(FLAT TIMING|FLAT GOALS|setup WNS)' $(FLAT_DIR)/$${mode}_$$corner.log \
	    || { echo "FLAT TIMING FAIL: no verdict in $(FLAT_DIR)/$${mode}_$$corner.log"; failed=1; }; \
	done; done; \
	if [ "$(FLAT_IO_ONLY)" != 1 ]; then \
	  $(PYTHON) scripts/flat_goals.py --dir $(FLAT_DIR) --modes $(FLAT_MODES) --run $(FLAT_CORNERS) \
	    --corners $(FLAT_GOAL_CORNERS) --goal "$(FLAT_CORNER_GOAL)" || failed=1; \
	fi; exit $$failed

# self-tests of the checks' scripts on bad inputs
CHECK_TESTS = tests/test_checks.py tests/test_clock_checks.py tests/test_trunk_checks.py tests/test_hold_classes.py \
  tests/test_spare_checks.py
selftest-scripts:
	$(PYTHON) -m pytest -q -p no:cacheprovider $(CHECK_TESTS)

# The cheap checks go into CI, and all of them into sign-off.
ci-checks: selftest-scripts check-fourstate-rse_walker check-fourstate-rse_tile \
  selftest-fourstate-rse_walker selftest-fourstate-rse_tile

own-checks: ci-checks check-scan-rse_walker selftest-scan-rse_walker check-scan-rse_tile selftest-scan-rse_tile \
  check-slvt check-floorplan-rse_walker check-floorplan-rse_tile check-channels check-ir flat-timing

.PHONY: check-slvt check-channels check-ir flat-timing selftest-scripts ci-checks own-checks

# floorplan targets of the tile, ahead of the generic rule that serves the walker
check-floorplan-rse_tile: place-rse_tile
	$(PYTHON) scripts/check_tile_floorplan.py --def $(BUILD)/rse_tile/placed.def \
	  --settings flow/rse_tile/settings.tcl --walker-settings flow/rse_walker/settings.tcl \
	  --chains $(BUILD)/rse_tile/scan_chains.tsv --walker-chains $(rse_tile_WALKER)/scan_chains.tsv \
	  --trunk-plan $(BUILD)/rse_tile/trunk_plan.tsv --spares flow/lib/spares.tcl --lef $(CELL_LEFS) $(call macro_lefs,rse_tile)

.PHONY: check-floorplan-rse_tile

# Hold cells of the final top by class, with those already there after the
# clock and route stages, and every cell by kind. A report, with no limit.
hold-classes: finish-rse_tile
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/hold_classes.py --def $(BUILD)/rse_tile/final.def \
	  --earlier clock=$(BUILD)/rse_tile/clocked.def route=$(BUILD)/rse_tile/routed.def | tee $(CHECKS)/hold_classes.txt

.PHONY: hold-classes

# Router usage per layer in channel A and V2 of the routed tile, for the
# wire-demand document; it reads a copy of the database
route-usage: route-rse_tile
	@mkdir -p $(CHECKS)/route_usage
	@cp $(BUILD)/rse_tile/routed.odb $(CHECKS)/route_usage/routed.odb
	@USAGE_DB=$(CHECKS)/route_usage/routed.odb $(call pnr_run,scripts/route_usage.tcl,$(CHECKS)/route_usage/usage.txt) \
	  || { tail -5 $(CHECKS)/route_usage/usage.txt; exit 1; }
	@echo "router usage in $(CHECKS)/route_usage/usage.txt"

.PHONY: route-usage

# spare cells of a level's layout, by kind, with each set's place and the pitch
SPARE_STAGE ?= final
list-spares-%:
	$(PYTHON) scripts/list_spares.py --def $(BUILD)/$*/$(SPARE_STAGE).def --spares flow/lib/spares.tcl --lef $(CELL_LEFS)
