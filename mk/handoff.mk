# ==============================================================================
# handoff.mk : views of the routed block for chip integration
# ==============================================================================

HANDOFF_FROM   ?= $(FLOW_DIR)
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = SS TT FF
VIEWS_DIR       = views
VIEWS_EXTRA    ?=
HANDOFF_CONFIG ?= signoff/rxb.toml

# Outputs that the reset input itself holds low, whose models have arcs from it
RESET_GATED    ?=

HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxb_$(corner).lib)
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rxb_$(corner).spef)
HANDOFF_SDCS    = $(foreach mode,func shift,$(HANDOFF_DIR)/rxb_$(mode).sdc)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/rxb.gds $(HANDOFF_DIR)/rxb.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/rxb.v \
                  $(HANDOFF_DIR)/rxb_pg.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/rxb_pins.txt \
                  $(HANDOFF_DIR)/layers.rpt $(HANDOFF_DIR)/floorplan.rpt

.PHONY: handoff views handoff-cases check-abstract-case check-liberty-case check-handoff-sdc-case
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rxb_$(corner).lib)

# Every view from the routed database. The whole sign-off compares the
# committed LEF and Liberty with the ones built here.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/corners.log
	@echo "handoff: views of the routed block in $(HANDOFF_DIR)"
	@ls -1 $(HANDOFF_VIEWS)

signoff-1.0: handoff
checks-cases: handoff-cases

# The LEF and Liberty views are committed, and are copied there again after
# each new layout
views: $(HANDOFF_DIR)/rxb.lef $(HANDOFF_LIBS) $(addprefix $(HANDOFF_DIR)/,$(VIEWS_EXTRA))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The flow's GDS, checked for shapes above M7 before it is handed off
$(HANDOFF_DIR)/rxb.gds: $(HANDOFF_FROM)/final.gds $(STACK_DIR)/asap7_m7.map scripts/check_gds_layers.py
	@mkdir -p $(HANDOFF_WORK)
	cp $< $(HANDOFF_WORK)/rxb.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(HANDOFF_WORK)/rxb.gds $(GDS_LAYER_MAPS)
	mv $(HANDOFF_WORK)/rxb.gds $@

# ------------------------------------------------------------------------------
# Abstract, netlists and pin table
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/rxb.lef $(HANDOFF_DIR)/rxb.v $(HANDOFF_DIR)/rxb_pg.v $(HANDOFF_DIR)/rxb_pins.txt &: \
        $(HANDOFF_FROM)/final.odb flow/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	RXB_IN=$(HANDOFF_FROM)/final.odb RXB_OUT=$(HANDOFF_WORK)/rxb $(PNR) flow/abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	mv $(HANDOFF_WORK)/rxb.v $(HANDOFF_DIR)/rxb.v
	mv $(HANDOFF_WORK)/rxb.pg.v $(HANDOFF_DIR)/rxb_pg.v
	mv $(HANDOFF_WORK)/rxb.pins $(HANDOFF_DIR)/rxb_pins.txt
	@grep "^abstract:" $(HANDOFF_WORK)/abstract.log

$(HANDOFF_DIR)/rxb.lef: $(HANDOFF_WORK)/rxb.lef $(HANDOFF_FROM)/final.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $< --def $(HANDOFF_FROM)/final.def --out $@

# ------------------------------------------------------------------------------
# Constraints by mode, for integration and for the timing models
# ------------------------------------------------------------------------------

$(HANDOFF_SDCS) $(HANDOFF_WORK)/sdc/rxb_func.sdc &: $(SDC_FILES) scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --constraints $(CONSTRAINTS) --views $(HANDOFF_DIR) --model $(HANDOFF_WORK)/sdc

# Each view is read back on the routed block, where a query that finds
# nothing stops the run
$(HANDOFF_WORK)/sdc_%.log: $(HANDOFF_DIR)/rxb_%.sdc $(HANDOFF_FROM)/final.odb flow/check_sdc.tcl flow/setup.tcl
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$< RXB_IN=$(HANDOFF_FROM)/final.odb RXB_OUT=$(HANDOFF_WORK)/sdc_$* \
	    $(PNR) flow/check_sdc.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@
	@grep "^check_sdc:" $@

# ------------------------------------------------------------------------------
# Parasitics and timing models, one session a corner
# ------------------------------------------------------------------------------

$(HANDOFF_WORK)/rxb_%.lib $(HANDOFF_DIR)/rxb_%.spef: $(HANDOFF_FROM)/final.odb flow/timing_model.tcl flow/setup.tcl \
        $(HANDOFF_WORK)/sdc/rxb_func.sdc $(STACK_RULES)
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(HANDOFF_WORK)/sdc/rxb_func.sdc RXB_IN=$(HANDOFF_FROM)/final.odb \
	    RXB_OUT=$(HANDOFF_WORK)/rxb_$* RXB_CORNER=$* $(PNR) flow/timing_model.tcl \
	    > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }
	mv $(HANDOFF_WORK)/rxb_$*.spef $(HANDOFF_DIR)/rxb_$*.spef
	@grep "^timing_model:" $(HANDOFF_WORK)/timing_model_$*.log

