# ==============================================================================
# tools.mk : tools and commands behind each step
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH          = gatesyn tools/synth.tcl
SYNTH_REF      = gatesyn ref
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR            = laypnr -no_init -no_splash -threads 8 -exit
PNR_VERSION   := $(shell laypnr --version 2>&1 | head -n 1)

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM            = poppy
SIM_VERSION   := $(shell poppy --version 2>&1 | head -n 1)
EQUIV          = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -n 1)
EQUIV_JOB      = tools/eqcheck.yaml

TOOL_VERSIONS  = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# ------------------------------------------------------------------------------
# Four-state power-on check
# ------------------------------------------------------------------------------

# The simulator's command up to its file-list option, to which the check
# gives its list and plusargs
XSIM           = poppy sim --seed 1 --timescale 1ns/1ps -f
