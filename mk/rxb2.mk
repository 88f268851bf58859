# ==============================================================================
# rxb2.mk : release 2.0, release 1.1's function in the smaller outline
# ==============================================================================

RXB2_DIR      := $(BUILD)/rxb2
RXB2_SRC      := $(RXB2_DIR)/src
RXB2_PATCHES  := $(ECO_PATCHES) $(sort $(wildcard rxb2/*.patch))
RXB2_RTL       = $(patsubst rtl/%,$(RXB2_SRC)/rtl/%,$(RTL_FILES))
RXB2_CONFIG   := signoff/rxb2.toml

# The README's picture names the run and commit of the routed layout
RXB2_LAYOUT_RUN    ?= 22
RXB2_LAYOUT_COMMIT ?= 1c4d005

.PHONY: rxb2-src

# ------------------------------------------------------------------------------
# Sources: ECO 1's patches, then release 2.0's, on a copy
# ------------------------------------------------------------------------------

INPUTS_rxb2_src := $(RXB2_PATCHES) $(ECO_SOURCES)

rxb2-src: $(RXB2_SRC)/sources.sha256

$(RXB2_SRC)/sources.sha256: $(HASH_DIR)/rxb2_src.sha256
	rm -rf $(RXB2_SRC) && mkdir -p $(RXB2_SRC)
	cp -r rtl model tb $(RXB2_SRC)/
	for patch in $(RXB2_PATCHES); do patch -p1 -s -d $(RXB2_SRC) < $$patch || exit 1; done
	find $(RXB2_SRC) -name '*.orig' -delete
	cd $(RXB2_SRC) && find rtl model tb -type f | sort | xargs sha256sum > sources.sha256

# ------------------------------------------------------------------------------
# Flow stages by release 1.0's rules, in release 2.0's folders and outline
# ------------------------------------------------------------------------------

# make rxb2-TARGET runs TARGET of the Makefile on release 2.0: rxb2-synth,
# rxb2-place, rxb2-route, rxb2-gds, rxb2-equiv, rxb2-early and so on.
RXB2_MAKE = $(MAKE) --no-print-directory \
    FLOW_DIR=$(RXB2_DIR)/flow SYNTH_DIR=$(RXB2_DIR)/flow/synth HASH_DIR=$(RXB2_DIR)/flow/hashes \
    SYNTH_RTL="$(RXB2_RTL)" FLOW_SETTINGS=flow/rxb2.tcl PIN_TABLE=flow/pins_rxb2.tbl \
    FEEDS_FILE=signoff/rxb2.feeds.toml SIGNOFF_CONFIG=$(RXB2_CONFIG) \
    HANDOFF_DIR=$(RXB2_DIR)/handoff VIEWS_DIR=views/rxb2 CHECKS_DIR=$(RXB2_DIR)/checks \
    VIEWS_EXTRA="rxb_func.sdc rxb_shift.sdc rxb_pins.txt layers.rpt" HANDOFF_CONFIG=$(RXB2_CONFIG) \
    RESET_GATED="host_valid in_credit" \
    RESET_RTL=$(RXB2_SRC)/rtl LAYOUT_RUN=$(RXB2_LAYOUT_RUN) LAYOUT_COMMIT=$(RXB2_LAYOUT_COMMIT) \
    LAYOUT_IMAGE=doc/images/rxb2_layout.png

RXB2_TARGETS := synth floorplan scan grid place stitch cts route gds check-floorplan early equiv feeds \
                handoff views checks checks-cases picture ir-estimate ir-estimate-case

.PHONY: $(addprefix rxb2-,$(RXB2_TARGETS))

$(addprefix rxb2-,$(RXB2_TARGETS)): rxb2-src stack
	$(RXB2_MAKE) $(patsubst rxb2-%,%,$@)

# The routed netlist against the patched RTL
.PHONY: rxb2-equiv-final

rxb2-equiv-final: rxb2-src stack
	$(RXB2_MAKE) EQUIV_STAGE=final equiv

# ------------------------------------------------------------------------------
# The reset gate's bench on the sources without release 2.0's patch
# ------------------------------------------------------------------------------

# ECO 1's copy lacks the gate, so both phases of the bench must fail there
RG_CASE_DIR := $(RXB2_DIR)/reset_gate_case
RG_CELLS     = $(foreach name,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
                   OA_RVT_TT_201020,-v $(KIT)/verilog/stdcell/asap7sc7p5t_$(name).v)

.PHONY: rxb2-reset-gate-case

rxb2-reset-gate-case: eco-src
	rm -rf $(RG_CASE_DIR) && mkdir -p $(RG_CASE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
	    --top-module rxb_reset_gate_tb -Mdir $(RG_CASE_DIR)/obj rxb2/rxb_reset_gate_tb.sv $(ECO_RTL) \
	    tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v $(RG_CELLS) > $(RG_CASE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(RG_CASE_DIR)/build.log; exit 2; }
	$(RG_CASE_DIR)/obj/Vrxb_reset_gate_tb +test=reset_gate +period_ns=1 > $(RG_CASE_DIR)/run.log 2>&1; \
	    ! grep -q "^BENCH PASS" $(RG_CASE_DIR)/run.log || { echo "$@: the bench passed without the gate"; exit 1; }
	$(call must_fail,$(RG_CASE_DIR)/run.log,"BENCH FAIL phase credits: in_credit ffffffff" \
	    "BENCH FAIL phase host: host_valid 1")

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff-2.0 signoff-1.1 rxb2-function rxb2-bench rxb2-ci

# Release 2.0 to GDS and its views, the whole sign-off, then the project's
# own checks with their bad cases and the routed netlist's equivalence; the
# target fails if any part fails, after all have run
signoff-2.0: rxb2-src stack
	$(RXB2_MAKE) gds handoff
	status=0; \
	$(SIGNOFF) run $(RXB2_CONFIG) -j 8 || status=1; \
	$(RXB2_MAKE) -k checks checks-cases check-floorplan ir-estimate ir-estimate-case || status=1; \
	$(RXB2_MAKE) EQUIV_STAGE=final equiv || status=1; \
	$(MAKE) --no-print-directory rxb2-reset-gate-case || status=1; \
	exit $$status

signoff-1.1: eco-signoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

rxb2-bench: rxb2-src stack
	$(SIGNOFF) run $(RXB2_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rxb2-bench

rxb2-function: rxb2-src stack
	$(SIGNOFF) run $(RXB2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/rxb2-function

rxb2-ci: rxb2-function
	$(RXB2_MAKE) place check-floorplan equiv early
