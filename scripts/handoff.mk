# Hand-off of each level from its final files, with a manifest

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= rse_walker rse_tile
HANDOFF_MODES ?= func shift
# logs and stamps
HANDOFF_WORK = $(HANDOFF)/work

# The hand-off takes each level's final files as they stand and runs no stage
# of the flow, whose stamps would rebuild a level after any edit of its
# scripts. Run make gds-NAME and views-NAME first.

# Release 2.0 is the walker built from rtl/ and the top around it. Earlier
# releases are rebuilt from their own commits, whose make handoff delivers them.
RELEASE ?= 2.0
release_commit_1.1 = bab5113
release_commit_1.2 = 6e0f68d
release_commit_1.3 = 37d8bf3
HANDOFF_WALKER = $(rse_tile_WALKER)
HANDOFF_WALKER_LEF ?= $(HANDOFF_WALKER)/rse_walker.lef

# a level's final files
handoff_from = $(if $(filter rse_walker,$(1)),$(HANDOFF_WALKER),$(BUILD)/$(1))
handoff_gds = $(call handoff_from,$(1))/final.gds

# A level that another one reads as a block hands off the views that level
# was built with; the others get theirs written here.
handoff_blocks = $(foreach level,$(DESIGNS),$(if $(filter %/$(level).lef,$(foreach top,$(DESIGNS),$($(top)_MACRO_LEFS))),$(level)))

# Timing that rests on the typical-only SRAM views, directly or through a block
handoff_sram_levels = $(foreach level,$(DESIGNS),$(if $($(level)_MACROS),$(level)))
handoff_on_srams = $(or $($(1)_MACROS),$(filter $(foreach level,$(handoff_sram_levels),%/$(level)_slow.lib),$($(1)_MACRO_LIBS)))

# parasitics: one file a corner where the flow writes them, else its one SPEF
handoff_spefs = $(or $(wildcard $(call handoff_from,$(1))/final_*.spef),$(call handoff_from,$(1))/final.spef)
handoff_spef_name = $(1)$(patsubst final%.spef,%,$(notdir $(2))).spef
handoff_corner_spef = $(or $(wildcard $(call handoff_from,$(1))/final_$(2).spef),$(call handoff_from,$(1))/final.spef)

handoff_files = $(1).gds $(1).v $(foreach spef,$(call handoff_spefs,$(1)),$(call handoff_spef_name,$(1),$(spef))) \
  $(1).lef $(1)_slow.lib $(1)_fast.lib $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_floorplan.def

handoff_commit = commit=$$(git rev-parse HEAD); \
  if [ -n "$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain)" ]; then commit="$$commit dirty"; fi

# Each written file leaves its target, sources, their date and the commit
# beside its stamp. The build records no commit of its own.
# origin: level, file, target, sources
handoff_origin = $(handoff_commit); \
  printf '%s\t%s\t%s\t%s\n' $(3) "$(4)" "$$(date -u -r $(firstword $(4)) +%FT%TZ)" "$$commit" \
    > $(HANDOFF_WORK)/$(1)/$(2).origin

# fails unless each file exists and is no older than the reference: reference, files
handoff_fresh = for file in $(2); do \
    test -f $$file || { echo "hand-off: there is no $$file"; exit 1; }; \
    test ! $$file -ot $(1) || { echo "hand-off: $$file is older than $(1)"; exit 1; }; \
  done

# copy of a final file: level, source, name, target
handoff_copy = $(call if_changed,$(HANDOFF_WORK)/$(1)/$(3).stamp,$(2),,\
  echo "hand-off: $(3) from $(2)"; cp $(2) $(HANDOFF)/$(1)/$(3); $(call handoff_origin,$(1),$(3),$(4),$(2)),\
  $(HANDOFF)/$(1)/$(3))

handoff_dirs = mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)

