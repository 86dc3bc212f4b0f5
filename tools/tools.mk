# Tools of the build. The Makefile and the flow name only these variables.

SYNTH   = gatesyn
PNR     = laypnr
SIM     = poppy
EQUIV   = eqcheck

SYNTH_VERSION   = $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION     = $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION   = $(shell $(EQUIV) --version 2>/dev/null)

# the top's clock trunk, beside the hooks of every stage
export PNR_TRUNK_HOOKS ?= tools/pnr_trunk_hooks.tcl

# synthesis: environment as for tools/synth.tcl, log file
synth_run = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# layout stage: script, log file
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# equivalence of a netlist with the RTL: design, netlist, folder, scan (0 or 1)
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4)

# Warnings that a constraint matched nothing or did nothing. Synthesis names
# the SDC in its message; the layout tool's messages come from the reader.
SYNTH_SDC_FAULTS = ^Warning: \[SDC-
PNR_SDC_FAULTS   = \[WARNING STA-[0-9]+\]

# fails if a log holds a constraint fault: log, pattern
log_check = if grep -E '$(2)' $(1) > $(1).faults; then \
	  echo "constraint faults in $(1):"; head -20 $(1).faults; exit 1; fi

# fails when a tool of the build is missing from the machine
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "build tools present: $(SYNTH) $(PNR) $(SIM) $(EQUIV)"

.PHONY: tools-check
