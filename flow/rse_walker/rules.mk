# rse_walker: one walker partition with its four SRAMs

DESIGNS += rse_walker
rse_walker_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/walker/*.sv))
rse_walker_RTL = rtl/rse_pkg.sv $(filter %_pkg.sv,$(rse_walker_SOURCES)) \
  $(filter-out %_pkg.sv,$(rse_walker_SOURCES))
rse_walker_SDC ?= constraints/rse_walker.sdc
rse_walker_SDC_FILES = $(rse_walker_SDC) constraints/rse_walker_budgets.tcl constraints/rse_derates.tcl
rse_walker_MACROS = fakeram7_64x256 fakeram_256x64
