# ==============================================================================
# checks.mk : the project's own checks of targets that sign-off leaves
# ==============================================================================

CHECKS_DIR    = $(BUILD)/checks
FINAL_DEF    ?= $(FLOW_DIR)/final.def
FINAL_GDS    ?= $(FLOW_DIR)/final.gds
STITCH_LOG   ?= $(FLOW_DIR)/stitched.log
PYTHON_EXE   ?= $(PYTHON)
OPENROAD     ?= openroad
KIT_LEF       = $(KIT)/lef

.PHONY: checks checks-cases check-slvt check-slvt-case check-gds-layers check-gds-layers-case \
        report-layers report-layers-case scan-shift scan-shift-case reset-xsim reset-xsim-case \
        clock-report clock-report-case

checks: check-slvt check-gds-layers report-layers scan-shift reset-xsim clock-report

# Each check on its bad input, passing only where the check fails as it must
checks-cases: check-slvt-case check-gds-layers-case report-layers-case scan-shift-case reset-xsim-case \
              clock-report-case

# $(call must_fail,LOG,PATTERN...): the failed check's log holds each pattern
define must_fail
	@for pattern in $(2); do \
	    grep -q -- "$$pattern" $(1) || { echo "$@: the check missed '$$pattern', see $(1)"; exit 1; }; \
	done
	@echo "$@: the check fails on its bad input as it must"
endef

# ------------------------------------------------------------------------------
# SLVT share of cells
# ------------------------------------------------------------------------------

SLVT_DESIGN ?= $(FINAL_DEF)

check-slvt: $(SLVT_DESIGN)
	$(PYTHON) scripts/check_slvt.py $(SLVT_DESIGN)

check-slvt-case:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_slvt.py tests/cases/slvt_over.def > $(CHECKS_DIR)/slvt_over.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/slvt_over.log; echo "$@: check_slvt did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/slvt_over.log,"FAIL  SLVT cells 30.0%")

# ------------------------------------------------------------------------------
# No GDS shape above M7
# ------------------------------------------------------------------------------

GDS_LAYER_MAPS = --reduced-map $(STACK_DIR)/asap7_m7.map

check-gds-layers: $(FINAL_GDS) $(STACK_DIR)/asap7_m7.map
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_GDS) $(GDS_LAYER_MAPS)

# The bad GDS is the final one with an M8 and a V7 shape added
check-gds-layers-case: $(FINAL_GDS) $(STACK_DIR)/asap7_m7.map
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/add_m8_shape.py $(FINAL_GDS) $(CHECKS_DIR)/above_m7.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECKS_DIR)/above_m7.gds $(GDS_LAYER_MAPS) \
	    > $(CHECKS_DIR)/above_m7.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/above_m7.log; echo "$@: check_gds_layers did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/above_m7.log,"FAIL  1 shape on 80/0 (M8)" "FAIL  1 shape on 75/0 (V7)")

# ------------------------------------------------------------------------------
# Layer use and grid track share, the hand-off report
# ------------------------------------------------------------------------------

LAYER_LEFS  = --lef $(STACK_DIR)/asap7_tech_m7.lef --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
              --lef $(KIT_LEF)/fakeram_256x128.lef --lef $(KIT_LEF)/fakeregfile_128x64.lef

report-layers: $(FINAL_DEF) $(STACK_DIR)/asap7_tech_m7.lef
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/report_layers.py --def $(FINAL_DEF) $(LAYER_LEFS) --report $(CHECKS_DIR)/layers.rpt

report-layers-case: $(STACK_DIR)/asap7_tech_m7.lef
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/report_layers.py --def tests/cases/grid_dense.def $(LAYER_LEFS) \
	    --report $(CHECKS_DIR)/grid_dense.rpt > $(CHECKS_DIR)/grid_dense.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/grid_dense.log; echo "$@: report_layers did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/grid_dense.log,"FAIL  M6 grid takes" "FAIL  M7 grid takes" "FAIL  shapes above M7")

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# The final netlist once it exists, the stitched one until then
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/stitched.v)
SCAN_CUT     := 4

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift_sim.sh --netlist $(SCAN_NETLIST) --stitch-log $(STITCH_LOG) --build $(CHECKS_DIR)/scan