# A level and the tops that read it as a block must agree: no block's views
# or layout may be newer than the final database of a top built with them.
handoff_tops = $(sort $(1) $(foreach top,$(DESIGNS),$(if $(filter %/$(1).lef,$($(top)_MACRO_LEFS)),$(top))))
handoff_agree_built = $(foreach top,$(call handoff_tops,$(1)),$(if $($(top)_MACRO_LEFS),\
  for file in $($(top)_MACRO_LEFS) $($(top)_MACRO_LIBS) $(patsubst %_slow.lib,%_fast.lib,$($(top)_MACRO_LIBS)) \
    $(foreach lef,$($(top)_MACRO_LEFS),$(dir $(lef))final.gds); do \
    test ! $$file -nt $(BUILD)/$(top)/final.odb \
      || { echo "hand-off: $$file changed after $(BUILD)/$(top)/final.odb was built"; exit 1; }; \
  done;)) true

handoff_agree = $(call handoff_agree_built,$(1))

# GDS, netlist and parasitics
handoff-layout-%:
	@$(call handoff_agree,$*)
	@$(call handoff_dirs,$*)
	@# The GDS stage reruns only when the DEF's content changes, so the GDS may be older than the DEF.
	@test -f $(call handoff_gds,$*) || { echo "hand-off: there is no $(call handoff_gds,$*)"; exit 1; }
	@$(call handoff_fresh,$(call handoff_from,$*)/final.def,$(call handoff_from,$*)/final.v $(call handoff_spefs,$*))
	@$(call handoff_copy,$*,$(call handoff_gds,$*),$*.gds,$@)
	@$(call handoff_copy,$*,$(call handoff_from,$*)/final.v,$*.v,$@)
	@$(foreach spef,$(call handoff_spefs,$*),$(call handoff_copy,$*,$(spef),$(call handoff_spef_name,$*,$(spef)),$@);)

# Abstract and timing views at the slow and fast corners, one a session, from
# the final database and its extraction.
HANDOFF_VIEW_CORNERS = slow:SS fast:FF
handoff_view_inputs = $(call stage_files,$(1),views) $(wildcard flow/$(1)/setup.tcl) $($(1)_SDC_FILES) $(call handoff_from,$(1))/final.odb \
  $(foreach corner,SS FF,$(call handoff_corner_spef,$(1),$(corner))) $(patsubst %_slow.lib,%_fast.lib,$(call macro_libs,$(1)))
handoff_view_results = $(foreach name,$(1).lef $(1)_slow.lib $(1)_fast.lib,$(HANDOFF)/$(1)/$(name))

