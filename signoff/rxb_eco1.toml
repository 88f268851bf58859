# ==============================================================================
# rxb_eco1.toml : sign-off configuration of ECO 1, credit loans
# ==============================================================================

include = ["signoff/rxb.limits.toml", "signoff/rxb.feeds.toml", "signoff/rxb_eco1.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/rxb.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxb_shift.sdc"]

# ------------------------------------------------------------------------------
# SRAMs and the reduced stack
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Parasitics come from the kit's extraction rules cut to M7 by the stack script
[[corner]]
name = "SS"
role = "slow"
rcx  = "build/stack/rcx_m7.rules"

[[corner]]
name = "TT"
role = "typical"
rcx  = "build/stack/rcx_m7.rules"

[[corner]]
name = "FF"
role = "fast"
rcx  = "build/stack/rcx_m7.rules"

[platform]
lef = [
    "build/stack/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the flip-flops after the floorplan and are stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous resets, each through two-stage synchronizers into the domains that it resets"


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (0b00) or SLVERR (0b10) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot", "axi_awprot"]
reason = "the register file ignores the AXI4-Lite protection attributes"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has bits 15:10 or 31:26"

[[allow]]
what   = "unread_input"
names  = ["in_sideband[11]", "in_sideband[16]"]
reason = "source-group bits 4 and 9 fold into bit 4 of the bucket hash, which 16 buckets do not use"

[[allow]]
what   = "unread_input"
names  = ["in_sideband[17]", "in_sideband[18]", "in_sideband[19]", "in_sideband[20]", "in_sideband[21]",
          "in_sideband[22]", "in_sideband[23]", "in_sideband[24]", "in_sideband[25]", "in_sideband[26]",
          "in_sideband[27]", "in_sideband[28]", "in_sideband[29]", "in_sideband[30]", "in_sideband[31]",
          "in_sideband[32]", "in_sideband[33]", "in_sideband[34]", "in_sideband[35]", "in_sideband[36]",
          "in_sideband[37]"]
reason = "the sequence number is a routing copy of the transport header, which the host restores order from"

# ------------------------------------------------------------------------------
# The ECO's own targets
# ------------------------------------------------------------------------------

# The frozen table, against the routed release 1.0 database, is generated
# into its own file by make eco-frozen, since it lists every removed cell.
# The lock-step run must keep the full rate, as the workload does under the
# locked limits.

[[goal]]
figure = "bench_lockstep_in_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lockstep_out_flits_per_kcycle"
min = 1000

# Size of the change, from the stage's first closed layout (3,549 cells added,
# 662 removed, none moved or resized, 5,785 nets rerouted) with about 10% in
# hand; the plan gave about 1,800 cells, before the loan logic was mapped.
[[goal]]
figure = "cells_added"
max = 3900

[[goal]]
figure = "cells_removed"
max = 730

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6400

# ------------------------------------------------------------------------------
# Views handed to integration, committed and rebuilt by make eco-handoff
# ------------------------------------------------------------------------------

# The ECO keeps the pins, outline and blockages, so release 1.0's committed
# abstract must equal the one built from the ECO's layout.
[[rebuilt]]
committed = "views/rxb.lef"
built     = "build/eco/handoff/rxb.lef"

[[rebuilt]]
committed = "views/eco1/rxb_*.lib"
built     = "build/eco/handoff/rxb_*.lib"
