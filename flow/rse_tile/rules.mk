# rse_tile: the tile top level, with the eight walkers as hardened blocks

DESIGNS += rse_tile
rse_tile_RTL = rtl/rse_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
rse_tile_SDC ?= constraints/rse_tile.sdc
rse_tile_SDC_FILES = $(rse_tile_SDC) constraints/rse_walker_budgets.tcl constraints/rse_derates.tcl \
  constraints/rse_tile_interfaces.tcl constraints/rse_tile_crossings.tcl

# scripts and files that the tile's stages read
rse_tile_FLOW_SCRIPTS = scripts/check_channels.py handoff/rse_tile_pins.csv

# the walker's abstract, timing views and layout
rse_tile_WALKER ?= $(BUILD)/rse_walker
rse_tile_MACRO_LEFS = $(rse_tile_WALKER)/rse_walker.lef
rse_tile_MACRO_LIBS = $(rse_tile_WALKER)/rse_walker_slow.lib
synth-rse_tile: views-rse_walker
gds-rse_tile: gds-rse_walker

# placement pictures for the run records, the second with every cell drawn
runs/rse_tile_place.png: place-rse_tile
	cp $(BUILD)/rse_tile/place.png $@

runs/rse_tile_place_cells.png: place-rse_tile
	$(GDS_PYTHON) scripts/place_picture.py --def $(BUILD)/rse_tile/placed.def \
	  --lef $(CELL_LEFS) $(rse_tile_MACRO_LEFS) --output $@

# The tile's later stages also hash its shared set-up script and every
# corner's walker view, so they follow their own rules.
rse_tile_VIEWS = $(foreach view,slow typical fast,$(rse_tile_WALKER)/rse_walker_$(view).lib)
rse_tile_stage_files = $(call stage_files,rse_tile,$(1)) flow/rse_tile/setup.tcl flow/rse_tile/trunk.tcl $(PNR_TRUNK_HOOKS) $(rse_tile_VIEWS)

define rse_tile_stage
$(1)-rse_tile: $(3)-rse_tile
	@$$(call if_changed,$$(BUILD)/rse_tile/$(2).stamp,$$(call rse_tile_stage_files,$(1)) $$(rse_tile_SDC_FILES) $$(rse_tile_$(1)_INPUTS) $$(BUILD)/rse_tile/$(4).def,$$(call pnr_words,rse_tile),\
	  $$(call pnr_stage,rse_tile,$(1),$(4))$(if $(5), && $$(call picture,rse_tile,$(2),$(5))),$$(call stage_results,rse_tile,$(2)))
endef
$(eval $(call rse_tile_stage,clock,clocked,place,placed))
$(eval $(call rse_tile_stage,route,routed,clock,clocked,route))
# Flat timing of the routed tile with the walkers' netlists, at SS and FF,
# whose ports' slack the ECO takes (reports/flat_routed/func_CORNER.io.tsv):
# it counts the port budgets from every register's mean arrival, the walkers'
# own included, which the top's view cannot see.
rse_tile_FLAT_PORTS = $(foreach corner,SS FF,$(BUILD)/rse_tile/reports/flat_routed/func_$(corner).io.tsv)
flat-ports-rse_tile: route-rse_tile
	@$(call if_changed,$(BUILD)/rse_tile/flat_ports.stamp,scripts/flat_timing.tcl $(rse_tile_SDC_FILES) constraints/rse_tile_func.sdc $(BUILD)/rse_tile/routed.v $(BUILD)/rse_tile/routed.spef $(rse_tile_WALKER)/final.v $(rse_tile_WALKER)/final.spef,$(call pnr_words,rse_tile),\
	  $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS="SS FF" FLAT_IO_ONLY=1 FLAT_DIR=$(BUILD)/rse_tile/reports/flat_routed \
	    FLAT_TOP_NETLIST=$(BUILD)/rse_tile/routed.v FLAT_TOP_SPEF=$(BUILD)/rse_tile/routed.spef \
	    FLAT_WALKER_NETLIST=$(rse_tile_WALKER)/final.v FLAT_WALKER_SPEF=$(rse_tile_WALKER)/final.spef,$(rse_tile_FLAT_PORTS))
eco-rse_tile: flat-ports-rse_tile
rse_tile_eco_INPUTS = $(rse_tile_FLAT_PORTS)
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

# the final layout with the clock trunk's wires, taps and pads drawn
runs/rse_tile_trunk_route.png: finish-rse_tile
	$(GDS_PYTHON) scripts/trunk_picture.py --def $(BUILD)/rse_tile/final.def \
	  --lef $(CELL_LEFS) $(rse_tile_MACRO_LEFS) --output $@

# bump feed points of the final layout into the sign-off configuration
power-sources-rse_tile: finish-rse_tile
	$(PYTHON) flow/rse_tile/splice_sources.py --sources $(BUILD)/rse_tile/power_sources.toml --config signoff/rse_tile.toml

.PHONY: power-sources-rse_tile flat-ports-rse_tile

# The clock trunk alone on the empty floorplan, routed and extracted, with
# each tap's arrival at both corners (reports/trunk_alone.txt).
trunk-rse_tile: floorplan-rse_tile
	@$(call if_changed,$(BUILD)/rse_tile/trunk_alone.stamp,$(call rse_tile_stage_files,trunk_alone) $(BUILD)/rse_tile/floorplan.def,$(call pnr_words,rse_tile),\
	  $(call pnr_stage,rse_tile,trunk_alone,floorplan),$(call stage_results,rse_tile,trunk_alone))

.PHONY: trunk-rse_tile
