# Commands of the synthesis, layout, simulation and equivalence tools

THREADS := 4

SYNTH := gatesyn tools/synth.tcl
SYNTH_SCRIPT := tools/synth.tcl
export GATESYN_CACHE := $(CURDIR)/build/cache/synth

PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit

SIM := poppy sim

EQUIV := eqcheck --threads $(THREADS)

# Each tool's version line, for the stage stamps
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)
