# Release 1.2: the walker's functional ECO on release 1.1

# The locked sources of release 1.1 stay as they are. The patched RTL and
# bench are copies in the build folder, made again whenever a patch or a
# source changes.
ECO_SRC = $(BUILD)/eco
ECO_RTL_PATCH = eco/rse_walker_claim.patch
ECO_BENCH_PATCH = $(wildcard eco/bench.patch)
ECO_COPIED = rtl tb tests/cases
eco_copied_files = $(shell find $(ECO_COPIED) -type f | sort)

eco-sources:
	@mkdir -p $(ECO_SRC)
	@$(call if_changed,$(ECO_SRC)/sources.stamp,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(eco_copied_files),,\
	  echo "patched sources in $(ECO_SRC)"; \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests; mkdir -p $(ECO_SRC)/tests; \
	  cp -r rtl tb $(ECO_SRC)/; cp -r tests/cases $(ECO_SRC)/tests/; \
	  for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH); do \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log \
	      || { cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	  done,$(ECO_SRC)/rtl/walker/rse_walker_claim.sv)

# the patched walker RTL, in the order of release 1.1's list
rse_walker_eco_RTL = $(addprefix $(ECO_SRC)/,$(rse_walker_RTL)) $(ECO_SRC)/rtl/walker/rse_walker_claim.sv

.PHONY: eco-sources

# Synthesis of the patched walker, whose netlist the ECO'd layout is proved
# equal to, and of the claim logic alone, which the ECO adds to the routed
# walker of release 1.1.
ECO_WALKER = $(BUILD)/rse_walker_eco
ECO_CLAIM_RTL = rtl/rse_pkg.sv rtl/walker/rse_walker_pkg.sv rtl/common/rse_check_armed.sv \
  $(ECO_SRC)/rtl/walker/rse_walker_first_one.sv $(ECO_SRC)/rtl/walker/rse_walker_claim.sv eco/flow/rse_walker_claim_eco.sv
ECO_CLAIM_SDC = eco/flow/rse_walker_claim_eco.sdc
eco_synth_env = $(call design_env,rse_walker) RESULT_DIR=$(ECO_WALKER) REPORT_DIR=$(ECO_WALKER)/reports

synth-rse_walker_eco: eco-sources
	@mkdir -p $(ECO_WALKER)/synth $(ECO_WALKER)/claim_synth $(ECO_WALKER)/logs $(ECO_WALKER)/reports
	@$(call if_changed,$(ECO_WALKER)/synth.stamp,tools/synth.tcl $(rse_walker_eco_RTL) $(rse_walker_SDC_FILES) $(call macro_libs,rse_walker),$(SYNTH_VERSION) $(kit_words),\
	  echo "synthesis of the patched rse_walker ($(THREADS) threads)"; \
	  $(eco_synth_env) RTL_FILES="$(rse_walker_eco_RTL)" NETLIST=$(ECO_WALKER)/synth.v SYNTH_DIR=$(ECO_WALKER)/synth \
	    $(call synth_run,$(ECO_WALKER)/logs/synth.log) || { grep -E '^ERROR' $(ECO_WALKER)/logs/synth.log | head -20; exit 1; }; \
	  $(call log_check,$(ECO_WALKER)/logs/synth.log,$(SYNTH_SDC_FAULTS)),$(ECO_WALKER)/synth.v)
	@$(call if_changed,$(ECO_WALKER)/claim.stamp,tools/synth.tcl $(ECO_CLAIM_RTL) $(ECO_CLAIM_SDC),$(SYNTH_VERSION) $(kit_words),\
	  echo "synthesis of the claim logic ($(THREADS) threads)"; \
	  $(eco_synth_env) DESIGN=rse_walker_claim_eco RTL_FILES="$(ECO_CLAIM_RTL)" SDC_FILE=$(ECO_CLAIM_SDC) \
	    NETLIST=$(ECO_WALKER)/claim.v SYNTH_DIR=$(ECO_WALKER)/claim_synth \
	    $(call synth_run,$(ECO_WALKER)/logs/claim_synth.log) || { grep -E '^ERROR' $(ECO_WALKER)/logs/claim_synth.log | head -20; exit 1; }; \
	  $(call log_check,$(ECO_WALKER)/logs/claim_synth.log,$(SYNTH_SDC_FAULTS)),$(ECO_WALKER)/claim.v)

.PHONY: synth-rse_walker_eco

# The ECO stage: release 1.1's routed walker with the claim logic, placed in
# free sites and routed on the nets it touches
export PNR_ECO_HOOKS ?= tools/pnr_eco_hooks.tcl
ECO_WALKER_START = $(BUILD)/rse_walker/final.odb
ECO_WALKER_CHAINS = $(BUILD)/rse_walker/scan_chains.tsv

$(ECO_WALKER)/claim_cells.tcl: eco/flow/netlist_cells.py $(ECO_WALKER)/claim.v
	$(PYTHON) eco/flow/netlist_cells.py --netlist $(ECO_WALKER)/claim.v --top rse_walker_claim_eco --output $@

