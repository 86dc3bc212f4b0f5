# Dublin-RSE build: synthesis, layout stages and their checks

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

# Every tool run takes THREADS threads, and runs go one at a time.
THREADS ?= 8
BUILD   ?= build
.NOTPARALLEL:
PYTHON  ?= python3
OPENROAD ?= openroad

include tools/tools.mk

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  = $(PLATFORM_DIR)/lef
VTS ?= LVT RVT SLVT
vt_tag = $(patsubst SLVT,SL,$(patsubst RVT,R,$(patsubst LVT,L,$(1))))
corner_libs = $(foreach vt,$(VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
CELL_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Flops come in the first Vt only. DFFHQx4 and the set/reset flop have no
# scan twin, and scan flops are placed by the flow's own swap. The platform
# bars the kit's smallest sizes (x1p, xp) to ease congestion. A design's
# rules.mk may give its own list as NAME_DONT_USE.
flop_vts = $(foreach vt,$(wordlist 2,9,$(VTS)),*DFF*_ASAP7_75t_$(call vt_tag,$(vt)))
DONT_USE = *DFFHQx4* DFFASRHQN* DFFL* SDF* *x1p*_ASAP7* *xp*_ASAP7* \
  $(flop_vts)
dont_use = $(or $($(1)_DONT_USE),$(DONT_USE))

# The SDC files source sign-off's procedures for port budgets.
SDC_READ_DIR ?= /opt/signoff

# Each flow/NAME/rules.mk adds NAME to DESIGNS and sets NAME_RTL, NAME_SDC,
# NAME_SDC_FILES (all that the SDC reads), NAME_MACROS (kit macros) or NAME_MACRO_LEFS and NAME_MACRO_LIBS.
DESIGNS :=
-include flow/*/rules.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/handoff_files.mk

macro_lefs = $(foreach m,$($(1)_MACROS),$(KIT_LEF_DIR)/$(m).lef) $($(1)_MACRO_LEFS)
macro_libs = $(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib) $($(1)_MACRO_LIBS)

design_env = DESIGN=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(1))" \
  CELL_LIBS="$(SLOW_LIBS)" FAST_CELL_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(call macro_libs,$(1))" DONT_USE="$(call dont_use,$(1))" \
  RTL_FILES="$($(1)_RTL)" SDC_FILE=$($(1)_SDC) SDC_READ_DIR=$(SDC_READ_DIR) NETLIST=$(BUILD)/$(1)/synth.v \
  RESULT_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports

# A stage reruns only when the contents of its inputs change or one of its
# results is missing: its stamp holds one hash over the input files and the
# settings words, so new file dates in build/ cost nothing.
# if_changed: stamp, input files, words, command, results
input_sum = { sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum | cut -c1-64
if_changed = sum=$$($(call input_sum,$(2),$(3))); \
  if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(5) > /dev/null 2>&1; then echo "$(1): inputs unchanged"; \
  else rm -f $(1); $(4); echo "$$sum" > $(1); fi

kit_words = $(VTS) $(call dont_use,$(1)) $(PLATFORM_DIR) $(shell sha256sum $(SDC_READ_DIR)/sdc.tcl 2>/dev/null)
flow_files = $(wildcard flow/lib/*.tcl) $(wildcard flow/$(1)/*.tcl) $($(1)_FLOW_SCRIPTS) \
  $(call macro_lefs,$(1)) $(call macro_libs,$(1))
pnr_words = $(PNR_VERSION) $(call kit_words,$(1)) $(call macro_lefs,$(1)) $(call macro_libs,$(1))

# synthesis
synth-%:
	@mkdir -p $(BUILD)/$*/synth $(BUILD)/$*/logs $(BUILD)/$*/reports
	@$(call if_changed,$(BUILD)/$*/synth.stamp,tools/synth.tcl $($*_RTL) $($*_SDC_FILES) $(call macro_libs,$*),$(SYNTH_VERSION) $(call kit_words,$*) $(call macro_libs,$*),\
	  echo "synthesis of $* ($(THREADS) threads)"; \
	  start=$$(date +%s); \
	  $(call design_env,$*) SYNTH_DIR=$(BUILD)/$*/synth $(call synth_run,$(BUILD)/$*/logs/synth.log) \
	    || { grep -E '^ERROR' $(BUILD)/$*/logs/synth.log | head -20; exit 1; }; \
	  $(call log_check,$(BUILD)/$*/logs/synth.log,$(SYNTH_SDC_FAULTS)); \
	  echo "synthesis of $*: $$(( $$(date +%s) - start )) s",\
	  $(BUILD)/$*/synth.v)

# layout stages, each from the previous stage's database
floorplan-%: synth-%
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@$(call if_changed,$(BUILD)/$*/floorplan.stamp,$(call flow_files,$*) flow/$*/floorplan.tcl $($*_SDC_FILES) $(BUILD)/$*/synth.v,$(call pnr_words,$*),\
	  $(call pnr_stage,$*,floorplan),$(call stage_results,$*,floorplan))

place-%: floorplan-%
	@$(call if_changed,$(BUILD)/$*/placed.stamp,$(call flow_files,$*) flow/$*/place.tcl $($*_SDC_FILES) $(BUILD)/$*/floorplan.def,$(call pnr_words,$*),\
	  $(call pnr_stage,$*,place,floorplan) && $(call picture,$*,placed,place),$(call stage_results,$*,placed))

# Later stages follow the same pattern: stage, result, previous stage, its
# result. Each depends on the flow library, the settings, its own script and
# the layout tool's hooks only, so that editing one stage reruns it and those
# after it.
export PNR_HOOKS ?= tools/pnr_hooks.tcl
stage_files = $(wildcard flow/lib/*.tcl) flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $(PNR_HOOKS) \
  $(call macro_lefs,$(1)) $(call macro_libs,$(1))
define later_stage
$(1)-%: $(3)-%
	@test -f flow/$$*/$(1).tcl || { echo "flow/$$*/$(1).tcl is not written yet"; exit 1; }
	@$$(call if_changed,$(BUILD)/$$*/$(2).stamp,$$(call stage_files,$$*,$(1)) $$($$*_SDC_FILES) $(BUILD)/$$*/$(4).def,$$(call pnr_words,$$*),\
	  $$(call pnr_stage,$$*,$(1),$(4))$(if $(5), && $$(call picture,$$*,$(2),$(5))),$$(call stage_results,$$*,$(2)))
endef
$(eval $(call later_stage,clock,clocked,place,placed))
$(eval $(call later_stage,route,routed,clock,clocked,route))
$(eval $(call later_stage,finish,final,route,routed))

stage_results = $(foreach kind,odb def v,$(BUILD)/$(1)/$(2).$(kind))

# GDS of the final stage: the kit's cell layouts merged into the routed DEF,
# cells kept as instances. Macros without a layout in the kit stay empty.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
gds-%: finish-%
	@$(call if_changed,$(BUILD)/$*/gds.stamp,flow/lib/gds.py $(BUILD)/$*/final.def $(CELL_GDS) $(CELL_LEFS) $(call macro_lefs,$*),$($*_MACROS),\
	  echo "gds of $*"; \
	  $(GDS_PYTHON) flow/lib/gds.py --def $(BUILD)/$*/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(call macro_lefs,$*) --gds $(CELL_GDS) --black-box $($*_MACROS) \
	    --top $* --output $(BUILD)/$*/final.gds > $(BUILD)/$*/logs/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/$*/logs/gds.log; exit 1; }; tail -1 $(BUILD)/$*/logs/gds.log,$(BUILD)/$*/final.gds)

# A partition's abstract and timing views, one corner a session, from the
# final stage with its extracted parasitics.
VIEW_SOURCE ?= final
VIEW_CORNERS = slow:SS typical:TT fast:FF
views-%: finish-%
	@$(call if_changed,$(BUILD)/$*/views.stamp,$(call stage_files,$*,views) $($*_SDC_FILES) $(BUILD)/$*/$(VIEW_SOURCE).def $(BUILD)/$*/$(VIEW_SOURCE).spef,$(call pnr_words,$*) $(VIEW_SOURCE),\
	  for view in $(VIEW_CORNERS); do \
	    role=$${view%%:*}; corner=$${view##*:}; \
	    echo "$$role view of $* ($(THREADS) threads)"; \
	    libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	    $(call design_env,$*) CELL_LIBS="$$libs" RSE_WRITE_VIEWS=1 VIEW_ROLE=$$role VIEW_SPEF=$(BUILD)/$*/$(VIEW_SOURCE).spef \
	      STAGE_IN=$(BUILD)/$*/$(VIEW_SOURCE).odb $(call pnr_run,flow/$*/views.tcl,$(BUILD)/$*/logs/views_$$role.log) \
	      || { grep -E 'ERROR|Error' $(BUILD)/$*/logs/views_$$role.log | head; exit 1; }; \
	  done,$(BUILD)/$*/$*.lef $(BUILD)/$*/$*_slow.lib $(BUILD)/$*/$*_fast.lib)

pnr_stage = echo "$(2) of $(1) ($(THREADS) threads)"; start=$$(date +%s); \
  rm -f $(BUILD)/$(1)/reports/$(2)_*; \
  if ! $(call design_env,$(1)) STAGE_IN=$(BUILD)/$(1)/$(3).odb $(call pnr_run,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log); then \
    grep -E 'FLOW-FAIL|ERROR|Error' $(BUILD)/$(1)/logs/$(2).log | head -20; exit 1; fi; \
  $(call log_check,$(BUILD)/$(1)/logs/$(2).log,$(PNR_SDC_FAULTS)); \
  echo "$(2) of $(1): $$(( $$(date +%s) - start )) s"

# picture of a stage's DEF for the run records
picture = QT_QPA_PLATFORM=offscreen LEF_FILES="$(CELL_LEFS) $(call macro_lefs,$(1))" \
  PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_PNG=$(BUILD)/$(1)/$(3).png \
  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(BUILD)/$(1)/logs/picture_$(3).log 2>&1

# equivalence of the synthesized netlist with the RTL
equiv-%: synth-%
	@$(call if_changed,$(BUILD)/$*/equiv.stamp,$(BUILD)/$*/synth.v $($*_RTL) tools/equiv.sh,$(EQUIV_VERSION) $(SYNTH_VERSION),\
	  $(call design_env,$*) $(call equiv_run,$*,$(BUILD)/$*/synth.v,$(BUILD)/$*/equiv,0),)

# equivalence of the placed netlist, scan held off
equiv-placed-%: place-%
	@$(call if_changed,$(BUILD)/$*/equiv_placed.stamp,$(BUILD)/$*/placed.v $($*_RTL) tools/equiv.sh,$(EQUIV_VERSION) $(SYNTH_VERSION),\
	  $(call design_env,$*) $(call equiv_run,$*,$(BUILD)/$*/placed.v,$(BUILD)/$*/equiv_placed,1),)

# Release 2.0 folds release 1.2's claim patch into rtl/. This proves it the same
# logic: release 1.2's patched walker RTL, taken from release 1.3's record commit
# and patched as release 1.2 did, is synthesized and proved equal to rtl/.
FOLD_BASE ?= 37d8bf3
FOLD_DIR   = $(BUILD)/fold
fold_rtl   = $(subst rtl/,$(FOLD_DIR)/src/rtl/,$(rse_walker_RTL))
equiv-fold:
	@rm -rf $(FOLD_DIR); mkdir -p $(FOLD_DIR)/src $(FOLD_DIR)/synth
	git archive $(FOLD_BASE) rtl eco/rse_walker_claim.patch | tar -x -C $(FOLD_DIR)/src
	patch -d $(FOLD_DIR)/src -p1 --batch --no-backup-if-mismatch < $(FOLD_DIR)/src/eco/rse_walker_claim.patch
	@if diff -r $(FOLD_DIR)/src/rtl rtl > $(FOLD_DIR)/rtl.diff; then echo "release 1.2's patched RTL and rtl/ are the same text"; \
	  else echo "release 1.2's patched RTL and rtl/ differ:"; head -20 $(FOLD_DIR)/rtl.diff; fi
	@$(call design_env,rse_walker) RTL_FILES="$(fold_rtl)" NETLIST=$(FOLD_DIR)/synth.v SYNTH_DIR=$(FOLD_DIR)/synth \
	  $(call synth_run,$(FOLD_DIR)/synth.log)
	@$(call design_env,rse_walker) $(call equiv_run,rse_walker,$(FOLD_DIR)/synth.v,$(FOLD_DIR)/equiv,0)

.PHONY: equiv-fold

check-floorplan-%: place-%
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$*/placed.def --settings flow/$*/settings.tcl \
	  --chains $(BUILD)/$*/scan_chains.tsv --spares flow/lib/spares.tcl --lef $(CELL_LEFS) $(call macro_lefs,$*)

ci-flow: place-rse_walker check-floorplan-rse_walker equiv-rse_walker equiv-placed-rse_walker check-floorplan-rse_tile

# The bench as release 1.2 signed it off: the locked testbench with the bench
# patch of eco/ applied, in the build folder, made again whenever the patch or
# a source changes
BENCH_SRC = $(BUILD)/bench
BENCH_PATCH = eco/bench.patch
bench_files = $(shell find tb -type f | sort)

bench-sources:
	@mkdir -p $(BENCH_SRC)
	@$(call if_changed,$(BENCH_SRC)/sources.stamp,$(BENCH_PATCH) $(bench_files),,\
	  echo "patched bench in $(BENCH_SRC)"; \
	  rm -rf $(BENCH_SRC)/tb; cp -r tb $(BENCH_SRC)/; \
	  patch -d $(BENCH_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(BENCH_PATCH) > $(BENCH_SRC)/bench.patch.log \
	    || { cat $(BENCH_SRC)/bench.patch.log; exit 1; },$(BENCH_SRC)/tb/rse_tile_tb.sv)

.PHONY: bench-sources

# CI: the model's tests, each level's bench and mutants, the walker flow
# through placement, and each level's constraints held early to its limits
SIGNOFF ?= signoff
CI_OUT   = $(BUILD)/ci

# The checks' self-tests read the built walker, so they run later, in
# ci-checks (selftest-scripts).
ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests $(addprefix --ignore=,$(CHECK_TESTS))

ci-function-%: bench-sources
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/$*_function

ci-early-rse_walker: place-rse_walker
	$(SIGNOFF) run signoff/rse_walker.toml --early $(BUILD)/rse_walker/placed.def --out $(CI_OUT)/rse_walker_early

ci-early-rse_tile: views-rse_walker synth-rse_tile
	$(SIGNOFF) run signoff/rse_tile.toml --early $(BUILD)/rse_tile/synth.v --out $(CI_OUT)/rse_tile_early

ci: tools-check ci-model ci-function-rse_walker ci-function-rse_tile ci-flow ci-early-rse_walker ci-early-rse_tile ci-checks

# Sign-off, outside CI, one level at a time: the walker is built and signed
# off before the top is laid out around it, then the top, then the own checks.
# The tile's run reads the walker's verdict and power.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff: tools-check python-check bench-sources
	$(MAKE) gds-rse_walker views-rse_walker
	$(SIGNOFF) run signoff/rse_walker.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) gds-rse_tile power-sources-rse_tile
	$(SIGNOFF) run signoff/rse_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k own-checks

# Python 3.11 or later, the modules that the checks and the hand-off import,
# KLayout's module for the GDS merge, the sign-off command and patch. A long run
# stops here rather than hours in.
PYTHON_MODULES = pytest tomllib tkinter
python-check:
	@$(PYTHON) -c 'import sys; sys.exit(sys.version_info < (3, 11))' \
	  || { echo "$(PYTHON) is older than 3.11"; exit 1; }
	@for module in $(PYTHON_MODULES); do $(PYTHON) -c "import $$module" 2> /dev/null \
	  || { echo "missing Python module: $$module (see README.rst, Using it)"; exit 1; }; done
	@$(GDS_PYTHON) -c 'import klayout.db' 2> /dev/null \
	  || { echo "missing Python module klayout.db in $(GDS_PYTHON) (see README.rst, Using it)"; exit 1; }
	@command -v $(SIGNOFF) > /dev/null || { echo "missing command: $(SIGNOFF)"; exit 1; }
	@command -v patch > /dev/null || { echo "missing command: patch, which makes the patched bench"; exit 1; }
	@echo "Python modules present: $(PYTHON_MODULES) klayout.db; sign-off command $(SIGNOFF)"

help:
	@echo "targets: synth-NAME floorplan-NAME place-NAME clock-NAME route-NAME finish-NAME gds-NAME"
	@echo "         views-NAME equiv-NAME equiv-placed-NAME check-floorplan-NAME ci-flow ci signoff"
	@echo "bench:   bench-sources (release 1.2's bench patch on tb/), equiv-fold (the claim logic's fold into rtl/)"
	@echo "checks:  own-checks ci-checks check-fourstate-NAME check-scan-NAME check-slvt check-channels check-ir flat-timing hold-classes"
	@echo "         list-spares-NAME"
	@echo "hand-off: make handoff (release 2.0; releases 1.1 to 1.3 are rebuilt from their own commits)"
	@echo "designs: $(DESIGNS)   THREADS=$(THREADS)"

.PHONY: ci ci-flow ci-model signoff python-check help
