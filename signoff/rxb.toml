# ==============================================================================
# rxb.toml : sign-off configuration of the RXB receive buffer
# ==============================================================================

include = ["signoff/rxb.limits.toml", "signoff/rxb.feeds.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/rxb.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["shift"]
reason = "in shift the synchronizer stages are scan cells that take their scan input, and the resets are held inactive"
