# ==============================================================================
# Makefile : build of the RXB receive buffer
# ==============================================================================
#
# A stage runs again when the content of one of its inputs changes: each stage
# depends on a file of its inputs' hashes, which is rewritten only when a hash
# differs.

.DELETE_ON_ERROR:
.SECONDEXPANSION:
SHELL := /bin/bash

include tools/tools.mk

BUILD       := build
STACK_DIR   := $(BUILD)/stack
FLOW_DIR    := $(BUILD)/flow
SYNTH_DIR   := $(FLOW_DIR)/synth
HASH_DIR    := $(FLOW_DIR)/hashes
PYTHON      ?= python3
KLAYOUT     ?= klayout
SIGNOFF     ?= signoff

RTL_FILES   ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_RTL   ?= $(RTL_FILES)
# A release with constraints of its own names their folder
CONSTRAINTS ?= constraints
SDC_FUNC    := $(CONSTRAINTS)/rxb_func.sdc
SDC_FILES   := $(wildcard $(CONSTRAINTS)/*.sdc)
# Synthesis keys release-specific rules on the release's number
SYNTH_RELEASE ?=

# A release in its own outline adds its settings files, later ones overriding
# earlier ones, and its pin table to these
FLOW_SETTINGS ?=
PIN_TABLE     ?= flow/pins.tbl
FEEDS_FILE    ?= signoff/rxb.feeds.toml
FLOORPLAN_SETTINGS = --settings flow/settings.tcl $(foreach file,$(FLOW_SETTINGS),--settings $(file)) --pins $(PIN_TABLE)

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
KIT         := $(FLOW_HOME)/platforms/asap7
KIT_FILES   := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules \
               $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp
KIT_GDS     := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STACK_FILES := $(addprefix $(STACK_DIR)/,asap7_tech_m7.lef setRC_m7.tcl asap7_m7.lyt asap7_m7.lyp asap7_m7.map)
STACK_RULES := $(STACK_DIR)/rcx_m7.rules
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(STACK_FILES)

.PHONY: all stack synth floorplan scan grid place stitch cts route gds signoff-1.0 check-floorplan check-floorplan-case \
        early equiv feeds picture clean FORCE

# Release 3.0, the current one, through placement
all: rxb3-place rxb3-check-floorplan

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

INPUTS_stack     := scripts/make_stack.py $(KIT_FILES)
INPUTS_synth     := tools/synth.tcl $(SYNTH_RTL) $(SDC_FILES) $(STACK_FILES)
INPUTS_floorplan := flow/floorplan.tcl $(PIN_TABLE) $(FLOW_COMMON) $(SYNTH_DIR)/rxb.v
INPUTS_scan      := flow/scan.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb
INPUTS_grid      := flow/grid.tcl $(FLOW_COMMON) $(FLOW_DIR)/scan.odb
INPUTS_placed    := flow/place.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/grid.odb
INPUTS_checks    := flow/checks.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb
INPUTS_stitched  := flow/stitch.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb
INPUTS_cts       := flow/cts.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/stitched.odb
INPUTS_final     := flow/route.tcl flow/report.tcl $(FLOW_COMMON) $(STACK_RULES) $(FLOW_DIR)/cts.odb
INPUTS_gds       := flow/gds.py $(STACK_FILES) $(KIT_GDS) $(FLOW_DIR)/final.def
INPUTS_equiv     := $(EQUIV_JOB) $(SYNTH_RTL) $(FLOW_DIR)/placed.v $(SYNTH_DIR)/rxb.v
INPUTS_equiv_final := $(EQUIV_JOB) $(SYNTH_RTL) $(FLOW_DIR)/final.v $(SYNTH_DIR)/rxb.v
INPUTS_equiv_synth := $(EQUIV_JOB) $(SYNTH_RTL) $(SYNTH_DIR)/rxb.v

$(HASH_DIR)/%.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; $(if $(filter synth,$*),$(if $(SYNTH_RELEASE),echo "release $(SYNTH_RELEASE)";)) \
	    sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ------------------------------------------------------------------------------
# Reduced stack
# ------------------------------------------------------------------------------

stack: $(STACK_FILES) $(STACK_RULES)

$(STACK_FILES) $(STACK_RULES) &: $(HASH_DIR)/stack.sha256
	$(PYTHON) scripts/make_stack.py --platform $(KIT) --out $(STACK_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/rxb.v

$(SYNTH_DIR)/rxb.v: $(HASH_DIR)/synth.sha256
	@test -n "$(strip $(SYNTH_RTL))" || { echo "synth: no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_RELEASE=$(SYNTH_RELEASE) $(SYNTH) $(SYNTH_DIR) $(SDC_FUNC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# ------------------------------------------------------------------------------
# Layout stages: each reads the previous stage's database
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT,INPUT,OUTPUT STEM)
define layout
	@mkdir -p $(FLOW_DIR)
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(SDC_FUNC) RXB_IN=$(2) RXB_OUT=$(FLOW_DIR)/$(3) \
	    RXB_SETTINGS="$(FLOW_SETTINGS)" RXB_PINS=$(PIN_TABLE) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(3).log 2>&1 || { tail -n 40 $(FLOW_DIR)/$(3).log; exit 1; }
endef

floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
grid: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/checks.rpt

$(FLOW_DIR)/floorplan.odb: $(HASH_DIR)/floorplan.sha256
	$(call layout,floorplan,$(SYNTH_DIR)/rxb.v,floorplan)

$(FLOW_DIR)/scan.odb: $(HASH_DIR)/scan.sha256
	$(call layout,scan,$(FLOW_DIR)/floorplan.odb,scan)

$(FLOW_DIR)/grid.odb: $(HASH_DIR)/grid.sha256
	$(call layout,grid,$(FLOW_DIR)/scan.odb,grid)

$(FLOW_DIR)/placed.odb: $(HASH_DIR)/placed.sha256
	$(call layout,place,$(FLOW_DIR)/grid.odb,placed)
	@cat $(FLOW_DIR)/placed.timing.rpt
	@grep -E "GRT-9038|^Total " $(FLOW_DIR)/placed.log | tail -n 2

# Scan chains by location, from the first placement
stitch: $(FLOW_DIR)/stitched.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/stitched.def $(FLOORPLAN_SETTINGS) \
	    --lef $(STACK_DIR)/asap7_tech_m7.lef

$(FLOW_DIR)/stitched.odb: $(HASH_DIR)/stitched.sha256
	$(call layout,stitch,$(FLOW_DIR)/placed.odb,stitched)
	@cat $(FLOW_DIR)/stitched.timing.rpt

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/cts.odb: $(HASH_DIR)/cts.sha256
	$(call layout,cts,$(FLOW_DIR)/stitched.odb,cts)
	@cat $(FLOW_DIR)/cts.timing.rpt $(FLOW_DIR)/cts.clocks.rpt

$(FLOW_DIR)/final.odb: $(HASH_DIR)/final.sha256
	$(call layout,route,$(FLOW_DIR)/cts.odb,final)
	@cat $(FLOW_DIR)/final.timing.rpt $(FLOW_DIR)/final.clocks.rpt

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(HASH_DIR)/gds.sha256
	RXB_STACK=$(abspath $(STACK_DIR)) $(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/final.def -rd gds=$@ \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/gds.log

# Release 1.0 to GDS, its whole sign-off and the project's own checks with
# their bad cases; the target fails if any part fails, after all have run.
# make signoff-1.1 signs off ECO 1 on this layout, make signoff-2.0 release 2.0
# and make signoff release 3.0.
signoff-1.0: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
	status=0; \
	$(SIGNOFF) run signoff/rxb.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory -k checks checks-cases || status=1; \
	exit $$status

# Unconstrained endpoints, illegal macros and open supplies fail here;
# a constraint that names nothing has failed every stage before.
$(FLOW_DIR)/checks.rpt: $(HASH_DIR)/checks.sha256
	$(call layout,checks,$(FLOW_DIR)/placed.odb,checks)
	@cat $@

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/checks.rpt
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def $(FLOORPLAN_SETTINGS) \
	    --lef $(STACK_DIR)/asap7_tech_m7.lef

# The check must fail on a layout that breaks the targets, once for each kind
check-floorplan-case: $(STACK_DIR)/asap7_tech_m7.lef
	@mkdir -p $(FLOW_DIR)
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    --lef $(STACK_DIR)/asap7_tech_m7.lef > $(FLOW_DIR)/floorplan_bad.log
	@for failure in utilization "pool orientation" keep-outs pins: "pin order" "pin spacing" "above M7" "not scan"; do \
	    grep -q "^FAIL.*$$failure" $(FLOW_DIR)/floorplan_bad.log || { echo "check_floorplan missed: $$failure"; exit 1; }; \
	done
	@echo "check_floorplan: fails on tests/cases/floorplan_bad.def as it must"

early: $(FLOW_DIR)/checks.rpt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level down. Scan outputs are
# taken off both sides, and the libraries are unpacked.
# EQUIV_STAGE is placed in CI, final for a routed layout and synth for the
# synthesized netlist.
EQUIV_STAGE ?= placed
EQ_NAME  = $(if $(filter placed,$(EQUIV_STAGE)),equiv,equiv_$(EQUIV_STAGE))
EQ_DIR   = $(FLOW_DIR)/$(EQ_NAME)
EQ_NET   = $(if $(filter synth,$(EQUIV_STAGE)),$(SYNTH_DIR)/rxb.v,$(FLOW_DIR)/$(EQUIV_STAGE).v)
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
               $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
           $(KIT)/lib/NLDM/fakeram_256x128.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib

$(FLOW_DIR)/placed.v: $(FLOW_DIR)/placed.odb

equiv: $(EQ_DIR)/report.json

$(EQ_DIR)/report.json: $(HASH_DIR)/$(EQ_NAME).sha256
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/libs
	for lib in $(EQ_LIBS); do zcat -f $$lib > $(EQ_DIR)/in/libs/$$(basename $$lib .gz); done
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(SYNTH_REF) --top rxb $(addprefix --lib ,$(patsubst %.gz,%,$(addprefix $(EQ_DIR)/in/libs/,$(notdir $(EQ_LIBS))))) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) -c 'import re, sys; head, body = open(sys.argv[1]).read().split(");", 1); \
	    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body, count=1); \
	    open(sys.argv[2], "w").write(re.sub(r",\s*scan_out\b", "", head) + ");" + body)' \
	    $(EQ_NET) $(EQ_DIR)/in/net.v
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config $(abspath $(EQUIV_JOB)) > run.log 2>&1 \
	    || { tail -n 5 run.log; rm -f report.json; exit 1; }
	@tail -n 1 $(EQ_DIR)/run.log

# ------------------------------------------------------------------------------
# Sign-off feed points, committed
# ------------------------------------------------------------------------------

feeds: $(FLOW_DIR)/grid.odb flow/feeds.tcl
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(SDC_FUNC) RXB_IN=$(FLOW_DIR)/grid.odb RXB_OUT=$(FLOW_DIR)/feeds \
	    RXB_SETTINGS="$(FLOW_SETTINGS)" RXB_FEEDS=$(FEEDS_FILE) $(PNR) flow/feeds.tcl > $(FLOW_DIR)/feeds.log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/feeds.log; exit 1; }
	@grep "^feeds:" $(FLOW_DIR)/feeds.log

# ------------------------------------------------------------------------------
# Static drop before routing
# ------------------------------------------------------------------------------

# An estimate of the sign-off drop check, on the placed layout and after the
# tree, fed at the sign-off feed points. It fails over the limit, as it must on
# the case with one feed point a rail.
.PHONY: ir-estimate ir-estimate-case

ir-estimate: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/cts.odb flow/ir.tcl $(FEEDS_FILE)
	@mkdir -p $(FLOW_DIR)/ir
	status=0; \
	for stage in placed cts; do \
	    RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(SDC_FUNC) RXB_IN=$(FLOW_DIR)/$$stage.odb \
	        RXB_OUT=$(FLOW_DIR)/ir/$$stage RXB_SETTINGS="$(FLOW_SETTINGS)" RXB_FEEDS=$(FEEDS_FILE) \
	        $(PNR) flow/ir.tcl > $(FLOW_DIR)/ir/$$stage.log 2>&1 || status=1; \
	    grep -h "^ir:" $(FLOW_DIR)/ir/$$stage.log | sed "s/^/$$stage /"; \
	done; \
	exit $$status

ir-estimate-case: $(FLOW_DIR)/placed.odb flow/ir.tcl
	@mkdir -p $(FLOW_DIR)/ir
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(SDC_FUNC) RXB_IN=$(FLOW_DIR)/placed.odb \
	    RXB_OUT=$(FLOW_DIR)/ir/sparse RXB_SETTINGS="$(FLOW_SETTINGS)" RXB_FEEDS=tests/cases/feeds_sparse.toml \
	    $(PNR) flow/ir.tcl > $(FLOW_DIR)/ir/sparse.log 2>&1; \
	    test $$? -ne 0 || { echo "$@: the estimate passed with one feed point a rail"; exit 1; }
	$(call must_fail,$(FLOW_DIR)/ir/sparse.log,"ir: FAIL VDD" "ir: FAIL VSS")

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

LAYOUT_IMAGE ?= doc/images/rxb_layout.png

picture: $(FLOW_DIR)/placed.png $(FLOW_DIR)/final.png $(LAYOUT_IMAGE)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(FLOW_DIR)/$*.def -rd image=$@ $(PICTURE_ARGS_$*)

# The README's picture names the run and commit that made the routed layout:
# give both on the command line for a new layout.
LAYOUT_RUN    ?= 11
LAYOUT_COMMIT ?= 9d82459
PICTURE_ARGS_final = -rd caption="Routed run $(LAYOUT_RUN), commit $(LAYOUT_COMMIT)"

$(LAYOUT_IMAGE): $(FLOW_DIR)/final.png
	cp $< $@

clean:
	rm -rf $(FLOW_DIR) $(STACK_DIR)

FORCE:

# ------------------------------------------------------------------------------
# Protocol models, bench and continuous integration
# ------------------------------------------------------------------------------

include model/murphi/model.mk
include mk/ci.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_bench.mk
include mk/rxb2.mk
include mk/rxb3.mk