scan-shift-case: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_cut
	$(PYTHON) tests/cases/cut_scan_link.py $(SCAN_NETLIST) $(STITCH_LOG) $(SCAN_CUT) $(CHECKS_DIR)/scan_cut/cut.v
	scripts/scan_shift_sim.sh --netlist $(CHECKS_DIR)/scan_cut/cut.v --stitch-log $(STITCH_LOG) \
	    --build $(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/scan_cut.log; echo "$@: scan_shift_sim did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/scan_cut.log,"SCAN FAIL chain $(SCAN_CUT):" "SCAN FAIL: 1 of 10 chains")

# ------------------------------------------------------------------------------
# Four-state power-on simulation of the RTL
# ------------------------------------------------------------------------------

RESET_RTL ?= rtl

reset-xsim:
	XSIM="$(XSIM)" scripts/reset_xsim.sh --build $(CHECKS_DIR)/reset --rtl $(RESET_RTL)

# The broken variant never asserts rst_cfg_n
reset-xsim-case:
	@mkdir -p $(CHECKS_DIR)
	XSIM="$(XSIM)" scripts/reset_xsim.sh --build $(CHECKS_DIR)/reset_case +no_cfg_reset \
	    > $(CHECKS_DIR)/reset_case.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/reset_case.log; echo "$@: reset_xsim did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/reset_case.log,"RESET FAIL axi_bresp" "RESET FAIL: ")

# ------------------------------------------------------------------------------
# Clock insertion, skew and the forwarded clock at every corner
# ------------------------------------------------------------------------------

# A layout is read with the SPEF of the same name beside it, or else with
# placement estimates, as CLOCK_DEF=$(FLOW_DIR)/cts.def is after the tree.
CLOCK_DEF     ?= $(FINAL_DEF)
CLOCK_SPEF    ?= $(wildcard $(basename $(CLOCK_DEF)).spef)
CLOCK_CORNERS  = SS TT FF
CLOCK_MODES    = func shift

# $(call clock_runs,DEF,SPEF,FOLDER): every mode and corner, three at a time,
# in a subshell whose status is the runs'. The SPEF reader refuses an escaped
# underscore, which the flow's writer puts in a few net names, so it reads a
# copy without the escape.
define clock_runs
	( rm -rf $(3) && mkdir -p $(3) || exit 2; \
	spef=; \
	if [ -n "$(2)" ]; then spef=$(3)/parasitics.spef; sed 's/\\_/_/g' $(2) > $$spef || exit 2; fi; \
	status=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        CLOCK_DEF=$(1) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	            CLOCK_REPORT=$(3)/$$mode.$$corner.rpt CLOCK_SDC_DIR=$(CONSTRAINTS) RXB_STACK=$(abspath $(STACK_DIR)) \
	            $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl \
	            > $(3)/$$mode.$$corner.log 2>&1 & \
	    done; \
	    for corner in $(CLOCK_CORNERS); do \
	        wait -n || status=1; \
	    done; \
	done; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        if [ -s $(3)/$$mode.$$corner.rpt ]; then cat $(3)/$$mode.$$corner.rpt; \
	        else grep -h "FAIL\|Error" $(3)/$$mode.$$corner.log; status=1; fi; \
	    done; \
	done > $(3).rpt; \
	cat $(3).rpt; \
	exit $$status )
endef

clock-report: $(CLOCK_DEF) $(STACK_DIR)/asap7_tech_m7.lef
	$(call clock_runs,$(CLOCK_DEF),$(CLOCK_SPEF),$(CHECKS_DIR)/clock)

# The bad DEF has one flip-flop's clock pin moved ahead of the tree. One
# corner of one mode shows it.
clock-report-case: CLOCK_CORNERS = SS
clock-report-case: CLOCK_MODES = func
clock-report-case: $(CLOCK_DEF) $(STACK_DIR)/asap7_tech_m7.lef
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/skew_clock_pin.py $(CLOCK_DEF) $(CHECKS_DIR)/clock_skewed.def
	$(call clock_runs,$(CHECKS_DIR)/clock_skewed.def,,$(CHECKS_DIR)/clock_skewed) > $(CHECKS_DIR)/clock_skewed.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/clock_skewed.log; echo "$@: clock_report did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/clock_skewed.log,"skew .*FAIL (limit 80)")
