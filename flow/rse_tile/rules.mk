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

# placement picture for the run records
runs/rse_tile_place.png: place-rse_tile
	cp $(BUILD)/rse_tile/place.png $@