handoff-views-%:
	@$(call handoff_agree,$*)
	@$(call handoff_dirs,$*)
	@$(if $(filter $*,$(handoff_blocks)),\
	  $(call handoff_fresh,$(call handoff_from,$*)/final.odb,$(foreach name,$*.lef $*_slow.lib $*_fast.lib,$(call handoff_from,$*)/$(name))); \
	  $(foreach name,$*.lef $*_slow.lib $*_fast.lib,$(call handoff_copy,$*,$(call handoff_from,$*)/$(name),$(name),$@);),\
	$(call if_changed,$(HANDOFF_WORK)/$*/views.stamp,$(call handoff_view_inputs,$*),$(call pnr_words,$*),\
	  for view in $(HANDOFF_VIEW_CORNERS); do \
	    role=$${view%%:*}; corner=$${view##*:}; \
	    echo "hand-off: $$role view of $* ($(THREADS) threads)"; \
	    libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	    spef=$(call handoff_from,$*)/final_$$corner.spef; test -f $$spef || spef=$(call handoff_from,$*)/final.spef; \
	    $(call design_env,$*) CELL_LIBS="$$libs" RSE_WRITE_VIEWS=1 VIEW_ROLE=$$role VIEW_SPEF=$$spef \
	      STAGE_IN=$(call handoff_from,$*)/final.odb RESULT_DIR=$(HANDOFF)/$* REPORT_DIR=$(HANDOFF_WORK)/$* \
	      $(call pnr_run,flow/$*/views.tcl,$(HANDOFF_WORK)/$*/views_$$role.log) \
	      || { grep -E 'FLOW-FAIL|ERROR|Error' $(HANDOFF_WORK)/$*/views_$$role.log | head; exit 1; }; \
	    grep '^views:' $(HANDOFF_WORK)/$*/views_$$role.log || true; \
	    $(call handoff_origin,$*,$*_$$role.lib,$@,$(call handoff_from,$*)/final.odb $$spef); \
	  done; \
	  $(call handoff_origin,$*,$*.lef,$@,$(call handoff_from,$*)/final.odb),\
	  $(call handoff_view_results,$*)))

# Constraints of each mode as the layout tool writes them for the final
# database: the port delays name the register at the tree's mean arrival, so
# the file needs neither the sourced files nor sign-off's procedures. The
# reader's warnings are shown but stop nothing: sign-off judges these
# constraints, and at the tile the reader warns of the walkers' scan enables,
# which each mode holds constant.
handoff-sdc-%:
	@$(call handoff_agree,$*)
	@$(call handoff_dirs,$*)
	@$(foreach mode,$(HANDOFF_MODES),\
	  $(call if_changed,$(HANDOFF_WORK)/$*/$*_$(mode).sdc.stamp,scripts/handoff_sdc.tcl $(wildcard flow/lib/*.tcl) \
	    constraints/$*_$(mode).sdc $($*_SDC_FILES) $(call handoff_from,$*)/final.odb $(call handoff_corner_spef,$*,SS) $(call macro_libs,$*),\
	    $(call pnr_words,$*),\
	    echo "hand-off: $(mode) constraints of $*"; \
	    $(call design_env,$*) SDC_FILE=constraints/$*_$(mode).sdc STAGE_IN=$(call handoff_from,$*)/final.odb \
	      HANDOFF_SPEF=$(call handoff_corner_spef,$*,SS) HANDOFF_SDC=$(HANDOFF)/$*/$*_$(mode).sdc \
	      $(call pnr_run,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$*/sdc_$(mode).log) \
	      || { grep -E 'ERROR|Error' $(HANDOFF_WORK)/$*/sdc_$(mode).log | head; exit 1; }; \
	    grep -E '$(PNR_SDC_FAULTS)' $(HANDOFF_WORK)/$*/sdc_$(mode).log || true; \
	    $(call handoff_origin,$*,$*_$(mode).sdc,$@,$(call handoff_from,$*)/final.odb constraints/$*_$(mode).sdc),\
	    $(HANDOFF)/$*/$*_$(mode).sdc);)

# The floorplan stage saves the outline, the blocks in their slots, the pins,
# any blockages and the power grid, so its DEF is the floorplan as it was
# routed.
handoff-floorplan-%:
	@$(call handoff_agree,$*)
	@$(call handoff_dirs,$*)
	@test ! $(BUILD)/$*/floorplan.def -nt $(call handoff_from,$*)/final.odb \
	  || { echo "hand-off: $(BUILD)/$*/floorplan.def is newer than the final database"; exit 1; }
	@grep -q '^SPECIALNETS' $(BUILD)/$*/floorplan.def \
	  || { echo "hand-off: $(BUILD)/$*/floorplan.def holds no power grid"; exit 1; }
	@$(call handoff_copy,$*,$(BUILD)/$*/floorplan.def,$*_floorplan.def,$@)

# Each level's files and their manifest. Files of an earlier hand-off that
# this one does not write are removed first.
handoff-%: handoff-layout-% handoff-views-% handoff-sdc-% handoff-floorplan-%
	@for file in $(HANDOFF)/$*/*; do \
	  name=$$(basename "$$file"); \
	  case " $(call handoff_files,$*) MANIFEST.tsv " in *" $$name "*) ;; \
	    *) echo "hand-off: $$name is no file of this hand-off, removed"; rm -f "$$file";; esac; \
	done
	@{ printf '# written by scripts/handoff.mk (make handoff) from the final files of $* at release $(RELEASE)\n'; \
	  printf '# status estimate: timing that rests on the typical-only SRAM views\n'; \
	  printf 'file\tbytes\tsha256\ttarget\tsource\tsource_date\tcommit\tstatus\n'; \
	  for name in $(call handoff_files,$*); do \
	    test -f $(HANDOFF)/$*/$$name -a -f $(HANDOFF_WORK)/$*/$$name.origin \
	      || { echo "hand-off: $$name of $* was not written" >&2; exit 1; }; \
	    status=final; \
	    case $$name in *.lib) $(if $(call handoff_on_srams,$*),status=estimate;;,;;) esac; \
	    IFS=$$'\t' read -r target source date commit < $(HANDOFF_WORK)/$*/$$name.origin; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$name $$(stat -c %s $(HANDOFF)/$*/$$name) \
	      $$(sha256sum $(HANDOFF)/$*/$$name | cut -c1-64) $$target "$$source" $$date "$$commit" $$status; \
	  done; } > $(HANDOFF)/$*/MANIFEST.tsv.part
	@mv $(HANDOFF)/$*/MANIFEST.tsv.part $(HANDOFF)/$*/MANIFEST.tsv
	@echo "hand-off: $(HANDOFF)/$*/MANIFEST.tsv lists $(words $(call handoff_files,$*)) files"

