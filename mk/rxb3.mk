# ==============================================================================
# rxb3.mk : releases 3.0 and 3.1, release 2.0's function at 1.2 GHz
# ==============================================================================

RXB3_DIR      := $(BUILD)/rxb3
RXB3_SRC      := $(RXB3_DIR)/src
RXB3_PATCHES  := $(RXB2_PATCHES) $(sort $(wildcard rxb3/*.patch))
RXB3_RTL       = $(patsubst rtl/%,$(RXB3_SRC)/rtl/%,$(RTL_FILES))
RXB3_CONFIG   := signoff/rxb3.toml

# The README's picture names the run and commit of the routed layout
RXB3_LAYOUT_RUN    ?= 34
RXB3_LAYOUT_COMMIT ?= f9aaf22

.PHONY: rxb3-src

# ------------------------------------------------------------------------------
# Sources: ECO 1's and release 2.0's patches, then release 3.0's, on a copy
# ------------------------------------------------------------------------------

INPUTS_rxb3_src := $(RXB3_PATCHES) $(ECO_SOURCES)

rxb3-src: $(RXB3_SRC)/sources.sha256

$(RXB3_SRC)/sources.sha256: $(HASH_DIR)/rxb3_src.sha256
	rm -rf $(RXB3_SRC) && mkdir -p $(RXB3_SRC)
	cp -r rtl model tb $(RXB3_SRC)/
	for patch in $(RXB3_PATCHES); do patch -p1 -s -d $(RXB3_SRC) < $$patch || exit 1; done
	find $(RXB3_SRC) -name '*.orig' -delete
	cd $(RXB3_SRC) && find rtl model tb -type f | sort | xargs sha256sum > sources.sha256

# ------------------------------------------------------------------------------
# Flow stages by release 1.0's rules, with release 2.0's outline and release
# 3.0's constraints and settings
# ------------------------------------------------------------------------------

# make rxb3-TARGET runs TARGET of the Makefile on release 3.0: rxb3-synth,
# rxb3-place, rxb3-route, rxb3-gds, rxb3-equiv, rxb3-early and so on.
RXB3_SETTINGS = SYNTH_RELEASE=3.1 CONSTRAINTS=constraints/rxb3 FLOW_SETTINGS="flow/rxb2.tcl flow/rxb3.tcl" \
    PIN_TABLE=flow/pins_rxb2.tbl FEEDS_FILE=signoff/rxb2.feeds.toml
RXB3_MAKE = $(MAKE) --no-print-directory $(RXB3_SETTINGS) \
    FLOW_DIR=$(RXB3_DIR)/flow SYNTH_DIR=$(RXB3_DIR)/flow/synth HASH_DIR=$(RXB3_DIR)/flow/hashes \
    SYNTH_RTL="$(RXB3_RTL)" SIGNOFF_CONFIG=$(RXB3_CONFIG) \
    HANDOFF_DIR=$(RXB3_DIR)/handoff VIEWS_DIR=views/rxb3 CHECKS_DIR=$(RXB3_DIR)/checks \
    VIEWS_EXTRA="rxb_func.sdc rxb_shift.sdc rxb_pins.txt layers.rpt" HANDOFF_CONFIG=$(RXB3_CONFIG) \
    RESET_GATED="host_valid in_credit axi_awready axi_wready axi_bvalid axi_arready axi_rvalid" \
    RESET_RTL=$(RXB3_SRC)/rtl LAYOUT_RUN=$(RXB3_LAYOUT_RUN) LAYOUT_COMMIT=$(RXB3_LAYOUT_COMMIT) \
    LAYOUT_IMAGE=doc/images/rxb3_layout.png

RXB3_TARGETS := synth floorplan scan grid place stitch cts route gds check-floorplan early equiv \
                handoff views checks checks-cases picture ir-estimate ir-estimate-case

.PHONY: $(addprefix rxb3-,$(RXB3_TARGETS))

$(addprefix rxb3-,$(RXB3_TARGETS)): rxb3-src stack
	$(RXB3_MAKE) $(patsubst rxb3-%,%,$@)

# The synthesized and the routed netlist against the patched RTL
.PHONY: rxb3-equiv-synth rxb3-equiv-final

rxb3-equiv-synth: rxb3-src stack
	$(RXB3_MAKE) EQUIV_STAGE=synth equiv

rxb3-equiv-final: rxb3-src stack
	$(RXB3_MAKE) EQUIV_STAGE=final equiv

# ------------------------------------------------------------------------------
# Baseline: release 2.0's sources at 1.2 GHz, through placement
# ------------------------------------------------------------------------------

# The placed run that decided the RTL work: release 2.0's sources, floorplan
# and settings with release 3.0's constraints, in a folder of its own
RXB3_BASE_DIR := $(RXB3_DIR)/baseline

.PHONY: rxb3-baseline

rxb3-baseline: rxb2-src stack
	$(MAKE) --no-print-directory $(RXB3_SETTINGS) SYNTH_RELEASE=2.0 FLOW_SETTINGS=flow/rxb2.tcl \
	    FLOW_DIR=$(RXB3_BASE_DIR) SYNTH_DIR=$(RXB3_BASE_DIR)/synth HASH_DIR=$(RXB3_BASE_DIR)/hashes \
	    SYNTH_RTL="$(RXB2_RTL)" place
	$(PYTHON) scripts/endpoint_summary.py $(RXB3_BASE_DIR)/placed.ends.rpt

# ------------------------------------------------------------------------------
# Footprint: release 2.0's outline and pins
# ------------------------------------------------------------------------------

RXB3_FOOTPRINT := views/rxb2/rxb.lef

.PHONY: rxb3-footprint rxb3-footprint-case

rxb3-footprint: rxb3-handoff
	$(PYTHON) scripts/compare_abstract.py --reference $(RXB3_FOOTPRINT) --lef $(RXB3_DIR)/handoff/rxb.lef

# The bad abstract is release 2.0's with a wider outline, a moved pin, a pin
# on another layer and a missing pin
rxb3-footprint-case:
	@mkdir -p $(RXB3_DIR)/checks
	$(PYTHON) tests/cases/move_abstract_pins.py $(RXB3_FOOTPRINT) $(RXB3_DIR)/checks/footprint_bad.lef
	$(PYTHON) scripts/compare_abstract.py --reference $(RXB3_FOOTPRINT) --lef $(RXB3_DIR)/checks/footprint_bad.lef \
	    > $(RXB3_DIR)/checks/footprint_bad.log; \
	    test $$? -eq 1 || { cat $(RXB3_DIR)/checks/footprint_bad.log; echo "$@: compare_abstract did not fail"; exit 1; }
	$(call must_fail,$(RXB3_DIR)/checks/footprint_bad.log,"FAIL  outline: 231.066" "FAIL  pins: scan_en is missing" \
	    "FAIL  pins: host_ready differs" "FAIL  pins: in_valid differs in layer or position" "first at M3")

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff rxb3-function rxb3-bench rxb3-ci rxb3-equiv-placed

# Release 3.1 to GDS and its views, the whole sign-off, then the project's
# own checks with their bad cases, the footprint, the failing cases of the
# gate bench and the twelfth run, and the routed netlist's equivalence; the
# target fails if any part fails, after all have run
signoff: rxb3-src stack
	$(RXB3_MAKE) gds handoff
	status=0; \
	$(SIGNOFF) run $(RXB3_CONFIG) -j 8 || status=1; \
	$(RXB3_MAKE) -k checks checks-cases check-floorplan ir-estimate ir-estimate-case || status=1; \
	$(RXB3_MAKE) EQUIV_STAGE=final equiv || status=1; \
	$(MAKE) --no-print-directory -k rxb3-footprint rxb3-footprint-case rxb3-axi-reset-gate-case \
	    rxb3-bench-case || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

rxb3-bench: rxb3-src stack
	$(SIGNOFF) run $(RXB3_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rxb3-bench

rxb3-function: rxb3-src stack
	$(SIGNOFF) run $(RXB3_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/rxb3-function

# The placed netlist against the patched RTL, as for the earlier releases
rxb3-equiv-placed: rxb3-src stack
	$(RXB3_MAKE) place equiv

rxb3-ci: rxb3-function rxb3-footprint-case rxb3-axi-reset-gate-case rxb3-bench-case
	$(RXB3_MAKE) place check-floorplan check-floorplan-case early
	$(MAKE) --no-print-directory rxb3-equiv-placed

# ------------------------------------------------------------------------------
# The AXI4-Lite gate's bench on the sources without release 3.0's patch
# ------------------------------------------------------------------------------

# Release 2.0's copy lacks the gate, so every phase of the bench must fail there
AG_CASE_DIR := $(RXB3_DIR)/axi_gate_case

.PHONY: rxb3-axi-reset-gate-case

rxb3-axi-reset-gate-case: rxb2-src
	rm -rf $(AG_CASE_DIR) && mkdir -p $(AG_CASE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
	    --top-module rxb_axi_reset_gate_tb -Mdir $(AG_CASE_DIR)/obj rxb3/rxb_axi_reset_gate_tb.sv $(RXB2_RTL) \
	    tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v $(RG_CELLS) > $(AG_CASE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(AG_CASE_DIR)/build.log; exit 2; }
	$(AG_CASE_DIR)/obj/Vrxb_axi_reset_gate_tb +test=axi_reset_gate +period_ns=0.833 > $(AG_CASE_DIR)/run.log 2>&1; \
	    ! grep -q "^BENCH PASS" $(AG_CASE_DIR)/run.log || { echo "$@: the bench passed without the gate"; exit 1; }
	$(call must_fail,$(AG_CASE_DIR)/run.log,"BENCH FAIL phase idle: axi_arready 1" \
	    "BENCH FAIL phase write: axi_awready 1" "BENCH FAIL phase write: axi_wready 1" \
	    "BENCH FAIL phase response: axi_bvalid 1" "BENCH FAIL phase read: axi_rvalid 1")

# ------------------------------------------------------------------------------
# The main bench's twelfth run on release 2.0's sources
# ------------------------------------------------------------------------------

# Release 2.0 lacks the AXI4-Lite gate, so the run's cfg reset phase must fail
BC_CASE_DIR := $(RXB3_DIR)/bench_case
BC_BENCH     = $(addprefix $(BC_CASE_DIR)/,model/rxb_model.sv tb/rxb_tb_pkg.sv tb/rxb_tb_router.sv \
                   tb/rxb_tb_host.sv tb/rxb_tb_axi.sv tb/rxb_tb.sv)

.PHONY: rxb3-bench-case

rxb3-bench-case: rxb2-src
	rm -rf $(BC_CASE_DIR) && mkdir -p $(BC_CASE_DIR)
	cp -r $(RXB2_SRC)/model $(RXB2_SRC)/tb $(BC_CASE_DIR)/
	patch -p1 -s -d $(BC_CASE_DIR) < rxb3/bench.patch
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module rxb_tb \
	    -Mdir $(BC_CASE_DIR)/obj -I$(BC_CASE_DIR)/model -I$(BC_CASE_DIR)/tb $(RXB2_RTL) \
	    tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v $(RG_CELLS) $(BC_BENCH) > $(BC_CASE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BC_CASE_DIR)/build.log; exit 2; }
	$(BC_CASE_DIR)/obj/Vrxb_tb +test=shifts_and_reset_edges +period_ns=0.833 > $(BC_CASE_DIR)/run.log 2>&1; \
	    ! grep -q "^BENCH PASS" $(BC_CASE_DIR)/run.log || { echo "$@: the run passed without the gate"; exit 1; }
	$(call must_fail,$(BC_CASE_DIR)/run.log,"write request: axi_awready 1 with rst_cfg_n low" \
	    "write request: axi_wready 1 with rst_cfg_n low" \
	    "write request: axi_arready 1 with rst_cfg_n low" \
	    "write response: axi_bvalid 1 with rst_cfg_n low" \
	    "read data: axi_rvalid 1 with rst_cfg_n low")
