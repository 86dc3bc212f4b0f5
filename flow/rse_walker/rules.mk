# rse_walker: one walker partition with its four SRAMs

DESIGNS += rse_walker
rse_walker_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/mem/*.sv rtl/walker/*.sv))
rse_walker_RTL = rtl/rse_pkg.sv $(filter %_pkg.sv,$(rse_walker_SOURCES)) \
  $(filter-out %_pkg.sv,$(rse_walker_SOURCES))
rse_walker_SDC ?= constraints/rse_walker.sdc
rse_walker_SDC_FILES = $(rse_walker_SDC) constraints/rse_walker_budgets.tcl constraints/rse_derates.tcl
rse_walker_MACROS = fakeram7_64x256 fakeram_256x64

# The platform bars the kit's smallest sizes (x1p, xp) to ease congestion, which the walker does not meet: its
# routes take 22% of the tracks on M2 to M5, and with these cells it places 1 point lower. The sizes of a third
# of x1's drive and less (xp33, xp25, xp2) stay barred. Most share their footprint with an xp5 twin, and as
# load muxes they drove the hub inputs' hold buffers at 60 ps of slew, which took about 9 ps of those inputs'
# setup. The HB delay cells stay barred too, so that hold repair keeps to buffers and no port buffer turns into
# a delay cell.
rse_walker_DONT_USE = *DFFHQx4* DFFASRHQN* DFFL* SDF* HB* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* $(flop_vts)
