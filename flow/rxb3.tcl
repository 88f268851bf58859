# ==============================================================================
# rxb3.tcl : settings of release 3.0, read after release 2.0's
# ==============================================================================

# Release 3.0 keeps release 2.0's outline, macros, channels, grid, feed points
# and clock trunk (rxb2.tcl); these override what the faster clock asks for.

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The SRAMs draw 1.2 times release 2.0's power at 1.2 GHz
set macro_power_mw   {fakeram_256x128 9.6 fakeregfile_128x64 4.8}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The back-off outputs leave the band across the pool row, about 88 um, and
# have 253 ps inside the block at 833 ps. Their port buffers drive that wire
# with twelve times the base strength.
set strong_ports     {backoff_level* BUFx12f_ASAP7_75t_R}
