# ==============================================================================
# rxb2.tcl : settings of release 2.0's outline
# ==============================================================================

# Read after settings.tcl, whose values these override.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# 560 rows and 4198 sites give a core of 226.692 x 151.2 um, 1.499:1, and with
# the margin of 2.16 um a die of 231.012 x 155.52 um (35,927.0 um2). The pool
# row then stands 0.024 um below the north edge, so that its pins keep their
# M4 tracks.
set core_rows        560
set core_sites       4198

# The band under the pool row runs from 2.16 to 67.336 um. The link macros
# stand in its middle, their bottom edge on a multiple of 0.048 um.
set link_bottom      17.904

# Cells and macros fill 56% of the core after placement and 60% at the end.
# The five channels are 18.24 um wide.
set utilization_range {0.52 0.64}
set channel_min      18.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Four pairs of M7 straps midway between the regular ones over the two link
# macros give each of their nets two or three straps. They take 88 more M7
# tracks, 28.6% of the 30% allowed.
set link_m7_pairs    4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.65

# In run 21 the scan_in[6] port path to chain 6's first flip-flop held at
# +2.8 ps at FF in shift, the block's only hold path under 10 ps. A delay
# buffer at each chain's head adds about 10 ps there.
set scan_in_delay    BUFx2_ASAP7_75t_R
