# ==============================================================================
# rxb3.toml : sign-off configuration of release 3.0
# ==============================================================================

include = ["signoff/rxb3.limits.toml", "signoff/rxb2.feeds.toml"]
design = "rxb3/design.json"

# The layout is the routed one; an earlier stage's DEF can stand in for a
# look at power and static drop before routing (-D layout=placed).
[vars]
layout = "final"

[files]
synth = "build/rxb3/flow/synth/rxb.v"
def   = "build/rxb3/flow/$layout.def"
gds   = "build/rxb3/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rxb3/rxb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxb3/rxb_shift.sdc"]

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
# Benches of the reset gates
# ------------------------------------------------------------------------------

# The locked bench starts the RTL from zeros and cannot see the gates that
# hold the handshake outputs low by the reset inputs themselves. Each of these
# drops one reset input between two edges and reads the outputs before the next.
[[extra_bench]]
top      = "rxb_reset_gate_tb"
files    = ["rxb2/rxb_reset_gate_tb.sv"]
plusargs = ["+test=reset_gate"]

[[extra_bench]]
top      = "rxb_axi_reset_gate_tb"
files    = ["rxb3/rxb_axi_reset_gate_tb.sv"]
plusargs = ["+test=axi_reset_gate"]

# ------------------------------------------------------------------------------
# The averages at every shift, and the counters far up
# ------------------------------------------------------------------------------

# The locked bench sets AVG_SHIFT to 0, 4, 6 and 12 only, and its counters
# stay low. This bench takes every class through every shift, with the
# averages held to the exact recursion, and counts five counters past 2^15.
[[extra_bench]]
top      = "rxb_average_tb"
files    = ["rxb3/rxb_average_tb.sv"]
plusargs = ["+test=average"]

# ------------------------------------------------------------------------------
# Views handed to integration, committed and rebuilt by make rxb3-handoff
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rxb3/rxb.lef"
built     = "build/rxb3/handoff/rxb.lef"

[[rebuilt]]
committed = "views/rxb3/rxb_*.lib"
built     = "build/rxb3/handoff/rxb_*.lib"

[[rebuilt]]
committed = "views/rxb3/rxb_*.sdc"
built     = "build/rxb3/handoff/rxb_*.sdc"

[[rebuilt]]
committed = "views/rxb3/rxb_pins.txt"
built     = "build/rxb3/handoff/rxb_pins.txt"

[[rebuilt]]
committed = "views/rxb3/layers.rpt"
built     = "build/rxb3/handoff/layers.rpt"
