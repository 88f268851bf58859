# ==============================================================================
# eco.mk : ECO 1, credit loans, on the routed release 1.0 database
# ==============================================================================

ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tb/*.sh tb/macros/*.v tb/scan/*))
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CONFIG   := signoff/rxb_eco1.toml

.PHONY: eco-src eco-synth eco-registers eco eco-frozen eco-picture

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

INPUTS_eco_synth := tools/synth.tcl $(ECO_RTL) $(SDC_FILES) $(STACK_FILES)

$(ECO_RTL): $(ECO_SRC)/sources.sha256

eco-synth: $(ECO_DIR)/synth/rxb.v

$(ECO_DIR)/synth/rxb.v: $(HASH_DIR)/eco_synth.sha256
	@mkdir -p $(ECO_DIR)/synth
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_UNGATED='u_credit.*' $(SYNTH) $(ECO_DIR)/synth $(SDC_FUNC) $(ECO_RTL) \
	    > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/synth/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Registers whose next state changes, and their fan-in cones
# ------------------------------------------------------------------------------

# Gate models of the kit's cells from their Liberty functions, for the
# register-by-register comparison of the released and patched netlists
ECO_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                    $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))

$(ECO_DIR)/cells.v: $(ECO_CELL_LIBS)
	@mkdir -p $(@D)
	printf 'read_liberty -ignore_miss_func %s\n' $^ > $(ECO_DIR)/cells.ys
	echo "write_verilog -noattr $@" >> $(ECO_DIR)/cells.ys
	TMPDIR=/tmp yosys -q $(ECO_DIR)/cells.ys > $(ECO_DIR)/cells.log 2>&1 || { tail -n 20 $(ECO_DIR)/cells.log; exit 1; }

INPUTS_eco_registers := scripts/eco_registers.py scripts/gate_netlist.py $(SYNTH_DIR)/rxb.v $(ECO_DIR)/synth/rxb.v \
                        $(ECO_DIR)/cells.v

eco-registers: $(ECO_DIR)/registers.txt

$(ECO_DIR)/registers.txt: $(HASH_DIR)/eco_registers.sha256
	rm -rf $(ECO_DIR)/compare
	$(PYTHON) scripts/eco_registers.py --released $(SYNTH_DIR)/rxb.v --patched $(ECO_DIR)/synth/rxb.v \
	    --cells $(ECO_DIR)/cells.v --build $(ECO_DIR)/compare --list $@.new
	mv -f $@.new $@

$(ECO_DIR)/patch.tcl: scripts/eco_patch.py scripts/gate_netlist.py $(ECO_DIR)/synth/rxb.v $(ECO_DIR)/registers.txt
	$(PYTHON) scripts/eco_patch.py --patched $(ECO_DIR)/synth/rxb.v --registers $(ECO_DIR)/registers.txt --tcl $@

# ------------------------------------------------------------------------------
# The ECO on the routed release database, and its GDS
# ------------------------------------------------------------------------------

INPUTS_eco_final := flow/eco.tcl flow/report.tcl $(FLOW_COMMON) $(STACK_RULES) $(FLOW_DIR)/final.odb \
                    $(ECO_DIR)/patch.tcl

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(HASH_DIR)/eco_final.sha256
	RXB_STACK=$(abspath $(STACK_DIR)) RXB_SDC=$(SDC_FUNC) RXB_IN=$(FLOW_DIR)/final.odb RXB_OUT=$(ECO_DIR)/final \
	    RXB_PATCH=$(ECO_DIR)/patch.tcl $(PNR) flow/eco.tcl > $(ECO_DIR)/final.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/final.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/final.log
	@cat $(ECO_DIR)/final.timing.rpt $(ECO_DIR)/final.clocks.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

INPUTS_eco_gds := flow/gds.py $(STACK_FILES) $(KIT_GDS) $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(HASH_DIR)/eco_gds.sha256
	RXB_STACK=$(abspath $(STACK_DIR)) $(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_DIR)/final.def -rd gds=$@ \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(ECO_DIR)/gds.log

# ------------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ------------------------------------------------------------------------------

# As the release's check in the Makefile: the checker runs in the real folder
# with its inputs one level down, and scan outputs are taken off both sides.
ECO_EQ_DIR := $(ECO_DIR)/equiv
INPUTS_eco_equiv := $(EQUIV_JOB) $(ECO_RTL) $(ECO_DIR)/final.v $(ECO_DIR)/synth/rxb.v

eco-equiv: $(ECO_EQ_DIR)/report.json

$(ECO_EQ_DIR)/report.json: $(HASH_DIR)/eco_equiv.sha256
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in/libs
	for lib in $(EQ_LIBS); do zcat -f $$lib > $(ECO_EQ_DIR)/in/libs/$$(basename $$lib .gz); done
	cp -r $(ECO_DIR)/synth/hints $(ECO_EQ_DIR)/in/hints
	$(SYNTH_REF) --top rxb $(addprefix --lib ,$(patsubst %.gz,%,$(addprefix $(ECO_EQ_DIR)/in/libs/,$(notdir $(EQ_LIBS))))) \
	    --remove-port scan_out --findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) \
	    > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) -c 'import re, sys; head, body = open(sys.argv[1]).read().split(");", 1); \
	    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body, count=1); \
	    open(sys.argv[2], "w").write(re.sub(r",\s*scan_out\b", "", head) + ");" + body)' \
	    $(ECO_DIR)/final.v $(ECO_EQ_DIR)/in/net.v
	cd $$(realpath $(ECO_EQ_DIR)) && $(EQUIV) --config $(abspath $(EQUIV_JOB)) > run.log 2>&1 \
	    || { tail -n 5 run.log; rm -f report.json; exit 1; }
	@tail -n 1 $(ECO_EQ_DIR)/run.log

# ------------------------------------------------------------------------------
# The project's own checks on the ECO's layout
# ------------------------------------------------------------------------------

# The stage's log holds the chains' new lengths in the stitching log's form
ECO_CHECKS = FINAL_DEF=$(ECO_DIR)/final.def FINAL_GDS=$(ECO_DIR)/final.gds SCAN_NETLIST=$(ECO_DIR)/final.v \
             STITCH_LOG=$(ECO_DIR)/final.log CLOCK_DEF=$(ECO_DIR)/final.def SLVT_DESIGN=$(ECO_DIR)/final.def \
             RESET_RTL=$(ECO_SRC)/rtl CHECKS_DIR=$(ECO_DIR)/checks

.PHONY: eco-checks eco-signoff

eco-checks: $(ECO_DIR)/final.gds eco-equiv
	$(MAKE) --no-print-directory -k checks $(ECO_CHECKS)

# The ECO's whole sign-off, then its own checks; one run at a time
eco-signoff: $(ECO_DIR)/final.gds eco-src eco-handoff
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory -k eco-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# The ECO's bench, judged by the sign-off command (CI)
# ------------------------------------------------------------------------------

.PHONY: eco-bench eco-function

eco-bench: eco-src stack
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco-bench

eco-function: eco-src stack
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/eco-function

# ------------------------------------------------------------------------------
# The ECO's frozen table, committed
# ------------------------------------------------------------------------------

eco-frozen: $(ECO_DIR)/final.def $(FLOW_DIR)/final.def
	$(PYTHON) scripts/eco_frozen.py --start $(FLOW_DIR)/final.def --final $(ECO_DIR)/final.def \
	    --toml signoff/rxb_eco1.frozen.toml

# ------------------------------------------------------------------------------
# Picture of the ECO's layout, its new cells in black
# ------------------------------------------------------------------------------

ECO_LAYOUT_RUN    ?= E1
ECO_LAYOUT_COMMIT ?= 2146843

eco-picture: doc/images/rxb_eco1_layout.png

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def $(FLOW_DIR)/final.def flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd def=$(ECO_DIR)/final.def -rd image=$@ -rd start=$(FLOW_DIR)/final.def \
	    -rd caption="ECO 1 run $(ECO_LAYOUT_RUN) on routed run $(LAYOUT_RUN), commit $(ECO_LAYOUT_COMMIT)"

doc/images/rxb_eco1_layout.png: $(ECO_DIR)/final.png
	cp $< $@

# ------------------------------------------------------------------------------
# Hand-off views of the ECO's layout; its Liberty views are committed
# ------------------------------------------------------------------------------

ECO_HANDOFF = HANDOFF_FROM=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff

.PHONY: eco-handoff eco-views

eco-handoff: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

# The abstract equals release 1.0's, whose committed copy stands for both
eco-views: eco-handoff
	@mkdir -p views/eco1
	cp $(ECO_DIR)/handoff/rxb_SS.lib $(ECO_DIR)/handoff/rxb_TT.lib $(ECO_DIR)/handoff/rxb_FF.lib views/eco1/
