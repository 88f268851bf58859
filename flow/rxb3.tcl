# ==============================================================================
# rxb3.tcl : settings of release 3.0, read after release 2.0's
# ==============================================================================

# Release 3.0 keeps release 2.0's outline, macros, channels, grid, feed points
# and clock trunk (rxb2.tcl); these override what the faster clock asks for.