$(HANDOFF_DIR)/rxb_%.lib: $(HANDOFF_WORK)/rxb_%.lib $(HANDOFF_DIR)/rxb.lef scripts/check_liberty.py \
        $(SDC_FUNC) $(HANDOFF_CONFIG) $(PIN_TABLE)
	$(PYTHON) scripts/check_liberty.py --lib $< --corner $* --abstract $(HANDOFF_DIR)/rxb.lef \
	    --config $(HANDOFF_CONFIG) --pins $(PIN_TABLE) $(if $(RESET_GATED),--reset-gated $(RESET_GATED)) --out $@

# Each corner's model is its own: a corner that lent another its delays
# would break the order
$(HANDOFF_WORK)/corners.log: $(HANDOFF_LIBS) $(foreach mode,func shift,$(HANDOFF_WORK)/sdc_$(mode).log)
	$(PYTHON) scripts/check_liberty.py --order $(HANDOFF_LIBS) | tee $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Layer report and pins against the pin table, on the routed layout
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/layers.rpt: $(HANDOFF_FROM)/final.def scripts/report_layers.py $(STACK_DIR)/asap7_tech_m7.lef
	$(PYTHON) scripts/report_layers.py --def $(HANDOFF_FROM)/final.def $(LAYER_LEFS) --report $@.new > /dev/null \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@sed -n '/^Wire length/,$$p' $@

$(HANDOFF_DIR)/floorplan.rpt: $(HANDOFF_FROM)/final.def scripts/check_floorplan.py $(PIN_TABLE) flow/settings.tcl \
        $(FLOW_SETTINGS)
	$(PYTHON) scripts/check_floorplan.py --def $(HANDOFF_FROM)/final.def $(FLOORPLAN_SETTINGS) \
	    --lef $(STACK_DIR)/asap7_tech_m7.lef > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@grep "pins:" $@

# ------------------------------------------------------------------------------
# The view checks on their bad inputs
# ------------------------------------------------------------------------------

handoff-cases: check-abstract-case check-liberty-case check-handoff-sdc-case

# The bad abstract lacks a pin, moves another, has no VSS pin and no M3
# obstruction, and holds an M8 shape
check-abstract-case:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_abstract.py --lef tests/cases/abstract_bad.lef --def tests/cases/abstract_bad.def \
	    > $(CHECKS_DIR)/abstract_bad.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/abstract_bad.log; echo "$@: check_abstract did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/abstract_bad.log,"FAIL  pins: 1 signal pins of the layout" \
	    "FAIL  pins: 1 differ" "FAIL  supply: no pin VSS" "FAIL  obstructions: none on M3" \
	    "FAIL  layers: shapes above M7 on M8")

# The bad model lacks a hold check, a clock-to-output arc, the forwarded
# clock's arrival, a pin, and the reset's arc to an output that it holds low
check-liberty-case:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_liberty.py --lib tests/cases/liberty_bad.lib --corner TT \
	    --abstract tests/cases/abstract_bad.lef --reset-gated host_valid > $(CHECKS_DIR)/liberty_bad.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/liberty_bad.log; echo "$@: check_liberty did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/liberty_bad.log,"FAIL  pins: 1 ports have no pin" "in_data.0. has no hold check" \
	    "host_valid has no clock-to-output arc" "cfg_clk has no arrival from a clock pin" \
	    "host_valid has no arc from rst_cfg_n or rst_core_n")
	$(PYTHON) scripts/check_liberty.py --order tests/cases/liberty_bad.lib tests/cases/liberty_bad.lib \
	    > $(CHECKS_DIR)/liberty_order.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/liberty_order.log; echo "$@: the corner order did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/liberty_order.log,"FAIL  corners: mean delay does not fall")

# The bad constraints mix a derate with a port load in one paragraph
check-handoff-sdc-case:
	@mkdir -p $(CHECKS_DIR)/sdc_bad
	$(PYTHON) scripts/handoff_sdc.py --constraints tests/cases/sdc_bad --views $(CHECKS_DIR)/sdc_bad \
	    --model $(CHECKS_DIR)/sdc_bad/model > $(CHECKS_DIR)/sdc_bad.log; \
	    test $$? -eq 1 || { cat $(CHECKS_DIR)/sdc_bad.log; echo "$@: handoff_sdc did not fail"; exit 1; }
	$(call must_fail,$(CHECKS_DIR)/sdc_bad.log,"FAIL  handoff_sdc: .*chip settings share a paragraph with: set_load")
