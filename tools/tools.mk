# Tool commands

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = TMPDIR=/tmp $(PIN) gatesyn tools/synth.tcl

# Place and route
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
LAYOUT = $(PIN) laypnr -exit

# Simulation and equivalence
SIMULATE = $(PIN) poppy
EQUIVALENCE = $(PIN) eqcheck

# Checks for CI
include tools/equiv.mk
