# rse_tile: the tile top level, with the eight walkers as hardened blocks

DESIGNS += rse_tile
rse_tile_RTL = rtl/rse_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
rse_tile_SDC ?= constraints/rse_tile.sdc
rse_tile_SDC_FILES = $(rse_tile_SDC) constraints/rse_walker_budgets.tcl constraints/rse_derates.tcl \
  constraints/rse_tile_interfaces.tcl constraints/rse_tile_crossings.tcl

# The walker's abstract and slow timing view come from its own flow.
rse_tile_WALKER ?= $(BUILD)/rse_walker
rse_tile_MACRO_LEFS = $(rse_tile_WALKER)/rse_walker.lef
rse_tile_MACRO_LIBS = $(rse_tile_WALKER)/rse_walker_slow.lib
synth-rse_tile: views-rse_walker

# placement picture for the run records
runs/rse_tile_place.png: place-rse_tile
	cp $(BUILD)/rse_tile/place.png $@

# The tile's later stages also hash its shared set-up script and every
# corner's walker view, so they follow their own rules.
rse_tile_VIEWS = $(foreach view,slow typical fast,$(rse_tile_WALKER)/rse_walker_$(view).lib)
rse_tile_stage_files = $(call stage_files,rse_tile,$(1)) flow/rse_tile/setup.tcl $(rse_tile_VIEWS)

define rse_tile_stage
$(1)-rse_tile: $(3)-rse_tile
	@$$(call if_changed,$$(BUILD)/rse_tile/$(2).stamp,$$(call rse_tile_stage_files,$(1)) $$(rse_tile_SDC_FILES) $$(BUILD)/rse_tile/$(4).def,$$(call pnr_words,rse_tile),\
	  $$(call pnr_stage,rse_tile,$(1),$(4))$(if $(5), && $$(call picture,rse_tile,$(2),$(5))),$$(call stage_results,rse_tile,$(2)))
endef
$(eval $(call rse_tile_stage,clock,clocked,place,placed))
$(eval $(call rse_tile_stage,route,routed,clock,clocked,route))
$(eval $(call rse_tile_stage,eco,eco,route,routed))
$(eval $(call rse_tile_stage,finish,final,eco,eco))

# GDS: the kit's cells and the walker's own layout merged into the final DEF.
# The walker's SRAMs have no layout and stay empty inside it.
rse_tile_SRAMS = fakeram7_64x256 fakeram_256x64
gds-rse_tile: finish-rse_tile
	@$(call if_changed,$(BUILD)/rse_tile/gds.stamp,flow/lib/gds.py $(BUILD)/rse_tile/final.def $(CELL_GDS) $(CELL_LEFS) $(rse_tile_MACRO_LEFS) $(rse_tile_WALKER)/final.gds,$(rse_tile_SRAMS),\
	  echo "gds of rse_tile"; \
	  $(GDS_PYTHON) flow/lib/gds.py --def $(BUILD)/rse_tile/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $(abspath $(rse_tile_MACRO_LEFS)) --gds $(CELL_GDS) $(rse_tile_WALKER)/final.gds --black-box $(rse_tile_SRAMS) \
	    --top rse_tile --output $(BUILD)/rse_tile/final.gds > $(BUILD)/rse_tile/logs/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/rse_tile/logs/gds.log; exit 1; }; tail -1 $(BUILD)/rse_tile/logs/gds.log,$(BUILD)/rse_tile/final.gds)

# routed picture for the run records
runs/rse_tile_route.png: route-rse_tile
	cp $(BUILD)/rse_tile/route.png $@

# bump feed points of the final layout into the sign-off configuration
power-sources-rse_tile: finish-rse_tile
	$(PYTHON) flow/rse_tile/splice_sources.py --sources $(BUILD)/rse_tile/power_sources.toml --config signoff/rse_tile.toml

.PHONY: power-sources-rse_tile
