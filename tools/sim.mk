# Simulator command lines of the project's own checks

# four-state run from X, no random fill: top, log, sources
fourstate_run = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  $(3) > $(2) 2>&1

# netlist run with cell models, timing off: top, log, file list
netlist_run = $(SIM) sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  -f $(3) > $(2) 2>&1