eco-rse_walker: synth-rse_walker_eco finish-rse_walker $(ECO_WALKER)/claim_cells.tcl
	@$(call if_changed,$(ECO_WALKER)/routed.stamp,$(call stage_files,rse_walker,finish) eco/flow/walker_eco.tcl $(PNR_ECO_HOOKS) $(ECO_WALKER)/claim_cells.tcl $(ECO_WALKER_START) $(ECO_WALKER_CHAINS) $(rse_walker_SDC_FILES),$(call pnr_words,rse_walker),\
	  echo "ECO of rse_walker ($(THREADS) threads)"; start=$$(date +%s); \
	  $(eco_synth_env) STAGE_IN=$(ECO_WALKER_START) ECO_CELLS=$(ECO_WALKER)/claim_cells.tcl ECO_CHAINS_IN=$(ECO_WALKER_CHAINS) \
	    $(call pnr_run,eco/flow/walker_eco.tcl,$(ECO_WALKER)/logs/eco.log) \
	    || { grep -E 'FLOW-FAIL|ERROR|Error' $(ECO_WALKER)/logs/eco.log | head -20; exit 1; }; \
	  $(call log_check,$(ECO_WALKER)/logs/eco.log,$(PNR_SDC_FAULTS)); \
	  echo "ECO of rse_walker: $$(( $$(date +%s) - start )) s",$(call stage_results,rse_walker_eco,routed) $(ECO_WALKER)/scan_chains.tsv)

.PHONY: eco-rse_walker

# Final stage, GDS and views of the ECO'd walker, by release 1.1's own
# scripts with the ECO's folder for results
eco_walker_env = $(call design_env,rse_walker) RESULT_DIR=$(ECO_WALKER) REPORT_DIR=$(ECO_WALKER)/reports

finish-rse_walker_eco: eco-rse_walker
	@$(call if_changed,$(ECO_WALKER)/final.stamp,$(call stage_files,rse_walker,finish) $(rse_walker_SDC_FILES) $(ECO_WALKER)/routed.def,$(call pnr_words,rse_walker),\
	  echo "finish of the ECO'd rse_walker ($(THREADS) threads)"; \
	  $(eco_walker_env) STAGE_IN=$(ECO_WALKER)/routed.odb $(call pnr_run,flow/rse_walker/finish.tcl,$(ECO_WALKER)/logs/finish.log) \
	    || { grep -E 'FLOW-FAIL|ERROR|Error' $(ECO_WALKER)/logs/finish.log | head -20; exit 1; }; \
	  $(call log_check,$(ECO_WALKER)/logs/finish.log,$(PNR_SDC_FAULTS)),$(call stage_results,rse_walker_eco,final) $(ECO_WALKER)/final.spef)

gds-rse_walker_eco: finish-rse_walker_eco
	@$(call if_changed,$(ECO_WALKER)/gds.stamp,flow/lib/gds.py $(ECO_WALKER)/final.def $(CELL_GDS) $(CELL_LEFS) $(call macro_lefs,rse_walker),$(rse_walker_MACROS),\
	  echo "gds of the ECO'd rse_walker"; \
	  $(GDS_PYTHON) flow/lib/gds.py --def $(ECO_WALKER)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(call macro_lefs,rse_walker) --gds $(CELL_GDS) --black-box $(rse_walker_MACROS) \
	    --top rse_walker --output $(ECO_WALKER)/final.gds > $(ECO_WALKER)/logs/gds.log 2>&1 \
	    || { tail -5 $(ECO_WALKER)/logs/gds.log; exit 1; }; tail -1 $(ECO_WALKER)/logs/gds.log,$(ECO_WALKER)/final.gds)

views-rse_walker_eco: finish-rse_walker_eco
	@$(call if_changed,$(ECO_WALKER)/views.stamp,$(call stage_files,rse_walker,views) $(rse_walker_SDC_FILES) $(ECO_WALKER)/final.def $(ECO_WALKER)/final.spef,$(call pnr_words,rse_walker),\
	  for view in $(VIEW_CORNERS); do \
	    role=$${view%%:*}; corner=$${view##*:}; \
	    echo "$$role view of the ECO'd rse_walker ($(THREADS) threads)"; \
	    libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	    $(eco_walker_env) CELL_LIBS="$$libs" RSE_WRITE_VIEWS=1 VIEW_ROLE=$$role VIEW_SPEF=$(ECO_WALKER)/final.spef \
	      STAGE_IN=$(ECO_WALKER)/final.odb $(call pnr_run,flow/rse_walker/views.tcl,$(ECO_WALKER)/logs/views_$$role.log) \
	      || { grep -E 'ERROR|Error' $(ECO_WALKER)/logs/views_$$role.log | head; exit 1; }; \
	  done,$(ECO_WALKER)/rse_walker.lef $(ECO_WALKER)/rse_walker_slow.lib $(ECO_WALKER)/rse_walker_fast.lib)

.PHONY: finish-rse_walker_eco gds-rse_walker_eco views-rse_walker_eco

# the tile with the ECO'd walker
-include eco/tile.mk

# placed picture of the ECO'd walker, the ECO's cells in orange
runs/rse_walker_eco_place.png: finish-rse_walker_eco
	$(GDS_PYTHON) scripts/place_picture.py --def $(ECO_WALKER)/final.def --lef $(CELL_LEFS) $(call macro_lefs,rse_walker) \
	  --mark u_pipe.u_claim. eco_ --output $@
