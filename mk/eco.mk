# ==============================================================================
# eco.mk : ECO 1, credit loans, on the routed release 1.0 database
# ==============================================================================

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tb/*.sh tb/macros/*.v tb/scan/*))
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG   := signoff/rxb_eco1.toml

.PHONY: eco-src eco-synth

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------

# The released RTL, model and testbench stay as they are; the patches apply to
# a copy, whose file list with hashes is the stamp of this step.
INPUTS_eco_src := $(ECO_PATCHES) $(ECO_SOURCES)

eco-src: $(ECO_SRC)/sources.sha256

$(ECO_SRC)/sources.sha256: $(HASH_DIR)/eco_src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	find $(ECO_SRC) -name '*.orig' -delete
	cd $(ECO_SRC) && find rtl model tb -type f | sort | xargs sha256sum > sources.sha256

# ------------------------------------------------------------------------------
# Synthesis of the patched copy, with the credit unit's registers ungated
# ------------------------------------------------------------------------------

INPUTS_eco_synth := tools/synth.tcl $(ECO_SRC)/sources.sha256 $(SDC_FILES) $(STACK_FILES)

eco-synth: $(ECO_DIR)/synth/rxb.v

$(ECO_DIR)/synth/rxb.v: $(HASH_DIR)/eco_synth.sha256
	@mkdir -p $(ECO_DIR)/synth
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_UNGATED='u_credit.*' $(SYNTH) $(ECO_DIR)/synth $(SDC_FUNC) $(ECO_RTL) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/synth/synth.log; exit 1; }