# The manifest names the commit that the files were built from, so a hand-off
# starts only from a checkout with nothing uncommitted. After make signoff
# with --record, commit runs/signoff.csv (and the tile's bump points, if they
# moved) before make handoff.
handoff-clean:
	@changes=$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain); test -z "$$changes" \
	  || { echo "hand-off: uncommitted changes, commit them first:"; echo "$$changes" | head -20; exit 1; }

handoff-release:
	@case "$(RELEASE)" in \
	  2.0) echo "hand-off of release 2.0, walker from $(HANDOFF_WALKER)";; \
	  1.1|1.2|1.3) echo "hand-off: release $(RELEASE) is rebuilt from its own commit: check out $(release_commit_$(RELEASE)), then run make signoff and make handoff there"; exit 1;; \
	  *) echo "hand-off: RELEASE is 2.0, not $(RELEASE)"; exit 1;; \
	esac

handoff: handoff-release handoff-clean $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

.PHONY: handoff handoff-clean handoff-release

# Timing at the walker pins of the tile with the walker's views and flat, on
# the inputs of the flat timing check, and the two compared by port group.
# The layout tool joins the two halves of each net that crosses a walker
# edge. The timer keeps only the driver's half, which left 10 fF of the
# tile's wire off a walker output, so it is not used here.
HANDOFF_PORT_TIMER ?= $(PNR)
HANDOFF_PORT_MODE ?= func
HANDOFF_PORT_CORNERS ?= SS FF
HANDOFF_PORT_DIR = $(HANDOFF)/port_timing
# pins whose worst paths are reported in both sessions
HANDOFF_PORT_PATHS ?=

handoff-port-timing:
	@mkdir -p $(HANDOFF_PORT_DIR)
	@for corner in $(HANDOFF_PORT_CORNERS); do \
	  libs="$(call corner_libs,SS)"; libs=$${libs//_SS_/_$${corner}_}; \
	  role=slow; test $$corner = SS || role=fast; \
	  for walker in view flat; do \
	    echo "port timing: walker $$walker, $(HANDOFF_PORT_MODE) mode at $$corner ($(THREADS) threads)"; \
	    stem=$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_MODE)_$${corner}_$$walker; \
	    if [ $$walker = view ]; then walker_libs=$(rse_tile_WALKER)/rse_walker_$$role.lib; netlist=; \
	    else walker_libs="$(call macro_libs,rse_walker)"; netlist=$(FLAT_WALKER_NETLIST); fi; \
	    PORT_TOP=rse_tile PORT_BLOCK=rse_walker PORT_LIBS="$$libs $$walker_libs" \
	    PORT_TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_BLOCK_NETLIST=$$netlist \
	    PORT_TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) PORT_BLOCK_SPEF=$(subst CORNER,$$corner,$(FLAT_WALKER_SPEF)) \
	    PORT_SDC=constraints/rse_tile_$(HANDOFF_PORT_MODE).sdc PORT_OUT=$$stem.tsv PORT_PATHS="$(HANDOFF_PORT_PATHS)" \
	    $(HANDOFF_PORT_TIMER) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_port_timing.tcl > $$stem.log 2>&1 \
	      || { tail -5 $$stem.log; exit 1; }; \
	    grep '^PORT TIMING' $$stem.log; \
	  done; \
	  stem=$(HANDOFF_PORT_DIR)/$(HANDOFF_PORT_MODE)_$$corner; \
	  PORT_COMPARE="$${stem}_view.tsv $${stem}_flat.tsv" PORT_OUT=$${stem}_compare.tsv tclsh scripts/handoff_port_timing.tcl; \
	  echo "port timing: $${stem}_compare.tsv"; \
	done

.PHONY: handoff-port-timing
